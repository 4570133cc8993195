#!/usr/bin/env bash
# check_layout must reject a partition and a top made bad from real placements
#
# tests/cases/layout/run.sh [all|partition|top]
#
# The partition case needs only the CI placement of fbc_tap, the top cases
# need every level placed. CASE_PARTITION_DB, CASE_TOP_DB, CASE_TAP_DB and
# CASE_COMB_DB may name other databases than the defaults below.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/layout
work=${CASE_WORK:-build/checks/layout}
mode=${1:-all}
mkdir -p "$work"

partition_db=${CASE_PARTITION_DB:-build/flow/fbc_tap/results/asap7/fbc_tap/ci/3_3_place_gp.odb}
top_db=${CASE_TOP_DB:-build/flow/fbc_top/results/asap7/fbc_top/base/3_place.odb}
tap_db=${CASE_TAP_DB:-build/flow/fbc_tap/results/asap7/fbc_tap/base/3_place.odb}
comb_db=${CASE_COMB_DB:-build/flow/fbc_comb/results/asap7/fbc_comb/base/3_place.odb}
case $mode in
  all) needed=("$partition_db" "$top_db" "$tap_db" "$comb_db") ;;
  partition) needed=("$partition_db") ;;
  top) needed=("$top_db" "$tap_db" "$comb_db") ;;
  *) echo "FAIL  unknown mode $mode"; exit 1 ;;
esac
for db in "${needed[@]}"; do
  if [[ ! -f $db ]]; then
    echo "FAIL  no database $db to make the cases from"
    exit 1
  fi
done

openroad_run() {
  timeout 1200 openroad -no_init -no_splash -threads 1 -exit "$@"
}

# Each planted fault must show in the bad copy and not in its source
failed=0
check() {
  local name=$1
  openroad_run scripts/check_layout.tcl > "$work/$name.log" 2>&1
}
expect() {
  local name=$1
  local source=$2
  shift 2
  if check $name; then
    echo "FAIL  $name: check_layout passed"
    failed=1
    return
  fi
  local message
  for message in "$@"; do
    if grep '^FAIL: ' "$work/$source.log" | grep -qF "$message"; then
      echo "FAIL  $name: '$message' already in the source"
      failed=1
    elif grep '^FAIL: ' "$work/$name.log" | grep -qF "$message"; then
      echo "PASS  $name: $message"
    else
      echo "FAIL  $name: no failure '$message'"
      failed=1
    fi
  done
}

if [[ $mode != top ]]; then
  if ! CASE_DB=$partition_db CASE_OUT=$work/bad_partition.odb \
       openroad_run $cases/bad_partition.tcl > "$work/bad_partition.make.log" 2>&1; then
    echo "FAIL  cannot make the bad partition, see $work/bad_partition.make.log"
    exit 1
  fi
  CHECK_DB=$partition_db check source_partition
  CHECK_DB=$work/bad_partition.odb expect bad_partition source_partition \
    "% of the cell area" "% of the logic cells" "is outside 49% to 63%" \
    "timing repair did not insert (hold999999"
fi

if [[ $mode != partition ]]; then
  if ! CASE_DB=$top_db CASE_OUT=$work/bad_top.odb \
       openroad_run $cases/bad_top.tcl > "$work/bad_top.make.log" 2>&1; then
    echo "FAIL  cannot make the bad top, see $work/bad_top.make.log"
    exit 1
  fi
  partitions="fbc_tap=$tap_db fbc_comb=$comb_db"
  CHECK_DB=$top_db CHECK_PARTITIONS=$partitions check source_top
  CHECK_DB=$work/bad_top.odb CHECK_PARTITIONS=$partitions expect bad_top source_top \
    "die aspect" "channel u_tap3 to u_comb is"
  CHECK_DB=$top_db CHECK_PARTITIONS="fbc_tap=$tap_db fbc_comb=$work/missing.odb" \
    expect missing_partition source_top "no database of fbc_comb"
fi

exit $failed
