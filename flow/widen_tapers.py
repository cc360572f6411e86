#!/usr/bin/env python3
# ============================================================================
# widen_tapers.py : widening choices for tapered clock trunk wires
# ============================================================================
"""Choose how each tapered clock trunk segment is widened (widen_tapers.tcl).

Usage: widen_tapers.py CANDIDATES SHAPES FIXED DECISIONS BLOCKERS TARGETS

CANDIDATES starts with the manufacturing grid (G grid), on which every new
edge lies, and has one line per tapered path and one per narrow patch:
    C net index - layer min_width rule_width x y ext x y ext ...
    R net index position layer min_width rule_width x y x0 y0 x1 y1
(a patch is relative to the point x y before it).
SHAPES has one line per metal shape on the layers concerned:
    layer net x0 y0 x1 y1 [pin]
(an instance outline has net "@name"; "pin" marks a pin shape, which routing
cannot move). FIXED names the nets that may not be routed again, one a line.

DECISIONS gets one line for each: net index position choice [rect] [bridges],
where choice is "inside" (the shape lies in the net's metal that is twice
minimum width already, and stays), "centred" (the path takes the non-default rule, or the patch
grows on both sides), "plus" or "minus" (a patch beside the path, or the
patch grows, on the side of larger or smaller coordinate), "stepped" (a
patch on one side of a straight path up to a point and on the other side
from there on) or "kept". A
patch's line goes on with its new corners relative to its point. Bridges
follow as corners relative to the same point (a patch) or to the path's last
point: metal of the net that closes a notch between the widening and the
net's own metal. A stepped path's two patches follow in the same way.

Each choice is checked, in that order, against the kit's Metal(n) rules as
its DRC deck writes them: space or notch of 0.21 um (Mn.b, Euclidean),
0.24 um to a line wider than 0.39 um over a parallel run of more than
1.0 um (Mn.e) and a width of 0.20 um (Mn.a). The check runs on every shape
within 2 um of the widening, the widenings already chosen included, and a
choice is taken only if it adds no marker near it. Every patch that a choice
leaves at minimum width, and the path beside a one-sided patch, must lie in
the net's metal that is twice minimum width, as the trunk width check wants.
A line that cannot be parsed stops the script.

Where no choice fits, a straight path may be cut short: a new point splits
it, and a patch at the rule width covers the part away from the pin up to
that point, as long as it can be (choice "cut", whose line gives the new
point relative to the path's last point ahead of the patch). The part at the
pin keeps its taper; this serves at an SRAM pin, whose neighbours stand too
close for any widening.

A path or patch that no choice can widen keeps its taper. If a choice fits
once the signal wires near it are taken away, its metal goes to TARGETS
(T net index position layer x0 y0 x1 y1), with those nets (M net index
position signal_net), for
routing again around it (trunk_clear.tcl); the next widening pass then
takes the choice; with TARGETS "-", the last pass, none is sought. BLOCKERS
gets, for each path that is kept, the other nets
whose shapes lie within 0.24 um of its centred widening: net index
blocker ... (an SRAM's obstruction shows as @instance).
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
            if len(fields) not in (6, 7) or (len(fields) == 7 and fields[6] != "pin"):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            layer, net = fields[0], fields[1]
            try:
                box = kdb.Box(*map(int, fields[2:6]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            add_shape(layers[layer], net, box, len(fields) == 7)
            count += 1
    if count == 0:
        fail(f"{path}: no shapes")
    return layers


def read_fixed(path):
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        fail(f"{path}: no fixed net")
    return names


def add_shape(grid, net, box, pinned=False):
    for gx in range(box.left // BIN, box.right // BIN + 1):
        for gy in range(box.bottom // BIN, box.top // BIN + 1):
            grid[(gx, gy)].append((net, box, pinned))


def near_with_nets(grid, window):
    """Each shape that touches the window once, as (net, box, pinned)."""
    seen = set()
    for gx in range(window.left // BIN, window.right // BIN + 1):
        for gy in range(window.bottom // BIN, window.top // BIN + 1):
            for entry in grid.get((gx, gy), ()):
                net, box, pinned = entry
                key = (net, box.left, box.bottom, box.right, box.top)
                if key not in seen and box.touches(window):
                    seen.add(key)
                    yield entry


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
    """The widenings to try, each as (choice, boxes of new metal, boxes that
    must lie in wide metal)."""
    half, grow = width // 2, wide - width
    result = []
    centred = segment_boxes(points, wide // 2)
    if centred:
        result.append(("centred", centred, []))
    if len(points) == 2:
        (base,) = segment_boxes(points, half) or [None]
        if base is not None:
            vertical = points[0][0] == points[1][0]
            if vertical:
                plus = kdb.Box(base.right, base.bottom, base.right + grow, base.top)
                minus = kdb.Box(base.left - grow, base.bottom, base.left, base.top)
            else:
                plus = kdb.Box(base.left, base.top, base.right, base.top + grow)
                minus = kdb.Box(base.left, base.bottom - grow, base.right, base.bottom)
            result.append(("plus", [plus], [plus, base]))
            result.append(("minus", [minus], [minus, base]))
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
    """A narrow patch grown to the rule width, as (choice, [patch], [])."""
    xs = spans(box.left, box.right, wide, grid)
    ys = spans(box.bottom, box.top, wide, grid)
    if len(xs) > 1 and len(ys) > 1:
        # Narrow both ways: the choices in x, centred in y
        ys = ys[:1]
    result = []
    for x_name, (x0, x1) in xs:
        for y_name, (y0, y1) in ys:
            name = x_name if len(xs) > 1 else y_name
            result.append((name, [kdb.Box(x0, y0, x1, y1)], []))
    return result


def bridges(grid, net, boxes, full):
    """Metal of the net that closes each gap under Mn.b between the boxes and
    the net's own shapes beside them: as wide as the box (full) or as the
    overlap of the two."""
    found = []
    for box in boxes:
        for other, shape, _ in near_with_nets(grid, box.enlarged(SPACE, SPACE)):
            if other != net:
                continue
            x_low, x_high = max(box.left, shape.left), min(box.right, shape.right)
            y_low, y_high = max(box.bottom, shape.bottom), min(box.top, shape.top)
            if x_high > x_low and y_high < y_low and y_low - y_high < SPACE:
                if full:
                    x_low, x_high = box.left, box.right
                found.append(kdb.Box(x_low, y_high, x_high, y_low))
            elif y_high > y_low and x_high < x_low and x_low - x_high < SPACE:
                if full:
                    y_low, y_high = box.bottom, box.top
                found.append(kdb.Box(x_high, y_low, x_low, y_high))
    return list(dict.fromkeys(found))


def in_wide_metal(grid, net, new, judged, width):
    """Whether every judged box lies in the net's metal that is at least
    twice minimum width, as the trunk width check finds it."""
    if not judged:
        return True
    required = 2 * width
    shrink = (required - 1) // 2
    window = kdb.Region()
    for box in judged:
        window.insert(box)
    window = window.bbox().enlarged(WINDOW, WINDOW)
    own = kdb.Region()
    for other, shape, _ in near_with_nets(grid, window):
        if other == net:
            own.insert(shape)
    for box in new:
        own.insert(box)
    wide = own.merged().sized(-shrink).sized(shrink)
    return all((kdb.Region(box) - wide).is_empty() for box in judged)


def fits(grid, net, boxes, judged, width, leave_out=None):
    """Whether the new metal adds no rule marker and leaves no judged box
    narrow; shapes that leave_out names are not counted."""
    new = kdb.Region()
    for box in boxes:
        new.insert(box)
    window = new.bbox().enlarged(WINDOW, WINDOW)
    before = kdb.Region()
    for other, shape, pinned in near_with_nets(grid, window):
        if leave_out is None or not leave_out(other, pinned):
            before.insert(shape)
    zone = new.sized(ZONE)
    if markers(before + new, zone) > markers(before, zone):
        return False
    return in_wide_metal(grid, net, boxes, judged, width)


def variants(grid, net, choices, wide, grid_step):
    """Each choice alone, then with bridges as wide as the widening, then
    with bridges as wide as the overlap, then the centred widening and its
    bridges filled to one block at least twice minimum width both ways; as
    (choice, new metal, boxes to lie in wide metal, patches, cut)."""
    for name, boxes, judged in choices:
        yield name, boxes, judged, [], None
    for full in (True, False):
        for name, boxes, judged in choices:
            extra = bridges(grid, net, boxes, full)
            if extra:
                yield name, boxes + extra, judged + extra, extra, None
    if choices and choices[0][0] == "centred":
        boxes = choices[0][1]
        outline = kdb.Box()
        for box in boxes + bridges(grid, net, boxes, True):
            outline += box
        for _, block, _ in patch_options(outline, wide, grid_step):
            yield "centred", boxes + block, block, block, None


def steps(points, width, wide, grid_step):
    """A straight segment widened on one side from one end up to a point and
    on the other side from there on, the two patches overlapping by half the
    rule width, for a segment whose neighbours leave room on a different side
    at each end: as (choice, new metal, boxes to lie in wide metal, patches,
    cut)."""
    if len(points) != 2:
        return
    base = segment_boxes(points, width // 2)
    if not base:
        return
    (base,) = base
    vertical = points[0][0] == points[1][0]
    low, high = (base.bottom, base.top) if vertical else (base.left, base.right)
    grow, overlap = wide - width, wide // 2
    step = 10 * grid_step
    first = low + wide + overlap
    first += -first % grid_step
    for split in range(first, high - wide - overlap + 1, step):
        for lower_plus in (True, False):
            if vertical:
                lower = (base.right, low, base.right + grow, split + overlap) if lower_plus \
                    else (base.left - grow, low, base.left, split + overlap)
                upper = (base.left - grow, split - overlap, base.left, high) if lower_plus \
                    else (base.right, split - overlap, base.right + grow, high)
            else:
                lower = (low, base.top, split + overlap, base.top + grow) if lower_plus \
                    else (low, base.bottom - grow, split + overlap, base.bottom)
                upper = (split - overlap, base.bottom - grow, high, base.bottom) if lower_plus \
                    else (split - overlap, base.top, high, base.top + grow)
            patches = [kdb.Box(*lower), kdb.Box(*upper)]
            yield "stepped", patches, patches + [base], patches, None


def cuts(points, width, wide, grid_step):
    """A straight segment widened by a patch from one end up to a new point,
    the rest left at minimum width at the other end, the widened part as
    long as it can be: as (choice, new metal, boxes to lie in wide metal,
    patches, cut)."""
    if len(points) != 2:
        return
    (x0, y0, e0), (x1, y1, e1) = points
    vertical = x0 == x1
    a0, a1 = (y0, y1) if vertical else (x0, x1)
    sign = 1 if a1 > a0 else -1
    length = abs(a1 - a0)
    half, wide_half = width // 2, wide // 2
    step = 2 * grid_step
    for shortening in range(step, length, step):
        for narrow_end in (1, 0):
            if narrow_end == 1:
                cut = a1 - sign * shortening
                low, high = sorted((a0 - sign * e0, cut + sign * half))
            else:
                cut = a0 + sign * shortening
                low, high = sorted((cut - sign * half, a1 + sign * e1))
            if vertical:
                box = kdb.Box(x0 - wide_half, low, x0 + wide_half, high)
                point = (x0, cut)
            else:
                box = kdb.Box(low, y0 - wide_half, high, y0 + wide_half)
                point = (cut, y0)
            yield "cut", [box], [box], [box], point


def nets_near(grid, net, boxes, movable):
    """Movable nets with a shape within Mn.e's space of the boxes."""
    found = set()
    for box in boxes:
        for other, shape, pinned in near_with_nets(grid, box.enlarged(WIDE_SPACE, WIDE_SPACE)):
            if other != net and movable(other, pinned):
                dx = max(0, shape.left - box.right, box.left - shape.right)
                dy = max(0, shape.bottom - box.top, box.bottom - shape.top)
                if dx * dx + dy * dy < WIDE_SPACE * WIDE_SPACE:
                    found.add(other)
    return found


def blocking_nets(grid, net, boxes):
    return nets_near(grid, net, boxes, lambda other, pinned: True)


def main():
    if len(sys.argv) != 7:
        fail("usage: widen_tapers.py CANDIDATES SHAPES FIXED DECISIONS BLOCKERS TARGETS")
    candidates_path, shapes_path, fixed_path, decisions_path, blockers_path, targets_path = sys.argv[1:]
    layers = read_shapes(shapes_path)
    fixed = read_fixed(fixed_path)

    def movable(other, pinned):
        return not pinned and not other.startswith("@") and other not in fixed

    blockers = []
    targets = []
    movers = set()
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
                    anchor = points[-1][:2]
                    choices = options(points, width, wide)
                elif kind == "R" and position != "-" and len(values) == 6:
                    anchor = values[:2]
                    choices = patch_options(kdb.Box(*values[2:6]), wide, grid_step)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{candidates_path}:{number}: cannot parse '{line.strip()}'")
            grid = layers[layer]
            if kind == "C":
                present = segment_boxes(points, width // 2) or []
            else:
                present = [kdb.Box(*values[2:6])]
            if present and in_wide_metal(grid, net, [], present, width):
                # Already inside wide metal of the net, as after a
                # one-sided widening of the first pass
                tally[(kind, "inside")] += 1
                decisions.append(f"{net} {index} {position} inside")
                continue
            whole = list(variants(grid, net, choices, wide, grid_step))
            if kind == "C":
                whole += list(steps(points, width, wide, grid_step))
            partial = list(cuts(points, width, wide, grid_step)) if kind == "C" else []
            # Whole widenings as they stand, then with signal wires moved;
            # then the shortest cut, as it stands or with wires moved
            moves = (False, True) if targets_path != "-" else (False,)
            trials = [(variant, moved) for moved in moves for variant in whole]
            trials += [(variant, moved) for variant in partial for moved in moves]
            choice, chosen, extra, cut = "kept", None, [], None
            for (name, boxes, judged, patches, point), moved in trials:
                if not moved:
                    if fits(grid, net, boxes, judged, width):
                        choice, chosen, extra, cut = name, boxes, patches, point
                        break
                    continue
                near = nets_near(grid, net, boxes, movable)
                if near and fits(grid, net, boxes, judged, width, movable):
                    for box in boxes:
                        targets.append(f"T {net} {index} {position} {layer} "
                                       f"{box.left} {box.bottom} {box.right} {box.top}")
                        add_shape(grid, net, box)
                    targets.extend(f"M {net} {index} {position} {other}" for other in sorted(near))
                    movers |= near
                    tally[(kind, "target")] += 1
                    break
            if chosen:
                for box in chosen:
                    if any(value % grid_step for value in (box.left, box.bottom, box.right, box.top)):
                        fail(f"{candidates_path}:{number}: {choice} gives {box}, off the {grid_step} grid")
                    add_shape(grid, net, box)
            elif kind == "C" and choices and choices[0][0] == "centred":
                found = blocking_nets(grid, net, choices[0][1])
                blockers.append(f"{net} {index} " + " ".join(sorted(found)))
            tally[(kind, choice)] += 1
            if extra and choice not in ("cut", "stepped"):
                tally[(kind, "bridged")] += 1
            decision = f"{net} {index} {position} {choice}"
            if cut:
                decision += f" {cut[0] - anchor[0]} {cut[1] - anchor[1]}"
            if kind == "R" and chosen:
                box = chosen[0]
                decision += f" {box.left - anchor[0]} {box.bottom - anchor[1]} {box.right - anchor[0]} {box.top - anchor[1]}"
            for box in extra:
                decision += f" {box.left - anchor[0]} {box.bottom - anchor[1]} {box.right - anchor[0]} {box.top - anchor[1]}"
            decisions.append(decision)
    if not decisions:
        fail(f"{candidates_path}: no tapered path")
    with open(decisions_path, "w") as handle:
        handle.write("\n".join(decisions) + "\n")
    with open(blockers_path, "w") as handle:
        handle.write("".join(line + "\n" for line in blockers))
    if targets_path != "-":
        with open(targets_path, "w") as handle:
            handle.write("".join(line + "\n" for line in targets))
    for kind, label in (("C", "paths"), ("R", "patches")):
        print(f"widen_tapers.py: {label} " + ", ".join(f"{key} {tally[(kind, key)]}"
                                                  for key in ("inside", "centred", "plus", "minus", "stepped", "cut", "kept",
                                                              "bridged", "target")))
    if targets_path != "-":
        print(f"widen_tapers.py: {len(movers)} nets to route again around the targets")


if __name__ == "__main__":
    main()
