#!/usr/bin/env python3
"""Add a max_transition limit to every data input of a timing view.

OpenSTA's write_timing_model writes no pin limits. The view's setup values are
taken at this input slew (write_views.tcl), so only an edge at least as fast
is timed correctly, and the limit makes the top's checks say so.
"""
import re
import sys

CLOCKS = ("core_clk", "ring_clk")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_limits.py VIEW.lib SLEW_PS")
    path, limit = sys.argv[1], float(sys.argv[2])

    out = []
    name = None
    added = 0
    for line in open(path).read().split("\n"):
        out.append(line)
        opened = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)\s*\{', line)
        if opened:
            name = opened.group(2)
        elif re.match(r"\s*direction\s*:\s*input\s*;", line) and name not in (None,) + CLOCKS:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {limit:.1f};")
            added += 1
    if added == 0:
        sys.exit(f"view_limits: no data input in {path}")

    open(path, "w").write("\n".join(out))
    print(f"view_limits: max_transition {limit:.1f} ps on {added} inputs of {path}")


if __name__ == "__main__":
    main()
