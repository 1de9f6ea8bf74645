#!/usr/bin/env python3
"""Synthesized cell count"""

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.28


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="Yosys statistics of the synthesized netlist")
    parser.add_argument("--report", required=True, help="file for the count lines")
    args = parser.parse_args()

    # Read the cell lines
    cells = {}
    for line in Path(args.stat).read_text().splitlines():
        found = re.match(r"^\s+(\d+)\s+(\d[\d.]*(?:[Ee][+-]?\d+)?)\s+(\S+)\s*$", line)
        if found and found.group(3) != "cells":
            cells[found.group(3)] = cells.get(found.group(3), 0) + int(found.group(1))
    if not cells:
        print(f"cell count: no cell lines in {args.stat}", file=sys.stderr)
        return 1

    # Split by threshold voltage
    standard = {name: count for name, count in cells.items() if "_ASAP7_75t_" in name}
    macros = {name: count for name, count in cells.items() if name not in standard}
    flavours = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    for name, count in standard.items():
        flavours[name.rsplit("_", 1)[1]] += count
    total = sum(standard.values())
    flops = sum(count for name, count in standard.items() if re.match(r"(DFF|SDF|ASYNC)", name))
    slvt = flavours["SL"] / total if total else 0.0

    lines = [
        f"standard_cells {total}",
        f"flops {flops}",
        "macros " + " ".join(f"{name}={count}" for name, count in sorted(macros.items())),
        "vt " + " ".join(f"{key}={100 * value / total:.1f}%" for key, value in flavours.items() if total),
    ]
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"cell count: {line}")
    if slvt >= SLVT_LIMIT:
        print(f"cell count: SLVT takes {100 * slvt:.1f}% of the cells, limit {100 * SLVT_LIMIT:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
