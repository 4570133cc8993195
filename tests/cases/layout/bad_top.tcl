# A top that check_layout must reject
#
# From a real placement of fbc_top (CASE_DB) it writes CASE_OUT with u_tap3
# moved 8 um to the west, which leaves an 18 um channel to u_comb, and a die
# 140 um high, which brings the aspect ratio to about 4.1.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set inst [$block findInst u_tap3]
if {$inst eq "NULL"} {
  error "no u_tap3 in $::env(CASE_DB)"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 8 * $dbu}] $y

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 140 * $dbu}]]

write_db $::env(CASE_OUT)
