#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed level's extraction.

Usage: fit_layer_rc.py DEF SPEF OUT_TCL [--scale slow=1.12,fast=0.88]

DEF is the routed database written as DEF (openroad: read_db; write_def), and
SPEF the flow's nominal extraction of it (final_typ.spef). For every routed
signal net, the routed length on each metal layer is read from DEF and the
total capacitance (ground and coupling) and the sum of the resistors from
SPEF. Least squares over the nets then gives each layer's capacitance and
resistance per micron. OUT_TCL gets one set_layer_rc line per layer and
corner, with each corner's factor applied as the flow's extraction applies
it (final.tcl: 1.12 at slow, 0.88 at fast).

The fit is printed with its residual and with the nets' total capacitance and
resistance, as extracted, as the fit gives them, and as the kit's flow
estimate (its setRC.tcl layer values) would give them.
"""
import argparse
import re
import sys

import numpy

# Signal routing runs on Metal2 to TopMetal1. TopMetal1 carries too little signal wire
# for a fit (2,035 um of 1.6 m on the chip), so nets on it are left out, and it keeps the
# values the flow reads from the technology LEF.
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# The kit's flow values (platforms/ihp-sg13g2/setRC.tcl), kohm/um and pF/um;
# TopMetal1 has none there.
KIT = {"Metal2": (2.53519e-3, 1.69121e-4), "Metal3": (1.54329e-3, 1.82832e-4),
       "Metal4": (6.31424e-4, 1.66454e-4), "Metal5": (6.84051e-4, 8.57431e-5)}


def plain(name):
    return name.replace("\\", "")


def def_lengths(path):
    """{net: {layer: length in um}} from a DEF's NETS section."""
    lengths = {}
    units = 1000.0
    in_nets = False
    net = None
    text = []

    def finish(name, statement):
        per_layer = {}
        # Routed parts: LAYER ( x y [e] ) ( x y [e] ) ... up to NEW or the end
        for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD", statement)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            i = 1
            while i < len(words):
                if words[i] == "(":
                    j = words.index(")", i)
                    coords = words[i + 1:j]
                    x = coords[0]
                    y = coords[1] if len(coords) > 1 else "*"
                    px, py = points[-1] if points else (None, None)
                    x = px if x == "*" else float(x)
                    y = py if y == "*" else float(y)
                    points.append((x, y))
                    i = j + 1
                elif words[i] in ("+", ";") or (words[i].startswith("RECT")):
                    break
                elif words[i] == "MASK":
                    i += 2
                else:
                    # a via at the last point
                    per_layer["vias"] = per_layer.get("vias", 0.0) + 1
                    i += 1
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
            if length > 0:
                per_layer[layer] = per_layer.get(layer, 0.0) + length / units
            elif not points:
                continue
        lengths[plain(name)] = per_layer

    with open(path) as f:
        for line in f:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                net = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and net is not None:
                finish(net, " ".join(text))
                net = None
    return lengths


def spef_totals(path):
    """{net: (total capacitance in pF, sum of resistors in ohm)}"""
    names = {}
    totals = {}
    section = None
    net = None
    cap_unit = 1.0
    res_unit = 1.0
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = plain(names.get(key, key))
                totals[net] = [float(words[2]) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * res_unit
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("out_tcl")
    parser.add_argument("--scale", default="slow=1.12,fast=0.88")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--source", default="", help="a line that names the build fitted")
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    totals = spef_totals(args.spef_file)
    rows, caps, ress = [], [], []
    for net, per_layer in lengths.items():
        if net not in totals:
            continue
        total = sum(per_layer.get(layer, 0.0) for layer in LAYERS)
        if total < args.min_length or any(layer not in LAYERS + ["vias"] for layer in per_layer):
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS] + [per_layer.get("vias", 0.0)])
        caps.append(totals[net][0])
        ress.append(totals[net][1])
    if len(rows) < 100:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets matched between {args.def_file} and {args.spef_file}")
    a = numpy.array(rows)
    # The estimate counts no capacitance at vias, so the layers' capacitance takes theirs
    # (a fit without a via term); the resistance fit has one, since vias add a fixed
    # resistance that the estimate takes from the kit's via values.
    c_fit = numpy.append(numpy.linalg.lstsq(a[:, :len(LAYERS)], numpy.array(caps), rcond=None)[0], 0.0)
    r_fit = numpy.linalg.lstsq(a, numpy.array(ress), rcond=None)[0]
    if any(value <= 0 for value in list(c_fit[:-1]) + list(r_fit)):
        sys.exit(f"fit_layer_rc: a fitted value is not positive: C {c_fit}, R {r_fit}")

    used = a[:, :len(LAYERS)].sum(axis=0)
    print(f"fit_layer_rc: {len(rows)} nets, routed length per layer (um): "
          + ", ".join(f"{layer} {length:.0f}" for layer, length in zip(LAYERS, used)))
    for label, fit, measured, unit in (("C", c_fit, numpy.array(caps), "pF"),
                                        ("R", r_fit, numpy.array(ress), "ohm")):
        model = a @ fit
        residual = numpy.sqrt(numpy.mean((model - measured) ** 2)) / numpy.mean(measured)
        print(f"fit_layer_rc: {label} total extracted {measured.sum():.4g} {unit}, fitted "
              f"{model.sum():.4g}, rms residual {100 * residual:.1f}% of the mean net")
    kit_c = sum(a[:, i].sum() * KIT.get(layer, (0, c_fit[i]))[1] for i, layer in enumerate(LAYERS))
    kit_r = sum(a[:, i].sum() * KIT.get(layer, (r_fit[i] / 1e3, 0))[0] * 1e3 for i, layer in enumerate(LAYERS))
    kit_r += a[:, len(LAYERS)].sum() * 2.0
    print(f"fit_layer_rc: the kit's flow values give C {kit_c:.4g} pF and R {kit_r:.4g} ohm on the same lengths"
          " (vias at the kit's 2 ohm)")
    print(f"fit_layer_rc: per via {r_fit[-1]:.2f} ohm "
          f"({a[:, len(LAYERS)].sum():.0f} vias); the vias keep the kit's values in the output")
    for layer, c, r in zip(LAYERS, c_fit[:len(LAYERS)], r_fit[:len(LAYERS)]):
        kit = KIT.get(layer)
        kit_text = f" (kit flow: {kit[0] * 1e3:.3f} ohm/um, {kit[1] * 1e3:.4f} fF/um)" if kit else ""
        print(f"fit_layer_rc: {layer}: {r:.4f} ohm/um, {c * 1e3:.4f} fF/um{kit_text}")

    scales = dict(item.split("=") for item in args.scale.split(","))
    with open(args.out_tcl, "w") as f:
        f.write("# Generated by scripts/fit_layer_rc.py (make layer-rc) from a routed build's DEF\n")
        f.write("# and nominal SPEF; do not edit. Per-layer wire resistance (kohm/um) and\n")
        f.write(f"# capacitance (pF/um) fitted over {len(rows)} routed nets, with the extraction's\n")
        f.write("# corner factors. Vias and TopMetal1 keep the flow's values.\n")
        if args.source:
            f.write(f"# Fitted on: {args.source}\n")
        for corner, factor in scales.items():
            factor = float(factor)
            for layer, c, r in zip(LAYERS, c_fit[:len(LAYERS)], r_fit[:len(LAYERS)]):
                f.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance "
                        f"{r * factor / 1e3:.6e} -capacitance {c * factor:.6e}\n")
    print(f"fit_layer_rc: wrote {args.out_tcl}")


if __name__ == "__main__":
    main()
