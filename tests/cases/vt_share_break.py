# deliberate test bug: two in five of the lane's cells become SLVT
#
# Used by scripts/selftest.py vt (make selftest-vt). Copies a lane netlist with
# every second and fifth LVT or RVT cell swapped for its SLVT twin, so that
# the SLVT share reaches 40%.
# Run as: python3 tests/cases/vt_share_break.py LANE.v BROKEN.v

import re
import sys

netlist_in, netlist_out = sys.argv[1:3]
count = 0


def swap(match):
    global count
    count += 1
    if match.group(1).strip().startswith(("TAPCELL", "FILLER", "DECAP")) or count % 5 not in (2, 4):
        return match.group(0)
    return f"{match.group(1)}_ASAP7_75t_SL{match.group(3)}"


text = re.sub(r"^(\s*\w+?)_ASAP7_75t_(L|R)(\s)", swap, open(netlist_in).read(), flags=re.M)
open(netlist_out, "w").write(text)
print(f"swapped two in five of {count} cells to SLVT in {netlist_out}")
