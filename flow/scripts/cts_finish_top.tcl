# After the top's clock tree: the delay-line SRAM on the register tree, then
# a trunk from the port to each partition's clock pin and to each region's
# root (cts_start_top.tcl), padded so that every sink switches together,
# then the SDC again and the repair
#
# Each trunk has repeaters every 80 um from the port. With them alone, every
# branch reaches its sinks at some natural time: a partition's pin arrival
# plus its measured pin-to-sink delay, or a region's mean sink arrival. All
# branches are then padded to the latest of these, or to FBC_SINK_ARRIVAL if
# that is later. The arrivals are taken from the slow corner with placement
# parasitics.

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FBC_SCRIPTS)/cts_util.tcl

# SRAM clock pins onto the register tree, partition pins kept for the trunks
set srams {}
set others {}
foreach entry $::fbc_macro_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $entry
  } else {
    lappend others $entry
  }
}
fbc_hang_macro_pins $srams
fbc_firm_clock_drivers

set ps [expr {1e-12}]
set target [expr {$::env(FBC_SINK_ARRIVAL) * $ps}]
set step_master [$db findMaster BUFx2_ASAP7_75t_L]
set drive_master [$db findMaster BUFx12f_ASAP7_75t_L]
proc fbc_update {} {
  detailed_placement
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
}

set port_net [$block findNet core_clk]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2000}]

set latency [fbc_partition_latencies]

# Branches: {name pin_iterm latency sinks}
# A partition's branch ends on its clock pin, a region's on its root.
set branches {}
foreach entry $others {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {![dict exists $latency $master]} {
    error "cts_finish_top: no latency given for $master"
  }
  lappend branches [list "$inst_name/$pin_name" [$inst findITerm $pin_name] [dict get $latency $master] {}]
}
foreach root $::fbc_region_roots {
  set sinks [fbc_region_sinks $root]
  lappend branches [list "$root/A" [[$block findInst $root] findITerm A] 0 $sinks]
  puts "cts_finish_top: $root clocks [llength $sinks] register pins"
}

# Trunks
# BUFx12f repeaters run from the port along the south margin, 80 um apart at
# most, and the last stands just below the pin or root. BUFx8 every 60 um took
# 40 ps a hop, and a final hop of 70 um gave the far tap's pin 128 ps of slew,
# which put its sinks 112 ps past the planned 450 ps (run top-trial-1). A
# trunk to a north margin rises through the nearest channel or strip, since
# the partitions leave no rows for repeaters.
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {80 * $dbu}]
set margin_y [expr {[[$block getCoreArea] yMin] + 1000}]
set die [$block getDieArea]
set lanes [list [expr {([$die xMin] + [lindex $::fbc_partition_boxes 0 0]) / 2}]]
for {set i 1} {$i < [llength $::fbc_partition_boxes]} {incr i} {
  lappend lanes [expr {([lindex $::fbc_partition_boxes [expr {$i - 1}] 1] + [lindex $::fbc_partition_boxes $i 0]) / 2}]
}
lappend lanes [expr {([lindex $::fbc_partition_boxes end 1] + [$die xMax]) / 2}]
set north_y [lindex [lsort -integer -index 3 $::fbc_partition_boxes] end 3]

# Point at distance D along a path of corners {x y ...}
proc fbc_point_at {corners distance} {
  set x0 [lindex $corners 0]
  set y0 [lindex $corners 1]
  foreach {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {double($distance) / $length}]
      return [list [expr {int($x0 + ($x1 - $x0) * $share)}] [expr {int($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

set heads [dict create]
foreach branch $branches {
  lassign $branch name iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set end_y [expr {[$box yMin] - 1000}]
  set corners [list $port_x $margin_y]
  if {$end_y > $north_y} {
    set lane [lindex [lsort -command [list apply {{x a b} {
      expr {abs($a - $x) - abs($b - $x)}}} $pin_x] $lanes] 0]
    lappend corners $lane $margin_y $lane $end_y $pin_x $end_y
  } else {
    lappend corners $pin_x $margin_y $pin_x $end_y
  }
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 ne ""} {
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  set hops [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set from $port_net
  set first ""
  for {set i 0} {$i <= $hops} {incr i} {
    lassign [fbc_point_at $corners [expr {$length * $i / $hops}]] x y
    set buf [fbc_new_buffer $drive_master $from $x $y]
    if {$first eq ""} {
      set first $buf
    }
    set from [[$buf findITerm Y] getNet]
  }
  $iterm connect $from
  dict set heads $name $first
}
fbc_update

# Natural sink arrival of a branch
proc fbc_branch_arrival {branch} {
  lassign $branch name iterm latency sinks
  if {[llength $sinks]} {
    return [fbc_mean_arrival $sinks]
  }
  return [expr {[fbc_arrival $name] + $latency}]
}

set latest $target
foreach branch $branches {
  set arrival [fbc_branch_arrival $branch]
  puts [format "cts_finish_top: %s sinks at %.1f ps with repeaters alone" [lindex $branch 0] [expr {$arrival / $ps}]]
  set latest [expr {max($latest, $arrival)}]
}
puts [format "cts_finish_top: sinks padded to %.1f ps (planned %.1f)" [expr {$latest / $ps}] [expr {$target / $ps}]]

# Delay buffers at each trunk's head until its sinks are within half a step
foreach branch $branches {
  set name [lindex $branch 0]
  set first [dict get $heads $name]
  set arrival [fbc_branch_arrival $branch]
  set added 0
  set step [expr {20 * $ps}]
  while {$arrival < $latest - $step / 2 && $added < 60} {
    set count [expr {max(1, int(($latest - $arrival) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      set head [[$first findITerm A] getNet]
      set buf [fbc_new_buffer $step_master $head $port_x $port_y]
      [$first findITerm A] connect [[$buf findITerm Y] getNet]
      set first $buf
      incr added
    }
    fbc_update
    set before $arrival
    set arrival [fbc_branch_arrival $branch]
    set step [expr {max(5 * $ps, ($arrival - $before) / $count)}]
  }
  puts [format "cts_finish_top: %s sinks at %.1f ps, %d delay buffers" $name [expr {$arrival / $ps}] $added]
}

fbc_balance_macro_pins
global_connect
fbc_update

# Port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(FBC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
