#!/usr/bin/env python3
"""Copy the extracted nets of a level's output ports with a load at each port.

    port_load_spef.py SPEF LOAD_FF OUT PORT...

OpenSTA leaves an output port's set_load out of a net that carries extracted
parasitics, so a characterizer that loads the port with set_load sees no
change in delay. This writes a SPEF with the header, name map and ports of
SPEF and, for each output PORT, its net with LOAD_FF added to the port's own
node (and to the net's total). Read after the full SPEF, it replaces those
nets' parasitics; the load then sits at the port, inside the net's RC.
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: port_load_spef.py SPEF LOAD_FF OUT PORT...")
    source, load, out, ports = sys.argv[1], float(sys.argv[2]), sys.argv[3], set(sys.argv[4:])
    head = []
    nets = {}
    unit = None
    mapped = {}
    current = None
    in_nets = False
    with open(source) as handle:
        for line in handle:
            in_nets = in_nets or line.startswith("*D_NET")
            if not in_nets:
                head.append(line)
                match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF|NF)\s*$", line)
                if match:
                    scale = {"PF": 1e-3, "FF": 1.0, "NF": 1e-6}[match.group(2)]
                    unit = scale / float(match.group(1))
                match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    mapped[match.group(1)] = match.group(2)
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                name = mapped.get(words[1], words[1])
                current = [] if name in ports else None
                if current is not None:
                    nets[name] = current
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    current = None
    if unit is None:
        sys.exit(f"port_load_spef: {source} has no *C_UNIT line")
    missing = sorted(ports - set(nets))
    if missing:
        sys.exit(f"port_load_spef: {source} has no net for {', '.join(missing[:5])}")
    added = load * unit
    with open(out, "w") as handle:
        handle.writelines(head)
        for name in sorted(nets):
            lines = nets[name]
            words = lines[0].split()
            lines[0] = f"{words[0]} {words[1]} {float(words[2]) + added:g}\n"
            section = None
            done = False
            for index, line in enumerate(lines):
                if line.startswith("*"):
                    section = line.split()[0]
                    continue
                words = line.split()
                # A grounded capacitance on the port's own node
                if section == "*CAP" and len(words) == 3 and words[1] == name:
                    lines[index] = f"{words[0]} {words[1]} {float(words[2]) + added:g}\n"
                    done = True
                    break
            if not done:
                sys.exit(f"port_load_spef: the net of {name} has no capacitance on the port's node")
            handle.writelines(lines)


if __name__ == "__main__":
    main()
