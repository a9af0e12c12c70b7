#!/usr/bin/env python3
"""Power by unit and by kind, from a per-instance power table.

Reads the sign-off's power/instances.tsv, or a table of the same columns from
flow/power_estimate.tcl, and prints the design plan's breakdown: registers by
unit, the clock tree's buffers by size, clock gates, logic and memories.

    flow/power_breakdown.py TABLE [--csv OUT]
"""

import argparse
import collections
import csv
import re
import sys

KINDS = (
    ("register", re.compile(r"^sg13g2_s?dfrbp")),
    ("clock gate", re.compile(r"^sg13g2_s?lgcp")),
    ("memory", re.compile(r"^RM_IHPSG13_")),
    ("fill", re.compile(r"^sg13g2_(fill|decap|antennanp)")),
)
# Buffers of the clock tree, by the names that the tree builder gives them
TREE = re.compile(r"^(clkbuf_|clkload)")


def kind_of(instance, cell):
    for kind, pattern in KINDS:
        if pattern.match(cell):
            return kind
    if TREE.match(instance):
        return "clock tree"
    return "logic"


def unit_of(instance):
    first = instance.split(".")[0]
    if first.startswith("spare_"):
        return "spare flops"
    if re.match(r"u_wave_channel\d", first):
        return "u_wave_channel0 to 3"
    if first in ("u_nozzle_select", "u_drop_table"):
        return "u_nozzle_select, u_drop_table"
    return first


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--csv")
    args = parser.parse_args()

    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    tree = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    with open(args.table) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"FAIL  {args.table}: not a per-instance power table")
        for fields in reader:
            if len(fields) != len(header):
                sys.exit(f"FAIL  {args.table}: unparsed line {fields!r}")
            instance, cell = fields[0], fields[1]
            power = float(fields[-1]) * 1e3
            kind = kind_of(instance, cell)
            kinds[kind][0] += 1
            kinds[kind][1] += power
            if kind == "register":
                unit = unit_of(instance)
                units[unit][0] += 1
                units[unit][1] += power
            elif kind == "clock tree":
                tree[cell][0] += 1
                tree[cell][1] += power
            total += power
            rows += 1
    if rows == 0 or kinds["register"][0] == 0:
        sys.exit(f"FAIL  {args.table}: no registers")

    lines = [("part", "mW", "cells", "uW per cell")]
    count, power = kinds["register"]
    lines.append(("register cells, all", f"{power:.2f}", str(count), ""))
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append((f"  {unit}", f"{power:.2f}", str(count), f"{power * 1e3 / count:.2f}"))
    count, power = kinds["clock tree"]
    sizes = ", ".join(f"{n} {cell.replace('sg13g2_', '')}" for cell, (n, _) in sorted(tree.items()))
    lines.append((f"clock tree buffers ({sizes})", f"{power:.2f}", str(count), ""))
    for kind in ("clock gate", "logic", "memory"):
        count, power = kinds[kind]
        lines.append((kind if kind != "clock gate" else "clock gates", f"{power:.2f}", str(count), ""))
    lines.append(("total", f"{total:.2f}", str(rows - kinds["fill"][0]), ""))

    width = max(len(line[0]) for line in lines)
    for line in lines:
        print(f"{line[0]:<{width}}  {line[1]:>7}  {line[2]:>6}  {line[3]:>11}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            csv.writer(handle).writerows(lines)


if __name__ == "__main__":
    main()
