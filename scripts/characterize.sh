#!/usr/bin/env bash
# Release 1.2 timing views of one level (integration notes, Timing views)
#
#   bash scripts/characterize.sh LEVEL     fbc_tap, fbc_comb or fbc_top
#   CHAR_JOBS=N                            sessions side by side (default 6)
#
# One sta session a corner and mode (scripts/characterize.tcl) on the
# level's routed netlist and extracted parasitics: fbc_tap from release 1.0,
# fbc_comb and the flat top after ECO1. Then scripts/view_tables.py writes
# the views into build/char/LEVEL, with names of their own:
#   fbc_tap_r12_CORNER.lib, fbc_comb_r12_CORNER.lib   both modes in one view
#   fbc_top_r12_MODE_CORNER.lib                        one view a mode
# and checks each against the probes (LEVEL_r12_*.check). A session runs
# again only when the content of its inputs changes (its .sha, written last).
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:-}
jobs=${CHAR_JOBS:-6}
results=build/flow
tap=$results/fbc_tap/results/asap7/fbc_tap/base
comb=$results/fbc_comb/results/asap7/fbc_comb/eco1_db
top=$results/fbc_top/results/asap7/fbc_top/eco1_db
out=build/char/$level
case $level in
  fbc_tap) own=$tap ;;
  fbc_comb) own=$comb ;;
  fbc_top) own=$top ;;
  *) echo "characterize: level must be fbc_tap, fbc_comb or fbc_top, not '$level'"; exit 1 ;;
esac
mkdir -p "$out"

env_of() {
  echo CHAR_LEVEL=$level CHAR_NETLIST=$own/6_final.v CHAR_SPEF=$own/6_final.spef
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
  { cat $files; sta -version; } | sha256sum
}

session() {
  local corner=$1 mode=$2 data=$out/${corner}_$mode.txt stamp=$out/${corner}_$mode.sha inputs
  inputs=$(inputs_of $mode)
  if [[ -f $data && -f $stamp && $inputs == "$(cat $stamp)" ]]; then
    echo "characterize: $level $corner $mode, inputs unchanged"
    return 0
  fi
  rm -f "$stamp"
  if env $(env_of) CHAR_CORNER=$corner CHAR_MODE=$mode CHAR_DATA=$data \
      sta -no_init -no_splash -exit scripts/characterize.tcl > $out/${corner}_$mode.log 2>&1; then
    echo "$inputs" > "$stamp"
    tail -n 1 $out/${corner}_$mode.log
  else
    echo "characterize: $level $corner $mode failed ($out/${corner}_$mode.log):"
    tail -n 3 $out/${corner}_$mode.log | sed 's/^/  /'
    return 1
  fi
}

pids=()
for corner in ss ff tt; do
  for mode in func shift; do
    while (( $(jobs -rp | wc -l) >= jobs )); do
      wait -n || true
    done
    session $corner $mode &
    pids+=($!)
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
      view=$out/${level}_r12_${mode}_$corner.lib
      python3 scripts/view_tables.py write --cell $level --corner $corner --lef $lef --out $view $out/${corner}_$mode.txt
      python3 scripts/view_tables.py check $view $out/${corner}_$mode.txt > ${view%.lib}.check || true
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
