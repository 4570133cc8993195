#!/usr/bin/env python3
"""Worst paths across the partition pins of fbc_top, as the top's run times them on the views and as flat timing does."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(PROJECT, "scripts", "boundary_paths.tcl")
CHECKS = {"ss": "setup", "ff": "hold"}
SPEF_NAMES = {"ss": "SS", "ff": "FF"}
VIEW_ROLES = {"ss": "slow", "ff": "fast"}
TOLERANCE_PS = 10.0
SESSION_SECONDS = 3600


class Failure(Exception):
    pass


def views(corner, runs):
    config_path = os.path.join("signoff", f"{runs['fbc_top']}.toml")
    with open(os.path.join(PROJECT, config_path), "rb") as handle:
        config = tomllib.load(handle)
    found = {}
    for macro in config.get("macro", []):
        if macro.get("name") in ("fbc_tap", "fbc_comb"):
            found[macro["name"]] = os.path.join(PROJECT, macro["lib"][VIEW_ROLES[corner]])
    if set(found) != {"fbc_tap", "fbc_comb"}:
        raise Failure(f"{config_path} names no view for fbc_tap or fbc_comb")
    return found


def run_session(level, corner, out, build, runs, count, extra):
    report = os.path.join(out, f"{level}_{corner}.rpt")
    spef = SPEF_NAMES[corner]
    top = os.path.join(build, runs["fbc_top"])
    env = dict(os.environ)
    env.update({
        "BOUNDARY_LEVEL": level,
        "BOUNDARY_CORNER": corner,
        "BOUNDARY_CHECKS": CHECKS[corner],
        "BOUNDARY_COUNT": str(count),
        "BOUNDARY_REPORT": report,
        "BOUNDARY_TOP_NETLIST": f"{top}/layout/final.v",
        "BOUNDARY_TOP_SPEF": f"{top}/parasitics/{spef}.spef",
    })
    env.update(extra)
    log = os.path.join(out, f"{level}_{corner}.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], cwd=PROJECT, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except FileNotFoundError:
            raise Failure("sta is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{level} session at {corner} ran past {SESSION_SECONDS} s")
    if status != 0 or not os.path.exists(report):
        with open(log) as handle:
            lines = [line.rstrip() for line in handle]
        causes = [line for line in lines if line.startswith(("boundary_paths:", "Error"))] or lines[-3:]
        raise Failure(f"{level} session at {corner} stopped with status {status} ({log}): " + " | ".join(causes[-3:]))
    return report


def run_corner(corner, out, build, runs, count):
    found = views(corner, runs)
    spef = SPEF_NAMES[corner]
    tap = os.path.join(build, runs["fbc_tap"])
    comb = os.path.join(build, runs["fbc_comb"])
    top = run_session("top", corner, out, build, runs, count, {
        "BOUNDARY_TAP_VIEW": found["fbc_tap"],
        "BOUNDARY_COMB_VIEW": found["fbc_comb"],
    })
    run_session("flat", corner, out, build, runs, count, {
        "BOUNDARY_PATHS": top,
        "BOUNDARY_TAP_NETLIST": f"{tap}/layout/final.v",
        "BOUNDARY_TAP_SPEF": f"{tap}/parasitics/{spef}.spef",
        "BOUNDARY_COMB_NETLIST": f"{comb}/layout/final.v",
        "BOUNDARY_COMB_SPEF": f"{comb}/parasitics/{spef}.spef",
    })


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def read_report(path, level):
    """Header, rows by (check, index) and path text by (check, index)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if not lines or lines[0] != f"boundary_paths {level}":
        raise Failure(f"{path}: not a {level} report")
    if lines[-1] != "end":
        raise Failure(f"{path}: report is cut short")
    header, rows, details = {}, {}, {}
    open_detail = None
    for number_in_file, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{number_in_file}"
        if open_detail is not None:
            if line == f"detail {open_detail[0]} {open_detail[1]} end":
                open_detail = None
            elif line.startswith("| ") or line == "|":
                details.setdefault(open_detail, []).append(line[2:])
            else:
                raise Failure(f"{where}: unread line in a path report")
            continue
        fields = line.split("\t")
        words = line.split(" ")
        if fields[0] == "path" and level == "top" and len(fields) == 9:
            _, check, index, slack, _, start, _, end, slew = fields
            rows[(check, int(index))] = {"top": number(slack, where), "start": start, "end": end,
                                         "top_slew": number(slew, where)}
        elif fields[0] == "flat" and level == "flat" and len(fields) == 7:
            _, check, index, slack, start, end, slew = fields
            rows[(check, int(index))] = {"flat": number(slack, where), "flat_start": start, "flat_end": end,
                                         "flat_slew": number(slew, where)}
        elif len(words) == 4 and words[0] == "detail" and words[3] == "begin":
            open_detail = (words[1], int(words[2]))
        elif words[0] in ("mode", "corner", "sdc") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] in ("library", "netlist", "parasitics"):
            header.setdefault(words[0], []).append(" ".join(words[1:]))
        else:
            raise Failure(f"{where}: unread line '{line[:60]}'")
    if open_detail is not None:
        raise Failure(f"{path}: a path report is not closed")
    for key in ("mode", "corner", "netlist", "parasitics"):
        if key not in header:
            raise Failure(f"{path}: no {key} line")
    return header, rows, details


def compare(folder, corners):
    rows = []
    details = []
    inputs = []
    for corner in corners:
        check = CHECKS[corner]
        top_header, top, top_text = read_report(os.path.join(folder, f"top_{corner}.rpt"), "top")
        flat_header, flat, flat_text = read_report(os.path.join(folder, f"flat_{corner}.rpt"), "flat")
        for library in top_header.get("library", []):
            if os.path.basename(library).startswith(("fbc_tap", "fbc_comb")):
                inputs.append(f"{corner} view {library}" + written(library))
        for entry in flat_header["netlist"] + flat_header["parasitics"]:
            name, path = entry.split(" ", 1)
            inputs.append(f"{corner} {name} {path}" + written(path))
        if not top:
            raise Failure(f"top report at {corner} lists no path")
        for key in sorted(top):
            if key not in flat:
                raise Failure(f"flat report at {corner} has no line for {key[0]} path {key[1]}")
            row = dict(top[key], **flat[key], check=check, corner=corner, index=key[1])
            if row["check"] != key[0]:
                raise Failure(f"top report at {corner} lists a {key[0]} path")
            row["difference"] = None if row["flat"] is None else row["flat"] - row["top"]
            rows.append(row)
            details.append((row, top_text.get(key, []), flat_text.get(key, [])))
    return rows, details, inputs


def written(path):
    try:
        return time.strftime(" (written %Y-%m-%d %H:%M)", time.gmtime(os.path.getmtime(path)))
    except OSError:
        return " (missing now)"


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def table(rows):
    heads = ["check", "start", "end", "top ps", "flat ps", "diff ps", "slew top", "slew flat", "over 10 ps"]
    body = []
    for row in rows:
        if row["flat"] is None:
            flag = "no flat path"
        else:
            flag = "yes" if abs(row["difference"]) > TOLERANCE_PS else ""
        body.append([f"{row['check']} {row['corner']}", row["start"], row["end"], cell(row["top"]), cell(row["flat"]),
                     cell(row["difference"]), cell(row["top_slew"]), cell(row["flat_slew"]), flag])
    widths = [max(len(line[i]) for line in [heads] + body) for i in range(len(heads))]
    numeric = {3, 4, 5, 6, 7}
    lines = []
    for line in [heads] + body:
        lines.append("  ".join(text.rjust(widths[i]) if i in numeric else text.ljust(widths[i])
                               for i, text in enumerate(line)).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines, sum(1 for line in body if line[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", choices=sorted(CHECKS), default=["ss", "ff"],
                        help="ss times setup, ff times hold")
    parser.add_argument("--count", type=int, default=10, help="paths per check")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "signoff"),
                        help="the sign-off runs' folder, with every level's layout and parasitics")
    parser.add_argument("--top-run", default="fbc_top",
                        help="the top's sign-off run, also the name of its configuration in signoff/")
    parser.add_argument("--tap-run", default="fbc_tap", help="the tap partition's sign-off run")
    parser.add_argument("--comb-run", default="fbc_comb", help="the combiner's sign-off run")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "signoff", "boundary"))
    parser.add_argument("--tabulate", metavar="FOLDER", help="tabulate the session reports in FOLDER instead of timing")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    build = os.path.abspath(args.build)
    runs = {"fbc_top": args.top_run, "fbc_tap": args.tap_run, "fbc_comb": args.comb_run}
    try:
        os.makedirs(out, exist_ok=True)
        if not args.tabulate:
            for corner in args.corners:
                for level in ("top", "flat"):
                    for suffix in (".rpt", ".log"):
                        path = os.path.join(out, f"{level}_{corner}{suffix}")
                        if os.path.exists(path):
                            os.remove(path)
            with concurrent.futures.ThreadPoolExecutor(len(args.corners)) as pool:
                jobs = [pool.submit(run_corner, corner, out, build, runs, args.count) for corner in args.corners]
                for job in jobs:
                    job.result()
        rows, details, inputs = compare(args.tabulate or out, args.corners)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"boundary_paths: {error}")
        print("boundary_paths: FAIL")
        return 1

    lines, flagged = table(rows)
    verdict = "boundary_paths: PASS" if flagged == 0 else f"boundary_paths: DIFF {flagged} paths"
    text = "\n".join(inputs + [""] + lines + ["", verdict]) + "\n"
    with open(os.path.join(out, "boundary_paths.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "boundary_paths_detail.txt"), "w") as handle:
        for row, top_text, flat_text in details:
            handle.write(f"==== {row['check']} {row['corner']} {row['index']}: {row['start']} to {row['end']}, "
                         f"flat from {row['flat_start']} to {row['flat_end']}\n")
            handle.write("---- top, partitions as views\n" + "\n".join(top_text) + "\n")
            handle.write("---- flat\n" + "\n".join(flat_text) + "\n\n")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
