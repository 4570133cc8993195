#!/usr/bin/env bash
# Sign-off of every level on the built layouts, then the project's own checks
#
#   bash scripts/signoff.sh             every level
#   bash scripts/signoff.sh partitions  the partitions' sign-off runs alone
#   bash scripts/signoff.sh top         the top and the own checks, on the
#                                       partitions' sign-off runs already in
#                                       build/signoff
#   SIGNOFF_RECORD=1                    the runs write their figures to
#                                       runs/signoff.csv (--record)
#   SIGNOFF_RELEASE=1                   each level also gets a run with
#                                       --release, in build/signoff/LEVEL.release
#
# Each step logs to build/signoff/logs/STEP.log and prints one PASS or FAIL
# line; the last line counts them. A sign-off run counts as passed only on
# SIGNOFF PASS. The partitions run side by side, the top after them, since
# its levels check reads their runs.
set -u
cd "$(dirname "$0")/.."
out=build/signoff
logs=$out/logs
mkdir -p "$logs"
scope=${1:-all}
if [[ $scope == top ]]; then
  rm -f "$logs"/*.result
  if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
    for level in fbc_tap fbc_comb; do
      if [[ -f $out/$level.release.result ]]; then
        cp $out/$level.release.result "$logs/release_$level.result"
      else
        echo "FAIL  release_$level (no release run in $out/$level.release)" | tee "$logs/release_$level.result"
      fi
    done
  fi
  # Each partition's verdict as its own run left it
  for level in fbc_tap fbc_comb; do
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
      $out/$level/report.json 2>/dev/null || echo "missing")
    if [[ $verdict == PASS ]]; then
      echo "PASS  signoff_$level (run in $out/$level)" | tee "$logs/signoff_$level.result"
    else
      echo "FAIL  signoff_$level (run in $out/$level: $verdict)" | tee "$logs/signoff_$level.result"
    fi
  done
else
  rm -f "$logs"/*.result
fi
jobs=${JOBS:-4}

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - started)) s)" | tee "$logs/$name.result"
  else
    echo "FAIL  $name ($((SECONDS - started)) s), last lines:" | tee "$logs/$name.result"
    tail -n 8 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# The command's verdict is its last line
signoff_level() {
  local record=()
  [[ ${SIGNOFF_RECORD:-0} == 1 ]] && record=(--record)
  signoff run signoff/$1.toml --out $out/$1 -j "$jobs" "${record[@]}" | tee $out/$1.verdict.txt
  tail -n 1 $out/$1.verdict.txt | grep -q '^SIGNOFF PASS'
}

# The release bars, where nothing may be open
release_level() {
  signoff run signoff/$1.toml --release --out $out/$1.release -j "$jobs" | tee $out/$1.release.verdict.txt
  tail -n 1 $out/$1.release.verdict.txt | grep -q '^SIGNOFF PASS'
}

# A level's run, and with SIGNOFF_RELEASE=1 its release run beside it
signoff_and_release() {
  step signoff_$1 signoff_level $1 &
  if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
    step release_$1 release_level $1 &
  fi
  wait
}

results() {
  echo build/flow/$1/results/asap7/$1/base
}

# Flat timing across the hierarchy: one mode and corner a session
flat_timing() {
  local mode=$1 corner=$2 spef
  spef=$([[ $corner == ss ]] && echo SS || echo FF)
  FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_TOP_NETLIST=$out/fbc_top/layout/final.v \
    FLAT_TAP_NETLIST=$out/fbc_tap/layout/final.v \
    FLAT_COMB_NETLIST=$out/fbc_comb/layout/final.v \
    FLAT_TOP_SPEF=$out/fbc_top/parasitics/$spef.spef \
    FLAT_TAP_SPEF=$out/fbc_tap/parasitics/$spef.spef \
    FLAT_COMB_SPEF=$out/fbc_comb/parasitics/$spef.spef \
    FLAT_REPORT=$out/flat/flat_${mode}_$corner.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
}

# The top is signed off after its ECO stage
layout_level() {
  local db=$(results $1)/6_final.odb
  [[ $1 == fbc_top ]] && db=build/flow/fbc_top/results/asap7/fbc_top/eco/6_final.odb
  CHECK_DB=$db openroad -no_init -no_splash -exit scripts/check_layout.tcl
}

scan_level() {
  case $1 in
    fbc_top)
      bash scripts/scan_shift_sim.sh \
        $out/fbc_top/layout/final.v $(results fbc_top)/scan_chains.txt \
        $out/fbc_tap/layout/final.v $(results fbc_tap)/scan_chains.txt \
        $out/fbc_comb/layout/final.v $(results fbc_comb)/scan_chains.txt ;;
    *)
      bash scripts/scan_shift_sim.sh $out/$1/layout/final.v $(results $1)/scan_chains.txt ;;
  esac
}

# Partitions, then the top
if [[ $scope != top ]]; then
  rm -f $out/*.release.result
  for level in fbc_tap fbc_comb; do
    signoff_and_release $level &
  done
  wait
  for level in fbc_tap fbc_comb; do
    [[ -f $logs/release_$level.result ]] && cp $logs/release_$level.result $out/$level.release.result
  done
fi
if [[ $scope == partitions ]]; then
  total=$(ls "$logs"/*.result | wc -l)
  passed=$(cat "$logs"/*.result | grep -c '^PASS' || true)
  echo "signoff partitions: $passed passed, $((total - passed)) failed"
  [[ $passed -eq $total ]]
  exit
fi
signoff_and_release fbc_top

# The top's drop with each partition's current along its straps, in place of
# the command's, which draws it at the middle of each strap
step top_ir make --no-print-directory top-ir
step top_ir_case make --no-print-directory top-ir-case

# Own checks
mkdir -p $out/flat
for mode in func shift; do
  for corner in ss ff; do
    step flat_${mode}_$corner flat_timing $mode $corner &
  done
  wait
done
step clock_figures python3 scripts/check_clock_figures.py $out/flat/flat_{func,shift}_{ss,ff}.rpt

# The worst paths across the partitions' pins in the top's run beside flat
# timing. A difference over 10 ps is listed for the run record to explain.
step boundary_paths python3 scripts/boundary_paths.py --out $out/boundary
for level in fbc_tap fbc_comb fbc_top; do
  step layout_$level layout_level $level
  step scan_shift_$level scan_level $level
done
step loop python3 scripts/check_loop.py $out/fbc_top
step fourstate bash tests/fourstate/run.sh

total=$(ls "$logs"/*.result | wc -l)
passed=$(cat "$logs"/*.result | grep -c '^PASS')
echo "signoff: $passed passed, $((total - passed)) failed"
[[ $passed -eq $total ]]
