# What the top presents at the partitions' pins, one corner a session (sta)
#
# The top's final netlist and parasitics with each partition as its timing
# view, in functional mode. For every partition pin: the slew at a data
# input, at a clock pin, and the load on an output's net. The release 1.2
# views' index points are chosen to span these (integration notes, Timing
# views).
#
#   BC_CORNER   ss or ff
#   BC_TOP_NETLIST, BC_TOP_SPEF, BC_TAP_VIEW, BC_COMB_VIEW
#   BC_REPORT   the report, one line a pin: kind instance/pin max min

set project [file normalize [file join [file dirname [info script]] ..]]
foreach name {BC_CORNER BC_TOP_NETLIST BC_TOP_SPEF BC_TAP_VIEW BC_COMB_VIEW BC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "boundary_conditions: $name is not set"
    exit 1
  }
}
source [file join $project scripts kit_libraries.tcl]
suppress_msg 1212
foreach library [concat [fbc_kit_libraries $::env(BC_CORNER)] $::env(BC_TAP_VIEW) $::env(BC_COMB_VIEW)] {
  read_liberty $library
}
read_verilog $::env(BC_TOP_NETLIST)
link_design fbc_top
read_spef $::env(BC_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $project/flow/sdc/fbc_top.func.sdc
set_propagated_clock [all_clocks]

set report [open $::env(BC_REPORT).partial w]
puts $report "boundary_conditions $::env(BC_CORNER)"
set count 0
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ni {fbc_tap fbc_comb}} continue
  foreach pin [get_pins -of_objects $instance] {
    set name [get_full_name $pin]
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set kind [expr {[get_property [$pin liberty_port] is_clock] ? "clock_slew" : "input_slew"}]
      set high [get_property $pin slew_max]
      set low [get_property $pin slew_min]
    } else {
      # Pin and wire capacitance of the top's net, the partition pin's own left out
      sta::redirect_string_begin
      report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
      set text [sta::redirect_string_end]
      if {[regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
      } elseif {[regexp {Total capacitance: ([0-9.]+)\n} $text -> low]} {
        set high $low
      } else {
        puts stderr "boundary_conditions: no capacitance for the net of $name"
        exit 1
      }
      set own [get_property [$pin liberty_port] capacitance]
      set kind load
      set low [expr {$low - $own}]
      set high [expr {$high - $own}]
    }
    puts $report [format "%s %s %.2f %.2f" $kind $name $high $low]
    incr count
  }
}
puts $report "end"
close $report
if {$count == 0} {
  puts stderr "boundary_conditions: no partition pin found"
  exit 1
}
file rename -force $::env(BC_REPORT).partial $::env(BC_REPORT)
puts "boundary_conditions: $count pins written to $::env(BC_REPORT)"
