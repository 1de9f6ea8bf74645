#!/usr/bin/env python3
"""Proof that the shift-mode hold exceptions change no chain

In shift mode every register runs on scan_clk and every scan flop loads its
scan input (scan_en is held at 1). The top's shift-mode constraints drop hold
into the data inputs of its scan flops and synchronizer first stages, and
flat timing drops the same into the partitions' ones, as the partition's own
constraints drop hold between scan_clk and its functional clocks. That is
safe when every scan flop takes scan_en through buffers alone, and when
whatever a first stage captures can reach no chain: this script
follows every path forward from each excepted register, across both levels,
through logic and through registers that are not scan flops, and fails if
one reaches a scan input, a scan enable, a clock pin, a latch, a clock
gate's clock or test input, or a scan_out port. A path ends, safely, at the
data input of a scan flop (which loads its scan input in shift) and at a
clock gate's enable whose test input takes scan_en or scan_mode through
buffers (which then overrides the enable in shift).
"""

import argparse
import re
import sys
import time
from pathlib import Path

import flat_setup
import liberty
import netlist
from flat_setup import CheckError

TAG = "shift-cuts"
# The excepted registers, as the shift-mode constraints name them (the top's
# own, and the partitions' in flat timing): every synchronizer's first stage
# and every scan flop, hold into its data input only
FIRST_STAGE = re.compile(r"^(u_lane\d/)?[^/]*\.stages\[0\]\$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")


def say(text):
    flat_setup.say(TAG, text)


class Design:
    """Both levels linked flat: every leaf pin on a net, nets joined across ports"""

    def __init__(self, modules, top, cells):
        self.parent = {}
        self.cells = cells
        self.leaves = []  # (instance, cell, {pin: [net]})
        self.top_outputs = []
        self.expand(modules, modules[top], "")
        for bit, direction in modules[top].port_bits():
            if direction == "output":
                self.top_outputs.append(bit)
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        self.top_inputs = {self.find(bit): bit for bit, direction in modules[top].port_bits() if direction == "input"}
        for instance, cell, pins in self.leaves:
            model = cells[cell]
            for pin, nets in pins.items():
                for net in nets:
                    if not isinstance(net, str):
                        continue
                    if pin in model.outputs:
                        self.outputs.setdefault(instance, []).append((pin, self.find(net)))
                        self.drivers[self.find(net)] = (instance, cell, pins)
                    elif pin in model.inputs:
                        self.loads.setdefault(self.find(net), []).append((instance, cell, pin))
        for bit in self.top_outputs:
            self.loads.setdefault(self.find(bit), []).append((bit, None, None))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other

    def expand(self, modules, module, prefix):
        for target, source in module.aliases:
            if isinstance(target, str) and isinstance(source, str):
                self.join(prefix + target, prefix + source)
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                for port in child.ports:
                    for inner, outer in zip(child.bits(port), pins.get(port, [])):
                        if isinstance(outer, str):
                            self.join(f"{path}/{inner}", prefix + outer)
                self.expand(modules, child, path + "/")
            elif cell in self.cells:
                self.leaves.append((path, cell, {pin: [prefix + net if isinstance(net, str) else net
                                                       for net in nets] for pin, nets in pins.items()}))
            elif not flat_setup.PHYSICAL_ONLY.match(cell):
                raise CheckError(f"cell {cell} of {path} is in no Liberty file")


def clock_pins(model):
    """The pins named in a register's clocked_on or enable expressions"""
    names = set()
    for _, inner in model.flops + model.latches:
        for key in ("clocked_on", "enable"):
            value = liberty.attribute(inner, key)
            if value:
                names.update(re.findall(r"[A-Za-z_]\w*", value))
    return names


def classify(model):
    if model.clock_gate:
        return "gate"
    if model.latches:
        return "latch"
    if model.flops:
        return "scan" if "SI" in model.inputs else "flop"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=str(flat_setup.default_netlist("agg_lane")), help="lane netlist or database")
    parser.add_argument("--top", default=str(flat_setup.default_netlist("newmarket_agg")), help="top netlist or database")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    files = [flat_setup.netlist_of(arguments.lane, work, "agg_lane", TAG),
             flat_setup.netlist_of(arguments.top, work, "newmarket_agg", TAG)]
    modules = {}
    for file in files:
        say(f"reading {file}")
        modules.update(netlist.read(file))
    for name in ("agg_lane", "newmarket_agg"):
        if name not in modules:
            raise CheckError(f"no module {name} in the netlists")
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    libraries = flat_setup.liberty_files("slow", flat_setup.flavours_in(files), files)
    cells = liberty.find_cells(libraries, used)
    design = Design(modules, "newmarket_agg", cells)
    say(f"linked {len(design.leaves)} cells flat from {len(libraries)} Liberty files")

    kinds = {instance: classify(cells[cell]) for instance, cell, _ in design.leaves}
    # Tie cells that synthesis named after a register match the name too
    first = sorted(instance for instance, _, _ in design.leaves
                   if FIRST_STAGE.match(instance) and kinds[instance] != "logic")
    scan = sorted(instance for instance, _, _ in design.leaves if kinds[instance] == "scan")
    if not first or not scan:
        raise CheckError("no synchronizer first stage or no scan flop found")
    other = [name for name in first if kinds[name] not in ("scan", "flop")]
    if other:
        raise CheckError(f"{len(other)} first stages are neither flops nor scan flops, first {other[0]}")
    excepted = sorted(set(first) | set(scan))
    say(f"{len(excepted)} excepted registers: {len(first)} first stages, {len(scan)} scan flops")

    # A scan flop loads its scan input in shift, where scan_en is 1, so what
    # its data input sees is never stored, provided that its scan enable
    # comes from the scan_en port through buffers alone
    pins_of = {instance: pins for instance, _, pins in design.leaves}

    def source_port(net):
        """The top input port that drives a net through buffers alone, or None"""
        net = design.find(net)
        for _ in range(64):
            if net in design.top_inputs or net not in design.drivers:
                break
            driver, cell, pins = design.drivers[net]
            if not BUFFER.match(cell):
                break
            net = design.find(pins["A"][0])
        return design.top_inputs.get(net)

    unenabled = [instance for instance in scan if source_port(pins_of[instance]["SE"][0]) != "scan_en"]
    if unenabled:
        raise CheckError(f"{len(unenabled)} scan flops take their scan enable from elsewhere than the scan_en port "
                         f"through buffers, first {unenabled[0]}")
    say(f"every one of the {len(scan)} scan flops takes scan_en through buffers")

    # Follow every path forward from the plain ones
    failures, ends, seen = [], {"scan flop data": 0, "clock gate enable": 0, "functional port": 0}, set()
    queue = [name for name in first if kinds[name] == "flop"]
    followed = len(queue)
    while queue:
        instance = queue.pop()
        if instance in seen:
            continue
        seen.add(instance)
        for _, net in design.outputs.get(instance, []):
            for load, cell, pin in design.loads.get(net, []):
                if cell is None:
                    if load.startswith("scan_out"):
                        failures.append(f"{instance} reaches the port {load}")
                    else:
                        ends["functional port"] += 1
                    continue
                kind = kinds[load]
                model = cells[cell]
                if kind == "logic" or (kind == "flop" and pin not in clock_pins(model)):
                    queue.append(load)
                elif kind == "scan" and pin == "D":
                    ends["scan flop data"] += 1
                elif kind == "gate" and pin == model.gate_pins.get("clock_gate_enable_pin"):
                    test = model.gate_pins.get("clock_gate_test_pin")
                    if test is None or source_port(pins_of[load][test][0]) not in ("scan_en", "scan_mode"):
                        failures.append(f"{instance} reaches the enable of {load}, whose test input is not "
                                        "scan_en or scan_mode through buffers")
                    else:
                        ends["clock gate enable"] += 1
                else:
                    failures.append(f"{instance} reaches {load}/{pin} ({cell}, {kind})")
    say(f"followed {followed} plain first stages through {len(seen)} cells; paths end at "
        + ", ".join(f"{count} {what}" for what, count in ends.items()))
    report = work / "shift_cuts.rpt"
    if failures:
        lines = [f"FAIL {line}" for line in failures[:20]] + [f"FAIL {len(failures)} paths reach a chain"]
    else:
        lines = [f"PASS no path from the {len(excepted)} excepted registers reaches a chain"]
    report.write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    say(f"done in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
