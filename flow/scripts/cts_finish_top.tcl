# After the top's clock tree: the delay-line SRAM on the register tree, a
# padded root for the top's own flops, trunks to the partitions' clock pins,
# then the SDC again and the repair
#
# Every flop and SRAM clock pin of the design is planned to switch at
# FBC_SINK_ARRIVAL after the core_clk port. The tree builder gives the top's
# flops less than that, so buffers go in ahead of its root until their mean
# arrival is there. Each partition's pin gets a buffer chain of its own from
# the port, long enough that the pin switches FBC_PARTITION_LATENCY (the
# partition's measured pin-to-sink delay) before the sinks' arrival. The
# arrivals are taken from the slow corner with placement parasitics.

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FBC_SCRIPTS)/cts_util.tcl
source /opt/signoff/sdc.tcl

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
set drive_master [$db findMaster BUFx8_ASAP7_75t_L]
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

# Slow-corner arrival of a rising clock edge at a pin, in seconds
proc fbc_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners slow]} {
      return [dict get $corners slow]
    }
    return [lindex [dict values $corners] 0]
  }
  error "cts_finish_top: no clock arrives at $pin_name"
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

# Root padding for the top's own flops: a chain between the port and the
# tree builder's root buffers
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
set pad_net $port_net
fbc_update
set flops_mean [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
puts [format "cts_finish_top: top flops at %.1f ps before padding" [expr {$flops_mean / $ps}]]
set pads 0
while {$flops_mean < $target - 10 * $ps && $pads < 40} {
  set buf [fbc_new_buffer $step_master $pad_net $port_x $port_y]
  set pad_net [[$buf findITerm Y] getNet]
  foreach iterm $roots {
    $iterm connect $pad_net
  }
  incr pads
  fbc_update
  set flops_mean [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
}
puts [format "cts_finish_top: top flops at %.1f ps after %d pad buffers" [expr {$flops_mean / $ps}] $pads]

# Partition trunks
# Each partition's pin-to-sink delay is the middle of the shortest and
# longest clock tree path in its slow timing view.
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
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {60 * $dbu}]
foreach entry $others {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {![dict exists $latency $master]} {
    error "cts_finish_top: no latency given for $master"
  }
  set want [expr {$flops_mean - [dict get $latency $master]}]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[$box yMin] - 1000}]

  # Repeaters along the south strip from the port, one every 60 um
  set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
  set repeaters [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set from $port_net
  set first ""
  for {set i 0} {$i < $repeaters} {incr i} {
    set x [expr {$port_x + ($pin_x - $port_x) * $i / $repeaters}]
    set buf [fbc_new_buffer $drive_master $from $x $pin_y]
    if {$first eq ""} {
      set first $buf
    }
    set from [[$buf findITerm Y] getNet]
  }
  $iterm connect $from
  fbc_update
  set pin_full "$inst_name/$pin_name"
  set arrival [fbc_arrival $pin_full]

  # Delay buffers at the chain's start until the pin is within 10 ps
  set added 0
  while {$arrival < $want - 10 * $ps && $added < 40} {
    set head [[$first findITerm A] getNet]
    set buf [fbc_new_buffer $step_master $head $port_x $port_y]
    [$first findITerm A] connect [[$buf findITerm Y] getNet]
    set first $buf
    incr added
    fbc_update
    set arrival [fbc_arrival $pin_full]
  }
  puts [format "cts_finish_top: %s at %.1f ps (wanted %.1f), %d repeaters, %d delay buffers" \
    $pin_full [expr {$arrival / $ps}] [expr {$want / $ps}] $repeaters $added]
}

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
