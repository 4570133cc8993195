#!/usr/bin/env python3
"""Mean clock arrival at each group of sinks, from flat timing's reports.

    python3 scripts/mean_arrival.py build/signoff/flat/flat_func_ss.rpt ...

For each report, each clock and each sink group (the top's own registers and
SRAM, each partition instance), prints the mean of the sinks' arrivals taken
midway between early and late with derates, as the SDCs' at_mean_arrival
measures it, and the same without derates. A report with no sink lines, or a
sink line that cannot be read, stops the script with an error.
"""
import re
import sys
from collections import defaultdict

SINK = re.compile(r"^sink (\S+) (\S+) late (\S+) early (\S+) late_nominal (\S+) early_nominal (\S+) pin (\S+)$")


def main():
    if len(sys.argv) < 2:
        sys.exit("mean_arrival: name one or more flat timing reports")
    print(f"{'report':28} {'group':8} {'clock':9} {'sinks':>6} {'mean ps':>8} {'nominal ps':>10}")
    for path in sys.argv[1:]:
        groups = defaultdict(list)
        with open(path) as report:
            for line in report:
                if not line.startswith("sink "):
                    continue
                found = SINK.match(line.strip())
                if not found:
                    sys.exit(f"mean_arrival: unread sink line in {path}: {line.strip()}")
                group, clock, late, early, late_nom, early_nom, _ = found.groups()
                groups[(group, clock)].append(
                    ((float(late) + float(early)) / 2, (float(late_nom) + float(early_nom)) / 2))
        if not groups:
            sys.exit(f"mean_arrival: no sink lines in {path}")
        name = path.rsplit("/", 1)[-1]
        for (group, clock), values in sorted(groups.items()):
            mean = sum(v[0] for v in values) / len(values)
            nominal = sum(v[1] for v in values) / len(values)
            print(f"{name:28} {group:8} {clock:9} {len(values):6d} {mean:8.1f} {nominal:10.1f}")


if __name__ == "__main__":
    main()
