# ==================================================================
# congestion_picture.py
# Congested gcells of a global route over the macros
# ==================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"congestion_picture: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: congestion_picture.py LAYOUT.def CONGESTION.rpt OUTPUT.png")
def_file, report_file, picture = sys.argv[1:]
lef_dir = os.environ.get("MACRO_LEF_DIR",
                         os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef"))
width = int(os.environ.get("PICTURE_WIDTH", "900"))

# ------------------------------------------------------------------
# Die and macros from the DEF
# ------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

sizes = {}
macros = []
place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for match in place.finditer(text):
    master = match.group(2)
    if master not in sizes:
        sizes[master] = None
        lef = os.path.join(lef_dir, f"{master}.lef")
        if os.path.isfile(lef):
            with open(lef) as handle:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            if size:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
    if sizes[master] is None:
        continue
    size_x, size_y = sizes[master]
    if match.group(5) in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x, y = int(match.group(3)), int(match.group(4))
    macros.append((x, y, x + round(size_x * units), y + round(size_y * units)))
if not macros:
    fail(f"no macro of {lef_dir} in {def_file}")

# ------------------------------------------------------------------
# Congested gcells from the report
# ------------------------------------------------------------------

# Each marker gives one gcell edge. A gcell keeps the worst of its edges.
gcells = {}
entry = re.compile(r"comment: capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
with open(report_file) as handle:
    for match in entry.finditer(handle.read()):
        capacity, usage = int(match.group(1)), int(match.group(2))
        box = tuple(round(float(value) * units) for value in match.groups()[2:])
        load = usage / capacity if capacity else 9.99
        gcells[box] = max(load, gcells.get(box, 0.0))

# Usage over capacity, upper bound of each band and its colour
bands = [
    (1.10, 0xffc000),
    (1.20, 0xff7000),
    (1.35, 0xe02000),
    (99.0, 0x800000),
]

# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
view.select_cell(top.cell_index(), index)

outline = layout.layer(db.LayerInfo(1, 0, "die"))
top.shapes(outline).insert(db.Box(*die))
macro_layer = layout.layer(db.LayerInfo(2, 0, "macros"))
for box in macros:
    top.shapes(macro_layer).insert(db.Box(*box))

band_layers = []
for number, (limit, colour) in enumerate(bands):
    band_layers.append(layout.layer(db.LayerInfo(10 + number, 0, f"under {limit:.2f}")))
for box, load in gcells.items():
    for layer, (limit, colour) in zip(band_layers, bands):
        if load < limit:
            top.shapes(layer).insert(db.Box(*box))
            break

view.add_missing_layers()
colours = {1: (0x000000, 0xffffff, 1), 2: (0x606060, 0xc8c8c8, 0)}
for number, (limit, colour) in enumerate(bands):
    colours[10 + number] = (colour, colour, 0)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    frame, fill, dither = colours[properties.source_layer]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
height = round(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(picture, width, height)
worst = max(gcells.values()) if gcells else 0.0
print(f"congestion_picture: {len(gcells)} gcells over capacity, worst {100 * worst:.0f}%, "
      f"{len(macros)} macros, in {picture}")
