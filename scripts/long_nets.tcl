# Routed long top nets against their repeater plan

proc stop {message} {
  puts "long_nets: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    stop "$name: no file $path"
  }
  return $path
}

set plan_file [existing LONG_NETS_PLAN]
set plan_path [existing LONG_NETS_PLAN_DB]
set routed_path [existing LONG_NETS_DB]
set out_dir [setting LONG_NETS_OUT]
# LONG_NETS_GLOBAL=1 reads a global route's guides in place of wires
set global_route [expr {[info exists ::env(LONG_NETS_GLOBAL)] && $::env(LONG_NETS_GLOBAL) eq "1"}]
set limit 1.25
if {[info exists ::env(LONG_NETS_RATIO)] && $::env(LONG_NETS_RATIO) ne ""} {
  set limit $::env(LONG_NETS_RATIO)
}
if {![string is double -strict $limit] || $limit <= 0} {
  stop "LONG_NETS_RATIO is $limit, not a positive number"
}

# Plan nets and their buses
#
# The first field keeps the flow's backslashes (dly_i\[0\]), so it is cut out
# as a string. Any list command would strip them.
set problems {}
set plan_bus [dict create]
set plan_repeaters [dict create]
set bus_seen 0
set stream [open $plan_file r]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+gap\s+\d+\s.*\m\d+\s+loads(\s|$)} $line -> name]} {
    lappend problems "plan line $line_number is not understood: [string trim $line]"
    continue
  }
  regexp {(\S+)\s*$} $line -> last
  set bus -
  if {$last ne "loads" && [regexp {^[A-Za-z_]\w*$} $last]} {
    set bus $last
    set bus_seen 1
  }
  if {[dict exists $plan_bus $name] && [dict get $plan_bus $name] ne $bus} {
    lappend problems "plan puts $name on buses [dict get $plan_bus $name] and $bus"
  }
  dict set plan_bus $name $bus
  dict incr plan_repeaters $name
}
close $stream
if {[dict size $plan_bus] == 0 && [llength $problems] == 0} {
  stop "no nets in $plan_file"
}

# Drivers on the placed database
set plan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $plan_db $plan_path} message] || [$plan_db getChip] eq "NULL"} {
  stop "cannot read $plan_path: $message"
}
set plan_block [[$plan_db getChip] getBlock]
set drivers [dict create]
dict for {name bus} $plan_bus {
  set net [$plan_block findNet $name]
  if {$net eq "NULL"} {
    set net [$plan_block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    lappend problems "plan net $name is not in $plan_path"
    continue
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list bterm [$bterm getName]]
    }
  }
  if {[llength $found] != 1} {
    lappend problems "plan net $name has [llength $found] drivers in $plan_path"
    continue
  }
  dict set drivers $name [lindex $found 0]
}

# Routed database
if {[catch {read_db $routed_path} message]} {
  stop "cannot read $routed_path: $message"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fbc_tap fbc_comb}} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] == 0} {
  stop "no fbc_tap or fbc_comb instance in $routed_path"
}
set partitions [lsort -integer -index 0 $partitions]

# Margins and gaps
set margins {}
set gaps {}
set west [$core xMin]
foreach partition $partitions {
  lassign $partition x_low y_low x_high y_high
  lappend margins [list $x_low [$core yMin] $x_high $y_low]
  lappend margins [list $x_low $y_high $x_high [$core yMax]]
  lappend gaps [list $west $x_low]
  set west $x_high
}
lappend gaps [list $west [$core xMax]]

# Length of a segment inside the margins, -1 when it misses them all.
# Edges are excluded, so a wire along a partition edge is not in its margin.
proc margin_overlap {x1 y1 x2 y2} {
  set x_low [expr {min($x1, $x2)}]
  set x_high [expr {max($x1, $x2)}]
  set y_low [expr {min($y1, $y2)}]
  set y_high [expr {max($y1, $y2)}]
  set overlap -1
  foreach margin $::margins {
    lassign $margin left bottom right top
    if {$x_high > $left && $x_low < $right && $y_high > $bottom && $y_low < $top} {
      set overlap [expr {max($overlap, 0) + max(0, min($x_high, $right) - max($x_low, $left))
        + max(0, min($y_high, $top) - max($y_low, $bottom))}]
    }
  }
  return $overlap
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk each plan net through its buffers
set tsv_rows {}
set hop_count 0
set unrouted 0
set dangling 0
set flat 0
set over_ratio 0
set worst_ratio 0.0
set worst_net -
set worst_single 0.0
set worst_single_net -
set margin_segments 0
set margin_nets 0
set path_buffers 0
set off_gap {}
set split_buffers 0
set split_off_gap 0
set walked [dict create]
set shared {}
set decoder [odb::dbWireDecoder]
set bus_figures [dict create]

dict for {plan_net driver} $drivers {
  set bus [dict get $plan_bus $plan_net]
  dict incr bus_figures $bus.nets
  if {[lindex $driver 0] eq "bterm"} {
    set start [$block findBTerm [lindex $driver 1]]
  } else {
    set inst [$block findInst [lindex $driver 1]]
    set start [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $driver 2]]}]
  }
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend problems "driver [join [lrange $driver 1 end] /] of plan net $plan_net\
      is missing or unconnected in $routed_path"
    continue
  }
  set start_net [[$start getNet] getName]

  set queue [list [$start getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set hop [$net getName]
    if {[dict exists $walked $hop]} {
      if {$hop eq $start_net} {
        lappend shared "$plan_net on [dict get $walked $hop]"
      }
      continue
    }
    dict set walked $hop $plan_net
    incr hop_count
    dict incr bus_figures $bus.hops

    # Pins and next hops
    set hop_driver -
    set driver_inst ""
    set points {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set hop_driver [$inst getName]/[[$iterm getMTerm] getName]
        set driver_inst $inst
        lappend points [pin_centre $iterm]
        continue
      }
      if {![$iterm isInputSignal]} continue
      incr loads
      lappend points [pin_centre $iterm]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
          || [string match fbc_repeater_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set hop_driver [$bterm getName]
      } else {
        incr loads
      }
      lappend points [pin_centre $bterm]
    }
    set reasons {}
    if {$loads == 0} {
      incr dangling
      lappend reasons "no loads"
    }

    # Buffer that drives the hop
    set off_name -
    if {$driver_inst ne "" && $hop ne $start_net} {
      incr path_buffers
      set name [$driver_inst getName]
      set centre [pin_centre $driver_inst]
      set split [expr {![string match fbc_repeater_* $name] && [$plan_block findInst $name] eq "NULL"}]
      if {$split} {
        incr split_buffers
        dict incr bus_figures $bus.split
      }
      set inside 0
      foreach gap $gaps {
        if {[lindex $centre 0] >= [lindex $gap 0] && [lindex $centre 0] <= [lindex $gap 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        set off_name $name
        lappend off_gap [format "%s at (%.2f, %.2f) um" $name \
          [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]]
        lappend reasons "off a gap"
        dict incr bus_figures $bus.off_gap
        if {$split} {
          incr split_off_gap
        }
      }
    }

    # Half perimeter of the pin centres
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]

    # Routed length and margin wires
    #
    # Every PATH starts afresh at its first POINT, and a via keeps the point
    # and moves to the layer that the decoder reports after it. A branch
    # starts at the point that its junction id names.
    set wire [$net getWire]
    set routed 0
    set margin_length 0
    set margin_count 0
    if {$global_route} {
      # Global route: each guide is one segment of router cells, whose length
      # is its span less the one cell that a via or a pin takes
      set guides [$net getGuides]
      if {[llength $guides] == 0} {
        incr unrouted
        lappend reasons unrouted
      }
      foreach guide $guides {
        set box [$guide getBox]
        set span [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        set routed [expr {$routed + $span}]
        if {$span > 0 && [[$guide getLayer] getName] in {M1 M2 M3 M4}} {
          set overlap [margin_overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$overlap > 0} {
            incr margin_count
            set margin_length [expr {$margin_length + $overlap}]
          }
        }
      }
      set routed [expr {$routed / $dbu}]
    } elseif {$wire eq "NULL"} {
      incr unrouted
      lappend reasons unrouted
    } else {
      set junctions [dict create]
      set current {}
      $decoder begin $wire
      while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
          set current {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
          set current {}
          set junction [$decoder getJunctionValue]
          if {[dict exists $junctions $junction]} {
            set current [dict get $junctions $junction]
          }
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
          set point [lrange [$decoder getPoint] 0 1]
          dict set junctions [$decoder getJunctionId] $point
          set layer [$decoder getLayer]
          if {[llength $current] && [$layer getType] eq "ROUTING"} {
            lassign $current x1 y1
            lassign $point x2 y2
            set routed [expr {$routed + abs($x2 - $x1) + abs($y2 - $y1)}]
            if {[$layer getName] in {M1 M2 M3 M4}} {
              set overlap [margin_overlap $x1 $y1 $x2 $y2]
              if {$overlap >= 0} {
                incr margin_count
                set margin_length [expr {$margin_length + $overlap}]
              }
            }
          }
          set current $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
          dict set junctions [$decoder getJunctionId] $current
          if {$op == $odb::dbWireDecoder_VIA} {
            set bottom [[$decoder getVia] getBottomLayer]
          } else {
            set bottom [[$decoder getTechVia] getBottomLayer]
          }
          if {[llength $current] && [$bottom getName] in {M1 M2 M3 M4}
              && [margin_overlap {*}$current {*}$current] >= 0} {
            incr margin_count
          }
        }
      }
      set routed [expr {$routed / $dbu}]
    }
    if {$margin_count} {
      incr margin_segments $margin_count
      incr margin_nets
      dict incr bus_figures $bus.margin
      lappend reasons "margin wires"
    }

    # Ratio
    set ratio -
    if {$hpwl == 0} {
      incr flat
    } elseif {$wire ne "NULL" || ($global_route && [llength $guides])} {
      set ratio [expr {$routed / $hpwl}]
      if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst_net "$hop ($loads loads)"
      }
      if {$loads == 1 && $ratio > $worst_single} {
        set worst_single $ratio
        set worst_single_net $hop
      }
      if {$ratio > $limit} {
        incr over_ratio
        dict incr bus_figures $bus.over
        lappend reasons "over ratio"
      }
      set ratio [format %.3f $ratio]
    }
    if {$wire eq "NULL" && !($global_route && [llength $guides])} {
      set routed -
    } else {
      set routed [format %.3f $routed]
    }
    lappend tsv_rows [join [list $plan_net $bus $hop $hop_driver $loads [format %.3f $hpwl] $routed \
      $ratio [format %.3f [expr {$margin_length / $dbu}]] $off_name \
      [expr {[llength $reasons] ? [join $reasons ,] : "pass"}]] \t]
  }
}

# Table
file mkdir $out_dir
set tsv [open [file join $out_dir long_nets.tsv] w]
puts $tsv [join {plan_net bus hop_net driver loads hpwl_um routed_um ratio margin_m1_m4_um
  off_gap_buffer result} \t]
foreach row $tsv_rows {
  puts $tsv $row
}
close $tsv

# Summary
foreach problem $problems {
  puts "long_nets: error: $problem"
}
set repeater_total [tcl::mathop::+ {*}[dict values $plan_repeaters]]
puts "long_nets: plan $plan_file: [dict size $plan_bus] nets, $repeater_total repeaters"
puts "long_nets: routed $routed_path: $hop_count hops, $unrouted unrouted,\
  $flat with a zero half perimeter"
if {[llength $shared]} {
  puts "long_nets: [llength $shared] plan nets lie on the path of another, their hops counted once:\
    [join $shared {, }]"
}
puts [format "long_nets: %d hops over ratio %s, worst %.3f on %s, worst with one load %.3f on %s" \
  $over_ratio $limit $worst_ratio $worst_net $worst_single $worst_single_net]
puts "long_nets: margin wires on M1-M4: $margin_segments segments and vias on $margin_nets nets"
puts "long_nets: [llength $off_gap] of $path_buffers path buffers off a gap"
foreach entry [lrange $off_gap 0 19] {
  puts "long_nets:   off a gap: $entry"
}
if {[llength $off_gap] > 20} {
  puts "long_nets:   off a gap: [expr {[llength $off_gap] - 20}] more in the table"
}
puts "long_nets: $split_buffers split buffers, $split_off_gap of them off a gap"
if {$bus_seen} {
  foreach bus [lsort -unique [dict values $plan_bus]] {
    set figures {}
    foreach {key label} {nets nets hops hops over "over ratio" margin "margin nets"
      off_gap "off a gap" split split} {
      set count [expr {[dict exists $bus_figures $bus.$key] ? [dict get $bus_figures $bus.$key] : 0}]
      lappend figures "$count $label"
    }
    puts "long_nets: bus $bus: [join $figures {, }]"
  }
}
puts "long_nets: table [file join $out_dir long_nets.tsv]"

set verdict {}
if {[llength $problems]} {
  lappend verdict "input errors: [llength $problems]"
}
if {$unrouted} {
  lappend verdict "$unrouted unrouted hops"
}
if {$dangling} {
  lappend verdict "$dangling hops without loads"
}
if {$over_ratio} {
  lappend verdict "$over_ratio hops over ratio $limit"
}
if {$margin_nets} {
  lappend verdict "$margin_nets hops with margin wires"
}
if {[llength $off_gap]} {
  lappend verdict "[llength $off_gap] buffers off a gap"
}
if {[llength $verdict]} {
  puts "long_nets: FAIL [join $verdict {, }]"
  exit 1
}
puts "long_nets: PASS $hop_count hops of [dict size $plan_bus] nets"
