#!/usr/bin/env python3
"""Add input slew limits and OCV offsets to a timing view.

OpenSTA's write_timing_model writes no pin limits. The view's setup values are
taken at one input slew (write_views.tcl), so only an edge at least as fast is
timed correctly, and max_transition makes the top's checks say so. It also
leaves the SDC's derates out: the offsets file gives, for each data input, what
the derates add to its setup and hold values ("pin setup_ps hold_ps").
"""
import re
import sys

CLOCKS = ("core_clk", "ring_clk")
CHECKS = {"setup_rising": 1, "hold_rising": 2}


def read_offsets(path):
    offsets = {}
    for number, line in enumerate(open(path), start=1):
        fields = line.split()
        if not fields:
            continue
        try:
            offsets[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            sys.exit(f"view_limits: {path} line {number} not parsed: {line.rstrip()}")
        if len(fields) != 3 or min(offsets[fields[0]]) < -0.5:
            sys.exit(f"view_limits: {path} line {number} not a pin and two offsets of zero or more: {line.rstrip()}")
    return offsets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: view_limits.py VIEW.lib SLEW_PS OFFSETS")
    path, limit, offsets = sys.argv[1], float(sys.argv[2]), read_offsets(sys.argv[3])

    out = []
    name = None
    check = None
    limits = 0
    shifted = set()
    for line in open(path).read().split("\n"):
        opened = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)\s*\{', line)
        timing_type = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        value = re.match(r'(\s*values\(")(-?[0-9.]+)("\);.*)$', line)
        if opened:
            name = opened.group(2)
            check = None
        elif timing_type:
            check = CHECKS.get(timing_type.group(1))
        elif value and check and name in offsets:
            # Scalar constraints only: a table would need every entry moved
            line = f"{value.group(1)}{float(value.group(2)) + offsets[name][check - 1]:.5f}{value.group(3)}"
            shifted.add(name)
        elif re.match(r"\s*values\(", line) and check and name in offsets:
            sys.exit(f"view_limits: {path}: a constraint of {name} is not a scalar")
        out.append(line)
        if re.match(r"\s*direction\s*:\s*input\s*;", line) and name not in (None,) + CLOCKS:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {limit:.1f};")
            limits += 1
    if limits == 0:
        sys.exit(f"view_limits: no data input in {path}")
    missing = [pin for pin, (setup, hold) in offsets.items() if (setup or hold) and pin not in shifted]
    if missing:
        sys.exit(f"view_limits: {len(missing)} offsets name no constrained pin of {path}, first {missing[0]}")

    open(path, "w").write("\n".join(out))
    print(f"view_limits: max_transition {limit:.1f} ps on {limits} inputs, OCV offsets on {len(shifted)} pins of {path}")


if __name__ == "__main__":
    main()
