# A partition that check_layout must reject
#
# From a real placement (CASE_DB) it writes CASE_OUT with hold buffers that
# add 13% to the cell area, 40% of the logic cells swapped to SLVT, a core twice
# as wide and one buffer that is named like a hold buffer but was not
# inserted by timing repair.

read_db $::env(CASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set logic {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend logic $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Hold buffers
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil(0.13 * $area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $index}]]
  $inst setSourceType TIMING
}
odb::dbInst_create $block $buffer hold999999

# SLVT swap
set wanted [expr {int(0.40 * ([llength $logic] + $count + 1))}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
if {$swapped < $wanted} {
  error "only $swapped of $wanted cells have an SLVT twin"
}

# Core twice as wide
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + 2 * [$core dx]}] [$core yMax]]

puts "bad_partition: $count hold buffers, $swapped cells to SLVT, core [[$block getCoreArea] dx] wide"
write_db $::env(CASE_OUT)
