#!/usr/bin/env python3
"""Zero-delay Verilog models, from the Liberty functions, of the ASAP7 cells that some netlists use."""

import argparse
import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(\S)", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
CELL = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def fail(message):
    sys.exit(f"scan_cell_models: {message}")


def used_cells(netlists):
    """Cell types that the netlists instantiate, and whether each one is ever connected."""
    used = {}
    defined = set()
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(MODULE.findall(text))
        for cell, _, first in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            connected = first != ")"
            used[cell] = used.get(cell, False) or connected
    return used, defined


# Liberty reading

def tokens(text):
    for match in TOKEN.finditer(text):
        value = match.group(0)
        if value.isspace() or value.startswith("/*") or value == "\\\n":
            continue
        yield value


def parse_group(items, position):
    """Statements up to the closing brace: (attributes, [(kind, args, attributes, children)])."""
    attributes = {}
    children = []
    while position < len(items):
        name = items[position]
        if name == "}":
            return attributes, children, position + 1
        following = items[position + 1]
        if following == ":":
            # Some cells leave out the semicolon after a simple attribute
            attributes[name] = items[position + 2].strip('"')
            position += 4 if items[position + 3] == ";" else 3
        elif following == "(":
            end = position + 2
            args = []
            while items[end] != ")":
                if items[end] != ",":
                    args.append(items[end].strip('"'))
                end += 1
            if items[end + 1] == "{":
                inner, grandchildren, position = parse_group(items, end + 2)
                children.append((name, args, inner, grandchildren))
            else:
                attributes[name] = args
                position = end + 2 if items[end + 1] == ";" else end + 1
        else:
            fail(f"unexpected Liberty token {name!r} before {following!r}")
    fail("unterminated Liberty group")


def cell_groups(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    braces = re.compile(r"[{}]")
    for match in CELL.finditer(text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        for brace in braces.finditer(text, match.end()):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                break
        body = list(tokens(text[match.end():brace.start()])) + ["}"]
        attributes, children, _ = parse_group(body, 0)
        yield name, attributes, children


# Liberty functions to Verilog

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()])")


def verilog_expression(function, names):
    """Liberty boolean function to a Verilog expression, with a space meaning AND."""
    items = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if not match:
            fail(f"cannot read the function {function!r}")
        items.append(match.group(1))
        position = match.end()

    def primary(index):
        item = items[index]
        if item == "!":
            inner, index = primary(index + 1)
            text = f"~{inner}"
        elif item == "(":
            inner, index = either(index + 1)
            if index >= len(items) or items[index] != ")":
                fail(f"unbalanced parentheses in {function!r}")
            text = f"({inner})"
            index += 1
        elif item in ("0", "1"):
            text = f"1'b{item}"
            index += 1
        elif item in names:
            text = item
            index += 1
        else:
            fail(f"unknown name {item!r} in {function!r}")
        while index < len(items) and items[index] == "'":
            text = f"~{text}"
            index += 1
        return text, index

    def both(index):
        text, index = primary(index)
        while index < len(items) and items[index] not in ("+", "|", "^", ")"):
            if items[index] in ("*", "&"):
                index += 1
            right, index = primary(index)
            text = f"{text} & {right}"
        return text, index

    def exclusive(index):
        text, index = both(index)
        while index < len(items) and items[index] == "^":
            right, index = both(index + 1)
            text = f"{text} ^ {right}"
        return text, index

    def either(index):
        text, index = exclusive(index)
        while index < len(items) and items[index] in ("+", "|"):
            right, index = exclusive(index + 1)
            text = f"{text} | {right}"
        return text, index

    text, index = either(0)
    if index != len(items):
        fail(f"trailing tokens in {function!r}")
    return text


def port_list(inputs, outputs):
    lines = [f"  output {name};" for name in outputs] + [f"  input {name};" for name in inputs]
    return ", ".join(outputs + inputs), lines


# Hand-written, as Liberty gives the clock gate as a state table. The enable
# is caught by a latch that is open while CLK is low, and SE holds it open. A
# CLK of X spoils the latch, so that a broken clock shows at scan_out.
ICG_TEMPLATE = """module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latched <= ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched <= 1'bx;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_model(name, attributes, children):
    pins = {}
    for kind, args, pin_attributes, _ in children:
        if kind == "pin":
            pins[args[0]] = pin_attributes
        elif kind in ("bus", "bundle"):
            fail(f"{name}: {kind} pins are not handled")
    directions = {pin: values.get("direction") for pin, values in pins.items()}
    inputs = sorted(pin for pin, direction in directions.items() if direction == "input")
    outputs = sorted(pin for pin, direction in directions.items() if direction == "output")
    if any(direction not in ("input", "output", "internal") for direction in directions.values()):
        fail(f"{name}: a pin direction is not handled: {directions}")
    if not outputs:
        fail(f"{name}: no output pin found")
    if any("three_state" in pins[pin] for pin in outputs):
        fail(f"{name}: three-state outputs are not handled")

    gating = attributes.get("clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            fail(f"{name}: clock gate {gating} with pins {inputs} {outputs} has no model")
        return ICG_TEMPLATE.format(name=name)
    if any(kind == "statetable" for kind, *_ in children):
        fail(f"{name}: a state table outside a clock gate is not handled")

    names = set(inputs)
    body = []
    storage = [child for child in children if child[0] in ("ff", "latch")]
    if len(storage) > 1:
        fail(f"{name}: more than one ff or latch group")
    for kind, args, store, _ in storage:
        state, inverse = args
        names.update((state, inverse))
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        clear = verilog_expression(store["clear"], set(inputs)) if "clear" in store else None
        preset = verilog_expression(store["preset"], set(inputs)) if "preset" in store else None
        if kind == "ff":
            body.append(f"  wire clocked_on = {verilog_expression(store['clocked_on'], set(inputs))};")
            events = ["posedge clocked_on"]
            update = verilog_expression(store["next_state"], set(inputs))
        else:
            body.append(f"  wire enable = {verilog_expression(store['enable'], set(inputs))};")
            events = []
            update = verilog_expression(store["data_in"], set(inputs))
        if clear is not None:
            body.append(f"  wire clear = {clear};")
            events.append("posedge clear")
        if preset is not None:
            body.append(f"  wire preset = {preset};")
            events.append("posedge preset")
        if kind == "ff":
            body.append(f"  always @({' or '.join(events)})")
        else:
            body.append("  always @*")
        branches = []
        if clear is not None:
            branches.append(f"if (clear) {state} <= 1'b0;")
        if preset is not None:
            branches.append(f"if (preset) {state} <= 1'b1;")
        # An edge or enable of X leaves the state X rather than a guess
        if kind == "ff":
            branches.append(f"if (clocked_on === 1'b1) {state} <= {update};")
            branches.append(f"{state} <= 1'bx;")
        else:
            branches.append(f"if (enable === 1'b1) {state} <= {update};")
            branches.append(f"if (enable !== 1'b0 && {state} !== {update}) {state} <= 1'bx;")
        body.append("    " + "\n    else ".join(branches))

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {verilog_expression(function, names)};")

    ports, declarations = port_list(inputs, outputs)
    return "\n".join([f"module {name} ({ports});", *declarations, *body, "endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--have", nargs="*", default=[], help="Verilog files whose modules need no model")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    used, defined = used_cells(options.netlists)
    for path in options.have:
        with open(path) as handle:
            defined.update(MODULE.findall(handle.read()))
    wanted = {cell for cell in used if cell not in defined}

    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        libraries += glob.glob(f"{options.platform}/lib/NLDM/asap7sc7p5t_*_{vt}_{options.corner}_nldm_*.lib*")
    if not libraries:
        fail(f"no Liberty files under {options.platform}/lib/NLDM")

    models = {}
    for path in sorted(libraries):
        for name, attributes, children in cell_groups(path, wanted):
            model = cell_model(name, attributes, children)
            if name in models and models[name] != model:
                fail(f"{name} has different functions in two Liberty files")
            models[name] = model

    # Taps, fillers and decaps have no Liberty and are never connected
    physical = sorted(cell for cell in wanted - models.keys() if not used[cell])
    missing = sorted(cell for cell in wanted - models.keys() if used[cell])
    if missing:
        fail(f"no Liberty function and no model for {', '.join(missing)}")

    with open(options.out, "w") as handle:
        handle.write(f"// Generated by scripts/scan_cell_models.py from {options.platform}/lib/NLDM ({options.corner})\n\n")
        for name in sorted(models):
            handle.write(models[name] + "\n")
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n\n")
    print(f"scan_cell_models: {len(models)} cells from Liberty, {len(physical)} without connections,"
          f" {len(defined & set(used))} defined elsewhere")


if __name__ == "__main__":
    main()
