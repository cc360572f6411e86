#!/usr/bin/env python3
# ============================================================================
# fill.py : metal and Activ fill of the block's GDS
# ============================================================================
# Usage: fill.py IN.gds OUT.gds TOP [PROCESSES [CRITICAL]]
#
# Fill shapes go on the kit's filler datatype, in the top cell itself. Each
# layer is filled in a process of its own, each single-threaded. CRITICAL
# lists wire segments (layer and corners in nanometres) that the metal fill
# keeps clear of, on their own layer and on the two layers above and below.
import multiprocessing
import sys
import time

import klayout.db as db

PROCESSES_MAX = 4
EDGE_UM       = 0.42
TRANS_UM      = 1.0
FILLER        = 22
NOFILL        = 23
PIN           = 2

BOUNDARY      = (189, 4)
ACTIV         = (1, 0)
GATPOLY       = (5, 0)
CONT          = (6, 0)
TRANS         = (26, 0)
NWELL         = (31, 0)
NBULAY        = (32, 0)
PWELL_BLOCK   = (46, 21)
NO_METAL_FILL = (160, 0)

STANDARD_CELL = "sg13g2_"
FILL_CELL     = "sg13g2_fill_"

# Fill pieces: what is free of every keep-out, cut by a grid of gaps into
# pieces of at most PITCH_UM square, without parts narrower than WIDTH_UM
PITCH_UM = 5.0
WIDTH_UM = 1.0
SPACE_UM = 0.42

# Metal fill: drawn layer, clearance to drawn metal and macros (um) and the
# grid's gap (um), which sets the density in open areas. Clearances above
# the kit's 0.42 um keep the fill's coupling to signal wires down, and still
# leave the sparsest 800 um window above the kit's minimum density.
METALS = {
    "Metal1": (8,  0.42, 1.0),
    "Metal2": (10, 0.6,  0.6),
    "Metal3": (30, 0.6,  0.6),
    "Metal4": (50, 1.0,  1.0),
    "Metal5": (67, 0.6,  0.6),
}

# Clearance of metal fill to critical wires (um), on their own layer and on
# the two layers above and below, where fill would sit over or under the wire.
# At 2.0 and 1.0 um the fill tied to ground still added 26 and 36 fF to the
# two long nets of the worst path (u_match.compare_tag_error[7]) and took
# setup at slow to -0.004 ns (make fill-timing, run 19); at 3.0 and 2.0 um it
# gave +0.013 ns, but three 800 um windows over the SRAMs, which take no
# fill, fell under the kit's 25% on Metal5 (M5Fil.h, run 20). Metal5 fill
# keeps the smaller clearances: +0.009 ns, with Metal5 fill as in run 19.
CRITICAL_SAME_UM     = 3.0
CRITICAL_ADJACENT_UM = 2.0
CRITICAL_METAL5_UM   = (2.0, 1.0)
METAL_ORDER          = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Activ fill: kit spacing (um) to each layer that it must clear
# GatPoly gets no fill. The cells alone meet its global minimum, and Activ
# fill needs all of the little area outside the cells.
ACTIV_CLEARANCE = [(ACTIV, 0.42), (CONT, 1.1), (GATPOLY, 1.1), (NWELL, 1.0),
                   (NBULAY, 1.0), (TRANS, 1.0), (PWELL_BLOCK, 1.5)]
ACTIV_GAP_UM    = 0.42


def um(value):
    return int(round(value * 1000))


def outline(cell):
    """The cell's placement outline, empty for a via."""
    return db.Region(cell.shapes(cell.layout().layer(*BOUNDARY))).bbox()


def is_macro(cell):
    return not outline(cell).empty() and not cell.name.startswith(STANDARD_CELL)


def is_logic(cell):
    return not outline(cell).empty() and cell.name.startswith(STANDARD_CELL) and not cell.name.startswith(FILL_CELL)


def outlines(top, kind):
    """Placement outlines of the top cell's instances whose master is of kind."""
    region = db.Region()
    for instance in top.each_inst():
        master = instance.cell
        if kind(master):
            for trans in instance.cell_inst.each_trans():
                region.insert(outline(master).transformed(trans))
    return region.merged()


def drawn(layout, top, layers, skipped, near=None):
    """Flat shapes of the layers below top, leaving out the cells in skipped and
    the shapes away from near."""
    region = db.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(skipped)
        if near is not None:
            shapes.region = near
        region.insert(shapes)
    return region


def opened(region):
    """region without its parts narrower than WIDTH_UM."""
    return region.sized(-um(WIDTH_UM / 2)).sized(um(WIDTH_UM / 2))


def pieces(free, die, gap, rows=True):
    """Fill polygons in free, none wider than PITCH_UM, none closer than SPACE_UM.
    Without rows, the grid has columns only."""
    grid = db.Region()
    box = die.bbox()
    half = um(gap / 2)
    for x in range(box.left, box.right + um(PITCH_UM), um(PITCH_UM)):
        grid.insert(db.Box(x - half, box.bottom, x + half, box.top))
    for y in range(box.bottom, box.top + um(PITCH_UM), um(PITCH_UM)):
        if rows:
            grid.insert(db.Box(box.left, y - half, box.right, y + half))
    cut = opened(opened(free) - grid)

    # Opening can leave a narrow gap where it cuts a thin neck, and a corner
    # narrower than WIDTH_UM across its diagonal: drop those pieces
    faults = cut.space_check(um(SPACE_UM)).polygons() + cut.width_check(um(WIDTH_UM)).polygons()
    return cut - cut.interacting(faults)


def critical_wires(path, name):
    """Keep-out around the critical wires on the layer name and next to it."""
    region = db.Region()
    if path is None:
        return region
    position = METAL_ORDER.index(name)
    same = db.Region()
    adjacent = db.Region()
    with open(path) as wires:
        for line in wires:
            layer, x1, y1, x2, y2 = line.split()
            if layer not in METAL_ORDER:
                continue
            box = db.Box(int(x1), int(y1), int(x2), int(y2))
            distance = abs(METAL_ORDER.index(layer) - position)
            if distance == 0:
                same.insert(box)
            elif distance <= 2:
                adjacent.insert(box)
    same_um, adjacent_um = CRITICAL_METAL5_UM if name == "Metal5" else (CRITICAL_SAME_UM, CRITICAL_ADJACENT_UM)
    region += same.sized(um(same_um))
    region += adjacent.sized(um(adjacent_um))
    return region


def fill_job(job):
    name, source, top_name, critical = job
    start = time.time()
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    die = db.Region(top.bbox()).sized(-um(EDGE_UM))
    macros = [index for index in top.each_child_cell() if is_macro(layout.cell(index))]

    # Metal: off drawn metal and macros
    # Metal1 fill stays over filler cells, since inside a logic cell it would
    # couple to the cell's own nodes.
    if name in METALS:
        number, clearance, gap = METALS[name]
        keepout = drawn(layout, top, [(number, 0), (number, PIN)], macros).sized(um(clearance))
        keepout += outlines(top, is_macro).sized(um(clearance))
        if name == "Metal1":
            keepout += outlines(top, is_logic).sized(um(clearance))
        keepout += drawn(layout, top, [TRANS], []).sized(um(TRANS_UM))
        keepout += drawn(layout, top, [(number, NOFILL), NO_METAL_FILL], [])
        keepout += critical_wires(critical, name)
        fillable = die - keepout
        placed = pieces(fillable, die, gap)
        layer = (number, FILLER)

    # Activ: outside every cell outline
    # Only shapes near the free area are read, since the SRAMs alone hold
    # millions of Activ and Cont shapes. Activ filler is limited in width
    # only (AFil.a), so it is cut into columns, which leaves more of it.
    else:
        free = die - outlines(top, lambda cell: not outline(cell).empty())
        near = free.sized(um(2.0))
        keepout = drawn(layout, top, [(ACTIV[0], NOFILL)], [], near)
        for shape_layer, clearance in ACTIV_CLEARANCE:
            keepout += drawn(layout, top, [shape_layer], [], near).sized(um(clearance))
        fillable = free - keepout
        placed = pieces(fillable, die, ACTIV_GAP_UM, rows=False)
        layer = (ACTIV[0], FILLER)

    print(f"{name:8s} {fillable.area() * layout.dbu ** 2:12.0f} um2 free {placed.count():9d} pieces"
          f" {placed.area() * layout.dbu ** 2:12.0f} um2 filled {time.time() - start:6.0f} s", flush=True)
    return layer, [str(polygon) for polygon in placed.each()]


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit("usage: fill.py IN.gds OUT.gds TOP [PROCESSES [CRITICAL]]")
    source, target, top_name = sys.argv[1:4]
    processes = min(int(sys.argv[4]) if len(sys.argv) >= 5 else PROCESSES_MAX, PROCESSES_MAX)
    critical = sys.argv[5] if len(sys.argv) == 6 else None
    if critical is not None and not open(critical).readline():
        sys.exit(f"fill.py: no critical wire in {critical}")

    jobs = [(name, source, top_name, critical) for name in ["Activ", *METALS]]
    with multiprocessing.get_context("spawn").Pool(processes) as pool:
        results = pool.map(fill_job, jobs, chunksize=1)

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    for layer, placed in results:
        shapes = top.shapes(layout.layer(*layer))
        for polygon in placed:
            shapes.insert(db.Polygon.from_s(polygon))
    layout.write(target)


if __name__ == "__main__":
    main()
