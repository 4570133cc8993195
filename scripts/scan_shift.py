#!/usr/bin/env python3
"""Netlist, pattern and verdict of the scan shift simulation in scripts/scan_shift_sim.sh."""

import argparse
import json
import random
import re
import sys

# Chains of the top that run through a partition, from Siargao-FBC interface,
# section Top-level ports: scan_in bit of fbc_top -> (instance, scan_in bit of
# the partition)
TOP_THROUGH = {
    0: ("u_tap0", 0), 1: ("u_tap0", 1),
    2: ("u_tap1", 0), 3: ("u_tap1", 1),
    4: ("u_tap2", 0), 5: ("u_tap2", 1),
    6: ("u_tap3", 0), 7: ("u_tap3", 1),
    8: ("u_comb", 0), 9: ("u_comb", 1),
}

# Cycles compared beyond the longest listed chain
MARGIN = 128

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)")


class Refused(Exception):
    pass


# Scan chain lists

def read_chains(path):
    """Design name and its chains: [{clock, scan_in, scan_out, length, flops}]."""
    design = None
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if line.startswith("#"):
                found = re.match(r"#\s*Scan chains of (\S+),", line)
                if found:
                    design = found.group(1)
                continue
            if words[0] == "chain" and len(words) == 5 and words[4].isdigit():
                first, last = PORT_BIT.match(words[2]), PORT_BIT.match(words[3])
                if not first or not last or first.group(1) != "scan_in" or last.group(1) != "scan_out":
                    raise Refused(f"{path}:{number}: ports {words[2]} {words[3]} are not scan_in[N] and scan_out[N]")
                chains.append({"clock": words[1], "scan_in": int(first.group(2)), "scan_out": int(last.group(2)),
                               "length": int(words[4]), "flops": []})
            elif len(words) == 1 and line[0].isspace() and chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                raise Refused(f"{path}:{number}: cannot read the line {line.strip()!r}")
    if design is None:
        raise Refused(f"{path}: no '# Scan chains of NAME' header line")
    if not chains:
        raise Refused(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise Refused(f"{path}: chain scan_in[{chain['scan_in']}] lists {len(chain['flops'])} flops"
                          f" but gives the length {chain['length']}")
    return design, chains


# Netlists

def pin_directions(paths):
    """Port directions of the cell and macro models: module -> {port: direction}."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for direction, _, _, name in DECLARATION.findall(found.group(2)):
                ports[name] = direction
            directions[found.group(1)] = ports
    return directions


def bit_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


class Module:
    def __init__(self, name, text, start):
        self.name = name
        self.text = text
        self.start = start
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        """Bits of a connection or assign side, most significant first."""
        bits = []
        index = 0
        while index < len(expression):
            item = expression[index]
            if item in ("{", "}", ","):
                index += 1
            elif "'" in item:
                size, value = item.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                bits += [f"1'b{digit}" for digit in digits.zfill(int(size))[-int(size):]]
                index += 1
            else:
                name = bit_name(item)
                if index + 1 < len(expression) and expression[index + 1] == "[":
                    close = expression.index("]", index)
                    inside = expression[index + 2:close]
                    if len(inside) == 1:
                        bits.append(f"{name}[{inside[0]}]")
                    elif len(inside) == 3 and inside[1] == ":":
                        high, low = int(inside[0]), int(inside[2])
                        step = -1 if high >= low else 1
                        bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        raise Refused(f"{self.name}: cannot read the select {' '.join(expression[index:close + 1])}")
                    index = close + 1
                elif name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 1
                else:
                    bits.append(name)
                    index += 1
        return bits


def read_netlist(path):
    """Modules of a structural netlist, with each instance's text span."""
    with open(path) as handle:
        text = handle.read()
    items = [(found.group(0), found.start(), found.end()) for found in TOKEN.finditer(text)
             if not found.group(0).startswith(("//", "/*"))]
    modules = {}
    index = 0

    def statement(at):
        end = at
        while items[end][0] != ";":
            end += 1
        return end

    while index < len(items):
        word = items[index][0]
        if word != "module":
            raise Refused(f"{path}: expected a module at offset {items[index][1]}, found {word!r}")
        module = Module(bit_name(items[index + 1][0]), text, items[index][1])
        index = statement(index) + 1
        while items[index][0] != "endmodule":
            end = statement(index)
            words = [item[0] for item in items[index:end]]
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                names = words[1:]
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    names = names[5:]
                else:
                    high = low = None
                for name in (bit_name(word) for word in names if word != ","):
                    if high is not None:
                        module.ranges[name] = (high, low)
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equal = words.index("=")
                module.assigns.append((words[1:equal], words[equal + 1:]))
            elif len(words) >= 3 and words[2] == "(":
                connections = {}
                position = 3
                while words[position] == ".":
                    pin = words[position + 1]
                    depth = 0
                    close = position + 2
                    while True:
                        if close == len(words):
                            raise Refused(f"{path}: unbalanced parentheses in the instance {words[1]} of {words[0]}")
                        depth += {"(": 1, ")": -1}.get(words[close], 0)
                        if depth == 0:
                            break
                        close += 1
                    connections[pin] = words[position + 3:close]
                    position = close + 1
                    if words[position] == ",":
                        position += 1
                if words[position] != ")" or position != len(words) - 1:
                    raise Refused(f"{path}: cannot read the instance {words[1]} of {words[0]}")
                module.instances.append((words[0], words[1].lstrip("\\"), connections,
                                         items[index][1], items[end][2]))
            else:
                raise Refused(f"{path}: cannot read the statement {' '.join(words[:6])} ...")
            index = end + 1
        module.end = items[index][2]
        modules[module.name] = module
        index += 1
    return modules


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_clock_gate(cell):
    return cell.startswith("ICG")


def scan_cone(modules, directions, order):
    """Kept instance positions per module.

    We simulate only what the shift can reach: every scan flop, clock gate and
    partition, and the fan-in of the flops' SI, CLK and SE pins, the clock
    gates' CLK and SE pins and the scan_out ports. The whole netlist took
    Icarus minutes per partition. D pins, clock gate enables and macro outputs
    outside the cone are left undriven, so that a shift that wrongly depends on
    them shows X at scan_out.
    """
    needed_inputs = {}
    kept = {}
    for name in order:
        module = modules[name]
        drivers = {}
        for position, (cell, instance, connections, _, _) in enumerate(module.instances):
            ports = modules[cell].ports if cell in modules else directions.get(cell)
            if ports is None:
                raise Refused(f"{name}: no model gives the pins of {cell}")
            for pin, expression in connections.items():
                if pin not in ports:
                    raise Refused(f"{name}: {cell} has no pin {pin} ({instance})")
                if ports[pin] == "output":
                    for bit in module.bits(expression):
                        drivers[bit] = (position, pin)
        assigned = {}
        for left, right in module.assigns:
            assigned.update(zip(module.bits(left), module.bits(right)))

        # Roots: the scan pins of flops, clock gates and partitions, and scan_out
        keep = set()
        work = []
        for position, (cell, instance, connections, _, _) in enumerate(module.instances):
            if is_scan_flop(cell):
                pins = ("SI", "CLK", "SE")
            elif is_clock_gate(cell):
                pins = ("CLK", "SE")
            elif cell in modules:
                inner = modules[cell]
                pins = [pin for pin, direction in inner.ports.items()
                        if direction == "input" and any(bit in needed_inputs[cell] for bit in inner.bits([pin]))]
            else:
                continue
            keep.add(position)
            for pin in pins:
                if pin in connections:
                    work += module.bits(connections[pin])
        if module.ports.get("scan_out") == "output":
            work += module.bits(["scan_out"])

        reached = set()
        while work:
            bit = work.pop()
            if bit in reached:
                continue
            reached.add(bit)
            if bit in assigned:
                work.append(assigned[bit])
                continue
            if bit not in drivers:
                continue
            position, _ = drivers[bit]
            cell, _, connections, _, _ = module.instances[position]
            if position in keep or cell.startswith("fake"):
                continue
            keep.add(position)
            for pin, expression in connections.items():
                if directions.get(cell, {}).get(pin) == "input":
                    work += module.bits(expression)
        kept[name] = keep
        needed_inputs[name] = {bit for bit in reached if bit.split("[")[0] in module.ports}
    return kept


def write_netlist(path, modules, kept):
    """Write the kept instances of every module; return their count and the total, both flat."""
    placed = {name: 0 for name in modules}
    placed[list(modules)[-1]] = 1
    for name in reversed(list(modules)):
        for cell, *_ in modules[name].instances:
            if cell in placed:
                placed[cell] += placed[name]
    total = 0
    written = 0
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the final netlists\n")
        for name, module in modules.items():
            cursor = module.start
            for position, (_, _, _, start, end) in enumerate(module.instances):
                total += placed[name]
                if kept is not None and position not in kept[name]:
                    handle.write(module.text[cursor:start])
                    cursor = end
                else:
                    written += placed[name]
            handle.write(module.text[cursor:module.end] + "\n")
    return written, total


def reference(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def prepare(options):
    if len(options.pairs) % 2 or not options.pairs:
        raise Refused("give NETLIST CHAINS pairs, the level under test first")
    netlists = options.pairs[0::2]
    chain_files = options.pairs[1::2]
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise Refused(f"module {name} is defined twice")
            modules[name] = module
    designs = {}
    for path in chain_files:
        design, chains = read_chains(path)
        designs.setdefault(design, chains)
    top = list(designs)[0]
    if top not in modules:
        raise Refused(f"{netlists[0]} has no module {top}")
    ports = modules[top].ports
    for port in ("core_clk", "core_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in ports:
            raise Refused(f"module {top} has no port {port}")
    width = len(modules[top].bits(["scan_in"]))
    if len(modules[top].bits(["scan_out"])) != width:
        raise Refused(f"module {top} has scan_in and scan_out of different widths")
    instances = {module: {instance: cell for cell, instance, *_ in modules[module].instances} for module in modules}

    # Expected chains by scan_in bit, with each flop's module and path
    plan = {}
    for chain in designs[top]:
        plan[chain["scan_in"]] = dict(chain, owner=top, prefix="dut", level=top)
    if top == "fbc_top":
        for bit, (instance, inner_bit) in TOP_THROUGH.items():
            cell = instances[top].get(instance)
            if cell is None:
                raise Refused(f"fbc_top has no instance {instance}")
            if cell not in designs or cell not in modules:
                raise Refused(f"no netlist and scan_chains.txt given for {cell} ({instance})")
            inner = [chain for chain in designs[cell] if chain["scan_in"] == inner_bit]
            if len(inner) != 1:
                raise Refused(f"{cell} has no single chain on scan_in[{inner_bit}]")
            if bit in plan:
                raise Refused(f"scan_in[{bit}] of fbc_top is listed twice")
            plan[bit] = dict(inner[0], scan_in=bit, scan_out=bit, owner=cell, prefix=f"dut.{instance}",
                             level=instance)
    for bit, chain in plan.items():
        if chain["scan_out"] != bit:
            raise Refused(f"chain scan_in[{bit}] ends on scan_out[{chain['scan_out']}]")
    if sorted(plan) != list(range(width)):
        raise Refused(f"{top} has scan_in[{width - 1}:0] but chains are listed for {sorted(plan)}")
    for chain in plan.values():
        for flop in chain["flops"]:
            cell = instances[chain["owner"]].get(flop)
            if cell is None or not is_scan_flop(cell):
                raise Refused(f"{flop} of chain scan_in[{chain['scan_in']}] is no scan flop in {chain['owner']}")

    # Scan cone, partitions before the modules that place them
    order = []

    def visit(name):
        if name in order:
            return
        for cell, *_ in modules[name].instances:
            if cell in modules:
                visit(cell)
        order.append(name)
    visit(top)
    unused = set(modules) - set(order)
    if unused:
        raise Refused(f"{top} does not place {', '.join(sorted(unused))}")
    directions = pin_directions(options.models)
    kept = None if options.full else scan_cone(modules, directions, order)
    written, total = write_netlist(f"{options.work}/netlist.v", {name: modules[name] for name in order}, kept)
    print(f"{top}: simulating {written} of {total} instances{'' if options.full else ', the scan cone'}")

    longest = max(chain["length"] for chain in plan.values())
    cycles = 2 * longest + MARGIN
    generator = random.Random(1)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    digits = (width + 3) // 4
    with open(f"{options.work}/pattern.hex", "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        for cycle in range(cycles):
            word = sum(streams[bit][cycle] << bit for bit in range(width))
            handle.write(f"{word:0{digits}x}\n")

    with open(f"{options.work}/probes.svh", "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        for bit in range(width):
            chain = plan[bit]
            handle.write(f'$fwrite(result, "probe {bit} ");\n')
            for flop in chain["flops"]:
                handle.write(f'$fwrite(result, "%b", {chain["prefix"]}.{reference(flop)}.QN);\n')
            handle.write('$fwrite(result, "\\n");\n')

    with open(f"{options.work}/plan.json", "w") as handle:
        json.dump({"top": top, "width": width, "cycles": cycles,
                   "chains": {str(bit): {key: chain[key] for key in ("clock", "length", "level", "flops")}
                              for bit, chain in plan.items()},
                   "streams": streams}, handle)
    with open(f"{options.work}/settings", "w") as handle:
        handle.write(f"{top} {width} {cycles} {int('ring_clk' in ports)}\n")


# Verdict

def find_delay(out, stream, cycles):
    """Smallest delay and polarity at which out repeats stream up to the last cycle, or None."""
    for delay in range(cycles - MARGIN // 2 + 1):
        for polarity in (0, 1):
            if all(out[cycle] == stream[cycle - delay] ^ polarity for cycle in range(delay, cycles)):
                return delay, polarity
    return None


def judge(options):
    with open(f"{options.work}/plan.json") as handle:
        plan = json.load(handle)
    width = plan["width"]
    cycles = plan["cycles"]
    streams = plan["streams"]
    outs = []
    probes = {}
    ended = False
    with open(options.result) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "out" and len(words[1]) == width:
                outs.append(words[1])
            elif len(words) in (2, 3) and words[0] == "probe" and words[1].isdigit():
                probes[int(words[1])] = words[2] if len(words) == 3 else ""
            elif words == ["end", str(cycles)]:
                ended = True
            else:
                raise Refused(f"{options.result}:{number}: cannot read the line {line.strip()!r}")
    if not ended or len(outs) != cycles:
        raise Refused(f"the bench wrote {len(outs)} of {cycles} cycles and {'an' if ended else 'no'} end line")

    failed = 0
    print(f"{'chain':<27} {'level':<8} {'clock':<9} {'listed':>6} {'found':>6}  {'polarity':<9} "
          f"{'flops in place':<15} result")
    for bit in range(width):
        chain = plan["chains"][str(bit)]
        expected = chain["length"]
        column = width - 1 - bit
        out = [int(word[column]) if word[column] in "01" else None for word in outs]
        found = find_delay(out, streams[bit], cycles)
        problems = []
        if found is None:
            length_text, polarity_text = "none", "-"
            problems.append("broken")
            for other in range(width):
                elsewhere = find_delay(out, streams[other], cycles) if other != bit else None
                if elsewhere is not None:
                    problems.append(f"gives scan_in[{other}] after {elsewhere[0]}")
        else:
            delay, polarity = found
            length_text = str(delay)
            polarity_text = "inverted" if polarity else "same"
            if delay < expected:
                problems.append("shorter")
            elif delay > expected:
                problems.append("longer")
            if polarity != delay % 2:
                problems.append("inverted wrongly")

        # After the last edge, flop j from scan_in holds bit cycles-1-j, inverted j+1 times
        bits = probes.get(bit)
        if bits is None or len(bits) != expected:
            place_text = "not read"
            problems.append("flops not read")
        else:
            wrong = [index for index, value in enumerate(bits)
                     if value != str(streams[bit][cycles - 1 - index] ^ ((index + 1) % 2))]
            place_text = f"{expected - len(wrong)} of {expected}"
            if wrong:
                problems.append(f"first flop out of place: {chain['flops'][wrong[0]]} at {wrong[0]}")

        name = f"scan_in[{bit}] -> scan_out[{bit}]"
        verdict = "ok" if not problems else "FAIL " + ", ".join(problems)
        failed += bool(problems)
        print(f"{name:<27} {chain['level']:<8} {chain['clock']:<9} {expected:>6} {length_text:>6}  "
              f"{polarity_text:<9} {place_text:<15} {verdict}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare")
    making.add_argument("--work", required=True)
    making.add_argument("--full", action="store_true", help="simulate the whole netlist")
    making.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    making.add_argument("pairs", nargs="+", metavar="NETLIST CHAINS")
    judging = commands.add_parser("judge")
    judging.add_argument("--work", required=True)
    judging.add_argument("result")
    options = parser.parse_args()
    try:
        if options.command == "prepare":
            prepare(options)
        elif not judge(options):
            sys.exit(1)
    except (Refused, OSError) as error:
        print(f"scan_shift: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
