import array
import concurrent.futures
import gc
import math
import multiprocessing
import re
import sys
import time

import pya


# Settings come from klayout's -rd NAME=VALUE, or as NAME=VALUE arguments
# from a plain Python run.
arguments = dict(item.split("=", 1) for item in sys.argv[1:] if "=" in item and not item.startswith("-"))


def setting(name, default=None):
    value = globals().get(name, arguments.get(name, default))
    if value is None:
        sys.exit(f"fill_chip: missing -rd {name}=...")
    return value


in_gds = setting("in_gds")
out_gds = setting("out_gds")
add_seal = str(setting("seal", "1")).lower() in ("1", "true", "yes")
threads = int(setting("threads", "4"))
started = time.time()

# LAYERS
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PASSIV = (9, 0)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGESEAL = (39, 0)
DFPAD = (41, 0)
PWELL_BLOCK = (46, 21)
NOMETFILLER = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
VIAS = (19, 29, 49, 66, 125, 133)
ROUTING_LAYERS = set(METALS.values()) | set(VIAS) | {63, 189}

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def index(layer):
    return layout.layer(*layer)


def dbox(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


print(f"fill_chip: {in_gds}, top {top.name}, die {die.to_dtype(dbu)}")

# SEAL RING
# The kit's seal ring PCell is built in a layout of its own, and its shapes
# are copied into the top cell, so the GDS keeps exactly the cells of the
# database. The bond pads must stay Pad.dR (25 um) clear of the ring's inner
# edge.
SEAL_WIDTH = 36.4      # edge box and ring of the kit's PCell
PAD_TO_SEAL = 25.0     # Pad.dR

design = pya.Region()
for li in layout.layer_indexes():
    if layout.get_info(li).layer != 189:
        design.insert(top.bbox(li))
clear = SEAL_WIDTH + PAD_TO_SEAL
seal_fits = design.bbox().inside(die.enlarged(-um(clear), -um(clear)))
seal_added = False
if add_seal and seal_fits:
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        sys.exit("fill_chip: no SG13_dev library, run klayout with -n sg13g2 and KLAYOUT_PATH set")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    ring = pya.Layout()
    ring.dbu = dbu
    ring_top = ring.create_cell("ring")
    # The PCell's w runs along y.
    width = die.height() * dbu - 2 * edge
    length = die.width() * dbu - 2 * edge
    variant = ring.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{length}u"})
    ring_top.insert(pya.CellInstArray(variant, pya.Trans(die.p1)))
    if ring_top.bbox() != die:
        sys.exit(f"fill_chip: seal ring at {ring_top.bbox()} does not match the die {die}")
    for li in ring.layer_indexes():
        info = ring.get_info(li)
        top.shapes(index((info.layer, info.datatype))).insert(pya.Region(ring_top.begin_shapes_rec(li)))
    ring._destroy()
    seal_added = True
print(f"fill_chip: seal ring {'added' if seal_added else 'not added'}"
      f" (requested {add_seal}, fits {seal_fits})")

# Fill stays clear of the seal ring band even without the ring, so that it can
# be added later. Seal.b asks 4.9 um from the ring.
fill_area = die.enlarged(-um(SEAL_WIDTH + 4.9), -um(SEAL_WIDTH + 4.9))

# CELL CLASSES
# Every instance but a via blocks device fill on its whole outline. Bond pads
# block metal fill as well, to keep fill out from under the pad.
device_cells = set()
pad_cells = set()
for cell in layout.each_cell():
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        if cell.bbox(li).empty():
            continue
        if info.layer not in ROUTING_LAYERS:
            device_cells.add(cell.cell_index())
        if (info.layer, info.datatype) in (DFPAD, PASSIV):
            pad_cells.add(cell.cell_index())


def outlines(box, cells, grow):
    region = pya.Region()
    for inst in top.each_touching_inst(box):
        if inst.cell_index in cells:
            region.insert(inst.bbox())
    return region.sized(um(grow))


def shapes(box, layers, grow, recursive=True):
    region = pya.Region()
    for layer in layers:
        li = layout.find_layer(*layer)
        if li is None:
            continue
        if recursive:
            region.insert(top.begin_shapes_rec_touching(li, box))
        else:
            for shape in top.shapes(li).each_touching(box):
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    region.insert(shape.polygon)
    return region.merged().sized(um(grow)) if grow else region


# FILL PATTERNS
# A pattern is its footprint, stepped without gaps, and the shapes inside it
# (um, 5 nm grid). Half the fill to fill space is kept inside the footprint.
class Pattern:
    def __init__(self, name, width, height, shapes, pitch=None):
        self.name = name
        self.width = width
        self.height = height
        self.shapes = shapes
        self.pitch = pitch or height


# Activ 4.4 x 4.4 crossed by a GatPoly bar that ends 0.25 past it (GFil.j
# 0.18). Bars are 0.85 apart along x (GFil.c 0.8), Activ 0.6 (AFil.b 0.42).
DEVICE = Pattern("device", 5.75, 5.0, [
    (ACTIV_FILL, (0.675, 0.3, 5.075, 4.7)),
    (GATPOLY_FILL, (0.425, 1.5, 5.325, 3.5)),
])
DEVICE_SMALL = Pattern("device small", 3.35, 3.0, [
    (ACTIV_FILL, (0.675, 0.5, 2.675, 2.5)),
    (GATPOLY_FILL, (0.425, 1.1, 2.925, 1.9)),
])


# Metal1 to Metal5: a square of up to 4.0 um (MFil.a2 5.0) on a 5 um step,
# sized per tile, then 2 um squares in what is left. Metal1 adds bars on the
# 3.78 um row pitch between the rails of filler cells. Every layer takes 1 um
# squares (MFil.a1) last, in the gaps between signal wires.
def metal_patterns(number):
    layer = (number, 22)
    patterns = [Pattern("metal", 5.0, 5.0, [(layer, None)]),
                Pattern("metal medium", 2.6, 2.6, [(layer, (0.3, 0.3, 2.3, 2.3))])]
    if number == METALS["Metal1"]:
        patterns += [Pattern("metal rows", 5.0, 2.4, [(layer, (0.3, 0.3, 4.7, 2.1))], pitch=3.78)]
    patterns += [Pattern("metal small", 1.6, 1.6, [(layer, (0.3, 0.3, 1.3, 1.3))])]
    return patterns


# TopMetal1 and TopMetal2: 5 x 10 um (TM1Fil.a 5, TM1Fil.a1 10), 3.2 um apart
# (TM1Fil.b 3.0), then 5 x 5 squares.
def top_metal_patterns(number):
    layer = (number, 22)
    return [Pattern("top metal", 8.2, 13.2, [(layer, (1.6, 1.6, 6.6, 11.6))]),
            Pattern("top metal small", 8.2, 8.2, [(layer, (1.6, 1.6, 6.6, 6.6))])]


# KEEP-OUTS
# Device fill keeps 1.5 um (AFil.i, above AFil.c, AFil.d, GFil.d, GFil.e,
# GFil.f) from every cell outline and from device shapes of the top cell.
DEVICE_LAYERS = [ACTIV, ACTIV_FILL, ACTIV_NOFILL, GATPOLY, GATPOLY_FILL, GATPOLY_NOFILL, CONT,
                 NSD_BLOCK, PSD, TRANS, SALBLOCK, NWELL, NBULAY, EDGESEAL, PWELL_BLOCK]


def device_keepout(box):
    return outlines(box, device_cells, 1.5) + shapes(box, DEVICE_LAYERS, 1.5, recursive=False)


def metal_keepout(number):
    def keepout(box):
        region = shapes(box, [(number, 0), (number, 2), (number, 22)], 0.42)    # MFil.c, MFil.b
        region += shapes(box, [TRANS], 1.0)                                      # MFil.d
        region += shapes(box, [(number, 23), (number, 24), NOMETFILLER], 0.0)
        region += outlines(box, pad_cells, 3.0)
        return region
    return keepout


def top_metal_keepout(number):
    def keepout(box):
        region = shapes(box, [(number, 0), (number, 2), (number, 22)], 3.0)      # TM1Fil.c, TM1Fil.b
        region += shapes(box, [TRANS], 4.9)                                      # TM1Fil.d
        region += shapes(box, [(number, 23), (number, 24), NOMETFILLER], 0.0)
        region += outlines(box, pad_cells, 3.0)
        return region
    return keepout


# TILES
# Each tile is filled on its own raster, fitted to each free polygon, and
# again in what is left. Footprints never cross a tile edge and never overlap,
# so the margins inside them keep the fill spacing across tiles and passes.
# Placements are snapped down to the 5 nm grid (OffGrid), which takes at most
# 4 nm off a margin.
TILE = 200.0
SEARCH = 6.0
GRID = um(0.005)
work = pya.Layout()
work.dbu = dbu
footprint_cell = work.create_cell("footprint")
scratch = work.create_cell("scratch")


def place(region, pattern, remaining):
    footprint = pya.Box(0, 0, um(pattern.width), um(pattern.height))
    untouched = pya.Region()
    scratch.fill_region(region, footprint_cell.cell_index(), footprint,
                        pya.Vector(um(pattern.width), 0), pya.Vector(0, um(pattern.pitch)), None,
                        remaining, pya.Vector(0, 0), untouched, pya.Box())
    remaining += untouched
    spots = []
    for inst in scratch.each_inst():
        for trans in inst.cell_inst.each_trans():
            spots += [trans.disp.x // GRID * GRID, trans.disp.y // GRID * GRID]
    scratch.clear_insts()
    return spots


def fill_tile(name, tile):
    keepout, patterns = GROUPS[name]
    region = pya.Region(tile) - keepout(tile.enlarged(um(SEARCH), um(SEARCH)))
    result = {"free": region.area() * dbu * dbu}
    if name in METALS and not name.startswith("TopMetal"):
        drawn = shapes(tile, [(METALS[name], 0)], 0).merged() & pya.Region(tile)
        result["drawn"] = drawn.area() * dbu * dbu
    for pattern in patterns:
        spots = []
        for attempt in range(3):
            left = pya.Region()
            found = place(region, pattern, left)
            region = left
            spots += found
            if not found:
                break
        result[pattern.name] = array.array("i", spots)
    return result


# The layer areas before fill are taken hierarchically, as the density deck
# does, with the deck's layer derivations.
MEASURED = {"Activ": [ACTIV, ACTIV_FILL, (1, 20)], "GatPoly": [GATPOLY, GATPOLY_FILL]}
MEASURED.update({name: [(number, 0), (number, 22)] for name, number in METALS.items()})


def layer_area(label):
    store = pya.DeepShapeStore()
    region = pya.Region()
    for layer in MEASURED[label]:
        li = layout.find_layer(*layer)
        if li is not None:
            region += pya.Region(top.begin_shapes_rec(li), store)
    return region.area() * dbu * dbu


def run(task):
    if task[0] == "area":
        return task, layer_area(task[1])
    return task, fill_tile(task[1], task[2])


GROUPS = {"Activ": (device_keepout, [DEVICE, DEVICE_SMALL])}
for name, number in METALS.items():
    if name.startswith("TopMetal"):
        GROUPS[name] = (top_metal_keepout(number), top_metal_patterns(number))
    else:
        GROUPS[name] = (metal_keepout(number), metal_patterns(number))

tasks = [("area", label) for label in MEASURED]
for x in range(die.left, die.right, um(TILE)):
    for y in range(die.bottom, die.top, um(TILE)):
        tile = pya.Box(x, y, x + um(TILE), y + um(TILE)) & fill_area
        if not tile.empty():
            tasks += [("tile", name, tile) for name in GROUPS]

# The workers are forked with the layout in memory. Freezing the collector
# keeps them from freeing objects of the parent.
gc.collect()
gc.freeze()
if threads > 1:
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as pool:
        results = list(pool.map(run, tasks, chunksize=4))
else:
    results = [run(task) for task in tasks]
print(f"fill_chip: {len(tasks)} tasks on {threads} processes, {time.time() - started:.0f} s")


# SHAPES
def insert(spots, pattern, sized=None):
    for layer, box in pattern.shapes:
        x1, y1, x2, y2 = box if box else sized
        shapes_out = top.shapes(index(layer))
        box_dbu = dbox(x1, y1, x2, y2)
        for i in range(0, len(spots), 2):
            shapes_out.insert(box_dbu.moved(spots[i], spots[i + 1]))


def shape_area(pattern, layer, sized=None):
    return sum((x2 - x1) * (y2 - y1) for shape_layer, (x1, y1, x2, y2)
               in ((entry[0], entry[1] or sized) for entry in pattern.shapes) if shape_layer == layer)


die_area = die.area() * dbu * dbu
before = {}
free = {}
for task, result in results:
    if task[0] == "area":
        before[task[1]] = result
        continue
    free[task[1]] = free.get(task[1], 0.0) + result.pop("free")

# The big metal square is sized per tile to bring the tile's layer to about
# 45%, between Mn.j (35%) and Mn.k (60%), from 1.0 um (MFil.a1) to 4.0 um
# (64% of a free footprint, below MFil.k 75%). Over the partitions' logic the
# signal wires, each with MFil.c's 0.42 um on both sides, leave few gaps wide
# enough for a footprint: sized for the whole die, one square fitted the open
# areas and left an 800 um window over the partitions at 24.0% of Metal3
# against MFil.h's 25% (R20). Sized per tile, the tiles there take the largest
# square and the open tiles a smaller one. The footprints do not depend on it.
TARGET = 0.45


def big_square(name, task, result):
    number = METALS[name]
    big, *others = GROUPS[name][1]
    tile = task[2]
    wanted = TARGET * tile.area() * dbu * dbu - result["drawn"]
    wanted -= sum(len(result[other.name]) // 2 * shape_area(other, (number, 22)) for other in others)
    side = math.sqrt(max(wanted, 0.0) / max(len(result[big.name]) // 2, 1))
    side = min(4.0, max(1.0, math.floor(side / 0.01) * 0.01))
    offset = round((big.width - side) / 2, 3)
    return (offset, offset, offset + side, offset + side)


sides = {}
added = {}
for task, result in results:
    if task[0] != "tile":
        continue
    name = task[1]
    sized = big_square(name, task, result) if "drawn" in result else None
    if sized:
        count_big = len(result[GROUPS[name][1][0].name]) // 2
        if count_big:
            sides.setdefault(name, []).append((sized[2] - sized[0], count_big))
    for pattern in GROUPS[name][1]:
        insert(result[pattern.name], pattern, sized)
        for layer, box in pattern.shapes:
            label = next(label for label, layers in MEASURED.items() if layer in layers)
            area = len(result[pattern.name]) // 2 * shape_area(pattern, layer, sized)
            added[label] = added.get(label, 0.0) + area

# REPORT
print(f"fill_chip: {'layer':10} {'free':>6} {'before':>7} {'after':>6}   (% of the die)")
for label in MEASURED:
    group = "Activ" if label == "GatPoly" else label
    print(f"fill_chip: {label:10} {100 * free[group] / die_area:6.1f} {100 * before[label] / die_area:7.1f}"
          f" {100 * (before[label] + added[label]) / die_area:6.1f}")
for name, entries in sides.items():
    mean = sum(side * n for side, n in entries) / sum(n for side, n in entries)
    largest = sum(n for side, n in entries if side >= 4.0) / sum(n for side, n in entries)
    print(f"fill_chip: {name} square {min(side for side, n in entries):.2f} to"
          f" {max(side for side, n in entries):.2f} um, mean {mean:.2f} um,"
          f" {100 * largest:.0f}% at 4.0 um")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
print(f"fill_chip: wrote {out_gds} in {time.time() - started:.0f} s")
