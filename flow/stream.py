# =============================================================================
# stream.py
# Routed DEF to GDS with the kit's cell layouts
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--lyt", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")

# -----------------------------------------------------------------------------
# Run-time technology
# -----------------------------------------------------------------------------

# A .lyt counts its LEF paths from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with warnings only. Every path is made
# absolute here, and the copy is written beside the build.
tech = db.Technology()
tech.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.map_file = os.path.join(kit_tech, "sg13g2.map")
lefdef.read_lef_with_def = False
# Cells come from their GDS, never from LEF outlines
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef
tech.load_layout_options = options
tech.base_path = kit_tech
tech.save(args.lyt)

# -----------------------------------------------------------------------------
# Read and merge
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(os.path.abspath(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")

for path in args.gds:
    layout.read(os.path.abspath(path))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The SRAM layouts hold a few empty placeholder cells of their own
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                         r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not placeholder.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

# Routing vias come from the technology LEF, so a lost LEF shows as no via
vias = [layout.cell(index).name for index in top.called_cells()
        if layout.cell(index).name.startswith("VIA_")]
if not vias:
    sys.exit(f"stream: {args.top} holds no via cells, so the technology LEF was not read")

# The GDS carries no write time in its library and structure records, so that
# two builds of one database write the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream: {args.out}, {len(list(top.called_cells()))} cells below {args.top}")
