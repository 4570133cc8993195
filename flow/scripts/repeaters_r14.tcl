# Repeaters of the top nets that cross a partition, on the bus plan of
# fbc_top_r14
#
# As repeaters.tcl, but each net is put on a bus (error words, donor words,
# delay-line words, configuration and status, reset and scan) and given one
# router row of that bus's band, FBC_BUS_BANDS. Its repeaters in every gap
# sit at that row, so each hop runs on one M6 track over the partition and
# jogs on M7 in the gap to the pins that it drives (doc/plan.rst, Repeaters).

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

# The plan needs every cell in its gap, and global placement leaves a few
# hundred in the margins and over the partitions' edges. The margins are
# still blocked (keepout_r14.tcl).
detailed_placement -max_displacement $::env(FBC_MARGIN_DISPLACEMENT)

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

# Bus of a net, from its pins
proc fbc_bus {driver sinks} {
  set names [lmap sink $sinks {lindex $sink 1}]
  set pins [lmap name $names {lindex [split $name /] end}]
  if {[lsearch -regexp $names {^u_tap[0-9]/err_in_}] >= 0} {
    return error
  }
  if {[lsearch -regexp $pins {^(core_rst_n|scan_en|scan_mode|SE)$}] >= 0
      || [lindex $driver 1] in {core_rst_n scan_en scan_mode}} {
    return reset_scan
  }
  if {[string match u_comb/dly_* [lindex $driver 1]] || [string match u_delay_line/* [lindex $driver 1]]
      || [lsearch -glob $names u_delay_line/*] >= 0} {
    return delay_line
  }
  if {[lsearch -glob $names u_comb/smp_*] >= 0} {
    return donor
  }
  if {[llength [lsearch -all -inline -not -exact $pins SI]] == 0} {
    return reset_scan
  }
  return config_status
}

# Router rows of a band: the global router's rows whose middle lies in the
# band, less those that the grid's M6 pads fill (FBC_BLOCKED_ROWS, row number
# modulo 10) and those at the partitions' strap ends
set row_height [expr {round($::env(FBC_ROUTER_ROW) * [$block getDbUnitsPerMicron])}]
proc fbc_band_rows {row_height low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  for {set row [expr {int($low * $dbu / $row_height)}]} {$row * $row_height <= $high * $dbu} {incr row} {
    set middle [expr {$row * $row_height + $row_height / 2}]
    if {$middle < $low * $dbu || $middle > $high * $dbu} continue
    if {[expr {$row % 10}] in $::env(FBC_BLOCKED_ROWS) || $row in $::env(FBC_STRAP_END_ROWS)} continue
    lappend rows $row
  }
  return $rows
}

# Each bus's nets over its rows in the order of their sinks' mean height, so
# that the jogs in a gap do not cross
set bus_nets [dict create]
foreach plan $plans {
  lassign $plan net driver sinks
  set ys [lmap sink $sinks {lindex $sink 3}]
  dict lappend bus_nets [fbc_bus $driver $sinks] [list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
}
set net_bus [dict create]
set net_row [dict create]
set band_lines {}
dict for {bus nets} $bus_nets {
  if {![dict exists $::env(FBC_BUS_BANDS) $bus]} {
    error "repeaters: no band for bus $bus"
  }
  set rows [fbc_band_rows $row_height {*}[dict get $::env(FBC_BUS_BANDS) $bus]]
  set nets [lsort -real -index 0 $nets]
  set count [llength $nets]
  set per_row [expr {int(ceil(double($count) / [llength $rows]))}]
  if {$per_row > $::env(FBC_BAND_ROW_NETS)} {
    error "repeaters: bus $bus has $count nets for [llength $rows] rows"
  }
  set index 0
  foreach entry $nets {
    set net [lindex $entry 1]
    dict set net_bus $net $bus
    dict set net_row $net [lindex $rows [expr {$index * [llength $rows] / $count}]]
    incr index
  }
  lappend band_lines [format "%-14s %3d nets  rows %d to %d  %d free rows  at most %d a row" $bus $count \
    [lindex $rows 0] [lindex $rows end] [llength $rows] $per_row]
}
puts "repeaters: bands\n[join $band_lines \n]"

# One chain a direction, built from its far end so that each repeater is
# inserted on the driver's net ahead of the gaps nearer the driver
set repeater_count 0
set plan_lines {}
foreach plan $plans {
  lassign $plan net driver sinks
  set driver_position [lindex $driver 4]
  foreach direction {-1 1} {
    # An output port takes no load pin in insert_buffer. A net that drives
    # only a port on this side is buffered whole instead, from the driver
    # out, one repeater a station (the top's scan outputs).
    set side {}
    set ports {}
    foreach sink $sinks {
      set position [lindex $sink 4]
      if {($position - $driver_position) * $direction > 0} {
        if {[lindex $sink 0] eq "pin"} {
          lappend side $sink
        } else {
          lappend ports $sink
        }
      }
    }
    if {[llength $side] == 0 && [llength $ports] == 1 && [llength $sinks] == 1} {
      set port_position [lindex $ports 0 4]
      set y [expr {[dict get $net_row $net] * $row_height + $row_height / 2}]
      set port_net [$net getName]
      for {set gap 0} {$gap < [llength $gap_centres]} {incr gap} {
        if {$direction > 0} {
          set station $gap
        } else {
          set station [expr {[llength $gap_centres] - 1 - $gap}]
        }
        if {($station - $driver_position) * $direction <= 0 || ($port_position - $station) * $direction <= 0} continue
        set x [lindex $gap_centres $station]
        set name fbc_repeater_[incr repeater_count]
        insert_buffer -net [get_nets $port_net] -buffer_cell $repeater_cell \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_out
        set port_net [[[$block findBTerm [lindex $ports 0 1]] getNet] getName]
        lappend plan_lines [format "%-48s gap %d  (%.1f, %.3f)  %d loads  %s" [$net getName] $station \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] 1 [dict get $net_bus $net]]
      }
      continue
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
    foreach sink $side {
      set owner -1
      foreach gap $stations {
        if {([lindex $sink 4] - $gap) * $direction >= 0} {
          set owner $gap
        }
      }
      dict lappend loads $owner [get_pins [lindex $sink 1]]
    }

    # Far end first
    set next_pin ""
    set y [expr {[dict get $net_row $net] * $row_height + $row_height / 2}]
    foreach gap [lreverse $stations] {
      set pins [expr {[dict exists $loads $gap] ? [dict get $loads $gap] : {}}]
      if {$next_pin ne ""} {
        lappend pins $next_pin
      }
      set x [lindex $gap_centres $gap]
      set name fbc_repeater_[incr repeater_count]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $repeater_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_out
      lappend plan_lines [format "%-48s gap %d  (%.1f, %.3f)  %d loads  %s" [$net getName] $gap \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $pins] [dict get $net_bus $net]]
      # insert_buffer may number the name, so the buffer is found from a load
      set new_net [get_nets -of_objects [lindex $pins 0]]
      set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects $new_net -filter "direction==output"]]
      if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $repeater_cell} {
        error "repeaters: no $repeater_cell drives [get_full_name [lindex $pins 0]] after insert_buffer"
      }
      set next_pin [get_pins -of_objects $buffer -filter "direction==input"]
    }
  }
}

puts "repeaters: $repeater_count $repeater_cell on [llength $plans] nets that cross a partition"
set report [open $::env(REPORTS_DIR)/3_repeaters.rpt w]
puts $report [join $plan_lines \n]
close $report
set report [open $::env(REPORTS_DIR)/3_bus_bands.rpt w]
puts $report [join $band_lines \n]
close $report
