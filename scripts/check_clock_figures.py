#!/usr/bin/env python3
"""Clock targets and flat slack of fbc_top from the reports of flat_timing.tcl."""

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
PARTITIONS = ("u_comb", "u_tap0", "u_tap1", "u_tap2", "u_tap3")
GROUPS = ("top",) + PARTITIONS
BUDGET_CLOCK = "core_clk"

# Design plan, section Clock plan
MAX_INSERTION_PS = 595.0
MAX_SKEW_PS = 100.0

# Integration notes, section Clock latency budgets: windows of nominal clock
# arrival in ps at each corner, the earliest early arrival at the low end and
# the latest late arrival at the high end. The top owns the arrival at each
# partition's clock pin and the partition the time from pin to sinks. Every
# sink window is the skew target wide, and each pin window plus its tree
# window fits inside it, so that budgets met give a skew within target.
SINK_WINDOWS = {"ss": (425.0, 525.0), "ff": (230.0, 330.0)}
PIN_WINDOWS = {"fbc_tap": {"ss": (178.0, 222.0), "ff": (100.0, 140.0)},
               "fbc_comb": {"ss": (288.0, 332.0), "ff": (175.0, 215.0)}}
TREE_WINDOWS = {"fbc_tap": {"ss": (247.0, 303.0), "ff": (130.0, 190.0)},
                "fbc_comb": {"ss": (137.0, 193.0), "ff": (55.0, 115.0)}}


def budget_faults():
    """Windows that would not guarantee the skew target when met."""
    faults = []
    for corner, (low, high) in SINK_WINDOWS.items():
        if high - low > MAX_SKEW_PS:
            faults.append(f"{corner} sink window {low:.0f} to {high:.0f} ps is wider than {MAX_SKEW_PS:.0f} ps")
        for cell in PIN_WINDOWS:
            pin, tree = PIN_WINDOWS[cell][corner], TREE_WINDOWS[cell][corner]
            if pin[0] + tree[0] < low or pin[1] + tree[1] > high:
                faults.append(f"{corner} {cell}: pin {pin[0]:.0f} to {pin[1]:.0f} ps and tree {tree[0]:.0f} to "
                              f"{tree[1]:.0f} ps reach outside the sink window {low:.0f} to {high:.0f} ps")
    return faults


NUMBER = r"(-?\d+(?:\.\d+)?|none)"
ARRIVAL = re.compile(r"^(entry|sink) (\S+) (\S+) late " + NUMBER + " early " + NUMBER
                     + " late_nominal " + NUMBER + " early_nominal " + NUMBER + r" pin (\S+)$")
SINGLE_KEYS = ("mode", "corner", "sdc", "setup_slack_ps", "hold_slack_ps",
               "unannotated_drivers", "partially_annotated_drivers", "black_boxes")


def number(text):
    return None if text == "none" else float(text)


class Report:
    """One report as read, with the problems that kept it from being read whole."""

    def __init__(self, path):
        self.path = path
        self.label = path
        self.problems = []
        self.values = {}
        self.netlists = {}
        self.parasitics = {}
        self.paths = {}
        self.pins = {}
        self.arrivals = {"entry": {}, "sink": {}}
        self.counts = {"entry": {}, "sink": {}}
        self.loaded_unannotated = []
        self.black_boxes = []
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.problems.append(f"report missing ({error.strerror})")
            return
        self.parse(lines)

    def parse(self, lines):
        if not lines or lines[0] != "flat_timing fbc_top":
            self.problems.append("first line is not 'flat_timing fbc_top'")
            return
        section = None
        expected = 0
        path_check = None
        ended = False
        for line_number, line in enumerate(lines[1:], start=2):
            if ended:
                self.problems.append(f"line {line_number}: text after 'end'")
                break
            if path_check is not None:
                if line == f"path {path_check} end":
                    path_check = None
                elif line.startswith("|"):
                    self.paths[path_check].append(line[2:])
                else:
                    self.problems.append(f"line {line_number}: unreadable inside the {path_check} path: {line!r}")
                continue
            if section is not None and expected > 0:
                match = ARRIVAL.match(line)
                if not match or match.group(1) != section[0] or match.group(2) != section[1]:
                    self.problems.append(f"line {line_number}: expected an {section[0]} line of {section[1]}: {line!r}")
                    return
                kind, group, clock = match.group(1, 2, 3)
                values = tuple(number(text) for text in match.group(4, 5, 6, 7))
                self.arrivals[kind].setdefault(group, []).append((clock, values, match.group(8)))
                expected -= 1
                continue
            section = None
            words = line.split()
            if not words:
                self.problems.append(f"line {line_number}: empty line")
                continue
            key = words[0]
            if key in ("mode", "corner", "sdc") and len(words) == 2:
                self.set_single(key, words[1], line_number)
            elif key in ("setup_slack_ps", "hold_slack_ps") and len(words) == 2 and re.fullmatch(NUMBER, words[1]):
                self.set_single(key, number(words[1]), line_number)
            elif key == "partially_annotated_drivers" and len(words) == 2 and (words[1].isdigit() or words[1] == "none"):
                self.set_single(key, words[1], line_number)
            elif (key == "unannotated_drivers" and len(words) == 4 and words[2] == "loaded"
                  and words[1].isdigit() and words[3].isdigit()):
                self.set_single(key, (int(words[1]), int(words[3])), line_number)
            elif key == "unannotated_loaded" and len(words) == 2:
                self.loaded_unannotated.append(words[1])
            elif key == "black_boxes" and len(words) == 2 and words[1].isdigit():
                self.set_single(key, int(words[1]), line_number)
            elif key == "black_box" and len(words) == 2:
                self.black_boxes.append(words[1])
            elif key == "library" and len(words) == 2:
                self.values.setdefault("libraries", []).append(words[1])
            elif key == "netlist" and len(words) == 3:
                self.netlists[words[1]] = words[2]
            elif key == "parasitics" and len(words) == 3:
                self.parasitics[words[1]] = words[2]
            elif key == "path" and len(words) == 3 and words[1] in ("setup", "hold") and words[2] == "begin":
                path_check = words[1]
                self.paths[path_check] = []
            elif key == "clock_pin" and len(words) == 6 and words[4] == "entries" and words[5].isdigit():
                self.pins[words[1]] = (words[2], words[3])
                section, expected = ("entry", words[1]), int(words[5])
                self.counts["entry"][words[1]] = expected
            elif key == "sinks" and len(words) == 3 and words[2].isdigit():
                section, expected = ("sink", words[1]), int(words[2])
                self.counts["sink"][words[1]] = expected
            elif line == "end":
                ended = True
            else:
                self.problems.append(f"line {line_number}: unreadable: {line!r}")
        if path_check is not None:
            self.problems.append(f"the {path_check} path has no end line")
        if section is not None and expected > 0:
            self.problems.append(f"{section[1]} ends {expected} {section[0]} lines short")
        if not ended:
            self.problems.append("no 'end' line, so the report is cut short")
        self.check_complete()

    def set_single(self, key, value, line_number):
        if key in self.values:
            self.problems.append(f"line {line_number}: {key} given twice")
        self.values[key] = value

    def check_complete(self):
        for key in SINGLE_KEYS:
            if key not in self.values:
                self.problems.append(f"no {key} line")
        if not self.values.get("libraries"):
            self.problems.append("no library lines")
        for level in ("top", "fbc_tap", "fbc_comb"):
            if level not in self.netlists:
                self.problems.append(f"no netlist line for {level}")
        for check in ("setup", "hold"):
            if not any("slack" in line for line in self.paths.get(check, [])):
                self.problems.append(f"no worst {check} path")
        for instance in PARTITIONS:
            if instance not in self.parasitics:
                self.problems.append(f"no parasitics line for {instance}")
            if instance not in self.pins:
                self.problems.append(f"no clock_pin section for {instance}")
            elif not self.counts["entry"].get(instance):
                self.problems.append(f"no entry arrival for the clock pin of {instance}")
        if "top" not in self.parasitics:
            self.problems.append("no parasitics line for top")
        for group in GROUPS:
            if not self.counts["sink"].get(group):
                self.problems.append(f"no sinks section, or an empty one, for {group}")
        if self.values.get("mode") not in MODES or self.values.get("corner") not in CORNERS:
            self.problems.append("mode or corner missing or unknown")
        else:
            self.label = f"{self.values['mode']} {self.values['corner']}"


def spread(rows, index_late, index_early):
    """Latest and earliest of the rows' late and early values, with their pins."""
    late = max(rows, key=lambda row: row[1][index_late])
    early = min(rows, key=lambda row: row[1][index_early])
    return late[1][index_late], late[2], early[1][index_early], early[2]


def within(low, high, window):
    return window[0] <= low and high <= window[1]


def judge(report, misses, table):
    """Slack at every corner, clock figures at SS. Appends miss lines and table rows."""
    label = report.label
    slacks = {}
    for check in ("setup", "hold"):
        value = report.values[f"{check}_slack_ps"]
        slacks[check] = value
        if value is None:
            misses.append(f"{label}: no flat {check} slack")
        elif value < 0:
            misses.append(f"{label}: flat {check} slack {value:.1f} ps is negative")

    if report.values["black_boxes"]:
        first = report.black_boxes[0] if report.black_boxes else "not listed"
        misses.append(f"{label}: {report.values['black_boxes']} connected instances without a Liberty view, first {first}")
    for level, spef in sorted(report.parasitics.items()):
        if spef == "none":
            misses.append(f"{label}: no parasitics read for {level}")
    if all(spef != "none" for spef in report.parasitics.values()):
        loaded = report.values["unannotated_drivers"][1]
        partial = report.values["partially_annotated_drivers"]
        if loaded:
            misses.append(f"{label}: {loaded} loaded drivers without parasitics, first "
                          + (report.loaded_unannotated[0] if report.loaded_unannotated else "not listed"))
        if partial != "0":
            misses.append(f"{label}: {partial} drivers only partly annotated")

    figures = {"label": label, "setup": slacks["setup"], "hold": slacks["hold"], "clocks": {}, "budgets": []}
    table.append(figures)
    corner = report.values["corner"]

    # Every sink needs all four arrivals
    by_clock = {}
    clean_entries = {}
    for kind, place in (("sink", "sinks"), ("entry", "pins inside its clock pin")):
        for group, rows in sorted(report.arrivals[kind].items()):
            unclocked = [pin for clock, values, pin in rows if clock == "none" or None in values]
            if unclocked:
                misses.append(f"{label}: {len(unclocked)} of {len(rows)} {place} of {group} have no clock arrival, "
                              f"first {unclocked[0]}")
            for clock, values, pin in rows:
                if clock == "none" or None in values:
                    continue
                if kind == "sink":
                    by_clock.setdefault(clock, []).append((group, values, pin))
                elif clock == BUDGET_CLOCK:
                    clean_entries.setdefault(group, []).append((group, values, pin))

    # Insertion delay on derated late arrivals at SS, skew on nominal arrivals
    for clock, rows in sorted(by_clock.items()):
        latest = max(rows, key=lambda row: row[1][0])
        late_nominal, late_pin, early_nominal, early_pin = spread(rows, 2, 3)
        skew = late_nominal - early_nominal
        figures["clocks"][clock] = (latest[1][0], skew)
        over = sum(1 for entry in rows if entry[1][0] > MAX_INSERTION_PS)
        if corner == "ss" and over:
            misses.append(f"{label}: {clock} insertion delay {latest[1][0]:.1f} ps at {latest[2]}, "
                          f"above {MAX_INSERTION_PS:.0f} ps ({over} of {len(rows)} sinks over)")
        if skew > MAX_SKEW_PS:
            misses.append(f"{label}: {clock} skew {skew:.1f} ps between {late_pin} ({late_nominal:.1f}) "
                          f"and {early_pin} ({early_nominal:.1f}), above {MAX_SKEW_PS:.0f} ps")

    # Latency budgets of the five instances and the top's own sinks
    budget_rows = {}
    for group, values, pin in by_clock.get(BUDGET_CLOCK, []):
        budget_rows.setdefault(group, []).append((group, values, pin))
    for instance in PARTITIONS:
        cell = report.pins.get(instance, ("?", ""))[0]
        if cell not in PIN_WINDOWS:
            misses.append(f"{label}: {instance} is a {cell}, which has no latency budget")
            continue
        pin_window, tree_window = PIN_WINDOWS[cell][corner], TREE_WINDOWS[cell][corner]
        entries = clean_entries.get(instance)
        sinks = budget_rows.get(instance)
        if not entries or not sinks:
            misses.append(f"{label}: {instance} has no {BUDGET_CLOCK} arrival at its clock pin or its sinks")
            continue
        pin_late, _, pin_early, _ = spread(entries, 2, 3)
        sink_late, late_pin, sink_early, early_pin = spread(sinks, 2, 3)
        tree_high = sink_late - pin_late
        tree_low = sink_early - pin_early
        figures["budgets"].append((instance, (pin_early, pin_late), pin_window, (tree_low, tree_high), tree_window))
        if not within(pin_early, pin_late, pin_window):
            misses.append(f"{label}: {instance} clock pin arrival {pin_early:.1f} to {pin_late:.1f} ps, "
                          f"outside {pin_window[0]:.0f} to {pin_window[1]:.0f} ps")
        if not within(tree_low, tree_high, tree_window):
            misses.append(f"{label}: {instance} pin to sinks {tree_low:.1f} to {tree_high:.1f} ps, outside "
                          f"{tree_window[0]:.0f} to {tree_window[1]:.0f} ps (earliest {early_pin}, latest {late_pin})")
    top_sinks = budget_rows.get("top")
    sink_window = SINK_WINDOWS[corner]
    if not top_sinks:
        misses.append(f"{label}: no {BUDGET_CLOCK} sink at the top")
    else:
        sink_late, late_pin, sink_early, early_pin = spread(top_sinks, 2, 3)
        figures["budgets"].append(("top", None, None, (sink_early, sink_late), sink_window))
        if not within(sink_early, sink_late, sink_window):
            misses.append(f"{label}: top sinks at {sink_early:.1f} to {sink_late:.1f} ps, outside "
                          f"{sink_window[0]:.0f} to {sink_window[1]:.0f} ps "
                          f"(earliest {early_pin}, latest {late_pin})")


def show(value):
    return "-" if value is None else f"{value:.1f}"


def print_table(table):
    order = {(mode, corner): index for index, (mode, corner) in
             enumerate((mode, corner) for mode in MODES for corner in CORNERS)}
    table.sort(key=lambda row: order.get(tuple(row["label"].split()), len(order)))
    print(f"{'report':<10} {'setup ps':>10} {'hold ps':>10}  {'clock':<9} {'insertion ps':>12} {'skew ps':>9}")
    for row in table:
        clocks = sorted(row["clocks"].items()) or [("-", (None, None))]
        for index, (clock, (insertion, skew)) in enumerate(clocks):
            head = (f"{row['label']:<10} {show(row['setup']):>10} {show(row['hold']):>10}" if index == 0
                    else " " * 32)
            print(f"{head}  {clock:<9} {show(insertion):>12} {show(skew):>9}")
    for row in table:
        if not row["budgets"]:
            continue
        print()
        print(f"{row['label']:<10} {'clock pin ps':>16} {'budget':>9} {'pin to sinks ps':>16} {'budget':>9}")
        for instance, pin, pin_budget, tree, tree_budget in row["budgets"]:
            pin_text = "-" if pin is None else f"{pin[0]:.1f}..{pin[1]:.1f}"
            pin_target = "-" if pin_budget is None else f"{pin_budget[0]:.0f}..{pin_budget[1]:.0f}"
            tree_text = f"{tree[0]:.1f}..{tree[1]:.1f}"
            tree_target = f"{tree_budget[0]:.0f}..{tree_budget[1]:.0f}"
            print(f"{instance:<10} {pin_text:>16} {pin_target:>9} {tree_text:>16} {tree_target:>9}")
    if any(row["budgets"] for row in table):
        print("Nominal arrivals, earliest early to latest late. The top's own sinks count from the core_clk port.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", help="reports of flat_timing.tcl, one for each mode at SS and FF")
    arguments = parser.parse_args()

    misses = budget_faults()
    table = []
    seen = {}
    for path in arguments.reports:
        report = Report(path)
        for problem in report.problems:
            misses.append(f"{report.label}: {problem}")
        key = (report.values.get("mode"), report.values.get("corner"))
        if report.problems:
            seen.setdefault(key, path)
            continue
        if key in seen:
            misses.append(f"{report.label}: given twice ({seen[key]} and {path})")
            continue
        seen[key] = path
        judge(report, misses, table)
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in seen:
                misses.append(f"{mode} {corner}: report missing")

    print_table(table)
    print()
    for miss in misses:
        print(f"miss  {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"clock_figures: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"miss  checker stopped: {error!r}")
        print("clock_figures: FAIL")
        sys.exit(1)
