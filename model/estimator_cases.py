#!/usr/bin/env python3
# ============================================================================
# estimator_cases.py : writes the estimator cases from the reference model
# ============================================================================

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import estimator_model as model

AMPLITUDE = 48
UNCONTENDED_BOUND = 62
CONTENDED_BOUND = 72


# ----------------------------------------------------------------------------
# Reader signals
# ----------------------------------------------------------------------------

def pack(samples):
    words = []
    for w in range(64):
        word = 0
        for i in range(4):
            word |= (samples[4 * w + i] & 0x7F) << (7 * i)
        words.append(word)
    return words


def clip(value):
    return max(-64, min(63, value))


def preamble(delay, phase, rng=None, noise=0.0, amplitude=AMPLITUDE):
    """PR1 2T preamble seen by a reader that lags by delay samples.

    The band-limited 2T pattern is a sinusoid with a period of four
    samples, which gives 0, +2, 0, -2 times the level at the bit instants.
    """
    samples = []
    for n in range(256):
        value = amplitude * math.sin(math.pi * (n + phase - delay) / 2)
        if noise:
            value += rng.gauss(0.0, noise)
        samples.append(clip(int(math.floor(value + 0.5))))
    return pack(samples)


def constant(level):
    return pack([level] * 256)


def noise_only(rng, sigma):
    return pack([clip(int(round(rng.gauss(0.0, sigma)))) for _ in range(256)])


def periodic(pattern):
    return pack([pattern[n % 4] for n in range(256)])


def half_round_patterns(rng, sign):
    """Period-4 patterns whose fit quotient 16 |N| / D is k + 1/2."""
    while True:
        first = [rng.randint(-63, 63) for _ in range(4)]
        second = [rng.randint(-63, 63) for _ in range(4)]
        words = (periodic(first), periodic(second))
        sums = model.correlate(words[0], words[1], 0)
        points = model.peak_points(sums, 0)
        winner, centre, fraction, guard = model.fit(points, 0)
        lower = points[(winner - 1) % 4]
        upper = points[(winner + 1) % 4]
        numerator = upper - lower
        divisor = 2 * centre - lower - upper
        if guard or numerator * sign <= 0:
            continue
        if (32 * abs(numerator) + divisor) % (2 * divisor) == 0:
            return first, second


def random_words(rng):
    return [rng.getrandbits(28) for _ in range(64)]


def ordered_by(top, below, bit):
    """True when bit alone orders top above below.

    The two agree above the bit and in the bit under it, and the bits
    further down compare the other way, so a carry would have to cross
    the pair of bits.
    """
    lower = (1 << (bit - 1)) - 1
    return (top >> (bit + 1) == below >> (bit + 1)
            and (top >> bit) & 1 == 1 and (below >> bit) & 1 == 0
            and (top >> (bit - 1)) & 1 == (below >> (bit - 1)) & 1
            and below & lower >= top & lower)


def points_of(first, second, d):
    window = slice(model.WINDOW_START, model.WINDOW_START + model.WINDOW_LENGTH)
    sums = {lag: int(np.dot(first[window], np.roll(second, -lag)[window])) for lag in range(d - 2, d + 3)}
    return model.peak_points(sums, d)


def near_tie(rng, d, high, low, bit):
    """Signals of -1, 0 and +1 whose peak, point high, is ordered above the
    next point, low, by the given bit alone."""
    while True:
        first = np.array(rng.choices((-1, 0, 1), k=256))
        second = np.array(rng.choices((-1, 0, 1), k=256))
        points = points_of(first, second, d)
        others = [points[p] for p in range(4) if p not in (high, low)]
        if (points[high] >= 0 and ordered_by(points[high], points[low], bit)
                and all(points[low] > other for other in others)):
            return pack([int(value) for value in first]), pack([int(value) for value in second])


def small_words(rng, amplitude):
    return pack([rng.randint(-amplitude, amplitude) for _ in range(256)])


def straddle_patterns(rng, d, high, low):
    """Period-4 patterns whose peak, point high, lies above 2^19 and the
    next point, low, below it, ordered by bit 19 alone."""
    lag = (d + 2, d - 1, d, d + 1)
    while True:
        first = [max(-64, min(63, rng.choice((1, -1)) * rng.randint(40, 64))) for _ in range(4)]
        second = [max(-64, min(63, rng.choice((1, -1)) * rng.randint(40, 64))) for _ in range(4)]
        points = [40 * sum(first[i] * second[(i + lag[p]) % 4] for i in range(4)) for p in range(4)]
        others = [points[p] for p in range(4) if p not in (high, low)]
        if (0 <= points[high] < 1 << 20 and ordered_by(points[high], points[low], 19)
                and all(points[low] > other for other in others)):
            return first, second


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    """Steps the model and records timed inputs and expected outputs."""

    def __init__(self, name, description, bound=UNCONTENDED_BOUND):
        self.name = name
        self.description = description
        self.model = model.Estimator()
        self.inputs = model.Inputs()
        self.inputs.reset_n = 0
        self.cycle = 0
        self.lines = []
        self.runs = [None] * 4
        self.previous = None
        self.busy = [0, 0]
        self.loads = 0
        self.bound = bound
        self.line("bound %d" % bound)

    def line(self, text, cycle=None):
        when = self.cycle if cycle is None else cycle
        self.lines.append((when, len(self.lines), "%d %s" % (when, text)))

    # Stimulus for the current cycle
    def reset(self, level):
        self.inputs.reset_n = level

    def nominal(self, head, value):
        self.inputs.nominal[head] = value & 0x3F

    def floor(self, value):
        self.inputs.floor = value & 0xFFFF

    def delay(self, lane, value):
        if not 0 <= value <= model.DELAY_MAX:
            raise ValueError("%s: delay %d outside 0 to %d" % (self.name, value, model.DELAY_MAX))
        self.inputs.delay[lane] = value

    def buffer(self, lane, words):
        self.model.buffers[lane] = list(words)
        for w, word in enumerate(words):
            self.line("mem %d %d %07x" % (lane, w, word))

    def start(self, head):
        self.inputs.start[head] = 1

    def abort(self, head):
        self.inputs.abort[head] = 1

    def step(self, count=1):
        for _ in range(count):
            self.record_inputs()
            out = self.model.step(self.cycle, self.inputs)
            self.cycle += 1
            self.record_outputs(out)
            fresh = model.Inputs()
            fresh.reset_n = self.inputs.reset_n
            fresh.nominal = list(self.inputs.nominal)
            fresh.floor = self.inputs.floor
            fresh.delay = list(self.inputs.delay)
            self.inputs = fresh

    def record_inputs(self):
        now = self.inputs
        before = self.previous
        if before is None or before.reset_n != now.reset_n:
            self.line("reset %d" % now.reset_n)
        for a in range(2):
            if before is None or before.nominal[a] != now.nominal[a]:
                self.line("nominal %d %02x" % (a, now.nominal[a]))
        if before is None or before.floor != now.floor:
            self.line("floor %04x" % now.floor)
        for lane in range(4):
            if before is None or before.delay[lane] != now.delay[lane]:
                self.line("delay %d %03x" % (lane, now.delay[lane]))
        for a in range(2):
            if now.start[a]:
                self.line("start %d" % a)
            if now.abort[a]:
                self.line("abort %d" % a)
        self.previous = now

    def record_outputs(self, out):
        # Reads as runs of consecutive words, written at their first cycle
        for lane in range(4):
            run = self.runs[lane]
            if out.cap_read[lane]:
                if run and run[1] + run[2] == out.cap_addr[lane]:
                    run[2] += 1
                    continue
                self.close_run(lane)
                self.runs[lane] = [self.cycle, out.cap_addr[lane], 1]
            else:
                self.close_run(lane)
        for a in range(2):
            if out.busy[a] != self.busy[a]:
                self.line("expect_busy %d %d" % (a, out.busy[a]))
                self.busy[a] = out.busy[a]
            if out.log_valid[a]:
                self.line("expect_log %d %08x" % (a, out.log_data))
            if out.loaded[a]:
                self.loads += 1
                self.line("expect_load %d %03x %03x"
                          % (a, out.set_delta[2 * a], out.set_delta[2 * a + 1]))

    def close_run(self, lane):
        run = self.runs[lane]
        if run:
            self.line("expect_reads %d %d %02x" % (lane, run[2], run[1]), run[0])
        self.runs[lane] = None

    def idle(self, head):
        return not (self.model.running[head] or self.model.abort_pending[head]
                    or self.model.start_registered[head])

    def wait_idle(self, heads=(0, 1), limit=400):
        for _ in range(limit):
            if all(self.idle(a) for a in heads):
                return
            self.step()
        raise RuntimeError("%s: head stays busy" % self.name)

    def open(self):
        self.reset(0)
        self.floor(256)
        for lane in range(4):
            self.delay(lane, 512)
        self.step(4)
        self.reset(1)
        self.step(2)

    def text(self):
        for lane in range(4):
            self.close_run(lane)
        self.line("end")
        banner = [
            "# " + "=" * 76,
            "# %s.txt : %s, from model/estimator_cases.py" % (self.name, self.description),
            "# " + "=" * 76,
        ]
        body = [text for _, _, text in sorted(self.lines)]
        return "\n".join(banner + body) + "\n"


def head_estimate(case, head, first, second, nominal, floor=None,
                  delays=None, gap=2):
    """Loads a head's buffers and settings, then starts its estimate."""
    case.buffer(2 * head, first)
    case.buffer(2 * head + 1, second)
    case.nominal(head, nominal)
    if floor is not None:
        case.floor(floor)
    if delays is not None:
        case.delay(2 * head, delays[0])
        case.delay(2 * head + 1, delays[1])
    case.step(gap)
    case.start(head)
    case.step()


def run_alone(case, head, first, second, nominal, **options):
    head_estimate(case, head, first, second, nominal, **options)
    case.wait_idle()
    case.step(3)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def offsets_case(rng):
    case = Case("offsets", "offsets around the nominal")
    case.open()
    runs = [
        (0, 1.75), (0, -1.9), (0, 2.0), (0, -2.0), (0, 0.0),
        (-29, -29 + 1.75), (-29, -29 - 1.9), (-29, -29 + 2.0), (-29, -30.6),
        (1, 1 + 1.75), (1, 1 - 1.9), (1, 3.0), (1, 0.4),
        (10, 11.25), (10, 10 - 1.9), (10, 12.0),
        (-17, -17 + 1.75), (-17, -18.3), (-17, -15.0),
        (29, 29 + 1.75), (29, 29 - 1.9), (29, 31.0), (29, 29.6),
    ]
    head = 0
    for d, offset in runs:
        phase = rng.uniform(0.0, 4.0)
        first = preamble(0.0, phase)
        second = preamble(offset, phase)
        run_alone(case, head, first, second, d, delays=(512, 512))
        head ^= 1
    # Noisy repeats of the review cases on the other head
    for d, offset in runs[:3]:
        phase = rng.uniform(0.0, 4.0)
        first = preamble(0.0, phase, rng, 3.0)
        second = preamble(offset, phase, rng, 3.0)
        run_alone(case, head, first, second, d, delays=(300, 700))
        head ^= 1
    return case


def guard_case(rng):
    case = Case("guard", "guard, floor, ties, rounding")
    case.open()
    phase = 1.3
    first = preamble(0.0, phase)

    # Constant second reader, then noise alone at two floors
    run_alone(case, 0, first, constant(20), 0, floor=0)
    run_alone(case, 1, first, constant(-7), 5, floor=256)
    run_alone(case, 0, first, noise_only(rng, 10.0), 3, floor=256)
    run_alone(case, 1, noise_only(rng, 20.0), noise_only(rng, 20.0), -4, floor=0)
    run_alone(case, 0, noise_only(rng, 25.0), noise_only(rng, 25.0), 12, floor=0)

    # Exact ties between two points, lower index wins
    tie_first = preamble(0.0, 0.5)
    for d, offset in ((0, -0.5), (7, 6.5), (-3, -4.5), (20, 21.5), (-29, -30.5)):
        run_alone(case, d & 1, tie_first, preamble(offset, 0.5), d, floor=256)

    # A peak just below and exactly at the floor
    weak_first = preamble(0.0, 2.2, amplitude=12)
    weak_second = preamble(0.7, 2.2, amplitude=12)
    peak = model.estimate(weak_first, weak_second, 0, 0, 0, 0)["peak"]
    run_alone(case, 0, weak_first, weak_second, 0, floor=(peak >> 6) + 1)
    run_alone(case, 1, weak_first, weak_second, 0, floor=peak >> 6)
    # Quotients that fall exactly on a half, rounded away from zero
    for sign in (1, -1):
        first_pattern, second_pattern = half_round_patterns(rng, sign)
        run_alone(case, 0, periodic(first_pattern), periodic(second_pattern),
                  0, floor=0)

    # A negative peak is flagged at any floor
    below = pack([rng.randint(-30, -10) for _ in range(256)])
    run_alone(case, 0, constant(20), below, 0, floor=0)
    case.floor(256)
    case.step()
    return case


def settings_case(rng):
    case = Case("settings", "leading lane and excess")
    case.open()
    phase = 0.8

    def pair(offset):
        return preamble(0.0, phase), preamble(offset, phase)

    runs = [
        # nominal, true offset, delay first, delay second
        (5, 5.3, 100, 100),
        (-5, -5.3, 100, 100),
        (5, 4.6, 800, 20),
        (-20, -19.2, 0, 1023),
        (20, 20.4, 900, 900),
        (-20, -20.4, 950, 1000),
        (29, 30.2, 1023, 1023),
        (-29, -30.4, 0, 0),
        (0, 0.0, 1023, 0),
    ]
    head = 0
    for d, offset, delay_first, delay_second in runs:
        first, second = pair(offset)
        run_alone(case, head, first, second, d, delays=(delay_first, delay_second))
        head ^= 1

    # NOMINAL beyond the range saturates to -29 and 29
    for raw, offset in ((-32, -29.4), (-30, -30.9), (30, 28.6), (31, 30.3)):
        first, second = pair(offset)
        run_alone(case, head, first, second, raw, delays=(400, 400))
        head ^= 1
    return case


def contention_case(rng):
    case = Case("contention", "fit unit contention",
                bound=CONTENDED_BOUND)
    case.open()
    for _ in range(3):
        for head in range(2):
            phase = rng.uniform(0, 4)
            d = rng.randint(-29, 29)
            offset = d + rng.uniform(-2, 2)
            case.buffer(2 * head, preamble(0.0, phase, rng, 2.0))
            case.buffer(2 * head + 1, preamble(offset, phase, rng, 2.0))
            case.nominal(head, d)
        case.step(2)
        case.start(0)
        case.start(1)
        case.step()
        case.wait_idle()
        case.step(3)

    # Head 1 one cycle ahead takes the unit first
    for lead in (1, 0):
        for head in range(2):
            phase = rng.uniform(0, 4)
            case.buffer(2 * head, preamble(0.0, phase))
            case.buffer(2 * head + 1, preamble(-3.4 + 5 * head, phase))
            case.nominal(head, -3 + 5 * head)
        case.step(2)
        case.start(lead)
        case.step()
        case.start(1 - lead)
        case.step()
        case.wait_idle()
        case.step(3)

    # Starts six and seven cycles apart, at the edge of the unit's interval
    for spacing in (5, 6, 7):
        for head in range(2):
            phase = rng.uniform(0, 4)
            case.buffer(2 * head, preamble(0.0, phase))
            case.buffer(2 * head + 1, preamble(1.2 + head, phase))
            case.nominal(head, 1 + head)
        case.step(2)
        case.start(0)
        case.step(spacing)
        case.start(1)
        case.step()
        case.wait_idle()
        case.step(3)
    return case


def abort_case(rng):
    case = Case("abort", "aborts and busy starts",
                bound=CONTENDED_BOUND)
    case.open()
    phase = 2.6

    def load(head, offset, d):
        case.buffer(2 * head, preamble(0.0, phase))
        case.buffer(2 * head + 1, preamble(offset, phase))
        case.nominal(head, d)

    # Abort at points through the estimate of one head
    for head in range(2):
        for when in (0, 1, 2, 20, 47, 48, 49, 50, 55, 58, 59, 60):
            load(head, 3.3, 3)
            case.step(2)
            case.start(head)
            if when == 0:
                case.abort(head)
            case.step()
            if when:
                case.step(when - 1)
                case.abort(head)
                case.step()
            case.wait_idle()
            case.step(3)

    # Abort the head holding the fit unit while the other waits
    for victim, when in ((0, 48), (0, 49), (1, 49), (0, 50), (0, 53), (1, 56), (1, 60), (0, 62)):
        load(0, -7.7, -8)
        load(1, 14.1, 14)
        case.step(2)
        case.start(0)
        case.start(1)
        case.step()
        case.step(when - 1)
        case.abort(victim)
        case.step()
        case.wait_idle()
        case.step(3)

    # Abort of one head while the other completes
    load(0, 5.6, 5)
    load(1, -1.1, -1)
    case.step(2)
    case.start(0)
    case.step(20)
    case.start(1)
    case.step(39)
    case.abort(1)
    case.step()
    case.wait_idle()
    case.step(3)

    # Both heads at once, and in consecutive cycles
    for spacing in (0, 1):
        load(0, 2.2, 2)
        load(1, 2.2, 2)
        case.step(2)
        case.start(0)
        case.start(1)
        case.step(30)
        case.abort(0)
        if spacing:
            case.step(spacing)
        case.abort(1)
        case.step()
        case.wait_idle()
        case.step(3)

    # est_start while busy is ignored, a new one is taken after the abort
    load(1, -12.5, -12)
    case.step(2)
    case.start(1)
    case.step(10)
    case.start(1)
    case.step(10)
    case.abort(1)
    case.step()
    case.start(1)
    case.step()
    case.step()
    case.start(1)
    case.step()
    case.wait_idle()
    case.step(3)

    # Abort when idle does nothing
    case.abort(0)
    case.abort(1)
    case.step(5)
    return case


def reset_case(rng):
    case = Case("reset", "reset in mid-estimate")
    case.open()
    phase = 3.1
    for when in (5, 49, 52, 58, 59, 60):
        case.buffer(0, preamble(0.0, phase))
        case.buffer(1, preamble(-6.6, phase))
        case.buffer(2, preamble(0.0, phase))
        case.buffer(3, preamble(4.4, phase))
        case.nominal(0, -7)
        case.nominal(1, 4)
        case.step(2)
        case.start(0)
        case.start(1)
        case.step(when)
        case.reset(0)
        case.step(3)
        case.reset(1)
        case.start(0)
        case.step()
        case.wait_idle()
        case.step(3)

    # est_start held during reset is ignored
    case.reset(0)
    case.start(1)
    case.step()
    case.reset(1)
    case.step(3)
    return case


def random_case(rng):
    case = Case("random", "random estimates",
                bound=CONTENDED_BOUND)
    case.open()
    for _ in range(60):
        head = rng.randint(0, 1)
        case.wait_idle((head,))
        d = rng.randint(-32, 31)
        centre = model.nominal_offset(d)
        offset = centre + rng.uniform(-2.2, 2.2)
        phase = rng.uniform(0.0, 4.0)
        sigma = rng.choice((0.0, 1.0, 4.0, 12.0))
        amplitude = rng.choice((20, 40, 48, 60))
        first = preamble(0.0, phase, rng, sigma, amplitude)
        second = preamble(offset, phase, rng, sigma, amplitude)
        if rng.random() < 0.05:
            second = random_words(rng)
        delays = (rng.randint(0, 1023), rng.randint(0, 1023))
        case.floor(rng.choice((0, 64, 256, 1024)))
        head_estimate(case, head, first, second, d, delays=delays,
                      gap=rng.randint(1, 4))
        if rng.random() < 0.1:
            case.step(rng.randint(0, 64))
            case.abort(head)
        case.step(rng.randint(0, 40))
    case.wait_idle()
    case.step(3)
    return case


def small_case(rng):
    case = Case("small", "small signals and near ties",
                bound=CONTENDED_BOUND)
    case.open()
    case.floor(0)

    # Near ties between every ordered pair of points
    for head in range(2):
        for high in range(4):
            for low in range(4):
                for bit in (2, 4):
                    if high != low:
                        d = rng.randint(-29, 29)
                        first, second = near_tie(rng, d, high, low, bit)
                        run_alone(case, head, first, second, d, delays=(300, 700))

    # Random small signals, the heads overlapping
    for count in range(40):
        head = count % 2
        case.wait_idle((head,))
        amplitude = rng.choice((1, 2, 3))
        delays = (rng.randint(0, 1023), rng.randint(0, 1023))
        head_estimate(case, head, small_words(rng, amplitude), small_words(rng, amplitude),
                      rng.randint(-29, 29), delays=delays, gap=rng.randint(1, 4))
        case.step(rng.randint(0, 40))
    case.wait_idle()
    case.step(3)
    return case


def large_case(rng):
    case = Case("large", "peaks either side of 2^19")
    case.open()
    case.floor(0)
    for head in range(2):
        for high in range(1, 4):
            for low in range(high):
                d = rng.randint(-29, 29)
                first, second = straddle_patterns(rng, d, high, low)
                run_alone(case, head, periodic(first), periodic(second), d, delays=(512, 512))
    return case


CASES = [offsets_case, guard_case, settings_case, contention_case,
         abort_case, reset_case, random_case, small_case, large_case]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/estimator")
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for make in CASES:
        rng = random.Random("%d-%s" % (args.seed, make.__name__))
        case = make(rng)
        path = os.path.join(args.out, case.name + ".txt")
        with open(path, "w") as handle:
            handle.write(case.text())
        print("%-12s %6d cycles %3d loads" % (case.name, case.cycle, case.loads))


if __name__ == "__main__":
    main()
