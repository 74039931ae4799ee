# ==================================================================
# spare_picture.py
# Picture of a routed layout with spare clusters and used spares marked
# ==================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"spare_picture: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: spare_picture.py LAYOUT.def LAYOUT.gds OUTPUT.png")
def_file, gds_file, picture = sys.argv[1:]

# ------------------------------------------------------------------
# Cluster boxes from the DEF
# ------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
place = re.compile(r"^\s*- spare_(x\d+y\d+)_\S+ \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M)
clusters = {}
for match in place.finditer(text):
    name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
    box = clusters.get(name, [x, y, x, y])
    clusters[name] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if not clusters:
    fail(f"no spare cell in {def_file}")

# A fix's settings name the spares that it used
used = {}
fix_file = os.environ.get("SPARE_FIX", "")
if fix_file:
    with open(fix_file) as handle:
        listed = re.search(r"set spare_used \{([^}]*)\}", handle.read())
    if not listed:
        fail(f"no spare_used list in {fix_file}")
    for name in listed.group(1).split():
        match = re.search(rf"^\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            fail(f"used spare {name} not in {def_file}")
        used[name] = (int(match.group(1)), int(match.group(2)))

# ------------------------------------------------------------------
# Layout and marker layer
# ------------------------------------------------------------------

view = lay.LayoutView()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
scale = layout.dbu * units

# The marker covers each cluster with 2 um round it, so that it shows at
# the picture's scale
marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
margin = 2 * units
for x0, y0, x1, y1 in clusters.values():
    top.shapes(marker).insert(db.Box(
        round((x0 - margin) / scale), round((y0 - margin) / scale),
        round((x1 + 1.5 * units + margin) / scale), round((y1 + 0.3 * units + margin) / scale)))

# Used spares stand out in blue, 4 um round each
used_marker = layout.layer(db.LayerInfo(1001, 0, "used"))
for x, y in used.values():
    top.shapes(used_marker).insert(db.Box(
        round((x - 4 * units) / scale), round((y - 4 * units) / scale),
        round((x + 5 * units) / scale), round((y + 4.3 * units) / scale)))

view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer == 1000:
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
    elif properties.source_layer == 1001:
        properties.fill_color = 0x2040ff
        properties.frame_color = 0x2040ff
        properties.dither_pattern = 0
    elif properties.source_layer in (20, 30, 40, 50, 235):
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(picture, 1200, 620)
print(f"spare_picture: {len(clusters)} clusters and {len(used)} used spares marked in {picture}")
