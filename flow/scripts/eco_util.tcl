# Helpers of the ECO's second round (eco.tcl), on the first round's
# extracted parasitics

# Points of a net's routed wire, in database units, every STEP along each
# segment: {x y} pairs. The wire is read with odb's decoder: a PATH or a
# JUNCTION starts a new run, and two POINTs in a row are a segment.
proc fbc_wire_points {net step} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {[llength $previous]} {
      lassign $previous px py
      set length [expr {abs($x - $px) + abs($y - $py)}]
      set count [expr {max(1, $length / $step)}]
      for {set index 0} {$index <= $count} {incr index} {
        lappend points [list [expr {$px + ($x - $px) * $index / $count}] \
                             [expr {$py + ($y - $py) * $index / $count}]]
      }
    } else {
      lappend points [list $x $y]
    }
    set previous [list $x $y]
  }
  return $points
}

# Nets that repair_design cannot mend from the extraction
# repair_design reads a pin's slew from the extracted parasitics but buffers a
# net along its Steiner tree, so a net that the router took the long way round
# keeps its slew: the error-bus hop from channel 4 to channel 3 ran 214 um
# along the south margin on M2 to M4 for 138 um between its pins (6.86 kohm,
# 36.2 fF) and reached 330.9 ps at SS after repair_design (run top-6). A
# two-pin net whose load still switches slower than FRACTION of its limit
# (CELL_LIMIT_PS on a kit cell; BLOCK_LIMIT_PS on a partition's or a
# macro's pin, the views' limit, which lies below the SRAM's 227 ps) gets a buffer
# of CELL at the point of its route that lies farthest from both of its pins,
# where detailed placement then puts it on the nearest free site. Returns the
# new buffers' names.
proc fbc_split_slow_nets {fraction cell_limit_ps block_limit_ps cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split {}
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 40 * $dbu} {
      continue
    }
    set driver {}
    set load {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set load_pin [get_pins -quiet $load_name]
    if {[llength $load_pin] != 1} {
      continue
    }
    set slew [get_property $load_pin slew_max]
    set limit [expr {[[[$load getInst] getMaster] isBlock] ? $block_limit_ps : $cell_limit_ps}]
    if {$slew <= $fraction * $limit} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    lassign [$load getAvgXY] - lx ly
    set best {}
    set best_distance -1
    foreach point [fbc_wire_points $net $dbu] {
      lassign $point x y
      set distance [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
      if {$distance > $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "eco: [$net getName] has no routed wire to split"
      continue
    }
    lassign $best x y
    set name fbc_split_[incr count]
    insert_buffer -buffer_cell $cell -load_pins $load_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_out
    lappend split $name
    puts [format "eco: %s split at (%.1f, %.1f) um, %.1f ps at %s" [$net getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $slew $load_name]
  }
  return $split
}
