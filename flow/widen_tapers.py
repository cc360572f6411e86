#!/usr/bin/env python3
"""Choose how each tapered clock trunk segment is widened (widen_tapers.tcl).

Usage: widen_tapers.py CANDIDATES SHAPES DECISIONS BLOCKERS

CANDIDATES starts with the manufacturing grid (G grid), on which every new
edge lies, and has one line per tapered path and one per narrow patch:
    C net index - layer min_width rule_width x y ext x y ext ...
    R net index position layer min_width rule_width x y x0 y0 x1 y1
(a patch is relative to the point x y before it).
SHAPES has one line per metal shape on the layers concerned:
    layer net x0 y0 x1 y1      (an instance outline has net "@name")
DECISIONS gets one line for each: net index position choice, where choice
is "centred" (the path takes the non-default rule, or the patch grows on both
sides), "plus" or "minus" (a patch beside the path, or the patch grows, on the
side of larger or smaller coordinate) or "kept"; a patch's line ends with its
new corners relative to its point.

Each choice is checked, in that order, against the kit's Metal(n) rules as
its DRC deck writes them: space or notch of 0.21 um (Mn.b, Euclidean),
0.24 um to a line wider than 0.39 um over a parallel run of more than
1.0 um (Mn.e) and a width of 0.20 um (Mn.a). The check runs on every shape
within 2 um of the widening, the widenings already chosen included, and a
choice is taken only if it adds no marker near it. A line that cannot be
parsed stops the script.

BLOCKERS gets, for each path that no choice can widen, the other nets whose
shapes lie within 0.24 um of its centred widening: net index blocker ...
(an SRAM's obstruction shows as @instance). It is a report: the flow does
not move those nets.
"""

import collections
import sys

import klayout.db as kdb

BIN = 5000          # grid bin for the shape search, in database units
WINDOW = 2000       # shapes this near a widening are checked with it
ZONE = 400          # markers this near a widening count against it
SPACE = 210         # Mn.b
WIDE_HALF = 195     # Mn.e: half of the 0.39 um width
WIDE_SPACE = 240    # Mn.e
WIDE_RUN = 1001     # Mn.e: parallel run of more than 1.0 um
WIDTH = 200         # Mn.a


def fail(message):
    sys.stderr.write(f"widen_tapers.py: {message}\n")
    sys.exit(1)


def read_shapes(path):
    layers = collections.defaultdict(lambda: collections.defaultdict(list))
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            layer, net = fields[0], fields[1]
            box = kdb.Box(*map(int, fields[2:6]))
            add_shape(layers[layer], net, box)
            count += 1
    if count == 0:
        fail(f"{path}: no shapes")
    return layers


def add_shape(grid, net, box):
    for gx in range(box.left // BIN, box.right // BIN + 1):
        for gy in range(box.bottom // BIN, box.top // BIN + 1):
            grid[(gx, gy)].append((net, box))


def near(grid, window):
    found = {}
    for gx in range(window.left // BIN, window.right // BIN + 1):
        for gy in range(window.bottom // BIN, window.top // BIN + 1):
            for net, box in grid.get((gx, gy), ()):
                if box.touches(window):
                    found[(net, box.left, box.bottom, box.right, box.top)] = box
    return list(found.values())


def markers(region, zone):
    """Rule markers of a region that touch the zone."""
    checks = [
        region.space_check(SPACE, False, kdb.Region.Euclidian),
        region.separation_check(region.sized(-WIDE_HALF).sized(WIDE_HALF), WIDE_SPACE, False,
                                kdb.Region.Euclidian, None, WIDE_RUN, None),
        region.width_check(WIDTH, False, kdb.Region.Euclidian),
    ]
    count = 0
    for pairs in checks:
        count += pairs.polygons().interacting(zone).count()
    return count


def segment_boxes(points, half):
    """Metal of a path's straight segments, each widened to half on either side."""
    boxes = []
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        if x0 == x1:
            low, high = min(y0 - e0, y1 - e1), max(y0 + e0, y1 + e1)
            boxes.append(kdb.Box(x0 - half, low, x0 + half, high))
        elif y0 == y1:
            low, high = min(x0 - e0, x1 - e1), max(x0 + e0, x1 + e1)
            boxes.append(kdb.Box(low, y0 - half, high, y0 + half))
        else:
            return None
    return boxes


def options(points, width, wide):
    """The widenings to try, each as (choice, boxes of new metal)."""
    half, grow = width // 2, wide - width
    result = []
    centred = segment_boxes(points, wide // 2)
    if centred:
        result.append(("centred", centred))
    if len(points) == 2:
        (base,) = segment_boxes(points, half) or [None]
        if base is not None:
            vertical = points[0][0] == points[1][0]
            if vertical:
                result.append(("plus", [kdb.Box(base.right, base.bottom, base.right + grow, base.top)]))
                result.append(("minus", [kdb.Box(base.left - grow, base.bottom, base.left, base.top)]))
            else:
                result.append(("plus", [kdb.Box(base.left, base.top, base.right, base.top + grow)]))
                result.append(("minus", [kdb.Box(base.left, base.bottom - grow, base.right, base.bottom)]))
    return result


def spans(low, high, wide, grid):
    """Ways to make a span at least wide: about its centre (on the grid), or
    from either end."""
    if high - low >= wide:
        return [("centred", (low, high))]
    start = (low + high - wide) // 2
    start -= start % grid
    if start + wide < high:
        start += grid
    return [("centred", (start, start + wide)),
            ("plus", (low, low + wide)), ("minus", (high - wide, high))]


def patch_options(box, wide, grid):
    """A narrow patch grown to the rule width, each choice as (name, [patch])."""
    xs = spans(box.left, box.right, wide, grid)
    ys = spans(box.bottom, box.top, wide, grid)
    if len(xs) > 1 and len(ys) > 1:
        # Narrow both ways: the choices in x, centred in y
        ys = ys[:1]
    result = []
    for x_name, (x0, x1) in xs:
        for y_name, (y0, y1) in ys:
            name = x_name if len(xs) > 1 else y_name
            result.append((name, [kdb.Box(x0, y0, x1, y1)]))
    return result


def blocking_nets(grid, net, boxes):
    """Other nets with a shape within Mn.e's space of the boxes."""
    found = set()
    for box in boxes:
        for other, shape in near_with_nets(grid, box.enlarged(WIDE_SPACE, WIDE_SPACE)):
            if other != net:
                dx = max(0, shape.left - box.right, box.left - shape.right)
                dy = max(0, shape.bottom - box.top, box.bottom - shape.top)
                if dx * dx + dy * dy < WIDE_SPACE * WIDE_SPACE:
                    found.add(other)
    return found


def near_with_nets(grid, window):
    for gx in range(window.left // BIN, window.right // BIN + 1):
        for gy in range(window.bottom // BIN, window.top // BIN + 1):
            for net, box in grid.get((gx, gy), ()):
                if box.touches(window):
                    yield net, box


def main():
    if len(sys.argv) != 5:
        fail("usage: widen_tapers.py CANDIDATES SHAPES DECISIONS BLOCKERS")
    candidates_path, shapes_path, decisions_path, blockers_path = sys.argv[1:]
    blockers = []
    layers = read_shapes(shapes_path)
    tally = collections.Counter()
    decisions = []
    grid_step = None
    with open(candidates_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if number == 1:
                if len(fields) != 2 or fields[0] != "G" or int(fields[1]) <= 0:
                    fail(f"{candidates_path}:1: no manufacturing grid line")
                grid_step = int(fields[1])
                continue
            try:
                kind, net, index, position, layer = fields[:5]
                width, wide = int(fields[5]), int(fields[6])
                values = list(map(int, fields[7:]))
                if kind == "C" and position == "-" and len(values) >= 6 and len(values) % 3 == 0:
                    points = [tuple(values[i:i + 3]) for i in range(0, len(values), 3)]
                    choices = options(points, width, wide)
                elif kind == "R" and position != "-" and len(values) == 6:
                    anchor = values[:2]
                    choices = patch_options(kdb.Box(*values[2:6]), wide, grid_step)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{candidates_path}:{number}: cannot parse '{line.strip()}'")
            grid = layers[layer]
            choice, chosen = "kept", None
            for name, boxes in choices:
                new = kdb.Region()
                for box in boxes:
                    new.insert(box)
                window = new.bbox().enlarged(WINDOW, WINDOW)
                before = kdb.Region()
                for box in near(grid, window):
                    before.insert(box)
                zone = new.sized(ZONE)
                after = before + new
                if markers(after, zone) > markers(before, zone):
                    continue
                for box in boxes:
                    if any(value % grid_step for value in (box.left, box.bottom, box.right, box.top)):
                        fail(f"{candidates_path}:{number}: {name} gives {box}, off the {grid_step} grid")
                choice, chosen = name, boxes
                for box in boxes:
                    add_shape(grid, net, box)
                break
            if kind == "C" and choice == "kept" and choices and choices[0][0] == "centred":
                found = blocking_nets(grid, net, choices[0][1])
                blockers.append(f"{net} {index} " + " ".join(sorted(found)))
            tally[(kind, choice)] += 1
            decision = f"{net} {index} {position} {choice}"
            if kind == "R" and chosen:
                box = chosen[0]
                decision += f" {box.left - anchor[0]} {box.bottom - anchor[1]} {box.right - anchor[0]} {box.top - anchor[1]}"
            decisions.append(decision)
    if not decisions:
        fail(f"{candidates_path}: no tapered path")
    with open(decisions_path, "w") as handle:
        handle.write("\n".join(decisions) + "\n")
    with open(blockers_path, "w") as handle:
        handle.write("".join(line + "\n" for line in blockers))
    for kind, label in (("C", "paths"), ("R", "patches")):
        print(f"widen_tapers.py: {label} " + ", ".join(f"{key} {tally[(kind, key)]}"
                                                  for key in ("centred", "plus", "minus", "kept")))


if __name__ == "__main__":
    main()
