#!/usr/bin/env python3
"""Width of the clock trunk metal, from the dump that trunk_width.tcl writes.

Usage: trunk_width.py DUMP

DUMP lines, in database units:
    R taper_length_um taper_reach_um
    N net                              a trunk net; the lines below are its own
    U                                  the net has no wire
    P x0 y0 x1 y1                      a pin of the net
    W layer min_width width x0 y0 x1 y1
                                       a wire shape: a path segment with its
                                       path's width, or a patch with width "-"
    V layer min_width x0 y0 x1 y1      a via's enclosure on a routing layer

A path segment is as wide as its path, a patch as its smaller side. A wire
shape narrower than twice the layer's minimum width is narrow unless it lies
wholly inside the part of the net's merged metal on the layer that is at
least that wide, found by shrinking by just under half of that width and
growing back, as the kit's DRC deck finds wide metal. Narrow shapes no longer than
taper_length and within taper_reach of a pin of the net are counted as pin
tapers, the others as narrow segments; either fails the check.

Prints the verdict line and FIGURE lines; exits 0 on pass, 1 on fail and 2
when the dump is missing, empty or has a line it cannot parse.
"""

import collections
import sys

import klayout.db as kdb

DBU = 0.001  # microns per database unit, as the flow's LEF gives


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def read(path):
    nets = collections.OrderedDict()
    limits = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "R" and len(fields) == 3:
                    limits = (float(fields[1]), float(fields[2]))
                elif kind == "N" and len(fields) == 2:
                    current = {"pins": [], "wires": [], "vias": [], "routed": True}
                    nets[fields[1]] = current
                elif kind == "U" and len(fields) == 1 and current is not None:
                    current["routed"] = False
                elif kind == "P" and len(fields) == 5 and current is not None:
                    current["pins"].append(kdb.Box(*map(int, fields[1:5])))
                elif kind == "W" and len(fields) == 8 and current is not None:
                    width = None if fields[3] == "-" else int(fields[3])
                    current["wires"].append((fields[1], int(fields[2]), width, kdb.Box(*map(int, fields[4:8]))))
                elif kind == "V" and len(fields) == 7 and current is not None:
                    current["vias"].append((fields[1], int(fields[2]), None, kdb.Box(*map(int, fields[3:7]))))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if limits is None:
        fail(f"{path}: no limits line")
    return limits, nets


def main():
    if len(sys.argv) != 2:
        fail("usage: trunk_width.py DUMP")
    (taper_length, taper_reach), nets = read(sys.argv[1])

    segments = narrow = tapers = unrouted = 0
    longest = 0.0
    narrowest = None
    shown = 0
    for name, net in nets.items():
        if not net["routed"]:
            unrouted += 1
            print(f"  unrouted: {name}")
            continue
        metal = collections.defaultdict(kdb.Region)
        minimum = {}
        for layer, width, _, box in net["wires"] + net["vias"]:
            metal[layer].insert(box)
            minimum[layer] = width
        wide = {}
        for layer, region in metal.items():
            required = 2 * minimum[layer]
            shrink = (required - 1) // 2
            wide[layer] = region.merged().sized(-shrink).sized(shrink)
        for layer, width, path_width, box in net["wires"]:
            segments += 1
            required = 2 * width
            own = path_width if path_width is not None else min(box.width(), box.height())
            inside = own >= required or (kdb.Region(box) - wide[layer]).is_empty()
            ratio = max(own, required if inside else 0) / width
            narrowest = ratio if narrowest is None else min(narrowest, ratio)
            if inside:
                continue
            length = max(box.width(), box.height()) * DBU
            distance = min((max(0, pin.left - box.right, box.left - pin.right)
                            + max(0, pin.bottom - box.top, box.bottom - pin.top)) * DBU
                           for pin in net["pins"]) if net["pins"] else float("inf")
            if length <= taper_length and distance <= taper_reach:
                tapers += 1
                longest = max(longest, length)
                continue
            narrow += 1
            if shown < 20:
                shown += 1
                print(f"  narrow: {name} {layer} width {own * DBU:.3f} um, needs {required * DBU:.3f} um, "
                      f"length {length:.2f} um")

    if not nets or segments == 0:
        print("ERROR: no routed clock trunk found")
        sys.exit(2)
    verdict = "FAIL" if narrow or tapers or unrouted else "pass"
    print(f"trunk_width nets {len(nets)}  segments {segments}  narrowest {narrowest:.2f} times minimum  "
          f"narrow {narrow}  pin tapers {tapers} (longest {longest:.2f} um)  unrouted {unrouted}  {verdict}")
    print(f"FIGURE trunk_width_ratio {narrowest:.2f}")
    print(f"FIGURE trunk_narrow_segments {narrow}")
    print(f"FIGURE trunk_pin_tapers {tapers}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
