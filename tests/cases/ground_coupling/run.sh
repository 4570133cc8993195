#!/usr/bin/env bash
# ground_coupling.py: each coupling capacitor of a net's section becomes a
# ground capacitor on that net's own node, every other line stays, and a
# capacitor with no node of its net, or a file with no net, stops it
#
# case.spef: two nets, out_a (a port net) and n_b, with coupling capacitors
# between their internal nodes and between a port node and an internal one.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/ground_coupling
work=${CASE_WORK:-build/checks/ground_coupling}
rm -rf "$work"
mkdir -p "$work"
failed=0

if ! python3 scripts/ground_coupling.py $cases/case.spef "$work/good.spef" > "$work/good.log" 2>&1; then
  echo "FAIL  good: $(tail -n 1 $work/good.log)"
  exit 1
fi
# The grounded lines, in each net's section and order
want='3 *1:1 0.0025|4 out_a 0.0006|2 *2:4 0.0025|3 *2:5 0.0006'
got=$(diff $cases/case.spef "$work/good.spef" | sed -n 's/^> //p' | paste -sd'|')
if [[ $got != "$want" ]]; then
  echo "FAIL  good: grounded lines '$got', expected '$want'"
  failed=1
elif [[ $(grep -c . "$work/good.spef") != $(grep -c . $cases/case.spef) ]]; then
  echo "FAIL  good: the line count changed"
  failed=1
else
  echo "PASS  good: 4 coupling capacitors grounded on their own nets, every other line kept"
fi

expect_fail() {
  local name=$1 message=$2 source=$3
  if python3 scripts/ground_coupling.py "$source" "$work/$name.out.spef" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the script passed"
    failed=1
  elif ! grep -qF "$message" "$work/$name.log"; then
    echo "FAIL  $name: no '$message' in its log"
    failed=1
  elif compgen -G "$work/$name.out.spef*" > /dev/null; then
    echo "FAIL  $name: an output was written"
    failed=1
  else
    echo "PASS  $name: $message"
  fi
}

# A coupling capacitor between two nodes of other nets
sed 's/^3 \*1:1 \*2:4 0.0025$/3 *2:5 *2:4 0.0025/' $cases/case.spef > "$work/foreign.spef"
expect_fail foreign "coupling capacitor with 0 nodes of net *1" "$work/foreign.spef"
# No net at all
grep -v '^\*D_NET' $cases/case.spef > "$work/empty.spef"
expect_fail empty "no *D_NET" "$work/empty.spef"

exit $failed
