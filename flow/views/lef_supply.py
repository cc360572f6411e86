# ============================================================================
# lef_supply.py : TopMetal2 pins and obstruction of the block's abstract
# ============================================================================
# Usage: openroad -python -exit -no_splash flow/views/lef_supply.py
#   LEF_SUPPLY_DB   routed database of the hand-off (6_final.odb)
#   LEF_SUPPLY_IN   abstract written by write_abstract_lef -bloat_occupied_layers
#   LEF_SUPPLY_OUT  abstract with the TopMetal2 obstruction rewritten
#
# The bloated abstract covers the whole outline with one TopMetal2
# obstruction, the supply pins included, so a chip strap could not meet a
# pin without breaking the space to the obstruction. The obstruction
# written here is the outline less a clearance of TM2.bR's 5 um around
# each supply pin, with every TopMetal2 shape of the block other than the
# pins added back. The chip may then use TopMetal2 over the block only on
# the pins. It stops, and writes nothing, when a supply pin of the abstract
# differs from the database's, a pin reaches no die edge, or the abstract
# has no TopMetal2 obstruction.
import os
import sys

import odb

LAYER = "TopMetal2"
CLEARANCE_UM = 5.0


def fail(message):
    print("lef_supply: ERROR " + message)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        fail("%s is not set" % name)
    return value


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def database_shapes(block):
    """Supply pin boxes by net, and every TopMetal2 wire box of the supply nets."""
    pins = {}
    wires = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                        pins.setdefault(net.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer().getName() == LAYER:
                            wires.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                elif sbox.getTechLayer().getName() == LAYER:
                    wires.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return pins, wires


def obstruction(die, pins, wires, clearance):
    """Rectangles of the outline less the pin clearances, with the block's
    own shapes outside the pins added back."""
    holes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in pins]
    near = [wire for wire in wires if any(overlaps(wire, hole) for hole in holes)]
    xs = sorted({die[0], die[2]} | {value for box in holes + near + pins for value in (box[0], box[2])
                                    if die[0] <= value <= die[2]})
    ys = sorted({die[1], die[3]} | {value for box in holes + near + pins for value in (box[1], box[3])
                                    if die[1] <= value <= die[3]})
    rows = []
    for y0, y1 in zip(ys, ys[1:]):
        row = []
        for x0, x1 in zip(xs, xs[1:]):
            centre = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
            if any(inside(centre, pin) for pin in pins):
                closed = False
            elif not any(inside(centre, hole) for hole in holes):
                closed = True
            else:
                closed = any(inside(centre, wire) for wire in near)
            if closed and row and row[-1][1] == x0:
                row[-1] = (row[-1][0], x1)
            elif closed:
                row.append((x0, x1))
        rows.append((y0, y1, row))

    # Rows with the same runs merge upwards
    rectangles = []
    open_runs = {}
    for y0, y1, row in rows:
        following = {}
        for run in row:
            start = open_runs.pop(run, y0)
            following[run] = start
        for run, start in open_runs.items():
            rectangles.append((run[0], start, run[1], y0))
        open_runs = following
    for run, start in open_runs.items():
        rectangles.append((run[0], start, run[1], ys[-1]))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def lef_pins(lines, units):
    """TopMetal2 port rectangles of each supply pin of the abstract, in dbu."""
    pins = {}
    pin = None
    use = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin, use, layer = words[1], None, None
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and use in ("POWER", "GROUND") and words[:1] == ["RECT"] and layer == LAYER:
            pins.setdefault(pin, []).append(tuple(round(float(value) * units) for value in words[1:5]))
    return pins


def main():
    database = environment("LEF_SUPPLY_DB")
    lef_in = environment("LEF_SUPPLY_IN")
    lef_out = environment("LEF_SUPPLY_OUT")

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        fail("cannot read %s" % database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
    pins, wires = database_shapes(block)
    if not pins:
        fail("the database has no supply pin on " + LAYER)

    lines = open(lef_in).read().split("\n")
    abstract_pins = lef_pins(lines, units)
    for net, boxes in sorted(pins.items()):
        if sorted(abstract_pins.get(net, [])) != sorted(boxes):
            fail("supply pin %s of the abstract differs from the database: %s against %s"
                 % (net, sorted(abstract_pins.get(net, [])), sorted(boxes)))
        for box in boxes:
            if not (box[0] == die[0] or box[1] == die[1] or box[2] == die[2] or box[3] == die[3]):
                fail("supply pin %s at %s reaches no die edge" % (net, [value / units for value in box]))
    extra = sorted(set(abstract_pins) - set(pins))
    if extra:
        fail("the abstract has supply pins that the database lacks: " + " ".join(extra))

    all_pins = [box for boxes in pins.values() for box in boxes]
    rectangles = obstruction(die, all_pins, wires, round(CLEARANCE_UM * units))

    # Replace the TopMetal2 part of the OBS section
    out = []
    in_obs = False
    in_layer = False
    replaced = False
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            in_layer = False
        elif in_obs and words[:1] == ["LAYER"]:
            in_layer = words[1] == LAYER
            if in_layer:
                out.append(line)
                indent = line[:len(line) - len(line.lstrip())] + " "
                for x0, y0, x1, y1 in rectangles:
                    out.append("%sRECT  %g %g %g %g ;" % (indent, x0 / units, y0 / units, x1 / units, y1 / units))
                replaced = True
                continue
        if in_obs and in_layer:
            continue
        out.append(line)
    if not replaced:
        fail("no %s obstruction in %s" % (LAYER, lef_in))
    with open(lef_out, "w") as handle:
        handle.write("\n".join(out))
    print("lef_supply: %d supply pins on %s to the die edge, %s obstruction of %d rectangles, %.1f um clear around each pin"
          % (len(all_pins), LAYER, LAYER, len(rectangles), CLEARANCE_UM))
    for net, boxes in sorted(pins.items()):
        for box in sorted(boxes):
            print("lef_supply: pin %s %s" % (net, " ".join("%.3f" % (value / units) for value in box)))


main()
