#!/usr/bin/env bash
# Four-state reset simulation of fbc_top in Icarus
#
# tests/fourstate/run.sh                              minimum resets, must pass
# tests/fourstate/run.sh ../cases/fourstate/short_core_reset.args    a bad input, must fail
#
# FOURSTATE_DESIGN names the design's file list (designs/fbc_top_eco1.json for
# release 1.1's patched RTL), designs/fbc_top.json by default.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${FOURSTATE_DESIGN:-designs/fbc_top.json}
work=$root/build/checks/fourstate
if [[ $(basename "$design") != fbc_top.json ]]; then
  work=$work/$(basename "$design" .json)
fi
mkdir -p "$work"

finish() {
  echo "fourstate: $1"
  [[ $1 == PASS ]]
  exit
}

# Plusargs of a case file, one a line, with # comments
args=()
if [[ $# -gt 0 ]]; then
  case_file=$1
  if [[ ! -f $case_file && -f $here/$1 ]]; then
    case_file=$here/$1
  fi
  if [[ ! -f $case_file ]]; then
    echo "no case file $1"
    finish FAIL
  fi
  mapfile -t args < <(grep -v -e '^#' -e '^[[:space:]]*$' "$case_file")
  echo "case $case_file: ${args[*]}"
fi

cd "$root"
echo "design $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  finish FAIL
for file in $files; do
  if [[ ! -f $file ]]; then
    echo "no file $file (listed in $design)"
    finish FAIL
  fi
done

# Icarus warns about constant selects in always_comb on every run, which is harmless.
if ! iverilog -g2012 -o "$work/fbc_fourstate.vvp" -s fbc_fourstate_tb \
    tests/fourstate/fbc_fourstate_tb.sv $files models/*.sv > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log"
  finish FAIL
fi

timeout 300 vvp -n "$work/fbc_fourstate.vvp" "${args[@]}" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"

if [[ $status -ne 0 ]]; then
  echo "vvp exit status $status"
  finish FAIL
fi
if grep -qx 'RESULT PASS' "$work/sim.log"; then
  finish PASS
fi
finish FAIL
