import argparse
import math
import os
import re
import subprocess
import tempfile

import numpy

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
MODELS = os.path.join(KIT, "libs.tech", "ngspice", "models")
OSDI = os.path.join(KIT, "libs.tech", "ngspice", "osdi")
CELLS = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
CORNERS = {"slow": ("mos_ss", 1.08, 125), "typical": ("mos_tt", 1.20, 25),
           "fast": ("mos_ff", 1.32, -40)}
EDGE = 2e-9          # clock edge at 50%
SLEW = 0.15e-9       # 0 to 100%, clock and data
LOAD = 5e-15         # Q load: the second stage, a delay cell and wire
STOP = 8e-9
FIT_ABOVE = 0.15e-9  # fit only points this far above the nominal clock-to-Q

DECK = """sg13g2_sdfrbpq_1 resolution
.lib {models}/cornerMOSlv.lib {corner}
.include {cells}
.temp {temp}
.option reltol=1e-7 abstol=1e-16 vntol=1e-9 method=gear
VDD VDD 0 {vdd}
VSS VSS 0 0
VRST RESET_B 0 PWL(0 0 0.3n 0 0.35n {vdd})
VCLK CLK 0 PWL(0 0 {clock_start} 0 {clock_end} {vdd})
VD D 0 PWL(0 0 {data_start} 0 {data_end} {vdd})
X1 Q CLK D RESET_B VSS VSS VDD VSS sg13g2_sdfrbpq_1
CQ Q 0 {load}
.tran 1p {stop}
.meas tran crossing WHEN v(q)={half} RISE=1
.meas tran final FIND v(q) AT={stop}
.end
"""

# receiving clock, clock period at 80 MHz and 100 MHz (ns), data toggles a
# second, resolution time lost to setup, delay cells and skew (ns)
SYNCHRONIZERS = [
    ("FIFO read pointer, 4 bits (each partition)", "smp_clk", 12.5, 10.0, 8.2e6, 0.9),
    ("ring request, sample side", "smp_clk", 12.5, 10.0, 227e3, 1.5),
    ("buf_busy, 3 bits", "smp_clk", 12.5, 10.0, 16e3, 1.5),
    ("core_idle", "smp_clk", 12.5, 10.0, 8e3, 1.5),
    ("FIFO write pointer, 4 bits (each partition)", "core_clk", 10.0, 10.0, 8.2e6, 0.9),
    ("ring request, core side", "core_clk", 10.0, 10.0, 227e3, 1.5),
    ("smp_active", "core_clk", 10.0, 10.0, 8e3, 1.5),
    ("smp_ack, core_ack, acq_idle, clk_sel_now", "ring_clk", 100.0, 100.0, 227e3, 1.5),
]


def simulate(work, corner, data_time):
    library, vdd, temp = CORNERS[corner]
    deck = DECK.format(models=MODELS, corner=library, cells=CELLS, temp=temp, vdd=vdd,
                       clock_start=EDGE - SLEW / 2, clock_end=EDGE + SLEW / 2,
                       data_start=data_time - SLEW / 2, data_end=data_time + SLEW / 2,
                       load=LOAD, stop=STOP, half=vdd / 2)
    path = os.path.join(work, "flop.cir")
    with open(path, "w") as handle:
        handle.write(deck)
    # a failed measurement makes ngspice exit with 1, so the output decides
    run = subprocess.run(["ngspice", "-b", path], cwd=work, capture_output=True, text=True,
                         env=dict(os.environ, OMP_NUM_THREADS="1"))
    output = run.stdout
    final = re.search(r"^final\s*=\s*(\S+)", output, re.M)
    if final is None:
        raise SystemExit("no final value from ngspice:\n" + output[-2000:] + run.stderr[-2000:])
    captured = float(final.group(1)) > vdd / 2
    crossing = re.search(r"^crossing\s*=\s*(\S+)", output, re.M)
    delay = float(crossing.group(1)) - EDGE if captured and crossing else None
    return captured, delay


def characterize(work, corner, steps):
    early, late = EDGE - 0.7e-9, EDGE + 0.5e-9
    captured, nominal = simulate(work, corner, early)
    if not captured or simulate(work, corner, late)[0]:
        raise SystemExit("%s: the bracket does not hold the capture point" % corner)
    points = []
    for _ in range(steps):
        middle = (early + late) / 2
        captured, delay = simulate(work, corner, middle)
        if captured:
            early = middle
            points.append((middle, delay))
        else:
            late = middle
    balance = (early + late) / 2
    offsets = numpy.array([balance - time for time, _ in points])
    delays = numpy.array([delay for _, delay in points])
    chosen = (delays > nominal + FIT_ABOVE) & (offsets > 4 * (late - early))
    if chosen.sum() < 4:
        raise SystemExit("%s: only %d points in the exponential region" % (corner, chosen.sum()))
    slope, intercept = numpy.polyfit(numpy.log(offsets[chosen]), delays[chosen], 1)
    tau = -slope
    # a flop fails to resolve by time t when |offset| < exp((intercept - t) / tau),
    # counted on both sides of the balance point
    window = 2 * math.exp(intercept / tau)
    return {"nominal": nominal, "tau": tau, "window": window, "points": int(chosen.sum()),
            "setup": EDGE - balance, "deepest": float(offsets[chosen].min()),
            "slowest": float(delays[chosen].max())}


def mtbf_years(constants, period, toggles, lost):
    # MTBF = exp(t_r / tau) / (T0 * f_c * f_d), as a power of ten in years
    clock = 1 / (period * 1e-9)
    resolve = (period - lost) * 1e-9
    return (resolve / constants["tau"] / math.log(10)
            - math.log10(constants["window"] * clock * toggles * 3.156e7))


def main():
    parser = argparse.ArgumentParser(description="Synchronizer flop resolution and MTBF")
    parser.add_argument("--corners", default="slow,typical")
    parser.add_argument("--steps", type=int, default=48)
    args = parser.parse_args()
    results = {}
    with tempfile.TemporaryDirectory(prefix="metastability_") as work:
        with open(os.path.join(work, ".spiceinit"), "w") as handle:
            for name in ("psp103", "psp103_nqs", "r3_cmc", "mosvar"):
                handle.write("osdi '%s/%s.osdi'\n" % (OSDI, name))
        for corner in args.corners.split(","):
            results[corner] = characterize(work, corner, args.steps)

    print("RESOLUTION CONSTANTS (sg13g2_sdfrbpq_1, %.0f fF load, %.2f ns edges)"
          % (LOAD * 1e15, SLEW * 1e9))
    print("%-8s %8s %8s %10s %10s %6s %12s" % (
        "corner", "tcq ns", "tau ps", "T0 ps", "setup ns", "points", "deepest s"))
    for corner, c in results.items():
        print("%-8s %8.3f %8.2f %10.3g %10.3f %6d %12.2e" % (
            corner, c["nominal"] * 1e9, c["tau"] * 1e12, c["window"] * 1e12,
            c["setup"] * 1e9, c["points"], c["deepest"]))

    slow = results.get("slow")
    if slow is None:
        return
    print()
    print("MTBF AT THE SLOW CORNER, years as a power of ten (one synchronizer bit, T0 and tau as above)")
    print("%-44s %-9s %8s %6s %12s %12s" % (
        "synchronizer", "clock", "toggles", "lost", "80 MHz", "100 MHz"))
    for name, clock, period80, period100, toggles, lost in SYNCHRONIZERS:
        print("%-44s %-9s %8.2g %6.1f %12s %12s" % (
            name, clock, toggles, lost,
            "1e%.0f" % mtbf_years(slow, period80, toggles, lost),
            "1e%.0f" % mtbf_years(slow, period100, toggles, lost)))


if __name__ == "__main__":
    main()
