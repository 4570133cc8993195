# Layout targets of a level that the sign-off command does not judge
#
#   CHECK_DB=build/flow/fbc_tap/results/asap7/fbc_tap/base/6_final.odb \
#     openroad -no_init -no_splash -exit scripts/check_layout.tcl
#
# CHECK_LEVEL gives the level when it is not the design's name. At the top,
# CHECK_PARTITIONS may name each partition's database as NAME=PATH, in place
# of its 6_final.odb in the flow folders. Run from the project's root.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL: no database (CHECK_DB)"
    puts "check_layout: FAIL"
    exit 1
  }
  if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL: $message"
    puts "check_layout: FAIL"
    exit 1
  }
}
set block [ord::get_db_block]
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
} else {
  set level [$block getName]
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Targets of each level
set targets {
  fbc_tap {utilization 0.52}
  fbc_comb {utilization 0.58}
  fbc_top {partitions {fbc_tap fbc_comb} channel 12.0 aspect {4.5 5.5}}
}
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for level $level"
  puts "check_layout: FAIL"
  exit 1
}
set target [dict get $targets $level]

# Cell figures of one block
#
# Cell counts and areas take logic cells only, tie cells included. Taps, fill
# and decap are left out, because they follow the free area and come in every
# Vt (the flow fills with SL cells too). Taps count towards utilization alone.
#
# The resizer names each buffer of its hold repair hold<N>, inside the
# hierarchy where it lands (u_queue/hold12), and marks it as a timing
# insertion. The master tells nothing, because repair picks the cell itself
# (BUFx2_ASAP7_75t_R) and ignores HOLD_BUF_CELL, and placement buffers are
# BUFx2 as well. Clock tree cells are named clkbuf_*, clkload*, delaybuf_*
# and fbc_macro_*_buf_*, so they never match.
proc measure {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set figures [dict create cells 0 slvt 0 cell_area 0.0 hold 0 hold_area 0.0 macro_area 0.0 \
    tap_area 0.0]
  set blocks {}
  set odd_vt {}
  set odd_class {}
  set unmarked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    switch -glob -- [$master getType] {
      BLOCK* {
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        dict incr blocks $name
        continue
      }
      CORE_SPACER {
        continue
      }
      CORE_WELLTAP - CORE_ANTENNACELL - ENDCAP* {
        dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        continue
      }
      CORE - CORE_TIEHIGH - CORE_TIELOW {}
      default {
        dict incr odd_class "[$master getType] $name"
        continue
      }
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
      dict incr odd_vt $name
    } elseif {$flavour eq "SL"} {
      dict incr figures slvt
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      if {[$inst getSourceType] eq "TIMING"} {
        dict incr figures hold
        dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      } else {
        lappend unmarked [$inst getName]
      }
    }
  }
  dict set figures blocks $blocks
  set name [$block getName]
  dict for {master count} $odd_vt {
    fail "$name: $count cells of $master, whose Vt is unknown"
  }
  dict for {class count} $odd_class {
    fail "$name: $count instances of class $class, neither logic nor physical"
  }
  if {[llength $unmarked]} {
    fail "$name: hold buffer names on [llength $unmarked] instances that timing repair\
      did not insert ([lindex $unmarked 0] ...)"
  }
  if {[dict get $figures cells] == 0} {
    fail "$name: no logic cells"
  }
  return $figures
}

set rows {}
proc row {figure measured limit verdict} {
  global rows
  lappend rows [list $figure $measured $limit $verdict]
}
proc judge {ok message} {
  if {!$ok} {
    fail $message
    return fail
  }
  return pass
}

set own [measure $block]

# Flat figures at the top
# The top holds the padding of the hops between partitions, so its own
# shares mean little. Hold buffers and SLVT are judged over every placed
# instance, each partition counted from its own database.
set flat $own
set scope $level
if {[dict exists $target partitions]} {
  set scope flat
  set paths {}
  foreach partition [dict get $target partitions] {
    dict set paths $partition build/flow/$partition/results/asap7/$partition/base/6_final.odb
  }
  if {[info exists ::env(CHECK_PARTITIONS)]} {
    foreach entry $::env(CHECK_PARTITIONS) {
      if {![regexp {^([^=]+)=(.+)$} $entry -> partition path]} {
        fail "cannot read CHECK_PARTITIONS entry $entry"
        continue
      }
      dict set paths $partition $path
    }
  }
  row "$level logic cells, hold, SLVT" [format "%d, %d, %d" [dict get $own cells] \
    [dict get $own hold] [dict get $own slvt]] "" ""
  foreach partition [dict get $target partitions] {
    set count 0
    if {[dict exists $own blocks $partition]} {
      set count [dict get $own blocks $partition]
    }
    if {$count == 0} {
      fail "no instance of $partition at the top"
      set scope "flat, incomplete"
      continue
    }
    set path [dict get $paths $partition]
    if {![file exists $path]} {
      fail "no database of $partition ($path)"
      set scope "flat, incomplete"
      continue
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
      fail "cannot read $path: $message"
      odb::dbDatabase_destroy $database
      set scope "flat, incomplete"
      continue
    }
    set partition_block [[$database getChip] getBlock]
    if {[$partition_block getName] ne $partition} {
      fail "$path holds [$partition_block getName], not $partition"
      odb::dbDatabase_destroy $database
      set scope "flat, incomplete"
      continue
    }
    set figures [measure $partition_block]
    odb::dbDatabase_destroy $database
    row "$partition x $count, each" [format "%d, %d, %d" [dict get $figures cells] \
      [dict get $figures hold] [dict get $figures slvt]] "" ""
    foreach key {cells slvt cell_area hold hold_area} {
      dict set flat $key [expr {[dict get $flat $key] + $count * [dict get $figures $key]}]
    }
  }
}

# Hold buffers
set hold_area_limit 0.10
set hold_share [expr {[dict get $flat hold_area] / max([dict get $flat cell_area], 1e-9)}]
row "hold buffers, $scope" [dict get $flat hold] "" ""
row "hold buffer area, $scope" [format "%.1f of %.1f um2" [dict get $flat hold_area] \
  [dict get $flat cell_area]] "" ""
row "hold buffer share of cell area" [format "%.2f%%" [expr {100 * $hold_share}]] \
  [format "< %.0f%%" [expr {100 * $hold_area_limit}]] \
  [judge [expr {$hold_share < $hold_area_limit}] \
    [format "hold buffers are %.2f%% of the cell area" [expr {100 * $hold_share}]]]

# SLVT share
set slvt_limit 0.32
set slvt_share [expr {double([dict get $flat slvt]) / max([dict get $flat cells], 1)}]
row "SLVT cells, $scope" [format "%d of %d" [dict get $flat slvt] [dict get $flat cells]] "" ""
row "SLVT share of logic cells" [format "%.2f%%" [expr {100 * $slvt_share}]] \
  [format "<= %.0f%%" [expr {100 * $slvt_limit}]] \
  [judge [expr {$slvt_share <= $slvt_limit}] \
    [format "SLVT cells are %.2f%% of the logic cells" [expr {100 * $slvt_share}]]]

# Utilization of a partition
# Cells, taps and macros count, but fill and decap do not (the sign-off
# command's utilisation_pct is taken the same way).
#
# The outline holds the synthesized netlist at the target. Taps add about
# half a point, and placement first removes synthesis buffers, at most about
# 3 points. Placement, repair and port buffers then add about 5 points, the
# clock tree about 1 and hold buffers up to a tenth of the cell area, about
# 5 more. Outside 3 points under to 11 points over the target, the outline
# no longer fits the netlist.
if {[dict exists $target utilization]} {
  set planned [dict get $target utilization]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {([dict get $own cell_area] + [dict get $own tap_area] + \
    [dict get $own macro_area]) / $core_area}]
  set low [expr {$planned - 0.03}]
  set high [expr {$planned + 0.11}]
  row "logic cell area" [format "%.1f um2" [dict get $own cell_area]] "" ""
  row "tap cell area" [format "%.1f um2" [dict get $own tap_area]] "" ""
  row "macro area" [format "%.1f um2" [dict get $own macro_area]] "" ""
  row "core area" [format "%.1f um2" $core_area] "" ""
  row "utilization target" [format "%.1f%%" [expr {100 * $planned}]] "" ""
  row "utilization" [format "%.1f%%" [expr {100 * $utilization}]] \
    [format "%.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]] \
    [judge [expr {$utilization >= $low && $utilization <= $high}] \
      [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $low}] [expr {100 * $high}]]]
}

# Die of the top
# "Near 5:1" is taken as within a tenth of 5.
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set die [$block getDieArea]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  set aspect [expr {$width / $height}]
  row "die width" [format "%.2f um" $width] "" ""
  row "die height" [format "%.2f um" $height] "" ""
  row "die area" [format "%.0f um2" [expr {$width * $height}]] "" ""
  row "die aspect ratio" [format "%.2f" $aspect] [format "%.1f to %.1f" $low $high] \
    [judge [expr {$aspect >= $low && $aspect <= $high}] \
      [format "die aspect %.2f is outside %.1f to %.1f" $aspect $low $high]]
}

# Channels between neighbouring partitions
# Neighbours are taken from west to east, and each pair must share rows.
if {[dict exists $target channel]} {
  set limit [dict get $target channel]
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict get $target partitions]} {
      lappend placed [list [[$inst getBBox] xMin] $inst]
    }
  }
  set placed [lsort -integer -index 0 $placed]
  if {[llength $placed] < 2} {
    fail "fewer than two partitions at the top, no channel to measure"
  }
  for {set index 1} {$index < [llength $placed]} {incr index} {
    set west [lindex $placed [expr {$index - 1}] 1]
    set east [lindex $placed $index 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set pair "[$west getName] to [$east getName]"
    if {[$west_box yMax] <= [$east_box yMin] || [$east_box yMax] <= [$west_box yMin]} {
      fail "$pair do not share a row, so they have no channel"
      continue
    }
    set gap [expr {([$east_box xMin] - [$west_box xMax]) / $dbu}]
    row "channel $pair" [format "%.2f um" $gap] [format "0 to %.0f um" $limit] \
      [judge [expr {$gap >= 0 && $gap <= $limit}] \
        [format "channel %s is %.2f um" $pair $gap]]
  }
}

# Table and verdict
puts ""
puts [format "%-36s %-26s %-14s %s" "$level figure" measured limit result]
foreach entry $rows {
  puts [format "%-36s %-26s %-14s %s" {*}$entry]
}
puts ""
if {$failures} {
  puts "check_layout: FAIL"
  exit 1
}
puts "check_layout: PASS"
