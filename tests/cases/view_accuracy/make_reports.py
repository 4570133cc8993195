#!/usr/bin/env python3
"""Session reports of view_accuracy.tcl for a made-up top (tests/cases/view_accuracy).

    make_reports.py FOLDER [kinder|harsher|cut]

Three partition pins, the views' slack 0.5 ps under flat's; with 'kinder'
one pin's view slack is 3 ps over flat's in setup at SS in func, with
'harsher' the same pin's 7 ps under flat's, and with 'cut' the flat report
at FF in shift loses its end line.
"""
import os
import sys

PINS = {"u_tap0/err_in_band[0]": ("input", 138.0, 60.0), "u_comb/err_out_slow_q[14]": ("output", 200.0, 59.0),
        "u_tap1/chain_in_valid": ("input", 300.0, 80.0)}


def main():
    folder, variant = sys.argv[1], (sys.argv[2] if len(sys.argv) > 2 else "")
    os.makedirs(folder, exist_ok=True)
    for corner in ("ss", "ff"):
        for mode in ("func", "shift"):
            for tag, run in (("flat", "flat"), ("views", "views")):
                lines = [f"view_accuracy {run} {corner} {mode}", "sdc none", "mean core_clk 540.0"]
                for pin, (direction, setup, hold) in PINS.items():
                    if tag == "views":
                        setup -= 0.5
                        hold -= 0.5
                        if variant == "kinder" and pin.startswith("u_tap0") and (corner, mode) == ("ss", "func"):
                            setup += 3.5
                        if variant == "harsher" and pin.startswith("u_tap0") and (corner, mode) == ("ss", "func"):
                            setup -= 6.5
                    lines.append(f"pin {pin} {direction} {setup:.2f} {hold:.2f}")
                if not (variant == "cut" and tag == "flat" and (corner, mode) == ("ff", "shift")):
                    lines.append("end")
                with open(os.path.join(folder, f"{tag}_{corner}_{mode}.txt"), "w") as handle:
                    handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
