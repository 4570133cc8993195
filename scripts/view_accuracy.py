#!/usr/bin/env python3
"""Accuracy of the release 1.2 timing views against flat timing.

Partitions: the slack at every partition pin of fbc_top, as the top times it
on the partitions' views and as flat timing does (the worst path through the
pin), in setup and hold, at SS and FF, in func and shift. The rule holds on
the worst COUNT pins of either run for each check, corner and mode: the
view's slack within 5 ps of flat and never more than 1 ps kinder. The old
views (release 1.1's) are timed the same way, for the table only.

Top: the slack at every port of fbc_top, timed flat and on the top's own
view in a wrapper, both in the view's frame (scripts/view_accuracy.tcl), with
the same rule on the worst COUNT ports of either run.

A pin outside the rule fails the check unless the record lists it
(--listed: lines 'check corner mode pin limit_ps cause', patterns for the
first four, the pin as 'partitions:DIRECTION:INSTANCE/PIN' or
'top:DIRECTION:PORT', and the largest difference from flat that the cause
explains, with its sign: a positive limit covers a view kinder than flat
by up to that much, a negative one a view more pessimistic by up to that
much); a listed miss is shown with its figure and cause. Every session's
report must be complete.
"""

import argparse
import concurrent.futures
import fnmatch
import os
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(PROJECT, "scripts", "view_accuracy.tcl")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
PESSIMISM_PS = 5.0
KINDER_PS = 1.0
SESSION_SECONDS = 5400


class Failure(Exception):
    pass


def run_session(out, run, corner, mode, env_extra, tag=None):
    tag = tag or run
    report = os.path.join(out, f"{tag}_{corner}_{mode}.txt")
    log = os.path.join(out, f"{tag}_{corner}_{mode}.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, ACC_RUN=run, ACC_CORNER=corner, ACC_MODE=mode, ACC_REPORT=report, **env_extra)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], cwd=PROJECT, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except FileNotFoundError:
            raise Failure("sta is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{tag} session at {corner} {mode} ran past {SESSION_SECONDS} s")
    if status != 0 or not os.path.exists(report):
        lines = open(log).read().splitlines()
        causes = [line for line in lines if line.startswith(("view_accuracy:", "Error"))] or lines[-3:]
        raise Failure(f"{tag} session at {corner} {mode} stopped with status {status} ({log}): "
                      + " | ".join(causes[-3:]))
    return report


def read_report(path, run):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:2] != ["view_accuracy", run] or lines[-1] != "end":
        raise Failure(f"{path}: not a complete {run} report")
    pins, means = {}, {}
    for count, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if words[0] in ("sdc", "library"):
            continue
        if words[0] == "mean" and len(words) == 3:
            means[words[1]] = float(words[2])
        elif words[0] == "pin" and len(words) == 5:
            values = []
            for word in words[3:]:
                try:
                    values.append(None if word == "none" else float(word))
                except ValueError:
                    raise Failure(f"{path}:{count}: '{word}' is no number")
            pins[words[1]] = {"direction": words[2], "setup": values[0], "hold": values[1]}
        else:
            raise Failure(f"{path}:{count}: unread line '{line[:60]}'")
    if not pins:
        raise Failure(f"{path}: no pin lines")
    return pins, means


def wrapper(view, path):
    """A netlist with the top's view as one instance, every port wired out."""
    ports = []
    bus = None
    for line in open(view):
        stripped = line.strip()
        if stripped.startswith('bus ("'):
            bus = [stripped.split('"')[1], None, []]
        elif stripped.startswith('pin ("'):
            name = stripped.split('"')[1]
            if bus is None:
                ports.append([name, None, None])
            else:
                bus[2].append(int(name[name.rindex("[") + 1:-1]))
        elif stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
            if bus is not None and bus[1] is None:
                bus[1] = direction
            elif bus is None and ports and ports[-1][1] is None:
                ports[-1][1] = direction
        elif stripped.startswith("bus_type") or not stripped:
            continue
        elif stripped == "}" and bus is not None and line.startswith("    }"):
            ports.append([bus[0], bus[1], (max(bus[2]), min(bus[2]))])
            bus = None
    if not ports:
        raise Failure(f"{view}: no ports read")
    declarations = []
    for name, direction, width in ports:
        if direction not in ("input", "output"):
            raise Failure(f"{view}: port {name} has direction {direction}")
        range_text = f" [{width[0]}:{width[1]}]" if width else ""
        declarations.append(f"  {direction}{range_text} {name};")
    with open(path, "w") as handle:
        handle.write("// The top's view wired out, for scripts/view_accuracy.tcl; written by scripts/view_accuracy.py\n")
        handle.write(f"module fbc_top_wrapper ({', '.join(name for name, _, _ in ports)});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write("  fbc_top u_top (" + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");\n")
        handle.write("endmodule\n")


def read_listed(path):
    """Listed misses: 'check corner mode pin limit_ps cause', the first four
    as patterns (fnmatch), the limit the largest difference (view minus flat)
    that the cause explains, on its own side of zero."""
    listed = []
    if not path:
        return listed
    for count, line in enumerate(open(path), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 5)
        try:
            limit = float(words[4])
            if limit == 0:
                raise ValueError
        except (IndexError, ValueError):
            raise Failure(f"{path}:{count}: not 'check corner mode pin limit_ps cause'")
        if len(words) != 6:
            raise Failure(f"{path}:{count}: not 'check corner mode pin limit_ps cause'")
        listed.append((words[0], words[1], words[2], words[3], limit, words[5].strip(), f"{path}:{count}"))
    return listed


def listed_cause(listed, label, check, corner, mode, pin, direction, difference):
    """The cause of the first listed entry that covers this miss, or None."""
    if difference is None:
        return None
    for pattern_check, pattern_corner, pattern_mode, pattern_pin, limit, cause, where in listed:
        if (fnmatch.fnmatchcase(check, pattern_check) and fnmatch.fnmatchcase(corner, pattern_corner)
                and fnmatch.fnmatchcase(mode, pattern_mode)
                and fnmatch.fnmatchcase(f"{label}:{direction}:{pin}", pattern_pin)
                and (0 < difference <= limit if limit > 0 else limit <= difference < 0)):
            return f"{cause} ({where})"
    return None


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


def compare(label, tested, flat, old, count, listed):
    """Rows for the worst pins of either run, and the pins outside the rule."""
    rows, misses, summary = [], [], []
    for corner in CORNERS:
        for mode in MODES:
            view_pins, flat_pins = tested[(corner, mode)], flat[(corner, mode)]
            old_pins = old.get((corner, mode)) if old else None
            if set(view_pins) != set(flat_pins):
                raise Failure(f"{label} {corner} {mode}: the two runs list different pins")
            for check in CHECKS:
                both = [pin for pin in view_pins if view_pins[pin][check] is not None or flat_pins[pin][check] is not None]
                worst = set()
                for pins in (view_pins, flat_pins):
                    timed = [pin for pin in both if pins[pin][check] is not None]
                    worst.update(sorted(timed, key=lambda pin: pins[pin][check])[:count])
                outside_all = 0
                kinder_all = 0.0
                harsher_all = 0.0
                for pin in both:
                    view, reference = view_pins[pin][check], flat_pins[pin][check]
                    if view is None or reference is None:
                        continue
                    difference = view - reference
                    kinder_all = max(kinder_all, difference)
                    harsher_all = min(harsher_all, difference)
                    if difference > KINDER_PS or difference < -PESSIMISM_PS:
                        outside_all += 1
                summary.append(f"{label} {check} {corner} {mode}: {len(both)} pins timed, view minus flat from "
                               f"{harsher_all:+.1f} to {kinder_all:+.1f} ps, {outside_all} outside the rule "
                               f"(on the worst {count} of either run: see the table)")
                for pin in sorted(worst, key=lambda pin: min(value for value in (view_pins[pin][check],
                                  flat_pins[pin][check]) if value is not None)):
                    view, reference = view_pins[pin][check], flat_pins[pin][check]
                    row = {"check": check, "corner": corner, "mode": mode, "pin": pin, "view": view, "flat": reference}
                    if view is None or reference is None:
                        row["difference"] = None
                        row["flag"] = "path in one run only"
                    else:
                        row["difference"] = view - reference
                        inside = -PESSIMISM_PS <= row["difference"] <= KINDER_PS
                        row["flag"] = "" if inside else "outside"
                    if old_pins is not None:
                        row["old"] = old_pins.get(pin, {}).get(check)
                        row["old_difference"] = (None if row["old"] is None or reference is None
                                                 else row["old"] - reference)
                    if row["flag"]:
                        cause = listed_cause(listed, label, check, corner, mode, pin, view_pins[pin]["direction"],
                                             row["difference"])
                        if cause:
                            row["flag"] = "listed miss"
                            misses.append(f"listed miss: {label} {check} {corner} {mode} {pin}: view {fmt(view)}, "
                                          f"flat {fmt(reference)} ps; {cause}")
                        else:
                            misses.append(f"miss: {label} {check} {corner} {mode} {pin}: view {fmt(view)}, "
                                          f"flat {fmt(reference)} ps")
                    rows.append(row)
    return rows, misses, summary


def table(rows, with_old):
    heads = ["check", "corner", "mode", "pin", "view ps", "flat ps", "view-flat"]
    if with_old:
        heads += ["old ps", "old-flat"]
    heads.append("rule")
    body = []
    for row in rows:
        line = [row["check"], row["corner"], row["mode"], row["pin"], fmt(row["view"]), fmt(row["flat"]),
                fmt(row["difference"])]
        if with_old:
            line += [fmt(row.get("old")), fmt(row.get("old_difference"))]
        line.append(row["flag"] or "inside")
        body.append(line)
    widths = [max(len(line[i]) for line in [heads] + body) for i in range(len(heads))]
    numeric = set(range(4, len(heads) - 1))
    lines = ["  ".join(text.rjust(widths[i]) if i in numeric else text.ljust(widths[i])
                       for i, text in enumerate(line)).rstrip() for line in [heads] + body]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="the top's results folder (6_final.v, 6_final.spef)")
    parser.add_argument("--tap", required=True, help="the tap's results folder")
    parser.add_argument("--comb", required=True, help="the combiner's results folder")
    parser.add_argument("--views", required=True, help="the new partition views, '{level}' and '{corner}' in the path")
    parser.add_argument("--old-views", help="the old partition views, for the table only: '{level}', '{role}' (slow, "
                        "fast) and '{old_variant}' (their results folder) in the path")
    parser.add_argument("--top-view", help="the top's new view, '{mode}' and '{corner}' in the path")
    parser.add_argument("--listed", help="the record's listed misses")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tabulate", metavar="FOLDER", help="compare the session reports in FOLDER instead of timing")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    def folder(path, name):
        return os.path.join(os.path.abspath(path), name)

    top = {"ACC_TOP_NETLIST": folder(args.top, "6_final.v"), "ACC_TOP_SPEF": folder(args.top, "6_final.spef")}
    flat = dict(top, ACC_TAP_NETLIST=folder(args.tap, "6_final.v"), ACC_TAP_SPEF=folder(args.tap, "6_final.spef"),
                ACC_COMB_NETLIST=folder(args.comb, "6_final.v"), ACC_COMB_SPEF=folder(args.comb, "6_final.spef"))

    # Placeholders of a view's path: level, corner (ss, ff), role (the
    # flow's slow or fast) and old_variant (the results folder of the views
    # that release 1.1's top read)
    def view_path(pattern, level, corner):
        return os.path.abspath(pattern.format(level=level, corner=corner, role={"ss": "slow", "ff": "fast"}[corner],
                                              old_variant={"fbc_tap": "base", "fbc_comb": "eco1_db"}[level]))

    def views(pattern, corner):
        return dict(top, ACC_TAP_VIEW=view_path(pattern, "fbc_tap", corner),
                    ACC_COMB_VIEW=view_path(pattern, "fbc_comb", corner))

    try:
        listed = read_listed(args.listed)
        # Flat runs first: the runs on views take their mean clock arrivals
        first = []
        for corner in CORNERS:
            for mode in MODES:
                first.append(("flat", corner, mode, flat, "flat"))
                if args.top_view:
                    first.append(("topflat", corner, mode, flat, "topflat"))
        reports = {}
        if args.tabulate:
            for run, tag in (("flat", "flat"), ("views", "views"), ("views", "old"), ("topflat", "topflat"),
                             ("topview", "topview")):
                if (tag == "old" and not args.old_views) or (tag.startswith("top") and not args.top_view):
                    continue
                for corner in CORNERS:
                    for mode in MODES:
                        reports[(tag, corner, mode)] = os.path.join(args.tabulate, f"{tag}_{corner}_{mode}.txt")
        else:
            with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
                jobs = {pool.submit(run_session, out, run, corner, mode, env, tag): (tag, corner, mode)
                        for run, corner, mode, env, tag in first}
                for job in concurrent.futures.as_completed(jobs):
                    reports[jobs[job]] = job.result()
                later = []
                for corner in CORNERS:
                    for mode in MODES:
                        means = {"ACC_MEANS": reports[("flat", corner, mode)]}
                        later.append(("views", corner, mode, dict(views(args.views, corner), **means), "views"))
                        if args.old_views:
                            later.append(("views", corner, mode, dict(views(args.old_views, corner), **means), "old"))
                        if args.top_view:
                            view = os.path.abspath(args.top_view.format(mode=mode, corner=corner))
                            netlist = os.path.join(out, f"wrapper_{corner}_{mode}.v")
                            wrapper(view, netlist)
                            later.append(("topview", corner, mode, {"ACC_TOP_NETLIST": netlist, "ACC_TOP_VIEW": view,
                                          "ACC_MEANS": reports[("topflat", corner, mode)]}, "topview"))
                jobs = {pool.submit(run_session, out, run, corner, mode, env, tag): (tag, corner, mode)
                        for run, corner, mode, env, tag in later}
                for job in concurrent.futures.as_completed(jobs):
                    reports[jobs[job]] = job.result()

        def loaded(tag, run):
            return {(corner, mode): read_report(reports[(tag, corner, mode)], run)[0]
                    for corner in CORNERS for mode in MODES}

        flat_pins = loaded("flat", "flat")
        rows, misses, summary = compare("partitions", loaded("views", "views"), flat_pins,
                                        loaded("old", "views") if args.old_views else None, args.count, listed)
        lines = ["Partition pins: the top on the partitions' views beside flat timing (slack in ps; the rule: "
                 f"view minus flat from -{PESSIMISM_PS:g} to +{KINDER_PS:g})", ""]
        lines += table(rows, bool(args.old_views)) + [""] + summary
        if args.top_view:
            top_rows, top_misses, top_summary = compare("top", loaded("topview", "topview"), loaded("topflat", "topflat"),
                                                        None, args.count, listed)
            misses += top_misses
            lines += ["", "Top ports: the top's own view in a wrapper beside the flat top, in the view's frame", ""]
            lines += table(top_rows, False) + [""] + top_summary
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"view_accuracy: {error}")
        print("view_accuracy: FAIL")
        return 1
    unlisted = [line for line in misses if line.startswith("miss:")]
    lines += [""] + misses
    lines.append("view_accuracy: PASS" + (f" ({len(misses)} listed misses)" if misses else "") if not unlisted
                 else f"view_accuracy: FAIL {len(unlisted)} pins outside the rule and not listed")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "view_accuracy.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if not unlisted else 1


if __name__ == "__main__":
    sys.exit(main())
