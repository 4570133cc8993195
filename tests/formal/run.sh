#!/usr/bin/env bash
# Holding register proof of the ring node
#
# tests/formal/run.sh       proof and reachability on the RTL, must pass
# tests/formal/run.sh bad   the same proof on tests/cases/formal/fbc_ring_node.sv, must fail
#
# FORMAL_RTL names the RTL folder (build/eco2/src/rtl for release 1.5's
# patched RTL), rtl by default.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/checks/formal
mode=${1:-rtl}
mkdir -p "$work"
if ! rtl=$(cd "$root/${FORMAL_RTL:-rtl}" 2> /dev/null && pwd); then
  echo "formal: no RTL folder ${FORMAL_RTL:-rtl}"
  exit 1
fi

# The proof's files, with the RTL taken from that folder
sed -e "s|\.\./\.\./rtl/|$rtl/|" -e "s|\.\./cases/|$here/../cases/|" \
  -e "s|^fbc_ring_node_hold_check.sv|$here/fbc_ring_node_hold_check.sv|" \
  "$here/fbc_ring_node_hold.sby" > "$work/fbc_ring_node_hold.sby"

# Run one SBY task and print its status word (PASS, FAIL, UNKNOWN, ERROR).
run_task() {
  local task=$1
  rm -rf "$work/$task"
  timeout 600 sby -f "$work/fbc_ring_node_hold.sby" "$task" -d "$work/$task" > "$work/$task.log" 2>&1
  if [[ -f $work/$task/status ]]; then
    awk '{ print $1; exit }' "$work/$task/status"
  else
    echo ERROR
  fi
}

# A proof without the bound assertion would pass on nothing.
assert_count() {
  grep -c 'FLAVOR "assert"' "$work/$1/model/design.il" 2>/dev/null || echo 0
}

verdict=PASS

case $mode in
  rtl)
    status=$(run_task prove)
    asserts=$(assert_count prove)
    echo "prove: $status, $asserts assertion(s), log $work/prove.log"
    if [[ $status != PASS || $asserts -lt 1 ]]; then
      verdict=FAIL
    fi

    status=$(run_task cover)
    echo "cover: $status, log $work/cover.log"
    if [[ $status != PASS ]]; then
      verdict=FAIL
    fi
    ;;
  bad)
    # Only a counterexample counts. An error or an undecided run is not the
    # failure we are looking for.
    status=$(run_task bad)
    asserts=$(assert_count bad)
    echo "bad: $status, $asserts assertion(s), log $work/bad.log"
    grep -h 'failed assertion' "$work/bad.log" || true
    if [[ $status != FAIL || $asserts -lt 1 ]]; then
      verdict=FAIL
    fi
    ;;
  *)
    echo "usage: $0 [bad]"
    verdict=FAIL
    ;;
esac

if [[ $mode == bad ]]; then
  if [[ $verdict == PASS ]]; then
    echo "formal (bad input): FAIL as expected"
  else
    echo "formal (bad input): no counterexample, the check is broken"
  fi
else
  echo "formal: $verdict"
fi
[[ $verdict == PASS ]]
