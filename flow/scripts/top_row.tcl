# Lower-left corners of the top's partitions, from the east end of the core
#
# u_comb sits FBC_EAST_STRIP from the east edge of the core and every other
# partition a channel further west. Corners are kept on the 0.048 um grid of
# M4 and M5, so that the pins of neighbours line up on the same tracks.

proc fbc_partition_origins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y [expr {double([$core yMin]) / $dbu + $::env(FBC_EDGE_STRIP)}]
  set y [expr {ceil($y / 0.048) * 0.048}]
  set east [expr {double([$core xMax]) / $dbu - $::env(FBC_EAST_STRIP)}]
  set origins {}
  foreach name {u_comb u_tap3 u_tap2 u_tap1 u_tap0} {
    set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
    set x [expr {floor(($east - $width) / 0.048) * 0.048}]
    dict set origins $name [list $x $y]
    set east [expr {$x - $::env(FBC_CHANNEL)}]
  }
  return $origins
}
