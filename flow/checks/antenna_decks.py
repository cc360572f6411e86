#!/usr/bin/env python3
# ============================================================================
# antenna_decks.py : markers of the kit's antenna deck, as shipped and strict
# ============================================================================
"""Read the report databases of the kit's antenna deck (antenna.drc) as
shipped and of its strict form, and list the gates they mark.

The sign-off command's antenna check reads the LEF views (check_antennas),
not the GDS, and the sign-off DRC runs no antenna deck, so this check runs
the kit's deck on the block's GDS. The deck as shipped credits a diffusion
(a diode or a driver) on the net whatever metal joins it; the strict form,
which the sign-off tool's closing notes give ('signoff help closing',
ihp-sg13g2), credits it only once the metal that joins it is there. Those
notes let a strict ratio up to 220 stand against the limit of 200.

Exit status: 0 when the shipped deck marks nothing and no strict ratio is
over the strict limit, 1 when either is not so, 2 when a report is missing
or cannot be read.

Usage: antenna_decks.py KIT.lyrdb STRICT.lyrdb STRICT_LIMIT
"""

import re
import sys
import xml.etree.ElementTree as ET

# The ratio that each rule of the deck compares, by the name it stores
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def error(message):
    print("antenna_decks: ERROR " + message)
    sys.exit(2)


def markers(path):
    """Return a list of (rule, polygon, ratio or None) from a report database."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as exc:
        error("cannot read %s: %s" % (path, exc))
    if root.tag != "report-database":
        error("%s is not a report database" % path)
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        error("%s has no categories or items section" % path)
    found = []
    for item in items.findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            error("%s: an item without a category" % path)
        rule = category.text.strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            named = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
                polygon = text
        if polygon is None:
            error("%s: marker of %s without a shape" % (path, rule))
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = values.get(CUMULATIVE.get(layer, ""))
        found.append((rule, polygon, ratio))
    return found


def summary(name, found):
    gates = {}
    for rule, polygon, ratio in found:
        entry = gates.setdefault(polygon, [None, []])
        if ratio is not None and (entry[0] is None or ratio > entry[0]):
            entry[0] = ratio
        entry[1].append(rule)
    print("antenna_decks %s: %d markers on %d gate shapes" % (name, len(found), len(gates)))
    for polygon, (ratio, rules) in sorted(gates.items(), key=lambda g: -(g[1][0] or 1e9)):
        shown = "unknown" if ratio is None else "%.2f" % ratio
        print("antenna_decks %s:   ratio %s  %s  %s" % (name, shown, polygon, " ".join(sorted(set(rules)))))
    return gates


def main():
    if len(sys.argv) != 4:
        error("usage: antenna_decks.py KIT.lyrdb STRICT.lyrdb STRICT_LIMIT")
    kit_path, strict_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    kit = summary("kit", markers(kit_path))
    strict = summary("strict", markers(strict_path))
    status = 0
    if kit:
        print("antenna_decks: FAIL the kit's deck as shipped marks %d gate shapes" % len(kit))
        status = 1
    over = [p for p, (ratio, _) in strict.items() if ratio is None or ratio > limit]
    if over:
        print("antenna_decks: FAIL %d gate shapes of the strict deck over %.0f or without a ratio" % (len(over), limit))
        status = 1
    if status == 0:
        print("antenna_decks: PASS")
    sys.exit(status)


main()
