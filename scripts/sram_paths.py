#!/usr/bin/env python3
# Kerava-SRT SRAM path slack by interface

import argparse
import re
import sys
from pathlib import Path

INTERFACES = [
    ("symbol store", "fakeram_256x64", re.compile(r"^u_store\.g_macro\[\d+\]\.u_sram\.u_ram$")),
    ("RE buffers", "fakeregfile_128x64", re.compile(r"^u_idft\.g_rebuf\[\d\]\.u_rebuf\.u_ram$")),
    ("IDFT sine table", "fakeram7_256x32", re.compile(r"^u_idft\.u_sine\.u_ram$")),
    ("ingress sine table", "fakeram7_256x32", re.compile(r"^u_despreader\.u_sine\.u_ram$")),
    ("phasor banks", "fakeram7_128x64", re.compile(r"^u_array\.g_lane\[\d\]\.g_used\.u_bank\.u_ram$")),
    ("Doppler profiles", "fakeram7_64x28", re.compile(r"^u_array\.u_profile_\d\.u_ram$")),
]

READ_PINS = {"rd_out", "rdata_out"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    if not path.is_file():
        fail(f"no timing facts at {path}")
    slacks = []
    macro_pins = set()
    with path.open() as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{number}: unread slack line")
                slacks.append((fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]))
            elif fields[0] == "macro_pin":
                macro_pins.add(fields[1])
    if not slacks or not macro_pins:
        fail(f"{path} holds no slack or no macro pin lines")
    return slacks, macro_pins


def interface_of(pin):
    instance, _, name = pin.rpartition("/")
    for label, _, pattern in INTERFACES:
        if pattern.match(instance):
            return label, re.sub(r"\[\d+\]$", "", name)
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Worst slack of every SRAM interface's reads and input pins")
    parser.add_argument("run", type=Path, help="the sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "TT", "FF"])
    arguments = parser.parse_args()

    # Gather the worst slack of each interface, pin group, check and corner
    worst = {}
    for corner in arguments.corners:
        path = arguments.run / "timing" / arguments.mode / corner / "sta.tsv"
        print(f"sram paths: reading {path}", file=sys.stderr)
        slacks, macro_pins = read_slacks(path)
        for side, slack, end, start in slacks:
            check = "setup" if side == "max" else "hold"
            for pin, direction in ((start, "read"), (end, "input")):
                if pin not in macro_pins:
                    continue
                label, group = interface_of(pin)
                if label is None:
                    fail(f"macro pin {pin} belongs to no interface")
                if (direction == "read") != (group in READ_PINS):
                    continue
                key = (label, direction, check, corner)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, group)

    # Print one row an interface
    columns = [("read", "setup"), ("input", "setup"), ("input", "hold"), ("read", "hold")]
    for corner in arguments.corners:
        print(f"SRAM interfaces, {arguments.mode}, {corner}, worst slack in ps and its pin group\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - interface\n     - macro")
        for direction, check in columns:
            print(f"     - {direction} {check}")
        for label, macro, _ in INTERFACES:
            print(f"   * - {label}\n     - ``{macro}``")
            for direction, check in columns:
                key = (label, direction, check, corner)
                if key in worst:
                    slack, group = worst[key]
                    print(f"     - {slack:+.1f} (``{group}``)")
                else:
                    print("     - none")
        print()
        print("A cell reads none where no endpoint has its worst path through those pins.\n")


if __name__ == "__main__":
    main()
