#!/usr/bin/env python3
"""A drive pass of the made-up level of make_data.py (tests/cases/view_tables).

    make_drive.py OUT LOAD [CORNER]

The driving cell's delay and transition are linear in the load, and input
d's setup and hold are timed as the view of make_data.py's tables would time
them behind that cell at LOAD fF, so that view_tables.py write --drive finds
LOAD as d's rising and falling capacitance (d's net: 0.3 fF of pins, 1.2 fF
in all). CORNER (default ss) names the pass's corner.
"""
import sys

CLOCK_SLEW = 40.0


def drive(load):
    """late rise, late fall, early rise, early fall; their transitions"""
    return [3.0 * load, 2.8 * load, 2.5 * load, 2.3 * load,
            10 + 6 * load, 10 + 5 * load, 10 + 6 * load, 10 + 5 * load]


def main():
    out, load = sys.argv[1], float(sys.argv[2])
    corner = sys.argv[3] if len(sys.argv) > 3 else "ss"
    late_rise, late_fall, early_rise, early_fall, slew_rise, slew_fall, _, _ = drive(load)
    # make_data.py's check(): setup rise and fall, hold rise and fall
    setup_rise = late_rise + 20 + 0.1 * slew_rise - 0.2 * CLOCK_SLEW
    setup_fall = late_fall + 22 + 0.1 * slew_fall - 0.2 * CLOCK_SLEW
    hold_rise = -early_rise + 30 - 0.05 * slew_rise + 0.3 * CLOCK_SLEW
    hold_fall = -early_fall + 31 - 0.05 * slew_fall + 0.3 * CLOCK_SLEW
    lines = [f"characterize_drive fbc_case {corner} func", "sdc none",
             "driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y"]
    for step in range(17):
        lines.append(f"drive_load {step * 0.25:.2f} " + " ".join(f"{v:.3f}" for v in drive(step * 0.25)))
    lines.append(f"drive_clock core_clk 5.0 {CLOCK_SLEW:.3f} {CLOCK_SLEW:.3f}")
    lines.append(f"drive_check d 0.3 1.2 {setup_rise:.3f} {setup_fall:.3f} {hold_rise:.3f} {hold_fall:.3f}")
    lines.append("end")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
