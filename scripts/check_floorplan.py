# Floorplan and scan target check
#
# Run as: openroad -python -exit scripts/check_floorplan.py -- LEVEL ODB CONFIG [SCAN] [--pins GUIDE]
# LEVEL is agg_lane or newmarket_agg, ODB a placed database, CONFIG the level's
# ORFS config.mk (with the .mk files beside it), and SCAN "stitched" when the chains must already be there.
# GUIDE is a document with pin-order tables (scripts/pin_order.py), which every pin must match.

import fnmatch
import glob
import os
import re
import sys

import odb

import pin_order

TARGETS = {
    "agg_lane": {
        "utilization": (54.0, 2.0),
        "max_layer": "M6",
        "pins": {
            "south": ["rx_clk", "ref_clk", "phy_rst_n", "phy_lock", "phy_data*"],
            "north": ["core_clk", "core_rst_n", "rd_strobe", "ret_*", "reg_*", "scan_*"],
        },
        "north_from": 0.40,
        "chains": 4,
        "mirrored_pair": ("u_eb_data", "u_eb_tag"),
    },
    "newmarket_agg": {
        "utilization": (52.0, 2.0),
        "max_layer": "M7",
        "pins": {
            "south": ["phy*"],
            "north": ["isp_*"],
            "east": ["safety_*", "cfg_*", "core_*", "scan_*"],
        },
        "notch": (0.35, 0.50),
        "chains": 4,
        "partitions": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
        "channel_max_um": 12.0,
    },
}

failures = []


def check(condition, text):
    print(("pass: " if condition else "FAIL: ") + text, flush=True)
    if not condition:
        failures.append(text)


def config_value(path, name):
    folder = os.path.dirname(path)
    found = None
    for file in [path] + sorted(glob.glob(os.path.join(folder, "*.mk"))):
        for line in open(file):
            match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
            if match:
                found = match.group(1)
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_of(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def clock_root(net):
    """The net at the top of a clock tree: climb through buffers, inverters and clock gates."""
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        if net.getBTerms():
            return net.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return net.getName()
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if not name.startswith(("BUF", "INV", "CKINV", "HB", "ICG")):
            return net.getName()
        inputs = [term for term in inst.getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return net.getName() if net is not None else ""


def next_in_chain(net):
    """The scan flop whose SI the net reaches through buffers, inverters or a lockup latch."""
    frontier, latch, visited = [net], False, set()
    for _ in range(12):
        found, following = None, []
        for current in frontier:
            if current is None or current.getId() in visited:
                continue
            visited.add(current.getId())
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                pin = term.getMTerm().getName()
                if pin == "SI":
                    found = found or inst
                elif pin in ("A", "D") and inst.getMaster().getName().startswith(("BUF", "HB", "INV", "DLL", "DHL")):
                    if inst.getMaster().getName().startswith(("DLL", "DHL")):
                        latch = True
                    following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        if found is not None:
            return found, latch
        frontier = following
    return None


def port_reached(net):
    """The output ports that the net reaches through buffers or inverters."""
    frontier, visited, ports = [net], set(), set()
    for _ in range(12):
        following = []
        for current in frontier:
            if current is None or current.getId() in visited:
                continue
            visited.add(current.getId())
            ports |= {bterm.getName() for bterm in current.getBTerms()}
            for term in current.getITerms():
                if term.isInputSignal() and term.getInst().getMaster().getName().startswith(("BUF", "HB", "INV")):
                    following += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal()]
        frontier = following
    return ports


def trace_chain(bterm):
    """Follow a chain from its scan input port: (flops, clock trees, lockup latch passed, end port)."""
    net = bterm.getNet()
    length, roots, latched, seen = 0, set(), False, set()
    while net is not None:
        step = next_in_chain(net)
        if step is None or step[0].getId() in seen:
            return length, roots, latched, port_reached(net)
        inst, through_latch = step
        seen.add(inst.getId())
        latched = latched or through_latch
        length += 1
        clock = inst.findITerm("CLK")
        roots.add(clock_root(clock.getNet()) if clock else "")
        out = inst.findITerm("QN") or inst.findITerm("Q")
        net = out.getNet() if out else None
    return length, roots, latched, set()


def main(argv):
    guide = None
    if "--pins" in argv:
        at = argv.index("--pins")
        if at + 1 >= len(argv):
            print("usage: check_floorplan.py LEVEL ODB CONFIG [stitched] [--pins GUIDE]")
            return 2
        guide = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
    if len(argv) < 3:
        print("usage: check_floorplan.py LEVEL ODB CONFIG [stitched] [--pins GUIDE]")
        return 2
    level, odb_path, config = argv[0], argv[1], argv[2]
    stitched = len(argv) > 3 and argv[3] == "stitched"
    target = TARGETS[level]
    print(f"floorplan check: {level} on {odb_path}", flush=True)
    if not os.path.isfile(odb_path):
        print(f"FAIL: no database {odb_path}")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_w, die_h = microns(block, die.dx()), microns(block, die.dy())
    print(f"die {die_w:.2f} x {die_h:.2f} um, core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um")

    # Measure the free core area over the rows, which leave out the notch
    row_area = 0.0
    for row in block.getRows():
        box = row.getBBox()
        row_area += microns(block, box.dx()) * microns(block, box.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "CORE_TIELOW", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        if master.isBlock():
            macros += area_of(block, master)
        else:
            cells += area_of(block, master)
    macro_rows = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            for row in block.getRows():
                rbox = row.getBBox()
                dx = min(box.xMax(), rbox.xMax()) - max(box.xMin(), rbox.xMin())
                dy = min(box.yMax(), rbox.yMax()) - max(box.yMin(), rbox.yMin())
                if dx > 0 and dy > 0:
                    macro_rows += microns(block, dx) * microns(block, dy)
    core_area = row_area - macro_rows + macros
    utilization = 100.0 * (cells + macros) / core_area
    goal, tolerance = target["utilization"]
    print(f"cells {cells:.1f} um2, macros {macros:.1f} um2, core {core_area:.1f} um2")
    check(abs(utilization - goal) <= tolerance, f"utilization {utilization:.1f}% against {goal:.0f}% +/- {tolerance:.0f}")

    # Routing layers in the flow's settings and on the pins
    max_layer = config_value(config, "MAX_ROUTING_LAYER")
    check(max_layer == target["max_layer"], f"MAX_ROUTING_LAYER {max_layer} is {target['max_layer']}")
    limit = int(target["max_layer"][1:])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer.startswith("M") and int(layer[1:]) > limit:
                    check(False, f"pin {bterm.getName()} on {layer}, above {target['max_layer']}")

    # Pin sides
    margin = 0.5
    for side, patterns in target["pins"].items():
        for bterm in block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if not any(fnmatch.fnmatch(name.split("[")[0], pattern) for pattern in patterns):
                continue
            pins = bterm.getBPins()
            if len(pins) == 0:
                check(False, f"pin {name} is not placed")
                continue
            box = pins[0].getBBox()
            x = microns(block, (box.xMin() + box.xMax()) / 2 - die.xMin())
            y = microns(block, (box.yMin() + box.yMax()) / 2 - die.yMin())
            where = {"south": y < margin, "north": y > die_h - margin, "east": x > die_w - margin, "west": x < margin}
            if not where[side]:
                check(False, f"pin {name} at ({x:.1f}, {y:.1f}) is not on the {side} edge")
            if level == "agg_lane" and side == "north" and x < target["north_from"] * die_w:
                check(False, f"pin {name} at x {x:.1f} is west of the eastern part of the north edge")
            if level == "newmarket_agg" and side == "north" and x < target["notch"][0] * die_w:
                check(False, f"pin {name} at x {x:.1f} is over the notch, not on the east leg")
    check(not [text for text in failures if text.startswith("pin ")], "every pin on its edge and layer")

    # Pins against the guide's tables
    if guide:
        print(f"comparing the pins with the pin-order tables of {guide}", flush=True)
        found, listed = pin_order.compare(block, guide)
        for text in found:
            check(False, f"pin order: {text}")
        check(not found, f"pins as in the pin-order tables ({listed} listed, {len(found)} differences)")

    # Macro orientation
    if "mirrored_pair" in target:
        first, second = (block.findInst(name) for name in target["mirrored_pair"])
        if first is None or second is None:
            pair = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
            first, second = (pair + [None, None])[:2]
        if first is None or second is None:
            check(False, "both elastic-buffer macros are in the layout")
        else:
            west, east = sorted([first, second], key=lambda inst: inst.getBBox().xMin())
            check(west.getOrient() in ("MY", "R180") and east.getOrient() in ("R0", "MX"),
                  f"EB macros face each other ({west.getName()} {west.getOrient()} west, {east.getName()} {east.getOrient()} east)")
    if "partitions" in target:
        insts = [block.findInst(name) for name in target["partitions"]]
        check(all(insts), "every partition instance is in the layout")
        if all(insts):
            check(all(inst.getOrient() == "R0" for inst in insts), "partitions are all R0")
            boxes = [inst.getBBox() for inst in insts]
            check(all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(3)), "partitions in lane order, west to east")
            gaps = [microns(block, boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(3)]
            check(max(gaps) <= target["channel_max_um"], f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um are at most {target['channel_max_um']}")
            check(len({box.yMin() for box in boxes}) == 1, "partitions stand in one row")

    # Notch keep-out
    if "notch" in target:
        width_share, height_share = target["notch"]
        notch = (die.xMin(), die.yMax() - int(height_share * die.dy()), die.xMin() + int(width_share * die.dx()), die.yMax())
        inside = [inst.getName() for inst in block.getInsts()
                  if inst.getBBox().xMin() < notch[2] and inst.getBBox().yMax() > notch[1]]
        check(not inside, f"no instance in the notch ({len(inside)} found)")
        rows = [row.getName() for row in block.getRows()
                if row.getBBox().xMin() < notch[2] and row.getBBox().yMax() > notch[1]]
        check(not rows, f"no row in the notch ({len(rows)} found)")
        layers = set()
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.xMin() <= notch[0] and box.yMax() >= notch[3] and box.xMax() >= notch[2] and box.yMin() <= notch[1]:
                layers.add(box.getTechLayer().getName())
        routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
        missing = [layer for layer in routing if layer not in layers]
        check(not missing, f"routing blockage over the notch on every layer (missing {missing})")

    # Scan chains
    if stitched:
        chains = 0
        mixed = []
        broken = []
        for index in range(40):
            bterm = block.findBTerm(f"scan_in[{index}]")
            if bterm is None:
                break
            length, roots, latched, end = trace_chain(bterm)
            if length == 0:
                continue
            if f"scan_out[{index}]" not in end:
                broken.append(index)
            chains += 1
            if len(roots) > 1 and not latched:
                mixed.append(index)
            print(f"chain {index}: {length} flops on clock tree(s) {', '.join(sorted(roots))}"
                  + (" through a lockup latch" if latched else "") + f", ends at {', '.join(sorted(end)) or 'no port'}")
        check(chains >= target["chains"], f"{chains} scan chains stitched, {target['chains']} wanted")
        check(not mixed, f"no chain changes clock tree without a lockup latch ({len(mixed)} do)")
        check(not broken, f"every chain ends at its own scan output ({len(broken)} do not)")

    print(f"floorplan check: {len(failures)} failed", flush=True)
    return 1 if failures else 0


sys.exit(main([word for word in sys.argv[1:] if word != "--"]))
