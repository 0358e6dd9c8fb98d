#!/usr/bin/env python3
# Kerava-SRT worst paths by class

import argparse
import re
import sys
from pathlib import Path

CLASSES = [
    "SRAM read to register",
    "register to SRAM input",
    "multiplier or IDFT arithmetic",
    "accumulate loop",
    "operand bus",
    "crossing",
    "port",
    "scan chain",
    "control and other",
]

ARITHMETIC = re.compile(r"u_lane\.(mult|partial|sum|square|power|total_power)|^u_idft\.|^u_despreader\.(product|joined|operand|ramp)")
ACCUMULATE = re.compile(r"u_lane\.acc_(re|im)_(sum|carry)")
OPERAND_BUS = re.compile(r"^u_store\.g_group\[\d+\]\.stage_|^u_array\.(g_operand|bus_captured|select_operand|lane_operand)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_facts(path):
    if not path.is_file():
        fail(f"no timing facts at {path}")
    slacks = []
    clock_of = {}
    macro_pins = set()
    with path.open() as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7:
                    fail(f"{path}:{number}: unread slack line")
                slacks.append((fields[1], fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
            elif kind == "sink":
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "macro_pin":
                macro_pins.add(fields[1])
    if not slacks:
        fail(f"{path} holds no slack lines")
    return slacks, clock_of, macro_pins


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(end, start, clock_of, macro_pins):
    if start in macro_pins:
        return "SRAM read to register"
    if end in macro_pins:
        return "register to SRAM input"
    if "/" not in start or "/" not in end:
        return "port"
    if end.endswith("/SI"):
        return "scan chain"
    start_clock = clock_of.get(instance(start))
    end_clock = clock_of.get(instance(end))
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    if ACCUMULATE.search(end):
        return "accumulate loop"
    if OPERAND_BUS.search(end) or OPERAND_BUS.search(start):
        return "operand bus"
    if ARITHMETIC.search(end):
        return "multiplier or IDFT arithmetic"
    return "control and other"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold endpoints of a sign-off run, by class")
    parser.add_argument("run", type=Path, help="the sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--checks", nargs="+", default=["setup:SS", "hold:FF"],
                        help="checks and corners to list, such as setup:SS hold:FF hold:SS")
    arguments = parser.parse_args()

    checks = []
    for item in arguments.checks:
        check, _, corner = item.partition(":")
        if check not in ("setup", "hold") or corner not in ("SS", "TT", "FF"):
            fail(f"cannot read the check {item}")
        checks.append(("max" if check == "setup" else "min", corner))

    for side, corner in checks:
        path = arguments.run / "timing" / arguments.mode / corner / "sta.tsv"
        print(f"paths: reading {path}", file=sys.stderr)
        slacks, clock_of, macro_pins = read_facts(path)
        ends = sorted((s for s in slacks if s[0] == side), key=lambda s: s[2])
        if not ends:
            fail(f"{path} has no {side} slack")
        check = "setup" if side == "max" else "hold"
        print(f"Worst {check} endpoints, {arguments.mode}, {corner}\n")
        rows = []
        for _, _, slack, end, start in ends[: arguments.count]:
            rows.append([f"``{start}``", f"``{end}``", f"{slack:+.1f}", classify(end, start, clock_of, macro_pins)])
        print(table(["start point", "end point", "slack (ps)", "class"], rows))

        worst = {}
        close = {}
        total = {}
        for _, _, slack, end, start in ends:
            kind = classify(end, start, clock_of, macro_pins)
            worst[kind] = min(worst.get(kind, slack), slack)
            total[kind] = total.get(kind, 0) + 1
            if slack < 10.0:
                close[kind] = close.get(kind, 0) + 1
        print(f"{check.capitalize()} slack by class, {arguments.mode}, {corner}\n")
        rows = [[kind, f"{worst[kind]:+.1f}", f"{close.get(kind, 0):,}", f"{total[kind]:,}"]
                for kind in CLASSES if kind in worst]
        print(table(["class", "worst (ps)", "under 10 ps", "endpoints"], rows))
        print(f"paths: {len(ends)} {check} endpoints at {corner}", file=sys.stderr)


if __name__ == "__main__":
    main()
