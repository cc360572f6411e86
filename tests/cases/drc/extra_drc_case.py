#!/usr/bin/env python3
# ============================================================================
# extra_drc_case.py : layout that breaks one of the kit's extra rules
# ============================================================================
"""Write a small layout, top cell stch, whose only fault is an NWell 0.30 um
wide (NW.a of the kit's extra rules wants 0.62 um). make drc-extra-case runs
the windowed extra-rule check on it, which must fail.

Usage: extra_drc_case.py GDS
"""

import sys

import klayout.db as kdb

NWELL = (31, 0)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("stch")
nwell = layout.layer(*NWELL)
top.shapes(nwell).insert(kdb.DBox(10.0, 10.0, 10.30, 15.0))
top.shapes(nwell).insert(kdb.DBox(20.0, 10.0, 25.0, 15.0))
layout.write(sys.argv[1])
