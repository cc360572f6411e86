#!/usr/bin/env python3
# ============================================================================
# tap_access.py : chip straps to the supply pins, DRC and trace
# ============================================================================
"""Usage: tap_access.py GDS TOPCELL OUTDIR [CASE.json]

Exits 0 when every strap is clean and on its own rail alone, 1 on a marker
or a wrong connection, and 2 when the check cannot run. The test layout
keeps only the layers that a TopMetal2 strap can affect, so the deck runs
fast on the whole block.
"""

import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as kdb

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
TABLES = "topvia2 topmetal2 topmetal2filler pin"
FINISHED = "completed in"
LAYERS = [(number, datatype) for number in (27, 126, 133, 134) for datatype in range(256)] + [(189, 4)]
TOPMETAL1 = (126, 0)
TOPVIA2 = (133, 0)
TOPMETAL2 = (134, 0)
TOPMETAL2_PIN = (134, 2)
TOPMETAL2_TEXT = (134, 25)
OUTLINE = (189, 4)
PINS_PER_RAIL = 5

# Chip strap from beyond TM2.bR's run outside the die edge to the overlap
# that the integration notes ask for
STRAP_OUTSIDE_UM = 60.0
STRAP_OVERLAP_UM = 5.0

# TM2.bR: TopMetal2 wider than 5 um keeps 5 um from a line that runs beside
# it for more than 50 um
WIDE_UM = 5.0
WIDE_SPACE_UM = 5.0
WIDE_RUN_UM = 50.0


def stop(message):
    print(f"ERROR: tap_access: {message}")
    sys.exit(2)


def layer(layout, pair):
    return layout.layer(kdb.LayerInfo(*pair))


def read_layout(gds, topcell):
    options = kdb.LoadLayoutOptions()
    # Each datatype is mapped to itself, so that the deck sees them apart
    options.layer_map = kdb.LayerMap.from_string("\n".join(f"{number}/{datatype}" for number, datatype in LAYERS))
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(str(gds), options)
    top = layout.cell(topcell)
    if top is None:
        stop(f"no cell {topcell} in {gds}")
    return layout, top


def supply_pins(layout, top):
    """(rail, pin box) for every TopMetal2 pin shape, named by its label."""
    pins = kdb.Region(top.begin_shapes_rec(layer(layout, TOPMETAL2_PIN)))
    labels = kdb.Texts(top.begin_shapes_rec(layer(layout, TOPMETAL2_TEXT)))
    found = []
    for pin in pins.each():
        names = {text.string for text in labels.each() if pin.bbox().contains(text.position())}
        if len(names) != 1:
            stop(f"pin {pin.bbox()} carries the labels {sorted(names)}, not one")
        found.append((names.pop(), pin.bbox()))
    return found


def strap_for(pin, die):
    """The strap from outside the die edge that the pin reaches, and that edge."""
    outside = round(STRAP_OUTSIDE_UM * 1000)
    overlap = round(STRAP_OVERLAP_UM * 1000)
    if pin.bottom == die.bottom:
        return kdb.Box(pin.left, die.bottom - outside, pin.right, die.bottom + overlap), "south"
    if pin.top == die.top:
        return kdb.Box(pin.left, die.top - overlap, pin.right, die.top + outside), "north"
    if pin.left == die.left:
        return kdb.Box(die.left - outside, pin.bottom, die.left + overlap, pin.top), "west"
    if pin.right == die.right:
        return kdb.Box(die.right - overlap, pin.bottom, die.right + outside, pin.top), "east"
    return None, None


def apply_case(case, straps, die):
    """Moves the strap that the case names and runs it to the pin's inner end
    (shift_um), or adds a strap outside the die beside it (beside_um)."""
    chosen = [index for index, (rail, pin, strap, edge) in enumerate(straps)
              if rail == case["rail"] and edge == case["edge"]]
    if len(chosen) <= case["index"]:
        stop(f"the case names pin {case['index']} of {case['rail']} on the {case['edge']} edge, which does not exist")
    index = sorted(chosen, key=lambda i: (straps[i][1].left, straps[i][1].bottom))[case["index"]]
    rail, pin, strap, edge = straps[index]
    extra = []
    if "shift_um" in case:
        shift = round(case["shift_um"] * 1000)
        moved = {
            "south": kdb.Box(strap.left + shift, strap.bottom, strap.right + shift, pin.top),
            "north": kdb.Box(strap.left + shift, pin.bottom, strap.right + shift, strap.top),
            "west": kdb.Box(strap.left, strap.bottom + shift, pin.right, strap.top + shift),
            "east": kdb.Box(pin.left, strap.bottom + shift, strap.right, strap.top + shift),
        }[edge]
        straps[index] = (rail, pin, moved, edge)
        print(f"tap_access: case {case['name']}: {rail} strap on the {edge} edge moved to {moved.to_dtype(0.001)}")
    elif "beside_um" in case:
        step = round(case["beside_um"] * 1000)
        # The part outside the die, moved across the strap by its width and the step
        if edge in ("south", "north"):
            bottom, top = (strap.bottom, die.bottom) if edge == "south" else (die.top, strap.top)
            part = kdb.Box(strap.right + step, bottom, strap.right + step + strap.width(), top)
        else:
            left, right = (strap.left, die.left) if edge == "west" else (die.right, strap.right)
            part = kdb.Box(left, strap.top + step, right, strap.top + step + strap.height())
        extra.append(part)
        print(f"tap_access: case {case['name']}: strap added at {part.to_dtype(0.001)}, {case['beside_um']} um beside the {rail} strap")
    else:
        stop("the case gives neither shift_um nor beside_um")
    return extra


def run_deck(gds, topcell, folder):
    deck = Path(os.environ.get("PDK_ROOT", "")) / DECK
    if not deck.is_file():
        stop(f"no deck {deck}")
    report = folder / "drc.lyrdb"
    log = folder / "drc.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"tables={TABLES}", "-rd", "run_mode=deep",
               "-rd", "threads=2", "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_pin=true",
               "-rd", "no_forbidden=true", "-rd", "no_offgrid=true", "-rd", "no_angle=true",
               "-rd", "no_recommended=false"]
    with open(log, "w") as out:
        code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if code != 0 or FINISHED not in log.read_text():
        stop(f"the deck stopped with exit code {code} (see {log})")
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        stop(f"cannot read {report}: {error}")
    rules = [category.findtext("name").strip("'\"") for category in root.iterfind("categories/category")]
    if not rules:
        stop(f"{report} lists no rule")
    markers = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category").strip("'\"")
        markers[rule] = markers.get(rule, 0) + 1
    return rules, markers


def wide_spacing(layout, top):
    """Pairs of TopMetal2 edges closer than TM2.bR's space over more than its
    run, where at least one side belongs to a line wider than its width."""
    metal2 = kdb.Region(top.begin_shapes_rec(layer(layout, TOPMETAL2))).merged()
    half = round(WIDE_UM * 1000) // 2
    wide = metal2.sized(-half).sized(half)
    pairs = metal2.space_check(round(WIDE_SPACE_UM * 1000), False, kdb.Metrics.Euclidian, None,
                               round(WIDE_RUN_UM * 1000) + 1, None)
    return [pair for pair in pairs.each()
            if not kdb.Edges(pair.first).interacting(wide).is_empty()
            or not kdb.Edges(pair.second).interacting(wide).is_empty()]


def trace(layout, top, straps):
    """The pin labels that each strap reaches over TopMetal1, TopVia2 and TopMetal2."""
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    metal1 = l2n.make_layer(layer(layout, TOPMETAL1), "topmetal1")
    via2 = l2n.make_layer(layer(layout, TOPVIA2), "topvia2")
    metal2 = l2n.make_layer(layer(layout, TOPMETAL2), "topmetal2")
    labels = l2n.make_text_layer(layer(layout, TOPMETAL2_TEXT), "labels")
    l2n.connect(metal1)
    l2n.connect(via2)
    l2n.connect(metal2)
    l2n.connect(metal1, via2)
    l2n.connect(via2, metal2)
    l2n.connect(metal2, labels)
    l2n.extract_netlist()
    reached = []
    for rail, pin, strap, edge in straps:
        net = l2n.probe_net(metal2, kdb.DPoint(strap.center().x / 1000.0, strap.center().y / 1000.0))
        if net is None:
            reached.append(set())
            continue
        texts = l2n.shapes_of_net(net, labels, True)
        reached.append({text.string for text in texts.each()})
    return reached


def main():
    if len(sys.argv) not in (4, 5):
        stop("usage: tap_access.py GDS TOPCELL OUTDIR [CASE.json]")
    gds, topcell, folder = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    case = json.loads(Path(sys.argv[4]).read_text()) if len(sys.argv) == 5 else None
    if not gds.is_file():
        stop(f"no layout {gds}")
    folder.mkdir(parents=True, exist_ok=True)

    layout, top = read_layout(gds, topcell)
    outline = kdb.Region(top.shapes(layer(layout, OUTLINE)))
    if outline.count() != 1:
        stop(f"{outline.count()} outline shapes of {topcell} on layer {OUTLINE[0]}/{OUTLINE[1]}, expected 1")
    die = outline.bbox()

    # Straps
    pins = supply_pins(layout, top)
    rails = sorted({rail for rail, _ in pins})
    counts = {rail: sum(1 for name, _ in pins if name == rail) for rail in rails}
    if len(rails) != 2 or any(count != PINS_PER_RAIL for count in counts.values()):
        stop(f"supply pins by rail {counts}, expected {PINS_PER_RAIL} on each of two rails")
    straps = []
    problems = []
    for rail, pin in pins:
        strap, edge = strap_for(pin, die)
        if strap is None:
            problems.append(f"{rail} pin {pin.to_dtype(0.001)} reaches no die edge")
            continue
        straps.append((rail, pin, strap, edge))
    extra = apply_case(case, straps, die) if case else []
    metal2 = top.shapes(layer(layout, TOPMETAL2))
    for rail, pin, strap, edge in straps:
        metal2.insert(strap)
        print(f"tap_access: {rail} pin {pin.to_dtype(0.001)} on the {edge} edge, strap {strap.to_dtype(0.001)}")
    for strap in extra:
        metal2.insert(strap)

    test_gds = folder / "tap_access.gds"
    layout.write(str(test_gds))

    # The kit's deck
    rules, markers = run_deck(test_gds, topcell, folder)
    for rule, count in sorted(markers.items()):
        problems.append(f"DRC {rule}: {count} markers")
    print(f"tap_access: DRC tables {TABLES}: {len(rules)} rules, {sum(markers.values())} markers")

    # TM2.bR measured here, because the deck writes it as a separation
    # between TopMetal2 and its own wide part, which in a test found no
    # marker between two 10 um lines 3 um apart over 55 um
    wide_pairs = wide_spacing(layout, top)
    for pair in wide_pairs:
        problems.append(f"TM2.bR: {pair.distance() / 1000.0:.2f} um between {pair.first.to_dtype(0.001)} "
                        f"and {pair.second.to_dtype(0.001)}")
    print(f"tap_access: TM2.bR measured: {len(wide_pairs)} pairs under {WIDE_SPACE_UM} um over a run of {WIDE_RUN_UM} um")

    # Trace
    reached = trace(layout, top, straps)
    for (rail, pin, strap, edge), names in zip(straps, reached):
        if names != {rail}:
            problems.append(f"{rail} strap {strap.to_dtype(0.001)} reaches {', '.join(sorted(names)) or 'no rail'}")
    connected = sum(1 for (rail, _, _, _), names in zip(straps, reached) if names == {rail})
    print(f"tap_access: trace: {connected} of {len(straps)} straps reach their own rail alone")

    for problem in problems:
        print(f"tap_access: FAIL {problem}")
    print(f"tap_access: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
