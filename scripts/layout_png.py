# Small picture of a GDS for the run records: every layer drawn with the platform's layer
# properties, the hierarchy flattened to cell outlines below the top, fitted to the width.
# Usage: python3 scripts/layout_png.py GDS LYP PNG [WIDTH]
import sys

import klayout.lay as lay

if len(sys.argv) not in (4, 5):
    sys.exit("usage: layout_png.py GDS LYP PNG [WIDTH]")
gds_file, lyp_file, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) == 5 else 900

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} pixels of {gds_file}")
