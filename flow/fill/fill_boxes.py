#!/usr/bin/env python3
# ============================================================================
# fill_boxes.py : metal fill of a GDS as rectangles
# ============================================================================
# Usage: fill_boxes.py IN.gds OUT.txt
#
# Writes one line per rectangle (layer name and corners in nanometres), with
# every fill polygon cut into rectangles, for the fill timing estimate.
import sys

import klayout.db as db

FILLER = 22
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}

layout = db.Layout()
layout.read(sys.argv[1])
top   = layout.top_cell()
scale = layout.dbu * 1000

with open(sys.argv[2], "w") as out:
    for number, name in METALS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            sys.exit(f"fill_boxes: no {name} fill in {sys.argv[1]}")
        count = 0
        for shape in top.shapes(index).each():
            polygon = shape.polygon
            pieces  = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
            for piece in pieces:
                box = piece.bbox()
                out.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                          f"{round(box.right * scale)} {round(box.top * scale)}\n")
                count += 1
        print(f"{name:8s} {count:8d} rectangles")
