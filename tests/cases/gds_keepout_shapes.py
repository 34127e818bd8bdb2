import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
outline = top.bbox()
ten_um = round(10 / layout.dbu)

# A Metal1 (8/0) box in a cell of its own, placed in the middle of the keep-out.
case_cell = layout.create_cell("case_keepout_box")
case_cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, ten_um, ten_um))
middle = round(130 / layout.dbu)
top.insert(db.CellInstArray(case_cell.cell_index(), db.Trans(outline.right - middle, outline.bottom + middle)))

# A TopMetal2 (134/0) box in the middle of the die.
centre = outline.center()
top.shapes(layout.layer(134, 0)).insert(db.Box(centre.x, centre.y, centre.x + ten_um, centre.y + ten_um))

layout.write(target)
print(f"case: Metal1 box in the keep-out, TopMetal2 box at the centre, {target}")
