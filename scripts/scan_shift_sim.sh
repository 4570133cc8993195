#!/usr/bin/env bash
# Scan shift simulation of one level's final netlist in Icarus
#
#   scripts/scan_shift_sim.sh [--full] [--work DIR] NETLIST CHAINS [NETLIST CHAINS ...]
#
# The first pair is the level under test. For fbc_top, the pairs of fbc_tap
# and fbc_comb follow. A NETLIST may also be a database (.odb), and CHAINS is
# the level's scan_chains.txt.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

finish() {
  echo "scan_shift: $1"
  [[ $1 == PASS ]]
  exit
}

full=()
work=
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --full) full=(--full); shift ;;
    --work) work=$2; shift 2 ;;
    *) echo "unknown option $1"; finish FAIL ;;
  esac
done
if [[ $# -lt 2 || $(($# % 2)) -ne 0 ]]; then
  echo "usage: $0 [--full] [--work DIR] NETLIST CHAINS [NETLIST CHAINS ...]"
  finish FAIL
fi
pairs=()
netlists=()
for path in "$@"; do
  if [[ ! -f $path ]]; then
    echo "no file $path"
    finish FAIL
  fi
  pairs+=("$(cd "$(dirname "$path")" && pwd)/$(basename "$path")")
done
for ((index = 0; index < ${#pairs[@]}; index += 2)); do
  netlists+=("${pairs[index]}")
done
design=$(sed -n 's/^# *Scan chains of \([^,]*\),.*/\1/p' "${pairs[1]}" | head -n 1)
work=${work:-$root/build/scan_sim/${design:-unknown}}
mkdir -p "$work"
rm -f "$work/settings" "$work/scan.vvp" "$work/result.txt"
cd "$root"
started=$SECONDS

# Netlists of databases
for ((index = 0; index < ${#netlists[@]}; index++)); do
  database=${netlists[index]}
  if [[ $database == *.odb ]]; then
    netlist=$work/$(basename "$database" .odb).$index.v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" |
      openroad -no_init -no_splash -threads 1 > "$work/write_verilog.$index.log" 2>&1
    if [[ ! -s $netlist ]]; then
      tail -n 20 "$work/write_verilog.$index.log"
      finish FAIL
    fi
    netlists[index]=$netlist
    pairs[2 * index]=$netlist
  fi
done

# Cell models from the Liberty
python3 scripts/scan_cell_models.py --have models/*.sv --out "$work/cells.v" "${netlists[@]}" ||
  finish FAIL

# Scan cone, pattern and probes
python3 scripts/scan_shift.py prepare --work "$work" "${full[@]}" \
  --models "$work/cells.v" models/*.sv -- "${pairs[@]}" || finish FAIL
read -r dut width cycles ring < "$work/settings"
echo "$dut: $width chains, $cycles shift cycles, prepared in $((SECONDS - started)) s"
prepared=$SECONDS

# Build and run
defines=(-DFBC_SCAN_DUT="$dut" -DFBC_SCAN_WIDTH="$width")
if [[ $ring -eq 1 ]]; then
  defines+=(-DFBC_SCAN_RING)
fi
if ! iverilog -g2012 -o "$work/scan.vvp" -s fbc_scan_tb -I "$work" "${defines[@]}" \
    tb/scan/fbc_scan_tb.sv "$work/netlist.v" "$work/cells.v" models/*.sv > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  finish FAIL
fi
if [[ -s $work/compile.log ]]; then
  echo "iverilog said:"
  head -n 20 "$work/compile.log"
fi
compiled=$SECONDS

timeout "${SCAN_SHIFT_TIMEOUT:-1800}" vvp -n "$work/scan.vvp" +pattern="$work/pattern.hex" \
  +result="$work/result.txt" +cycles="$cycles" > "$work/sim.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  tail -n 20 "$work/sim.log"
  echo "vvp exit status $status"
  finish FAIL
fi
echo "compiled in $((compiled - prepared)) s, simulated in $((SECONDS - compiled)) s"

# One line per chain
python3 scripts/scan_shift.py judge --work "$work" "$work/result.txt" || finish FAIL
finish PASS
