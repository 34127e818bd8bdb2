import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Every level of the hierarchy is drawn, in the kit's colours. The height follows
# the die, so that nothing is stretched.
view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = round(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"picture: {png_path}, {width} x {height} pixels, {os.path.getsize(png_path)} bytes")
