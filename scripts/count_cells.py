#!/usr/bin/env python3
"""Cells, flops and area of each unit, from the synthesis report of cells by module."""

import re
import sys


def read_modules(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            current = header.group(1)
            if current == "design hierarchy":
                current = None
            else:
                modules[current] = []
            continue
        if current is None:
            continue
        row = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if row and row.group(3) != "cells":
            modules[current].append((row.group(3), int(row.group(1)), float(row.group(2))))
    return modules


def main():
    modules = read_modules(sys.argv[1])
    if not modules or "bifpn_neck" not in modules:
        sys.exit(f"count_cells: no module table in {sys.argv[1]}")
    rows = []
    for name, cells in modules.items():
        logic = [c for c in cells if not c[0].startswith("RM_IHPSG13")]
        flops = [c for c in logic if re.match(r"sg13g2_(s?dfr|dfrbp)", c[0])]
        rows.append((
            name,
            sum(c[1] for c in logic),
            sum(c[1] for c in flops),
            sum(c[2] for c in logic),
            sum(c[1] for c in cells if c[0].startswith("RM_IHPSG13")),
        ))
    rows.sort(key=lambda row: -row[3])
    total = tuple(sum(row[i] for row in rows) for i in range(1, 5))
    print(f"{'unit':<14}{'cells':>10}{'flops':>9}{'area um2':>14}{'macros':>8}")
    for name, cells, flops, area, macros in rows + [("total", *total)]:
        print(f"{name:<14}{cells:>10}{flops:>9}{area:>14.0f}{macros:>8}")


if __name__ == "__main__":
    main()
