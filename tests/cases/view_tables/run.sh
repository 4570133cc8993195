#!/usr/bin/env bash
# view_tables.py: a view written from a level's figures passes its probes,
# and fails them once a table entry is wrong or a file is cut short
#
# The figures are those of a made-up level with one data input and one
# output, written by make_data.py in the characterizer's format: setup and
# hold linear in both slews, clock to output linear in clock slew and load,
# so that interpolation is exact at every probe.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/view_tables
work=${CASE_WORK:-build/checks/view_tables}
rm -rf "$work"
mkdir -p "$work"
failed=0

python3 $cases/make_data.py "$work/ss_func.txt"
printf 'MACRO fbc_case\n  SIZE 10 BY 20 ;\nEND fbc_case\n' > "$work/case.lef"
if ! python3 scripts/view_tables.py write --cell fbc_case --corner ss --lef "$work/case.lef" \
    --out "$work/good.lib" "$work/ss_func.txt" > "$work/write.log" 2>&1; then
  echo "FAIL  write: $(tail -n 1 $work/write.log)"
  exit 1
fi

expect() {
  local name=$1 want=$2 message=$3 view=$4 data=$5
  python3 scripts/view_tables.py check "$view" "$data" > "$work/$name.log" 2>&1
  local status=$?
  if [[ $want == pass && $status -ne 0 ]]; then
    echo "FAIL  $name: the check failed: $(tail -n 2 $work/$name.log | head -n 1)"
    failed=1
  elif [[ $want == fail && $status -eq 0 ]]; then
    echo "FAIL  $name: the check passed"
    failed=1
  elif ! grep -qF "$message" "$work/$name.log"; then
    echo "FAIL  $name: no '$message' in its log"
    failed=1
  else
    echo "PASS  $name: $message"
  fi
}

expect good pass "view_tables: PASS" "$work/good.lib" "$work/ss_func.txt"

# One setup entry 5 ps too small, the corner entry that only the probe in
# the first interval sees
python3 - "$work/good.lib" "$work/bad_setup.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'timing_type : setup_rising;\s*rise_constraint \(check_template\) \{\s*values\("([-0-9.]+)', text)
text = text[:match.start(1)] + f"{float(match.group(1)) - 5:.3f}" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
PY
expect bad_setup fail "outside 1 ps or 1%" "$work/bad_setup.lib" "$work/ss_func.txt"

# The first clock-to-output entry of the slowest path 20 ps too large: the
# probe in the middle of its interval sees a quarter of it, 5 ps, over the
# 1% (3 ps) of a 300 ps delay
python3 - "$work/good.lib" "$work/bad_delay.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'timing_type : rising_edge;\s*when : "[^"]*";\s*cell_rise \(delay_template\) \{\s*values\("([-0-9.]+)', text)
text = text[:match.start(1)] + f"{float(match.group(1)) + 20:.3f}" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
PY
expect bad_delay fail "outside 1 ps or 1%" "$work/bad_delay.lib" "$work/ss_func.txt"

# Figures cut short
head -n -1 "$work/ss_func.txt" > "$work/cut.txt"
expect cut_short fail "not a complete characterizer data file" "$work/good.lib" "$work/cut.txt"

# write --drive: a drive pass timed as the view behind the driving cell at
# 0.6 fF gives input d 0.6 fF rising and falling, and a pass of another
# corner is refused
python3 $cases/make_drive.py "$work/ss_func.drive.txt" 0.6
if python3 scripts/view_tables.py write --cell fbc_case --corner ss --lef "$work/case.lef" \
    --out "$work/fit.lib" --drive "$work/ss_func.drive.txt" "$work/ss_func.txt" > "$work/fit.log" 2>&1 \
    && grep -q 'rise_capacitance : 0.6000;' "$work/fit.lib" && grep -q 'fall_capacitance : 0.6000;' "$work/fit.lib"; then
  echo "PASS  fit: 0.6 fF rising and falling"
else
  echo "FAIL  fit: $(tail -n 1 $work/fit.log); $(grep -h '_capacitance' $work/fit.lib 2>/dev/null | tr -s ' ' | tr '\n' ' ')"
  failed=1
fi
python3 $cases/make_drive.py "$work/ff_func.drive.txt" 0.6 ff
if python3 scripts/view_tables.py write --cell fbc_case --corner ss --lef "$work/case.lef" \
    --out "$work/fit_ff.lib" --drive "$work/ff_func.drive.txt" "$work/ss_func.txt" > "$work/fit_ff.log" 2>&1; then
  echo "FAIL  fit_other_corner: a drive pass of another corner was taken"
  failed=1
elif grep -q "of another level, corner or mode" "$work/fit_ff.log"; then
  echo "PASS  fit_other_corner: of another level, corner or mode"
else
  echo "FAIL  fit_other_corner: $(tail -n 1 $work/fit_ff.log)"
  failed=1
fi
exit $failed
