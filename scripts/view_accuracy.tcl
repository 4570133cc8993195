# Slack at every partition pin of fbc_top, or at every port of the top, one
# run, corner and mode a session (sta), for scripts/view_accuracy.py
#
#   ACC_RUN      views    the top's final netlist, each partition as its view
#                flat     the top with the partitions' netlists and parasitics
#                topflat  the flat design, slack at the top's ports in the
#                         view's frame
#                topview  the top as its own view in a wrapper, the same frame
#   ACC_CORNER   ss or ff;  ACC_MODE  func or shift
#   ACC_TOP_NETLIST ACC_TOP_SPEF, and by run: ACC_TAP_VIEW ACC_COMB_VIEW
#                (views), ACC_TAP_NETLIST ACC_TAP_SPEF ACC_COMB_NETLIST
#                ACC_COMB_SPEF (flat, topflat), ACC_TOP_VIEW and ACC_WRAPPER
#                (topview, whose ACC_TOP_NETLIST is the wrapper), ACC_MEANS
#                (topview: the mean clock arrivals that topflat wrote)
#                (views: the mean clock arrivals that flat wrote)
#   ACC_REPORT   one line a pin: pin NAME DIRECTION SETUP_PS HOLD_PS
#
# Every run sets the SDC's port delays from the clock port, with the clock's
# mean arrival at the registers of the flat design as a number (added to an
# input's delay, taken from an output's) and no reference pin: the SDC's
# at_mean_arrival would pick its reference among other registers in a run on
# views than in a flat one, and move every path from or to a port. The top's
# ports are timed in the view's frame: that, and each port against its own
# clock only (no crossing between the clocks).

set project [file normalize [file join [file dirname [info script]] ..]]
proc fail {text} {
  puts stderr "view_accuracy: $text"
  exit 1
}
foreach name {ACC_RUN ACC_CORNER ACC_MODE ACC_TOP_NETLIST ACC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(ACC_RUN)
set corner $::env(ACC_CORNER)
set mode $::env(ACC_MODE)
if {$run ni {views flat topflat topview} || $corner ni {ss ff} || $mode ni {func shift}} {
  fail "run, corner or mode unknown: $run $corner $mode"
}
file delete -force $::env(ACC_REPORT)
set required [dict get {
  views {ACC_TOP_SPEF ACC_TAP_VIEW ACC_COMB_VIEW ACC_MEANS}
  flat {ACC_TOP_SPEF ACC_TAP_NETLIST ACC_TAP_SPEF ACC_COMB_NETLIST ACC_COMB_SPEF}
  topflat {ACC_TOP_SPEF ACC_TAP_NETLIST ACC_TAP_SPEF ACC_COMB_NETLIST ACC_COMB_SPEF}
  topview {ACC_TOP_VIEW ACC_MEANS}
} $run]
foreach name [concat ACC_TOP_NETLIST $required] {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable file for the $run session"
  }
}

# Libraries and netlists
source [file join $project scripts kit_libraries.tcl]
set libraries [fbc_kit_libraries $corner]
switch $run {
  views {lappend libraries $::env(ACC_TAP_VIEW) $::env(ACC_COMB_VIEW)}
  topview {lappend libraries $::env(ACC_TOP_VIEW)}
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(ACC_TOP_NETLIST)
if {$run in {flat topflat}} {
  read_verilog $::env(ACC_TAP_NETLIST)
  read_verilog $::env(ACC_COMB_NETLIST)
}
set design [expr {$run eq "topview" ? "fbc_top_wrapper" : "fbc_top"}]
link_design $design

# Every instance must be timed: a leaf cell without a view, or a partition
# left as a black box, would drop its paths.
set partitions {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {$cell in {fbc_tap fbc_comb}} {
    dict set partitions [get_full_name $instance] $cell
  }
}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [llength [get_lib_cells -quiet -of_objects $instance]]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
      fail "[get_full_name $instance] has no timing view"
    }
  }
}
if {$run ne "topview" && [dict size $partitions] != 5} {
  fail "[dict size $partitions] partition instances, not 5"
}

# Parasitics
if {$run ne "topview"} {
  read_spef $::env(ACC_TOP_SPEF)
}
# Each partition's SPEF with its coupling capacitors grounded on their own nets,
# as in the partition's own sessions (scripts/partition_spef.tcl)
if {$run in {flat topflat}} {
  source [file join $project scripts partition_spef.tcl]
  dict for {instance cell} $partitions {
    fbc_read_partition_spef $instance $::env([dict get {fbc_tap ACC_TAP_SPEF fbc_comb ACC_COMB_SPEF} $cell])
  }
}

# Constraints
set ::clock_tree_built 1
set sdc $project/flow/sdc/fbc_top.$mode.sdc
# The port delays are recorded as the SDC gives them, and set in the frame
# above once the clocks are propagated
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename $command fbc_$command
  proc $command {args} "lappend ::port_delays \[list $command \$args\]"
}
read_sdc $sdc
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename fbc_$command $command
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Mean arrival of each clock at the registers: measured on the flat design,
# and read from its report in a run on views or the wrapper
set means {}
if {$run in {flat topflat}} {
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
  }
} else {
  foreach line [split [read [open $::env(ACC_MEANS)]] "\n"] {
    if {[lindex $line 0] eq "mean"} {
      dict set means [lindex $line 1] [lindex $line 2]
    }
  }
}
foreach clock [all_clocks] {
  if {![dict exists $means [get_name $clock]]} {
    fail "no mean arrival for [get_name $clock]"
  }
}
foreach entry $port_delays {
  lassign $entry command words
  set clock ""
  set options {}
  set objects {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {incr i; set clock [lindex $words $i]}
      -reference_pin {incr i}
      -max - -min - -rise - -fall - -add_delay {lappend options $word}
      default {lappend objects $word}
    }
  }
  if {$clock eq "" || [llength $objects] != 2} {
    fail "a port delay not read: $words"
  }
  # An input's data arrives the mean arrival later, and an output's is
  # captured the mean arrival later, so an output's delay is that much less
  lassign $objects delay ports
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  $command {*}$options -clock $clock [expr {$delay + $sign * [dict get $means $clock]}] $ports
}
if {$run in {topflat topview}} {
  # Each port against its own clock only
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        set_false_path -from $from -to $to
      }
    }
  }
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e9} {
    return none
  }
  return [format %.2f $value]
}

# The worst slack through a set of leaf pins, or of the paths from or to a
# port: the slack of the worst path through any of them (find_timing_paths,
# one path a path group), with that path's own clock reconvergence
# pessimism removed. The pin slack properties (slack_max, slack_min) are not
# used: on a pin inside a path they can hold a reconvergence credit that the
# worst path through the pin does not have, and agree with it once the
# removal is turned off (record *Timing views*, Pin slack and path slack).
proc worst {pins side} {
  set found ""
  if {![llength $pins]} {
    return $found
  }
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {abs($slack) > 1e9} continue
    set found [expr {$found eq "" ? $slack : min($found, $slack)}]
  }
  return $found
}

# Leaf pins inside an instance on the inner net of its pin
proc inside_loads {instance pin_name} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$pin_name]] {
    if {[get_property $pin direction] eq "input" && ![get_property [$pin instance] is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Leaf loads outside an instance on the outer net of its output pin,
# through another partition's pin into its inside
proc outside_loads {instance pin_name} {
  set loads {}
  set hierarchical [get_pins $instance/$pin_name]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $hierarchical]] {
    if {[get_property $pin direction] ne "input"} continue
    set owner [get_full_name [$pin instance]]
    if {[get_property [$pin instance] is_hierarchical]} {
      if {$owner ne $instance} {
        set loads [concat $loads [inside_loads $owner [get_property $pin lib_pin_name]]]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

set report [open $::env(ACC_REPORT).partial w]
puts $report "view_accuracy $run $corner $mode"
puts $report "sdc $sdc"
foreach library $libraries {
  puts $report "library $library"
}
dict for {clock mean} $means {
  puts $report "mean $clock $mean"
}
set count 0
if {$run in {views flat}} {
  # Partition pins: the view's pin itself, or in the flat design the leaf
  # pins past it
  dict for {instance cell} $partitions {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$direction ni {input output} || $name in {core_clk VDD VSS}} continue
      if {$run eq "views"} {
        set pins [list $pin]
      } elseif {$direction eq "input"} {
        set pins [inside_loads $instance $name]
      } else {
        set pins [outside_loads $instance $name]
      }
      puts $report "pin $instance/$name $direction [ps [worst $pins max]] [ps [worst $pins min]]"
      incr count
    }
  }
} else {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk ring_clk VDD VSS}} continue
    puts $report "pin $name [get_property $port direction] [ps [worst [list $port] max]] [ps [worst [list $port] min]]"
    incr count
  }
}
puts $report "end"
close $report
file rename -force $::env(ACC_REPORT).partial $::env(ACC_REPORT)
puts "view_accuracy: $count pins written to $::env(ACC_REPORT) ($run, $corner, $mode)"
