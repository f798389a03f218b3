import argparse
import ctypes
import math
import multiprocessing
import os
import subprocess
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import acq_model  # noqa: E402

MIRROR_HZ = 4000.0
AMPLITUDE = 1900
POSITION_NOISE = 1.5
MODES = {"A80": (80e6, acq_model.RESET_PRESET), "A100": (100e6, acq_model.FAST_PRESET),
         "B": (50e6, acq_model.MODE_B_PRESET)}
# a 100 MHz part leaves reset with the 80 MHz preset, 5 kHz at its rate
STARTS = dict(MODES, A100R=(100e6, acq_model.RESET_PRESET))
FREQ_ERRORS = (0.0, 0.005, -0.005)
PHASES = (0.4, 1.9, 3.1, 4.7)
SPAN = 0.9
PIXEL = 2 * SPAN / acq_model.PIXELS     # rad of mirror phase at the line centre
RUN_CONSTANTS = 8                         # run length in time constants of I_f
AMPLITUDES = (300, 475, 950, 1425, 1900, 2040)
RANGE_SAMPLES = 1 << 20
SWEEP_PHASES = 48
SWEEP_SAMPLES = 500000
LOAD_SAMPLE = 1000                        # preset load 10 us after reset at 100 MHz

# name: (lpf_shift, kp_shift, ki_shift, lock_thresh, amp_shift); one LOOP_CFG
# serves every rate, since the loop is the same per sample and the hold-off
# is fixed in samples.
RESET = (acq_model.RESET_LPF_SHIFT, acq_model.RESET_KP_SHIFT,
         acq_model.RESET_KI_SHIFT, acq_model.RESET_LOCK_THRESH, acq_model.AMP_SHIFT)
CONFIGS = {
    "reset": RESET,
    "kp2": (14, 2, 21, 0xFFFF, 21),
    "kp3": (14, 3, 22, 0xFFFF, 21),
    "lpf13": (13, 1, 20, 0xFFFF, 21),
    "amp18": (14, 1, 20, 0xFFFF, 18),
    "amp22": (14, 1, 20, 0xFFFF, 22),
    "lpf15": (15, 1, 20, 0xFFFF, 21),
    "ki21": (14, 1, 21, 0xFFFF, 21),
}


# LOOP THEORY

def detector_gain(amplitude):
    # e counts per radian of phase error
    return amplitude * 511 / 2


def open_loop(w, lpf, kp, ki, amplitude):
    # sample n reaches the NCO phase at n + 7: table, mix, removal, filter,
    # PI, frequency, then the phase accumulator
    z = numpy.exp(1j * numpy.asarray(w, dtype=complex))
    a = 2.0 ** -lpf
    nco = detector_gain(amplitude) * 2 * math.pi / 2 ** 32
    return (nco * z ** -7 * a / (1 - (1 - a) / z)
            * (2.0 ** -kp + 2.0 ** -ki / (1 - 1 / z)) / (1 - 1 / z))


def theory(config, rate, amplitude=AMPLITUDE):
    lpf, kp, ki, _, amp = config
    w = numpy.logspace(-8, math.log10(math.pi), 60000)
    loop = open_loop(w, lpf, kp, ki, amplitude)
    phase = numpy.unwrap(numpy.angle(loop))
    phase -= 2 * math.pi * round((phase[0] + math.pi) / (2 * math.pi))
    cross = numpy.nonzero(abs(loop) < 1)[0][0]
    below = numpy.nonzero((phase < -math.pi) & (w > w[cross]))[0]
    gain_margin = -20 * math.log10(abs(loop[below[0]])) if len(below) else math.inf
    hz = rate / (2 * math.pi)
    nco = detector_gain(amplitude) * 2 * math.pi / 2 ** 32
    natural = math.sqrt(nco * 2.0 ** -ki)
    ripple = 2 * 2 * math.pi * MIRROR_HZ / rate
    at_ripple = open_loop(ripple, lpf, kp, ki, amplitude)
    a = 2.0 ** -lpf
    filter_gain = abs(a / (1 - (1 - a) * numpy.exp(-1j * ripple)))
    amp = 2.0 ** -amp
    amp_ripple = amp / (1 - (1 - amp) * numpy.exp(-1j * ripple))
    return {
        "crossover_hz": w[cross] * hz,
        "margin_deg": 180 + math.degrees(phase[cross]),
        "gain_margin_db": gain_margin,
        "peak_db": 20 * math.log10(max(abs(loop / (1 + loop)))),
        "natural_hz": natural * hz,
        "damping": nco * 2.0 ** -kp / (2 * natural),
        "filter_hz": a * hz,
        "e_ripple": detector_gain(amplitude) * filter_gain / abs(1 + at_ripple),
        "ripple_pp": 2 * abs(at_ripple / (1 + at_ripple)) / PIXEL,
        # I_f keeps a trace of its own 2f input, lagging by nearly 90 degrees;
        # times s(b) it leaves a DC term in D that the loop cancels with a
        # phase offset of about 2^-AMP_SHIFT / (2 * omega_2f)
        "bias_px": abs(amp_ripple.imag) / 2 / PIXEL,
    }


# KERNEL

FIELDS = ("preset", "lpf_shift", "kp_shift", "ki_shift", "lock_thresh", "amp_shift",
          "theta", "freq", "table_p", "table_s", "table_c", "table_d", "mix_q",
          "mix_i", "mix_r", "detect", "filt_i", "filt_q", "error", "prop", "integ",
          "hold", "lock_count", "locked")


class KernelState(ctypes.Structure):
    _fields_ = [(name, ctypes.c_int64) for name in FIELDS]


def build_kernel(build_dir):
    os.makedirs(build_dir, exist_ok=True)
    source = os.path.join(HERE, "tracker_kernel.c")
    library = os.path.join(build_dir, "tracker_kernel.so")
    if (not os.path.exists(library)
            or os.path.getmtime(library) < os.path.getmtime(source)):
        subprocess.check_call(["gcc", "-O2", "-shared", "-fPIC", "-o", library, source])
    return library


class Kernel:
    library = None

    def __init__(self, path, preset, lpf, kp, ki, thresh, amp):
        if Kernel.library is None:
            Kernel.library = ctypes.CDLL(path)
        self.sine = numpy.array(acq_model.SINE, dtype=numpy.int16)
        self.state = KernelState()
        state = self.state
        state.preset, state.freq = preset, preset
        state.lpf_shift, state.kp_shift, state.ki_shift = lpf, kp, ki
        state.lock_thresh, state.amp_shift = thresh, amp

    def run(self, positions):
        positions = numpy.ascontiguousarray(positions, dtype=numpy.int32)
        count = len(positions)
        theta = numpy.empty(count, numpy.uint32)
        freq = numpy.empty(count, numpy.uint32)
        error = numpy.empty(count, numpy.int32)
        locked = numpy.empty(count, numpy.uint8)
        pointer = lambda array, kind: array.ctypes.data_as(ctypes.POINTER(kind))
        Kernel.library.tracker_run(
            ctypes.byref(self.state), pointer(self.sine, ctypes.c_int16),
            pointer(positions, ctypes.c_int32), ctypes.c_int64(count),
            pointer(theta, ctypes.c_uint32), pointer(freq, ctypes.c_uint32),
            pointer(error, ctypes.c_int32), pointer(locked, ctypes.c_uint8))
        return theta, freq, error, locked

    def load(self, preset):
        # FREQ_HI write: new preset, J cleared, hold-off restarted
        self.state.preset = preset
        self.state.integ = 0
        self.state.hold = 0


def cross_check(path):
    # The kernel must match the reference model sample for sample.
    rng = numpy.random.default_rng(3)
    cases = ((RESET, "A80", 0.005, None), ((2, 0, 3, 300, 4), "B", -0.3, None),
             (RESET, "A100R", 0.0, 70000))
    for config, mode, freq_error, load in cases:
        rate, preset = STARTS[mode]
        positions, _ = mirror(rate, AMPLITUDE, freq_error, 1.0, 0, 150000, rng,
                              POSITION_NOISE)
        loads = {load: acq_model.FAST_PRESET} if load else None
        reference = acq_model.Tracker(preset, *config[:4], amp_shift=config[4]).run(
            positions.tolist(), loads=loads)
        kernel = Kernel(path, preset, *config)
        first = kernel.run(positions[:70000])
        if load:
            kernel.load(acq_model.FAST_PRESET)
        got = [numpy.concatenate(parts) for parts in zip(first, kernel.run(positions[70000:]))]
        for name, values, expected in zip(("theta", "freq", "error", "locked"), got,
                                          (reference.theta, reference.freq,
                                           reference.error, reference.locked)):
            if not numpy.array_equal(values.astype(numpy.int64), numpy.array(expected)):
                raise SystemExit("kernel and model differ in %s for %s" % (name, config))
    print("kernel matches the model on 3 x 150,000 samples, one with a preset load")


# SIMULATION

def mirror(rate, amplitude, freq_error, phase, first, count, rng, noise):
    step = 2 * math.pi * MIRROR_HZ * (1 + freq_error) / rate
    angle = phase + step * numpy.arange(first, first + count, dtype=numpy.float64)
    position = -amplitude * numpy.cos(angle) + 2048.5
    if noise:
        position += rng.normal(0, noise, count)
    return numpy.clip(numpy.floor(position), 0, 4095).astype(numpy.int32), angle


def simulate(job):
    path, config, mode, freq_error, phase, amplitude, noise, samples = job[:8]
    load = job[8] if len(job) > 8 else None
    rate, preset = STARTS[mode]
    period = int(round(rate / MIRROR_HZ))
    kernel = Kernel(path, preset, *config)
    rng = numpy.random.default_rng(11)
    means, ripples, worst, lowest = [], [], [], []
    first_set = last_clear = None
    false_set = False
    for chunk in range(samples // period):
        positions, angle = mirror(rate, amplitude, freq_error, phase, chunk * period,
                                  period, rng, noise)
        split = load[0] - chunk * period if load else -1
        if 0 <= split < period:
            head = kernel.run(positions[:split])
            kernel.load(load[1])
            theta, freq, _, locked = [numpy.concatenate(parts) for parts in
                                      zip(head, kernel.run(positions[split:]))]
        else:
            theta, freq, _, locked = kernel.run(positions)
        error = theta * (2 * math.pi / 2 ** 32) - angle
        error = (error + math.pi) % (2 * math.pi) - math.pi
        inner = numpy.abs(numpy.cos(angle)) <= SPAN
        means.append(error.mean() / PIXEL)
        ripples.append(numpy.ptp(error[inner]) / PIXEL)
        worst.append(numpy.abs(error).max())
        signed = freq.astype(numpy.int64)
        lowest.append(numpy.where(signed >= 2 ** 31, signed - 2 ** 32, signed).min())
        false_set |= bool(numpy.any(locked.astype(bool) & (numpy.abs(error) > 0.5)))
        set_here = numpy.nonzero(locked)[0]
        clear_here = numpy.nonzero(locked == 0)[0]
        if first_set is None and len(set_here):
            first_set = chunk * period + set_here[0]
        if len(clear_here):
            last_clear = chunk * period + clear_here[-1]
    total = len(means) * period
    lock = None if last_clear == total - 1 else (0 if last_clear is None else last_clear + 1)
    tail = min(5, len(means))
    final = float(numpy.mean(means[-tail:]))
    settle = clean = None
    if lock is not None:
        settle = after_last(means, lambda value: abs(value - final) > 0.25)
        clean = after_last(ripples, lambda value: value > 1.0)
    lock_chunk = len(means) if lock is None else lock // period + 1
    slip = lock is None or max(worst[lock_chunk:] or [0]) > 1.0
    image = min(lowest) <= 0
    return {
        "job": job,
        "period": period,
        "lock": lock,
        "first_set": first_set,
        "settle": settle,
        "clean": clean,
        "mean": final,
        "ripple": float(max(ripples[-tail:])),
        "slip": bool(slip),
        "image": bool(image),
        "false_set": false_set,
        "converged": worst[-1] < 0.25,
        "stable": lock is not None and not slip and not image and abs(final) < 1.0,
    }


def after_last(values, outside):
    for k in range(len(values) - 1, -1, -1):
        if outside(values[k]):
            return k + 1
    return 0


def periods(value, period):
    return "-" if value is None else "%.2f" % (value / period)


def study_rows(rows, name, mode):
    lines = []
    for freq_error in FREQ_ERRORS:
        group = [r for r in rows if r["job"][1] == CONFIGS[name]
                 and r["job"][2] == mode and r["job"][3] == freq_error]
        period = group[0]["period"]
        locks = [r["lock"] for r in group]
        lock_text = periods(max(locks), period) if None not in locks else "no"
        early = [r["first_set"] for r in group
                 if r["first_set"] is not None and r["lock"] is not None
                 and r["first_set"] < r["lock"]]
        if early:
            lock_text += " (%.2f)" % (min(early) / period)
        settles = [r["settle"] for r in group]
        cleans = [r["clean"] for r in group]
        stable = all(r["stable"] for r in group)
        mean = max((r["mean"] for r in group), key=abs)
        lines.append("%-6s %s %+5.1f%% %-13s %6s %6s %8.3f %7.3f  %s" % (
            name, mode, 100 * freq_error, lock_text,
            max(settles) if None not in settles else "-",
            max(cleans) if None not in cleans else "-",
            mean, max(r["ripple"] for r in group),
            "yes" if stable else "no (%s)" % ", ".join(
                sorted({"slip" if r["slip"] else "image" if r["image"] else "offset"
                        for r in group if not r["stable"]}))))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tracker loop study")
    parser.add_argument("--configs", default=",".join(CONFIGS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--gains", default="reset",
                        help="config for the range, sweep, bench and preset runs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build", default=os.path.join(HERE, "..", "build", "model"),
                        help="folder for the compiled kernel")
    parser.add_argument("--skip", default="",
                        help="comma list of: study, range, sweep, bench, preset")
    args = parser.parse_args()
    names = args.configs.split(",")
    modes = args.modes.split(",")
    gains = CONFIGS[args.gains]
    skip = set(args.skip.split(","))
    path = build_kernel(args.build)
    cross_check(path)

    print()
    print("LOOP THEORY (A = %d counts, e ripple and p-p before ripple removal)" % AMPLITUDE)
    print("%-6s %s %7s %6s %6s %7s %7s %6s %7s %8s %8s %8s" % (
        "config", "mode", "fc Hz", "PM deg", "GM dB", "peak dB", "fn Hz", "zeta",
        "LPF Hz", "e ripple", "pp px", "bias px"))
    for name in names:
        for mode, (rate, _) in ((m, MODES[m]) for m in modes):
            t = theory(CONFIGS[name], rate)
            print("%-6s %s %7.0f %6.1f %6.1f %7.1f %7.1f %6.2f %7.0f %8.0f %8.1f %8.3f" % (
                name, mode, t["crossover_hz"], t["margin_deg"], t["gain_margin_db"],
                t["peak_db"], t["natural_hz"], t["damping"], t["filter_hz"],
                t["e_ripple"], t["ripple_pp"], t["bias_px"]))

    pool = multiprocessing.Pool(args.jobs)
    if "study" not in skip:
        jobs = [(path, CONFIGS[name], mode, freq_error, phase, AMPLITUDE, POSITION_NOISE,
                 RUN_CONSTANTS << CONFIGS[name][4]) for name in names for mode in modes
                for freq_error in FREQ_ERRORS for phase in PHASES]
        jobs.sort(key=lambda job: -job[-1])
        rows = pool.map(simulate, jobs, chunksize=1)
        print()
        print("SIMULATION (%d time constants of I_f, phases %s rad, worst of the four)" % (
            RUN_CONSTANTS, ", ".join(str(p) for p in PHASES)))
        print("periods to lock flag (earliest set, if it fell again), periods until the "
              "mean stays within 0.25 px and the ripple under 1 px, final mean and p-p in "
              "pixels at the line centre")
        print("%-6s %s %6s %-13s %6s %6s %8s %7s  %s" % (
            "config", "mode", "error", "lock", "mean", "ripple", "mean px", "pp px",
            "stable"))
        for name in names:
            for mode in modes:
                for line in study_rows(rows, name, mode):
                    print(line)

    if "range" not in skip:
        # LOCK_THRESH at its reset value, then scaled with the amplitude
        keys, jobs = [], []
        for amplitude in AMPLITUDES:
            for scaled in (False, True):
                thresh = gains[3] * amplitude // AMPLITUDE if scaled else gains[3]
                for mode in modes:
                    for freq_error in FREQ_ERRORS:
                        for phase in PHASES:
                            keys.append((amplitude, scaled, mode))
                            jobs.append((path, gains[:3] + (thresh, gains[4]), mode,
                                         freq_error, phase, amplitude, POSITION_NOISE,
                                         RANGE_SAMPLES))
        rows = pool.map(simulate, jobs, chunksize=1)
        print()
        print("AMPLITUDE RANGE (%s, %d samples, 12 starts each; loop: |error| "
              "under 0.25 rad at the end; flag: worst periods to lock, and starts with "
              "the flag set at over 0.5 rad)" % (args.gains, RANGE_SAMPLES))
        print("%9s %s %7s %6s %6s %-15s %-15s" % (
            "amplitude", "mode", "fc Hz", "PM deg", "loop", "flag reset", "flag scaled"))
        for amplitude in AMPLITUDES:
            for mode, (rate, _) in ((m, MODES[m]) for m in modes):
                t = theory(gains, rate, amplitude)
                text = []
                for scaled in (False, True):
                    group = [r for r, key in zip(rows, keys) if key == (amplitude, scaled, mode)]
                    locks = [r["lock"] for r in group]
                    text.append("%6s %2d false" % (
                        periods(max(locks), group[0]["period"]) if None not in locks
                        else "no", sum(r["false_set"] for r in group)))
                print("%9d %s %7.0f %6.1f %3d/%-2d %-15s %-15s" % (
                    amplitude, mode, t["crossover_hz"], t["margin_deg"],
                    sum(r["converged"] for r in group), len(group), text[0], text[1]))

    if "sweep" not in skip:
        phases = [2 * math.pi * k / SWEEP_PHASES for k in range(SWEEP_PHASES)]
        jobs = [(path, gains, mode, freq_error, phase, AMPLITUDE, POSITION_NOISE,
                 SWEEP_SAMPLES) for mode in modes for freq_error in FREQ_ERRORS
                for phase in phases]
        rows = pool.map(simulate, jobs, chunksize=4)
        print()
        print("PHASE SWEEP (%s, %d phases x 3 frequency errors, periods to lock)"
              % (args.gains, SWEEP_PHASES))
        print("%4s %6s %6s %6s %6s %6s  %s" % (
            "mode", "median", "95%", "worst", "at rad", "error", "early sets"))
        for mode in modes:
            group = [r for r in rows if r["job"][2] == mode]
            locks = sorted(math.inf if r["lock"] is None else r["lock"] / r["period"]
                           for r in group)
            worst = max(group, key=lambda r: math.inf if r["lock"] is None else r["lock"])
            early = [r for r in group if r["first_set"] is not None and r["lock"] is not None
                     and r["first_set"] < r["lock"]]
            print("%4s %6.2f %6.2f %6.2f %6.2f %+5.1f%%  %d (%s)" % (
                mode, locks[len(locks) // 2], locks[int(0.95 * len(locks))], locks[-1],
                worst["job"][4], 100 * worst["job"][3], len(early),
                ", ".join("%.2f rad" % r["job"][4] for r in early)))

    if "bench" not in skip:
        print()
        print("BENCH CASE (mode A, exact preset, %s, A = %d)" % (args.gains, AMPLITUDE))
        print("%4s %6s %6s %10s %10s %8s" % ("mode", "phase", "noise", "first set", "lock",
                                            "ms"))
        jobs = [(path, gains, mode, 0.0, math.radians(degrees), AMPLITUDE, noise, 200000)
                for mode in ("A80", "A100") for noise in (0.0, POSITION_NOISE)
                for degrees in (0, 90, 180)]
        for row in pool.map(simulate, jobs, chunksize=1):
            lock = row["lock"]
            rate = MODES[row["job"][2]][0]
            print("%4s %6.0f %6.1f %10s %10s %8s" % (
                row["job"][2], math.degrees(row["job"][4]), row["job"][6], row["first_set"],
                lock, "-" if lock is None else "%.3f" % (lock / rate * 1e3)))

    if "preset" not in skip:
        # 100 MHz from reset: the 80 MHz preset alone, and the 100 MHz preset
        # loaded at LOAD_SAMPLE
        cases = (("reset preset", None), ("load 0x%08X" % acq_model.FAST_PRESET,
                                          (LOAD_SAMPLE, acq_model.FAST_PRESET)))
        jobs = [(path, gains, "A100R", freq_error, phase, AMPLITUDE, POSITION_NOISE,
                 RUN_CONSTANTS << gains[4], load) for _, load in cases
                for freq_error in FREQ_ERRORS for phase in PHASES]
        rows = pool.map(simulate, jobs, chunksize=1)
        print()
        print("100 MHZ FROM RESET (%s, mirror at 4 kHz with the errors below, worst "
              "of the four phases; lock counted from the load, if any)" % args.gains)
        print("%-18s %6s %-13s %8s %6s %6s %8s %7s  %s" % (
            "preset", "error", "lock", "ms", "mean", "ripple", "mean px", "pp px", "stable"))
        for label, load in cases:
            for freq_error in FREQ_ERRORS:
                group = [r for r in rows if r["job"][8] == load and r["job"][3] == freq_error]
                period = group[0]["period"]
                start = load[0] if load else 0
                locks = [None if r["lock"] is None else r["lock"] - start for r in group]
                worst = None if None in locks else max(locks)
                settles = [r["settle"] for r in group]
                cleans = [r["clean"] for r in group]
                print("%-18s %+5.1f%% %-13s %8s %6s %6s %8.3f %7.3f  %s" % (
                    label, 100 * freq_error, "no" if worst is None else periods(worst, period),
                    "-" if worst is None else "%.3f" % (worst / 100e3),
                    max(settles) if None not in settles else "-",
                    max(cleans) if None not in cleans else "-",
                    max((r["mean"] for r in group), key=abs),
                    max(r["ripple"] for r in group),
                    "yes" if all(r["stable"] for r in group) else "no"))
    pool.close()


if __name__ == "__main__":
    main()
