# Keep-outs around the placed macros: a hard placement blockage over each
# macro and its halo, so that global placement leaves the pin side free as
# well as the legalizer. They are added after the macro placer has passed,
# which counts blockages as cells and would find no room at the top.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] \
    [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] \
    [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}
