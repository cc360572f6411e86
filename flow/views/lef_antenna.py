# ============================================================================
# lef_antenna.py : antenna and clock entries for the block's LEF abstract
# ============================================================================
# Usage: openroad -python -exit -no_splash flow/views/lef_antenna.py
#   LEF_ANTENNA_DB     routed database of the hand-off (6_final.odb)
#   LEF_ANTENNA_IN     abstract written by write_abstract_lef
#   LEF_ANTENNA_OUT    abstract with the entries added
#   LEF_ANTENNA_CLOCKS ports that carry a clock (USE CLOCK)
#
# write_abstract_lef gives the pins no antenna values, so a chip's router
# would see no gate behind an input and no driver behind an output, and its
# antenna check would pass nets into the block that break the rule in the
# GDS. For each signal pin this adds, as the kit's SRAM abstract does:
#   ANTENNAPARTIALMETALAREA  the block's own wire of the port net, per
#                            routing layer (segment boxes summed, so where
#                            segments overlap the area is counted twice)
#   ANTENNADIFFAREA          the diffusion of the cells' outputs and the
#                            antenna diodes on the port net
#   ANTENNAGATEAREA          the gate area of the cells' inputs on the net
# The diffusion and gate areas are given on the pin's own layer. Vias and
# cuts are not counted.
#
# An input that the netlist leaves unconnected (the reserved bits of the
# local words, which the block ignores) gets no gate area, and is counted.
# It stops, and writes nothing, when a pin of the abstract has no port in
# the database, a port has no net, an input has wire but no gate, an
# output has no driver, the pin counts differ, or a named clock port is
# missing.
import os
import re
import sys

import odb


def fail(message):
    print("lef_antenna: ERROR " + message)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        fail("%s is not set" % name)
    return value


def port_areas(block, bterm):
    net = bterm.getNet()
    if net is None:
        fail("port %s has no net" % bterm.getName())
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, _layer in mterm.getDiffArea():
            diffusion += area
        if mterm.hasDefaultAntennaModel():
            for area, _layer in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
    metal = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isSegment():
                    continue
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                area = shape.getDX() * shape.getDY() / float(block.getDbUnitsPerMicron()) ** 2
                metal[layer.getName()] = metal.get(layer.getName(), 0.0) + area
    return gate, diffusion, metal


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None:
                return box.getTechLayer().getName()
    fail("port %s has no pin shape" % bterm.getName())


def main():
    database = environment("LEF_ANTENNA_DB")
    lef_in = environment("LEF_ANTENNA_IN")
    lef_out = environment("LEF_ANTENNA_OUT")
    clocks = environment("LEF_ANTENNA_CLOCKS").split()

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        fail("cannot read %s" % database)
    block = db.getChip().getBlock()
    layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]

    lines = open(lef_in).read().split("\n")
    out = []
    in_macro = False
    pin = None
    pins = 0
    counted = {"input": 0, "output": 0, "clock": 0}
    seen_clocks = set()
    unread = []
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            in_macro = True
        elif words[:1] == ["END"] and len(words) == 2 and not pin and in_macro and words[1] != "UNITS":
            in_macro = False
        if in_macro and words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        if pin and words[:1] == ["USE"]:
            if words[1:2] in (["POWER"], ["GROUND"]):
                out.append(line)
                continue
            if words[1:] != ["SIGNAL", ";"]:
                fail("pin %s: unexpected line '%s'" % (pin, line.strip()))
            bterm = block.findBTerm(pin)
            if bterm is None:
                fail("pin %s of the abstract has no port in %s" % (pin, database))
            indent = re.match(r"\s*", line).group(0)
            if pin in clocks:
                out.append(indent + "USE CLOCK ;")
                seen_clocks.add(pin)
                counted["clock"] += 1
            else:
                out.append(line)
            gate, diffusion, metal = port_areas(block, bterm)
            direction = bterm.getIoType()
            if direction == "INPUT" and gate <= 0.0:
                if metal:
                    fail("input %s has wire but reaches no gate" % pin)
                unread.append(pin)
            if direction == "OUTPUT" and diffusion <= 0.0:
                fail("output %s has no driver" % pin)
            if direction not in ("INPUT", "OUTPUT"):
                fail("pin %s has direction %s" % (pin, direction))
            counted[direction.lower()] += 1
            layer = pin_layer(bterm)
            for name in layer_order:
                if metal.get(name, 0.0) > 0.0:
                    out.append("%sANTENNAPARTIALMETALAREA %.4f LAYER %s ;" % (indent, metal[name], name))
            if diffusion > 0.0:
                out.append("%sANTENNADIFFAREA %.4f LAYER %s ;" % (indent, diffusion, layer))
            if gate > 0.0:
                out.append("%sANTENNAMODEL OXIDE1 ;" % indent)
                out.append("%s  ANTENNAGATEAREA %.4f LAYER %s ;" % (indent, gate, layer))
            pins += 1
            continue
        out.append(line)
    missing = [name for name in clocks if name not in seen_clocks]
    if missing:
        fail("clock ports not in the abstract: " + " ".join(missing))
    if pins == 0:
        fail("no signal pin in " + lef_in)
    signal_ports = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    if pins != len(signal_ports):
        fail("the abstract has %d signal pins, the database %d ports" % (pins, len(signal_ports)))
    with open(lef_out, "w") as handle:
        handle.write("\n".join(out))
    print("lef_antenna: %d signal pins annotated (%d inputs, %d outputs), %d marked USE CLOCK"
          % (pins, counted["input"], counted["output"], counted["clock"]))
    print("lef_antenna: %d inputs connect to nothing in the block and get no gate area" % len(unread))


main()
