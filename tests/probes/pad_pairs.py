#!/usr/bin/env python3
"""Which pairs of the kit's I/O cells break its rules where they abut.

Usage: pad_pairs.py WORK [THREADS]

Lays out every ordered pair of the I/O cells the chip uses (and each beside a
1 um and a 2 um filler), abutting at R0 at their LEF widths, 40 um from the
next pair, then runs the kit's main deck (ihp-sg13g2.drc) and extra deck
(sg13g2_maximal.drc) on it and prints, for each pair with a marker near its
joint, the markers by rule. Markers inside a cell's own context that the cell
gives wherever it stands (the kit's own) are counted apart. The layout and
reports stay in WORK. Reads the kit from $PDK_ROOT; needs klayout on PATH and
the klayout Python module.
"""
import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

if len(sys.argv) not in (2, 3):
    print(__doc__)
    sys.exit(2)
work = sys.argv[1]
threads = sys.argv[2] if len(sys.argv) == 3 else "4"
os.makedirs(work, exist_ok=True)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
io = os.path.join(kit, "libs.ref/sg13g2_io")
decks = os.path.join(kit, "libs.tech/klayout/tech/drc")
widths = {}
with open(os.path.join(io, "lef/sg13g2_io.lef")) as lef:
    for macro, width in re.findall(r"^MACRO (\S+).*?^\s+SIZE ([0-9.]+) BY", lef.read(), re.M | re.S):
        widths[macro] = float(width)

PADS = ["sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA", "sg13g2_IOPadVdd",
        "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
FILLERS = ["sg13g2_Filler200", "sg13g2_Filler400"]
layout = db.Layout()
layout.read(os.path.join(io, "gds/sg13g2_io.gds"))
top = layout.create_cell("PAIRS")
joints = []  # (left, right, joint x, row y) in um
y = 0.0
for left in PADS + FILLERS:
    x = 0.0
    for right in PADS + FILLERS:
        if left in FILLERS and right in FILLERS:
            continue
        for name, at in ((left, x), (right, x + widths[left])):
            top.insert(db.DCellInstArray(layout.cell(name).cell_index(), db.DTrans(db.DVector(at, y))))
        joints.append((left, right, x + widths[left], y))
        x += widths[left] + widths[right] + 40.0
    y += 220.0
gds = os.path.join(work, "pairs.gds")
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(gds, options)

reports = {}
for deck, script in (("main", "ihp-sg13g2.drc"), ("extra", "rule_decks/sg13g2_maximal.drc")):
    report = os.path.abspath(os.path.join(work, f"pairs_{deck}.lyrdb"))
    subprocess.run(["klayout", "-b", "-r", os.path.join(decks, script), "-rd", f"input={gds}",
                    "-rd", "topcell=PAIRS", "-rd", f"report={report}", "-rd", f"threads={threads}",
                    "-rd", "run_mode=deep", "-rd", f"log={work}/pairs_{deck}.log"],
                   stdout=subprocess.DEVNULL, check=True)
    reports[deck] = report

found = collections.defaultdict(collections.Counter)
own = collections.Counter()
for deck, report in reports.items():
    database = rdb.ReportDatabase("")
    database.load(report)
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != "PAIRS":
            own[(deck, rule, cell)] += 1
            continue
        numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", str(list(item.each_value())[0]))]
        cx = sum(numbers[0::2]) / len(numbers[0::2])
        cy = sum(numbers[1::2]) / len(numbers[1::2])
        near = [j for j in joints if j[3] <= cy <= j[3] + 180 and abs(cx - j[2]) < 2.0]
        key = (near[0][0], near[0][1]) if near else ("elsewhere", "")
        found[key][f"{rule} ({deck})"] += 1
print(f"{len(joints)} joints; decks: main and extra, {threads} threads")
for (left, right), rules in sorted(found.items()):
    text = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
    print(f"{left.replace('sg13g2_', '')} | {right.replace('sg13g2_', '')}: {text}")
if not found:
    print("no marker at any joint")
for (deck, rule, cell), count in sorted(own.items()):
    print(f"in the cell {cell}'s own context: {rule} ({deck}) {count}")
