"""Trial databases for timing the top's detailed router (not part of the flow).

Usage: openroad -python -exit route_cost.py count IN.odb
       openroad -python -exit route_cost.py drop-rail-cuts IN.odb OUT.odb

count lists the supply nets' shapes by layer pair, with the cut count of each
via kind. drop-rail-cuts writes a copy without the via arrays between the
M1 and M2 rails, so that one detailed-routing pass can be timed with and
without their cuts (runs/newmarket_agg_route_5.rst). The copy is for timing
only: its rails are no longer joined.
"""

import collections
import sys

import odb


def supply_boxes(block):
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                yield box


def via_of(box):
    return box.getTechVia() or box.getBlockVia()


def count(block):
    kinds = collections.Counter()
    cuts = collections.Counter()
    for box in supply_boxes(block):
        if box.isVia():
            via = via_of(box)
            key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            kinds[key] += 1
            cuts[key] += sum(1 for shape in via.getBoxes()
                             if shape.getTechLayer().getType() == "CUT")
        else:
            kinds[(box.getTechLayer().getName(), box.getWireShapeType())] += 1
    for key in sorted(kinds):
        extra = f" with {cuts[key]} cuts" if key in cuts else ""
        print(f"{key[0]} {key[1]}: {kinds[key]}{extra}")


def drop_rail_cuts(block):
    dropped = 0
    for box in supply_boxes(block):
        if box.isVia() and via_of(box).getBottomLayer().getName() == "M1":
            odb.dbSBox.destroy(box)
            dropped += 1
    if dropped == 0:
        raise SystemExit("route_cost.py: no M1-M2 via array found")
    print(f"dropped {dropped} M1-M2 via arrays")


def main(argv):
    if len(argv) < 3 or argv[1] not in ("count", "drop-rail-cuts"):
        raise SystemExit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[2])
    block = db.getChip().getBlock()
    if argv[1] == "count":
        count(block)
    else:
        if len(argv) != 4:
            raise SystemExit(__doc__)
        drop_rail_cuts(block)
        odb.write_db(db, argv[3])


main(sys.argv)
