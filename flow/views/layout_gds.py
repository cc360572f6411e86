#!/usr/bin/env python3
# ============================================================================
# layout_gds.py : picture of the routed block from its GDS
# ============================================================================
# Usage: layout_gds.py BLOCK.gds LAYER_PROPERTIES.lyp OUT.png
#
# Drawn with the kit's layer properties. The TopMetal supply grid, text,
# pin and marker layers are hidden, so that the SRAMs, the cell rows and
# the signal routing on Metal1 to Metal5 show.
import sys

import klayout.lay as lay

HIDDEN = ("TopMetal", "TopVia", "text", "pin", "label", "boundary", "filler", "noqrc", "nofill")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_gds.py BLOCK.gds LAYER_PROPERTIES.lyp OUT.png")
    gds, properties, png = sys.argv[1:4]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)

    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        name = node.name or node.source
        if any(word in name for word in HIDDEN):
            node.visible = False
            view.set_layer_properties(layers, node)
        layers.next()

    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1800, 920)


if __name__ == "__main__":
    main()
