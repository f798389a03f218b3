#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

TAG = "v2.2"
SUFFIX = "_r22"
MODULES = ["acq_tracker", "acq_ring_smp", "acq_sine_table", "acq_sync"]
OUT = pathlib.Path("tests/equiv/reference")

# A module name is renamed where a line declares or instantiates it, never
# inside a comment or an expression.
NAME = re.compile(r"^(\s*(?:module\s+)?)(" + "|".join(MODULES) + r")\b", re.MULTILINE)


def release_text(module):
    result = subprocess.run(["git", "show", f"{TAG}:rtl/{module}.sv"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"equiv_reference: cannot read {TAG}:rtl/{module}.sv ({result.stderr.strip()})")
    return result.stdout


def reference_text(module):
    text = release_text(module)
    renamed, count = NAME.subn(lambda m: m.group(1) + m.group(2) + SUFFIX, text)
    if not re.search(rf"^module {module}{SUFFIX}\b", renamed, re.MULTILINE):
        sys.exit(f"equiv_reference: no declaration of {module} in {TAG}:rtl/{module}.sv")
    header = f"// Written by scripts/equiv_reference.py from {TAG}:rtl/{module}.sv, modules renamed.\n"
    return header + renamed, count


def main():
    parser = argparse.ArgumentParser(description=f"Release {TAG}'s tracker and ring sample registers, renamed")
    parser.add_argument("--check", action="store_true", help="compare the committed copies instead of writing them")
    args = parser.parse_args()

    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True, check=True)
    out = pathlib.Path(root.stdout.strip()) / OUT

    differ = []
    for module in MODULES:
        text, count = reference_text(module)
        path = out / f"{module}{SUFFIX}.sv"
        if args.check:
            if not path.is_file() or path.read_text() != text:
                differ.append(str(OUT / path.name))
        else:
            out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"{OUT / path.name}: {count} names renamed")

    if args.check:
        if differ:
            print("equiv_reference: FAIL, differs from " + TAG + ": " + ", ".join(differ))
            return 1
        print(f"equiv_reference: PASS, {len(MODULES)} copies match {TAG}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
