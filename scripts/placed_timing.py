#!/usr/bin/env python3
# Kerava-SRT setup by path class

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from path_classes import ACCUMULATE, ARITHMETIC, OPERAND_BUS  # noqa: E402

CLASSES = [
    "SRAM read to register",
    "register to SRAM input",
    "multiplier or IDFT arithmetic",
    "accumulate loop",
    "operand bus",
    "port",
    "crossing",
    "scan chain",
    "control and other",
    "clock gate enable",
]
MACRO_PIN = re.compile(r"\.u_ram/")


def classify(row):
    end, start = row["end"], row["start"]
    if MACRO_PIN.search(start):
        return "SRAM read to register"
    if MACRO_PIN.search(end):
        return "register to SRAM input"
    if "/" not in start or "/" not in end:
        return "port"
    if end.endswith("/ENA") and "_icg" in end:
        return "clock gate enable"
    if row["launch_clock"] != row["capture_clock"]:
        return "crossing"
    if end.endswith("/SI"):
        return "scan chain"
    if ACCUMULATE.search(end):
        return "accumulate loop"
    if OPERAND_BUS.search(end) or OPERAND_BUS.search(start):
        return "operand bus"
    if ARITHMETIC.search(end):
        return "multiplier or IDFT arithmetic"
    return "control and other"


def read(path):
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["check"] == "setup"]
    if not rows:
        sys.exit(f"FAIL: {path} holds no setup lines")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst setup end point of each class, from the table of tools/placed_timing.tcl")
    parser.add_argument("tsv", type=Path)
    parser.add_argument("--rst", action="store_true", help="print an rst list-table")
    parser.add_argument("--top", type=int, default=0, help="also list the N worst end points")
    arguments = parser.parse_args()

    rows = read(arguments.tsv)
    worst = {}
    failing = {name: 0 for name in CLASSES}
    for row in rows:
        name = classify(row)
        slack = float(row["slack"])
        if slack < 0:
            failing[name] += 1
        if name not in worst or slack < float(worst[name]["slack"]):
            worst[name] = row

    header = ["class", "slack", "skew", "launch", "gates", "wire", "setup", "failing", "end point"]
    lines = []
    for name in CLASSES:
        row = worst.get(name)
        if row is None:
            lines.append([name, "-", "-", "-", "-", "-", "-", "0", "none under 1 ns"])
            continue
        gates = float(row["logic"]) + float(row["buffer"])
        lines.append([name, f"{float(row['slack']):+.1f}", f"{float(row['skew']):+.1f}", row["launch"],
                      f"{gates:.1f}", row["wire"], row["setup"], str(failing[name]), row["end"]])
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [header] + lines:
            print(f"   * - {line[0]}")
            for cell in line[1:]:
                print(f"     - {'``' + cell + '``' if cell is line[-1] and '/' in cell else cell}")
    else:
        print("\t".join(header))
        for line in lines:
            print("\t".join(line))
    total = sum(1 for row in rows if float(row["slack"]) < 0)
    tns = sum(min(0.0, float(row["slack"])) for row in rows)
    print(f"placed timing: worst {min(float(r['slack']) for r in rows):+.1f} ps, {total} end points failing, "
          f"TNS {tns:.0f} ps")
    if arguments.top:
        for row in sorted(rows, key=lambda r: float(r["slack"]))[: arguments.top]:
            print(f"{float(row['slack']):+8.1f} {float(row['skew']):+7.1f} {classify(row):30s} {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
