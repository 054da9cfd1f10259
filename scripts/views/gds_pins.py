"""Text labels and boundary of the block's top cell in its GDS, for the view check."""
import sys

import klayout.db as kdb

BOUNDARY = (189, 4)

gds, output = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "pool_hmr":
    sys.exit(f"FAIL  view check: {gds} has top cells {[cell.name for cell in tops]}, not pool_hmr alone")
top = tops[0]

boundary = layout.find_layer(*BOUNDARY)
if boundary is None or top.bbox_per_layer(boundary).empty():
    sys.exit(f"FAIL  view check: {gds} has no prBoundary shape in pool_hmr")
box = top.bbox_per_layer(boundary)

with open(output, "w") as file:
    file.write(f"die {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
               f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            file.write(f"label {shape.text_string} {info.layer}/{info.datatype}\n")
