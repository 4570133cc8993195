# Slack, size and Vt mix after placement, with placement parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_6_place_timing.rpt

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 >> $report

# Cells by Vt and by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $::env(REPORTS_DIR)/3_6_place_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "design      %s" $::env(DESIGN_NAME)]
  puts $channel [format "setup WNS   %.1f ps (slow)" [sta::worst_slack -max -scene slow]]
  puts $channel [format "setup TNS   %.1f ps (slow)" [sta::total_negative_slack -max -scene slow]]
  puts $channel [format "cells       %d (tap and end cells left out)" $cells]
  puts $channel [format "cell area   %.1f um2" $cell_area]
  puts $channel [format "macro area  %.1f um2" $macro_area]
  puts $channel [format "core        %.1f um2, utilization %.1f%%" $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach vt {L R SL} {
    puts $channel [format "%-11s %d cells, %.1f%%" "${vt}VT" $vt_count($vt) \
      [expr {100.0 * $vt_count($vt) / max($cells, 1)}]]
  }
}
close $summary
