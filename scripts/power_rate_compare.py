#!/usr/bin/env python3
import argparse
import collections
import sys

KINDS = [
    ("clock", ["clock_buffer", "clock_gate", "register_clock"]),
    ("register", ["register_data", "enable_mux"]),
    ("combinational", ["combinational"]),
]
UNIT_ORDER = ["u_clocks", "u_tracker", "pads", "u_capture", "u_ring", "u_control", "u_boundary",
              "u_peak", "u_host", "u_resets", "spares", "chip"]


def read(path):
    power = collections.defaultdict(float)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "power":
                if len(fields) != 9:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                level, unit, kind = fields[1:4]
                power[(level, unit, kind)] += float(fields[8])
            elif fields[0] not in ("registers", "energy", "cell"):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
    if not power:
        sys.exit(f"{path}: no power rows")
    return power


def kind_of(level, unit, kind):
    if kind in ("pad", "sram"):
        return None
    if level == "acq_chip" and unit == "pads" and kind == "combinational":
        return "pad side"
    for name, members in KINDS:
        if kind in members:
            return name
    sys.exit(f"unknown class {kind}")


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", nargs=2, action="append", metavar=("NAME", "BREAKDOWN_TSV"), required=True,
                        help="a column: its heading and a breakdown of scripts/power_breakdown.tcl")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    columns = [(name, read(path)) for name, path in args.column]

    by_unit = []
    units = set()
    for _, power in columns:
        for level, unit, kind in power:
            if level == "acq_chip" and kind_of(level, unit, kind) is not None:
                units.add(unit)
    unknown = units - set(UNIT_ORDER)
    if unknown:
        sys.exit(f"units without a place in the table: {sorted(unknown)}")
    for unit in [u for u in UNIT_ORDER if u in units]:
        row = [unit]
        for _, power in columns:
            row.append(f"{sum(v for (l, u, k), v in power.items() if l == 'acq_chip' and u == unit and kind_of(l, u, k)):.3f}")
        if any(float(value) != 0.0 for value in row[1:]):
            by_unit.append(row)
    row = ["partitions (four)"]
    for _, power in columns:
        row.append(f"{sum(v for (l, u, k), v in power.items() if l == 'acq_channel' and kind_of(l, u, k)):.3f}")
    by_unit.append(row)
    row = ["total"]
    for _, power in columns:
        row.append(f"{sum(v for (l, u, k), v in power.items() if kind_of(l, u, k)):.3f}")
    by_unit.append(row)
    table(f"Standard-cell power by unit, mW{args.title}", ["unit"] + [name for name, _ in columns], by_unit)

    by_kind = []
    for kind in ["clock", "register", "combinational", "pad side"]:
        for level in ["acq_chip", "acq_channel"]:
            values = [sum(v for (l, u, k), v in power.items() if l == level and kind_of(l, u, k) == kind)
                      for _, power in columns]
            if kind == "pad side" and level == "acq_channel":
                continue
            by_kind.append([f"{kind}, {'top' if level == 'acq_chip' else 'partitions'}"]
                           + [f"{v:.3f}" for v in values])
    table(f"Standard-cell power by kind, mW{args.title}", ["kind"] + [name for name, _ in columns], by_kind)


main()
