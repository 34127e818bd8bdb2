import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path, gds_path = sys.argv[1], sys.argv[2]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split() + os.environ["MACRO_GDS"].split()

# READ THE DEF
# The LEF and map paths are given whole, because the technology file's own
# paths count from the DEF's folder and vias go missing without a word.
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layout_files = cell_gds
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# EVERY CELL HAS ITS LAYOUT
# The SRAM's bit-cell kit leaves a few cells empty on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty() and not allowed_empty.match(cell.name):
        empty.add(cell.name)
if empty:
    sys.exit("merge: cells without layout: " + " ".join(sorted(empty)))

layout.write(gds_path)
print(f"merge: {top.name} with {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells, {gds_path}")
