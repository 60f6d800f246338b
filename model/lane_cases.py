#!/usr/bin/env python3
# ============================================================================
# lane_cases.py : writes the lane unit testbench vectors
# ============================================================================

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from lane_model import INPUT_FIELDS, OUTPUT_FIELDS, TAPS, LaneModel  # noqa: E402
from lane_signal import LEVEL, SPAN, bits_2t, pr1_targets, sector, sectors  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases", "lane")

DEFAULTS = {
    "core_rst_n": 1, "adc_sample": 0, "seq_capture": 0, "seq_acquire": 0,
    "cap_read": 0, "cap_addr": 0, "set_load": 0, "set_delta": 0,
    "cfg_select": 0, "cfg_write": 0, "cfg_read": 0, "cfg_index": 0, "cfg_wdata": 0,
    "cfg_gain_p": 3, "cfg_gain_i": 8, "cfg_slice": 96, "cfg_rate": 0,
    "cfg_lock": 24,
}


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def sweep(samples, first, last, delay, noise, seed):
    """2T preamble whose cell period moves linearly from first to last."""
    periods = first + (last - first) * np.arange(samples) / samples
    return drifting(periods, delay, noise, seed)


def glide(samples, knots, delay, noise, seed):
    """2T preamble whose cell period runs straight between (sample, period) knots."""
    where, values = zip(*knots)
    return drifting(np.interp(np.arange(samples), where, values), delay, noise, seed)


def drifting(periods, delay, noise, seed):
    samples = len(periods)
    times = np.concatenate(([0.0], np.cumsum(1.0 / periods)[:-1])) - delay / periods[0]
    targets = pr1_targets(bits_2t(int(times[-1]) + 2 * SPAN))
    signal = np.zeros(samples)
    for k in range(len(targets)):
        near = np.abs(times - k) < SPAN
        if not near.any():
            continue
        t = times[near] - k
        signal[near] += LEVEL * targets[k] * np.sinc(t) * np.cos(np.pi * t / (2 * SPAN)) ** 2
    signal += np.random.default_rng(seed).normal(0.0, noise, samples)
    return np.clip(np.rint(signal), -64, 63).astype(int)


class Case:

    def __init__(self, cycles, cell_period=1.0, delay=0.3, noise=0.7, seed=1, preamble=900, samples=None):
        self.cycles = cycles
        self.inputs = [dict(DEFAULTS) for _ in range(cycles)]
        if samples is None:
            samples = sector(2 * cycles + 4, cell_period, delay, preamble, noise, seed)
        for t in range(cycles):
            pair = (int(samples[2 * t]) & 127) | ((int(samples[2 * t + 1]) & 127) << 7)
            self.inputs[t]["adc_sample"] = pair
        self.set(range(0, 4), core_rst_n=0)
        self.set(range(cycles), cfg_rate=max(0, int(round((cell_period - 1.0) * 16384))))

    def set(self, cycles, **values):
        for t in cycles:
            self.inputs[t].update(values)

    def pulse(self, t, **values):
        self.inputs[t].update(values)

    def gate(self, t, acquire=320):
        self.pulse(t, seq_capture=1)
        self.set(range(t, min(t + acquire, self.cycles)), seq_acquire=1)

    def read_buffer(self, t, words=64):
        for w in range(words):
            self.pulse(t + w, cap_read=1, cap_addr=w)

    def load(self, t, delta):
        self.pulse(t, set_load=1, set_delta=delta & 0xFFF)

    def write_table(self, t, phase, tap, value, select=1):
        self.pulse(t, cfg_select=select, cfg_write=1, cfg_index=(phase << 5) | tap, cfg_wdata=value & 0xFF)

    def read_table(self, t, phase, tap, select=1):
        self.pulse(t, cfg_select=select, cfg_read=1, cfg_index=(phase << 5) | tap)

    def run(self, taps):
        model = LaneModel(taps)
        lines = ["%x" % self.cycles]
        widths = dict(INPUT_FIELDS)
        for t in range(self.cycles):
            port = {name: value & ((1 << widths[name]) - 1) for name, value in self.inputs[t].items()}
            out = model.cycle(port)
            expected = {name: (0 if value is None else value) for name, value in out.items()}
            mask = {name: (0 if value is None else (1 << width) - 1)
                    for (name, width), value in zip(OUTPUT_FIELDS, [out[n] for n, _ in OUTPUT_FIELDS])}
            lines.append("%027x %020x %020x" % (pack(INPUT_FIELDS, port),
                                                pack(OUTPUT_FIELDS, expected),
                                                pack(OUTPUT_FIELDS, mask)))
        return lines, model.events


# ----------------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------------

def rate100():
    # Rate 1.00, bit instants 0.30 sample after the samples, two loads
    case = Case(1400, cell_period=1.0, delay=0.30, seed=11)
    case.gate(60)
    case.read_buffer(100, words=8)
    case.read_buffer(200)
    case.load(280, 45)
    case.load(700, -17)
    return case


def rate098():
    # Rate 0.98 with the matching nominal period
    case = Case(1500, cell_period=1.0 / 0.98, delay=0.70, seed=12)
    case.gate(60)
    case.read_buffer(200)
    case.load(300, 250)
    case.load(900, -37)
    return case


def loads():
    # Load limits, loads closer than the reposition, a load during the fill
    case = Case(1500, cell_period=1.0, delay=0.55, seed=13)
    case.gate(50)
    case.load(200, 1023)
    case.load(260, 500)
    case.load(320, -2048)
    case.load(380, 96)
    case.load(384, -33)
    case.load(500, 2047)
    case.load(560, -700)
    case.set(range(700, 704), core_rst_n=0)
    case.load(720, 64)
    case.gate(800)
    case.load(1000, 17)
    case.load(1003, 0)
    return case


def table():
    # Phase table writes and reads, with the loop near phase 16
    case = Case(1200, cell_period=1.0, delay=0.48, seed=14)
    case.gate(50)
    case.read_table(120, 16, 3)
    case.read_table(121, 16, 4)
    case.read_table(122, 0, 9)
    for tap, value in enumerate((0, 2, -8, 38, 38, -8, 2, 0, 5, 9)):
        case.write_table(400 + 2 * tap, 16, tap, value)
    case.write_table(430, 16, 3, 77, select=0)
    case.read_table(431, 16, 3)
    case.write_table(440, 17, 2, -100)
    case.read_table(440, 17, 2)
    case.read_table(441, 17, 2)
    case.read_table(450, 17, 9)
    case.read_table(451, 31, 31, select=0)
    for phase in range(32):
        case.write_table(600 + phase, phase, 3, 64 if phase < 16 else 0)
        case.write_table(640 + phase, phase, 4, 0 if phase < 16 else 64)
    case.read_table(700, 20, 4)
    case.set(range(900, 903), core_rst_n=0)
    case.read_table(940, 16, 3)
    return case


def stress():
    # Signal faster than the lane can follow, gains 0: backlog and overrun;
    # then a capture read collision, a load, a reset and a restart
    case = Case(1500, cell_period=0.8, delay=0.3, noise=1.0, seed=15, preamble=4000)
    case.set(range(case.cycles), cfg_gain_p=0, cfg_gain_i=0, cfg_lock=60)
    case.gate(80, acquire=1000)
    case.pulse(120, cap_read=1, cap_addr=3)
    case.pulse(121, cap_read=1, cap_addr=3)
    case.load(900, -40)
    case.set(range(1000, 1002), core_rst_n=0)
    case.gate(1050, acquire=450)
    case.set(range(1100, 1500), cfg_gain_p=2, cfg_gain_i=5, cfg_lock=200)
    return case


def reacquire():
    # A sector read with a DC offset of -30 LSB leaves the period short and
    # the backlog full. The next sector, without offset, must still lock on
    # its preamble; the testbench requires lock from cycle 900.
    samples = sectors(2 * 1150 + 4, [0, 2 * 670], [0.3, 0.75], [-30, 0], noise=1.0, seed=1)
    case = Case(1150, samples=samples)
    case.gate(40, acquire=400)
    case.gate(700, acquire=450)
    return case


def faster():
    # The cell period falls from 1.00 to 0.55 samples, past what the lane
    # can issue, so the integrator reaches its lower limit and positions
    # fall behind and are clamped
    case = Case(4000, samples=sweep(2 * 4000 + 4, 1.0, 0.55, 0.3, 0.5, 31))
    case.set(range(case.cycles), cfg_gain_p=2, cfg_gain_i=3)
    case.gate(40, acquire=3950)
    return case


def slower():
    # The cell period rises from 1.00 to 1.60 samples, and the integrator
    # holds at its upper limit
    case = Case(3000, samples=sweep(2 * 3000 + 4, 1.0, 1.6, 0.3, 0.5, 31))
    case.set(range(case.cycles), cfg_gain_p=1, cfg_gain_i=2)
    case.gate(40, acquire=2950)
    return case


def slow_loads():
    # Loads while the cell period rises from 1.36 to 1.49 samples, so that
    # every reposition after a load divides by a period whose triple needs
    # 17 bits
    case = Case(3900, samples=glide(2 * 3900 + 4, [(0, 1.0), (2400, 1.36), (7804, 1.50)], 0.3, 0.5, 32))
    case.set(range(case.cycles), cfg_gain_p=1, cfg_gain_i=2)
    case.gate(40, acquire=3850)
    for t, delta in ((1300, 45), (1700, -17), (2100, 300), (2500, -90), (2900, 120), (3300, -60), (3700, 500)):
        case.load(t, delta)
    return case


def table_walk():
    # Every entry of the phase table written, then all read back, so that a
    # write that disturbs another entry shows. Then the complement, and the
    # defaults after a reset. Cells go on through the written rows.
    case = Case(1400, cell_period=1.0, delay=0.62, seed=16)
    case.gate(50)
    t = 100
    entries = [(phase, tap) for phase in range(32) for tap in range(TAPS)] + [(31, TAPS)]
    for mask in (0x00, 0xFF):
        for phase, tap in entries:
            case.write_table(t, phase, tap, ((37 * phase + 101 * tap + 0x5A) & 0xFF) ^ mask)
            t += 1
        for phase, tap in entries:
            case.read_table(t, phase, tap)
            t += 1
        t += 80
    case.set(range(t, t + 3), core_rst_n=0)
    t += 40
    for phase in range(32):
        for tap in range(TAPS):
            case.read_table(t, phase, tap)
            t += 1
    return case


def gate_parity():
    # Rate 0.98 over a long preamble, gated every 110 cycles. The PR1
    # preamble gives a nonzero decision on every other cell, and the one-cell
    # cycles of the slower rate move the cell index's parity against the
    # slots, so that with bit instants 0.95 sample after the samples twelve
    # of the thirty trainings take a cell with an odd index in slot 0 (the
    # other cases train on even indices there)
    case = Case(1800, cell_period=1.0 / 0.98, delay=0.95, seed=17, preamble=4000)
    for t in range(60, 1700, 110):
        case.gate(t, acquire=100)
    return case


CASE_LIST = {
    "rate100":    (rate100, "rate 1.00 with two loads"),
    "rate098":    (rate098, "rate 0.98 with two loads"),
    "loads":      (loads, "load limits and close loads"),
    "table":      (table, "phase table writes and reads"),
    "stress":     (stress, "backlog, overrun and restart"),
    "reacquire":  (reacquire, "lock on a second sector"),
    "faster":     (faster, "period sweep to the lower limit"),
    "slower":     (slower, "period sweep to the upper limit"),
    "slow_loads": (slow_loads, "loads at periods above 4/3 sample"),
    "table_walk": (table_walk, "every phase table entry written and read"),
    "gate_parity": (gate_parity, "gates that train on either index parity"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--out", default=CASES)
    parser.add_argument("names", nargs="*", default=list(CASE_LIST))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        make, description = CASE_LIST[name]
        lines, events = make().run(args.taps)
        banner = [
            "// " + "=" * 76,
            "// %s.hex : %s, from model/lane_cases.py" % (name, description),
            "// " + "=" * 76,
        ]
        path = os.path.join(args.out, name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(banner + lines) + "\n")
        summary = " ".join("%s=%d" % item for item in sorted(events.items()))
        print("%-10s %5d cycles  %s" % (name, len(lines) - 1, summary))


if __name__ == "__main__":
    main()
