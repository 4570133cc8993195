# Floorplan and scan readiness of a placed level
#
#   openroad -no_init -exit -db build/flow/fbc_tap/results/asap7/fbc_tap/base/3_place.odb \
#     scripts/check_floorplan.tcl
#
# The database may also be named by CHECK_DB. The level is the design's name
# unless CHECK_LEVEL gives it, and CHECK_CONFIG names another settings file in
# place of flow/LEVEL/config.mk. Run from the project's root. Every miss is
# printed and the exit code is 1.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
} else {
  set level [$block getName]
}
set project [file normalize [file join [file dirname [info script]] ..]]

# Targets of each level
# sides: port patterns by die edge, first match wins
# pairs: west and east ports that must sit at the same height
# macros: master, orientation and the core edge it must touch
set targets {
  fbc_tap {
    utilization 0.52
    max_layer M5
    sides {
      chain_in_* west ref_in_* west
      chain_out_* east ref_out_* east err_in_* east
      core_clk south core_rst_n south scan_* south cfg_westmost south
    }
    pairs {chain_in_ chain_out_ ref_in_ ref_out_}
    macros {fakeregfile_128x64 {MY west} fakeregfile_64x64 {R0 east}}
  }
  fbc_comb {
    utilization 0.58
    max_layer M5
    sides {
      chain_in_* west err_out_* west smp_* west dly_* west
      out_* east
      cfg_* north sts_* north
      core_clk south core_rst_n south scan_* south
    }
    pairs {}
    macros {}
  }
  fbc_top {
    max_layer M7
    sides {
      don_* west
      out_* east
      ring_in_* north ring_out_* north
      core_clk south ring_clk south core_rst_n south ring_rst_n south scan_* south
    }
    pairs {}
    macros {fakeram7_256x32 {MY west} fbc_tap {R0 {}} fbc_comb {R0 {}}}
    aspect {4.5 5.5}
    channel 12.0
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Flow settings
proc read_settings {path} {
  set settings {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set settings [read_settings $project/flow/common.mk]
if {[info exists ::env(CHECK_CONFIG)]} {
  set config $::env(CHECK_CONFIG)
} else {
  set config $project/flow/$level/config.mk
}
set settings [dict merge $settings [read_settings $config]]

foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "$config does not set $name"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] &&
    [dict get $settings MAX_ROUTING_LAYER] ne [dict get $target max_layer]} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], planned [dict get $target max_layer]"
}
if {[dict exists $target utilization]} {
  if {![dict exists $settings FBC_UTILIZATION]} {
    fail "$config does not set FBC_UTILIZATION"
  } elseif {abs([dict get $settings FBC_UTILIZATION] - [dict get $target utilization]) > 1e-6} {
    fail "FBC_UTILIZATION is [dict get $settings FBC_UTILIZATION], planned [dict get $target utilization]"
  }
}

# Design
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]

# Utilization: cells and macros over the core, tap and end cells left out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]

# The outline is sized to the target from the synthesized netlist. Placement
# first removes the synthesis buffers and then adds port and repair buffers,
# so 3 points less and 8 points more are accepted.
if {[dict exists $target utilization]} {
  set planned [dict get $target utilization]
  if {$utilization < $planned - 0.03 || $utilization > $planned + 0.08} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $utilization \
      [expr {$planned - 0.03}] [expr {$planned + 0.08}]]
  }
}

# Die shape and channels at the top
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "aspect %.2f" $aspect]
  if {$aspect < $low || $aspect > $high} {
    fail [format "die aspect %.2f is outside %.1f to %.1f" $aspect $low $high]
  }
}
if {[dict exists $target channel]} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in {fbc_tap fbc_comb}} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set order {}
  foreach entry $partitions {
    lappend order [[lindex $entry 1] getName]
  }
  if {$order ne {u_tap0 u_tap1 u_tap2 u_tap3 u_comb}} {
    fail "partitions from west to east are $order"
  }
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [lindex $partitions [expr {$index - 1}] 1]
    set east [lindex $partitions $index 1]
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {$gap > [dict get $target channel] || $gap < 0} {
      fail [format "channel between %s and %s is %.2f um" [$west getName] [$east getName] $gap]
    }
  }

  # Repeaters: each in a gap, and no net across more than one partition
  set core [$block getCoreArea]
  set gaps {}
  set west_edge [$core xMin]
  foreach entry $partitions {
    set box [[lindex $entry 1] getBBox]
    lappend gaps [list $west_edge [$box xMin]]
    set west_edge [$box xMax]
  }
  lappend gaps [list $west_edge [$core xMax]]
  set repeaters 0
  foreach inst [$block getInsts] {
    if {![string match fbc_repeater_* [$inst getName]]} continue
    incr repeaters
    set box [$inst getBBox]
    set inside 0
    foreach gap $gaps {
      if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      fail [format "repeater %s at x %.2f um is not in a gap" [$inst getName] [expr {[$box xMin] / $dbu}]]
    }
  }
  set clock_nets {}
  foreach clock_port {core_clk ring_clk} {
    set port [$block findBTerm $clock_port]
    if {$port ne "NULL"} {
      lappend clock_nets [$port getNet]
    }
  }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || $net in $clock_nets} continue
    set xs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
    if {[llength $xs] < 4} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set spanned 0
    foreach entry $partitions {
      set box [[lindex $entry 1] getBBox]
      if {$low < [$box xMin] && $high > [$box xMax]} {
        incr spanned
      }
    }
    if {$spanned > 1} {
      incr crossing
      if {$crossing <= 5} {
        fail "net [$net getName] crosses $spanned partitions without a repeater"
      }
    }
  }
  if {$crossing > 5} {
    fail "[expr {$crossing - 5}] more nets cross more than one partition"
  }
  puts "repeaters $repeaters, nets across more than one partition $crossing"
}

# Legalized or not
# Global placement leaves cells off their rows and may spill into a keep-out,
# which legalization clears. Cells are held to the keep-outs only once every
# cell sits on a row, and the rows and blockages are checked in any case.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach cell $cells {
  if {![dict exists $row_ys [[$cell getBBox] yMin]]} {
    set legalized 0
    break
  }
}
puts "placement [expr {$legalized ? {legalized} : {not legalized}}]"

# Macros: orientation, edge and keep-out
proc overlaps {box xl yl xh yh} {
  expr {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]}
}
if {[llength $macros] && !([dict exists $settings MACRO_ROWS_HALO_X] &&
                            [dict exists $settings MACRO_ROWS_HALO_Y])} {
  fail "$config sets no macro keep-out (MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y)"
  dict set settings MACRO_ROWS_HALO_X 0
  dict set settings MACRO_ROWS_HALO_Y 0
}
if {[llength $macros]} {
  set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $dbu}]
  set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $dbu}]
}
set planned_macros [dict get $target macros]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $planned_macros $master]} {
    fail "macro $name ($master) has no planned place"
    continue
  }
  lassign [dict get $planned_macros $master] orientation edge
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], planned $orientation"
  }
  set tolerance [expr {0.5 * $dbu}]
  if {$edge eq "west" && [$box xMin] - [$core xMin] > $tolerance} {
    fail "macro $name is not at the west edge of the core"
  }
  if {$edge eq "east" && [$core xMax] - [$box xMax] > $tolerance} {
    fail "macro $name is not at the east edge of the core"
  }

  # The keep-out is the macro grown by the halo, less a little at the rim
  # for rounding of the blockage and the row cut
  set rim 10
  set keepout [list [expr {[$box xMin] - $halo_x + $rim}] [expr {[$box yMin] - $halo_y + $rim}] \
                    [expr {[$box xMax] + $halo_x - $rim}] [expr {[$box yMax] + $halo_y - $rim}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
      fail "row [$row getName] runs into the keep-out of macro $name"
      break
    }
  }
  set covered 0
  lassign $keepout keep_xl keep_yl keep_xh keep_yh
  set keep_xl [expr {max($keep_xl, [$core xMin])}]
  set keep_yl [expr {max($keep_yl, [$core yMin])}]
  set keep_xh [expr {min($keep_xh, [$core xMax])}]
  set keep_yh [expr {min($keep_yh, [$core yMax])}]
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {![$blockage isSoft] &&
        [$blockage_box xMin] <= $keep_xl && [$blockage_box yMin] <= $keep_yl &&
        [$blockage_box xMax] >= $keep_xh && [$blockage_box yMax] >= $keep_yh} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the keep-out of macro $name"
  }
  if {$legalized} {
    set intruders 0
    foreach cell $cells {
      if {[overlaps [$cell getBBox] {*}$keepout]} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$intruders cells inside the keep-out of macro $name"
    }
  }
}

# Pins: side, layer and matching heights
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
set sides [dict get $target sides]
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "port $name has no pin shape"
    continue
  }
  set level_of_pin [[$box getTechLayer] getRoutingLevel]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[dict get $target max_layer] eq "M5" && [[$box getTechLayer] getName] ne "M5"} {
      fail "supply pin $name is on [[$box getTechLayer] getName], planned M5"
    }
    continue
  }
  if {$level_of_pin > $max_level} {
    fail "port $name is on [[$box getTechLayer] getName], above [dict get $target max_layer]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set heights $name $y
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side ""
  set nearest ""
  dict for {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set side $edge
    }
  }
  set planned ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set planned $edge
      break
    }
  }
  if {$planned eq ""} {
    fail "port $name has no planned side"
  } elseif {$planned ne $side} {
    fail "port $name is on the $side edge, planned $planned"
  }
}
foreach {west_prefix east_prefix} [dict get $target pairs] {
  dict for {name y} $heights {
    if {[string first $west_prefix $name] != 0} {
      continue
    }
    set partner $east_prefix[string range $name [string length $west_prefix] end]
    if {![dict exists $heights $partner]} {
      fail "port $name has no partner $partner"
    } elseif {[dict get $heights $partner] != $y} {
      fail "ports $name and $partner are not at the same height"
    }
  }
}

# Power grid layers
set top_supply [expr {[dict get $target max_layer] eq "M5" ? "M5" : "M9"}]
set top_supply_level [[$tech findLayer $top_supply] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply_level} {
        fail "supply wiring of [$net getName] on [$layer getName], above $top_supply"
        break
      }
    }
  }
}

# Flops ready for scan
# Scan replaces DFFHQN with SDFH, so every other register or latch is a miss.
# ICG cells are the clock gates and DLL latches the lock-ups of the chains.
set flops 0
set misfits {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
    continue
  }
  if {[regexp {^(DFFHQN|SDFH)} $master]} {
    incr flops
  } elseif {![regexp {^(ICG|DLLx)} $master]} {
    dict incr misfits $master
  }
}
puts "flops ready for scan: $flops"
dict for {master count} $misfits {
  fail "$count instances of $master, which scan cannot replace"
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: passed"
