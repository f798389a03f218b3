#!/usr/bin/env python3
"""Cut a chip's pad ring out of its GDS for the kit's rule decks.

Usage: pad_ring_cut.py GDS TOP OUT_DIR ring|whole

ring: writes OUT_DIR/south.gds, east.gds, north.gds and west.gds. Each is one
side of the die as a strip from the die edge to the inner edge of the corner
cells, which is the inner edge of the pads, the whole side long, so that the
corners lie in two strips and every joint between two I/O cells lies whole in
one. The die is the top cell's bounding box, which the seal ring sets. The
cut keeps the cells as cells (KLayout's clip); only shapes that cross a
strip's inner edge are cut. Needs exactly four sg13g2_Corner instances in the
top cell, all equally deep.

whole: writes OUT_DIR/whole.gds, the top cell as it is, for small test layouts.

Both also write OUT_DIR/lone_CELL.gds for each I/O cell, corner, filler or
bond pad (a cell named sg13g2_* or bondpad_*) placed in the top cell, the cell
alone as the GDS holds it, so that the decks' markers inside the kit's own
cells can be told from those of the ring. OUT_DIR/cuts.txt lists each cut and
its top cell, one a line.

Each strip's top cell is named TOP_SIDE. Prints each cut with its box in um.
Exits 2 if the GDS, the top cell or the corners are not as described. Needs
the klayout module ($PYTHON_EXE).
"""
import os
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"pad_ring_cut: klayout module missing: {error}")
    sys.exit(2)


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
                  if inst.cell.name.startswith(("sg13g2_", "bondpad_"))})
for name in masters:
    write(layout.cell(name), f"lone_{name}")
    cuts.append((f"lone_{name}", name))

if mode == "whole":
    write(top, "whole")
    cuts.append(("whole", top_name))

die = top.bbox()
if mode == "whole":
    with open(os.path.join(out_dir, "cuts.txt"), "w") as listing:
        listing.writelines(f"{cut} {cell}\n" for cut, cell in cuts)
    sys.exit(0)
corners = [inst.bbox() for inst in top.each_inst() if inst.cell.name == "sg13g2_Corner"]
if len(corners) != 4:
    fail(f"{top_name} has {len(corners)} sg13g2_Corner instances, not 4")
depths = set()
for box in corners:
    # Each corner's depth from the two die edges it faces
    depth_x = box.right - die.left if box.left - die.left < die.right - box.right else die.right - box.left
    depth_y = box.top - die.bottom if box.bottom - die.bottom < die.top - box.top else die.top - box.bottom
    depths.update((depth_x, depth_y))
if len(depths) != 1:
    fail(f"corners are not equally deep from the die edge: {sorted(d * layout.dbu for d in depths)} um")
depth = depths.pop()
print(f"pad_ring_cut: die {die.to_dtype(layout.dbu)}, strips {depth * layout.dbu:.3f} um deep")
strips = {
    "south": db.Box(die.left, die.bottom, die.right, die.bottom + depth),
    "east": db.Box(die.right - depth, die.bottom, die.right, die.top),
    "north": db.Box(die.left, die.top - depth, die.right, die.top),
    "west": db.Box(die.left, die.bottom, die.left + depth, die.top),
}
for side, box in strips.items():
    cut = layout.cell(layout.clip(top.cell_index(), box))
    cut.name = f"{top_name}_{side}"
    write(cut, side)
    cuts.append((side, cut.name))
with open(os.path.join(out_dir, "cuts.txt"), "w") as listing:
    listing.writelines(f"{cut} {cell}\n" for cut, cell in cuts)
