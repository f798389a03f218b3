#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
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


def fixture_module(path):
    match = re.search(r"^module (\w+)", path.read_text(), re.MULTILINE)
    if not match or match.group(1) not in REPLACED:
        fail(f"{path} declares none of {', '.join(REPLACED)}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Sequential equivalence of the tracker pair with release 2.2")
    parser.add_argument("--fixture", help="a changed copy of acq_tracker.sv or acq_ring_smp.sv to use instead")
    parser.add_argument("--work", default="build/equiv/proof")
    # sby stops its own run at the limit in the .sby file. This one is for a run that hangs.
    parser.add_argument("--timeout", type=int, default=1260, help="seconds for the whole run")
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
    work.parent.mkdir(parents=True, exist_ok=True)

    # RUN
    start = time.monotonic()
    log_path = work.with_name(work.name + ".log")
    with open(log_path, "w") as log:
        run = subprocess.Popen(["sby", "-f", "-d", str(work), str(TEMPLATE)], env=env,
                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = run.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGTERM)
            run.wait()
            fail(f"time-out after {args.timeout} s, see {log_path}")
    elapsed = time.monotonic() - start

    # RESULTS
    # A proof is only taken when the model checks exactly the miter's
    # properties, so that an assertion lost on the way cannot pass unseen.
    model = work / "model" / "design_smt2.smt2"
    checked = re.findall(r"^; yosys-smt2-assert \d+ (\S+)$", model.read_text(), re.MULTILINE) \
        if model.is_file() else []
    status = (work / "status").read_text().split() if (work / "status").is_file() else ["MISSING"]
    print(f"check_equivalence: sby {status[0]} in {elapsed:.0f} s with {len(checked)} of {len(names)} properties "
          f"in the model, exit code {returncode}")
    for line in log_path.read_text().splitlines():
        if "failed assertion" in line or "counterexample trace" in line:
            print("  " + line.split("summary: ", 1)[-1].strip())
    if sorted(checked) != sorted(names):
        fail(f"the model checks {len(checked)} assertions, the miter lists {len(names)}")
    if status[0] != "PASS" or returncode != 0:
        fail(f"see {log_path}")
    print("check_equivalence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
