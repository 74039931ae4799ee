# ==================================================================
# mask_diff.py
# Layers of two GDS files that differ
# ==================================================================

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"mask_diff: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: mask_diff.py BASE.gds FIXED.gds REPORT")
base_file, fixed_file, report_file = sys.argv[1:]
for path in (base_file, fixed_file):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# Layer names from the platform's layer properties
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
names = {}
with open(properties) as handle:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.*?)</name>", handle.read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()

# ------------------------------------------------------------------
# Both layouts in one store
# ------------------------------------------------------------------

base = db.Layout()
base.read(base_file)
fixed = db.Layout()
fixed.read(fixed_file)
if abs(base.dbu - fixed.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} and {fixed.dbu}")

store = db.DeepShapeStore()
store.threads = int(os.environ.get("NUM_CORES", "4"))


def layer_region(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return db.Region(layout.top_cell().begin_shapes_rec(index), store)
    return db.Region()


keys = set()
for layout in (base, fixed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# ------------------------------------------------------------------
# XOR of each layer
# ------------------------------------------------------------------

rows = []
changed = 0
for key in sorted(keys):
    difference = layer_region(base, key) ^ layer_region(fixed, key)
    count = difference.count()
    area = difference.area() * base.dbu * base.dbu
    name = names.get(key, "")
    state = "changed" if count > 0 else "same"
    changed += count > 0
    rows.append(f"{key[0]:>4}/{key[1]:<4} {name:<22} {state:<8} {count:>8} {area:>12.4f}")

with open(report_file, "w") as handle:
    handle.write(f"# layers of {fixed_file} against {base_file}\n")
    handle.write(f"# {'layer':<9} {'name':<22} {'state':<8} {'polygons':>8} {'area um2':>12}\n")
    handle.write("\n".join(rows) + "\n")
print(f"mask_diff: {changed} of {len(keys)} layers differ, report in {report_file}")
