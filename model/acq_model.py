import argparse
import math
import os
import sys

PIXELS = 1024
LAGS = 8
SEARCH_SPAN = 32
PASSES = -(-(2 * SEARCH_SPAN + 1) // LAGS)

HALF = 1 << 31

RESET_PRESET = 0x000346DC     # 4 kHz at 80 MHz
MODE_B_PRESET = 0x00053E2D    # 4 kHz at 50 MHz
FAST_PRESET = 0x00029F17      # 4 kHz at 100 MHz
RESET_LPF_SHIFT = 14
RESET_KP_SHIFT = 1
RESET_KI_SHIFT = 20
RESET_LOCK_THRESH = 0xFFFF
RESET_BASELINE_SHIFT = 6
AMP_SHIFT = 21
LOCK_COUNT = 4096
HOLD_OFF = 65536

SUM_MAX = (1 << 20) - 1
COUNT_MAX = (1 << 12) - 1


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# SINE TABLE

SINE = [int(math.floor(511 * math.sin(2 * math.pi * (k + 0.5) / 256) + 0.5))
        for k in range(256)]
COSINE = [SINE[(k + 64) % 256] for k in range(256)]


# TRACKER

class TrackerTrace:
    def __init__(self):
        self.theta = []
        self.freq = []
        self.error = []
        self.locked = []


class Tracker:
    def __init__(self, preset=RESET_PRESET, lpf_shift=RESET_LPF_SHIFT,
                 kp_shift=RESET_KP_SHIFT, ki_shift=RESET_KI_SHIFT,
                 lock_thresh=RESET_LOCK_THRESH, amp_shift=AMP_SHIFT):
        self.preset = preset
        self.lpf_shift = lpf_shift
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.lock_thresh = lock_thresh
        self.amp_shift = amp_shift
        self.reset()

    def reset(self):
        self.theta = 0
        self.freq = self.preset
        self.table_p = 0
        self.table_s = 0
        self.table_c = 0
        self.table_d = 0
        self.mix_q = 0
        self.mix_i = 0
        self.mix_r = 0
        self.detect = 0
        self.filt_i = 0
        self.filt_q = 0
        self.error = 0
        self.prop = 0
        self.integ = 0
        self.hold = 0
        self.lock_count = 0
        self.locked = 0

    def run(self, positions, loads=None, trace=None):
        """Advance one sample cycle per entry of positions (12-bit raw).

        loads maps a cycle to the preset written in that cycle (FREQ_HI
        write): the preset register holds it and J is 0 in that cycle.
        """
        if trace is None:
            trace = TrackerTrace()
        loads = loads or {}
        sine = SINE
        cosine = COSINE
        lpf = self.lpf_shift
        kp = self.kp_shift
        ki_step = 32 - self.ki_shift
        amp = self.amp_shift
        thresh = self.lock_thresh
        preset = self.preset
        limit = preset >> 2
        theta, freq = self.theta, self.freq
        table_p, table_s = self.table_p, self.table_s
        table_c, table_d = self.table_c, self.table_d
        mix_q, mix_i, mix_r = self.mix_q, self.mix_i, self.mix_r
        detect, filt_i, filt_q = self.detect, self.filt_i, self.filt_q
        error, prop, integ = self.error, self.prop, self.integ
        hold, lock_count, locked = self.hold, self.lock_count, self.locked
        out_theta = trace.theta.append
        out_freq = trace.freq.append
        out_error = trace.error.append
        out_locked = trace.locked.append
        start = len(trace.theta)
        for step, position in enumerate(positions):
            cycle = start + step
            if cycle in loads:
                preset = loads[cycle]
                limit = preset >> 2
                integ = 0
                hold = 0
            out_theta(theta)
            out_freq(freq)
            out_error(error)
            out_locked(locked)

            # lock detector
            magnitude = -error if error < 0 else error
            if magnitude >= 2 * thresh:
                locked = 0
            if hold < HOLD_OFF:
                hold += 1
                lock_count = 0
            elif magnitude < thresh:
                lock_count += 1
                if lock_count >= LOCK_COUNT:
                    lock_count = LOCK_COUNT
                    locked = 1
            else:
                lock_count = 0

            # frequency and NCO
            correction = (integ >> 32) + prop
            if correction > limit:
                correction = limit
            elif correction < -limit:
                correction = -limit
            next_theta = (theta + freq) & 0xFFFFFFFF
            freq = (preset + correction) & 0xFFFFFFFF

            # PI filter
            error = filt_q >> 10
            prop = error >> kp
            integ = wrap_signed(integ + (error << ki_step), 64)

            # low-pass filter
            filt_q = wrap_signed(filt_q + ((detect * 1024 - filt_q) >> lpf), 40)

            # ripple removal and in-phase filter
            amplitude = filt_i >> 10
            detect = mix_q - (mix_r >> 9)
            filt_i = wrap_signed(filt_i + ((mix_i * 1024 - filt_i) >> amp), 40)

            # mixer
            mix_q = table_p * table_s
            mix_i = table_p * table_c
            mix_r = amplitude * table_d

            # table look-up
            table_p = position - 2048
            table_s = sine[theta >> 24]
            table_c = cosine[theta >> 24]
            table_d = sine[(theta >> 23) & 0xFF]
            theta = next_theta
        self.theta, self.freq = theta, freq
        self.table_p, self.table_s = table_p, table_s
        self.table_c, self.table_d = table_c, table_d
        self.mix_q, self.mix_i, self.mix_r = mix_q, mix_i, mix_r
        self.detect, self.filt_i, self.filt_q = detect, filt_i, filt_q
        self.error, self.prop, self.integ = error, prop, integ
        self.hold, self.lock_count, self.locked = hold, lock_count, locked
        self.preset = preset
        return trace


# STATUS FLAGS

def lock_lost_flags(locked, clears=()):
    """ACQ_STATUS[4] in every cycle, from ACQ_STATUS[2] in every cycle.

    clears holds the cycles in which a write to ACQ_STATUS with bit 4 set
    acts. A fall of the lock flag in such a cycle leaves the flag set.
    """
    clears = set(clears)
    flags = []
    lost = 0
    before = 0
    for cycle, now in enumerate(locked):
        flags.append(lost)
        if before and not now:
            lost = 1
        elif cycle in clears:
            lost = 0
        before = now
    return flags


# BOUNDARY EVENTS

IDLE, ARMED, RUNNING, STOPPING = 0, 1, 2, 3


def sweep(theta):
    if theta >> 31:
        return 1, HALF - 1 - (theta & (HALF - 1))
    return 0, theta & (HALF - 1)


def edge_weight(direction, edge, x, freq):
    if direction == 0:
        d = edge - x + freq
    else:
        d = x + freq - edge
    d = wrap_signed(d, 33)
    if d <= 0:
        return 0
    if freq == 0:
        return 255
    return min(255, (256 * d) // freq)


class Event:
    __slots__ = ("sample", "start", "close", "end", "drop", "inside",
                 "direction", "buffer", "index", "weight", "clocked")

    def __init__(self, sample):
        self.sample = sample
        self.start = 0
        self.close = 0
        self.end = 0
        self.drop = 0
        self.inside = 0
        self.direction = 0
        self.buffer = 0
        self.index = 0
        self.weight = 0
        self.clocked = 0

    def __repr__(self):
        return ("Event(n=%d start=%d close=%d end=%d drop=%d inside=%d dir=%d "
                "buf=%d index=%d w=%d)" % (self.sample, self.start, self.close,
                                          self.end, self.drop, self.inside,
                                          self.direction, self.buffer,
                                          self.index, self.weight))


class LineGeometry:
    """Line starts and pixel closes from the NCO phase, one event a sample."""

    def __init__(self, edges):
        self.edges = [e << 15 for e in edges]
        self.pixels = len(edges) - 1
        self.restart()

    def restart(self):
        self.half = None
        self.start_wanted = False
        self.active = False
        self.direction = 0
        self.next_pixel = 0

    def step(self, theta, prev_freq):
        """Return (kind, direction, index, weight); kind is None, 'start', 'close' or 'end'."""
        half, x = sweep(theta)
        if half != self.half:
            if self.half is not None:
                self.start_wanted = True
            self.half = half
        edges = self.edges
        if self.active:
            if self.direction == 0:
                edge = edges[self.next_pixel + 1]
                crossed = x >= edge
            else:
                edge = edges[self.next_pixel]
                crossed = x < edge
            if not crossed:
                return None, self.direction, 0, 0
            index = self.next_pixel
            weight = edge_weight(self.direction, edge, x, prev_freq)
            last = index == (self.pixels - 1 if self.direction == 0 else 0)
            if last:
                self.active = False
            else:
                self.next_pixel += 1 if self.direction == 0 else -1
            return ("end" if last else "close"), self.direction, index, weight
        if self.start_wanted:
            if half == 0 and x >= edges[0]:
                edge = edges[0]
                self.next_pixel = 0
            elif half == 1 and x < edges[self.pixels]:
                edge = edges[self.pixels]
                self.next_pixel = self.pixels - 1
            else:
                return None, half, 0, 0
            self.start_wanted = False
            self.active = True
            self.direction = half
            return "start", half, 0, edge_weight(half, edge, x, prev_freq)
        return None, half, 0, 0


class BoundaryGenerator:
    """Acquisition state, buffer rotation and partition events."""

    def __init__(self, edges, buffer_busy=None):
        self.geometry = LineGeometry(edges)
        self.buffer_busy = buffer_busy or (lambda sample, buffer: False)
        self.state = IDLE
        self.pending = False
        self.pairs_dropped = 0
        self.next_buffer = 0
        self.forward_buffer = 0
        self.pair_open = False
        self.line_sent = False
        self.fall_seen = False
        self.armed_at = None
        self.prev_theta = None

    def write_run(self, value):
        if value:
            if self.state == IDLE:
                self._arm()
            elif self.state == STOPPING:
                self.pending = True
        else:
            if self.state in (ARMED, RUNNING):
                self.state = STOPPING
            elif self.state == STOPPING:
                self.pending = False

    def _arm(self):
        self.state = ARMED
        self.next_buffer = 0
        self.pair_open = False
        self.line_sent = False
        self.fall_seen = False
        self.armed_at = None
        self.geometry.restart()

    def _drop(self):
        if self.pairs_dropped < 0xFFFF:
            self.pairs_dropped += 1

    def step(self, sample, theta, prev_freq):
        event = Event(sample)
        if self.state == IDLE:
            self.prev_theta = theta
            return event
        event.clocked = 1
        if self.armed_at is None:
            self.armed_at = sample
        kind, direction, index, weight = self.geometry.step(theta, prev_freq)
        falling = (self.prev_theta is not None and sample > self.armed_at
                   and self.prev_theta >> 31 == 1 and theta >> 31 == 0)
        self.prev_theta = theta

        if self.state == ARMED:
            if falling:
                self.fall_seen = True
            if not (self.fall_seen and kind == "start" and direction == 0):
                return event
            self.state = RUNNING

        stopping = self.state == STOPPING
        if kind == "start" and direction == 0:
            if not stopping:
                if self.buffer_busy(sample, self.next_buffer):
                    self._drop()
                    self.pair_open = False
                    self.line_sent = False
                else:
                    self.pair_open = True
                    self.line_sent = True
                    self.forward_buffer = self.next_buffer
                    self._send_start(event, 0, weight)
        elif kind == "start":
            self.line_sent = False
            if self.pair_open:
                if self.buffer_busy(sample, self.next_buffer):
                    self._drop()
                    event.drop = 1
                    self.next_buffer = self.forward_buffer
                    self.pair_open = False
                else:
                    self.line_sent = True
                    self._send_start(event, 1, weight)
        elif kind is not None and self.line_sent:
            event.inside = 1
            event.close = 1
            event.index = index
            event.weight = weight
            event.direction = direction
            if kind == "end":
                event.end = 1
                self.line_sent = False
                if direction == 1:
                    self.pair_open = False
        elif self.line_sent:
            event.inside = 1
        if stopping and not self.pair_open:
            return self._stop(event)
        return event

    def _send_start(self, event, direction, weight):
        event.start = 1
        event.inside = 1
        event.direction = direction
        event.buffer = self.next_buffer
        event.weight = weight
        self.next_buffer = (self.next_buffer + 1) % 3

    def _stop(self, event):
        # The core side is taken as idle at once, so STOPPING ends here.
        self.state = IDLE
        self.line_sent = False
        self.pair_open = False
        if self.pending:
            self.pending = False
            self._arm()
        return event


def boundary_events(thetas, freqs, edges, run_writes, buffer_busy=None):
    """Events for every sample; run_writes maps a sample to an ACQ_CTRL.run value."""
    generator = BoundaryGenerator(edges, buffer_busy)
    events = []
    prev_freq = freqs[0]
    for sample, theta in enumerate(thetas):
        if sample in run_writes:
            generator.write_run(run_writes[sample])
        events.append(generator.step(sample, theta, prev_freq))
        prev_freq = freqs[sample]
    return events, generator


# CHANNEL FRONT END

class FrontEnd:
    def __init__(self, baseline_shift=RESET_BASELINE_SHIFT):
        self.baseline_shift = baseline_shift
        self.baseline = 0
        self.pixel_sum = 0
        self.pixel_count = 0

    def step(self, value, event):
        """Return (index, sum, count) for a pixel emitted at this sample, else None."""
        if not event.clocked:
            return None
        if not event.inside:
            delta = wrap_signed(value * 256 - self.baseline, 21) >> self.baseline_shift
            self.baseline = (self.baseline + delta) & 0xFFFFF
            return None
        level = value - (self.baseline >> 8)
        if level < 0:
            level = 0
        if event.start:
            part = (level * (event.weight >> 4)) >> 4
            self.pixel_sum = level - part
            self.pixel_count = 16 - (event.weight >> 4)
            return None
        if event.close:
            w4 = event.weight >> 4
            part = (level * w4) >> 4
            pixel = (event.index, min(SUM_MAX, self.pixel_sum + part),
                     min(COUNT_MAX, self.pixel_count + w4))
            self.pixel_sum = level - part
            self.pixel_count = 16 - w4
            return pixel
        self.pixel_sum = min(SUM_MAX, self.pixel_sum + level)
        self.pixel_count = min(COUNT_MAX, self.pixel_count + 16)
        return None


# NORMALIZED PIXELS AND LINE SEARCH

def normalize(pixel_sum, pixel_count):
    if pixel_count == 0:
        return 0
    return min(65535, (256 * pixel_sum) // pixel_count)


def correlation_sums(forward_means, backward_means, first_lag=-SEARCH_SPAN,
                     last_lag=-SEARCH_SPAN + PASSES * LAGS - 1):
    size = len(forward_means)
    sums = {}
    for lag in range(first_lag, last_lag + 1):
        low = max(0, -lag)
        high = min(size, size - lag)
        sums[lag] = sum(forward_means[i] * backward_means[i + lag]
                        for i in range(low, high))
    return sums


def peak_lag(totals):
    best = None
    for lag in range(-SEARCH_SPAN, SEARCH_SPAN + 1):
        if best is None or totals[lag] > totals[best]:
            best = lag
    return best


def aligned_readout(words, lag, shift):
    if not shift:
        return list(words)
    size = len(words)
    return [words[i + lag] if 0 <= i + lag < size else 0 for i in range(size)]


def host_line(channel_words):
    line = []
    for index in range(len(channel_words[0])):
        for words in channel_words:
            line.append(words[index])
    return line


# CHIP LINE PIPELINE

class ChipResult:
    def __init__(self):
        self.trace = None
        self.events = []
        self.pixels = []          # (sample, channel, direction, buffer, index, sum, count)
        self.pairs = []           # dicts per completed pair
        self.host_lines = []      # (pair, direction, words)
        self.pairs_dropped = 0


def channel_values(word, channel):
    return (word >> (12 * channel)) & 0xFFF


def run_chip(samples, edges, run_writes, preset=RESET_PRESET,
             lpf_shift=RESET_LPF_SHIFT, kp_shift=RESET_KP_SHIFT,
             ki_shift=RESET_KI_SHIFT, lock_thresh=RESET_LOCK_THRESH,
             baseline_shift=RESET_BASELINE_SHIFT, buffer_busy=None,
             tracker_options=None):
    """Whole chip from 60-bit digitizer words (sample 0 first) to host lines."""
    result = ChipResult()
    tracker = Tracker(preset, lpf_shift, kp_shift, ki_shift, lock_thresh,
                      **(tracker_options or {}))
    trace = tracker.run([channel_values(word, 4) for word in samples])
    result.trace = trace
    events, generator = boundary_events(trace.theta, trace.freq, edges,
                                        run_writes, buffer_busy)
    result.events = events
    result.pairs_dropped = generator.pairs_dropped

    pixels = len(edges) - 1
    fronts = [FrontEnd(baseline_shift) for _ in range(4)]
    buffers = [[[(0, 0)] * pixels for _ in range(3)] for _ in range(4)]
    forward = None
    current = None
    for event, word in zip(events, samples):
        if event.start:
            current = (event.direction, event.buffer, event.sample)
            if event.direction == 0:
                forward = current
        if event.drop:
            forward = None
        for channel in range(4):
            pixel = fronts[channel].step(channel_values(word, channel), event)
            if pixel is not None:
                index, pixel_sum, pixel_count = pixel
                buffers[channel][current[1]][index] = (pixel_sum, pixel_count)
                result.pixels.append((event.sample, channel, current[0],
                                      current[1], index, pixel_sum, pixel_count))
        if event.end and current[0] == 1 and forward is not None:
            result.pairs.append(search_pair(buffers, forward, current,
                                            len(result.pairs), event.sample))
            forward = None
    for pair in result.pairs:
        result.host_lines.append((pair["pair"], 0, pair["forward_words"]))
        result.host_lines.append((pair["pair"], 1, pair["backward_words"]))
    return result


def search_pair(buffers, forward, backward, number, end_sample):
    words_f = [[normalize(*p) for p in buffers[c][forward[1]]] for c in range(4)]
    words_b = [[normalize(*p) for p in buffers[c][backward[1]]] for c in range(4)]
    sums = [correlation_sums([w >> 4 for w in words_f[c]],
                             [w >> 4 for w in words_b[c]]) for c in range(4)]
    totals = {lag: sum(s[lag] for s in sums) for lag in sums[0]}
    lag = peak_lag(totals)
    return {
        "pair": number,
        "forward_buffer": forward[1],
        "backward_buffer": backward[1],
        "forward_start": forward[2],
        "backward_start": backward[2],
        "end": end_sample,
        "sums": sums,
        "lag": lag,
        "forward_words": host_line(words_f),
        "backward_words": host_line([aligned_readout(w, lag, True) for w in words_b]),
    }


# COMMAND LINE

def write_expected(result, out_dir, every=1):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "tracker.txt"), "w") as handle:
        handle.write("// sample theta freq error locked\n")
        for n in range(0, len(result.trace.theta), every):
            handle.write("%d %08x %08x %d %d\n" % (
                n, result.trace.theta[n], result.trace.freq[n],
                result.trace.error[n], result.trace.locked[n]))
    with open(os.path.join(out_dir, "events.txt"), "w") as handle:
        handle.write("// sample start close end drop dir buf index weight\n")
        for e in result.events:
            if e.start or e.close or e.drop:
                handle.write("%d %d %d %d %d %d %d %d %d\n" % (
                    e.sample, e.start, e.close, e.end, e.drop, e.direction,
                    e.buffer, e.index, e.weight))
    with open(os.path.join(out_dir, "pixels.txt"), "w") as handle:
        handle.write("// sample channel dir buf index sum count\n")
        for p in result.pixels:
            handle.write("%d %d %d %d %d %d %d\n" % p)
    with open(os.path.join(out_dir, "search.txt"), "w") as handle:
        handle.write("// pair lag, then channel lag sum for lags -32 to +39\n")
        for pair in result.pairs:
            handle.write("pair %d lag %d\n" % (pair["pair"], pair["lag"]))
            for channel, sums in enumerate(pair["sums"]):
                for lag in sorted(sums):
                    handle.write("%d %d %d\n" % (channel, lag, sums[lag]))
    with open(os.path.join(out_dir, "host.hex"), "w") as handle:
        handle.write("// host words in link order, 4096 a line, forward then backward of each pair\n")
        for _, _, words in result.host_lines:
            for word in words:
                handle.write("%04x\n" % word)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Expected chip outputs for a recorded digitizer stimulus")
    parser.add_argument("stimulus", help="60-bit hex words, sample 0 first")
    parser.add_argument("edges", help="edge table, e[0] to e[1024]")
    parser.add_argument("--run-at", type=int, required=True,
                        help="sample at which ACQ_CTRL.run = 1 takes effect")
    parser.add_argument("--stop-at", type=int, help="sample of ACQ_CTRL.run = 0")
    parser.add_argument("--preset", type=lambda s: int(s, 0), default=RESET_PRESET)
    parser.add_argument("--loop", type=lambda s: [int(v) for v in s.split(",")],
                        default=[RESET_LPF_SHIFT, RESET_KP_SHIFT, RESET_KI_SHIFT],
                        help="lpf_shift,kp_shift,ki_shift")
    parser.add_argument("--lock-thresh", type=lambda s: int(s, 0),
                        default=RESET_LOCK_THRESH)
    parser.add_argument("--baseline-shift", type=int, default=RESET_BASELINE_SHIFT)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    samples = read_hex(args.stimulus)
    edges = read_hex(args.edges)
    writes = {args.run_at: 1}
    if args.stop_at is not None:
        writes[args.stop_at] = 0
    result = run_chip(samples, edges, writes, args.preset, *args.loop,
                      lock_thresh=args.lock_thresh,
                      baseline_shift=args.baseline_shift)
    write_expected(result, args.out)
    print("pairs %d lags %s dropped %d" % (
        len(result.pairs), [p["lag"] for p in result.pairs], result.pairs_dropped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
