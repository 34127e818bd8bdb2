import re
import sys

import klayout.db as db

source_gds, source_def, target_gds, target_def = sys.argv[1:5]

# GDS: the first Metal2 (10/0) shape of the top cell, moved 1 um north
layout = db.Layout()
layout.read(source_gds)
top = layout.top_cell()
shape = next((shape for shape in top.shapes(layout.layer(10, 0)).each() if not shape.is_text()), None)
if shape is None:
    sys.exit("case: no Metal2 shape in the top cell")
print(f"case: Metal2 shape at {shape.dbbox()} moved 1 um north")
shape.transform(db.Trans(0, round(1 / layout.dbu)))
layout.write(target_gds)

# DEF: the first vertical Metal2 wire of a plainly named net, 1 um longer
with open(source_def) as def_file:
    text = def_file.read()
nets = text.index("\nNETS ")
wire = re.compile(r"^ +- ([A-Za-z0-9_]+) [^;]*?NEW Metal2 \( -?\d+ -?\d+ \) \( \* (-?\d+) \)", re.M)
match = wire.search(text, nets)
if not match:
    sys.exit("case: no vertical Metal2 wire in the nets")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
end = str(int(match.group(2)) + units)
with open(target_def, "w") as def_file:
    def_file.write(text[:match.start(2)] + end + text[match.end(2):])
print(f"case: net {match.group(1)} rerouted")
