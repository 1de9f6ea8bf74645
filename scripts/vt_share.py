#!/usr/bin/env python3
"""Threshold flavour shares of Newmarket-AGG"""

import argparse
import re
import sys
from pathlib import Path

import flat_setup
import netlist
from flat_setup import CheckError

TAG = "vt_share"
SLVT_LIMIT = 28.0


def count(path, level):
    """Standard cells of a level by flavour; fillers, taps and decaps aside"""
    modules = netlist.read(path)
    if level not in modules:
        raise CheckError(f"no module {level} in {path}")
    flavours = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    others = set()
    for cell, _, _ in modules[level].instances:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not match:
            others.add(cell)
        elif flat_setup.PHYSICAL_ONLY.match(cell):
            physical += 1
        else:
            flavours[flat_setup.FLAVOURS[match.group(1)]] += 1
    return flavours, physical, sorted(others)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level")
    for level in flat_setup.LEVELS:
        parser.add_argument(f"--{level}", default=str(flat_setup.default_netlist(level)),
                            help=f"{level} netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    failures = []
    print(f"{'level':<14} {'cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT share':>10}  source")
    for level in flat_setup.LEVELS:
        path = flat_setup.netlist_of(getattr(arguments, level), work, level, TAG)
        flavours, physical, others = count(path, level)
        total = sum(flavours.values())
        if total == 0:
            raise CheckError(f"no standard cell in {path}")
        share = 100.0 * flavours["SLVT"] / total
        print(f"{level:<14} {total:>7} {flavours['SLVT']:>7} {flavours['LVT']:>7} {flavours['RVT']:>7} "
              f"{share:>9.1f}%  {getattr(arguments, level)}")
        flat_setup.say(TAG, f"{level}: left out {physical} taps, fillers and decaps and "
                            f"{len(others)} other masters ({', '.join(others) or 'none'})")
        if share > arguments.limit:
            failures.append(f"{level}: SLVT share {share:.1f}% over {arguments.limit:.0f}%")
    flat_setup.say(TAG, "the starting utilization of each level is printed by its floorplan check "
                        "(make check-floorplan-agg_lane, check-floorplan-newmarket_agg)")
    return flat_setup.finish(TAG, failures)


if __name__ == "__main__":
    sys.exit(flat_setup.main_guard(TAG, main))
