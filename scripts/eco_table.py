#!/usr/bin/env python3
# Kerava-SRT ECO before-and-after table

import argparse
import glob
import os
import sys

CLASSES = ["port", "scan_link", "register_to_sram", "other"]
MODES = ["func", "shift"]


def fail(text):
    print(f"FAIL: eco table: {text}")
    sys.exit(1)


# Read one folder of endpoint lists
def read_lists(folder):
    files = sorted(glob.glob(os.path.join(folder, "ends_*_*.tsv")))
    if len(files) != 6:
        fail(f"{folder} holds {len(files)} endpoint lists, not 6")
    hold = {}
    worst = {}
    for path in files:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] in ("hold", "setup") and len(fields) == 7:
                        check, mode, corner, end_pin, _start, path_class, slack = fields
                        if check == "hold":
                            hold[(mode, corner, end_pin)] = (path_class, float(slack))
                    elif fields[0] in ("worst_hold", "worst_setup") and len(fields) == 4:
                        worst[(fields[0][6:], fields[1], fields[2])] = float(fields[3])
                    else:
                        raise ValueError
                except ValueError:
                    fail(f"{path}:{number} is not understood: {line.strip()}")
    if len(worst) != 12:
        fail(f"{folder} gives {len(worst)} worst figures, not 12")
    return hold, worst


# Sum up one side by class
def by_class(hold, target):
    rows = {}
    for path_class in CLASSES:
        row = {}
        for corner in ("FF", "TT"):
            slacks = [slack for (mode, each_corner, _pin), (each_class, slack) in hold.items()
                      if each_corner == corner and each_class == path_class]
            row[corner] = min(slacks) if slacks else None
        under = {pin for (mode, corner, pin), (each_class, slack) in hold.items()
                 if corner in ("FF", "TT") and each_class == path_class and slack < target}
        row["under"] = len(under)
        rows[path_class] = row
    return rows


def show(value, limit):
    return f"{value:.2f}" if value is not None else f"over {limit:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fixes", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--list-limit", type=float, default=10.0)
    arguments = parser.parse_args()

    # Count the added cells by class
    added = {path_class: 0 for path_class in CLASSES}
    kept = []
    with open(arguments.fixes) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["endpoint", "class"]:
            fail(f"{arguments.fixes} has no header")
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields["class"] not in added or fields["action"] not in ("added", "kept_for_setup"):
                fail(f"{arguments.fixes} line is not understood: {line.strip()}")
            if fields["action"] == "added":
                added[fields["class"]] += 1
            else:
                kept.append(fields["endpoint"])
    print(f"eco table: {sum(added.values())} cells added, {len(kept)} endpoints kept for setup")

    # Compare the two sides
    before_hold, before_worst = read_lists(arguments.before)
    after_hold, after_worst = read_lists(arguments.after)
    before = by_class(before_hold, arguments.target)
    after = by_class(after_hold, arguments.target)
    print(f"{'class':18} {'added':>5} {'FF before':>10} {'FF after':>10} {'TT before':>10} {'TT after':>10}"
          f" {'under before':>12} {'under after':>11}")
    for path_class in CLASSES:
        print(f"{path_class:18} {added[path_class]:5d}"
              f" {show(before[path_class]['FF'], arguments.list_limit):>10}"
              f" {show(after[path_class]['FF'], arguments.list_limit):>10}"
              f" {show(before[path_class]['TT'], arguments.list_limit):>10}"
              f" {show(after[path_class]['TT'], arguments.list_limit):>10}"
              f" {before[path_class]['under']:12d} {after[path_class]['under']:11d}")
    for check in ("hold", "setup"):
        for mode in MODES:
            for corner in ("SS", "TT", "FF"):
                print(f"worst {check:5} {mode:5} {corner}: {before_worst[(check, mode, corner)]:9.2f}"
                      f" -> {after_worst[(check, mode, corner)]:9.2f} ps")
    for pin in kept:
        print(f"kept for setup: {pin}")


if __name__ == "__main__":
    main()
