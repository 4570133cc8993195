#!/usr/bin/env python3
"""Write a partition's SPEF with each coupling capacitor grounded on its own net.

    python3 scripts/ground_coupling.py SOURCE.spef OUT.spef

A flat session reads each partition's SPEF into its instance (read_spef
-path). OpenSTA then loses most of the coupling capacitance of the
partition's port nets: u_tap1's chain_out_fast_q[27] holds 20.67 fF on its
own (4.14 fF to ground, 16.53 fF coupling) and 9.21 fF in a flat session
(record *Timing views*, Partition parasitics in a flat session). Read on
its own, OpenSTA grounds every coupling capacitor of a net's section on that
net's node. This script does the same in the file, so that a flat session
sees each partition net as the partition's own sessions do; a standalone
session reading the output times the level exactly as on the source.

In a net's *CAP section a line of four fields is a coupling capacitor, and
exactly one of its two nodes belongs to the net: a node of the net's own
index (*INDEX:N), or a pin that the net's *CONN section lists. The line
becomes a ground capacitor on that node. A line where neither or both nodes
belong to the net stops the script, as does a file with no *D_NET.
"""

import os
import sys


class Failure(Exception):
    pass


def ground(source, target):
    nets = 0
    grounded = 0
    net = None
    pins = set()
    section = None
    with open(source) as inp, open(target + ".partial", "w") as out:
        for number, line in enumerate(inp, 1):
            words = line.split()
            if words and words[0] == "*D_NET":
                net, pins, section = words[1], set(), None
                nets += 1
            elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
                if section == "*END":
                    net = None
            elif net is not None and section == "*CONN" and len(words) >= 2 and words[0] in ("*P", "*I"):
                pins.add(words[1])
            elif net is not None and section == "*CAP" and len(words) == 4:
                own = [node for node in words[1:3] if node.split(":")[0] == net or node in pins]
                if len(own) != 1:
                    raise Failure(f"{source}:{number}: coupling capacitor with {len(own)} nodes of net {net}")
                line = f"{words[0]} {own[0]} {words[3]}\n"
                grounded += 1
            out.write(line)
    if not nets:
        raise Failure(f"{source}: no *D_NET")
    os.replace(target + ".partial", target)
    return nets, grounded


def main():
    if len(sys.argv) != 3:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    try:
        nets, grounded = ground(sys.argv[1], sys.argv[2])
    except (Failure, OSError) as error:
        if os.path.exists(sys.argv[2] + ".partial"):
            os.remove(sys.argv[2] + ".partial")
        print(f"ground_coupling: {error}", file=sys.stderr)
        return 1
    print(f"ground_coupling: {nets} nets, {grounded} coupling capacitors grounded, {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
