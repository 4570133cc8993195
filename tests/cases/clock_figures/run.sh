#!/usr/bin/env bash
# check_clock_figures.py must fail on these reports: func ss has one tap sink
# planted at 640 ps, and shift ss lacks the u_comb sinks section.
cd "$(dirname "$0")/../../.."
output=$(python3 scripts/check_clock_figures.py tests/cases/clock_figures/flat_*.rpt)
status=$?
echo "$output"
[[ $status -ne 0 ]] \
  && grep -q '^miss  func ss: core_clk insertion delay 672.0 ps at u_tap2/u_pass/' <<< "$output" \
  && grep -q '^miss  shift ss: no sinks section, or an empty one, for u_comb$' <<< "$output" \
  && [[ $(tail -n 1 <<< "$output") == "clock_figures: FAIL" ]]
