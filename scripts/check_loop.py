#!/usr/bin/env python3
"""Loop latency from the figures of the top-level bench."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LOOP_LIMIT = 22
OFFSET_WINDOW = (21, 23)
LONGEST_LTE_SPACING = 68

# Cycles of a sample, counted from the donor sample in cycle 0. The errors
# reach the tap partitions in cycle 9, and the partial sums leave u_tap0 in
# cycle 34 plus the pass offset.
ERRORS_ARRIVE = 9
SUMS_LEAVE = 34
BENCH_OFFSET = 22


def pass_offset(package):
    with open(package) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+PASS_OFFSET\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError("no PASS_OFFSET in %s" % package)
    return int(match.group(1))


def read_figures(folder):
    logs = sorted(glob.glob(os.path.join(folder, "bench", "run.*.log")))
    if not logs:
        logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
    if not logs:
        raise ValueError("no bench run logs in %s" % folder)
    figures = []
    for path in logs:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("FIGURE"):
                    continue
                match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*", line)
                if not match:
                    raise ValueError("%s:%d: cannot read %r" % (path, number, line.strip()))
                figures.append((os.path.basename(path), match.group(1), float(match.group(2))))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", help="output folder of a sign-off run with the bench")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "common", "fbc_pkg.sv"))
    arguments = parser.parse_args()

    failures = []
    try:
        offset = pass_offset(arguments.package)
        figures = read_figures(arguments.bench)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        print("check_loop: FAIL")
        return 1

    # The bench prints the longest spacing of a band's samples less 47, which
    # is the loop at the planned offset of 22. The spacing is recovered and
    # the loop taken again at the offset that the RTL has.
    loops = [(value, run) for run, name, value in figures if name == "loop_max"]
    if not loops:
        print("FAIL: no run printed FIGURE loop_max")
        print("check_loop: FAIL")
        return 1
    figure, run = max(loops)
    if figure != int(figure):
        failures.append("loop_max %s of %s is not a whole cycle" % (figure, run))
    spacing = int(figure) + SUMS_LEAVE + BENCH_OFFSET - ERRORS_ARRIVE
    loop = spacing + ERRORS_ARRIVE - (SUMS_LEAVE + offset)

    rows = []
    low, high = OFFSET_WINDOW
    verdict = "pass" if low <= offset <= high else "fail"
    if verdict == "fail":
        failures.append("pass offset %d is outside %d to %d" % (offset, low, high))
    rows.append(("pass offset (RTL package)", str(offset), "%d to %d" % (low, high), verdict))

    # A run that never waits 68 cycles for a band's next sample leaves the
    # worst LTE case unmeasured
    verdict = "pass" if spacing >= LONGEST_LTE_SPACING else "fail"
    if verdict == "fail":
        failures.append("longest spacing %d in %s is under %d" % (spacing, run, LONGEST_LTE_SPACING))
    rows.append(("longest spacing of a band", str(spacing), ">= %d" % LONGEST_LTE_SPACING, verdict))

    rows.append(("bench figure loop_max (%s)" % run, "%g" % figure, "", ""))
    verdict = "pass" if loop <= LOOP_LIMIT else "fail"
    if verdict == "fail":
        failures.append("loop of %d cycles is over %d" % (loop, LOOP_LIMIT))
    rows.append(("loop, partial sums to errors", "%d cycles" % loop, "<= %d" % LOOP_LIMIT, verdict))

    for failure in failures:
        print("FAIL: %s" % failure)
    print()
    print("%-44s %-12s %-10s %s" % ("figure", "measured", "limit", "result"))
    for row in rows:
        print("%-44s %-12s %-10s %s" % row)
    print()
    if failures:
        print("check_loop: FAIL")
        return 1
    print("check_loop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
