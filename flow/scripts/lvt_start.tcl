# Every cell to LVT before the first timing repair
#
# ABC picks among the three Vt flavours of a cell by delay and area, which
# tie for equal cells, so the flavour it leaves is close to random. We start
# every cell from LVT and let the repairs move only critical cells to SLVT,
# which keeps SLVT well under its share. The clock gates stay RVT.

set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || ![regexp {^(.*)_ASAP7_75t_(R|SL)$} $name -> base]} {
    continue
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "Moved $swapped cells to LVT"
