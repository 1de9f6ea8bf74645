#!/usr/bin/env python3
"""N-well taps of a final layout: every n-well under a logic cell reaches a tap cell

The tap cells are the masters of LEF class CORE WELLTAP in the given LEF
files, at every level of the GDS: the top's own taps and those inside the
hardened partitions, whose cells the top's database does not list. A logic
cell is a CORE master with a signal pin. An n-well is the merged NWELL shape
(layer 1, datatype 0) of all cells.
"""

import argparse
import re
import sys
from pathlib import Path

WELL_LAYER = (1, 0)


class CheckError(Exception):
    pass


def say(text):
    print(f"well-taps: {text}", flush=True)


def read_lef_classes(paths):
    """{master: (class, has_signal_pin)} from LEF files"""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF file {path}")
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            if kind is None:
                raise CheckError(f"{path}: macro {name} has no CLASS")
            uses = re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.M | re.S)
            signal = any(not re.search(r"USE (POWER|GROUND)", pin_body) for _, pin_body in uses)
            masters[name] = (" ".join(kind.group(1).split()), signal)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS of the level")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file of the cells (repeat)")
    parser.add_argument("--report", required=True, help="file for the PASS or FAIL line")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"the klayout module is missing: {error}")

    masters = read_lef_classes(arguments.lef)
    taps = {name for name, (kind, _) in masters.items() if kind == "CORE WELLTAP"}
    logic = {name for name, (kind, signal) in masters.items() if kind.startswith("CORE") and signal
             and kind not in ("CORE WELLTAP", "CORE SPACER")}
    if not taps:
        raise CheckError("the LEF files name no tap cell (CLASS CORE WELLTAP)")
    say(f"{len(masters)} masters read: {len(taps)} tap cells ({', '.join(sorted(taps))}), {len(logic)} logic cells")

    gds = Path(arguments.gds)
    if not gds.is_file():
        raise CheckError(f"missing GDS {gds}")
    say(f"reading {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(arguments.top)
    if top is None:
        raise CheckError(f"the GDS has no cell {arguments.top}")

    # A cell that two merged files both held may have come in as NAME$1
    names = {cell.cell_index(): re.sub(r"\$\d+$", "", cell.name) for cell in layout.each_cell()}
    tap_cells = [index for index, name in names.items() if name in taps]
    logic_cells = [index for index, name in names.items() if name in logic]
    if not tap_cells:
        raise CheckError("the GDS holds no tap cell")
    well = layout.find_layer(*WELL_LAYER)
    if well is None:
        raise CheckError(f"the GDS has no layer {WELL_LAYER[0]}/{WELL_LAYER[1]} (NWELL)")

    def region(cells=None):
        shapes = top.begin_shapes_rec(well)
        if cells is not None:
            shapes.unselect_all_cells()
            shapes.select_cells(cells)
        found = db.Region(shapes)
        found.merge()
        return found

    say("merging the n-wells")
    wells = region()
    tapped = region(tap_cells)
    under_logic = region(logic_cells)
    say(f"{wells.count()} n-wells, {tapped.count()} tap well shapes, {under_logic.count()} logic well shapes")
    if wells.count() == 0:
        raise CheckError("the GDS has no n-well")

    untied = wells.not_interacting(tapped).interacting(under_logic)
    places = [shape.bbox().to_dtype(layout.dbu).center() for shape in untied.each()]
    if places:
        shown = ", ".join(f"({point.x:.3f}, {point.y:.3f})" for point in places[:5])
        line = f"FAIL {len(places)} of {wells.count()} n-wells under logic cells reach no tap, at {shown} um"
    else:
        line = f"PASS every one of {wells.count()} n-wells under logic cells reaches a tap"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(line + "\n")
    say(line)
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
