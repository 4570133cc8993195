# After the clock tree: macros onto the register tree, port budgets from the
# built tree, then timing repair
#
# Each macro clock pin that cts_start.tcl took off joins the leaf net of the
# register tree, on its own clock, whose driver lies nearest to the pin, so
# that the macro is clocked with its registers. A clock that reaches only
# macros (the history regfile's write clock) has no leaves: its pin gets a
# copy of the buffer path from the twin clock's gate to that clock's nearest
# leaf (FBC_MACRO_CLOCK_TWIN lists NET:TWIN pairs).
#
# The port delays of the SDC count from the mean clock arrival, which only a
# built tree gives, so the SDC is read again before the repair (the flow's
# own repair after the tree is skipped with SKIP_CTS_REPAIR_TIMING).

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FBC_SCRIPTS)/cts_util.tcl

set twins [dict create]
if {[info exists ::env(FBC_MACRO_CLOCK_TWIN)]} {
  foreach pair $::env(FBC_MACRO_CLOCK_TWIN) {
    lassign [split $pair :] net twin
    dict set twins $net $twin
  }
}

set leaf_cache [dict create]
set chain_count 0
foreach entry $::fbc_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $leaf_cache $net_name]} {
    dict set leaf_cache $net_name [fbc_leaves $net_name]
  }
  set leaves [dict get $leaf_cache $net_name]
  if {[llength $leaves] > 0} {
    set leaf [fbc_nearest $leaves $px $py]
    $iterm connect [lindex $leaf 0]
    puts "cts_finish: $inst_name/$pin_name on leaf [[lindex $leaf 0] getName] of $net_name"
    continue
  }

  # A clock with no register leaves: copy the twin clock's path
  if {![dict exists $twins $net_name]} {
    error "cts_finish: $inst_name/$pin_name: $net_name has no register leaves and no twin"
  }
  set twin [dict get $twins $net_name]
  if {![dict exists $leaf_cache $twin]} {
    dict set leaf_cache $twin [fbc_leaves $twin]
  }
  set twin_leaves [dict get $leaf_cache $twin]
  if {[llength $twin_leaves] == 0} {
    error "cts_finish: twin clock $twin has no register leaves"
  }
  set path [lindex [fbc_nearest $twin_leaves $px $py] 3]
  set from [$block findNet $net_name]
  foreach model $path {
    set buf [odb::dbInst_create $block [$model getMaster] "fbc_macro_clk_buf_$chain_count"]
    set out [odb::dbNet_create $block "fbc_macro_clk_net_$chain_count"]
    $out setSigType CLOCK
    [$buf findITerm A] connect $from
    [$buf findITerm Y] connect $out
    $buf setLocation [expr {int($px)}] [expr {int($py)}]
    $buf setPlacementStatus PLACED
    set from $out
    incr chain_count
  }
  $iterm connect $from
  puts "cts_finish: $inst_name/$pin_name on a copy of ${twin}'s path, [llength $path] buffers ([lmap b $path {[$b getMaster] getName}])"
}

global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(FBC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
