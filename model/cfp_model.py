"""Bit-exact reference model of Tarboro-CFP as seen at its ports."""

import math

NUM_LANES = 4
DEPTHS = 256
SWEEP_WORDS = NUM_LANES * DEPTHS
SWEEP_DELAY = 10

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
CORDIC_GAIN_INVERSE = 0.607252935
DECORRELATION_SCALE = {2: 79594, 3: 59695, 4: 53063, 5: 49746, 6: 47756, 7: 46430, 8: 45482}

# Timing bounds used only to keep every check clear of timing the
# specification leaves open. A register write or a core event crosses
# the clock boundary within 16 apb_clk cycles (77 clk), the estimator
# emits a word well within PIPELINE cycles of its read, a pixel clear
# that no sweep meets ends within PIXEL_CLEAR cycles of its ARM,
# and the block holds at most BLOCK_CAPACITY words while the result port
# is stalled.
CROSSING = 200
PIXEL_CLEAR = 528
PIPELINE = 64
DEADLINE_MARGIN = 16
RESUME = 32
BLOCK_CAPACITY = 512
OP_ALLOWANCE = 2000

# register map
ID_VALUE = 0x43465031
REGISTERS = {
    0x000: "ID",
    0x004: "CONTROL",
    0x008: "ENSEMBLE_LENGTH",
    0x00C: "DECIMATION",
    0x010: "LINES_PER_FRAME",
    0x014: "FRAME_COUNT",
    0x018: "STATUS",
    0x01C: "ERROR_COUNT",
    0x020: "DROP_COUNT",
}
ADDRESS = {name: address for address, name in REGISTERS.items()}
FIELD_WIDTH = {"ENSEMBLE_LENGTH": 5, "DECIMATION": 7, "LINES_PER_FRAME": 7, "FRAME_COUNT": 7}
RESET_VALUES = {"ENSEMBLE_LENGTH": 8, "DECIMATION": 8, "LINES_PER_FRAME": 8, "FRAME_COUNT": 16}
READ_ONLY = ("ID", "STATUS", "ERROR_COUNT", "DROP_COUNT")

# STATUS bits
ENABLED = 1 << 0
ARMED = 1 << 1
READOUT = 1 << 2
DONE = 1 << 3
OVERRUN = 1 << 4
STREAM_ERROR = 1 << 5
LINE_ERROR = 1 << 6
PENDING = 1 << 7
FRAME_SHIFT = 8
FRAME_MASK = 0x3F << FRAME_SHIFT

# CONTROL bits
ENABLE = 1 << 0
ARM = 1 << 1
CLEAR = 1 << 2

ESTIMATOR_HEADER = 0xFFF << 52
PERFUSION_HEADER = ((1 << 18) - 1) << 46


class Ambiguous(Exception):
    """The stimulus reaches an outcome that the specification leaves open."""


def legal_value(name, value):
    if name == "ENSEMBLE_LENGTH":
        return value % 2 == 0 and 4 <= value <= 16
    if name == "DECIMATION":
        return value in (1, 2, 4, 8, 16, 32, 64)
    if name == "LINES_PER_FRAME":
        return 1 <= value <= 64
    if name == "FRAME_COUNT":
        return 2 <= value <= 64
    raise KeyError(name)


# arithmetic

def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap14(value):
    return signed(value, 14)


def pack_lanes(samples):
    data = 0
    for lane, (i, q) in enumerate(samples):
        data |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * lane)
    return data


def unpack_lanes(data):
    samples = []
    for lane in range(NUM_LANES):
        field = (data >> (32 * lane)) & 0xFFFFFFFF
        samples.append((signed(field, 16), signed(field >> 16, 16)))
    return samples


# sums word

def round_sums(power, real, imaginary):
    exponent = max(0, power.bit_length() - 19)
    half = 1 << (exponent - 1) if exponent else 0
    r0 = min((power + half) >> exponent, (1 << 19) - 1)
    r1_re = clamp((real + half) >> exponent, -(1 << 19), (1 << 19) - 1)
    r1_im = clamp((imaginary + half) >> exponent, -(1 << 19), (1 << 19) - 1)
    return (exponent, r0, r1_re, r1_im)


def expand_sums(word):
    exponent, r0, r1_re, r1_im = word
    return (r0 << exponent, r1_re << exponent, r1_im << exponent)


def pack_sums(word):
    exponent, r0, r1_re, r1_im = word
    return (exponent << 59) | (r0 << 40) | ((r1_re & 0xFFFFF) << 20) | (r1_im & 0xFFFFF)


def residual(even, odd):
    return (sat16(even[0] + odd[0]), sat16(even[1] + odd[1]))


def lag_terms(current, previous):
    a, b = current
    pa, pb = previous
    return (a * a + b * b, a * pa + b * pb, b * pa - a * pb)


def accumulate(residuals):
    """Sums word after a whole ensemble's residuals, as the lane writes it."""
    word = None
    for k in range(1, len(residuals)):
        power, real, imaginary = lag_terms(residuals[k], residuals[k - 1])
        if k == 1:
            a, b = residuals[0]
            word = round_sums(power + a * a + b * b, real, imaginary)
        else:
            old_power, old_real, old_imaginary = expand_sums(word)
            word = round_sums(old_power + power, old_real + real, old_imaginary + imaginary)
    return word


def exact_sums(residuals):
    power = sum(a * a + b * b for a, b in residuals)
    real = 0
    imaginary = 0
    for k in range(1, len(residuals)):
        _, re_term, im_term = lag_terms(residuals[k], residuals[k - 1])
        real += re_term
        imaginary += im_term
    return power, real, imaginary


# estimator

def cordic_vector(x, y):
    z = 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, 16384
    elif x < 0 and y < 0:
        x, y, z = -y, x, -16384
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return x, z


def estimate(word, pairs):
    exponent, r0, r1_re, r1_im = word
    if r1_re == 0 and r1_im == 0:
        magnitude = 0
        velocity = 0
    else:
        magnitude, angle = cordic_vector(r1_re, r1_im)
        velocity = wrap14((angle + 2) >> 2)
    if r0 == 0:
        decorrelation = 0
    else:
        q = min(magnitude * DECORRELATION_SCALE[pairs] // (r0 * 16), 16383)
        decorrelation = clamp(4096 - q, -8192, 8191)
    power = (exponent << 19) | r0
    return velocity, decorrelation, power


def estimator_word(bad, lane, depth, velocity, decorrelation, power):
    return ((int(bad) << 62) | (lane << 60) | (depth << 52)
            | ((velocity & 0x3FFF) << 38) | ((decorrelation & 0x3FFF) << 24) | power)


# perfusion

def pixel_power(total, decimation):
    shift = 11 + decimation.bit_length() - 1
    return min((total + (1 << (shift - 1))) >> shift, (1 << 23) - 1)


def fit(s0, u, frames):
    mean = s0 // frames
    numerator = 6 * ((frames + 1) * s0 - 2 * u)
    denominator = frames * (frames * frames - 1)
    slope = abs(numerator) // denominator
    if numerator < 0:
        slope = -slope
    return mean, clamp(slope, -(1 << 22), (1 << 22) - 1)


def perfusion_word(bad, lane, line, group, mean, slope):
    return ((1 << 63) | (int(bad) << 62) | (lane << 60) | (line << 54) | (group << 46)
            | ((mean & 0x7FFFFF) << 23) | (slope & 0x7FFFFF))


def pixel_address(line, lane, group, groups):
    return (lane & 1, ((lane >> 1) << 8) | ((line * groups + group) % 256))


# error against double precision

def double_precision_error(residual_sets):
    """Largest and rms error of velocity and decorrelation against double precision.

    Each entry of residual_sets is a list of residuals (a, b) of one
    (lane, depth). The reference uses the exact sums in floating point.
    Errors are in output LSB: pi/8192 rad for velocity, 2^-12 for
    decorrelation.
    """
    velocity_errors = []
    decorrelation_errors = []
    for residuals in residual_sets:
        pairs = len(residuals)
        velocity, decorrelation, _ = estimate(accumulate(residuals), pairs)
        power, real, imaginary = exact_sums(residuals)
        if power == 0:
            continue
        reference_velocity = math.atan2(imaginary, real) * 8192 / math.pi
        error = velocity - reference_velocity
        error -= 16384 * round(error / 16384)
        velocity_errors.append(error)
        reference = 4096 * (1 - math.hypot(real, imaginary) * pairs / (power * (pairs - 1)))
        decorrelation_errors.append(decorrelation - reference)

    def summary(errors):
        if not errors:
            return 0.0, 0.0
        return max(abs(e) for e in errors), math.sqrt(sum(e * e for e in errors) / len(errors))

    velocity_max, velocity_rms = summary(velocity_errors)
    decorrelation_max, decorrelation_rms = summary(decorrelation_errors)
    return {
        "count": len(velocity_errors),
        "velocity_max": velocity_max,
        "velocity_rms": velocity_rms,
        "decorrelation_max": decorrelation_max,
        "decorrelation_rms": decorrelation_rms,
    }


# port-level model

class Ensemble:
    def __init__(self, length, line):
        self.length = length
        self.pairs = length // 2
        self.line = line
        self.pulse = 0
        self.expected = 1
        self.bad = False
        self.reached_pulse3 = False


class Sweep:
    def __init__(self, start, words, line, bad):
        self.start = start
        self.words = words
        self.line = line
        self.bad = bad


class SinkSegment:
    def __init__(self, start, mode, probability, end, ops_at_start):
        self.start = start
        self.mode = mode
        self.probability = probability
        self.end = end
        self.timer_end = end
        self.ops_at_start = ops_at_start


class ConfigChange:
    def __init__(self, old, time, sequence, closable):
        self.old = old
        self.time = time
        self.sequence = sequence
        self.closable = closable


class Block:
    """Port-level model driven by the operations of a test case, in order.

    Time counts clk cycles of the stream. Operations that do not move the
    stream (APB accesses, polls, drains) take no model time; in the real
    run they only delay later stream words, which the checks allow for.
    """

    def __init__(self):
        self.time = 0
        self.ops = 0
        self.estimator_words = []
        self.perfusion_words = []
        self.assumptions = []
        self.segments = [SinkSegment(0, "ready", 1.0, None, 0)]
        self.pending = [[(0, 0)] * DEPTHS for _ in range(NUM_LANES)]
        self.previous = [[(0, 0)] * DEPTHS for _ in range(NUM_LANES)]
        self.sums = [[(0, 0, 0, 0)] * DEPTHS for _ in range(NUM_LANES)]
        self.pixels = {}
        self.after_stream_op = False
        self._reset_registers()
        self.config_change = {"enable": ConfigChange(0, -10**9, 0, False),
                              "length": ConfigChange(8, -10**9, 0, False)}
        self.command_window = -10**9
        self.clear_window = (-10**9, -10**9)
        self._reset_core()

    # reset state

    def _reset_registers(self):
        self.enable = 0
        self.fields = dict(RESET_VALUES)

    def _reset_core(self):
        self.ensemble = None
        self.last_word = (-10**9, "none")
        self.sweep = None
        self.held = False
        self.error_count = 0
        self.drop_count = (0, 0)
        self.overrun = False
        self.stream_error = False
        self.line_error = False
        self.perfusion = "idle"
        self.done = False
        self.frames_started = 0
        self.frame_known = True
        self.readout_words = None
        self.readout_state = None
        self.readout_fresh = False
        self.changed = {}

    def _touch(self, field, time):
        self.changed[field] = max(self.changed.get(field, -10**9), time)

    def _op(self):
        self.ops += 1
        if self.readout_fresh:
            raise Ambiguous("perfusion words may leave before the sink stalls")
        self._settle_finished(self.time)
        self._check_held()

    def _change(self, key, old, closable=True):
        self.config_change[key] = ConfigChange(old, self.time, self.ops, closable)

    # result sink

    def _segments_over(self, start, end):
        for index, segment in enumerate(self.segments):
            stop = self.segments[index + 1].start if index + 1 < len(self.segments) else None
            low = max(segment.start, start)
            high = end if stop is None else min(stop, end)
            if high > low:
                yield segment, low, high

    def _segment_at(self, t):
        current = self.segments[0]
        for segment in self.segments:
            if segment.start <= t:
                current = segment
        return current

    def _low_certain_until(self, segment):
        if segment.mode != "low":
            return -10**9
        later_ops = self.ops - segment.ops_at_start
        return min(segment.end, segment.timer_end - OP_ALLOWANCE * later_ops)

    def _reads_lower_bound(self, start, end):
        total = 0.0
        previous_mode = None
        for segment, low, high in self._segments_over(start, end):
            length = high - low
            if segment.mode == "ready":
                slack = RESUME if previous_mode in ("low", "random") else 0
                total += max(0, length - slack)
            elif segment.mode == "random":
                p = segment.probability
                total += max(0.0, p * length - 6 * math.sqrt(length * p * (1 - p)) - 1)
            previous_mode = segment.mode
        return int(total)

    def _low_throughout(self, start, end):
        for segment, low, high in self._segments_over(start, end):
            if segment.mode != "low" or self._low_certain_until(segment) < end:
                return False
        return True

    def _check_held(self):
        if not self.held and self.readout_state != "held":
            return
        segment = self._segment_at(self.time)
        if segment.mode != "low" or self.time >= self._low_certain_until(segment):
            raise Ambiguous("words held in the block may leave in unknown number")

    def sink(self, mode, probability=1.0, cycles=0):
        fresh = self.readout_fresh
        self.readout_fresh = False
        if fresh and mode != 2:
            raise Ambiguous("perfusion words may leave before the sink stalls")
        self._op()
        self.after_stream_op = True
        if self.held and mode != 2:
            raise Ambiguous("sink released while the block holds an unknown number of words")
        segments = [s for s in self.segments if s.start < self.time]
        if segments and segments[-1].mode == "low":
            segments[-1].end = min(segments[-1].end, self.time)
        if mode == 0:
            segments.append(SinkSegment(self.time, "ready", 1.0, None, self.ops))
        elif mode == 1:
            segments.append(SinkSegment(self.time, "random", probability, None, self.ops))
        else:
            segments.append(SinkSegment(self.time, "low", 0.0, self.time + cycles, self.ops))
            segments.append(SinkSegment(self.time + cycles, "ready", 1.0, None, self.ops))
        self.segments = segments
        if mode == 2 and self.readout_state == "running":
            if not fresh:
                raise Ambiguous("sink stalls during a running read-out")
            self.readout_state = "held"
            self.assumptions.append(
                "No perfusion word leaves the port between the last estimator word of the "
                "acquisition and the sink stall that follows the drain.")
        if mode != 2 and self.readout_state == "held":
            self._commit_readout(self.time)

    # stream

    def idle(self, cycles):
        self.after_stream_op = False
        self.time += cycles
        self._settle_finished(self.time)
        self._check_held()

    def word(self, idle, data, line, first, polarity, depth):
        if idle == 0 and self.after_stream_op:
            raise Ambiguous("a word right after a non-stream operation")
        self.after_stream_op = False
        if self.readout_fresh:
            raise Ambiguous("perfusion words may leave before the sink stalls")
        self.time += idle + 1
        t = self.time
        self._settle_finished(t)
        self._check_held()
        start = bool(first) and depth == 0 and polarity == 0
        previous_time, previous_kind = self.last_word

        # dropped word
        if previous_time == t - 1 and previous_kind != "dropped":
            if previous_kind != "processed" and (start or self.ensemble is not None):
                raise Ambiguous("a word right after an ignored word")
            if start:
                self.assumptions.append(
                    "A start word in the cycle after an accepted word is dropped like any other "
                    "word (rule 5), so it neither ends nor starts an ensemble.")
            if self.ensemble is not None:
                self.ensemble.bad = True
            self.last_word = (t, "dropped")
            return

        # ensemble start
        if start and self._core_enabled(t):
            if self.ensemble is not None:
                if self.ensemble.pulse == self.ensemble.length - 1:
                    self.assumptions.append(
                        "A marked start word that meets a last pulse cut short ends the old "
                        "ensemble and starts the new one (rule 1 before rule 6).")
                self._end_ensemble(t, cut=True)
            self.ensemble = Ensemble(self._core_length(t), line)
            self._take_sample(0, depth, data)
            self.last_word = (t, "processed")
            return

        ensemble = self.ensemble
        if ensemble is None:
            self.last_word = (t, "ignored")
            return

        # pulse advance
        if depth == 0:
            if ensemble.pulse == ensemble.length - 1:
                self._end_ensemble(t, cut=True)
                self.last_word = (t, "ended")
                return
            ensemble.pulse += 1
        pulse = ensemble.pulse

        # checks
        if depth != ensemble.expected or polarity != pulse % 2 or bool(first) != (pulse == 0):
            ensemble.bad = True
        ensemble.expected = (depth + 1) % DEPTHS
        if pulse >= 3 and not ensemble.reached_pulse3:
            ensemble.reached_pulse3 = True
            self._cut_sweep(t)
        self._take_sample(pulse, depth, data)
        self.last_word = (t, "processed")
        if pulse == ensemble.length - 1 and depth == DEPTHS - 1:
            self._end_ensemble(t, cut=False)

    def _core_enabled(self, t):
        change = self.config_change["enable"]
        if change.old != self.enable and t < change.time + CROSSING:
            raise Ambiguous("ensemble start while ENABLE crosses to the core")
        if self.ensemble is not None and not self.enable:
            raise Ambiguous("ensemble start cuts an ensemble while a disable waits")
        return bool(self.enable)

    def _core_length(self, t):
        change = self.config_change["length"]
        if change.old != self.fields["ENSEMBLE_LENGTH"] and t < change.time + CROSSING:
            raise Ambiguous("ensemble start while ENSEMBLE_LENGTH crosses to the core")
        return self.fields["ENSEMBLE_LENGTH"]

    def _take_sample(self, pulse, depth, data):
        pair = pulse // 2
        for lane, sample in enumerate(unpack_lanes(data)):
            if pulse % 2 == 0:
                self.pending[lane][depth] = sample
                continue
            current = residual(self.pending[lane][depth], sample)
            if pair >= 1:
                previous = self.previous[lane][depth]
                power, real, imaginary = lag_terms(current, previous)
                if pair == 1:
                    power += previous[0] * previous[0] + previous[1] * previous[1]
                else:
                    old_power, old_real, old_imaginary = expand_sums(self.sums[lane][depth])
                    power += old_power
                    real += old_real
                    imaginary += old_imaginary
                self.sums[lane][depth] = round_sums(power, real, imaginary)
            self.previous[lane][depth] = current

    def _count_error(self, t):
        start, end = self.clear_window
        if start <= t < end:
            raise Ambiguous("an ensemble error is counted while CLEAR crosses to the core")
        self.error_count = min(self.error_count + 1, 0xFFFF)
        self.stream_error = True
        self._touch("error_count", t)
        self._touch("stream_error", t)

    def _end_ensemble(self, t, cut):
        ensemble = self.ensemble
        self.ensemble = None
        if cut:
            ensemble.bad = True
        if not ensemble.reached_pulse3:
            if cut:
                self.assumptions.append("A short ensemble that was cut off counts once in ERROR_COUNT.")
            self._count_error(t)
            return
        if ensemble.bad:
            self._count_error(t)
        words = []
        for depth in range(DEPTHS):
            for lane in range(NUM_LANES):
                word = self.sums[lane][depth]
                velocity, decorrelation, power = estimate(word, ensemble.pairs)
                data = estimator_word(ensemble.bad, lane, depth, velocity, decorrelation, power)
                words.append((data, word[1] << word[0]))
        start = t + SWEEP_DELAY
        if start < self.command_window:
            raise Ambiguous("a sweep starts while ARM crosses to the core")
        if self.perfusion in ("wait", "acquire") and start < self.command_window + PIXEL_CLEAR:
            raise Ambiguous("a sweep starts while the pixel memories may still be cleared after ARM")
        assert self.sweep is None
        self.sweep = Sweep(start, words, ensemble.line, ensemble.bad)

    # sweep outcome

    def _settle_finished(self, t):
        sweep = self.sweep
        if sweep is not None and self._reads_lower_bound(sweep.start, t - PIPELINE) >= SWEEP_WORDS:
            self._complete_sweep(t)

    def _completion_bound(self, sweep):
        end = sweep.start + SWEEP_WORDS
        while self._reads_lower_bound(sweep.start, end) < SWEEP_WORDS:
            end += 64
            if end > sweep.start + 10**6:
                raise Ambiguous("sweep never completes")
        return end + PIPELINE

    def _complete_sweep(self, t):
        sweep = self.sweep
        event_time = min(t, self._completion_bound(sweep))
        self.sweep = None
        for data, _ in sweep.words:
            if sweep.bad:
                self.estimator_words.append((data & ESTIMATOR_HEADER, True))
            else:
                self.estimator_words.append((data, False))
        self._perfusion_take(sweep, SWEEP_WORDS, event_time)

    def _drop(self, t, low, high):
        start, end = self.clear_window
        if start <= t < end:
            raise Ambiguous("a drop is counted while CLEAR crosses to the core")
        self.drop_count = (min(self.drop_count[0] + low, 0xFFFF), min(self.drop_count[1] + high, 0xFFFF))
        self.overrun = True
        self._touch("drop_count", t)
        self._touch("overrun", t)

    def _cut_sweep(self, t):
        sweep = self.sweep
        if sweep is None:
            return
        if self._reads_lower_bound(sweep.start, t - DEADLINE_MARGIN) >= SWEEP_WORDS:
            self._complete_sweep(t)
            return
        if not self._low_throughout(sweep.start, t):
            raise Ambiguous("a sweep is cut off after an unknown number of reads")
        self.sweep = None
        if self.held:
            self.assumptions.append(
                "A sweep that starts while the block is full and the sink has stayed low since "
                "makes no read, so all 1024 of its words are dropped at the cut.")
            self._drop(t, SWEEP_WORDS, SWEEP_WORDS)
            return
        if self.perfusion in ("wait", "acquire"):
            raise Ambiguous("perfusion sees an unknown part of a stalled sweep")
        self.assumptions.append(
            f"A sweep that starts into a stalled sink reads at least 1 and at most "
            f"{BLOCK_CAPACITY} words before the block is full.")
        self._drop(t, SWEEP_WORDS - BLOCK_CAPACITY, SWEEP_WORDS - 1)
        self.held = True

    # perfusion

    def _perfusion_take(self, sweep, count, event_time):
        if self.perfusion not in ("wait", "acquire") or count == 0:
            return
        line = sweep.line
        lines = self.lines_per_frame
        for field in ("armed", "readout", "frame", "line_error"):
            self._touch(field, event_time)
        if self.perfusion == "wait":
            if line != 0:
                self.assumptions.append(
                    "An ensemble with a line other than 0 seen while waiting for line 0 after ARM "
                    "is ignored and sets no LINE_ERROR.")
                return
            self.perfusion = "acquire"
            self.frame = 0
            self.frames_started = 1
            self.previous_line = 0
        else:
            if line != (self.previous_line + 1) % lines or line >= lines:
                self.line_error = True
                self.acquisition_bad = True
                self.assumptions.append(
                    "The bad bit of perfusion words is one flag per acquisition: a line error "
                    "anywhere in the acquisition marks every word of its read-out.")
            self.previous_line = line
            if line == 0:
                self.frame += 1
                if self.frame == self.frame_count:
                    self._start_readout()
                    return
                self.frames_started += 1
            if line >= lines:
                return
        if sweep.bad:
            self.acquisition_bad = True
        totals = [0] * NUM_LANES
        for index in range(count):
            depth, lane = divmod(index, NUM_LANES)
            totals[lane] += sweep.words[index][1]
            if depth % self.decimation == self.decimation - 1:
                power = pixel_power(totals[lane], self.decimation)
                self._update_pixel(line, lane, depth // self.decimation, power, sweep.bad)
                totals[lane] = 0
        if line == lines - 1 and self.frame == self.frame_count - 1 and count == SWEEP_WORDS:
            self._start_readout()

    def _update_pixel(self, line, lane, group, power, unknown):
        address = pixel_address(line, lane, group, DEPTHS // self.decimation)
        if self.frame == 0:
            value = (power, power)
        else:
            old = self.pixels.get(address, (0, 0))
            value = None if old is None else (old[0] + power, old[1] + old[0] + power)
        if unknown:
            value = None
        if value is not None and (value[0] >= 1 << 29 or value[1] >= 1 << 35):
            raise Ambiguous("pixel word overflows")
        self.pixels[address] = value

    def _start_readout(self):
        self.perfusion = "readout"
        self.frame_known = False
        groups = DEPTHS // self.decimation
        words = []
        for line in range(self.lines_per_frame):
            for group in range(groups):
                for lane in range(NUM_LANES):
                    address = pixel_address(line, lane, group, groups)
                    pixel = self.pixels.get(address, (0, 0))
                    if pixel is None:
                        data = perfusion_word(self.acquisition_bad, lane, line, group, 0, 0)
                        words.append((data & PERFUSION_HEADER, True))
                        continue
                    mean, slope = fit(pixel[0], pixel[1], self.frame_count)
                    assert mean < 1 << 23
                    words.append((perfusion_word(self.acquisition_bad, lane, line, group, mean, slope), False))
        self.readout_words = words
        self.readout_state = "running"

    def _commit_readout(self, t):
        self.perfusion_words.extend(self.readout_words)
        self.readout_words = None
        self.readout_state = None
        self.perfusion = "idle"
        self.done = True
        for field in ("armed", "readout", "done"):
            self._touch(field, t)

    def _arm(self):
        if self.sweep is not None:
            raise Ambiguous("ARM while a sweep is running")
        if self.readout_state == "running":
            raise Ambiguous("ARM during a read-out whose words are leaving")
        if self.readout_state == "held":
            self.readout_words = None
            self.readout_state = None
        self.perfusion = "wait"
        self.done = False
        self.decimation = self.fields["DECIMATION"]
        self.lines_per_frame = self.fields["LINES_PER_FRAME"]
        self.frame_count = self.fields["FRAME_COUNT"]
        self.frames_started = 0
        self.frame_known = True
        self.acquisition_bad = False
        # ARM zeroes every pixel
        self.pixels = {}
        self.command_window = self.time + CROSSING
        for field in ("armed", "readout", "done", "frame", "pending"):
            self._touch(field, self.time + CROSSING)

    def _clear(self):
        self.error_count = 0
        self.drop_count = (0, 0)
        self.overrun = False
        self.stream_error = False
        self.line_error = False
        self.clear_window = (self.time, self.time + CROSSING)
        for field in ("error_count", "drop_count", "overrun", "stream_error", "line_error", "pending"):
            self._touch(field, self.time + CROSSING)

    # operations without stream time

    def drain(self, include_readout=True):
        self._op()
        self.after_stream_op = True
        if self.sweep is not None:
            if self._segment_at(self.time).mode == "low" or self.held:
                raise Ambiguous("drain while the sink is stalled")
            bound = self._completion_bound(self.sweep)
            self.time = max(self.time, bound)
            self._complete_sweep(bound)
        if self.readout_state == "running":
            if include_readout:
                self._commit_readout(self.time)
            else:
                self.readout_fresh = True
        return len(self.estimator_words), len(self.perfusion_words)

    def end(self):
        if self.held or self.readout_state == "held":
            raise Ambiguous("words remain held in the block at the end")
        return self.drain()

    def core_reset(self, cycles):
        self._op()
        self.after_stream_op = True
        if self.sweep is not None:
            if not self._low_throughout(self.sweep.start, self.time):
                raise Ambiguous("core reset while a sweep may be emitting")
            self.sweep = None
        if self.readout_state == "running":
            raise Ambiguous("core reset during a read-out whose words are leaving")
        self.time += cycles
        self.assumptions.append(
            "A core reset clears the sticky STATUS bits and DONE with the counters, "
            "as the reset value of STATUS is 0.")
        self._reset_core()
        self._change("enable", 0, closable=False)
        self._change("length", None, closable=False)
        for field in ("enabled", "armed", "readout", "done", "overrun", "stream_error",
                      "line_error", "frame", "error_count", "drop_count", "pending"):
            self._touch(field, self.time)

    def apb_reset(self, cycles):
        self._op()
        self.after_stream_op = True
        if self.enable:
            self._change("enable", self.enable, closable=False)
        if self.fields["ENSEMBLE_LENGTH"] != RESET_VALUES["ENSEMBLE_LENGTH"]:
            self._change("length", self.fields["ENSEMBLE_LENGTH"], closable=False)
        self._reset_registers()
        self._touch("enabled", self.time + CROSSING)

    def apb_write(self, address, value):
        self._op()
        self.after_stream_op = True
        name = REGISTERS.get(address & 0xFFC)
        if name is None:
            return 1
        if name in READ_ONLY:
            return 0
        if name == "CONTROL":
            if value & ~0x7:
                raise Ambiguous("CONTROL write with undefined bits")
            enable = value & ENABLE
            if enable != self.enable:
                self._change("enable", self.enable)
                self._touch("enabled", self.time + CROSSING)
            self.enable = enable
            if value & ARM:
                self._arm()
            if value & CLEAR:
                self._clear()
            return 0
        if value >> FIELD_WIDTH[name]:
            raise Ambiguous("field write with bits above the field")
        if not legal_value(name, value):
            return 1
        if name == "ENSEMBLE_LENGTH" and value != self.fields[name]:
            self._change("length", self.fields[name])
        self.fields[name] = value
        return 0

    def _status(self):
        value = 0
        volatile = 0
        if self.ensemble is not None or self.enable:
            value |= ENABLED
        perfusion_moving = (self.sweep is not None and self.perfusion in ("wait", "acquire")) \
            or self.readout_state == "running"
        if self.perfusion in ("wait", "acquire"):
            value |= ARMED
        # FRAME after an acquisition has ended is left open by the specification
        if self.frame_known:
            value |= min(self.frames_started, 63) << FRAME_SHIFT
        else:
            volatile |= FRAME_MASK
        if self.perfusion == "readout":
            value |= READOUT
        if self.done:
            value |= DONE
        if self.overrun:
            value |= OVERRUN
        if self.stream_error:
            value |= STREAM_ERROR
        if self.line_error:
            value |= LINE_ERROR
        bits = {"enabled": ENABLED, "armed": ARMED, "readout": READOUT, "done": DONE,
                "overrun": OVERRUN, "stream_error": STREAM_ERROR, "line_error": LINE_ERROR,
                "pending": PENDING, "frame": FRAME_MASK}
        for field, mask in bits.items():
            if self.changed.get(field, -10**9) > self.time - CROSSING:
                volatile |= mask
        change = self.config_change["enable"]
        if self.ensemble is None and change.old != self.enable and self.time < change.time + 2 * CROSSING:
            volatile |= ENABLED
        if perfusion_moving:
            volatile |= ARMED | READOUT | DONE | LINE_ERROR | FRAME_MASK
        return value, volatile

    def apb_read(self, address):
        """Returns (value, deterministic mask, pslverr)."""
        self._op()
        self.after_stream_op = True
        name = REGISTERS.get(address & 0xFFC)
        full = 0xFFFFFFFF
        if name is None:
            return 0, full, 1
        if name == "ID":
            return ID_VALUE, full, 0
        if name == "CONTROL":
            return self.enable, full, 0
        if name in FIELD_WIDTH:
            return self.fields[name], full, 0
        if name == "STATUS":
            value, volatile = self._status()
            return value, full & ~volatile, 0
        if name == "ERROR_COUNT":
            stable = self.changed.get("error_count", -10**9) <= self.time - CROSSING
            return self.error_count, full if stable else 0, 0
        low, high = self.drop_count
        stable = self.changed.get("drop_count", -10**9) <= self.time - CROSSING
        mask = full & ~((1 << (low ^ high).bit_length()) - 1)
        return low & mask, mask if stable else 0, 0

    def apb_poll(self, address, mask, value):
        """A poll waits until the condition holds; check that it will."""
        self._op()
        self.after_stream_op = True
        name = REGISTERS[address & 0xFFC]
        if name == "STATUS":
            current, _ = self._status()
        elif name == "CONTROL":
            current = self.enable
        else:
            raise Ambiguous("poll of a register other than STATUS or CONTROL")
        if current & mask != value:
            raise Ambiguous("poll condition never holds in the settled state")
        if name == "STATUS" and mask & PENDING and not value & PENDING:
            self.command_window = min(self.command_window, self.time)
            self.clear_window = (self.clear_window[0], min(self.clear_window[1], self.time))
        # the snapshot that brought ENABLE also brought every earlier write
        enable = self.config_change["enable"]
        if name == "STATUS" and mask & ENABLED and enable.closable and enable.old != self.enable:
            length = self.config_change["length"]
            if length.closable and length.sequence < enable.sequence:
                length.time = -10**9
            enable.time = -10**9
