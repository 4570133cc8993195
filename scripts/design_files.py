#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line, for Verilator's -f."""
import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
