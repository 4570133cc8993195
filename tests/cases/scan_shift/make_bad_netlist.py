#!/usr/bin/env python3
"""Break one scan chain of a stitched netlist.

skip: the SI pin of a flop in the middle of the first chain is moved to its
predecessor's SI net, so the chain loses one flop and its polarity.
invert: an inverter is put in front of that SI pin, so the length holds and
the polarity is wrong.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("skip", "invert"))
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    options = parser.parse_args()

    flops = []
    with open(options.chains) as handle:
        for line in handle:
            if line.startswith("chain") and flops:
                break
            if line[:1].isspace() and line.strip():
                flops.append(line.strip().replace("\\", ""))
    if len(flops) < 3:
        sys.exit(f"make_bad_netlist: the first chain of {options.chains} is too short")
    middle = len(flops) // 2
    victim, before = flops[middle], flops[middle - 1]

    with open(options.netlist) as handle:
        text = handle.read()

    def si_pin(name):
        instance = re.compile(r"\s" + re.escape("\\" + name if not re.match(r"^\w+$", name) else name)
                              + r"\s+\((.*?)\);", re.S)
        found = instance.search(text)
        if not found:
            sys.exit(f"make_bad_netlist: no instance {name} in {options.netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", found.group(1))
        if not pin:
            sys.exit(f"make_bad_netlist: {name} has no SI connection")
        return found.start(1) + pin.start(1), found.start(1) + pin.end(1)

    start, end = si_pin(victim)
    if options.mode == "skip":
        low, high = si_pin(before)
        text = text[:start] + text[low:high] + text[end:]
        print(f"make_bad_netlist: SI of {victim} moved to the SI net of {before}")
    else:
        net = text[start:end]
        text = text[:start] + "scan_case_inverted" + text[end:]
        wires = text.index("\n wire ") + 1
        text = text[:wires] + " wire scan_case_inverted;\n" + text[wires:]
        tail = text.rindex("endmodule")
        text = (text[:tail] + f" INVx1_ASAP7_75t_L scan_case_inverter (.A({net}), .Y(scan_case_inverted));\n"
                + text[tail:])
        print(f"make_bad_netlist: inverter in front of SI of {victim}")
    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
