# Timing ECO on a routed level
#
# The result is this variant's 6_1_fill.odb, from which the flow's final
# report and GDS steps run. The top takes two rounds (FBC_ECO_ROUND): the
# first on the routed database's extraction, the second on the first round's
# own, for what the first round could only estimate.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FBC_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FBC_ECO_SPEF_SLOW)
read_spef -corner fast $::env(FBC_ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set round [expr {[info exists ::env(FBC_ECO_ROUND)] ? $::env(FBC_ECO_ROUND) : 1}]
puts "eco: round $round"
proc fbc_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Slack before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

remove_fillers
set before [fbc_cell_state]
global_route -start_incremental

# Clock drivers over the slew limit, the top's trunk balance and ring_clk's
# leaves, with the extracted parasitics. The second round trims the trunks
# by threshold voltage alone, which leaves every clock net as routed and
# annotated.
source $::env(FBC_SCRIPTS)/cts_util.tcl
source $::env(FBC_SCRIPTS)/eco_util.tcl
fbc_firm_clock_drivers spef
set rebalanced {}
if {$round == 1} {
  set rebalanced [fbc_rebalance_trunks]
  if {[llength [get_clocks -quiet ring_clk]]} {
    lappend rebalanced {*}[fbc_balance_leaves ring_clk 20]
  }
} elseif {[info exists ::env(FBC_SINK_TARGET)]} {
  fbc_trim_trunks $::env(FBC_SINK_TARGET) 2.5
}

# Slew and capacitance of long nets, whose routed load exceeded the
# estimate (48 placement buffers over 320 ps at the top, run top-3). The
# level's slew margin also covers the wire-load model that repair_design
# falls back on for the nets it changes.
set design_margins {}
if {[info exists ::env(SLEW_MARGIN)]} {
  lappend design_margins -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
}
repair_design {*}$design_margins -verbose
# What repair_design could not mend from the extraction
if {[info exists ::env(SLEW_MARGIN)] && [info exists ::env(FBC_SLEW_LIMIT)]} {
  fbc_split_slow_nets [expr {(100 - $::env(SLEW_MARGIN)) / 100.0}] $::env(FBC_SLEW_LIMIT) \
    $::env(FBC_VIEW_INPUT_SLEW) $::env(FBC_REPEATER_CELL)
}

# Repair
# The margin covers the difference between these parasitics, on the old
# wires of the changed nets, and the extraction after the new route.
set margin [expr {[info exists ::env(FBC_ECO_HOLD_MARGIN)] ? $::env(FBC_ECO_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $margin -verbose
set setup_options {}
if {[info exists ::env(SKIP_BUFFER_REMOVAL)] && $::env(SKIP_BUFFER_REMOVAL)} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -skip_pin_swap {*}$setup_options -verbose

# Placement of new and resized cells only. A cell swapped for another
# threshold-voltage flavour keeps its footprint, pins and wires.
proc fbc_flavourless {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  return $stem
}
proc fbc_state_of {inst} {
  return [list [fbc_flavourless [[$inst getMaster] getName]] {*}[$inst getLocation]]
}
dict for {name state} $before {
  dict set before $name [list [fbc_flavourless [lindex $state 0]] {*}[lrange $state 1 end]]
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [fbc_flavourless [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Those on a changed or moved cell, and those of the cells beside it: with
# only the first, the router found no access to a neighbour's pin
# (DRT-1231) after 1,407 hold buffers on the combiner.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [fbc_state_of $inst]} {
    lappend moved $inst
  }
}
foreach name [lsort -unique $rebalanced] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend moved $inst
  }
}
set around [dict create]
foreach inst $moved {
  lassign [$inst getLocation] x y
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]"
      if {[dict exists $bins $key]} {
        foreach other [dict get $bins $key] {
          dict set around [$other getName] $other
        }
      }
    }
  }
}
set touched [dict create]
foreach inst [dict values $around] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# The flow's own router settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args]

# Should the router still find a pin without access (DRT-1231), every signal
# net is routed again on its guides.
if {[catch {{*}$route_command} message]} {
  puts "eco: detailed route stopped ($message), so every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  {*}$route_command
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file dirname $::env(FBC_ECO_DB)]/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
