#!/usr/bin/env bash
# Sign-off of every level on the built layouts, then the project's own checks
#
#   bash scripts/signoff.sh             every level
#   bash scripts/signoff.sh partitions  the partitions' sign-off runs alone
#   bash scripts/signoff.sh level RUN   one partition's sign-off run alone
#                                       (fbc_tap, fbc_comb or fbc_comb_eco1)
#   bash scripts/signoff.sh top         the top and the own checks, on the
#                                       partitions' sign-off runs already in
#                                       build/signoff
#   bash scripts/signoff.sh checks      the own checks alone, on every level's
#                                       sign-off run already in build/signoff
#   SIGNOFF_ECO=eco1                    release 1.1: the runs fbc_tap,
#                                       fbc_comb_eco1 and fbc_top_eco1, and the
#                                       own checks on the ECO'd databases,
#                                       logged under build/signoff/eco1
#   SIGNOFF_ECO=r12                     release 1.2: the runs fbc_tap,
#                                       fbc_comb_eco1 and fbc_top_r12 (the
#                                       ECO'd top on the characterized
#                                       partition views), the top's own views
#                                       characterized beside its run, the
#                                       hand-off under build/views/release_1.2,
#                                       and the own checks on the ECO'd
#                                       databases with the views' checks,
#                                       logged under build/signoff/r12
#   SIGNOFF_ECO=r13                     release 1.3: the runs of release 1.2,
#                                       the top's r12 and r13 views
#                                       characterized beside the top's run,
#                                       the own checks with the r13 top view,
#                                       both hand-offs (release_1.2 and
#                                       release_1.3), logged under
#                                       build/signoff/r13
#   SIGNOFF_ECO=r14                     release 1.4: the runs fbc_tap,
#                                       fbc_comb_eco1 and fbc_top_r14 (the top
#                                       laid out again), the own checks on
#                                       them with the long-net check, logged
#                                       under build/signoff/r14
#   SIGNOFF_ECO=r15                     release 1.5: as release 1.4 with
#                                       fbc_top_r15 (release 1.5's RTL),
#                                       logged under build/signoff/r15
#   SIGNOFF_RECORD=1                    the runs write their figures to
#                                       runs/signoff.csv (--record)
#   SIGNOFF_RELEASE=1                   each level also gets a run with
#                                       --release, in build/signoff/RUN.release
#
# The modes of releases 1.0 to 1.4 rebuild those releases as declared only
# at commit c41f001, since the shift SDCs and the scan stitcher have changed.
#
# Each step logs to build/signoff/logs/STEP.log (release 1.1:
# build/signoff/eco1/logs) and prints one PASS or FAIL line; the last line
# counts them. A sign-off run counts as passed only on SIGNOFF PASS. The
# partitions run side by side, the top after them, since its levels check
# reads their runs.
set -u
cd "$(dirname "$0")/.."
out=build/signoff
scope=${1:-all}

# Runs, databases and check folders of the release
declare -A run=([fbc_tap]=fbc_tap [fbc_comb]=fbc_comb [fbc_top]=fbc_top)
declare -A variant=([fbc_tap]=base [fbc_comb]=base [fbc_top]=eco)
checks=$out
package=rtl/common/fbc_pkg.sv
case ${SIGNOFF_ECO:-} in
  "") ;;
  eco1)
    run[fbc_comb]=fbc_comb_eco1
    run[fbc_top]=fbc_top_eco1
    variant[fbc_comb]=eco1_db
    variant[fbc_top]=eco1_db
    checks=$out/eco1
    package=build/eco1/src/rtl/common/fbc_pkg.sv ;;
  r12)
    run[fbc_comb]=fbc_comb_eco1
    run[fbc_top]=fbc_top_r12
    variant[fbc_comb]=eco1_db
    variant[fbc_top]=eco1_db
    checks=$out/r12
    package=build/eco1/src/rtl/common/fbc_pkg.sv ;;
  r13)
    run[fbc_comb]=fbc_comb_eco1
    run[fbc_top]=fbc_top_r12
    variant[fbc_comb]=eco1_db
    variant[fbc_top]=eco1_db
    checks=$out/r13
    package=build/eco1/src/rtl/common/fbc_pkg.sv ;;
  r14)
    run[fbc_comb]=fbc_comb_eco1
    run[fbc_top]=fbc_top_r14
    variant[fbc_comb]=eco1_db
    variant[fbc_top]=r14_eco
    checks=$out/r14
    package=build/eco1/src/rtl/common/fbc_pkg.sv ;;
  r15)
    run[fbc_comb]=fbc_comb_eco1
    run[fbc_top]=fbc_top_r15
    variant[fbc_comb]=eco1_db
    variant[fbc_top]=r15_eco
    checks=$out/r15
    package=build/eco2/src/rtl/common/fbc_pkg.sv ;;
  *)
    echo "signoff: unknown ECO '$SIGNOFF_ECO'"
    exit 1 ;;
esac
partitions=(${run[fbc_tap]} ${run[fbc_comb]})
top=${run[fbc_top]}
logs=$checks/logs
mkdir -p "$logs"

case $scope in
  all | partitions)
    rm -f "$logs"/*.result ;;
  level)
    level=${2:-}
    if [[ " ${partitions[*]} " != *" $level "* ]]; then
      echo "signoff: level must be one of ${partitions[*]}, not '$level'"
      exit 1
    fi
    rm -f "$logs/signoff_$level.result" "$logs/release_$level.result" "$out/$level.release.result" ;;
  top | checks)
    rm -f "$logs"/*.result
    if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
      for level in "${partitions[@]}"; do
        if [[ -f $out/$level.release.result ]]; then
          cp $out/$level.release.result "$logs/release_$level.result"
        else
          echo "FAIL  release_$level (no release run in $out/$level.release)" | tee "$logs/release_$level.result"
        fi
      done
    fi

    # Each partition's verdict as its own run left it
    for level in "${partitions[@]}"; do
      verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
        $out/$level/report.json 2>/dev/null || echo "missing")
      if [[ $verdict == PASS ]]; then
        echo "PASS  signoff_$level (run in $out/$level)" | tee "$logs/signoff_$level.result"
      else
        echo "FAIL  signoff_$level (run in $out/$level: $verdict)" | tee "$logs/signoff_$level.result"
      fi
    done ;;
  *)
    echo "signoff: scope must be all, partitions, level, top or checks, not '$scope'"
    exit 1 ;;
esac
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

# The top reads a partition's release verdict from here
keep_release_result() {
  if [[ -f $logs/release_$1.result ]]; then
    cp $logs/release_$1.result $out/$1.release.result
  fi
}

results() {
  echo build/flow/$1/results/asap7/$1/${2:-base}
}

# Flat timing across the hierarchy: one mode and corner a session
flat_timing() {
  local mode=$1 corner=$2 spef
  spef=$([[ $corner == ss ]] && echo SS || echo FF)
  FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_TOP_NETLIST=$out/$top/layout/final.v \
    FLAT_TAP_NETLIST=$out/${run[fbc_tap]}/layout/final.v \
    FLAT_COMB_NETLIST=$out/${run[fbc_comb]}/layout/final.v \
    FLAT_TOP_SPEF=$out/$top/parasitics/$spef.spef \
    FLAT_TAP_SPEF=$out/${run[fbc_tap]}/parasitics/$spef.spef \
    FLAT_COMB_SPEF=$out/${run[fbc_comb]}/parasitics/$spef.spef \
    FLAT_REPORT=$checks/flat/flat_${mode}_$corner.rpt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
}

# The top's flat shares count each partition from the database it signs off
layout_level() {
  CHECK_DB=$(results $1 ${variant[$1]})/6_final.odb \
    CHECK_PARTITIONS="fbc_tap=$(results fbc_tap ${variant[fbc_tap]})/6_final.odb fbc_comb=$(results fbc_comb ${variant[fbc_comb]})/6_final.odb" \
    openroad -no_init -no_splash -exit scripts/check_layout.tcl
}

# The chains are those of release 1.0, which no ECO changes
scan_level() {
  local work=()
  [[ -n ${SIGNOFF_ECO:-} ]] && work=(--work build/scan_sim/$SIGNOFF_ECO/$1)
  case $1 in
    fbc_top)
      # fbc_top_r14 and fbc_top_r15 stitch their own chains
      local chains=$(results fbc_top)/scan_chains.txt
      [[ ${SIGNOFF_ECO:-} == r1[45] ]] && chains=$(results fbc_top $SIGNOFF_ECO)/scan_chains.txt
      bash scripts/scan_shift_sim.sh "${work[@]}" \
        $out/$top/layout/final.v $chains \
        $out/${run[fbc_tap]}/layout/final.v $(results fbc_tap)/scan_chains.txt \
        $out/${run[fbc_comb]}/layout/final.v $(results fbc_comb)/scan_chains.txt ;;
    *)
      bash scripts/scan_shift_sim.sh "${work[@]}" $out/${run[$1]}/layout/final.v $(results $1)/scan_chains.txt ;;
  esac
}

# Release 1.2 views against their probes, every level and corner, and with
# r13 the top's r13 views against theirs
view_tables_all() {
  local status=0 level corner mode
  for level in fbc_tap fbc_comb fbc_top; do
    for corner in ss ff tt; do
      if [[ $level == fbc_top ]]; then
        for mode in func shift; do
          # Releases 1.4 and 1.5 build no release 1.2 top
          if [[ $SIGNOFF_ECO != r1[45] ]]; then
            python3 scripts/view_tables.py check build/char/$level/${level}_r12_${mode}_$corner.lib \
              build/char/$level/${corner}_$mode.txt > $checks/view_tables.out || status=1
            tail -n 2 $checks/view_tables.out
          fi
          if [[ $SIGNOFF_ECO == r1[345] ]]; then
            python3 scripts/view_tables.py check build/char/$level/${level}_${SIGNOFF_ECO}_${mode}_$corner.lib \
              build/char/$level/${SIGNOFF_ECO}_${corner}_$mode.txt > $checks/view_tables.out || status=1
            tail -n 2 $checks/view_tables.out
          fi
        done
      else
        python3 scripts/view_tables.py check build/char/$level/${level}_r12_$corner.lib \
          build/char/$level/${corner}_func.txt build/char/$level/${corner}_shift.txt > $checks/view_tables.out || status=1
        tail -n 2 $checks/view_tables.out
      fi
    done
  done
  return $status
}

# The views' accuracy against flat timing, from the flow's databases
view_accuracy() {
  python3 scripts/view_accuracy.py --out $checks/accuracy --jobs 6 \
    --top $(results fbc_top ${variant[fbc_top]}) --tap $(results fbc_tap) --comb $(results fbc_comb eco1_db) \
    --views 'build/char/{level}/{level}_r12_{corner}.lib' \
    --old-views 'build/flow/{level}/results/asap7/{level}/{old_variant}/{level}_{role}.lib' \
    --top-view "build/char/fbc_top/fbc_top_${SIGNOFF_ECO}_{mode}_{corner}.lib" --listed runs/views_listed.txt
}

# The check must fail on a bad table: one setup value of the combiner's SS
# view made 5 ps smaller
view_tables_case() {
  local bad=$checks/view_tables_case/fbc_comb_bad_ss.lib
  mkdir -p $(dirname $bad)
  python3 - build/char/fbc_comb/fbc_comb_r12_ss.lib $bad <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'timing_type : setup_rising;\s*rise_constraint \(check_template\) \{\s*values\("([-0-9.]+)', text)
if not match:
    sys.exit("view_tables_case: no setup table found")
value = float(match.group(1))
text = text[:match.start(1)] + f"{value - 5:.3f}" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
PY
  if python3 scripts/view_tables.py check $bad build/char/fbc_comb/ss_func.txt build/char/fbc_comb/ss_shift.txt \
      > $checks/view_tables_case/check.log; then
    echo "view_tables_case: the check passed a bad table"
    return 1
  fi
  tail -n 3 $checks/view_tables_case/check.log
  grep -q '^view_tables: FAIL' $checks/view_tables_case/check.log
}

# One partition alone
if [[ $scope == level ]]; then
  signoff_and_release $level
  keep_release_result $level
  grep -qs '^PASS' "$logs/signoff_$level.result" || exit 1
  if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
    grep -qs '^PASS' "$logs/release_$level.result" || exit 1
  fi
  exit 0
fi

# Partitions, then the top
if [[ $scope != top && $scope != checks ]]; then
  for level in "${partitions[@]}"; do
    rm -f $out/$level.release.result
    signoff_and_release $level &
  done
  wait
  for level in "${partitions[@]}"; do
    keep_release_result $level
  done
fi
if [[ $scope == partitions ]]; then
  total=$(ls "$logs"/*.result | wc -l)
  passed=$(cat "$logs"/*.result | grep -c '^PASS' || true)
  echo "signoff partitions: $passed passed, $((total - passed)) failed"
  [[ $passed -eq $total ]]
  exit
fi
# The top's run, or with scope checks its verdict as its own run left it
if [[ $scope == checks ]]; then
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    $out/$top/report.json 2>/dev/null || echo "missing")
  if [[ $verdict == PASS ]]; then
    echo "PASS  signoff_$top (run in $out/$top)" | tee "$logs/signoff_$top.result"
  else
    echo "FAIL  signoff_$top (run in $out/$top: $verdict)" | tee "$logs/signoff_$top.result"
  fi
elif [[ ${SIGNOFF_ECO:-} == r12 ]]; then
  # The top's own views are characterized on the flat design beside its run
  step characterize_fbc_top env CHAR_JOBS=6 bash scripts/characterize.sh fbc_top &
  # signoff_and_release waits for every job of this shell, the
  # characterization's too
  signoff_and_release $top
elif [[ ${SIGNOFF_ECO:-} == r1[45] ]]; then
  # The top's views beside its run, and their accuracy check after them,
  # since it reads the flow's databases and views and nothing of the run
  { step characterize_${top} env CHAR_JOBS=6 bash scripts/characterize.sh fbc_top $SIGNOFF_ECO
    step view_accuracy view_accuracy; } &
  signoff_and_release $top
elif [[ ${SIGNOFF_ECO:-} == r13 ]]; then
  # Both sets of the top's views beside its run, twelve flat sessions of about
  # 2.8 GB each in one round
  step characterize_fbc_top env CHAR_JOBS=6 bash scripts/characterize.sh fbc_top &
  step characterize_fbc_top_r13 env CHAR_JOBS=6 bash scripts/characterize.sh fbc_top r13 &
  signoff_and_release $top
else
  signoff_and_release $top
fi

# The top's drop with each partition's current along its straps, in place of
# the command's, which draws it at the middle of each strap
top_ir=(TOP_IR_DB=$(results fbc_top ${variant[fbc_top]})/6_final.odb TOP_IR_TOP_RUN=$top
        "TOP_IR_RUNS=fbc_tap=${run[fbc_tap]} fbc_comb=${run[fbc_comb]}")
step top_ir make --no-print-directory top-ir "${top_ir[@]}" TOP_IR_OUT=$checks/top_ir
step top_ir_case make --no-print-directory top-ir-case "${top_ir[@]}" TOP_IR_CASE_OUT=$checks/top_ir_case

# Releases 1.4 and 1.5: the long nets of the top's repeater plan on its
# routed database, and the grid's rows. The long-net check's case (make
# long-nets-case) reads release 1.3's top, which neither builds, so it is
# not run here; it runs on a build that has both tops.
if [[ ${SIGNOFF_ECO:-} == r1[45] ]]; then
  top_results=build/flow/fbc_top/results/asap7/fbc_top
  step long_nets make --no-print-directory long-nets LONG_NETS_OUT=$checks/long_nets \
    LONG_NETS_PLAN_DB=$top_results/$SIGNOFF_ECO/3_place.odb LONG_NETS_DB=$top_results/${SIGNOFF_ECO}_eco/6_final.odb \
    LONG_NETS_PLAN=build/flow/fbc_top/reports/asap7/fbc_top/$SIGNOFF_ECO/3_repeaters.rpt
  step m6_rows make --no-print-directory m6-rows OUT=$checks M6_ROWS_DB=$top_results/$SIGNOFF_ECO/2_floorplan.odb
fi

# Own checks
mkdir -p $checks/flat
for mode in func shift; do
  for corner in ss ff; do
    step flat_${mode}_$corner flat_timing $mode $corner &
  done
  wait
done
step clock_figures python3 scripts/check_clock_figures.py $checks/flat/flat_{func,shift}_{ss,ff}.rpt

# A clock at every register and macro clock pin in shift mode, each partition
# on its own SDC and the flat top on the top's
shift_clocks() {
  local netlists=$out/${run[$1]}/layout/final.v
  [[ $1 == fbc_top ]] && netlists="$netlists $out/${run[fbc_tap]}/layout/final.v $out/${run[fbc_comb]}/layout/final.v"
  SHIFT_NETLIST=$netlists SHIFT_SDC=flow/sdc/$1.shift.sdc SHIFT_TOP=$1 \
    sta -no_init -no_splash -exit scripts/shift_clocks.tcl
}
for level in fbc_tap fbc_comb fbc_top; do
  step shift_clocks_${run[$level]} shift_clocks $level
done

# The worst paths across the partitions' pins in the top's run beside flat
# timing. A difference over 10 ps is listed for the run record to explain.
step boundary_paths python3 scripts/boundary_paths.py --out $checks/boundary \
  --top-run $top --tap-run ${run[fbc_tap]} --comb-run ${run[fbc_comb]}
# Releases 1.2 and 1.3: each view against the probes that its characterizer
# timed, a bad table failing that check, the views' accuracy against flat
# timing, and the hand-offs. The accuracy check runs beside the other own
# checks.
accuracy=
if [[ ${SIGNOFF_ECO:-} == r1[2345] ]]; then
  step view_tables view_tables_all
  step view_tables_case view_tables_case
  # Releases 1.4 and 1.5 ran it beside the top's run
  if [[ $SIGNOFF_ECO != r1[45] ]]; then
    step view_accuracy view_accuracy &
    accuracy=$!
  fi
  if [[ $SIGNOFF_ECO != r1[45] ]]; then
    step views_release_1.2 env VIEWS_LIBS=r12 VIEWS_OUT=build/views/release_1.2 VIEWS_VARIANT_fbc_comb=eco1_db \
      VIEWS_VARIANT_fbc_top=eco1_db bash scripts/collect_views.sh
  fi
  if [[ $SIGNOFF_ECO == r13 ]]; then
    step views_release_1.3 env VIEWS_LIBS=r13 VIEWS_OUT=build/views/release_1.3 VIEWS_VARIANT_fbc_comb=eco1_db \
      VIEWS_VARIANT_fbc_top=eco1_db bash scripts/collect_views.sh
  fi
  if [[ $SIGNOFF_ECO == r14 ]]; then
    step views_release_1.4 env VIEWS_LIBS=r14 VIEWS_OUT=build/views/release_1.4 VIEWS_VARIANT_fbc_comb=eco1_db \
      VIEWS_VARIANT_fbc_top=r14_eco bash scripts/collect_views.sh
  fi
  if [[ $SIGNOFF_ECO == r15 ]]; then
    step views_release_1.5 env VIEWS_LIBS=r15 VIEWS_OUT=build/views/release_1.5 VIEWS_VARIANT_fbc_comb=eco1_db \
      VIEWS_VARIANT_fbc_top=r15_eco bash scripts/collect_views.sh
  fi
fi
for level in fbc_tap fbc_comb fbc_top; do
  step layout_${run[$level]} layout_level $level
  step scan_shift_${run[$level]} scan_level $level
done
step loop python3 scripts/check_loop.py $out/$top --package $package
# The design file that the top's configuration names (release 1.2's top is
# fbc_top_eco1's design)
top_design=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' \
  signoff/$top.toml 2>/dev/null || echo "no design in signoff/$top.toml")
step fourstate env FOURSTATE_DESIGN=$top_design bash tests/fourstate/run.sh

if [[ -n $accuracy ]]; then
  wait $accuracy
fi

total=$(ls "$logs"/*.result | wc -l)
passed=$(cat "$logs"/*.result | grep -c '^PASS')
echo "signoff: $passed passed, $((total - passed)) failed"
[[ $passed -eq $total ]]
