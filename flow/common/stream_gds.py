# ----------------------------------------------------------------------------
# stream_gds.py -- merge a routed DEF with the kit's cell GDS
# ----------------------------------------------------------------------------

import os
import sys

import pya

# ============================================================================
# Inputs
# ============================================================================

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file     = os.environ["DEF_FILE"]
gds_file     = os.environ["GDS_FILE"]
top_name     = os.environ["TOP_CELL"]
black_boxes  = os.environ.get("BLACK_BOXES", "").split()

lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]
cell_gds_files = [
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]

# ============================================================================
# DEF
# ============================================================================

# The LEF paths are given whole. The kit's layer properties name them
# relative to the DEF's folder, and a DEF read from elsewhere then loses its
# vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform_dir, name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# Cell views from the LEF are emptied, so that the kit's GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cell_gds_files:
    layout.read(os.path.join(platform_dir, name))

# ============================================================================
# Checks and output
# ============================================================================

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name in black_boxes:
            print(f"black box without layout: {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"{errors} errors, {gds_file} not written")

merged.write(gds_file)
print(f"wrote {gds_file} with {merged.cells()} cells")
