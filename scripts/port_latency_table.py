#!/usr/bin/env python3
# Kerava-SRT port register latency table

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
FABRIC_INSERTION_PS = 380.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Port register latency and hold slack by port group")
    parser.add_argument("latency", type=Path, help="port_register_latency.csv of the hand-off views")
    parser.add_argument("run", type=Path, help="the sign-off run's output folder, for hold at FF")
    arguments = parser.parse_args()

    # Read the latency at each port register
    if not arguments.latency.is_file():
        fail(f"no latency table at {arguments.latency}")
    with arguments.latency.open() as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    if not rows:
        fail(f"{arguments.latency} has no rows")
    latency = {}
    for row in rows:
        for port in row["ports"].split():
            for corner in CORNERS:
                value = row.get(f"latency_{corner}_ps", "")
                if value == "":
                    fail(f"{row['clock_pin']} has no latency at the {corner} corner")
                latency.setdefault((port, row["clock"]), {}).setdefault(corner, []).append(float(value))
    print(f"ports: {len(rows)} port register clock pins read", file=sys.stderr)

    # Read the hold slack at FF of each port group
    # The scan ports are timed in shift mode, since func mode holds scan_en at 0.
    hold = {}
    for mode in ("func", "shift"):
        facts = arguments.run / "timing" / mode / "FF" / "sta.tsv"
        if not facts.is_file():
            fail(f"no timing facts at {facts}")
        with facts.open() as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) != 7:
                    fail(f"{facts}:{number}: unread slack line")
                slack = float(fields[4]) * 1000.0
                end, start = fields[5], fields[6]
                for pin in (start, end):
                    if "/" in pin or group(pin).startswith("scan_") != (mode == "shift"):
                        continue
                    port = group(pin)
                    hold[port] = min(hold.get(port, slack), slack)
    print(f"ports: hold slack at FF for {len(hold)} port groups", file=sys.stderr)

    # Write the table
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    header = ["port group", "clock"] + [f"{corner} (ps)" for corner in CORNERS] + \
        [f"{FABRIC_INSERTION_PS:.0f} ps less SS (ps)", "hold at FF (ps)"]
    print(f"   * - {header[0]}")
    for cell in header[1:]:
        print(f"     - {cell}")
    for port, clock in sorted(latency):
        figures = latency[(port, clock)]
        print(f"   * - {port}")
        print(f"     - {clock}")
        for corner in CORNERS:
            print(f"     - {min(figures[corner]):.1f} to {max(figures[corner]):.1f}")
        gap_low = FABRIC_INSERTION_PS - max(figures["slow"])
        gap_high = FABRIC_INSERTION_PS - min(figures["slow"])
        print(f"     - {gap_low:.1f} to {gap_high:.1f}")
        print(f"     - {hold[port]:+.1f}" if port in hold else "     - not timed")


if __name__ == "__main__":
    main()
