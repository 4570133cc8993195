# Timing tables of one level at one corner and one mode, from its routed
# netlist and extracted parasitics, one session each (sta)
#
# The release 1.2 views (integration notes, Timing views). This session
# times the level at every index point and writes the raw figures; the
# views' Liberty is written from them by scripts/view_tables.py.
#
#   CHAR_LEVEL      fbc_tap, fbc_comb or fbc_top
#   CHAR_CORNER     ss, ff or tt (the kit's libraries of that corner)
#   CHAR_MODE       func or shift (the level's SDC of that mode)
#   CHAR_NETLIST    the level's final netlist; for fbc_top also
#                   CHAR_TAP_NETLIST and CHAR_COMB_NETLIST, flat
#   CHAR_SPEF       its extracted parasitics; for fbc_top also
#                   CHAR_TAP_SPEF and CHAR_COMB_SPEF, one for every instance
#   CHAR_DATA       the figures written, one line each (see "Output")
#   CHAR_VIEWS      the views' release: r12 (default), r13, r14 or r15
#   CHAR_PASS       tables (default), or drive: the level's inputs timed
#                   behind the SDC's driving cell on their extracted nets,
#                   and that cell's delay into a lumped load (see "Drive")
#
# Frame: every port against its own clock only, with no port delay and no
# uncertainty, from the clock port's edge at time 0. A data input's setup
# value is the period less the setup slack, its hold value minus the hold
# slack, both with the SDC's OCV derates. Clock to output is the output's
# latest and earliest arrival with the derates taken off, since the top's
# SDC derates the view's delay arcs itself.

set project [file normalize [file join [file dirname [info script]] ..]]
proc fail {text} {
  puts stderr "characterize: $text"
  exit 1
}
foreach name {CHAR_LEVEL CHAR_CORNER CHAR_MODE CHAR_NETLIST CHAR_SPEF CHAR_DATA} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(CHAR_LEVEL)
set corner $::env(CHAR_CORNER)
set mode $::env(CHAR_MODE)
set views [expr {[info exists ::env(CHAR_VIEWS)] ? $::env(CHAR_VIEWS) : "r12"}]
set pass [expr {[info exists ::env(CHAR_PASS)] ? $::env(CHAR_PASS) : "tables"}]
if {$level ni {fbc_tap fbc_comb fbc_top} || $corner ni {ss ff tt} || $mode ni {func shift}
    || $views ni {r12 r13 r14 r15} || $pass ni {tables drive}} {
  fail "level, corner, mode, views or pass unknown: $level $corner $mode $views $pass"
}
file delete -force $::env(CHAR_DATA)

# Index points (ps and fF), from what the top presents at the partitions'
# pins (scripts/boundary_conditions.tcl: data pins up to 188 ps at SS, clock
# pins 10 to 18 ps, output nets up to 17.3 fF), with room beyond. The top's
# own ports take the same points; its clock port sees 110 to 125 ps behind
# the SDC's BUFx4 driver, which the clock index's 160 ps covers.
set index(input_slew) {2 8 20 40 80 160 320}
set index(clock_slew) {5 10 20 40 80 160}
set index(load) {0.5 1 2 3 5 7.5 10 15 20 30 40}

# Probe points, one in every interval of the index points, so that every
# table entry bears on some probe: there the level is timed again and
# compared with the tables' interpolation (scripts/view_tables.py check)
set probe(input_slew) {5 14 30 60 120 240}
set probe(clock_slew) {7.5 15 30 60 120}
set probe(load) {0.75 1.5 2.5 4 6 8.75 12.5 17.5 25 35}

# Release 1.5's top: two more input slew points, 60 and 120 ps, where the
# SDC's BUFx4 drives its long port nets (40 to 140 ps) and the tables curve
# between 40 and 160 ps (ring_in_data[0] and [1] at SS were off by up to
# 1.3 ps at 120 ps, ring_in_data[6] by 1.01 ps at 60 ps), and a probe in
# each new interval
if {$level eq "fbc_top" && $views eq "r15"} {
  set index(input_slew) {2 8 20 40 60 80 120 160 320}
  set probe(input_slew) {5 14 30 50 70 100 140 240}
}

# Libraries and netlists
source [file join $project scripts kit_libraries.tcl]
suppress_msg 1212
foreach library [fbc_kit_libraries $corner] {
  read_liberty $library
}
set netlists [list $level $::env(CHAR_NETLIST)]
if {$level eq "fbc_top"} {
  foreach {cell name} {fbc_tap CHAR_TAP_NETLIST fbc_comb CHAR_COMB_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set for the flat top"
    }
    lappend netlists $cell $::env($name)
  }
}
foreach {cell netlist} $netlists {
  if {![file readable $netlist]} {
    fail "netlist $netlist is not readable"
  }
  read_verilog $netlist
}
link_design $level
# The drive pass's probe (see "Drive"): an input port on a net of its own
# with no parasitics, its load set on the port, and an output port beside it
# that reads its arrival. They are made before the parasitics and the
# constraints, since the timer's graph leaves out a port made once it is built.
if {$pass eq "drive"} {
  make_port fbc_drive_probe input
  make_port fbc_drive_probe_out output
  make_net fbc_drive_probe_net
  connect_pin fbc_drive_probe_net fbc_drive_probe
  connect_pin fbc_drive_probe_net fbc_drive_probe_out
}

# Parasitics, a partition's SPEF for each of its instances
read_spef $::env(CHAR_SPEF)
set spefs [list $level $::env(CHAR_SPEF)]
if {$level eq "fbc_top"} {
  set instances 0
  foreach instance [get_cells -filter is_hierarchical==1 *] {
    set cell [get_property $instance ref_name]
    set name [dict get {fbc_tap CHAR_TAP_SPEF fbc_comb CHAR_COMB_SPEF} $cell]
    if {![info exists ::env($name)]} {
      fail "$name is not set for the flat top"
    }
    read_spef -path [get_full_name $instance] $::env($name)
    lappend spefs [get_full_name $instance] $::env($name)
    incr instances
  }
  if {$instances != 5} {
    fail "$instances partition instances in the flat top, not 5"
  }
}

# A cell without a Liberty view would be a black box, with its paths absent
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [llength [get_lib_cells -quiet -of_objects $instance]]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
      fail "[get_full_name $instance] has no timing view"
    }
  }
}

# Constraints
# The SDC of the mode, with its port delays, drives and loads recorded but
# not set: the frame above replaces them. Its clocks, case analysis and
# derates stand.
set ::clock_tree_built 1
set ::fbc_timing_view 1
set port_clock {}
proc record_delay {args} {
  set clock ""
  set objects {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock {incr i; set clock [lindex $args $i]}
      -reference_pin {incr i}
      -max - -min - -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default {lappend objects $word}
    }
  }
  if {$clock eq "" || [llength $objects] != 2} {
    fail "a port delay not read: $args"
  }
  foreach port [lindex $objects 1] {
    set name [get_full_name $port]
    if {[dict exists $::port_clock $name] && [dict get $::port_clock $name] ne $clock} {
      fail "$name has delays on two clocks"
    }
    dict set ::port_clock $name $clock
  }
}
set constants {}
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_case_analysis} {
  rename $command fbc_$command
}
proc set_case_analysis {value objects} {
  foreach port $objects {
    lappend ::constants [get_full_name $port]
  }
  fbc_set_case_analysis $value $objects
}
# The drive pass records the SDC's driving cell, and sets it on the data
# inputs and the probe port below
set drive_options {}
proc set_driving_cell {args} {
  set options [lrange $args 0 end-1]
  if {$::drive_options ne "" && $::drive_options ne $options} {
    fail "the SDC gives its inputs two driving cells: $::drive_options and $options"
  }
  set ::drive_options $options
}
proc set_load {args} {}
proc set_input_delay {args} { record_delay {*}$args }
proc set_output_delay {args} { record_delay {*}$args }
set sdc $project/flow/sdc/$level.$mode.sdc
read_sdc $sdc
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_case_analysis} {
  rename $command {}
  rename fbc_$command $command
}

foreach clock [all_clocks] {
  set_propagated_clock $clock
  set_clock_uncertainty 0 $clock
}
# Each port against its own clock: the crossings between the top's clocks
# are the hand-off SDC's, not the view's.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      set_false_path -from $from -to $to
    }
  }
}

# Ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $clock_ports $name] && ![dict exists $port_clock $name]
      && $name ni {VDD VSS fbc_drive_probe fbc_drive_probe_out}} {
    fail "$name has no port delay in $sdc"
  }
}
set inputs {}
set outputs {}
dict for {name clock} $port_clock {
  if {[dict exists $clock_ports $name]} continue
  set port [get_ports $name]
  set ::port_object($name) $port
  if {[get_property $port direction] eq "input"} {
    if {$name in $constants} continue
    set_input_delay 0 -clock $clock $port
    lappend inputs $name
  } else {
    set_output_delay 0 -clock $clock $port
    lappend outputs $name
  }
}
if {$pass eq "tables"} {
  set_input_transition 0 [get_ports [dict keys $clock_ports]]
}

proc period {clock} {
  return [get_property [get_clocks $clock] period]
}

# A slack of no path reads as a very large number
proc value {slack {period 0} {sign 1}} {
  if {$slack eq "" || abs($slack) > 1e9} {
    return none
  }
  return [format %.3f [expr {$sign * ($period - $slack)}]]
}
proc negate {slack} {
  if {$slack eq "" || abs($slack) > 1e9} {
    return none
  }
  return [format %.3f [expr {-$slack}]]
}

# Input capacitance: pins and wire of the port's net inside the level
proc port_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {[regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> high] ||
      [regexp {Total capacitance: ([0-9.]+)\n} $text -> high]} {
    return $high
  }
  if {$name in {VDD VSS}} {
    return 0.0
  }
  fail "no capacitance read for the net of $name"
}

# Drive
# A view's input pin is one capacitance, and its tables are timed from an
# ideal ramp at the port, through the port's extracted net. A timer on the
# view drives that capacitance as one load and then adds the tables, so a
# long port net counts twice: as a lumped load on the driver and as wire
# delay in the tables (record *Release 1.5: resets across the two clocks*,
# The top's views). The drive pass times each data input behind the SDC's
# driving cell on its extracted net, and the driving cell's delay and
# transition into a lumped load on a port of its own. Each clock port takes
# the transition that the driving cell gives the view's clock pin, from the
# clock edge at time 0 as in the tables: the cell's delay into the clock pin
# belongs to the clock pin, which stays one capacitance, the net's total.
# From these, scripts/view_tables.py gives each data input of the view the
# capacitance at which the driving cell and the view's tables time the input
# as this pass does (view_tables.py write --drive).
proc pin_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {[regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $text -> high] ||
      [regexp {Pin capacitance: ([0-9.]+)\n} $text -> high]} {
    return $high
  }
  fail "no pin capacitance read for the net of $name"
}
if {$pass eq "drive"} {
  if {$drive_options eq ""} {
    fail "the drive pass found no set_driving_cell in $sdc"
  }
  set data [open $::env(CHAR_DATA).partial w]
  puts $data "characterize_drive $level $corner $mode"
  puts $data "sdc $sdc"
  puts $data "driving_cell $drive_options"

  # The probe ports (made after link_design above) against a virtual clock.
  # The driving cell is given again after each load, which makes the timer
  # compute its delay anew. Figures: the latest and earliest arrival (the
  # SDC's derates on) and the transitions, rising and falling.
  set probe_period 100000
  create_clock -name fbc_drive_probe_clk -period $probe_period
  set probe_in [get_ports fbc_drive_probe]
  set probe_out [get_ports fbc_drive_probe_out]
  set_input_delay 0 -clock fbc_drive_probe_clk $probe_in
  set_output_delay 0 -clock fbc_drive_probe_clk $probe_out
  proc drive_into {load} {
    set_load $load $::probe_in
    set_driving_cell {*}$::drive_options $::probe_in
    set figures [list [value [get_property $::probe_out slack_max_rise] $::probe_period] \
                   [value [get_property $::probe_out slack_max_fall] $::probe_period] \
                   [value [get_property $::probe_out slack_min_rise] 0 -1] \
                   [value [get_property $::probe_out slack_min_fall] 0 -1]]
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend figures [format %.3f [get_property $::probe_out $property]]
    }
    if {"none" in $figures} {
      fail "the probe port has no arrival at $load fF"
    }
    return $figures
  }
  set highest 0.0
  foreach name [concat $inputs [dict keys $clock_ports]] {
    set highest [expr {max($highest, [port_capacitance $name])}]
  }
  set top_load [expr {ceil($highest) + 2}]
  for {set step 0} {$step * 0.25 <= $top_load} {incr step} {
    set load [expr {$step * 0.25}]
    puts $data [join [concat drive_load [format %.2f $load] [drive_into $load]] " "]
  }

  # Each clock port with the transition that the driving cell gives the
  # view's clock pin, at the capacitance that the view gives it
  dict for {name clock} $clock_ports {
    lassign [drive_into [port_capacitance $name]] late_rise late_fall early_rise early_fall \
      slew_late_rise slew_late_fall slew_early_rise slew_early_fall
    set_input_transition -rise -max $slew_late_rise [get_ports $name]
    set_input_transition -fall -max $slew_late_fall [get_ports $name]
    set_input_transition -rise -min $slew_early_rise [get_ports $name]
    set_input_transition -fall -min $slew_early_fall [get_ports $name]
    puts $data "drive_clock $name [port_capacitance $name] $slew_late_rise $slew_early_rise"
  }

  # Each data input behind the driving cell on its extracted net
  set_driving_cell {*}$drive_options [get_ports $inputs]
  foreach name $inputs {
    set port $::port_object($name)
    set found 0
    foreach side {max min} {
      incr found [llength [find_timing_paths -from $port -path_delay $side -group_path_count 1]]
    }
    if {!$found} {
      puts $data "untimed $name"
      continue
    }
    set period [period [dict get $port_clock $name]]
    puts $data [join [list drive_check $name [pin_capacitance $name] [port_capacitance $name] \
      [value [get_property $port slack_max_rise] $period] [value [get_property $port slack_max_fall] $period] \
      [negate [get_property $port slack_min_rise]] [negate [get_property $port slack_min_fall]]] " "]
  }
  puts $data "end"
  close $data
  file rename -force $::env(CHAR_DATA).partial $::env(CHAR_DATA)
  puts "characterize: wrote $::env(CHAR_DATA) ($level, $corner, $mode, drive: [llength $inputs] inputs, loads to $top_load fF)"
  exit 0
}

# Output
set data [open $::env(CHAR_DATA).partial w]
puts $data "characterize $level $corner $mode"
puts $data "sdc $sdc"
foreach {cell netlist} $netlists {
  puts $data "netlist $cell $netlist"
}
foreach {instance spef} $spefs {
  puts $data "parasitics $instance $spef"
}
foreach kind {input_slew clock_slew load} {
  puts $data "index $kind $index($kind)"
}
foreach kind {input_slew clock_slew load} {
  puts $data "probe $kind $probe($kind)"
}
foreach clock [all_clocks] {
  puts $data "clock [get_name $clock] [period [get_name $clock]]"
}
dict for {name clock} $clock_ports {
  puts $data "clock_port $name $clock [port_capacitance $name]"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set capacitance [expr {$direction eq "input" ? [port_capacitance $name] : 0.0}]
  puts $data "port $name $direction $capacitance"
}

# Ports that no constrained path reaches get no arc. A path captured on a
# falling clock edge would need a falling-edge check in the view; none is
# expected, so one stops the run.
set_input_transition 20 [get_ports $inputs]
set timed {}
foreach name $inputs {
  set found 0
  foreach side {max min} {
    foreach path_end [find_timing_paths -from $::port_object($name) -path_delay $side -group_path_count 1] {
      incr found
      if {[[$path_end target_clk_edge] transition] ne "^"} {
        fail "$name: its worst $side path is captured on a falling edge"
      }
    }
  }
  if {$found} {
    lappend timed $name
  } else {
    puts $data "untimed $name"
  }
}
set inputs $timed
set timed {}
foreach name $outputs {
  if {[llength [find_timing_paths -to $::port_object($name) -path_delay max -group_path_count 1]]} {
    lappend timed $name
  } else {
    puts $data "untimed $name"
  }
}
set outputs $timed
foreach name $inputs {
  puts $data "input $name [dict get $port_clock $name] [port_capacitance $name]"
}
foreach name $outputs {
  puts $data "output $name [dict get $port_clock $name]"
}

# Setup and hold of every data input, derates on
proc checks {tag clock_slews input_slews} {
  global data inputs clock_ports port_clock
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports [dict keys $clock_ports]]
    foreach input_slew $input_slews {
      set_input_transition $input_slew [get_ports $inputs]
      foreach name $inputs {
        set port $::port_object($name)
        set period [period [dict get $port_clock $name]]
        puts $data [join [list $tag $name $clock_slew $input_slew \
          [value [get_property $port slack_max_rise] $period] [value [get_property $port slack_max_fall] $period] \
          [negate [get_property $port slack_min_rise]] [negate [get_property $port slack_min_fall]]] " "]
      }
    }
  }
}

# Clock to output of every output, and the clock tree's latency to the
# level's own registers, derates off
# Output loads
# OpenSTA leaves a port's set_load out of a net with extracted parasitics,
# so each load is added to the output nets' parasitics instead, at the port's
# node (scripts/port_load_spef.py), and those nets are read again.
proc load_outputs {load} {
  global outputs
  set spef $::env(CHAR_DATA).load.spef
  exec python3 [file join $::project scripts port_load_spef.py] $::env(CHAR_SPEF) $load $spef {*}$outputs
  read_spef $spef
  file delete $spef
}

proc delays {tag clock_slews loads} {
  global data outputs clock_ports port_clock
  foreach load $loads {
    load_outputs $load
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew [get_ports [dict keys $clock_ports]]
      foreach name $outputs {
        set port $::port_object($name)
        set period [period [dict get $port_clock $name]]
        set figures [list [value [get_property $port slack_max_rise] $period] [value [get_property $port slack_max_fall] $period] \
                       [value [get_property $port slack_min_rise] 0 -1] [value [get_property $port slack_min_fall] 0 -1]]
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
          lappend figures [format %.3f [get_property $port $property]]
        }
        puts $data [join [concat $tag $name $clock_slew $load $figures] " "]
      }
    }
  }
}

proc latencies {clock_slews} {
  global data clock_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports [dict keys $clock_ports]]
    foreach clock [all_clocks] {
      set late ""
      set early ""
      foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} continue
        set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
        set arrival [get_property $pin arrival_min_rise]
        set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
      }
      if {$late ne ""} {
        puts $data [format "latency %s %s %.3f %.3f" [get_name $clock] $clock_slew $late $early]
      }
    }
  }
}

checks check $index(clock_slew) $index(input_slew)
checks probe_check $probe(clock_slew) $probe(input_slew)
unset_timing_derate
delays delay $index(clock_slew) $index(load)
delays probe_delay $probe(clock_slew) $probe(load)
load_outputs 0
latencies $index(clock_slew)

puts $data "end"
close $data
file rename -force $::env(CHAR_DATA).partial $::env(CHAR_DATA)
puts "characterize: wrote $::env(CHAR_DATA) ($level, $corner, $mode: [llength $inputs] inputs, [llength $outputs] outputs)"
