#!/usr/bin/env bash
# view_accuracy.py on made-up session reports (make_reports.py): passes when
# the views are within the rule, fails on a pin 3 ps kinder than flat and on
# a report cut short, passes that pin once a listed cause covers it, and
# fails on a pin 7 ps more pessimistic than flat under a line that explains
# kinder views only
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/view_accuracy
work=${CASE_WORK:-build/checks/view_accuracy}
rm -rf "$work"
mkdir -p "$work"
failed=0

expect() {
  local name=$1 want=$2 message=$3
  shift 3
  python3 scripts/view_accuracy.py --out "$work/$name.out" --top x --tap x --comb x --views x "$@" \
    > "$work/$name.log" 2>&1
  local status=$?
  if [[ $want == pass && $status -ne 0 ]]; then
    echo "FAIL  $name: the check failed: $(tail -n 1 $work/$name.log)"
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

for variant in good kinder harsher cut; do
  python3 $cases/make_reports.py "$work/$variant" $([[ $variant != good ]] && echo $variant)
done
printf 'setup ss func partitions:input:u_tap0/* 3.5 a made-up cause\n' > "$work/listed.txt"
printf 'setup ss func partitions:input:u_tap0/* 2.0 a made-up cause that explains less\n' > "$work/short.txt"
printf 'setup ss func partitions:input:u_tap0/* 10.0 a made-up cause of kinder views\n' > "$work/kind_side.txt"
printf 'setup ss func partitions:input:u_tap0/* -10.0 a made-up cause of more pessimistic views\n' > "$work/harsh_side.txt"

expect good pass "view_accuracy: PASS" --tabulate "$work/good"
expect kinder fail "miss: partitions setup ss func u_tap0/err_in_band[0]: view 141.0, flat 138.0 ps" --tabulate "$work/kinder"
expect listed pass "listed miss: partitions setup ss func u_tap0/err_in_band[0]" --tabulate "$work/kinder" --listed "$work/listed.txt"
expect over_limit fail "view_accuracy: FAIL 1 pins" --tabulate "$work/kinder" --listed "$work/short.txt"
expect wrong_side fail "miss: partitions setup ss func u_tap0/err_in_band[0]: view 131.0, flat 138.0 ps" \
  --tabulate "$work/harsher" --listed "$work/kind_side.txt"
expect harsh_side pass "listed miss: partitions setup ss func u_tap0/err_in_band[0]" --tabulate "$work/harsher" \
  --listed "$work/harsh_side.txt"
expect cut_short fail "not a complete flat report" --tabulate "$work/cut"
exit $failed
