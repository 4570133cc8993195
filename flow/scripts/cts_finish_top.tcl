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
set ::fbc_buffer_count 0

proc fbc_new_buffer {master from x y} {
  upvar #0 ::fbc_buffer_count count
  set block [ord::get_db_block]
  set buf [odb::dbInst_create $block $master "fbc_trunk_buf_$count"]
  set out [odb::dbNet_create $block "fbc_trunk_net_$count"]
  $out setSigType CLOCK
  [$buf findITerm A] connect $from
  [$buf findITerm Y] connect $out
  $buf setLocation [expr {int($x)}] [expr {int($y)}]
  $buf setPlacementStatus PLACED
  incr count
  return $buf
}

proc fbc_update {} {
  detailed_placement
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
}

set port_net [$block findNet core_clk]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2000}]

# Partition pin-to-sink delays
# Each is the middle of the shortest and longest clock tree path in the
# partition's slow timing view.
set latency [dict create]
foreach library $::env(ADDITIONAL_LIBS) {
  if {![regexp {/(fbc_[a-z]+)_slow\.lib$} $library -> master]} {
    continue
  }
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> shortest] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> longest]} {
    error "cts_finish_top: no clock tree path in $library"
  }
  dict set latency $master [expr {($shortest + $longest) / 2 * $ps}]
  puts [format "cts_finish_top: %s pin to sinks %.1f ps (%.1f to %.1f)" $master \
    [expr {($shortest + $longest) / 2}] $shortest $longest]
}

# Register clock pins below a region root, through buffers and clock gates
proc fbc_region_sinks {root} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean slow-corner arrival over a set of register clock pins
proc fbc_mean_arrival {names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set sum 0.0
  set count 0
  # Compared by database name, which keeps the escapes that the timer drops
  dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $wanted $name] && [dict exists $corners slow]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts_finish_top: none of [llength $names] region sinks has a slow arrival"
  }
  return [expr {$sum / $count}]
}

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
# BUFx12f repeaters run along the south margin from the port, 80 um apart at
# most, and the last stands just below the pin. BUFx8 every 60 um took 40 ps a
# hop, and a final hop of 70 um gave the far tap's pin 128 ps of slew, which
# put its sinks 112 ps past the planned 450 ps (run top-trial-1).
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {80 * $dbu}]
set margin_y [expr {[[$block getCoreArea] yMin] + 1000}]
set heads [dict create]
foreach branch $branches {
  lassign $branch name iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {min([$box yMin] - 1000, $margin_y)}]
  set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
  set hops [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set from $port_net
  set first ""
  for {set i 0} {$i <= $hops} {incr i} {
    set x [expr {$port_x + ($pin_x - $port_x) * $i / $hops}]
    set y [expr {$i == $hops ? [$box yMin] - 1000 : $pin_y}]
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
