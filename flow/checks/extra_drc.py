#!/usr/bin/env python3
# ============================================================================
# extra_drc.py : the kit's extra DRC rules, window by window
# ============================================================================
"""Run the kit's full DRC deck (sg13g2_maximal.drc, the rules that sign-off
leaves out with extra_rules = false) flat on windows of a layout.

Usage: extra_drc.py GDS TOPCELL OUTDIR NX NY HALO_UM WORKERS

Flat on the whole block, two parts of the deck did not finish within a
session. Each window here is its core, one of NX x NY equal parts of the
top cell's box, with HALO_UM of layout around it, clipped with the hierarchy
kept. The deck runs unchanged on each window, flat and on one thread, with
the recommended rules on. A marker counts for the window whose core holds
its centre, so the halo's cut edges, where the deck sees shapes that the
clip has cut, are left out. A rule whose reach is wider than the halo can be
judged wrongly near a core's edge.

Prints one line per rule with its marker count and the verdict; writes
summary.json to OUTDIR. Exits 0 with no marker, 1 with markers, and 2 when a
window did not finish or its report cannot be read.
"""

import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as kdb

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
FINISHED = "maximum ruleSet completed"
NUMBER_PAIR = re.compile(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")


def stop(message):
    print(f"ERROR: extra_drc: {message}")
    sys.exit(2)


def clip_windows(gds, topcell, cores, halo, folder):
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(topcell)
    if top is None:
        stop(f"no cell {topcell} in {gds}")
    outline = top.dbbox()
    top.name = topcell + "_whole"
    paths = []
    for index, core in enumerate(cores):
        window = core.enlarged(halo, halo) & outline
        clipped = layout.cell(layout.clip(top.cell_index(), window))
        clipped.name = topcell
        options = kdb.SaveLayoutOptions()
        options.add_cell(clipped.cell_index())
        path = folder / f"window{index:02d}.gds"
        layout.write(str(path), options)
        clipped.name = f"window{index:02d}"
        paths.append(path)
    return paths


def read_markers(report, topcell):
    """Rules of the report and its markers as (rule, box) in microns."""
    root = ET.parse(report).getroot()
    rules = [category.findtext("name").strip("'\"") for category in root.iterfind("categories/category")]
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category").strip("'\"")
        cell = (item.findtext("cell") or topcell).split(":")[0]
        if cell != topcell:
            raise ValueError(f"marker of {rule} in cell {cell}, not in the flat top cell")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(text)]
        if not points:
            raise ValueError(f"marker of {rule} without coordinates: {text[:80]}")
        xs, ys = zip(*points)
        markers.append((rule, kdb.DBox(min(xs), min(ys), max(xs), max(ys))))
    return rules, markers


def run_window(deck, topcell, path, core, folder):
    started = time.time()
    tag = path.stem
    report = folder / f"{tag}.lyrdb"
    log = folder / f"{tag}.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={path}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"log={folder / (tag + '.deck.log')}",
               "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", "no_recommended=false"]
    with open(log, "w") as out:
        code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    finished = code == 0 and FINISHED in log.read_text()
    rules, kept, problem = [], [], None
    if finished:
        try:
            rules, markers = read_markers(report, topcell)
            kept = [(rule, box) for rule, box in markers if core.contains(box.center())]
        except (ET.ParseError, ValueError, OSError) as error:
            problem = str(error)
    else:
        problem = f"exit code {code}, no completion line in {log}"
    path.unlink()
    seconds = time.time() - started
    print(f"extra_drc {tag} core {core} {seconds:.0f} s markers in core {len(kept)}"
          + (f" NOT FINISHED: {problem}" if problem else ""), flush=True)
    return tag, problem, rules, kept, seconds


def main():
    if len(sys.argv) != 8:
        stop("usage: extra_drc.py GDS TOPCELL OUTDIR NX NY HALO_UM WORKERS")
    gds, topcell, folder = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    nx, ny, halo, workers = int(sys.argv[4]), int(sys.argv[5]), float(sys.argv[6]), int(sys.argv[7])
    deck = Path(os.environ.get("PDK_ROOT", "")) / DECK
    if not gds.is_file():
        stop(f"no layout {gds}")
    if not deck.is_file():
        stop(f"no deck {deck}")
    folder.mkdir(parents=True, exist_ok=True)

    layout = kdb.Layout()
    layout.read(str(gds))
    if layout.cell(topcell) is None:
        stop(f"no cell {topcell} in {gds}")
    outline = layout.cell(topcell).dbbox()
    width, height = outline.width() / nx, outline.height() / ny
    xs = [outline.left + i * width for i in range(nx)] + [outline.right]
    ys = [outline.bottom + j * height for j in range(ny)] + [outline.top]
    cores = [kdb.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]) for j in range(ny) for i in range(nx)]
    del layout

    paths = clip_windows(gds, topcell, cores, halo, folder)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        # Largest windows first, so that the last round is short
        order = sorted(range(len(cores)), key=lambda index: -cores[index].area())
        results = list(pool.map(lambda index: run_window(deck, topcell, paths[index], cores[index], folder), order))

    problems = {tag: problem for tag, problem, _, _, _ in results if problem}
    rules = sorted(set().union(*(set(rules) for _, _, rules, _, _ in results)))
    unique = {}
    for _, _, _, kept, _ in results:
        for rule, box in kept:
            unique[(rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))] = (rule, box)
    counts = collections.Counter(rule for rule, _ in unique.values())
    summary = {
        "layout": str(gds), "windows": len(cores), "nx": nx, "ny": ny, "halo_um": halo,
        "unfinished": problems, "rules": len(rules), "counts": {rule: counts.get(rule, 0) for rule in rules},
        "seconds": {tag: round(seconds) for tag, _, _, _, seconds in results},
        "markers": [[rule, box.left, box.bottom, box.right, box.top] for rule, box in sorted(unique.values(), key=str)],
    }
    (folder / "summary.json").write_text(json.dumps(summary, indent=1))

    for rule in rules:
        if counts.get(rule, 0):
            print(f"  {rule}: {counts[rule]} markers")
    if problems or not rules:
        print(f"extra_drc windows {len(cores)}  rules {len(rules)}  unfinished {len(problems)}  FAIL")
        sys.exit(2)
    verdict = "FAIL" if unique else "pass"
    print(f"extra_drc windows {len(cores)}  halo {halo:g} um  rules {len(rules)}  markers {len(unique)}  {verdict}")
    print(f"FIGURE extra_drc_markers {len(unique)}")
    sys.exit(1 if unique else 0)


if __name__ == "__main__":
    main()
