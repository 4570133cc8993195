#!/usr/bin/env bash
# Checks of every landing. Each step logs to build/ci/STEP.log and prints one
# PASS or FAIL line. Independent groups run side by side, and the last line
# counts the steps that passed and failed.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
export NUM_CORES=${NUM_CORES:-6}

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    echo "FAIL  $name ($((SECONDS - started)) s), last lines:"
    tail -n 15 build/ci/$name.log | sed 's/^/      /'
  fi
}

# A sign-off run exits 0 on PARTIAL and OPEN, and 1 when a check fails.
function_level() {
  signoff run signoff/$1.toml --only lock,design,bench,coverage,mutants --out build/ci/$1.function -j 2
}

early_level() {
  signoff run signoff/$1.toml --early "$2" --out build/ci/$1.early -j 2
}

# Release 1.5's sources: ECO1's copy, and the patches of eco/eco2 on it
step sources bash eco/eco2/apply.sh > build/ci/group_sources.out
cat build/ci/group_sources.out

# Bench, coverage and mutants at every level: the tap, the combiner of
# release 1.0 and after ECO1, and the top of release 1.5
step function_fbc_tap function_level fbc_tap > build/ci/group_tap_function.out &
step function_fbc_comb function_level fbc_comb > build/ci/group_comb_function.out &
(
  step function_fbc_comb_eco1 function_level fbc_comb_eco1
  step function_fbc_top_r15 function_level fbc_top_r15
) > build/ci/group_eco_function.out &

# Combiner and top: synthesized netlists and their early checks. In CI the top
# is synthesized with the partitions as black boxes, since their views come
# from placement.
(
  step synth_fbc_comb make -C flow comb-synth CORES_fbc_comb=1
  step early_fbc_comb early_level fbc_comb build/flow/fbc_comb/results/asap7/fbc_comb/base/1_2_yosys.v
  step shift_clocks_bad_input bash tests/cases/shift_clocks/run.sh
  step synth_fbc_top_r15 make -f flow/r15.mk synth-ci CORES_fbc_top=1
  step early_fbc_top_r15 early_level fbc_top_r15 build/flow/fbc_top/results/asap7/fbc_top/r15_ci/fbc_top_boxes.v
) > build/ci/group_netlists.out &

# Tap partition through global placement with the gate's checks and the
# floorplan check, then the floorplan check on its broken cases
tap_placed=build/flow/fbc_tap/results/asap7/fbc_tap/ci/3_3_place_gp.odb
(
  step flow_fbc_tap make -C flow ci CORES_fbc_tap=$NUM_CORES
  step floorplan_bad_input bash tests/cases/floorplan/run.sh
  step layout_bad_input bash tests/cases/layout/run.sh partition
  step early_fbc_tap early_level fbc_tap $tap_placed
) > build/ci/group_tap_flow.out &

# Own checks
(
  export FORMAL_RTL=build/eco2/src/rtl FOURSTATE_DESIGN=designs/fbc_top_r15.json
  step formal_image_hold bash tests/formal/run.sh
  step formal_bad_input bash tests/formal/run.sh bad
  step fourstate bash tests/fourstate/run.sh
  step fourstate_bad_input bash -c '! bash tests/fourstate/run.sh tests/cases/fourstate/short_core_reset.args'
  step loop_bad_input bash tests/cases/loop/run.sh
  step clock_figures_bad_input bash tests/cases/clock_figures/run.sh
  step boundary_paths_bad_input bash tests/cases/boundary_paths/run.sh
  step view_tables_bad_input bash tests/cases/view_tables/run.sh
  step view_accuracy_bad_input bash tests/cases/view_accuracy/run.sh
  step ground_coupling_bad_input bash tests/cases/ground_coupling/run.sh
) > build/ci/group_own.out &

wait
cat build/ci/group_*.out
passed=$(cat build/ci/group_*.out | grep -c '^PASS')
# Twenty-four steps; one that never reported counts as failed
failed=$((24 - passed))
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
