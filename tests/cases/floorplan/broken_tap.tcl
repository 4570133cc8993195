# A tap floorplan that check_floorplan must reject
#
# From a good placement (CASE_DB) it writes CASE_OUT with the history regfile
# unmirrored, chain_in_valid moved to the east edge and one DFFHQx4 flop,
# which has no scan twin. broken_tap.mk adds a routing layer above M5.
#
#   make -C flow floorplan-case (or tests/cases/floorplan/run.sh)

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set box [lindex [[lindex [[$block findBTerm chain_in_valid] getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name chain_in_valid -layer M4 -location [list [expr {$die_width - 0.096}] $y] \
  -pin_size {0.192 0.024}

odb::dbInst_create $block [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_L] case_flop

write_db $::env(CASE_OUT)
