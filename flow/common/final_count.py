#!/usr/bin/env python3
"""Cell count and threshold voltage share of the final netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.28


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final Verilog netlist, physical-only cells removed")
    parser.add_argument("--report", required=True, help="file for the PASS or FAIL line")
    parser.add_argument("--figures", required=True, help="file for the counts")
    args = parser.parse_args()

    # Count the standard cell instances by flavour
    path = Path(args.netlist)
    if not path.is_file():
        print(f"final count: netlist {path} is missing", file=sys.stderr)
        return 1
    masters = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", path.read_text(), re.M))
    if not masters:
        print(f"final count: no ASAP7 cell in {path}", file=sys.stderr)
        return 1
    flavours = Counter()
    for name, count in masters.items():
        flavours[name.rsplit("_", 1)[1]] += count
    total = sum(flavours.values())
    slvt = flavours["SL"] / total

    figures = (f"cells standard_cells {total} lvt {flavours['L']} rvt {flavours['R']} slvt {flavours['SL']} "
               f"slvt_pct {100 * slvt:.1f}")
    verdict = f"{'PASS' if slvt <= SLVT_LIMIT else 'FAIL'} slvt_share {100 * slvt:.1f}% <= {100 * SLVT_LIMIT:.0f}%"
    Path(args.figures).write_text(figures + "\n")
    Path(args.report).write_text(verdict + "\n")
    print(f"final count: {figures}", flush=True)
    print(f"final count: {verdict}", flush=True)
    return 0 if slvt <= SLVT_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
