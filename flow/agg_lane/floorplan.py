#!/usr/bin/env python3
"""agg_lane floorplan generator"""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M4_OFFSET = 0.012
CORE_MARGIN = 1.35

UTILIZATION = 0.54
ASPECT = 1.0

HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
HOLD_BUFFERS_PER_INPUT = 5
# The placer fills at most 30% of the hold room beside each pin edge
HOLD_ROOM_DENSITY = 0.30

# The EB logic between the macros holds about 260 scan flops, the write and
# read data registers of both macros, which take 6 um at the placement density
EB_LOGIC_WIDTH = 6.0

# The read side and the output registers stay north of the macros
NORTH_BAND = 10.0

SCHED = "fakeram7_64x21"
EB = "fakeregfile_128x64"


def log(message):
    print(f"floorplan: {message}", flush=True)


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_macro(path, name):
    """Size and pins of one macro: ((width, height), {pin: (direction, [rects])})."""
    text = Path(path).read_text()
    body = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if not body:
        fail(f"{path} has no macro {name}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", body.group(1), re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        rects = [tuple(float(v) for v in r.groups())
                 for r in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))]
        pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
    return (float(size.group(1)), float(size.group(2))), pins


def read_lib_areas(path, names):
    opener = gzip.open if str(path).endswith(".gz") else open
    areas = {}
    with opener(path, "rt") as lib:
        cell = None
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell in names and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def read_synth_stat(path, macros):
    cells = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s+(\d+)\s+(\d[\d.]*(?:[Ee][+-]?\d+)?)\s+(\S+)\s*$", line)
        if found and found.group(3) != "cells":
            count, area, name = int(found.group(1)), float(found.group(2)), found.group(3)
            cells[name] = (cells.get(name, (0, 0.0))[0] + count, cells.get(name, (0, 0.0))[1] + area)
    if not cells:
        fail(f"no cell lines in {path}")
    standard = {name: value for name, value in cells.items() if name not in macros}
    used_macros = {name: value[0] for name, value in cells.items() if name in macros}
    return standard, used_macros


def read_macro_instances(netlist, masters):
    instances = {master: [] for master in masters}
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\\\S+|\S+)\s*\(", re.M)
    for master, name in pattern.findall(Path(netlist).read_text()):
        instances[master].append(name.lstrip("\\"))
    return instances


def pick(instances, master, key):
    chosen = [name for name in instances[master] if key in name.split(".")]
    if len(chosen) != 1:
        fail(f"expected one {master} under {key}, found {chosen or 'none'}")
    return chosen[0]


def on_track_y(target, core_y, pin_rects):
    """The row-aligned y nearest target at which every M4 pin centre lies on an M4 track."""
    centres = [(r[1] + r[3]) / 2 for r in pin_rects]
    base = round((target - core_y) / ROW_HEIGHT)
    for step in range(0, 64):
        for row in (base - step, base + step):
            y = core_y + row * ROW_HEIGHT
            if all(abs(((y + c - M4_OFFSET) / M4_PITCH) - round((y + c - M4_OFFSET) / M4_PITCH)) < 1e-6
                   for c in centres):
                return round(y, 3)
    fail(f"no track-aligned row near y = {target:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="Yosys statistics of the synthesized netlist")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of ORFS")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, macros.tcl and floorplan.rpt")
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--aspect", type=float, default=ASPECT, help="core height over width")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die outline in um, kept as given; without it the core is sized for the utilization")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read macro views
    sched_size, sched_pins = read_lef_macro(platform / "lef" / f"{SCHED}.lef", SCHED)
    eb_size, eb_pins = read_lef_macro(platform / "lef" / f"{EB}.lef", EB)
    buffer_lef = platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
    buffer_size, _ = read_lef_macro(buffer_lef, HOLD_BUFFER)

    # Count the synthesized cells
    standard, used_macros = read_synth_stat(args.stat, {SCHED, EB})
    if used_macros.get(SCHED) != 1 or used_macros.get(EB) != 2:
        fail(f"expected one {SCHED} and two {EB}, found {used_macros}")
    cell_count = sum(count for count, _ in standard.values())
    cell_area = sum(area for _, area in standard.values())
    log(f"{cell_count} standard cells, {cell_area:.1f} um2, plus {sum(used_macros.values())} SRAMs")

    # Add the area of the scan swap
    seq_lib = platform / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    lib_areas = read_lib_areas(seq_lib, {f"{kind}x{size}_ASAP7_75t_R" for kind in ("DFFHQN", "SDFH") for size in (1, 2, 3)})
    scan_delta = 0.0
    flops = 0
    for name, (count, _) in standard.items():
        found = re.match(r"DFFHQNx(\d)_ASAP7_75t_\w+$", name)
        if found:
            size = found.group(1)
            flops += count
            scan_delta += count * (lib_areas[f"SDFHx{size}_ASAP7_75t_R"] - lib_areas[f"DFFHQNx{size}_ASAP7_75t_R"])
    log(f"{flops} flops to swap for scan flops, +{scan_delta:.1f} um2")

    # Size the core
    macro_area = sched_size[0] * sched_size[1] + 2 * eb_size[0] * eb_size[1]
    if args.outline:
        die_width, die_height = args.outline
        core_width = round(die_width - 2 * CORE_MARGIN, 3)
        core_height = round(die_height - 2 * CORE_MARGIN, 3)
        if (abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-6
                or abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6):
            fail(f"outline {die_width} x {die_height} um leaves a core off the site grid")
    else:
        core_need = (cell_area + scan_delta + macro_area) / args.utilization
        core_width = snap_up(math.sqrt(core_need / args.aspect), SITE_WIDTH)
        core_height = snap_up(core_need / core_width, ROW_HEIGHT)
        die_width = round(core_width + 2 * CORE_MARGIN, 3)
        die_height = round(core_height + 2 * CORE_MARGIN, 3)
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 3), round(CORE_MARGIN + core_height, 3))
    utilization = (cell_area + scan_delta + macro_area) / (core_width * core_height)
    log(f"die {die_width} x {die_height} um, core {core_width:.3f} x {core_height:.3f} um, "
        f"utilization {100 * utilization:.1f}%")

    # Size the hold room along each pin edge
    def hold_room(pins, edge_length):
        inputs = [name for name, (direction, _) in pins.items()
                  if direction == "INPUT" and name not in ("clk", "wclk", "rclk")]
        need = len(inputs) * HOLD_BUFFERS_PER_INPUT * buffer_size[0] * buffer_size[1]
        width = snap_up(need / (edge_length * (1 - HOLD_ROOM_DENSITY)), SITE_WIDTH)
        return len(inputs), width

    sched_inputs, sched_room = hold_room(sched_pins, sched_size[1])
    eb_inputs, eb_room = hold_room(eb_pins, eb_size[1])
    log(f"hold room: {sched_room:.3f} um beside {SCHED} ({sched_inputs} inputs), "
        f"{eb_room:.3f} um beside each {EB} ({eb_inputs} inputs)")

    # Find the macro instances
    instances = read_macro_instances(args.netlist, [SCHED, EB])
    sched_name = pick(instances, SCHED, "u_sched")
    data_name = pick(instances, EB, "u_eb_data")
    tag_name = pick(instances, EB, "u_eb_tag")

    signal_rects = lambda pins: [r for name, (_, rects) in pins.items() if name not in ("VDD", "VSS") for r in rects]

    # Place the EB pair with their pin edges facing the EB logic between them
    gap = snap_up(2 * eb_room + EB_LOGIC_WIDTH, SITE_WIDTH)
    pair_width = 2 * eb_size[0] + gap
    centre_x = core[0] + core_width / 2
    data_x = snap_down(centre_x - pair_width / 2 - core[0], SITE_WIDTH) + core[0]
    tag_x = snap_up(data_x + eb_size[0] + gap - core[0], SITE_WIDTH) + core[0]
    eb_y = on_track_y(core[3] - NORTH_BAND - eb_size[1], core[1], signal_rects(eb_pins))

    # Place the schedule SRAM at the south, west of the front end, pins east
    sched_x = snap_up(core_width * 0.10, SITE_WIDTH) + core[0]
    sched_y = on_track_y(core[1] + 2.0, core[1], signal_rects(sched_pins))

    placements = [
        (data_name, round(data_x, 3), eb_y, "MY", eb_size, "east", eb_room),
        (tag_name, round(tag_x, 3), eb_y, "R0", eb_size, "west", eb_room),
        (sched_name, round(sched_x, 3), sched_y, "MY", sched_size, "east", sched_room),
    ]
    packer_room = eb_y - (sched_y + sched_size[1])
    log(f"EB pair from x = {data_x:.3f} to {tag_x + eb_size[0]:.3f}, y = {eb_y} to {eb_y + eb_size[1]:.3f}; "
        f"{packer_room:.1f} um between the schedule SRAM and the EB pair")

    for name, x, y, _, size, _, _ in placements:
        if x < core[0] or y < core[1] or x + size[0] > core[2] or y + size[1] > core[3]:
            fail(f"{name} at ({x}, {y}) leaves the core {core}")
    boxes = []
    for name, x, y, _, size, edge, room in placements:
        west = x - (room if edge == "west" else 0)
        east = x + size[0] + (room if edge == "east" else 0)
        boxes.append((name, west, y, east, y + size[1]))
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
                fail(f"{first[0]} and {second[0]} overlap with their hold room; the core is too small")

    # Write the outline
    (out / "floorplan.mk").write_text(
        "# Generated by flow/agg_lane/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
    )

    # Write the macro placement and the hold room
    #
    # The hold room is a soft blockage: the global placer keeps its density
    # low, and the legalizer and later buffering may still use it.
    lines = [
        "# Generated by flow/agg_lane/floorplan.py",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
    ]
    for name, x, y, orientation, size, edge, room in placements:
        tcl_name = name.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]")
        lines += [
            "",
            f"# {name}",
            f"set inst [$block findInst {{{name}}}]",
            "if {$inst eq \"NULL\"} {",
            f"  error \"macros.tcl: no instance {tcl_name}\"",
            "}",
            f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} -orientation {orientation} -exact",
            "$inst setPlacementStatus FIRM",
        ]
        if edge == "east":
            box = (x + size[0], y, x + size[0] + room, y + size[1])
        else:
            box = (x - room, y, x, y + size[1])
        lines += [
            f"set room [odb::dbBlockage_create $block [expr {{round({box[0]:.3f} * $dbu)}}] "
            f"[expr {{round({box[1]:.3f} * $dbu)}}] [expr {{round({box[2]:.3f} * $dbu)}}] "
            f"[expr {{round({box[3]:.3f} * $dbu)}}]]",
            "$room setSoft",
            f"$room setMaxDensity {100 * HOLD_ROOM_DENSITY:.0f}",
        ]
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    # Write the report
    report = [
        f"standard_cells {cell_count}",
        f"standard_cell_area_um2 {cell_area:.2f}",
        f"scan_swap_area_um2 {scan_delta:.2f}",
        f"flops {flops}",
        f"macro_area_um2 {macro_area:.2f}",
        f"utilization_target {args.utilization}",
        f"utilization {utilization:.4f}",
        f"die_um {die_width} {die_height}",
        f"core_um {core[0]} {core[1]} {core[2]} {core[3]}",
        f"hold_room_um {SCHED} {sched_room:.3f} {EB} {eb_room:.3f}",
        f"eb_gap_um {gap:.3f}",
    ]
    report += [f"macro {name} {x} {y} {orientation}" for name, x, y, orientation, *_ in placements]
    (out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    log(f"wrote {out / 'floorplan.mk'}, {out / 'macros.tcl'} and {out / 'floorplan.rpt'}")


if __name__ == "__main__":
    main()
