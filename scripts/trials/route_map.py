"""Where the top's detailed router works (a trial script, not part of the flow).

Usage: openroad -python -exit route_map.py fill IN.odb
       python3 route_map.py markers ROUTER_REPORT [BIN_UM]

fill bins the standard cells' area (taps, fillers and decaps left out) into
10 um bins of the east leg (from x = 155 um and the core's south edge), each
cell wholly in the bin that holds its centre, as a share of the bin's area,
and prints the fullest bins, the counts over 60% and 70%, and the cell mix
of the box around the stream counters' registers. markers reads a report of
detailed_route -output_drc, counts its markers by type and layer, prints a
map of them in bins (20 um unless given) and the share inside that box
(runs/newmarket_agg_route_6.rst).
"""

import collections
import math
import re
import sys

# The box around u_counters' register array in the tenth pass, in um
BOX = (280.0, 120.0, 380.0, 200.0)
X0 = 155.0
BIN = 10.0


def in_box(x, y):
    return BOX[0] <= x <= BOX[2] and BOX[1] <= y <= BOX[3]


def fill(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    y0 = block.getCoreArea().yMin() / dbu
    area = collections.Counter()
    mix = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() != "CORE" or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        key = (math.floor((x - X0) / BIN), math.floor((y - y0) / BIN))
        area[key] += master.getWidth() * master.getHeight() / dbu / dbu
        if in_box(x, y):
            mix[re.sub(r"_ASAP7_75t_.*", "", name)] += 1
    if not area:
        sys.exit("route_map.py: no standard cell in " + path)
    shares = sorted(((a / (BIN * BIN), k) for k, a in area.items()), reverse=True)
    print("fill: fullest bins " + ", ".join(
        f"{s:.1%} at x {X0 + k[0] * BIN:.0f} y {y0 + k[1] * BIN:.0f}" for s, k in shares[:3]))
    print(f"fill: bins over 60% {sum(1 for s, _ in shares if s > 0.6)}, "
          f"over 70% {sum(1 for s, _ in shares if s > 0.7)}")
    print(f"fill: cells in the box {sum(mix.values())}: " + ", ".join(
        f"{name} {count}" for name, count in mix.most_common(6)))


MARKER = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def markers(path, size):
    kinds = collections.Counter()
    grid = collections.Counter()
    kind = None
    count = inside = 0
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                continue
            match = MARKER.match(text)
            if match:
                if kind is None:
                    sys.exit(f"route_map.py: a marker with no type in {path}: {text}")
                x, y = float(match.group(1)), float(match.group(2))
                kinds[(kind, match.group(5))] += 1
                grid[(int(x // size), int(y // size))] += 1
                count += 1
                inside += in_box(x, y)
                kind = None
            elif text.startswith("bbox"):
                sys.exit(f"route_map.py: an unread marker line in {path}: {text}")
    if count == 0:
        sys.exit(f"route_map.py: no marker in {path}")
    print(f"markers: {count}, {inside} ({inside / count:.0%}) in the box {BOX}")
    for (name, layer), n in kinds.most_common(8):
        print(f"markers: {n:6d} {name} on {layer}")
    columns = max(k[0] for k in grid) + 1
    for row in range(max(k[1] for k in grid), -1, -1):
        print(f"{row * size:5.0f} " + "".join(f"{grid.get((c, row), 0):5d}" for c in range(columns)))


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "fill":
        fill(sys.argv[2])
    elif len(sys.argv) >= 3 and sys.argv[1] == "markers":
        markers(sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 20.0)
    else:
        sys.exit(__doc__)
