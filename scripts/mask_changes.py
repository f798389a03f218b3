#!/usr/bin/env python3
"""Mask change list of two GDS files of one chip: XOR per layer and datatype.

Usage: mask_changes.py BASE.gds NEW.gds [--top acq_chip] [--out FILE] [--threads N]
       mask_changes.py --shift-cell BASE.gds OUT.gds  (writes the bad input: one
       standard cell of the top moved east by one placement site)

Every layer and datatype found in either file is flattened from the top cell and
XORed. The list gives each layer whose XOR is not empty, with the shapes of the
XOR and of each side. Metal1 and the layers above it (metals, vias, their fill,
pins and labels) may change in a metal-only change; every other layer (wells,
implants, Activ, GatPoly, contacts and the rest, fill included) must be equal,
and the script exits 1 if one is not, or if a file cannot be read.
"""
import argparse
import os
import re
import sys
import time

import klayout.db as db

# Metal1 and above in the kit's GDS numbering: Metal1, Via1, Metal2, Via2, Metal3,
# Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
# Layer names from the kit's KLayout layer properties, read where the kit lies
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
SITE = 0.48


def layer_names():
    names = {}
    try:
        with open(LAYER_PROPERTIES) as f:
            text = f.read()
    except OSError:
        return names
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text):
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


NAMES = layer_names()


def layer_name(layer, datatype):
    return f"{NAMES.get((layer, datatype), 'layer')} {layer}/{datatype}"


def shift_cell(base, out):
    layout = db.Layout()
    layout.read(base)
    top = layout.top_cell()
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name.startswith("sg13g2_") and not cell.name.startswith("sg13g2_fill"):
            before = inst.dcplx_trans
            inst.dcplx_trans = db.DCplxTrans(1.0, before.angle, before.is_mirror(),
                                             before.disp + db.DVector(SITE, 0))
            print(f"moved {cell.name} at {before.disp} east by {SITE} um")
            layout.write(out)
            return 0
    print("no standard cell instance in the top cell")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top", default="acq_chip")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--shift-cell", action="store_true")
    args = parser.parse_args()
    if args.shift_cell:
        return shift_cell(args.base, args.new)

    started = time.time()
    layouts = []
    for path in (args.base, args.new):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"mask changes: cannot read {path}: {error}")
            return 1
        if layout.cell(args.top) is None:
            print(f"mask changes: {path} has no cell {args.top}")
            return 1
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        print("mask changes: the two files have different database units")
        return 1

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    failed = []
    for layer, datatype in sorted(keys):
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            top = layout.cell(args.top)
            region = db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
            counts.append(region.count())
        xor = regions[0] ^ regions[1]
        xor.merge()
        changed = xor.count()
        base_layer = layer not in METAL_LAYERS
        row = (layer_name(layer, datatype), counts[0], counts[1], changed,
               "base" if base_layer else "metal")
        rows.append(row)
        if changed and base_layer:
            failed.append(row[0])

    lines = [f"{'layer':28s} {'base shapes':>12s} {'new shapes':>12s} {'XOR shapes':>11s}  kind"]
    for name, base_count, new_count, changed, kind in rows:
        mark = "changed" if changed else "equal"
        lines.append(f"{name:28s} {base_count:12d} {new_count:12d} {changed:11d}  {kind} {mark}")
    changed_layers = [row[0] for row in rows if row[3]]
    lines.append(f"{len(rows)} layers compared, {len(changed_layers)} changed: "
                 + (", ".join(changed_layers) if changed_layers else "none"))
    verdict = ("MASK CHANGES FAIL: layers below Metal1 changed: " + ", ".join(failed)) if failed \
        else "MASK CHANGES PASS: every layer below Metal1 is equal"
    lines.append(f"{verdict} ({time.time() - started:.0f} s)")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(f"# scripts/mask_changes.py {args.base} {args.new}\n{text}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
