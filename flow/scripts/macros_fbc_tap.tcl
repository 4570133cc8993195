# Regfiles of the tap partition
#
# The history regfile feeds the datapath from the west and the two
# coefficient regfiles from the east. Every regfile has its pins on the left
# edge, so the history copy is mirrored to face east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
# place_macro moves a macro onto the track grid, up to one M4 pitch, so the
# requested corner stays a little inside the core.
set core_top [expr {double([$core yMax]) / $dbu - 0.1}]

set history {}
set coefficients {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend history $inst }
    fakeregfile_64x64 { lappend coefficients $inst }
  }
}
if {[llength $history] != 1 || [llength $coefficients] != 2} {
  utl::error FLW 902 "Expected one history and two coefficient regfiles"
}

# History at the north-west corner
set master [[lindex $history 0] getMaster]
set height [expr {double([$master getHeight]) / $dbu}]
place_macro -macro_name [[lindex $history 0] getName] \
  -location [list $core_left [expr {$core_top - $height}]] -orientation MY

# Fast set above slow set at the north-east corner
# The gap between them is the two row keep-outs, so no row is left between.
set gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set top $core_top
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coefficients] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_right - $width}] [expr {$top - $height}]] -orientation R0
  set top [expr {$top - $height - $gap}]
}
