# Placement blockages over the north and south margins beside each partition
#
# A long net's hop runs over a partition on M6, and a cell in a margin beside
# it would pull the hop down to M1 there, so the top's cells are legalized
# into the gaps. The blockages go row by row around the tap cells, since the
# placement check fails a fixed cell under a blockage.

# Free stretches of one row between the kept cells
proc fbc_row_spans {intervals xmin xmax} {
  set spans {}
  set west $xmin
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$high <= $west || $low >= $xmax} continue
    if {$low > $west} {
      lappend spans [list $west $low]
    }
    set west [expr {max($west, $high)}]
  }
  if {$xmax > $west} {
    lappend spans [list $west $xmax]
  }
  return $spans
}

# Margins beside the partitions, as {xmin ymin xmax ymax}
proc fbc_margins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fbc_tap fbc_comb}} continue
    set box [$inst getBBox]
    lappend margins [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    lappend margins [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  return $margins
}

# The pins on the south edge beside the partitions (core_clk and each
# partition's chains) keep a window of FBC_PORT_WINDOW for their port
# buffers, since a buffer a gap away from its port made the chain inputs
# 64 ps late (attempt 4 of fbc_top_r14).
proc fbc_margin_block {} {
  set block [ord::get_db_block]
  set margins [fbc_margins]
  set die [$block getDieArea]
  set window [expr {round($::env(FBC_PORT_WINDOW) * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] <= [$die yMin]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend windows [list [expr {$x - $window}] [expr {$x + $window}]]
      }
    }
  }

  # Kept cells by row
  set kept [dict create]
  set kept_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach margin $margins {
      lassign $margin xmin ymin xmax ymax
      if {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax} {
        dict lappend kept [$box yMin] [list [$box xMin] [$box xMax]]
        incr kept_count
        break
      }
    }
  }

  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach margin $margins {
      lassign $margin xmin ymin xmax ymax
      if {[$box yMin] < $ymin || [$box yMax] > $ymax} continue
      set intervals [expr {[dict exists $kept [$box yMin]] ? [dict get $kept [$box yMin]] : {}}]
      if {$ymin == [$die yMin]} {
        lappend intervals {*}$windows
      }
      foreach span [fbc_row_spans $intervals [expr {max($xmin, [$box xMin])}] [expr {min($xmax, [$box xMax])}]] {
        odb::dbBlockage_create $block [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]
        incr count
      }
    }
  }
  puts "margins: $count blockages around $kept_count kept cells"
}

# Blockages lying wholly north or south of the partitions
proc fbc_margin_lift {} {
  set block [ord::get_db_block]
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fbc_tap fbc_comb}} {
      lappend low [[$inst getBBox] yMin]
      lappend high [[$inst getBBox] yMax]
    }
  }
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]
  set lifted 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $low || [$box yMin] >= $high} {
      odb::dbBlockage_destroy $blockage
      incr lifted
    }
  }
  puts "margins: $lifted blockages lifted"
}
