# Repeaters of the top nets that cross a partition
#
# A partition is a routing and placement blockage up to M5, so a top net that
# passes over one runs on M6 (M7 for its vertical turns) and can be buffered
# only in the gaps: the west strip, the channels and the east strip. Each net
# gets one repeater in every gap from which it still has a partition to cross,
# so that no hop is longer than a partition and its channel (doc/plan.rst,
# Floorplan). Sinks in a gap, or on a partition edge that faces it, are
# driven from the repeater in that gap, or from the driver if none is there.
# The repeaters are placed in the middle of their gap at the mean height of
# what they drive, and legalized with the rest of the placement.

set block [ord::get_db_block]
set repeater_cell $::env(FBC_REPEATER_CELL)

# Timing-driven global placement keeps the buffers of its own repair, which
# split the long nets at no planned place. They are removed, so that the plan
# sees every net whole, and repair_design buffers the short nets again. One
# that touches a port stays, since it may be the port's only buffer.
set placement_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)(place|wire)[0-9]+$} [$inst getName]]
      || ![string match BUF* [[$inst getMaster] getName]]} continue
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "repeaters: [llength $placement_buffers] placement buffers removed"

# Gaps between the partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fbc_tap fbc_comb}} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set core [$block getCoreArea]
set gap_edges [list [$core xMin]]
foreach partition $partitions {
  lappend gap_edges [lindex $partition 0] [lindex $partition 1]
}
lappend gap_edges [$core xMax]
set ::fbc_gap_edges $gap_edges
set gap_centres {}
foreach {west east} $gap_edges {
  lappend gap_centres [expr {($west + $east) / 2}]
}

# Position of a pin in gap units: gap k is k, a point over partition k is k + 0.5
proc fbc_gap_position {x} {
  set k 0
  foreach {west east} $::fbc_gap_edges {
    if {$x >= $west && $x <= $east} {
      return $k
    }
    if {$x < $west} {
      return [expr {$k - 0.5}]
    }
    incr k
  }
  return [expr {$k - 0.5}]
}

# A pin as {kind name x y position}
proc fbc_pin {kind name box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $kind $name $x $y [fbc_gap_position $x]]
}

# Clock nets belong to the tree
set skipped_nets {}
foreach clock_port {core_clk ring_clk} {
  set port [$block findBTerm $clock_port]
  if {$port ne "NULL"} {
    lappend skipped_nets [[$port getNet] getName]
  }
}

# Nets that cross a partition: driver and sinks in gap units
set plans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $skipped_nets} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [fbc_pin pin [$iterm getName] [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [fbc_pin port [$bterm getName] [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $pin
    } else {
      lappend sinks $pin
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} continue
  set driver_position [lindex $driver 4]
  set positions [lmap sink $sinks {lindex $sink 4}]
  set west [tcl::mathfunc::min {*}$positions]
  set east [tcl::mathfunc::max {*}$positions]
  if {$west < $driver_position - 1 || $east > $driver_position + 1} {
    lappend plans [list $net $driver $sinks]
  }
}

# One chain a direction, built from its far end so that each repeater is
# inserted on the driver's net ahead of the gaps nearer the driver
set repeater_count 0
set plan_lines {}
foreach plan $plans {
  lassign $plan net driver sinks
  set driver_position [lindex $driver 4]
  foreach direction {-1 1} {
    # An output port stays on the driver's net, since insert_buffer takes
    # pins only. The floorplan check still finds one that is too far.
    set side {}
    foreach sink $sinks {
      set position [lindex $sink 4]
      if {[lindex $sink 0] eq "pin" && ($position - $driver_position) * $direction > 0} {
        lappend side $sink
      }
    }
    if {[llength $side] == 0} continue

    # Gaps that still have a partition to cross beyond them
    set stations {}
    for {set gap 0} {$gap < [llength $gap_centres]} {incr gap} {
      if {($gap - $driver_position) * $direction <= 0} continue
      foreach sink $side {
        if {([lindex $sink 4] - $gap) * $direction > 0} {
          lappend stations $gap
          break
        }
      }
    }
    if {[llength $stations] == 0} continue
    if {$direction < 0} {
      set stations [lsort -integer -decreasing $stations]
    }

    # Sinks by the station that drives them (-1: the driver)
    set loads [dict create]
    set heights [dict create]
    foreach sink $side {
      set owner -1
      foreach gap $stations {
        if {([lindex $sink 4] - $gap) * $direction >= 0} {
          set owner $gap
        }
      }
      dict lappend loads $owner [get_pins [lindex $sink 1]]
      dict lappend heights $owner [lindex $sink 3]
    }

    # Far end first
    set next_pin ""
    set next_y ""
    foreach gap [lreverse $stations] {
      set pins [expr {[dict exists $loads $gap] ? [dict get $loads $gap] : {}}]
      set ys [expr {[dict exists $heights $gap] ? [dict get $heights $gap] : {}}]
      if {$next_pin ne ""} {
        lappend pins $next_pin
        lappend ys $next_y
      }
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      set x [lindex $gap_centres $gap]
      set name fbc_repeater_[incr repeater_count]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $repeater_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_out
      lappend plan_lines [format "%-48s gap %d  (%.1f, %.1f)  %d loads" [$net getName] $gap \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $pins]]
      # insert_buffer may number the name, so the buffer is found from a load
      set new_net [get_nets -of_objects [lindex $pins 0]]
      set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects $new_net -filter "direction==output"]]
      if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $repeater_cell} {
        error "repeaters: no $repeater_cell drives [get_full_name [lindex $pins 0]] after insert_buffer"
      }
      set next_pin [get_pins -of_objects $buffer -filter "direction==input"]
      set next_y $y
    }
  }
}

puts "repeaters: $repeater_count $repeater_cell on [llength $plans] nets that cross a partition"
set report [open $::env(REPORTS_DIR)/3_repeaters.rpt w]
puts $report [join $plan_lines \n]
close $report
