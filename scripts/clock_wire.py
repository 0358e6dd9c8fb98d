#!/usr/bin/env python3
"""Routed wire of the clock nets in a DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
args = parser.parse_args()

# Sum each clock net's routed segments
units = None
total = 0.0
nets = 0
in_nets = False
statement = []
with open(args.def_file) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if "+ USE CLOCK" not in text:
            continue
        nets += 1
        for piece in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", text)[1:]:
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    total += abs(nx - x) + abs(ny - y)
                x, y = nx, ny

if units is None or not nets:
    print("clock_wire: FAIL, no units or no clock net in", args.def_file)
    sys.exit(1)
print(f"clock_wire: {nets} clock nets, {total / units:.0f} um of routed wire")
