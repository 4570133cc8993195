#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts: name, layer and shape.

usage: lef_pins.py NEW.lef OLD.lef

Prints "lef_pins:" lines and ends with PASS when every pin of OLD is in NEW
on the same layers with the same rectangles and NEW has no other pin;
supply pins are compared like any other.
"""
import re
import sys


def pins(path):
    found = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            found[name] = set()
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            numbers = re.findall(r"-?\d+\.?\d*", line)
            found[name].add((layer, tuple(round(float(value), 4) for value in numbers[-4:])))
    return found


new_path, old_path = sys.argv[1:3]
new, old = pins(new_path), pins(old_path)
if not old:
    print(f"lef_pins: FAIL no pins in {old_path}")
    sys.exit(1)
missing = sorted(set(old) - set(new))
extra = sorted(set(new) - set(old))
moved = sorted(name for name in set(old) & set(new) if old[name] != new[name])
print(f"lef_pins: {len(old)} pins in {old_path}, {len(new)} in {new_path}")
for label, names in (("missing", missing), ("extra", extra), ("different layer or shape", moved)):
    if names:
        print(f"lef_pins: {len(names)} {label}: {' '.join(names[:10])}")
if missing or extra or moved:
    print("lef_pins: FAIL")
    sys.exit(1)
print("lef_pins: PASS every pin the same in name, layer and shape")
