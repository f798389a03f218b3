#!/usr/bin/env python3
"""Compare two build folders stage by stage, in flow order.

Usage: compare_builds.py BUILD_A BUILD_B [--levels acq_channel,acq_chip]
       [--keep WORK]

Each level's stage outputs are compared in the order the flow makes them. A
database (.odb) that differs in its bytes is written out as DEF by openroad in
both folders, and the first differing line is named with its section and the
component or net that holds it. Text files are compared line by line, without
the lines that hold a date, a version or the path of the build folder (listed
in IGNORED below). GDS files are compared by KLayout's layout diff ($PYTHON_EXE
has the klayout module), which ignores the library's time stamps.

The hand-off views (build/handoff: LEF, Liberty and SDC of each level and the
pinout) are compared after the levels. A file missing in one folder is a difference; a file missing in both is
reported as absent and fails the comparison too, since a build that repeats
has every stage output. The first differing stage of each level is printed,
and the run exits 1 if any file differs or is absent.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

# Stage outputs in the order the flow writes them.
STAGES = {
    "acq_channel": [
        "synth.v", "synth.odb", "floorplan.odb", "pdn.odb", "global_place.odb",
        "place.odb", "cts_functional.odb", "cts_shift.odb", "cts.odb", "route.odb",
        "final.odb", "final.v", "final_slow.spef", "final_typ.spef", "final_fast.spef",
        "final.gds", "views/acq_channel.lef", "views/acq_channel_slow.lib",
        "views/acq_channel_typ.lib", "views/acq_channel_fast.lib",
    ],
    "acq_chip": [
        "synth.v", "synth.odb", "floorplan.odb", "pdn.odb", "global_place.odb",
        "place.odb", "cts_tree.odb", "cts_balance.odb", "cts_balance_shift.odb",
        "cts_shift_slow.odb", "cts_shift_fast.odb", "cts_slow.odb", "cts.odb",
        "route.odb", "eco.odb", "final.odb", "final.v", "final_slow.spef",
        "final_typ.spef", "final_fast.spef", "final_nofill.gds", "final.gds",
    ],
    # make handoff's views of both levels
    "handoff": [f"{level}/{name}" for level in ("acq_channel", "acq_chip") for name in (
        f"{level}.lef", f"{level}_slow.lib", f"{level}_typ.lib", f"{level}_fast.lib",
        f"{level}_mode_a.sdc", f"{level}_mode_b.sdc", f"{level}_shift.sdc")] + ["pinout.rst"],
}

# Lines left out of text comparisons: Yosys's source attributes (they hold the
# checkout's path), SPEF and Liberty headers with a date or a program version,
# and comments with a date.
IGNORED = [
    re.compile(r"^\s*\(\* src = "),
    re.compile(r"^\*DATE\b"),
    re.compile(r"^\*VERSION\b"),
    re.compile(r"^\*PROGRAM\b"),
    re.compile(r"^\s*date\s*:"),
    re.compile(r"^\s*revision\s*:"),
    re.compile(r"^#.*\b(Date|Created|Generated)\b", re.IGNORECASE),
]


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def kept_lines(path):
    with open(path, errors="replace") as f:
        for number, line in enumerate(f, 1):
            if not any(p.search(line) for p in IGNORED):
                yield number, line.rstrip("\n")


def first_text_difference(a, b):
    """First differing kept line as (line_a, line_b, text_a, text_b), or None."""
    left, right = kept_lines(a), kept_lines(b)
    while True:
        x = next(left, None)
        y = next(right, None)
        if x is None and y is None:
            return None
        if x is None or y is None or x[1] != y[1]:
            return (x[0] if x else "end", y[0] if y else "end",
                    x[1] if x else "<end of file>", y[1] if y else "<end of file>")


def write_def(odb, out):
    script = out + ".tcl"
    with open(script, "w") as f:
        f.write(f"read_db {{{odb}}}\nwrite_def {{{out}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"openroad could not write DEF of {odb}:\n{result.stdout[-2000:]}"
                           f"{result.stderr[-2000:]}")


def def_context(path, line_number):
    """Section and statement name that hold a DEF line."""
    section = "header"
    name = ""
    with open(path, errors="replace") as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS",
                                      "BLOCKAGES", "ROWS", "TRACKS", "VIAS", "GCELLGRID",
                                      "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS"):
                section = words[0]
                name = ""
            elif words and words[0] == "-" and len(words) > 1:
                name = words[1]
            elif words and words[0] == "ROW":
                section, name = "ROWS", words[1] if len(words) > 1 else ""
            if number >= line_number:
                break
    return section, name


def compare_odb(a, b, work, label):
    def_a = os.path.join(work, label.replace("/", "_") + ".a.def")
    def_b = os.path.join(work, label.replace("/", "_") + ".b.def")
    write_def(a, def_a)
    write_def(b, def_b)
    found = first_text_difference(def_a, def_b)
    if found is None:
        return "the databases' bytes differ but their DEF is equal (object order or data DEF does not hold)"
    line_a, line_b, text_a, text_b = found
    section, name = def_context(def_a, line_a) if line_a != "end" else ("end", "")
    what = {"COMPONENTS": "instance", "NETS": "net", "SPECIALNETS": "supply net",
            "PINS": "port"}.get(section, section)
    return (f"first difference in {section}" + (f", {what} {name}" if name else "")
            + f", DEF line {line_a} / {line_b}:\n      A: {text_a[:200]}\n      B: {text_b[:200]}")


GDS_DIFF = r"""
import sys
import klayout.db as db
a = db.Layout()
a.read(sys.argv[1])
b = db.Layout()
b.read(sys.argv[2])
diff = db.LayoutDiff()
found = []
where = {}
def shape_only(kind, side):
    def note(shape, prop):
        found.append(f"{kind} only in {side}, cell {where.get('cell')}, layer {where.get('layer')}: {shape}")
    return note
for kind in ("box", "polygon", "path", "text", "edge", "instance"):
    for side in ("a", "b"):
        setattr(diff, f"on_{kind}_in_{side}_only", shape_only(kind, side.upper()))
def cell_only(side):
    def note(cell):
        found.append(f"cell {cell.name} only in {side}")
    return note
diff.on_cell_in_a_only = cell_only("A")
diff.on_cell_in_b_only = cell_only("B")
def begin_cell(cell_a, cell_b):
    where["cell"] = (cell_a or cell_b).name
def begin_layer(layer, index_a, index_b):
    where["layer"] = str(layer)
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
same = diff.compare(a, b, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
print("EQUAL" if same else "DIFFER")
for line in found[:5]:
    print(line)
"""


def compare_gds(a, b, work):
    script = os.path.join(work, "gds_diff.py")
    with open(script, "w") as f:
        f.write(GDS_DIFF)
    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, script, a, b], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not lines or lines[0] not in ("EQUAL", "DIFFER"):
        raise RuntimeError(f"the layout diff of {a} did not run:\n{result.stdout[-2000:]}"
                           f"{result.stderr[-2000:]}")
    if lines[0] == "EQUAL":
        return None
    return "layouts differ: " + "; ".join(lines[1:4])


def compare_file(a, b, work, label):
    """None if equal, else a description of the first difference."""
    if digest(a) == digest(b):
        return None
    if a.endswith(".odb"):
        return compare_odb(a, b, work, label)
    if a.endswith(".gds"):
        return compare_gds(a, b, work)
    found = first_text_difference(a, b)
    if found is None:
        return None
    line_a, line_b, text_a, text_b = found
    return (f"first difference at line {line_a} / {line_b}:\n      A: {text_a[:200]}\n"
            f"      B: {text_b[:200]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--levels", default="acq_channel,acq_chip,handoff")
    parser.add_argument("--keep", help="folder for the DEF files (default: a temporary one)")
    args = parser.parse_args()

    work = args.keep or tempfile.mkdtemp(prefix="compare_builds_")
    os.makedirs(work, exist_ok=True)
    failed = False
    for level in args.levels.split(","):
        first = None
        equal = 0
        print(f"{level}:")
        for stage in STAGES[level]:
            a = os.path.join(args.build_a, level, stage)
            b = os.path.join(args.build_b, level, stage)
            exists = (os.path.exists(a), os.path.exists(b))
            if exists == (False, False):
                result = "absent in both builds"
            elif not all(exists):
                result = f"only in build {'A' if exists[0] else 'B'}"
            else:
                try:
                    result = compare_file(a, b, work, f"{level}/{stage}")
                except RuntimeError as error:
                    result = f"comparison failed: {error}"
            if result is None:
                equal += 1
                print(f"  equal   {stage}")
                continue
            failed = True
            print(f"  DIFFER  {stage}: {result}")
            if first is None:
                first = stage
        if first is None:
            print(f"{level}: all {equal} stage outputs equal")
        else:
            print(f"{level}: first differing stage output {first}; {equal} of "
                  f"{len(STAGES[level])} equal")
    print("COMPARE BUILDS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
