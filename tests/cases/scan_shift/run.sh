#!/usr/bin/env bash
# scan_shift_sim.sh must reject a chain that skips a flop and one with an extra inverter
#
#   tests/cases/scan_shift/run.sh [NETLIST CHAINS]
#
# NETLIST is a stitched fbc_tap netlist or database, by default the final one
# of the flow, and CHAINS its scan_chains.txt.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
netlist=${1:-$root/build/flow/fbc_tap/results/asap7/fbc_tap/base/6_final.odb}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
work=$root/build/scan_sim/cases
mkdir -p "$work"
failures=0

if [[ ! -f $netlist || ! -f $chains ]]; then
  echo "no $netlist or $chains"
  echo "scan_shift bad inputs: FAIL"
  exit 1
fi
if [[ $netlist == *.odb ]]; then
  rm -f "$work/fbc_tap.v"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/fbc_tap.v" |
    openroad -no_init -no_splash -threads 1 > "$work/write_verilog.log" 2>&1
  netlist=$work/fbc_tap.v
fi

# Each case must fail on chain 0 in the way named, with chain 1 whole
expect() {
  local mode=$1
  local pattern=$2
  local log=$work/$mode.log
  if ! python3 "$here/make_bad_netlist.py" "$mode" "$netlist" "$chains" "$work/$mode.v"; then
    echo "case $mode: no bad netlist"
    failures=$((failures + 1))
    return
  fi
  bash "$root/scripts/scan_shift_sim.sh" --work "$work/$mode" "$work/$mode.v" "$chains" > "$log" 2>&1
  cat "$log"
  if grep -qx 'scan_shift: FAIL' "$log" &&
     grep -Eq "^scan_in\[0\] -> scan_out\[0\] .*$pattern" "$log" &&
     grep -Eq '^scan_in\[1\] -> scan_out\[1\] .* ok$' "$log"; then
    echo "case $mode: rejected as expected"
  else
    echo "case $mode: not rejected as expected"
    failures=$((failures + 1))
  fi
}

length=$(awk '$1 == "chain" { print $5; exit }' "$chains")
expect skip " $length +$((length - 1)) .*FAIL shorter"
expect invert " $length +$length .*FAIL inverted wrongly"

if [[ $failures -eq 0 ]]; then
  echo "scan_shift bad inputs: PASS"
else
  echo "scan_shift bad inputs: FAIL"
  exit 1
fi
