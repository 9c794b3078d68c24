import os
import re
import sys

import pya

# INPUTS
# Given with klayout -rd: the routed DEF of the top, the GDS to write, the slice abstract and
# the slice GDS.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
slice_lef = os.path.abspath(slice_lef)
slice_gds = os.path.abspath(slice_gds)
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_64x64.lef",
)] + [slice_lef]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]

# The memories inside the slices ship no layout, so their cells stay empty as black boxes.
empty_allowed = re.compile(r"^fake(ram|regfile)")

# DEF WITH THE PLATFORM LAYER MAP
# The LEF paths are given in full, because the technology file counts its own from the DEF's
# folder. Every macro, the slice included, comes in as an empty cell of its name.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# SLICE AND CELL LAYOUTS
# The slice's own GDS fills its cell, and the kit's cell layouts fill every standard cell. A
# cell that is read again replaces the earlier copy, so a standard cell that both the slice and
# the kit bring is drawn once.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(slice_gds, replace)
for path in cell_gds:
    layout.read(path, replace)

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

slices = sum(1 for instance in top.each_inst() if instance.cell.name == "fac_slice")
if slices != 8:
    print(f"GDS has {slices} slice instances, 8 expected")
    sys.exit(1)

layout.write(gds_file)
print(f"GDS {gds_file}: {len(used) - 1} cells under {top.name}, {slices} slices")
