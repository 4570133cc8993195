# Procedures shared by ECO1's scripts on the routed release databases

# Release database with its own extraction at both corners
proc eco1_open {} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO1_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FBC_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(ECO1_SPEF)
  read_spef -corner fast $::env(ECO1_SPEF)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco1_slack {label} {
  puts [format "eco1: %s, setup %.1f ps, hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Master, name and place of every cell
proc eco1_cells {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# A net's routed wire as text, to tell whether the router moved it
proc eco1_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend text $op [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      lappend text $op [$decoder getLayer]
    } else {
      lappend text $op
    }
  }
  return $text
}

proc eco1_clock_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set wires [$net getName] [eco1_wire_text $net]
    }
  }
  return $wires
}

# Registers by name, without escapes and without the synthesis suffix
proc eco1_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] - name]} {
      dict set registers [string map {\\ ""} $name] $inst
    }
  }
  return $registers
}

# The driving pin of a net, or NULL
proc eco1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets reached from NET through buffers and inverters, with their polarity
# against NET (0 same, 1 inverted)
proc eco1_copies {net} {
  set copies [dict create [$net getName] 0]
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current polarity]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set function ""
      regexp {^(BUF|INV|HB)} [$master getName] - function
      if {$function eq ""} {
        continue
      }
      set next_polarity [expr {$function eq "INV" ? 1 - $polarity : $polarity}]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {![dict exists $copies [$next getName]]} {
            dict set copies [$next getName] $next_polarity
            lappend queue $next $next_polarity
          }
        }
      }
    }
  }
  return $copies
}

# Gates in the fan-in cone of a pin, DEPTH cells deep, registers excluded
proc eco1_cone {iterm depth} {
  set cone [dict create]
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [eco1_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict values $cone]
}

# A tie cell of VALUE on one input pin, placed on the pin's own cell for
# detailed placement to move beside it
proc eco1_tie {iterm value name} {
  set block [ord::get_db_block]
  lassign [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] cell port
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  lassign [[$iterm getInst] getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$tie findITerm $port] connect $net
  return [list $tie $old $net]
}

# Cells whose output no longer drives anything, taken out one after another.
# Returns the names of the nets that lost a load, to be routed again.
proc eco1_sweep {nets} {
  set block [ord::get_db_block]
  set touched {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    set driver [eco1_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
        lappend touched [[$input getNet] getName]
      }
    }
    puts "eco1: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return [lsort -unique $touched]
}

# Placement of the new cells, every other cell locked. Fill cells within
# ROOM um of a new cell make way, and the fill goes back after routing.
proc eco1_place {new_cells room} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($room * $dbu)}]
  set freed 0
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set area [odb::Rect]
    foreach other [$block getInsts] {
      if {![string match FILLER_* [$other getName]]} {
        continue
      }
      lassign [$other getLocation] ox oy
      if {abs($ox - $x) <= $reach && abs($oy - $y) <= $reach} {
        odb::dbInst_destroy $other
        incr freed
      }
    }
  }
  puts "eco1: $freed fill cells make way"
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route of the changed nets alone
# The router routes every net again from its guides, clock nets included,
# and crashed when nets of a database read from .odb were held as special
# nets. So a scratch session reads the placed design as DEF, holds every
# routed net as a special net with its wires as special wires, routes the
# rest (route.tcl) and writes their wires out as wire codes, which are
# encoded into this database.
proc eco1_route_once {keepouts} {
  set ::env(ECO1_ROUTE_DEF) $::env(RESULTS_DIR)/6_0_eco1_route.def
  set ::env(ECO1_ROUTE_CODES) $::env(RESULTS_DIR)/6_0_eco1_route.codes
  set ::env(ECO1_ROUTE_KEEPOUTS) $::env(RESULTS_DIR)/6_0_eco1_route.keepouts
  file delete $::env(ECO1_ROUTE_CODES) $::env(ECO1_ROUTE_KEEPOUTS)
  if {[llength $keepouts] > 0} {
    set handle [open $::env(ECO1_ROUTE_KEEPOUTS) w]
    foreach keepout $keepouts {
      puts $handle $keepout
    }
    close $handle
  }
  write_def $::env(ECO1_ROUTE_DEF)
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(ECO1_SCRIPTS)/route.tcl \
    >@ stdout 2>@ stderr
  if {![file exists $::env(ECO1_ROUTE_CODES)]} {
    error "eco1: the route session wrote no wires"
  }

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $::env(ECO1_ROUTE_CODES)]
  set names {}
  while {[gets $handle line] >= 0} {
    lassign $line name code
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco1: routed net $name is missing here"
    }
    if {[$net getWire] ne "NULL"} {
      error "eco1: routed net $name already has a wire"
    }
    lappend names $name
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach item $code {
      set values [lassign $item op]
      switch $op {
        PATH {
          lassign $values layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        JUNCTION {
          lassign $values junction type
          $encoder newPath [dict get $junctions $junction] $type
        }
        POINT {
          lassign $values x y junction
          dict set junctions $junction [$encoder addPoint $x $y]
        }
        POINT_EXT {
          lassign $values x y extension junction
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
        TECH_VIA {
          lassign $values via junction
          dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
        }
        RECT {
          $encoder addRect {*}$values
        }
        ITERM {
          lassign $values inst pin
          $encoder addITerm [[$block findInst $inst] findITerm $pin]
        }
        BTERM {
          $encoder addBTerm [$block findBTerm [lindex $values 0]]
        }
        default {
          error "eco1: wire code $op of $name is not handled"
        }
      }
    }
    $encoder end
  }
  close $handle
  puts "eco1: [llength $names] nets routed"
  return $names
}

# Violations that the router's own check finds beside the new wires, each
# as a list: the nets involved, the layer and the marker's box in database
# units. The scratch router, where the other nets are special, reported
# none where this check and sign-off found two corner-spacing violations on
# M3 between a new wire's min-area patch and a held net's via, in the
# combiner. The check runs in a session of its own (check.tcl), since a
# second check in one session reads the wires of the first.
proc eco1_violations {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set box {}
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set bbox [$net getTermBBox]
    set rect [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
      [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
    if {$box eq ""} {
      set box $rect
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
        [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
    }
  }
  if {$box eq ""} {
    return {}
  }
  set report $::env(REPORTS_DIR)/eco1_check_drc.rpt
  set ::env(ECO1_CHECK_DB) $::env(RESULTS_DIR)/6_0_eco1_check.odb
  set ::env(ECO1_CHECK_BOX) $box
  set ::env(ECO1_CHECK_REPORT) $report
  file delete $report
  write_db $::env(ECO1_CHECK_DB)
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(ECO1_SCRIPTS)/check.tcl \
    >@ stdout 2>@ stderr
  file delete $::env(ECO1_CHECK_DB)
  if {![file exists $report]} {
    error "eco1: the router's check wrote no report"
  }
  set violations {}
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line - sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line - x1 y1 x2 y2 layer]} {
      foreach net $nets {
        if {$net in $names} {
          set marker [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
          lappend violations [list $nets $layer $marker]
          break
        }
      }
      set nets {}
    }
  }
  close $handle
  return $violations
}

# Route, then look for violations beside the new wires. The new nets in a
# violation lose their wires and are routed again with a keep-out on the
# marker's layer, KEEPOUT um around the marker, for at most ROUNDS rounds.
proc eco1_route {{rounds 3} {keepout 0.02}} {
  set block [ord::get_db_block]
  set reach [expr {round($keepout * [$block getDbUnitsPerMicron])}]
  set names {}
  set keepouts {}
  for {set round 1} {1} {incr round} {
    set names [lsort -unique [concat $names [eco1_route_once $keepouts]]]
    set violations [eco1_violations $names]
    puts "eco1: round $round, [llength $violations] violations beside the new wires"
    foreach violation $violations {
      puts "eco1:   [lindex $violation 1] [lindex $violation 2] [lindex $violation 0]"
    }
    if {[llength $violations] == 0 || $round == $rounds} {
      break
    }
    foreach violation $violations {
      lassign $violation nets layer marker
      lassign $marker x1 y1 x2 y2
      lappend keepouts [list $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
        [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
      foreach name $nets {
        set net [$block findNet $name]
        if {$name in $names && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  if {![design_is_routed]} {
    error "eco1: the design has unrouted nets"
  }
  return $names
}

# What the change did, against the release database
proc eco1_summary {before clock_wires rerouted} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
      continue
    }
    if {![dict exists $before $name]} {
      lappend added "$name [[$inst getMaster] getName]"
      continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized "$name $master -> [[$inst getMaster] getName]"
    }
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name state} $before {
    if {[string match FILLER_* $name]} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      lappend removed "$name [lindex $state 0]"
    }
  }
  set changed_clocks {}
  dict for {name text} $clock_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco1_wire_text $net] ne $text} {
      lappend changed_clocks $name
    }
  }
  puts "eco1: cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
  foreach line $added { puts "eco1: added $line" }
  foreach line $removed { puts "eco1: removed $line" }
  foreach line $resized { puts "eco1: resized $line" }
  foreach line $moved { puts "eco1: moved $line" }
  puts "eco1: nets rerouted [llength $rerouted]: [lsort $rerouted]"
  puts "eco1: clock nets [dict size $clock_wires], wires changed [llength $changed_clocks] [lsort $changed_clocks]"
}
