# Draws a level's release pictures from its unfilled GDS and scripts/picture_data.tcl's files:
#   klayout -zz -r scripts/release_pictures.py -rd gds=GDS -rd top=CELL -rd classes=FILE
#     -rd density=FILE -rd routed=PNG -rd placed=PNG [-rd width=800]
# routed: the layout's metal without any text, with each class of instance drawn over it
# in a colour of its own (see CLASSES), spares enlarged, and at the top the SRAMs inside each partition
# instance, read from the GDS. placed: the placement density in bins, from
# white (empty) through yellow to red (full), with macros and pads in grey.
import pya

CLASSES = [
    # class, fill colour, frame colour, dither pattern (KLayout's index: 0 solid,
    # 1 hollow, 2 and up stipples)
    ("capture", 0xD81B60, 0x880E4F, 0),
    ("host_register", 0x7B1FA2, 0x4A148C, 0),
    ("pad", 0x757575, 0x212121, 3),
    ("partition", 0x1E88E5, 0x0D47A1, 3),
    ("sram", 0x43A047, 0x1B5E20, 3),
    ("edge_table", 0xFB8C00, 0xE65100, 0),
    ("spare", 0x00E5FF, 0x006064, 0),
    ("other", 0x000000, 0x000000, 1),
]
# Metal layers of the kit's GDS, drawn in greys under the classes
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
RAMP = [0xFFFFFF, 0xFFF9C4, 0xFFF176, 0xFFD54F, 0xFFB300, 0xFB8C00, 0xF4511E, 0xE53935,
        0xC62828, 0x8E0000]

size = int(globals().get("width", "800"))


def read_classes(path):
    die = None
    boxes = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            values = [float(v) for v in words[1:5]]
            if words[0] == "die":
                die = values
            else:
                boxes.append((words[0], values))
    if die is None:
        raise RuntimeError(f"no die line in {path}")
    return die, boxes


def dbox(layout, values):
    return pya.DBox(*values).to_itype(layout.dbu)


def show(layout, cell, nodes, out, box):
    view = pya.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview().cell = cell
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.01 * max(box.width(), box.height())
    view.zoom_box(box.enlarged(margin, margin))
    height = int(round(size * box.height() / box.width()))
    view.save_image(out, size, height)
    print(f"release_pictures: {out} ({size} x {height})")


def node(layer_index, layout, fill, frame, dither, width=1):
    info = layout.get_info(layer_index)
    p = pya.LayerPropertiesNode()
    p.source = f"{info.layer}/{info.datatype}@1"
    p.fill_color = fill
    p.frame_color = frame
    p.dither_pattern = dither
    p.width = width
    p.visible = True
    return p


die, boxes = read_classes(classes)

# ROUTED
layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"no cell {top} in {gds}")
# Later layers are drawn over earlier ones: the metal first, then the classes, macros
# and pads stippled so that the metal across them still shows.
nodes = []
greys = [0xE3E8EA, 0xD5DCDF, 0xE3E8EA, 0xD5DCDF, 0xE3E8EA, 0xB8C4CA, 0xB8C4CA]
for (number, datatype), grey in zip(METALS, greys):
    li = layout.find_layer(number, datatype)
    if li is not None:
        nodes.append(node(li, layout, grey, grey, 0))
class_layers = {}
for offset, (name, fill, frame, dither) in enumerate(CLASSES):
    li = layout.layer(1000 + offset, 0)
    class_layers[name] = li
    nodes.append(node(li, layout, fill, frame, dither, 1))
# A spare group spans a few pixels, so each spare cell is drawn at least a 120th of the
# die's width across, centred on itself.
spare_size = (die[2] - die[0]) / 120.0
for name, values in boxes:
    if name == "cell":
        continue
    if name == "spare":
        x = (values[0] + values[2]) / 2.0
        y = (values[1] + values[3]) / 2.0
        half = max(spare_size, values[2] - values[0]) / 2.0
        values = (x - half, y - half, x + half, y + half)
    top_cell.shapes(class_layers.get(name, class_layers["other"])).insert(dbox(layout, values))
# SRAMs inside the hardened partitions, which the top's database holds only as abstracts:
# each partition instance's SRAM instances, from the GDS, drawn over the partition.
partition_srams = 0
for inst in top_cell.each_inst():
    inner = [child for child in inst.cell.each_inst() if child.cell.name.startswith("RM_IHPSG13_")]
    # (an SRAM's own cell holds cells of the same prefix; only other cells count)
    if inst.cell.name == top or inst.cell.name.startswith("RM_IHPSG13_") or not inner:
        continue
    for child in inner:
        box = inst.dcplx_trans * child.dbbox()
        top_cell.shapes(class_layers["sram"]).insert(box.to_itype(layout.dbu))
        partition_srams += 1
if any(name == "partition" for name, _ in boxes) and partition_srams == 0:
    raise RuntimeError(f"partitions in {classes} but no SRAM found inside them in {gds}")
print(f"release_pictures: {partition_srams} SRAMs inside partition instances")
die_box = pya.DBox(*die)
show(layout, top_cell, nodes, routed, die_box)

# PLACED: density bins
density_layout = pya.Layout()
density_layout.dbu = 0.001
cell = density_layout.create_cell(top)
nodes = []
ramp_layers = []
for step, colour in enumerate(RAMP):
    li = density_layout.layer(2000 + step, 0)
    ramp_layers.append(li)
    nodes.append(node(li, density_layout, colour, colour, 0))
macro_layer = density_layout.layer(2100, 0)
nodes.append(node(macro_layer, density_layout, 0xBDBDBD, 0x616161, 0))
outline_layer = density_layout.layer(2101, 0)
nodes.append(node(outline_layer, density_layout, 0xFFFFFF, 0x000000, 1, 2))
cell.shapes(outline_layer).insert(dbox(density_layout, die))
with open(density) as f:
    bin_size = None
    bins = 0
    for line in f:
        words = line.split()
        if words[0] == "bin":
            bin_size = float(words[1])
            continue
        x, y, d = (float(v) for v in words)
        step = min(len(RAMP) - 1, int(d * len(RAMP)))
        cell.shapes(ramp_layers[step]).insert(dbox(density_layout, (x, y, x + bin_size, y + bin_size)))
        bins += 1
if bins == 0:
    raise RuntimeError(f"no density bins in {density}")
for name, values in boxes:
    if name in ("partition", "sram", "edge_table", "pad"):
        cell.shapes(macro_layer).insert(dbox(density_layout, values))
show(density_layout, cell, nodes, placed, die_box)
