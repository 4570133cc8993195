#!/usr/bin/env bash
# boundary_paths.py must fail on each of these inputs
#
# cut_short and garbled hold session reports for --tabulate: a flat report
# without its end line, and a flat slack that is no number. no_reports
# points --tabulate at a folder that does not exist. missing_spef runs the
# timing on a build folder whose netlists are empty files and whose
# parasitics are absent, which must stop before anything is read.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/boundary_paths
work=${CASE_WORK:-build/checks/boundary_paths}
rm -rf "$work"
mkdir -p "$work"

failed=0
expect() {
  local name=$1
  local message=$2
  shift 2
  if python3 scripts/boundary_paths.py --corners ss --out "$work/$name" "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: boundary_paths passed"
    failed=1
  elif [[ $(tail -n 1 "$work/$name.log") != "boundary_paths: FAIL" ]]; then
    echo "FAIL  $name: boundary_paths stopped without its FAIL line"
    failed=1
  elif ! grep -qF "$message" "$work/$name.log"; then
    echo "FAIL  $name: boundary_paths failed, but not with '$message'"
    failed=1
  else
    echo "PASS  $name: $message"
  fi
}

for level in fbc_top fbc_tap fbc_comb; do
  mkdir -p "$work/build/$level/layout"
  touch "$work/build/$level/layout/final.v"
done

expect cut_short "report is cut short" --tabulate $cases/cut_short
expect garbled "'-15.7ps' is no number" --tabulate $cases/garbled
expect missing_spef "BOUNDARY_TOP_SPEF names no readable file" --build "$work/build"
expect no_reports "top_ss.rpt: No such file or directory" --tabulate $cases/missing

exit $failed
