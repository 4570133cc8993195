#!/usr/bin/env bash
# Timing views of one level (integration notes, Timing views)
#
#   bash scripts/characterize.sh LEVEL       release 1.2: fbc_tap, fbc_comb or fbc_top
#   bash scripts/characterize.sh fbc_top r13 release 1.3: the top alone, with the
#                                            partitions' SPEFs read grounded
#   bash scripts/characterize.sh fbc_top r14 release 1.4: as r13, on fbc_top_r14
#   bash scripts/characterize.sh fbc_top r15 release 1.5: as r13, on fbc_top_r15, with
#                                            two more input slew points and a
#                                            drive pass a corner and mode, whose
#                                            figures give the inputs' capacitances
#   CHAR_JOBS=N                              sessions side by side (default 6)
#
# One sta session a corner and mode (scripts/characterize.tcl) on the
# level's routed netlist and extracted parasitics: fbc_tap from release 1.0,
# fbc_comb and the flat top after ECO1. Then scripts/view_tables.py writes
# the views into build/char/LEVEL, with names of their own:
#   fbc_tap_r12_CORNER.lib, fbc_comb_r12_CORNER.lib   both modes in one view
#   fbc_top_r12_MODE_CORNER.lib                        one view a mode
#   fbc_top_r13_MODE_CORNER.lib                        release 1.3's top
#   fbc_top_r14_MODE_CORNER.lib                        release 1.4's top
#   fbc_top_r15_MODE_CORNER.lib                        release 1.5's top
# and checks each against the probes (LEVEL_r12_*.check, fbc_top_r13_*.check).
# Release 1.5's top also gets a drive pass a corner and mode (CHAR_PASS=drive,
# r15_CORNER_MODE.drive.txt), and view_tables.py write --drive fits each
# input's capacitance to it (fbc_top_r15_MODE_CORNER.fit).
# A session runs again only when the content of its inputs changes (its .sha,
# written last). Release 1.3's sessions keep their figures, logs and stamps
# apart, as r13_CORNER_MODE.*, and those of releases 1.4 and 1.5 likewise.
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:-}
views=${2:-r12}
jobs=${CHAR_JOBS:-6}
results=build/flow
tap=$results/fbc_tap/results/asap7/fbc_tap/base
comb=$results/fbc_comb/results/asap7/fbc_comb/eco1_db
top=$results/fbc_top/results/asap7/fbc_top/eco1_db
[[ $views == r1[45] ]] && top=$results/fbc_top/results/asap7/fbc_top/${views}_eco
out=build/char/$level
case $level in
  fbc_tap) own=$tap ;;
  fbc_comb) own=$comb ;;
  fbc_top) own=$top ;;
  *) echo "characterize: level must be fbc_tap, fbc_comb or fbc_top, not '$level'"; exit 1 ;;
esac
case $level/$views in
  */r12 | fbc_top/r13 | fbc_top/r14 | fbc_top/r15) ;;
  *) echo "characterize: views must be r12, or r13 to r15 for fbc_top, not '$views'"; exit 1 ;;
esac
mkdir -p "$out"

env_of() {
  echo CHAR_LEVEL=$level CHAR_VIEWS=$views CHAR_NETLIST=$own/6_final.v CHAR_SPEF=$own/6_final.spef
  if [[ $level == fbc_top ]]; then
    echo CHAR_TAP_NETLIST=$tap/6_final.v CHAR_TAP_SPEF=$tap/6_final.spef
    echo CHAR_COMB_NETLIST=$comb/6_final.v CHAR_COMB_SPEF=$comb/6_final.spef
  fi
}

# What a session reads: netlists, parasitics, the mode's SDC and what it
# sources, the scripts, and the timer's version
inputs_of() {
  local mode=$1 files
  files="$own/6_final.v $own/6_final.spef flow/sdc/$level.$mode.sdc /opt/signoff/sdc.tcl
         scripts/characterize.tcl scripts/kit_libraries.tcl"
  if [[ $level == fbc_top ]]; then
    files="$files $tap/6_final.v $tap/6_final.spef $comb/6_final.v $comb/6_final.spef"
  fi
  if [[ $views == r1[345] ]]; then
    { cat $files scripts/partition_spef.tcl scripts/ground_coupling.py; echo "$grounded_read"; sta -version; } | sha256sum
  else
    { cat $files; sta -version; } | sha256sum
  fi
}

# Release 1.3 reads every partition instance's SPEF through
# fbc_read_partition_spef (scripts/partition_spef.tcl), as the flat sessions
# do. characterize.tcl keeps release 1.2's own read, so that those views keep
# their bytes, and its read_spef -path is sent to the proc here instead. The proc's own read_spef -path goes to the timer's command.
grounded_read='source scripts/partition_spef.tcl
rename read_spef fbc_timer_read_spef
set fbc_grounding 0
proc read_spef {args} {
  if {[lindex $args 0] ne "-path" || $::fbc_grounding} {
    return [fbc_timer_read_spef {*}$args]
  }
  set ::fbc_grounding 1
  fbc_read_partition_spef {*}[lrange $args 1 end]
  set ::fbc_grounding 0
}
source scripts/characterize.tcl'

prefix=
[[ $views == r1[345] ]] && prefix=${views}_

session() {
  local corner=$1 mode=$2 pass=${3:-tables} name=$prefix${corner}_$mode inputs status
  [[ $pass == drive ]] && name=$name.drive
  local data=$out/$name.txt stamp=$out/$name.sha log=$out/$name.log
  inputs=$(inputs_of $mode)
  if [[ -f $data && -f $stamp && $inputs == "$(cat $stamp)" ]]; then
    echo "characterize: $level $views $corner $mode $pass, inputs unchanged"
    return 0
  fi
  rm -f "$stamp"
  status=0
  if [[ $views == r1[345] ]]; then
    env $(env_of) CHAR_PASS=$pass CHAR_CORNER=$corner CHAR_MODE=$mode CHAR_DATA=$data \
      sta -no_init -no_splash -exit /dev/stdin <<< "$grounded_read" > $log 2>&1 || status=$?
  else
    env $(env_of) CHAR_PASS=$pass CHAR_CORNER=$corner CHAR_MODE=$mode CHAR_DATA=$data \
      sta -no_init -no_splash -exit scripts/characterize.tcl > $log 2>&1 || status=$?
  fi
  if [[ $status -eq 0 ]]; then
    echo "$inputs" > "$stamp"
    tail -n 1 $log
  else
    echo "characterize: $level $views $corner $mode $pass failed ($log):"
    tail -n 3 $log | sed 's/^/  /'
    return 1
  fi
}

passes=tables
[[ $level/$views == fbc_top/r15 ]] && passes="drive tables"
pids=()
for pass in $passes; do
  for corner in ss ff tt; do
    for mode in func shift; do
      while (( $(jobs -rp | wc -l) >= jobs )); do
        wait -n || true
      done
      session $corner $mode $pass &
      pids+=($!)
    done
  done
done
status=0
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
[[ $status -eq 0 ]] || exit 1

# Views and their checks
lef=$own/$level.lef
for corner in ss ff tt; do
  if [[ $level == fbc_top ]]; then
    for mode in func shift; do
      view=$out/${level}_${views}_${mode}_$corner.lib
      data=$out/$prefix${corner}_$mode.txt
      drive=()
      [[ $views == r15 ]] && drive=(--drive $out/$prefix${corner}_$mode.drive.txt)
      python3 scripts/view_tables.py write --cell $level --corner $corner --lef $lef --out $view "${drive[@]}" $data
      python3 scripts/view_tables.py check $view $data > ${view%.lib}.check || true
      tail -n 2 ${view%.lib}.check
    done
  else
    view=$out/${level}_r12_$corner.lib
    python3 scripts/view_tables.py write --cell $level --corner $corner --lef $lef --out $view \
      $out/${corner}_func.txt $out/${corner}_shift.txt
    python3 scripts/view_tables.py check $view $out/${corner}_func.txt $out/${corner}_shift.txt > ${view%.lib}.check || true
    tail -n 2 ${view%.lib}.check
  fi
done
