import os
import re
import sys

import pya

# INPUTS
# Given with klayout -rd: the DEF, the GDS to write, and the platform folder.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_64x64.lef",
)]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]

# The memories ship no layout, so their cells stay empty and the checks treat them as black boxes.
empty_allowed = re.compile(r"^fake(ram|regfile)")

# DEF WITH THE PLATFORM LAYER MAP
# The LEF paths are given in full, because the technology file counts its own from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell's drawn layout replaces the empty cell that the DEF placed.
for path in cell_gds:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    print("GDS cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# Cells of the libraries that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(gds_file)
print(f"GDS {gds_file}: {len(used) - 1} cells under {top.name}")
