# deliberate test bug: the partition's tap cells are taken out of a copy of the top's GDS
"""Write a copy of a GDS whose cell agg_lane holds no tap cell

usage: well_taps_break.py INPUT.gds OUTPUT.gds
"""

import re
import sys

import klayout.db as db


def main():
    source, broken = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    lane = layout.cell("agg_lane")
    if lane is None:
        print("well_taps_break: the GDS has no cell agg_lane", file=sys.stderr)
        return 1
    doomed = [inst for inst in lane.each_inst() if re.match(r"TAPCELL", inst.cell.name)]
    for inst in doomed:
        inst.delete()
    if not doomed:
        print("well_taps_break: agg_lane holds no tap cell to remove", file=sys.stderr)
        return 1
    layout.write(broken)
    print(f"well_taps_break: removed {len(doomed)} tap cells from agg_lane")
    return 0


if __name__ == "__main__":
    sys.exit(main())
