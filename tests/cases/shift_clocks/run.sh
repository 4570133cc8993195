#!/usr/bin/env bash
# The shift-clock check on the combiner's synthesized netlist: it must pass on
# the shift SDC and fail on a copy that holds scan_en at 1
set -u
cd "$(dirname "$0")/../../.."
netlist=build/flow/fbc_comb/results/asap7/fbc_comb/base/1_2_yosys.v
work=build/checks/shift_clocks_case
mkdir -p $work
{ cat flow/sdc/fbc_comb.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $work/held.sdc

check() {
  SHIFT_NETLIST=$netlist SHIFT_SDC=$1 SHIFT_TOP=fbc_comb \
    timeout 600 sta -no_init -no_splash -exit scripts/shift_clocks.tcl > $2 2>&1
}

check flow/sdc/fbc_comb.shift.sdc $work/good.log
good=$?
tail -n 1 $work/good.log
check $work/held.sdc $work/held.log
held=$?
grep "^shift_clocks:" $work/held.log
grep -q '^shift_clocks: PASS' $work/good.log && [[ $good -eq 0 ]] &&
  grep -q '^shift_clocks: FAIL .* have no clock' $work/held.log && [[ $held -ne 0 ]]
