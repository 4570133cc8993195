#!/usr/bin/env bash
# check_loop must reject every bench output in this folder
#
# offset_20 holds a passing lte run, checked against a copy of the RTL
# package whose pass offset is 20. The bench cannot see that offset, because
# it only makes the estimate ready earlier, but it stretches the loop at a
# spacing of 68 to 23 cycles.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/loop
work=${CASE_WORK:-build/checks/loop}
mkdir -p "$work"

sed 's/PASS_OFFSET = 22;/PASS_OFFSET = 20;/' rtl/common/fbc_pkg.sv > "$work/fbc_pkg.sv"
if ! grep -q 'PASS_OFFSET = 20;' "$work/fbc_pkg.sv"; then
  echo "FAIL  offset_20: the package has no pass offset of 22 to change"
  exit 1
fi

failed=0
expect() {
  local name=$1
  local message=$2
  shift 2
  if python3 scripts/check_loop.py "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: check_loop passed"
    failed=1
  elif ! grep '^FAIL: ' "$work/$name.log" | grep -qF "$message"; then
    echo "FAIL  $name: check_loop failed, but not with '$message'"
    failed=1
  else
    echo "PASS  $name: $message"
  fi
}

expect no_figure "no run printed FIGURE loop_max" $cases/no_figure
expect long_loop "loop of 23 cycles is over 22" $cases/long_loop
expect short_run "longest spacing 66" $cases/short_run
expect unreadable "cannot read 'FIGURE loop_max'" $cases/unreadable
expect offset_20 "pass offset 20 is outside 21 to 23" $cases/offset_20 --package "$work/fbc_pkg.sv"
expect offset_20_loop "loop of 23 cycles is over 22" $cases/offset_20 --package "$work/fbc_pkg.sv"
expect missing "no bench run logs" $cases/missing

exit $failed
