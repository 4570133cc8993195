# Router rows over each partition with no M6 track free across it
#
# A track is taken when a supply shape on M6 (a stack's pad or a strap)
# comes within M6's spacing of it anywhere over the partition's width. A row
# (FBC_ROUTER_ROW from the die's south edge) with every track taken cannot
# carry a net across. The grid passes when every supply shape on M6 over a
# partition lies inside one row. Input M6_ROWS_DB, output lines "m6_rows:".

read_db $::env(M6_ROWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]
set pitch [$m6 getPitchY]
set track_offset [expr {[$m6 getOffsetY] ? [$m6 getOffsetY] : $pitch / 4}]
set row_height [expr {round([expr {[info exists ::env(FBC_ROUTER_ROW)] ? $::env(FBC_ROUTER_ROW) : 0.57}] * $dbu)}]

# M6 tracks from the database's track grid
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  puts "m6_rows: FAIL no M6 track grid"
  exit 1
}
set tracks [$grid getGridY]

# Supply shapes on M6
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m6} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}
puts "m6_rows: [llength $shapes] supply shapes on M6, [llength $tracks] tracks"

set total 0
set total_straddling 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                [lsearch -all -inline -not [lmap inst [$block getInsts] {
                  expr {[[$inst getMaster] getName] in {fbc_tap fbc_comb} ? $inst : ""}}] {}]] {
  set box [$inst getBBox]
  set taken [dict create]
  set straddling 0
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    if {$y0 / $row_height != ($y1 - 1) / $row_height} {
      incr straddling
    }
    foreach track $tracks {
      if {$track + $half_width + $spacing > $y0 && $track - $half_width - $spacing < $y1} {
        dict set taken $track 1
      }
    }
  }
  set rows 0
  set closed 0
  set closed_rows {}
  set narrow 0
  set partly 0
  set free_tracks 0
  set all_tracks 0
  set first [expr {[$box yMin] / $row_height}]
  set last [expr {([$box yMax] - 1) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    set low [expr {max($row * $row_height, [$box yMin])}]
    set high [expr {min(($row + 1) * $row_height, [$box yMax])}]
    set free 0
    set count 0
    foreach track $tracks {
      if {$track >= $low && $track < $high} {
        incr count
        if {![dict exists $taken $track]} {
          incr free
        }
      }
    }
    incr rows
    incr free_tracks $free
    incr all_tracks $count
    if {2 * $free <= $count} {
      incr narrow
    }
    if {$free > 0 && $free < $count} {
      incr partly
    }
    if {$free == 0} {
      incr closed
      lappend closed_rows $row
    }
  }
  incr total $closed
  incr total_straddling $straddling
  puts [format "m6_rows: %-7s %3d rows, %3d without an M6 track, %3d partly taken, %3d with half or fewer free, %.0f%% of tracks free, %d shapes across two rows, closed rows mod 10: %s" \
    [$inst getName] $rows $closed $partly $narrow [expr {100.0 * $free_tracks / $all_tracks}] $straddling \
    [lsort -integer -unique [lmap row $closed_rows {expr {$row % 10}}]]]
}
puts "m6_rows: $total rows without an M6 track over the partitions"
if {$total_straddling} {
  puts "m6_rows: FAIL $total_straddling supply shapes on M6 over the partitions lie across two rows"
  exit 1
}
puts "m6_rows: PASS every supply shape on M6 over the partitions lies inside one row"
