#!/usr/bin/env python3
# ============================================================================
# antenna_case.py : layout that breaks the kit's antenna rule Ant.b
# ============================================================================
"""Write a small layout, top cell stch, with one gate of 0.13 x 0.50 um
(GatPoly over Activ) whose poly reaches a contact on field oxide under a
Metal1 plate of 40 x 2 um and no diffusion on the net: a Metal1 ratio of
about 1,230 against the kit's 200 (Ant.b). make antenna-drc-case runs the
kit's antenna deck and its strict form on it, and antenna_decks.py must
fail.

Usage: antenna_case.py GDS
"""

import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("stch")
top.shapes(layout.layer(*ACTIV)).insert(kdb.DBox(10.0, 10.0, 11.0, 10.5))
top.shapes(layout.layer(*GATPOLY)).insert(kdb.DBox(10.435, 9.7, 10.565, 12.0))
top.shapes(layout.layer(*GATPOLY)).insert(kdb.DBox(10.3, 11.4, 10.7, 12.0))
top.shapes(layout.layer(*CONT)).insert(kdb.DBox(10.42, 11.62, 10.58, 11.78))
top.shapes(layout.layer(*METAL1)).insert(kdb.DBox(10.0, 11.0, 50.0, 13.0))
layout.write(sys.argv[1])
