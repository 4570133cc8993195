# Die of the top: the west strip, the five partitions and the channels in one row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition and SRAM sizes, and the top's own cell area
set tap_width 0.0
set comb_width 0.0
set partition_height 0.0
set ram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  switch -glob [$master getName] {
    fbc_tap { set tap_width $width ; set partition_height $height }
    fbc_comb { set comb_width $width }
    fakeram* { set ram_area [expr {$ram_area + $width * $height}] }
    default { set cell_area [expr {$cell_area + $width * $height}] }
  }
}

# The strip holds the delay line and the top's logic at FBC_STRIP_UTILIZATION,
# over the full core height. The channels and the edge strips above and below
# the partitions are left to registers and repeaters.
set margin $::env(FBC_CORE_MARGIN)
set edge $::env(FBC_EDGE_STRIP)
set channel $::env(FBC_CHANNEL)
set core_height [expr {$partition_height + 2 * $edge}]
set strip [expr {($cell_area + $ram_area) / $::env(FBC_STRIP_UTILIZATION) / $core_height}]
set strip [expr {ceil($strip / 0.054) * 0.054}]
set core_width [expr {$strip + 5 * $channel + 4 * $tap_width + $comb_width + $::env(FBC_EAST_STRIP)}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: strip %.2f um, die %.3f x %.3f um, aspect %.2f" \
  $strip $die_width $die_height [expr {$die_width / $die_height}]]
