#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

MITER = pathlib.Path("tests/equiv/equiv_miter.sv")
TEMPLATE = pathlib.Path("tests/equiv/equiv.sby")
REPLACED = {"acq_tracker": "EQUIV_TRACKER", "acq_ring_smp": "EQUIV_RING_SMP"}


def fail(message):
    print(f"check_equivalence: FAIL ({message})")
    sys.exit(1)


def properties():
    names = re.findall(r"^\s*`PROPERTY\((\w+),", MITER.read_text(), re.MULTILINE)
    if not names or len(names) != len(set(names)):
        fail(f"no property list or a repeated name in {MITER}")
    return names


def sby_text(names):
    # One task per property. Each keeps every assumption and only its own
    # assertion, which the model check below confirms.
    lines = ["[tasks]"] + names + [""]
    for line in TEMPLATE.read_text().splitlines():
        lines.append(line)
        if line == "opt_clean":
            lines += [f"{name}: chformal -assert -remove t:$check c:{name} %d" for name in names]
    return "\n".join(lines) + "\n"


def fixture_module(path):
    match = re.search(r"^module (\w+)", path.read_text(), re.MULTILINE)
    if not match or match.group(1) not in REPLACED:
        fail(f"{path} declares none of {', '.join(REPLACED)}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Sequential equivalence of the tracker pair with release 2.2")
    parser.add_argument("--fixture", help="a changed copy of acq_tracker.sv or acq_ring_smp.sv to use instead")
    parser.add_argument("--work", default="build/equiv/proof")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the whole run")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    os.chdir(pathlib.Path(__file__).resolve().parent.parent)
    for tool in ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    env = dict(os.environ, TMPDIR="/tmp")
    env["EQUIV_TRACKER"] = "rtl/acq_tracker.sv"
    env["EQUIV_RING_SMP"] = "rtl/acq_ring_smp.sv"
    if args.fixture:
        fixture = pathlib.Path(args.fixture)
        if not fixture.is_file():
            fail(f"{fixture} not found")
        env[REPLACED[fixture_module(fixture)]] = str(fixture)

    names = properties()
    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sby_file = work / "equiv.sby"
    sby_file.write_text(sby_text(names))

    # RUN
    start = time.monotonic()
    with open(work / "sby.log", "w") as log:
        try:
            result = subprocess.run(["sby", "-f", "-j", str(args.jobs), str(sby_file)], env=env,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    start_new_session=True)
        except subprocess.TimeoutExpired:
            fail(f"time-out after {args.timeout} s, see {work / 'sby.log'}")
    elapsed = time.monotonic() - start

    # RESULTS
    failed = []
    for name in names:
        task = work / f"equiv_{name}"
        model = task / "model" / "design_smt2.smt2"
        checked = re.findall(r"^; yosys-smt2-assert \d+ (\S+)$", model.read_text(), re.MULTILINE) \
            if model.is_file() else []
        if checked != [name]:
            failed.append(f"{name} (model checks {checked or 'nothing'})")
            continue
        status = (task / "status").read_text().split() if (task / "status").is_file() else ["MISSING"]
        if status[0] != "PASS":
            failed.append(f"{name} ({status[0]})")

    print(f"check_equivalence: {len(names) - len(failed)} of {len(names)} properties proved "
          f"in {elapsed:.0f} s, sby exit code {result.returncode}")
    for item in failed:
        print(f"  not proved: {item}")
    if failed or result.returncode != 0:
        fail(f"see {work / 'sby.log'}")
    print("check_equivalence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
