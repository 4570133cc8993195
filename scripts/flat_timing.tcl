# Flat timing and clock arrivals of fbc_top with its partitions, one mode and corner a session (sta)

# Inputs
set project [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLAT_REPORT)]} {
  file delete -force $::env(FLAT_REPORT)
}
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TAP_NETLIST FLAT_COMB_NETLIST FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat_timing: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {ss ff}} {
  puts stderr "flat_timing: mode must be func or shift and corner ss or ff, not $mode and $corner"
  exit 1
}

# Libraries
source [file join $project scripts kit_libraries.tcl]
set libraries [fbc_kit_libraries $corner]

# Output ports in the kit's cells carry timing groups that OpenSTA ignores.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# Netlists
set netlists [list top $::env(FLAT_TOP_NETLIST) fbc_tap $::env(FLAT_TAP_NETLIST) fbc_comb $::env(FLAT_COMB_NETLIST)]
foreach {level netlist} $netlists {
  read_verilog $netlist
}
link_design fbc_top

# A cell without a Liberty view becomes a black box. The tap and end cap cells
# have no pins in the netlist, so only a black box with a connected pin counts.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [llength [get_lib_cells -quiet -of_objects $instance]]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
      lappend black_boxes [get_full_name $instance]
      break
    }
  }
}

set partitions {}
foreach instance [get_cells -filter is_hierarchical==1 *] {
  dict set partitions [get_full_name $instance] [get_property $instance ref_name]
}
set partitions [lsort -stride 2 -index 0 $partitions]

# Parasitics
# A partition's SPEF serves every instance of it. Without a SPEF a level is
# timed on pin capacitance alone.
set spefs [dict create top "" fbc_tap "" fbc_comb ""]
foreach {level name} {top FLAT_TOP_SPEF fbc_tap FLAT_TAP_SPEF fbc_comb FLAT_COMB_SPEF} {
  if {[info exists ::env($name)]} {
    dict set spefs $level $::env($name)
  }
}
set parasitics {}
if {[dict get $spefs top] ne ""} {
  read_spef [dict get $spefs top]
}
dict set parasitics top [dict get $spefs top]
# Each partition's SPEF with its coupling capacitors grounded on their own
# nets, as in the partition's own sessions (scripts/partition_spef.tcl)
source [file join $project scripts partition_spef.tcl]
dict for {instance cell} $partitions {
  set spef [expr {[dict exists $spefs $cell] ? [dict get $spefs $cell] : ""}]
  if {$spef ne ""} {
    fbc_read_partition_spef $instance $spef
  }
  dict set parasitics $instance $spef
}

# Constraints
# The SDC finds the mean arrival of the built tree for its port delays.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project/flow/sdc/fbc_top.$mode.sdc"}]
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Flat setup and hold
# One path a path group, worst first, so that the crossings' bounds show
# beside the clocks' own paths.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set worst_path($check) [sta::redirect_string_end]
}

# Annotation
# A driver without loads (a spare SRAM output, an unused scan input) has no
# net in the SPEF and does no harm, so only loaded drivers are listed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unannotated_loaded {}
set partial none
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial $count
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  incr unannotated
  set pin [sta::find_pin $name]
  set loads 1
  if {$pin ne "NULL" && $pin ne ""} {
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        $edges next
        incr loads
      }
      $edges finish
    }
  }
  if {$loads} {
    lappend unannotated_loaded $name
  }
}

# Clock sinks
# Every register clock pin, and every clock pin of a memory, since a write
# clock of the regfiles has no clock-to-output arc and is no register pin.
set sinks [sta::all_registers -clock_pins]
set memories {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_memory]} {
    lappend memories [get_name $lib_cell]
  }
}
foreach memory [lsort -unique $memories] {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $memory" *] {
    foreach pin [get_pins -of_objects $instance] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock] && $pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }
}

# Partition clock pins
# A hierarchical pin has no timing node, so its arrival is read at the leaf
# inputs inside the instance that sit on the pin's net (the root buffer once
# the tree is built).
set clock_pin core_clk
dict for {instance cell} $partitions {
  set entries($instance) {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock_pin]] {
    if {[get_property $pin direction] ne "input" || [get_property [$pin instance] is_hierarchical]} continue
    lappend entries($instance) $pin
  }
}

# Rise arrivals of a pin from each clock's rising source edge, in ps, as
# {clock {max min}}. The clock and its source edge are read from the path's
# tag, so a tag of another form leaves the pin without arrivals, which the
# checker fails.
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return $found
  }
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
foreach pin $sinks {
  set derated($pin) [rise_arrivals $pin]
}
dict for {instance cell} $partitions {
  foreach pin $entries($instance) {
    set derated($pin) [rise_arrivals $pin]
  }
}

# The same arrivals without derates, for skew and the latency budgets
unset_timing_derate
sta::worst_slack_cmd max
foreach pin $sinks {
  set nominal($pin) [rise_arrivals $pin]
}
dict for {instance cell} $partitions {
  foreach pin $entries($instance) {
    set nominal($pin) [rise_arrivals $pin]
  }
}

# Report
proc ps {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e30} {
    return none
  }
  return [format %.1f $value]
}

# The report is renamed into place when it is complete.
file mkdir [file dirname $::env(FLAT_REPORT)]
set report [open $::env(FLAT_REPORT).partial w]
puts $report "flat_timing fbc_top"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "sdc $sdc"
foreach library $libraries {
  puts $report "library $library"
}
foreach {level netlist} $netlists {
  puts $report "netlist $level $netlist"
}
dict for {level spef} $parasitics {
  puts $report "parasitics $level [expr {$spef eq "" ? "none" : $spef}]"
}
# Partially annotated drivers are nets that cross a level whose SPEF is missing.
puts $report "unannotated_drivers $unannotated loaded [llength $unannotated_loaded]"
puts $report "partially_annotated_drivers $partial"
foreach name [lrange $unannotated_loaded 0 19] {
  puts $report "unannotated_loaded $name"
}
puts $report "black_boxes [llength $black_boxes]"
foreach name [lrange $black_boxes 0 19] {
  puts $report "black_box $name"
}

puts $report "setup_slack_ps [ps $setup_slack]"
puts $report "hold_slack_ps [ps $hold_slack]"
foreach check {setup hold} {
  puts $report "path $check begin"
  foreach line [split [string trimright $worst_path($check)] "\n"] {
    puts $report "| $line"
  }
  puts $report "path $check end"
}

# Arrivals of one pin under every clock that reaches it, or one line of none
proc arrival_lines {kind group pin} {
  upvar #0 derated derated nominal nominal
  set lines {}
  dict for {clock sides} $derated($pin) {
    set values {}
    foreach side {max min} {
      lappend values [ps [expr {[dict exists $sides $side] ? [dict get $sides $side] : ""}]]
    }
    foreach side {max min} {
      lappend values [ps [expr {[dict exists $nominal($pin) $clock $side] ? [dict get $nominal($pin) $clock $side] : ""}]]
    }
    lassign $values late early late_nominal early_nominal
    lappend lines "$kind $group $clock late $late early $early late_nominal $late_nominal early_nominal $early_nominal pin [get_full_name $pin]"
  }
  if {![llength $lines]} {
    lappend lines "$kind $group none late none early none late_nominal none early_nominal none pin [get_full_name $pin]"
  }
  return $lines
}

dict for {instance cell} $partitions {
  set lines {}
  foreach pin $entries($instance) {
    lappend lines {*}[arrival_lines entry $instance $pin]
  }
  puts $report "clock_pin $instance $cell $clock_pin entries [llength $lines]"
  if {[llength $lines]} {
    puts $report [join $lines "\n"]
  }
}

foreach group [concat top [dict keys $partitions]] {
  set members($group) {}
}
foreach pin $sinks {
  set name [get_full_name $pin]
  set head [lindex [split $name /] 0]
  lappend members([expr {[dict exists $partitions $head] ? $head : "top"}]) [list $name $pin]
}
foreach group [concat top [dict keys $partitions]] {
  set lines {}
  foreach member [lsort -index 0 $members($group)] {
    lappend lines {*}[arrival_lines sink $group [lindex $member 1]]
  }
  puts $report "sinks $group [llength $lines]"
  if {[llength $lines]} {
    puts $report [join $lines "\n"]
  }
}
puts $report "end"
close $report
file rename -force $::env(FLAT_REPORT).partial $::env(FLAT_REPORT)
puts "flat_timing: wrote $::env(FLAT_REPORT) ($mode, $corner, setup [ps $setup_slack] ps, hold [ps $hold_slack] ps)"
