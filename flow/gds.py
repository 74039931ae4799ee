# ==================================================================
# gds.py
# Stream the routed DEF to GDS with the cells' layouts
# ==================================================================

import glob
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
approved_dir = os.path.abspath(os.environ.get("APPROVED_DIR", os.path.join(project_dir, "build", "approved")))

if len(sys.argv) != 3:
    fail("usage: gds.py LAYOUT.def OUTPUT.gds")
def_file = os.path.abspath(sys.argv[1])
gds_file = os.path.abspath(sys.argv[2])

tech_file = os.path.join(platform_dir, "KLayout", "asap7.lyt")
tech_lef = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(approved_dir, "asap7sc7p5t_28_*.lef")))
macro_lefs = sorted(glob.glob(os.path.join(platform_dir, "lef", "fakeram*.lef")))
cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*.gds")))

for path in [def_file, tech_file, tech_lef]:
    if not os.path.isfile(path):
        fail(f"{path} not found")
if len(cell_lefs) == 0 or len(cell_gds) == 0:
    fail("no cell LEF in the approved folder or no cell GDS in the platform")

# ------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------

# LEF paths are given whole, because the technology's own paths count
# from the DEF's folder and a missed LEF drops the vias without error
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail("the DEF gives no top cell")

# ------------------------------------------------------------------
# Cells without a layout
# ------------------------------------------------------------------

# Standard cells must come from their GDS. The memories have none and
# keep the LEF's pins and outline as black boxes.
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
empty = sorted(name for name in placed if layout.cell(name).is_empty() and not name.startswith("fakeram"))
if empty:
    fail(f"{len(empty)} placed cells have no layout: {' '.join(empty[:10])}")

# No time stamps, so the same DEF always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {top.name} with {len(placed)} masters written to {gds_file}")
