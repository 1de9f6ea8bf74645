"""One detailed-routing worker and the counters' clock rows (a trial script,
not part of the flow).

Usage: openroad -python -exit worker_probe.py strip IN.odb OUT.odb CLASS
       openroad -python -exit worker_probe.py box DB X0 Y0 X1 Y1
       openroad -python -exit worker_probe.py rows DB
       openroad -python -exit worker_probe.py pairs DB

strip copies a design that detailed_route_debug -dump_dr wrote, without one
class of supply shapes, so that detailed_route_run_worker can time the same
worker without them: upper (cuts from M5 up and wires above M5), stacks (cuts
from M2 to M5), above_m2 (every shape above M2), all (every supply shape).
box lists, for a worker's box in DBU, the cells by master, the signal nets
whose global-route guides enter it, and the clock nets among them with the
spread of their sinks. rows prints the half-perimeter of each counter pair's
gated clock (u_counters.g_lane*.g_stream*.row_clk) and of all other signal
nets. pairs counts how the first level of the counters' read multiplexer
pairs the counter pairs in each bit slice (runs/newmarket_agg_route_7.rst).
Every subcommand stops with an error when the design holds none of what it
reads.
"""

import collections
import re
import statistics
import sys

import odb

REGISTER = re.compile(
    r"u_counters\.g_lane\\\[(\d)\\\]\.g_stream\\\[(\d+)\\\]\.(words|frames)_count\\\[(\d+)\\\]"
)


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit("worker_probe: cannot read " + path)
    return db, db.getChip().getBlock()


def cut_layers(sbox):
    via = sbox.getTechVia() or sbox.getBlockVia()
    return [box.getTechLayer().getName() for box in via.getBoxes()]


def strip(src, dst, kind):
    if kind not in ("upper", "stacks", "above_m2", "all"):
        sys.exit("worker_probe: unknown class " + kind)
    db, block = load(src)
    layers = db.getTech().getLayers()
    order = {layer.getName(): i for i, layer in enumerate(layers)}
    m2, m5 = order["M2"], order["M5"]
    removed = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            doomed = []
            for sbox in swire.getWires():
                names = cut_layers(sbox) if sbox.isVia() else [sbox.getTechLayer().getName()]
                low = min(order[n] for n in names)
                high = max(order[n] for n in names)
                if kind == "upper":
                    hit = low >= m5 and (sbox.isVia() or low > m5)
                elif kind == "stacks":
                    hit = sbox.isVia() and low >= m2 and high <= m5
                elif kind == "above_m2":
                    hit = high > m2
                else:
                    hit = True
                if hit:
                    doomed.append(sbox)
                    removed[layers[low].getName() + ("-" + layers[high].getName() if high != low else "")] += 1
            for sbox in doomed:
                odb.dbSBox.destroy(sbox)
    if not removed:
        sys.exit("worker_probe: no supply shape of class " + kind)
    for name, count in sorted(removed.items()):
        print("removed %-8s %d" % (name, count))
    odb.write_db(db, dst)


def overlaps(rect, box):
    return rect.xMin() < box[2] and rect.xMax() > box[0] and rect.yMin() < box[3] and rect.yMax() > box[1]


def worker_box(path, box):
    _, block = load(path)
    masters = collections.Counter()
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), box):
            masters[inst.getMaster().getName()] += 1
    nets = 0
    guides = collections.Counter()
    clocks = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        inside = [g for g in net.getGuides() if overlaps(g.getBox(), box)]
        if not inside:
            continue
        nets += 1
        for guide in inside:
            guides[guide.getLayer().getName()] += 1
        if net.getSigType() == "CLOCK":
            xs = [it.getInst().getBBox().xMin() for it in net.getITerms()]
            ys = [it.getInst().getBBox().yMin() for it in net.getITerms()]
            clocks.append((net.getName(), len(xs), (max(xs) - min(xs)) / 1000, (max(ys) - min(ys)) / 1000))
    if not masters and not nets:
        sys.exit("worker_probe: nothing in the box")
    print("cells %d" % sum(masters.values()))
    for name, count in masters.most_common(8):
        print("  %-28s %d" % (name, count))
    print("signal nets with guides in the box %d" % nets)
    print("guide boxes by layer " + " ".join("%s %d" % item for item in sorted(guides.items())))
    print("clock nets with guides in the box %d" % len(clocks))
    for row in sorted(clocks, key=lambda r: -r[2] * r[3]):
        print("  %s sinks %d spread %.1f x %.1f um" % row)


def half_perimeter(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        x, y = iterm.getInst().getLocation()
        xs.append(x)
        ys.append(y)
    for bterm in net.getBTerms():
        rect = bterm.getBBox()
        xs.append(rect.xMin())
        ys.append(rect.yMin())
    if len(xs) < 2:
        return 0.0
    return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000


def rows(path):
    _, block = load(path)
    row_clocks, other = [], 0.0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        if name.startswith("u_counters.g_lane") and name.endswith("row_clk"):
            row_clocks.append(half_perimeter(net))
        else:
            other += half_perimeter(net)
    if not row_clocks:
        sys.exit("worker_probe: no row clock nets")
    print("row clocks %d half-perimeter mean %.1f um max %.1f um; other nets %.0f um"
          % (len(row_clocks), statistics.mean(row_clocks), max(row_clocks), other))


def pairs(path):
    _, block = load(path)
    slices = collections.defaultdict(set)
    gates = collections.Counter()
    for inst in block.getInsts():
        match = REGISTER.match(inst.getName())
        if not match:
            continue
        lane, stream, kind, bit = match.groups()
        qn = inst.findITerm("QN").getNet()
        for load_pin in qn.getITerms():
            if not load_pin.isInputSignal():
                continue
            gate = load_pin.getInst()
            gates[gate.getMaster().getName()] += 1
            rows_here = set()
            for pin in gate.getITerms():
                net = pin.getNet()
                if net is None or not pin.isInputSignal():
                    continue
                for driver in net.getITerms():
                    other = REGISTER.match(driver.getInst().getName()) if driver.isOutputSignal() else None
                    if other:
                        rows_here.add((other.group(1), other.group(2)))
            slices[(kind, bit)].add(frozenset(rows_here))
    if not slices:
        sys.exit("worker_probe: no counter registers")
    shapes = collections.Counter(frozenset(groups) for groups in slices.values())
    print("first-level gates " + " ".join("%s %d" % item for item in gates.items()))
    print("bit slices %d, distinct pairings %d" % (len(slices), len(shapes)))


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    command = argv[1]
    if command == "strip" and len(argv) == 5:
        strip(argv[2], argv[3], argv[4])
    elif command == "box" and len(argv) == 7:
        worker_box(argv[2], [int(v) for v in argv[3:7]])
    elif command == "rows" and len(argv) == 3:
        rows(argv[2])
    elif command == "pairs" and len(argv) == 3:
        pairs(argv[2])
    else:
        sys.exit(__doc__)


main(sys.argv)
