#!/usr/bin/env python3
"""Take a chip's pad ring out of its GDS for the kit's rule decks.

Usage: pad_ring_cut.py GDS TOP OUT_DIR ring|whole

ring: writes OUT_DIR/ring.gds, whose top cell TOP_ring holds every I/O cell,
corner and I/O filler (a cell named sg13g2_IOPad*, sg13g2_Corner or
sg13g2_Filler*) that the top cell places, whole and where the top places it,
and nothing else: no bond pad, seal ring, wire or fill, since cutting them
makes markers of its own. Needs exactly four sg13g2_Corner instances.

whole: writes OUT_DIR/whole.gds, the top cell as it is, for small test layouts.

Both also write OUT_DIR/lone_CELL.gds for each of those cells, the cell alone as
the GDS holds it, so that the decks' markers inside the kit's own cells can be
told from those of the ring. OUT_DIR/cuts.txt lists each layout and its top
cell, one a line. Exits 2 if the GDS, the top cell or the corners are not as
described. Needs the klayout module ($PYTHON_EXE).
"""
import collections
import os
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"pad_ring_cut: klayout module missing: {error}")
    sys.exit(2)


RING_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")


def fail(message):
    print(f"pad_ring_cut: {message}")
    sys.exit(2)


if len(sys.argv) != 5 or sys.argv[4] not in ("ring", "whole"):
    print(__doc__)
    sys.exit(2)
gds, top_name, out_dir, mode = sys.argv[1:]
if not os.path.isfile(gds):
    fail(f"{gds}: no such file")
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:  # a truncated or foreign file
    fail(f"{gds}: unreadable: {error}")
top = layout.cell(top_name)
if top is None:
    fail(f"{gds}: no cell {top_name}")
os.makedirs(out_dir, exist_ok=True)


def write(cell, name):
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    path = os.path.join(out_dir, f"{name}.gds")
    layout.write(path, options)
    print(f"pad_ring_cut: {path}: cell {cell.name}, box {cell.dbbox()}")


cuts = []
masters = sorted({inst.cell.name for inst in top.each_inst()
                  if inst.cell.name.startswith(RING_CELLS)})
for name in masters:
    write(layout.cell(name), f"lone_{name}")
    cuts.append((f"lone_{name}", name))

if mode == "whole":
    write(top, "whole")
    cuts.append(("whole", top_name))
else:
    corners = [inst for inst in top.each_inst() if inst.cell.name == "sg13g2_Corner"]
    if len(corners) != 4:
        fail(f"{top_name} has {len(corners)} sg13g2_Corner instances, not 4")
    ring = layout.create_cell(f"{top_name}_ring")
    placed = collections.Counter()
    for inst in top.each_inst():
        if inst.cell.name.startswith(RING_CELLS):
            ring.insert(inst.cell_inst)
            placed[inst.cell.name] += inst.size()
    print("pad_ring_cut: ring of " + ", ".join(f"{count} {name}" for name, count in sorted(placed.items())))
    write(ring, "ring")
    cuts.append(("ring", ring.name))
with open(os.path.join(out_dir, "cuts.txt"), "w") as listing:
    listing.writelines(f"{cut} {cell}\n" for cut, cell in cuts)
