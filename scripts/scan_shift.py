#!/usr/bin/env python3
"""Scan shift simulation of Newmarket-AGG"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import flat_setup
import liberty
import netlist
from flat_setup import ROOT, CheckError

TAG = "scan_shift"
MACRO_MODELS = {name: ROOT / "tb" / "models" / f"{name}.sv" for name in flat_setup.MACRO_LIBS}
LANE_REPORT = ROOT / "build/flow/agg_lane/reports/asap7/agg_lane/base/scan_chains.rpt"
TOP_REPORT = ROOT / "build/flow/newmarket_agg/logs/asap7/newmarket_agg/base/3_3_place_gp.log"


def say(text):
    flat_setup.say(TAG, text)


class Chain:
    def __init__(self, source):
        self.source = source
        self.flops = 0
        self.inversions = 0
        self.latches = 0
        self.order = []


def drivers_of(module, cells, submodules):
    """The driver of every net: a port bit, an alias or an instance pin"""
    drivers = {}
    for bit, direction in module.port_bits():
        if direction == "input":
            drivers[bit] = ("port", bit)
    for target, source in module.aliases:
        drivers[target] = ("alias", source)
    for cell_name, name, pins in module.instances:
        if cell_name in submodules:
            child = submodules[cell_name]
            for port in child.ports:
                if child.directions[port] != "output" or port not in pins:
                    continue
                for port_bit, net in zip(child.bits(port), pins[port]):
                    drivers[net] = ("instance", name, cell_name, port_bit)
        elif cell_name in cells:
            for pin in cells[cell_name].outputs:
                for net in pins.get(pin, []):
                    drivers[net] = ("instance", name, cell_name, pin)
    return drivers


def trace(module, cells, submodules, sub_chains):
    """Follow every scan_out bit back to its scan_in through flops, latches and buffers"""
    drivers = drivers_of(module, cells, submodules)
    instances = {name: (cell_name, pins) for cell_name, name, pins in module.instances}
    chains = {}
    outputs = [bit for bit, direction in module.port_bits() if bit.startswith("scan_out[")]
    if not outputs:
        raise CheckError(f"{module.name} has no scan_out port")
    for output in outputs:
        index = int(re.search(r"\[(\d+)\]", output).group(1))
        chain = Chain(None)
        net = output
        for _ in range(1_000_000):
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{module.name} chain {index}: net {net} has no driver")
            if driver[0] == "port":
                if not driver[1].startswith("scan_in["):
                    raise CheckError(f"{module.name} chain {index} starts at port {driver[1]}")
                chain.source = int(re.search(r"\[(\d+)\]", driver[1]).group(1))
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            _, name, cell_name, pin = driver
            pins = instances[name][1]
            if cell_name in submodules:
                sub_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner = sub_chains[sub_index]
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                chain.latches += inner.latches
                chain.order[0:0] = [f"{name}/{flop}" for flop in inner.order]
                child = submodules[cell_name]
                sources = dict(zip(child.bits("scan_in"), pins["scan_in"]))
                net = sources[f"scan_in[{inner.source}]"]
                continue
            cell = cells[cell_name]
            if cell_name.startswith("SDFH") and pin == "QN":
                chain.flops += 1
                chain.inversions += 1
                chain.order.insert(0, name)
                net = pins["SI"][0]
            elif cell.latches and not cell.flops and "D" in pins:
                chain.latches += 1
                net = pins["D"][0]
            elif not cell.is_sequential() and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                function = liberty.expression(cell.outputs[pin])
                if function == f"~{cell.inputs[0]}":
                    chain.inversions += 1
                elif function != cell.inputs[0]:
                    raise CheckError(f"{module.name} chain {index} passes {cell_name} {name} ({function})")
                net = pins[cell.inputs[0]][0]
            else:
                raise CheckError(f"{module.name} chain {index} passes {cell_name} {name} at {pin}")
        else:
            raise CheckError(f"{module.name} chain {index} does not end")
        chains[index] = chain
    return chains


def read_report(path):
    """Flop counts and orders from the lane's chain report or the top's stitch log"""
    counts = {}
    orders = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) tree \w+ flops (\d+) from", line)
        if match:
            current = int(match.group(1))
            counts[current] = int(match.group(2))
            orders[current] = []
            continue
        match = re.match(r"scan: chain (\d+) has (\d+) flops", line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
            current = None
            continue
        match = re.match(r"\s+(\S+) [\d.]+ [\d.]+$", line)
        if match and current is not None:
            orders[current].append(match.group(1).replace("\\", ""))
    if not counts:
        raise CheckError(f"no chain found in {path}")
    return counts, orders


def pattern_for(index, length):
    """A 0011 run, then a walking one, each shifted by the chain index"""
    half = length // 2
    run = ("0011" * (length // 4 + 2))[index % 4:][:half]
    walking = ["0"] * (length - half)
    walking[(7 * index) % len(walking)] = "1"
    return run + "".join(walking)


def write_bench(path, module, width, cycles, shift_clocks):
    """A testbench that shifts the stimulus and records scan_out after each edge"""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle, file;"]
    connections = []
    constants = []
    derived = []
    for port in module.ports:
        direction = module.directions[port]
        bounds = module.ranges.get(port)
        declared = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if port in shift_clocks and port != "scan_clk":
            derived.append(f"  wire {port} = scan_clk;")
        elif direction == "input":
            lines.append(f"  reg {declared}{port};")
            if port not in ("scan_in", "scan_clk"):
                value = "1" if port in ("scan_mode", "scan_en") or port.endswith("rst_n") else "0"
                constants.append(f"    {port} = {{{(bounds[0] - bounds[1] + 1) if bounds else 1}{{1'b{value}}}}};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines += derived
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += ["  initial begin",
              '    $readmemb("stimulus.txt", stimulus);',
              '    file = $fopen("response.txt", "w");',
              "    scan_clk = 1'b0;",
              "    scan_in = 0;"] + constants + [
              "    #10;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              "      #5 scan_clk = 1'b1;",
              '      #3 $fdisplay(file, "%b", scan_out);',
              f'      if (cycle % 500 == 499) $display("scan_shift: cycle %0d of {cycles}", cycle + 1);',
              "      #2 scan_clk = 1'b0;",
              "    end",
              "    $fclose(file);",
              "    $finish;",
              "  end",
              "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist")
    parser.add_argument("level", choices=flat_setup.LEVELS)
    parser.add_argument("--netlist", help="the level's netlist (.v) or database (.odb)")
    parser.add_argument("--lane-netlist", default=str(flat_setup.default_netlist("agg_lane")),
                        help="lane netlist or database, for the top")
    parser.add_argument("--report", help="chain report (lane) or stitch log (top); 'none' to skip the comparison")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    arguments = parser.parse_args()
    level = arguments.level
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            raise CheckError(f"missing tool {tool}")

    # Netlists and the modules in them
    files = [flat_setup.netlist_of(arguments.netlist or flat_setup.default_netlist(level), work, level, TAG)]
    if level == "newmarket_agg":
        files.insert(0, flat_setup.netlist_of(arguments.lane_netlist, work, "agg_lane", TAG))
    modules = {}
    for file in files:
        say(f"reading {file}")
        modules.update(netlist.read(file))
    if level not in modules:
        raise CheckError(f"no module {level} in {files[-1]}")
    submodules = {name: module for name, module in modules.items() if name != level}

    # Cell models from the kit's Liberty
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    macros = sorted(used & set(MACRO_MODELS))
    kit_cells = sorted(used - set(macros))
    libraries = flat_setup.liberty_files("slow", flat_setup.flavours_in(files), [])
    cells = liberty.find_cells(libraries, kit_cells)
    models = []
    for name in kit_cells:
        if name in cells:
            models.append(liberty.model(cells[name]))
        elif flat_setup.PHYSICAL_ONLY.match(name):
            models.append(f"module {name} ();\nendmodule\n")
        else:
            raise CheckError(f"cell {name} is in no Liberty file")
    (work / "cells.v").write_text("".join(models))
    say(f"wrote {len(models)} cell models from {len(libraries)} Liberty files, SRAM models {', '.join(macros) or 'none'}")

    # Chains by structure
    sub_chains = {}
    if level == "newmarket_agg":
        lane = modules.get("agg_lane")
        if lane is None:
            raise CheckError("no module agg_lane in the lane netlist")
        sub_chains = trace(lane, cells, {}, {})
    chains = trace(modules[level], cells, submodules, sub_chains)
    for index, chain in sorted(chains.items()):
        if chain.source != index:
            raise CheckError(f"scan_out[{index}] comes from scan_in[{chain.source}]")
    say(f"traced {len(chains)} chains: " + ", ".join(f"{index}: {chain.flops}" for index, chain in sorted(chains.items())))

    # Compare with the flow's record of the stitch
    failures = []
    report = arguments.report or (LANE_REPORT if level == "agg_lane" else TOP_REPORT)
    if str(report) == "none":
        say("no chain report given, so the stitch order is not compared")
    else:
        counts, orders = read_report(flat_setup.require_file(report, "chain report"))
        for index, count in sorted(counts.items()):
            if index not in chains:
                failures.append(f"chain {index} of the report is not in the netlist")
            elif chains[index].flops != count:
                failures.append(f"chain {index} has {chains[index].flops} flops, the report {count}")
            elif orders.get(index) and orders[index] != chains[index].order:
                position = next(n for n, (a, b) in enumerate(zip(orders[index], chains[index].order)) if a != b)
                failures.append(f"chain {index} differs from the report at flop {position}: "
                                f"{chains[index].order[position]} for {orders[index][position]}")
        say(f"compared {len(counts)} chains with {report}")

    # Stimulus: every chain gets its own pattern, longer than the longest chain
    longest = max(chain.flops for chain in chains.values())
    length = longest + 64
    width = max(chains) + 1
    cycles = longest + length + 8
    patterns = {index: pattern_for(index, length) for index in chains}
    with open(work / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            bits = ["0"] * width
            for index, pattern in patterns.items():
                if cycle < length:
                    bits[width - 1 - index] = pattern[cycle]
            stimulus.write("".join(bits) + "\n")
    # The top drives the partition's core_clk from scan_clk in shift
    shift_clocks = ["scan_clk"] + (["core_clk"] if level == "agg_lane" else [])
    write_bench(work / "scan_shift_tb.v", modules[level], width, cycles, shift_clocks)
    say(f"scan_mode and scan_en held at 1, resets inactive, {' and '.join(shift_clocks)} clocked")
    say(f"pattern of {length} bits, {cycles} cycles of scan_clk")

    # Build and run in Icarus
    sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v")] + [str(MACRO_MODELS[name]) for name in macros] \
        + [str(file) for file in files]
    build_start = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"]
                           + sources, capture_output=True, text=True, timeout=arguments.timeout)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'build.log'}:\n{build.stderr[-2000:]}")
    say(f"built in {time.time() - build_start:.0f} s")
    run_start = time.time()
    response = work / "response.txt"
    response.unlink(missing_ok=True)
    status = flat_setup.run_logged(["vvp", "-n", "scan_shift.vvp"], work / "run.log", None, arguments.timeout,
                                   TAG, work)
    if status != 0 or not response.is_file():
        raise CheckError(f"vvp {'timed out' if status == 'timeout' else 'failed'}, see {work / 'run.log'}")
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise CheckError(f"{response} holds {len(lines)} lines, {cycles} expected")
    say(f"ran in {time.time() - run_start:.0f} s")

    # Each chain must return its pattern after its length in cycles. The
    # sample after edge n holds the bit shifted in at edge n - length + 1.
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8} {'returned after':>14}  result")
    for index, chain in sorted(chains.items()):
        seen = "".join(line[width - 1 - index] for line in lines)
        pattern = patterns[index]
        inverted = chain.inversions % 2 == 1
        expected = pattern.translate(str.maketrans("01", "10")) if inverted else pattern
        delay = chain.flops - 1
        ok = seen[delay:delay + length] == expected
        measured = next((shift + 1 for shift in range(cycles - length + 1)
                         if seen[shift:shift + length] == expected), None)
        returned = f"{measured} cycles" if measured is not None else "never"
        print(f"{index:>5} {chain.flops:>6} {chain.latches:>7} {'yes' if inverted else 'no':>8} {returned:>14}  "
              f"{'pass' if ok else 'FAIL'}")
        if not ok:
            unknown = seen[delay:delay + length].count("x") + seen[delay:delay + length].count("z")
            failures.append(f"chain {index} did not return its pattern after {chain.flops} cycles "
                            f"(seen after {returned}, {unknown} unknown bits in the window)")
    say(f"took {time.time() - start:.0f} s")
    return flat_setup.finish(TAG, failures)


if __name__ == "__main__":
    sys.exit(flat_setup.main_guard(TAG, main))
