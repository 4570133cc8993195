#!/usr/bin/env python3
"""Write a release 1.2 timing view from the characterizer's figures, or check one.

    view_tables.py write --cell NAME --corner ss|ff|tt --lef LEF --out VIEW.lib
                         [--drive DRIVE] DATA...
    view_tables.py check VIEW.lib DATA...

write: one Liberty view of the level at one corner, from the figures of
scripts/characterize.tcl, one data file a mode. Where a view serves several
modes, each table takes the worst of them: the later setup value, the later
hold value, the latest and the earliest clock to output.

write --drive: with one data file and its drive pass (characterize.tcl,
CHAR_PASS=drive), each timed input's capacitance is the load at which the
SDC's driving cell and the view's own tables give the setup and hold values
that the drive pass timed behind that cell on the extracted net, for a
rising and for a falling input (rise_capacitance, fall_capacitance; the
capacitance is the larger). Each is the load between the net's pin
capacitance and its total that keeps that edge's setup and hold best inside
the views' accuracy window (integration notes, Accuracy: at most KINDER_PS
kinder and PESSIMISM_PS more pessimistic), each difference taken in units of
its side of the window. Without --drive, an input's capacitance is its net's
total.

check: the characterizer also timed the level at probe points between the
index points. Each probe is compared with the view's bilinear interpolation,
and a difference over the tolerance fails the check. The probes of every
data file given are checked against the one view, as the worst of the modes.
"""

import argparse
import itertools
import math
import re
import sys

# Interpolation tolerance: TOLERANCE_PS, or TOLERANCE_PCT of the figure,
# whichever is larger; an output transition, which reaches a timing figure
# only through the next stage's delay, SLEW_TOLERANCE_PS or _PCT
TOLERANCE_PS = 1.0
TOLERANCE_PCT = 1.0
SLEW_TOLERANCE_PS = 2.0
SLEW_TOLERANCE_PCT = 2.0

CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
DELAYS = ("late_rise", "late_fall", "early_rise", "early_fall",
          "late_rise_slew", "late_fall_slew", "early_rise_slew", "early_fall_slew")
# The worst of several modes: later for setup, hold and the late arc,
# earlier for the early arc; the slews go with their arc.
WORST = {"setup_rise": max, "setup_fall": max, "hold_rise": max, "hold_fall": max,
         "late_rise": max, "late_fall": max, "early_rise": min, "early_fall": min,
         "late_rise_slew": max, "late_fall_slew": max, "early_rise_slew": min, "early_fall_slew": min}
NOMINAL = {"ss": (1.0, 100.0, 0.63), "ff": (1.0, 0.0, 0.77), "tt": (1.0, 25.0, 0.70)}


class Failure(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def read_data(path):
    """The figures of one session."""
    data = {"index": {}, "probe": {}, "clock": {}, "clock_port": {}, "input": {}, "output": {}, "port": {},
            "check": {}, "delay": {}, "probe_check": {}, "probe_delay": {}, "latency": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("characterize ") or lines[-1] != "end":
        raise Failure(f"{path}: not a complete characterizer data file")
    data["level"], data["corner"], data["mode"] = lines[0].split()[1:4]
    for count, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{count}"
        words = line.split()
        kind = words[0] if words else ""
        if kind in ("sdc", "netlist", "parasitics", "untimed", "knee"):
            continue
        if kind in ("index", "probe") and len(words) > 2:
            data[kind][words[1]] = [number(word, where) for word in words[2:]]
        elif kind == "clock" and len(words) == 3:
            data["clock"][words[1]] = number(words[2], where)
        elif kind == "clock_port" and len(words) == 4:
            data["clock_port"][words[1]] = (words[2], number(words[3], where))
        elif kind == "input" and len(words) == 4:
            data["input"][words[1]] = (words[2], number(words[3], where))
        elif kind == "output" and len(words) == 3:
            data["output"][words[1]] = words[2]
        elif kind == "port" and len(words) == 4:
            data["port"][words[1]] = (words[2], number(words[3], where))
        elif kind in ("check", "probe_check") and len(words) == 8:
            key = (words[1], number(words[2], where), number(words[3], where))
            data[kind][key] = dict(zip(CHECKS, (number(word, where) for word in words[4:])))
        elif kind in ("delay", "probe_delay") and len(words) == 12:
            key = (words[1], number(words[2], where), number(words[3], where))
            data[kind][key] = dict(zip(DELAYS, (number(word, where) for word in words[4:])))
        elif kind == "latency" and len(words) == 5:
            data["latency"][(words[1], number(words[2], where))] = (number(words[3], where), number(words[4], where))
        else:
            raise Failure(f"{where}: unread line '{line[:60]}'")
    for kind in ("input_slew", "clock_slew", "load"):
        if kind not in data["index"]:
            raise Failure(f"{path}: no index of {kind}")
    if not data["port"]:
        raise Failure(f"{path}: no port lines")
    return data


DRIVE_FIGURES = ("late_rise", "late_fall", "early_rise", "early_fall",
                 "late_rise_slew", "late_fall_slew", "early_rise_slew", "early_fall_slew")
FIT_STEP = 0.01
KINDER_PS = 1.0
PESSIMISM_PS = 5.0


def read_drive(path):
    """The figures of one drive pass."""
    drive = {"check": {}, "load": [], "clock": {}, "untimed": set()}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("characterize_drive ") or lines[-1] != "end":
        raise Failure(f"{path}: not a complete drive pass file")
    drive["level"], drive["corner"], drive["mode"] = lines[0].split()[1:4]
    for count, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{count}"
        words = line.split()
        kind = words[0] if words else ""
        if kind == "sdc":
            continue
        if kind == "driving_cell":
            drive["cell"] = " ".join(words[1:])
        elif kind == "untimed" and len(words) == 2:
            drive["untimed"].add(words[1])
        elif kind == "drive_check" and len(words) == 8:
            figures = [number(word, where) for word in words[2:]]
            drive["check"][words[1]] = {"pins": figures[0], "total": figures[1],
                                        **dict(zip(CHECKS, figures[2:]))}
        elif kind == "drive_clock" and len(words) == 5:
            figures = [number(word, where) for word in words[2:]]
            if any(value is None for value in figures):
                raise Failure(f"{where}: the clock port has no figure")
            drive["clock"][words[1]] = dict(zip(("capacitance", "slew_late", "slew_early"), figures))
        elif kind == "drive_load" and len(words) == 10:
            figures = [number(word, where) for word in words[1:]]
            if any(value is None for value in figures):
                raise Failure(f"{where}: the probe port has no figure")
            drive["load"].append((figures[0], dict(zip(DRIVE_FIGURES, figures[1:]))))
        else:
            raise Failure(f"{where}: unread line '{line[:60]}'")
    loads = [load for load, _ in drive["load"]]
    if len(loads) < 2 or loads != sorted(loads) or loads[0] != 0:
        raise Failure(f"{path}: the probe's loads are not a rising list from 0")
    if "cell" not in drive:
        raise Failure(f"{path}: no driving_cell line")
    return drive


def linear(points, values, x):
    """Linear interpolation, and extrapolation from the end intervals, as a timer reads a table."""
    i = 0
    while i < len(points) - 2 and x > points[i + 1]:
        i += 1
    u = (x - points[i]) / (points[i + 1] - points[i])
    return values[i] + u * (values[i + 1] - values[i])


def bilinear(first, second, rows, a, b):
    column = [linear(second, row, b) for row in rows]
    return linear(first, column, a)


def fit_capacitances(drive, checks, ports, clock_ports, inputs, clock_slews, input_slews):
    """{input: ({rise, fall}: capacitance, (kindest, most pessimistic) there,
    the same at the net's total)}, a difference being the view's setup or hold
    value less the drive pass's, so that a positive one is pessimistic."""
    loads = [load for load, _ in drive["load"]]
    curves = {name: [figures[name] for _, figures in drive["load"]] for name in DRIVE_FIGURES}

    def at(load, name):
        if not 0 <= load <= loads[-1]:
            raise Failure(f"drive pass: load {load} fF outside the probe's 0 to {loads[-1]} fF")
        return linear(loads, curves[name], load)

    fitted = {}
    for name, target in sorted(drive["check"].items()):
        if name not in inputs:
            raise Failure(f"drive pass: {name} is timed there but not in the tables")
        clock = inputs[name][0]
        related = [port for port, (its_clock, _) in clock_ports.items() if its_clock == clock]
        if len(related) != 1:
            raise Failure(f"{name}: clock {clock} has {len(related)} clock ports")
        if related[0] not in drive["clock"]:
            raise Failure(f"drive pass: no drive_clock line for {related[0]}")
        clock_pin = drive["clock"][related[0]]
        if abs(clock_pin["capacitance"] - ports[related[0]][1]) > 1e-3:
            raise Failure(f"drive pass: {related[0]} was driven at {clock_pin['capacitance']} fF, "
                          f"not at its capacitance in the view")
        # Both passes time from the clock edge at the clock port, with the
        # transition that the driving cell gives the view's clock pin
        slew_early, slew_late = clock_pin["slew_early"], clock_pin["slew_late"]
        tables = {check: table(checks, check, name, clock_slews, input_slews, f"{name} {check}") for check in CHECKS}

        def differences(load, edges=("rise", "fall")):
            found = []
            for edge in edges:
                if target[f"setup_{edge}"] is not None and tables[f"setup_{edge}"] is not None:
                    view = (at(load, f"late_{edge}")
                            + bilinear(clock_slews, input_slews, tables[f"setup_{edge}"], slew_early,
                                       at(load, f"late_{edge}_slew")))
                    found.append(view - target[f"setup_{edge}"])
                if target[f"hold_{edge}"] is not None and tables[f"hold_{edge}"] is not None:
                    view = (-at(load, f"early_{edge}")
                            + bilinear(clock_slews, input_slews, tables[f"hold_{edge}"], slew_late,
                                       at(load, f"early_{edge}_slew")))
                    found.append(view - target[f"hold_{edge}"])
            return found

        def extremes(found):
            if not found:
                raise Failure(f"{name}: timed in the drive pass, but neither pass has a setup or hold figure")
            return min(found), max(found)

        # A rising and a falling capacitance, each fitted to its own edge's
        # setup and hold
        low, high = target["pins"], target["total"]
        steps = int(round((high - low) / FIT_STEP))
        fits = {}
        for edge in ("rise", "fall"):
            best = None
            for step in range(steps + 1):
                load = high - step * FIT_STEP if step < steps else low
                found = differences(load, (edge,))
                if not found:
                    break
                score = max(-min(found) / KINDER_PS, max(found) / PESSIMISM_PS)
                if best is None or score < best[1] - 1e-9:
                    best = (load, score)
            fits[edge] = high if best is None else best[0]
        found = differences(fits["rise"], ("rise",)) + differences(fits["fall"], ("fall",))
        fitted[name] = (fits, extremes(found), extremes(differences(high)))
    return fitted


def merge(sessions, kind):
    """Figures of several modes, the worst of each where a mode has one."""
    merged = {}
    for data in sessions:
        for key, figures in data[kind].items():
            if key not in merged:
                merged[key] = dict(figures)
                continue
            for name, value in figures.items():
                old = merged[key][name]
                merged[key][name] = value if old is None else old if value is None else WORST[name](old, value)
    return merged


def same(sessions, what):
    first = sessions[0][what]
    for data in sessions[1:]:
        if data[what] != first:
            raise Failure(f"the data files differ in their {what}")
    return first


def table(figures, name, ports_key, first, second, where):
    """Rows over the first index, columns over the second, or None where no mode has a path."""
    rows = []
    for a in first:
        row = []
        for b in second:
            key = (ports_key, a, b)
            if key not in figures:
                raise Failure(f"{where}: no figures at {a}, {b}")
            row.append(figures[key][name])
        rows.append(row)
    values = [value for row in rows for value in row]
    if all(value is None for value in values):
        return None
    if any(value is None for value in values):
        raise Failure(f"{where}: {name} has a path at some index points only")
    return rows


def fmt(values):
    return ", ".join(f"{value:g}" for value in values)


def values_text(rows, indent):
    lines = [f'"{", ".join(f"{value:.3f}" for value in row)}"' for row in rows]
    return f"{indent}values({(', ' + chr(92) + chr(10) + indent + '       ').join(lines)});"


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write(args):
    sessions = [read_data(path) for path in args.data]
    index = same(sessions, "index")
    ports = same(sessions, "port")
    clock_ports = same(sessions, "clock_port")
    levels = {data["level"] for data in sessions}
    corners = {data["corner"] for data in sessions}
    if len(levels) != 1 or levels != {args.cell}:
        raise Failure(f"the data files are of {sorted(levels)}, not of {args.cell}")
    if corners != {args.corner}:
        raise Failure(f"the data files are at {sorted(corners)}, not at {args.corner}")
    modes = sorted(data["mode"] for data in sessions)
    if len(set(modes)) != len(modes):
        raise Failure("two data files of one mode")
    drive = None
    if args.drive:
        drive = read_drive(args.drive)
        if len(sessions) != 1:
            raise Failure("--drive serves a view of one data file")
        if (drive["level"], drive["corner"], drive["mode"]) != (sessions[0]["level"], sessions[0]["corner"],
                                                                 sessions[0]["mode"]):
            raise Failure(f"{args.drive} is of another level, corner or mode than the data file")
    checks = merge(sessions, "check")
    delays = merge(sessions, "delay")
    latencies = {}
    for data in sessions:
        for key, (late, early) in data["latency"].items():
            old = latencies.get(key)
            latencies[key] = (late, early) if old is None else (max(old[0], late), min(old[1], early))
    inputs = {}
    outputs = {}
    for data in sessions:
        inputs.update(data["input"])
        outputs.update(data["output"])

    area = None
    for line in open(args.lef):
        match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
        if match:
            area = float(match.group(1)) * float(match.group(2))
            break
    if area is None:
        raise Failure(f"{args.lef}: no SIZE line")

    clock_slews, input_slews, loads = index["clock_slew"], index["input_slew"], index["load"]
    process, temperature, voltage = NOMINAL[args.corner]
    capacitances = {name: capacitance for name, (_, capacitance) in ports.items()}
    fitted = {}
    if drive:
        fitted = fit_capacitances(drive, checks, ports, clock_ports, inputs, clock_slews, input_slews)
    out = []
    put = out.append
    put(f"/* Timing view of {args.cell} at {args.corner.upper()}, release 1.2, for {' and '.join(modes)}.")
    put("   Generated by scripts/view_tables.py from the figures of scripts/characterize.tcl")
    put("   (integration notes, Timing views): setup and hold with the OCV derates,")
    if drive:
        put("   clock to output without them, as a slowest-path and a fastest-path arc. Each timed")
        put(f"   input's rising and falling capacitance is fitted to the SDC's driving cell")
        put(f"   ({drive['cell']}): the load at which that cell and these tables time")
        put("   the input as the characterizer did behind it on the extracted net. */")
    else:
        put("   clock to output without them, as a slowest-path and a fastest-path arc. */")
    put(f"library ({args.cell}_r12_{args.corner}) {{")
    put("  delay_model : table_lookup;")
    put('  time_unit : "1ps";')
    put('  voltage_unit : "1V";')
    put('  current_unit : "1mA";')
    put('  pulling_resistance_unit : "1kohm";')
    put('  leakage_power_unit : "1pW";')
    put("  capacitive_load_unit (1, ff);")
    for edge in ("rise", "fall"):
        put(f"  input_threshold_pct_{edge} : 50;")
        put(f"  output_threshold_pct_{edge} : 50;")
        put(f"  slew_lower_threshold_pct_{edge} : 10;")
        put(f"  slew_upper_threshold_pct_{edge} : 90;")
    put("  slew_derate_from_library : 1.0;")
    put(f"  nom_process : {process};")
    put(f"  nom_temperature : {temperature};")
    put(f"  nom_voltage : {voltage};")
    put("  lu_table_template (check_template) {")
    put("    variable_1 : related_pin_transition;")
    put("    variable_2 : constrained_pin_transition;")
    put(f'    index_1 ("{fmt(clock_slews)}");')
    put(f'    index_2 ("{fmt(input_slews)}");')
    put("  }")
    put("  lu_table_template (delay_template) {")
    put("    variable_1 : input_net_transition;")
    put("    variable_2 : total_output_net_capacitance;")
    put(f'    index_1 ("{fmt(clock_slews)}");')
    put(f'    index_2 ("{fmt(loads)}");')
    put("  }")
    put("  lu_table_template (latency_template) {")
    put("    variable_1 : input_net_transition;")
    put(f'    index_1 ("{fmt(clock_slews)}");')
    put("  }")

    buses = {}
    for name in ports:
        base, bit = bus_of(name)
        if bit is not None:
            buses.setdefault(base, []).append(bit)
    for base in sorted(buses):
        bits = sorted(buses[base])
        if bits != list(range(bits[0], bits[-1] + 1)):
            raise Failure(f"bus {base} has gaps")
        put(f"  type ({base}) {{")
        put("    base_type : array;")
        put("    data_type : bit;")
        put(f"    bit_width : {len(bits)};")
        put(f"    bit_from : {bits[-1]};")
        put(f"    bit_to : {bits[0]};")
        put("  }")

    put(f"  cell ({args.cell}) {{")
    put(f"    area : {area:.3f};")
    put("    is_macro_cell : true;")
    put("    interface_timing : true;")
    arcs = 0

    def pin(name, indent):
        nonlocal arcs
        direction = ports[name][0]
        capacitance = capacitances[name]
        put(f'{indent}pin ("{name}") {{')
        put(f"{indent}  direction : {direction};")
        if name in clock_ports:
            put(f"{indent}  clock : true;")
            put(f"{indent}  capacitance : {capacitance:.4f};")
            put(f"{indent}  max_transition : {clock_slews[-1]:g};")
            clock = clock_ports[name][0]
            if all((clock, slew) in latencies for slew in clock_slews):
                for which, role in ((0, "max_clock_tree_path"), (1, "min_clock_tree_path")):
                    row = [latencies[(clock, slew)][which] for slew in clock_slews]
                    put(f"{indent}  timing () {{")
                    put(f"{indent}    timing_sense : positive_unate;")
                    put(f"{indent}    timing_type : {role};")
                    for edge in ("rise", "fall"):
                        put(f"{indent}    cell_{edge} (latency_template) {{")
                        put(values_text([row], indent + "      "))
                        put(f"{indent}    }}")
                    put(f"{indent}  }}")
        elif direction == "input":
            if name in fitted:
                edges = fitted[name][0]
                put(f"{indent}  capacitance : {max(edges.values()):.4f};")
                put(f"{indent}  rise_capacitance : {edges['rise']:.4f};")
                put(f"{indent}  fall_capacitance : {edges['fall']:.4f};")
            else:
                put(f"{indent}  capacitance : {capacitance:.4f};")
            put(f"{indent}  max_transition : {input_slews[-1]:g};")
            if name in inputs:
                clock = inputs[name][0]
                related = [port for port, (its_clock, _) in clock_ports.items() if its_clock == clock]
                if len(related) != 1:
                    raise Failure(f"{name}: clock {clock} has {len(related)} clock ports")
                for check in ("setup", "hold"):
                    tables = {edge: table(checks, f"{check}_{edge}", name, clock_slews, input_slews, f"{name} {check}")
                              for edge in ("rise", "fall")}
                    if not any(tables.values()):
                        continue
                    put(f"{indent}  timing () {{")
                    put(f'{indent}    related_pin : "{related[0]}";')
                    put(f"{indent}    timing_type : {check}_rising;")
                    for edge, rows in tables.items():
                        if rows is None:
                            continue
                        put(f"{indent}    {edge}_constraint (check_template) {{")
                        put(values_text(rows, indent + "      "))
                        put(f"{indent}    }}")
                    put(f"{indent}  }}")
                    arcs += 1
        else:
            put(f"{indent}  capacitance : 0;")
            put(f"{indent}  max_capacitance : {loads[-1]:g};")
            if name in outputs:
                clock = outputs[name]
                related = [port for port, (its_clock, _) in clock_ports.items() if its_clock == clock]
                if len(related) != 1:
                    raise Failure(f"{name}: clock {clock} has {len(related)} clock ports")
                # An output's own loads: the common points, and where the
                # characterizer found a step, a point either side of it
                own = sorted({load for (port, slew, load) in delays if port == name and slew == clock_slews[0]})
                for arc in ("late", "early"):
                    tables = {}
                    for edge in ("rise", "fall"):
                        tables[f"cell_{edge}"] = table(delays, f"{arc}_{edge}", name, clock_slews, own, f"{name} {arc}")
                        tables[f"{edge}_transition"] = table(delays, f"{arc}_{edge}_slew", name, clock_slews, own,
                                                             f"{name} {arc} slew")
                    for edge in ("rise", "fall"):
                        if tables[f"cell_{edge}"] is None:
                            tables[f"{edge}_transition"] = None
                    if not any(tables.values()):
                        continue
                    put(f"{indent}  timing () {{")
                    put(f'{indent}    related_pin : "{related[0]}";')
                    put(f"{indent}    timing_type : rising_edge;")
                    # OpenSTA keeps one of two arcs between the same pins
                    # with the same type and condition, and times only the
                    # conditional arcs where one has a condition. So each arc
                    # carries a condition of its own that always holds; the
                    # later arc then serves setup, the earlier hold.
                    clock = related[0]
                    condition = f"!{clock} | {clock}" if arc == "late" else f"{clock} | !{clock}"
                    put(f'{indent}    when : "{condition}";')
                    for group, rows in tables.items():
                        if rows is None:
                            continue
                        put(f"{indent}    {group} (delay_template) {{")
                        if own != loads:
                            put(f'{indent}      index_1 ("{fmt(clock_slews)}");')
                            put(f'{indent}      index_2 ("{fmt(own)}");')
                        put(values_text(rows, indent + "      "))
                        put(f"{indent}    }}")
                    put(f"{indent}  }}")
                    arcs += 1
        put(f"{indent}}}")

    for name in sorted(name for name in ports if bus_of(name)[1] is None):
        pin(name, "    ")
    for base in sorted(buses):
        direction = ports[f"{base}[{buses[base][0]}]"][0]
        put(f'    bus ("{base}") {{')
        put(f"      bus_type : {base};")
        put(f"      direction : {direction};")
        for bit in sorted(buses[base], reverse=True):
            pin(f"{base}[{bit}]", "      ")
        put("    }")
    put("  }")
    put("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"view_tables: wrote {args.out} ({args.cell}, {args.corner}, {' and '.join(modes)}: {len(ports)} ports, "
          f"{arcs} timing groups)")
    if fitted:
        with open(args.out.rsplit(".", 1)[0] + ".fit", "w") as handle:
            handle.write(f"# Generated by scripts/view_tables.py write --drive, with {args.out}.\n"
                         "# The view's setup and hold values less the drive pass's (ps, positive is pessimistic),\n"
                         "# at the fitted capacitances and at the net's total.\n"
                         "# input pins_fF total_fF rise_fF fall_fF kindest most_pessimistic kindest_at_total "
                         "most_pessimistic_at_total\n")
            for name, (edges, (kindest, most), (kindest_total, most_total)) in sorted(fitted.items()):
                target = drive["check"][name]
                handle.write(f"{name} {target['pins']:.4f} {target['total']:.4f} {edges['rise']:.2f} "
                             f"{edges['fall']:.2f} {kindest:+.2f} {most:+.2f} {kindest_total:+.2f} {most_total:+.2f}\n")
        kind = min(fitted.items(), key=lambda item: item[1][1][0])
        most = max(fitted.items(), key=lambda item: item[1][1][1])
        kind_total = min(fitted.items(), key=lambda item: item[1][2][0])
        most_total = max(fitted.items(), key=lambda item: item[1][2][1])
        print(f"view_tables: {len(fitted)} input capacitances fitted to the drive pass: view less drive pass from "
              f"{kind[1][1][0]:+.2f} ps ({kind[0]}) to {most[1][1][1]:+.2f} ps ({most[0]}); at the nets' totals "
              f"from {kind_total[1][2][0]:+.2f} ({kind_total[0]}) to {most_total[1][2][1]:+.2f} ps ({most_total[0]})")


# Check: the view's interpolation against the probes

def read_view(path):
    """Tables of a view written by this script: {(pin, check or arc, group): (index_1, index_2, rows)}."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template \((\w+)\) \{(.*?)\n  \}", text, re.S):
        found = dict(re.findall(r'(index_\d) \("([^"]*)"\)', body))
        templates[name] = [[float(value) for value in found[key].split(",")] for key in sorted(found)]
    tables = {}
    pin_name = None
    arc = None
    current = None
    count = 0
    for line in text.splitlines():
        match = re.match(r'\s*pin \("([^"]+)"\)', line)
        if match:
            pin_name, count = match.group(1), 0
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            arc = match.group(1)
            if arc == "rising_edge":
                arc = ("late", "early")[count]
                count += 1
            continue
        match = re.match(r"\s*(\w+) \((\w+)\) \{", line)
        if match and pin_name:
            group, template = match.groups()
            current = (pin_name, arc, group)
            tables[current] = templates[template] + [[]]
            continue
        match = re.match(r'\s*index_(\d) \("([^"]*)"\);', line)
        if match and pin_name and current in tables:
            tables[current][int(match.group(1)) - 1] = [float(value) for value in match.group(2).split(",")]
            continue
        match = re.match(r'\s*(?:values\()?"([^"]*)"', line)
        if match and pin_name and current in tables:
            tables[current][-1].append([float(value) for value in match.group(1).split(",")])
    return tables


def interpolate(entry, a, b):
    first, second, rows = entry
    def span(points, value):
        for i in range(len(points) - 1):
            if points[i] <= value <= points[i + 1]:
                return i, (value - points[i]) / (points[i + 1] - points[i])
        raise Failure(f"probe point {value} outside the index {points}")
    i, u = span(first, a)
    j, v = span(second, b)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def check(args):
    sessions = [read_data(path) for path in args.data]
    tables = read_view(args.view)
    probes = merge(sessions, "probe_check")
    probe_delays = merge(sessions, "probe_delay")
    names = {
        "setup_rise": ("setup_rising", "rise_constraint"), "setup_fall": ("setup_rising", "fall_constraint"),
        "hold_rise": ("hold_rising", "rise_constraint"), "hold_fall": ("hold_rising", "fall_constraint"),
        "late_rise": ("late", "cell_rise"), "late_fall": ("late", "cell_fall"),
        "early_rise": ("early", "cell_rise"), "early_fall": ("early", "cell_fall"),
        "late_rise_slew": ("late", "rise_transition"), "late_fall_slew": ("late", "fall_transition"),
        "early_rise_slew": ("early", "rise_transition"), "early_fall_slew": ("early", "fall_transition"),
    }
    compared = 0
    misses = []
    worst = (0.0, None)
    for figures_set in (probes, probe_delays):
        for (pin_name, a, b), figures in sorted(figures_set.items()):
            for name, value in figures.items():
                if value is None:
                    continue
                arc, group = names[name]
                entry = tables.get((pin_name, arc, group))
                if entry is None:
                    misses.append(f"{pin_name} {name}: timed {value:.1f} ps at {a:g}, {b:g} but the view has no table")
                    continue
                table_value = interpolate(entry, a, b)
                difference = table_value - value
                if name.endswith("_slew"):
                    allowed = max(SLEW_TOLERANCE_PS, abs(value) * SLEW_TOLERANCE_PCT / 100)
                else:
                    allowed = max(TOLERANCE_PS, abs(value) * TOLERANCE_PCT / 100)
                compared += 1
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{pin_name} {name} at {a:g}, {b:g}")
                if abs(difference) > allowed:
                    misses.append(f"{pin_name} {name} at {a:g}, {b:g}: view {table_value:.2f}, timed {value:.2f}, "
                                  f"off by {difference:+.2f} ps (allowed {allowed:.2f})")
    if compared == 0:
        raise Failure("no probe compared")
    for line in misses[:20]:
        print(f"view_tables: {line}")
    print(f"view_tables: {args.view}: {compared} probes, largest difference {worst[0]:+.2f} ps ({worst[1]}), "
          f"{len(misses)} outside {TOLERANCE_PS:g} ps or {TOLERANCE_PCT:g}% ({SLEW_TOLERANCE_PS:g} ps or "
          f"{SLEW_TOLERANCE_PCT:g}% for a transition)")
    return not misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--cell", required=True)
    writer.add_argument("--corner", required=True, choices=sorted(NOMINAL))
    writer.add_argument("--lef", required=True, help="the level's abstract, for its area")
    writer.add_argument("--out", required=True)
    writer.add_argument("--drive", help="the drive pass of the one data file: fit the inputs' capacitances")
    writer.add_argument("data", nargs="+")
    checker = commands.add_parser("check")
    checker.add_argument("view")
    checker.add_argument("data", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
            return 0
        passed = check(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"view_tables: {error}")
        print("view_tables: FAIL")
        return 1
    print("view_tables: PASS" if passed else "view_tables: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
