#!/usr/bin/env python3
"""Rate-switch bench on the final netlists"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import flat_setup
import liberty
import netlist
from flat_setup import CheckError

LANES = [f"u_lane{lane}" for lane in range(4)]
MACRO_MODELS = {name: ROOT / "tb" / "models" / f"{name}.sv" for name in flat_setup.MACRO_LIBS}
BENCH_FILES = [ROOT / "rtl" / "agg_pkg.sv", ROOT / "tests" / "rate_switch" / "clock_pulse_monitor.sv",
               ROOT / "tb" / "newmarket_agg_tb.sv"]

# Monitored outputs: label, level, driving instance, limit and rate split in ns.
# Limits are 45% of the faster input period, as in the RTL check.
POINTS = [
    ("core", "newmarket_agg", "u_clocking.u_core_clk_mux.u_or", 0.45, 1.5),
    ("core_test", "newmarket_agg", "u_clocking.u_core_test_mux.u_mux", 0.45, 1.5),
    ("lane", "agg_lane", "u_clocking.u_lane_clk_mux.u_or", 1.125, 3.75),
    ("lane_test", "agg_lane", "u_clocking.u_lane_test_mux.u_mux", 1.125, 3.75),
]


def reference(module, net):
    """A net's name as a hierarchical reference takes it"""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return net
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return f"\\{net} "


def output_net(module, cells, instance):
    """The net that an instance's one output drives"""
    for cell_name, name, pins in module.instances:
        if name != instance:
            continue
        if cell_name not in cells:
            raise CheckError(f"{instance} in {module.name} is a {cell_name}, not a kit cell")
        outputs = list(cells[cell_name].outputs)
        if len(outputs) != 1 or not pins.get(outputs[0]):
            raise CheckError(f"{instance} ({cell_name}) in {module.name} drives no single net")
        net = pins[outputs[0]][0]
        if net.startswith("1'b"):
            raise CheckError(f"{instance} ({cell_name}) in {module.name} drives the constant {net}")
        return cell_name, net
    raise CheckError(f"no instance {instance} in {module.name}")


def write_top(path, monitors):
    """The monitor top: the bench, one monitor a point, switch counts and the verdict"""
    lines = ["// Rate-switch monitors on the final netlists", "`timescale 1ns / 1ps", "",
             "module rate_switch_netlist_top;", "",
             "  localparam int EXPECTED_SWITCHES = 10;", "",
             "  newmarket_agg_tb newmarket_agg_tb ();", ""]
    for label, path_name, limit, split, _ in monitors:
        lines += [f"  clock_pulse_monitor #(.LABEL(\"{label}\"), .LIMIT_NS({limit}), .RATE_SPLIT_NS({split})) "
                  f"u_{label} (", f"    .clk({path_name})", "  );", ""]
    lines += ["  int select_changes = 0;", "  int lock_changes [4] = '{0, 0, 0, 0};", "  int scan_rises = 0;", "",
              "  always @(newmarket_agg_tb.core_clk_sel) begin",
              "    if ($realtime > 0.0) begin",
              "      select_changes++;",
              "      $display(\"[%0.3f ns] switch %0d: core_clk_sel %b\", $realtime, select_changes,",
              "               newmarket_agg_tb.core_clk_sel);",
              "    end",
              "  end", ""]
    lines += [f"  always @(newmarket_agg_tb.phy_lock[{lane}]) lock_changes[{lane}]++;" for lane in range(4)]
    lines += ["",
              "  // The netlist's scan inputs stay at 0; scan_in is tied in the bench",
              "  always @(newmarket_agg_tb.scan_mode or newmarket_agg_tb.scan_en)",
              "    if (newmarket_agg_tb.scan_mode || newmarket_agg_tb.scan_en) begin",
              "      scan_rises++;",
              "      $display(\"[%0.3f ns] SCAN scan_mode %b, scan_en %b\", $realtime,",
              "               newmarket_agg_tb.scan_mode, newmarket_agg_tb.scan_en);",
              "    end", "",
              "  final begin",
              "    bit good;",
              "    good = select_changes == EXPECTED_SWITCHES && scan_rises == 0;",
              "    $display(\"SWITCHES core_clk_sel changed %0d times, %0d expected\", select_changes,",
              "             EXPECTED_SWITCHES);",
              "    $display(\"SCAN scan_mode and scan_en rose %0d times, 0 expected\", scan_rises);"]
    for label, _, _, _, selects in monitors:
        lines.append(f"    good &= u_{label}.report({selects});")
    lines += ["    $display(\"MONITOR %s\", good ? \"PASS\" : \"FAIL\");", "  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main(arguments):
    tag = arguments.tag
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlists, written from the databases if given them
    files = {level: flat_setup.netlist_of(path, work, level, tag)
             for level, path in (("agg_lane", arguments.lane), ("newmarket_agg", arguments.top))}

    # Break a copy of the top netlist on purpose for the self-test
    if arguments.break_top:
        broken = work / "newmarket_agg_broken.v"
        result = subprocess.run([sys.executable, arguments.break_top, str(files["newmarket_agg"]), str(broken)],
                                capture_output=True, text=True, timeout=600)
        for line in (result.stdout + result.stderr).splitlines():
            flat_setup.say(tag, line)
        if result.returncode != 0 or not broken.is_file():
            raise CheckError(f"{arguments.break_top} could not break {files['newmarket_agg']}")
        files["newmarket_agg"] = broken

    # Modules of both levels
    modules = {}
    for level, file in files.items():
        flat_setup.say(tag, f"reading {file}")
        found = netlist.read(file)
        if level not in found:
            raise CheckError(f"no module {level} in {file}")
        modules[level] = found[level]
        modules.update({name: module for name, module in found.items() if name not in modules})
    placed = sorted(name for cell_name, name, _ in modules["newmarket_agg"].instances if cell_name == "agg_lane")
    if placed != LANES:
        raise CheckError(f"the top places agg_lane as {', '.join(placed) or 'nothing'}, not {', '.join(LANES)}")

    # Cell models from the kit's Liberty, each latch updating as a flop sees it
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    macros = sorted(used & set(MACRO_MODELS))
    kit_cells = sorted(used - set(macros))
    libraries = flat_setup.liberty_files("slow", flat_setup.flavours_in(list(files.values())), [])
    cells = liberty.find_cells(libraries, kit_cells)
    models = []
    for name in kit_cells:
        if name in cells:
            models.append(liberty.model(cells[name], latch_edges=True))
        elif flat_setup.PHYSICAL_ONLY.match(name):
            models.append(f"module {name} ();\nendmodule\n")
        else:
            raise CheckError(f"cell {name} is in no Liberty file")
    (work / "cells.v").write_text("".join(models))
    flat_setup.say(tag, f"wrote {len(models)} cell models from {len(libraries)} Liberty files, "
                        f"SRAM models {', '.join(macros) or 'none'}")

    # Monitored nets, found by the instances that drive them
    monitors = []
    for label, level, instance, limit, split in POINTS:
        cell_name, net = output_net(modules[level], cells, instance)
        name = reference(modules[level], net)
        if level == "newmarket_agg":
            monitors.append((label, f"newmarket_agg_tb.dut.{name}", limit, split, "select_changes"))
            flat_setup.say(tag, f"monitor {label}: {net}, driven by {instance} ({cell_name}), limit {limit:.3f} ns")
            continue
        for lane, placement in enumerate(LANES):
            lane_label = label.replace("lane", f"lane{lane}")
            monitors.append((lane_label, f"newmarket_agg_tb.dut.{placement}.{name}", limit, split,
                             f"lock_changes[{lane}]"))
            flat_setup.say(tag, f"monitor {lane_label}: {placement}/{net}, driven by {instance} ({cell_name}), "
                                f"limit {limit:.3f} ns")
    write_top(work / "rate_switch_netlist_top.sv", monitors)

    # Sources in compile order
    sources = [work / "cells.v"] + [MACRO_MODELS[name] for name in macros] + list(files.values()) \
        + BENCH_FILES + [work / "rate_switch_netlist_top.sv"]
    for source in sources:
        flat_setup.require_file(source, "bench source")
    (work / "sources.txt").write_text("".join(f"{Path(source).absolute()}\n" for source in sources))
    flat_setup.say(tag, f"wrote {len(monitors)} monitors and {len(sources)} sources in {work}")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the rate-switch bench's cell models and monitors "
                                                 "for the final netlists")
    parser.add_argument("--lane", required=True, help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", required=True, help="top netlist (.v) or database (.odb)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tag", default="check-switch-netlist", help="name that starts each progress line")
    parser.add_argument("--break-top", help="script that writes a broken copy of the top netlist")
    arguments = parser.parse_args()
    try:
        sys.exit(main(arguments))
    except (CheckError, liberty.LibertyError, netlist.NetlistError, OSError,
            subprocess.TimeoutExpired) as error:
        flat_setup.say(arguments.tag, str(error))
        sys.exit(1)
