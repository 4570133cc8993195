#!/usr/bin/env bash
# Four-state reset simulation of fbc_top in Icarus
#
# tests/fourstate/run.sh                              minimum resets, must pass
# tests/fourstate/run.sh ../cases/fourstate/short_core_reset.args    a bad input, must fail
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/checks/fourstate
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
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fbc_top.json"))["files"]))') || finish FAIL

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
