# Newmarket-AGG east leg density map

import math
import os
import re

import klayout.db as kdb
import klayout.lay as lay
import odb

database = os.environ["AGG_TOP_IMAGE_ODB"]
picture = os.environ["AGG_TOP_IMAGE"]
width = int(os.environ.get("AGG_TOP_IMAGE_WIDTH", "1000"))

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"image_density: read {database}")

# Bins of the east leg
#
# The east leg is the core east of x = 155 um. Bins start at that line and
# at the core's south edge, so the last column and row are partial.
bin_size = 10.0
x_start = 155.0
core = block.getCoreArea()
x_end = core.xMax() / dbu
y_start = core.yMin() / dbu
y_end = core.yMax() / dbu

# Free the core rectangle now: one still held at exit is reported by swig
# as a memory leak.
del core

bin_columns = math.ceil((x_end - x_start) / bin_size)
bin_rows = math.ceil((y_end - y_start) / bin_size)
row_area = [[0.0] * bin_columns for _ in range(bin_rows)]
cell_area = [[0.0] * bin_columns for _ in range(bin_rows)]


def add_box(grid, x0, y0, x1, y1):
    x0 = max(x0, x_start)
    for j in range(int((y0 - y_start) // bin_size), int((y1 - y_start) // bin_size) + 1):
        if j < 0 or j >= bin_rows:
            continue
        bottom = max(y0, y_start + j * bin_size)
        top = min(y1, y_start + (j + 1) * bin_size)
        for i in range(int((x0 - x_start) // bin_size), int((x1 - x_start) // bin_size) + 1):
            if i < 0 or i >= bin_columns:
                continue
            left = max(x0, x_start + i * bin_size)
            right = min(x1, x_start + (i + 1) * bin_size)
            if right > left and top > bottom:
                grid[j][i] += (right - left) * (top - bottom)


# Add up row area per bin
for row in block.getRows():
    box = row.getBBox()
    add_box(row_area, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

# Add up standard cell area per bin
#
# Decaps are spacers in the ASAP7 library, like fill, so the master name is
# checked as well as its type.
counted = 0
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if (master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")
            or master.getType().startswith("ENDCAP")
            or re.match(r"(DECAP|FILL|TAPCELL)", master.getName())):
        skipped += 1
        continue
    box = inst.getBBox()
    if box.xMax() / dbu <= x_start:
        continue
    add_box(cell_area, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    counted += 1
print(f"image_density: {counted} cells in the east leg, {skipped} fill, decap and tap cells left out")

# Find the fullest bin and the bins above 70%
threshold = 70.0
density = [[None] * bin_columns for _ in range(bin_rows)]
fullest = None
above = 0
total_rows = 0.0
total_cells = 0.0
for j in range(bin_rows):
    for i in range(bin_columns):
        if row_area[j][i] <= 0.0:
            continue
        total_rows += row_area[j][i]
        total_cells += cell_area[j][i]
        density[j][i] = 100.0 * cell_area[j][i] / row_area[j][i]
        if density[j][i] > threshold:
            above += 1
        if fullest is None or density[j][i] > density[fullest[1]][fullest[0]]:
            fullest = (i, j)
binned = sum(value is not None for line in density for value in line)
print(f"image_density: {bin_columns} x {bin_rows} bins of {bin_size:g} um from x {x_start:g} to "
      f"{x_end:g} um and y {y_start:g} to {y_end:g} um, {binned} with rows")
print(f"image_density: east leg {100.0 * total_cells / total_rows:.1f}% of its row area")
i, j = fullest
print(f"image_density: fullest bin {density[j][i]:.1f}% at x {x_start + i * bin_size:g} to "
      f"{min(x_end, x_start + (i + 1) * bin_size):g} um, y {y_start + j * bin_size:g} to "
      f"{min(y_end, y_start + (j + 1) * bin_size):g} um "
      f"({100.0 * row_area[j][i] / bin_size ** 2:.0f}% of the bin in rows)")
print(f"image_density: {above} bins above {threshold:g}%")

# Colour scale
#
# Twenty steps of 5%, along the viridis map through five of its colours
anchors = [(0.0, (0x44, 0x01, 0x54)), (0.25, (0x3b, 0x52, 0x8b)), (0.5, (0x21, 0x91, 0x8c)),
           (0.75, (0x5e, 0xc9, 0x62)), (1.0, (0xfd, 0xe7, 0x25))]
steps = 20
colours = []
for k in range(steps):
    position = (k + 0.5) / steps
    for (start, low), (end, high) in zip(anchors, anchors[1:]):
        if start <= position <= end:
            fraction = (position - start) / (end - start)
            red, green, blue = (round(a + fraction * (b - a)) for a, b in zip(low, high))
            colours.append((red << 16) | (green << 8) | blue)
            break

# Layers of the picture
#
# KLayout draws the map: the bins, frames and text are shapes of a small
# layout, one layer per colour.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("density")
styles = []


def layer(fill, frame=None, hollow=False, line=1):
    index = layout.layer(kdb.LayerInfo(len(styles) + 1, 0))
    styles.append((index, fill, fill if frame is None else frame, hollow, line))
    return index


step_layers = [layer(colour) for colour in colours]
empty_layer = layer(0x303030)
full_layer = layer(0, 0xffffff, hollow=True, line=2)
macro_layer = layer(0, 0xb0b0b0, hollow=True)
light_text = layer(0xffffff)
dark_text = layer(0x000000)
font = kdb.TextGenerator.default_generator()


def text(index, string, x, y, height, anchor="left"):
    region = font.text(string, layout.dbu, height / 0.8)
    shift = {"left": 0, "center": -region.bbox().width() / 2, "right": -region.bbox().width()}[anchor]
    top.shapes(index).insert(region.transformed(kdb.Trans(int(x / layout.dbu + shift), int(y / layout.dbu))))


# Draw the bins
#
# Bins above 70% are framed in white, and each bin of 1% or more carries
# its value.
for j in range(bin_rows):
    for i in range(bin_columns):
        x0 = x_start + i * bin_size
        y0 = y_start + j * bin_size
        box = kdb.DBox(x0, y0, min(x_end, x0 + bin_size), min(y_end, y0 + bin_size))
        value = density[j][i]
        if value is None:
            top.shapes(empty_layer).insert(box)
            continue
        step = min(steps - 1, int(value / (100.0 / steps)))
        top.shapes(step_layers[step]).insert(box)
        if value > threshold:
            top.shapes(full_layer).insert(box.enlarged(-0.3, -0.3))
        if value >= 0.5:
            ink = dark_text if step >= steps // 2 else light_text
            text(ink, f"{value:.0f}", box.center().x, box.center().y - 1.5, 3.0, "center")

# Outline the SRAMs and partitions
leg = kdb.DBox(x_start, y_start, x_end, y_end)
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    outline = kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu) & leg
    if not outline.empty():
        top.shapes(macro_layer).insert(outline)

# Write the colour scale, the axis and the title
bar_left = x_end + 8.0
bar_right = bar_left + 8.0
bar_step = (y_end - y_start) / steps
for k in range(steps):
    box = kdb.DBox(bar_left, y_start + k * bar_step, bar_right, y_start + (k + 1) * bar_step)
    top.shapes(step_layers[k]).insert(box)
for percent in range(0, 101, 20):
    y = y_start + percent / 100.0 * (y_end - y_start)
    text(light_text, f"{percent}%", bar_right + 2.0, y - 1.5, 3.5)
top.shapes(empty_layer).insert(kdb.DBox(bar_left, y_start - 12.0, bar_right, y_start - 6.0))
text(light_text, "no rows", bar_right + 2.0, y_start - 10.5, 3.5)
for x in range(int(x_start), int(x_end) + 1, 50):
    text(light_text, f"{x}", x, y_start - 6.5, 3.5, "center")
text(light_text, "x (um)", x_end, y_start - 12.5, 3.5, "right")
text(light_text, f"East leg cell density, {bin_size:g} um bins, % of row area", x_start, y_end + 10.0, 5.0)
i, j = fullest
text(light_text, f"fullest {density[j][i]:.0f}%, {above} bins above {threshold:g}% (framed)",
     x_start, y_end + 3.0, 4.0)

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, hollow, line in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
area = kdb.DBox(x_start - 6.0, y_start - 16.0, bar_right + 26.0, y_end + 18.0)
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 0, 2, 0, area, False)
print(f"image_density: wrote {picture}")
