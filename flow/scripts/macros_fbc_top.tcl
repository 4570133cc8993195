# Partitions and the delay-line SRAM of the top
#
# The partitions stand west to east in one row, a channel apart, with u_tap0
# next to the west strip. The SRAM is mirrored at the north-west corner of
# the strip, so its pins face the strip's logic and u_tap0.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set partitions {}
set ram {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fbc_tap - fbc_comb { lappend partitions $inst }
    fakeram* { lappend ram $inst }
  }
}
set order {u_tap0 u_tap1 u_tap2 u_tap3 u_comb}
set found [lsort [lmap inst $partitions {$inst getName}]]
if {$found ne [lsort $order] || [llength $ram] != 1} {
  utl::error FLW 905 "Expected the partitions $order and one SRAM, found $found"
}

# Partitions
source $::env(FBC_SCRIPTS)/top_row.tcl
dict for {name origin} [fbc_partition_origins] {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
}

# Delay line
# place_macro moves a macro onto the track grid, up to one M4 pitch, so the
# requested corner stays a little inside the core.
set height [expr {double([[[lindex $ram 0] getMaster] getHeight]) / $dbu}]
place_macro -macro_name [[lindex $ram 0] getName] \
  -location [list $core_left [expr {$core_top - $height - 0.1}]] -orientation MY
