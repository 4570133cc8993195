# Global route usage by router cell, from the guides of every signal net
#
# Input GRT_USAGE_DB (a database after global route), output GRT_USAGE_OUT, a
# table of cell column, cell row, layer group (low: M2 to M4, M6) and the
# number of nets that run through the cell on it. The partitions' outlines
# go first, for the picture.

read_db $::env(GRT_USAGE_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "grt_usage: no global route grid in $::env(GRT_USAGE_DB)"
  exit 1
}
set step_x [lindex [$grid getGridX] 1]
set step_y [lindex [$grid getGridY] 1]
set die [$block getDieArea]

set out [open $::env(GRT_USAGE_OUT) w]
puts $out "die [expr {[$die xMax] / $step_x}] [expr {[$die yMax] / $step_y}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {double([$box xMin]) / $step_x}] [expr {double([$box yMin]) / $step_y}] \
      [expr {double([$box xMax]) / $step_x}] [expr {double([$box yMax]) / $step_y}]"
  }
}

set usage [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    switch $layer {
      M2 - M4 { set group low }
      M6 { set group M6 }
      default { continue }
    }
    set box [$guide getBox]
    if {[$box dx] <= $step_x} continue
    set row [expr {[$box yMin] / $step_y}]
    for {set column [expr {[$box xMin] / $step_x}]} {$column < [$box xMax] / $step_x} {incr column} {
      dict incr usage "$column $row $group"
    }
  }
}
dict for {key count} $usage {
  puts $out "cell $key $count"
}
close $out
puts "grt_usage: [dict size $usage] cells written to $::env(GRT_USAGE_OUT)"
