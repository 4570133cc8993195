#!/usr/bin/env python3
"""Figures of a made-up level in the characterizer's format (tests/cases/view_tables)."""
import sys

INDEX = {"input_slew": [2, 8, 20, 40, 80, 160, 320], "clock_slew": [5, 10, 20, 40, 80],
         "load": [0.5, 1, 2, 3, 5, 7.5, 10, 15, 20, 30, 40]}
PROBE = {"input_slew": [5, 14, 30, 60, 120, 240], "clock_slew": [7.5, 15, 30, 60],
         "load": [0.75, 1.5, 2.5, 4, 6, 8.75, 12.5, 17.5, 25, 35]}


def check(clock, data):
    return [20 + 0.1 * data - 0.2 * clock, 22 + 0.1 * data - 0.2 * clock,
            30 - 0.05 * data + 0.3 * clock, 31 - 0.05 * data + 0.3 * clock]


def delay(clock, load):
    late = 300 + 0.2 * clock + 5 * load
    early = 280 + 0.2 * clock + 5 * load
    slew = 10 + 6 * load
    return [late, late - 3, early, early - 3, slew, slew - 1, slew, slew - 1]


def main():
    lines = ["characterize fbc_case ss func", "sdc none"]
    lines += [f"index {kind} {' '.join(f'{v:g}' for v in values)}" for kind, values in INDEX.items()]
    lines += [f"probe {kind} {' '.join(f'{v:g}' for v in values)}" for kind, values in PROBE.items()]
    lines += ["clock core_clk 1000", "clock_port core_clk core_clk 5.0", "input d core_clk 1.2", "output q core_clk",
              "port core_clk input 5.0", "port d input 1.2", "port q output 0.0"]
    for tag, points in (("check", INDEX), ("probe_check", PROBE)):
        for clock in points["clock_slew"]:
            for data in points["input_slew"]:
                lines.append(f"{tag} d {clock:g} {data:g} " + " ".join(f"{v:.3f}" for v in check(clock, data)))
    for tag, points in (("delay", INDEX), ("probe_delay", PROBE)):
        for load in points["load"]:
            for clock in points["clock_slew"]:
                lines.append(f"{tag} q {clock:g} {load:g} " + " ".join(f"{v:.3f}" for v in delay(clock, load)))
    for clock in INDEX["clock_slew"]:
        lines.append(f"latency core_clk {clock:g} {150 + 0.3 * clock:.3f} {120 + 0.3 * clock:.3f}")
    lines.append("end")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
