# Pins of the top
#
# Donor samples enter on the west edge below the delay line, and corrected
# samples leave on the east edge at the heights of u_comb's out_ pins. The
# ring enters and leaves on the north edge above the west strip, where its
# node sits. Clocks, resets and scan are on the south edge: core_clk in the
# middle, each partition's chains below it, and the top's own chains, the
# resets and ring_clk below the strip.

source $::env(FBC_SCRIPTS)/pins.tcl
source $::env(FBC_SCRIPTS)/top_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set origins [fbc_partition_origins]
set partition_bottom [lindex [dict get $origins u_comb] 1]

# West: donor samples
fbc_place_row [fbc_ports don_*] west [fbc_slot_at west [expr {$partition_bottom + 6.0}]] 2

# East: corrected samples, level with the combiner's out_ pins
fbc_place_row [fbc_ports out_*] east [fbc_slot_at east [expr {$partition_bottom + 2.0}]] 2

# North: ring above the strip
fbc_place_row [concat [fbc_ports ring_in_*] [fbc_ports ring_out_*]] north \
  [fbc_slot_at north [expr {$core_left + 2.0}]] 4

# South: core_clk in the middle
fbc_place_row core_clk south [fbc_slot_at south [expr {$die_width / 2}]]

# South: two chains under the middle of each partition, 20 um west of it
# so that core_clk keeps the middle of the die to itself
set chain 0
foreach name {u_tap0 u_tap1 u_tap2 u_tap3 u_comb} {
  set x [lindex [dict get $origins $name] 0]
  set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
  set names {}
  foreach index [list $chain [expr {$chain + 1}]] {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  fbc_place_row $names south [fbc_slot_at south [expr {$x + $width / 2 - 20.0}]] 4
  incr chain 2
}

# South: the strip's chains, resets, scan controls and ring_clk
fbc_place_row {ring_clk ring_rst_n core_rst_n scan_en scan_mode scan_in[10] scan_out[10] scan_in[11] scan_out[11]} \
  south [fbc_slot_at south [expr {$core_left + 2.0}]] 4
