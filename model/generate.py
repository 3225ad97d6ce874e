#!/usr/bin/env python3
import argparse
import functools
import math
import os
import random
import sys
from dataclasses import dataclass, field
from typing import Optional

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import creek_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

MAGIC = 0x4352_4545_4B00_0001
END_WORD = 0xE0F0_E0F0_E0F0_E0F0
FLAG_POSITION = 1
FLAG_CONSISTENT = 2
FLAG_CAPTURE = 4
FLAG_ABORTED = 8
FLAG_IGNORED = 16


# RANDOM NUMBERS
# Only random() is stable across Python releases, so the normal draws are made here.
def normal(rng):
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


# READBACK MODEL
def symbol_value(level, current, previous, offset):
    angle = 2 * math.pi * offset / 4
    return level * (current * math.sin(angle) + previous * 0.5 * math.sin(angle + math.pi / 4))


def gray_signs(track, length):
    gray = model.binary_to_gray(track)
    return [1 if (gray >> (length - 1 - k)) & 1 else -1 for k in range(length)]


@dataclass
class Pulse:
    head: int
    zone: int
    y_b: float
    y_a: Optional[float] = None
    track: Optional[int] = None
    noise: float = 1.0
    field_amplitude: float = 20.0
    tid_amplitude: Optional[float] = None
    angle: Optional[float] = None  # reader B's field-1 angle in turns, random if None
    high: Optional[int] = None
    extra: int = 1
    gap: Optional[int] = None
    note: str = ""
    tid_symbols: Optional[list] = None    # [(A samples, B samples)] per symbol, replacing the pattern
    field_vectors: Optional[tuple] = None  # (I, Q) of fields A1, A2, B1, B2, replacing the pattern

    @property
    def reader_a_y(self):
        return self.y_b if self.y_a is None else self.y_a

    @property
    def written_track(self):
        return int(math.floor(self.y_b + 0.5)) if self.track is None else self.track


# Pattern positions are in samples from reader A's cycle 0. Reader A's sample n reads position
# n + S_FRAC/16 and reader B's sample n reads position n - S_INT.
class Pattern:
    def __init__(self, config, entry, pulse, rng, first_symbol, last_symbol):
        self.config = config
        self.level = config.tid_level if pulse.tid_amplitude is None else pulse.tid_amplitude
        self.frequency = entry.step / model.PHASE_MODULUS
        self.amplitude = pulse.field_amplitude
        if not 0 <= pulse.written_track < 1 << config.tid_len:
            raise ValueError("track %d does not fit TID_LEN %d" % (pulse.written_track, config.tid_len))
        self.signs = gray_signs(pulse.written_track, config.tid_len)
        if pulse.angle is None:
            target = 2 * math.pi * rng.random()
        else:
            target = 2 * math.pi * pulse.angle
        # Reader B's field-1 angle is the target, whatever the start of the NCO
        self.start_phase = (target - 2 * math.pi * self.frequency * 4 * config.f1_start
                            - math.pi * pulse.y_b / 2 ** config.chevron_k)
        self.data = {index: (1 if rng.random() < 0.5 else -1)
                     for index in range(first_symbol - 1, last_symbol + 2)}

    def value(self, position, y):
        config = self.config
        symbol = math.floor(position / 4)
        offset = position - 4 * symbol
        tid_end = config.tid_start + config.tid_len

        if symbol < 0 or symbol >= config.f2_start + config.field_len:
            return symbol_value(self.level, self.data[symbol], self.data[symbol - 1], offset)
        if symbol < config.tid_start:
            return symbol_value(self.level, 1, 1, offset)
        if symbol < tid_end:
            k = symbol - config.tid_start
            previous = 1 if k == 0 else self.signs[k - 1]
            return symbol_value(self.level, self.signs[k], previous, offset)

        chevron = math.pi * y / 2 ** config.chevron_k
        carrier = 2 * math.pi * self.frequency * position + self.start_phase
        if config.f1_start <= symbol < config.f1_start + config.field_len:
            return self.amplitude * math.cos(carrier + chevron)
        if config.f2_start <= symbol < config.f2_start + config.field_len:
            return self.amplitude * math.cos(carrier - chevron)
        return 0.0


def quantize(value):
    return model.saturate(model.round_half_away(value), -32, 31)


def synthesize(config, entry, pulse, n_cycles, rng):
    separation = min(entry.s_int, model.MAX_SEPARATION)
    fraction = entry.s_frac / 16
    first_symbol = -((separation + 3) // 4) - 1
    pattern = Pattern(config, entry, pulse, rng, first_symbol, n_cycles + 1)

    words = {}
    for reader, shift, y in (("a", fraction, pulse.reader_a_y), ("b", -separation, pulse.y_b)):
        words[reader] = []
        for cycle in range(n_cycles):
            samples = []
            for i in range(4):
                value = pattern.value(4 * cycle + i + shift, y) + pulse.noise * normal(rng)
                samples.append(quantize(value))
            words[reader].append(model.pack_word(samples))

    # Directed words need no alignment, so they go straight into reader A's and B's own words.
    if pulse.tid_symbols is not None or pulse.field_vectors is not None:
        if separation != 0:
            raise ValueError("directed words need S_INT = 0")
    if pulse.tid_symbols is not None:
        if len(pulse.tid_symbols) != config.tid_len:
            raise ValueError("%d symbols for TID_LEN %d" % (len(pulse.tid_symbols), config.tid_len))
        for k, (a_samples, b_samples) in enumerate(pulse.tid_symbols):
            words["a"][config.tid_start + k] = model.pack_word(a_samples)
            words["b"][config.tid_start + k] = model.pack_word(b_samples)
    if pulse.field_vectors is not None:
        slots = (("a", config.f1_start, entry.offset_a), ("a", config.f2_start, entry.offset_a),
                 ("b", config.f1_start, 0), ("b", config.f2_start, 0))
        for (reader, start, offset), (i_value, q_value) in zip(slots, pulse.field_vectors):
            phases = model.field_phases(config, entry, 0, start, offset)
            samples = field_samples(phases, i_value, q_value, rng)
            for word in range(config.field_len):
                words[reader][start + word] = model.pack_word(samples[4 * word:4 * word + 4])
    return words["a"], words["b"]


# DIRECTED FIELDS
# Field samples whose correlator results round to a chosen (I, Q). Most samples follow the
# table values, then single steps bring both sums within reach of four tuning samples (pure
# I, pure Q and two mixed), whose moves cover every residue of the 127 step.
TUNING_PAIRS = ((127, 0), (0, -127), (126, -12), (12, -126))


def field_samples(phases, i_value, q_value, rng):
    coefficients = []
    for word_phases in phases:
        for phase in word_phases:
            index = model.table_index(phase)
            coefficients.append((model.COS[index], -model.SIN[index]))
    count = len(coefficients)
    tuning = []
    for pair in TUNING_PAIRS:
        tuning.append(next(m for m in range(count) if coefficients[m] == pair and m not in tuning))
    free = [m for m in range(count) if m not in tuning]

    # bulk
    target_i = 16 * i_value
    target_q = 16 * q_value
    norm_i = sum(coefficients[m][0] ** 2 for m in free)
    norm_q = sum(coefficients[m][1] ** 2 for m in free)
    scale_i = target_i / norm_i
    scale_q = target_q / norm_q
    samples = [0] * count
    for _ in range(30):
        for m in free:
            c, d = coefficients[m]
            samples[m] = model.saturate(round(scale_i * c + scale_q * d + rng.random() - 0.5), -32, 31)
        scale_i += (target_i - sum(samples[m] * coefficients[m][0] for m in free)) / norm_i
        scale_q += (target_q - sum(samples[m] * coefficients[m][1] for m in free)) / norm_q

    # single steps
    error_i = target_i - sum(samples[m] * coefficients[m][0] for m in free)
    error_q = target_q - sum(samples[m] * coefficients[m][1] for m in free)
    while abs(error_i) > 400 or abs(error_q) > 400:
        best = None
        for m in free:
            c, d = coefficients[m]
            for step in (-1, 1):
                if -32 <= samples[m] + step <= 31:
                    score = abs(error_i - step * c) + abs(error_q - step * d)
                    if best is None or score < best[0]:
                        best = (score, m, step)
        if best is None or best[0] >= abs(error_i) + abs(error_q):
            raise ValueError("(%d, %d) is out of reach of the field" % (i_value, q_value))
        _, m, step = best
        samples[m] += step
        error_i -= step * coefficients[m][0]
        error_q -= step * coefficients[m][1]

    # tuning, so that 16 I - ACC_I and 16 Q - ACC_Q lie in [-7, 8]
    pure_i, pure_q, mixed_i, mixed_q = tuning
    for first in range(-32, 32):
        for second in range(-32, 32):
            rest_i = error_i - 126 * first - 12 * second
            rest_q = error_q + 12 * first + 126 * second
            step_i = (rest_i + 7) // 127
            step_q = -((rest_q + 7) // 127)
            fits = rest_i - 127 * step_i <= 8 and rest_q + 127 * step_q <= 8
            if fits and -32 <= step_i <= 31 and -32 <= step_q <= 31:
                samples[pure_i], samples[pure_q] = step_i, step_q
                samples[mixed_i], samples[mixed_q] = first, second
                return samples
    raise ValueError("(%d, %d): no tuning samples fit" % (i_value, q_value))


# CASE SETS
@dataclass
class CaseSet:
    name: str
    title: str
    config: model.Config
    entries: dict
    pulses: list
    seed: int
    iterations: int = model.DEFAULT_ITERATIONS
    capture: bool = False
    gap: Optional[int] = None
    notes: list = field(default_factory=list)

    @property
    def tables(self):
        tables = {}
        for (head, zone), entry in self.entries.items():
            for table, value in entry.words().items():
                tables[(table, model.entry_address(head, zone))] = value
        return tables


def zone_entry(separation, slope=0x4000, offset=0, step=0x2000):
    return model.Entry.for_separation(slope, offset, step, separation)


def basic_set(iterations=model.DEFAULT_ITERATIONS):
    config = model.Config(tid_start=19, tid_len=12, tid_level=18, f1_start=33, f2_start=51,
                          field_len=16, chevron_k=1, cons_limit=256)
    entries = {
        (1, 3): zone_entry(0, slope=0x4000, offset=0, step=0x2013),
        (1, 4): zone_entry(5, slope=0x3C00, offset=-700, step=0x17E5),
    }
    pulses = [
        Pulse(1, 3, y_b=1234.20, noise=0.5),
        Pulse(1, 3, y_b=1234.45, noise=0.5),
        Pulse(1, 3, y_b=1235.10, noise=0.5),
        Pulse(1, 3, y_b=1234.80, noise=0.5),
        Pulse(1, 4, y_b=1234.60, noise=0.5),
        Pulse(1, 4, y_b=1233.95, noise=0.5),
    ]
    name = "basic" if iterations == model.DEFAULT_ITERATIONS else "basic_n%d" % iterations
    title = "basic wedges, separations 0 and 5 samples"
    if iterations != model.DEFAULT_ITERATIONS:
        title += ", expected results for CORDIC_ITERATIONS = %d" % iterations
    return CaseSet(name, title, config, entries, pulses, seed=101, iterations=iterations, gap=12)


def separations_set():
    config = model.Config(tid_start=16, tid_len=13, tid_level=21, f1_start=29, f2_start=46,
                          field_len=17, chevron_k=0, cons_limit=256)
    separations = [0, 11, 56, 57, 60, 1000, 6, 1000.5, 6.25, 1023, 3.9375]
    entries = {(3, zone): zone_entry(separation, slope=0x4000 + 0x40 * zone, offset=100 * zone,
                                step=(0x2000, 0x1805, 0x27F3)[zone % 3])
               for zone, separation in enumerate(separations)}
    order = [5, 0, 1, 2, 3, 4, 7, 6, 8, 9, 10, 0, 5, 0]
    pulses = []
    for number, zone in enumerate(order):
        y = 3000.3 - 0.17 * number
        gap = 3 if number in (11, 12) else None
        pulses.append(Pulse(3, zone, y_b=y, y_a=y + 0.004, noise=0.8, gap=gap))

    # Weak and missing fields give the CORDIC small vectors, whose last iterations then turn
    # on the lowest bits of X and Y.
    for number, zone in enumerate((0, 1, 6, 8, 10, 2, 3, 4) * 2):
        y = 2990.1 + 0.83 * number
        pulses.append(Pulse(3, zone, y_b=y, noise=0.4, field_amplitude=0.1 + 0.1 * (number % 8)))
    pulses.append(Pulse(3, 6, y_b=2995.5, noise=0.0, field_amplitude=0.0, note="no field"))
    return CaseSet("separations", "separations 0 to 1000 samples at the minimum first window, "
                   "fractions, a table value over 1000, weak fields", config, entries, pulses, seed=202, gap=20,
                   notes=["zone 9 holds S_INT = 1023, which the hardware takes as 1000; "
                          "the signal uses 1000."])


FRACTION_NOISE = 5.5


def fraction_set():
    config = model.Config(tid_start=22, tid_len=20, tid_level=8, f1_start=42, f2_start=58,
                          field_len=14, chevron_k=1, cons_limit=320)
    entries = {
        (4, 9): zone_entry(1000.5, slope=0x4000, offset=0, step=0x1FFB),
        (4, 10): zone_entry(0.5, slope=0x4000, offset=0, step=0x2809),
    }
    pulses = []
    for number in range(12):
        zone = 9 if number < 3 else 10
        y = 300000 + 1.7 * number + 0.05 * (number % 3)
        pulses.append(Pulse(4, zone, y_b=y, noise=FRACTION_NOISE, field_amplitude=24))

    # every S_FRAC from 0 to 15, each with its own set of reader A weights
    for s_frac in range(16):
        zone = 12 + s_frac
        entries[(4, zone)] = zone_entry(7 * s_frac + 2 + s_frac / 16, slope=0x4000 - 0x20 * s_frac,
                                        offset=50 * s_frac, step=0x1C01 + 0x42 * s_frac)
        y = 300030 + 0.61 * s_frac
        pulses.append(Pulse(4, zone, y_b=y, noise=1.5, field_amplitude=24))
    return CaseSet("fraction", "fractional offsets 1000.5 and 0.5 samples with noise, "
                   "and every fraction from 0 to 15/16", config, entries, pulses, seed=317, gap=10)


def workload_set():
    config = model.Config(tid_start=29, tid_len=14, tid_level=13, f1_start=45, f2_start=70,
                          field_len=21, chevron_k=3, cons_limit=256)
    entries = {
        (0, 0): zone_entry(0, slope=0x4000, offset=0, step=0x2000),
        (0, 1): zone_entry(9.5, slope=0x3E00, offset=-1500, step=0x1811),
        (0, 7): zone_entry(23.75, slope=0x4200, offset=800, step=0x2800),
        (3, 7): zone_entry(40, slope=0x4100, offset=2500, step=0x1FC7),
        (9, 12): zone_entry(3.125, slope=0x3F00, offset=-300, step=0x1C35),
        (15, 31): zone_entry(60, slope=0x4400, offset=4000, step=0x1003),
    }
    addresses = [(0, 0), (0, 0), (0, 1), (0, 1), (0, 7), (3, 7), (3, 7), (9, 12),
                 (15, 31), (15, 31), (0, 0), (9, 12), (9, 12), (0, 1), (0, 7), (0, 7),
                 (3, 7), (15, 31), (0, 0), (0, 1), (9, 12), (3, 7), (0, 7), (15, 31),
                 (15, 31), (0, 0), (0, 1), (9, 12)]
    pulses = []
    for number, (head, zone) in enumerate(addresses):
        y = 5000.2 + 0.37 * number
        extra = 1 + number % 3
        pulses.append(Pulse(head, zone, y_b=y, y_a=y + 0.006, noise=1.0, extra=extra))
    return CaseSet("workload", "back-to-back wedges at the minimum gap, head and zone changes",
                   config, entries, pulses, seed=404, capture=True)


def ends_set():
    config = model.Config(tid_start=37, tid_len=20, tid_level=18, f1_start=57, f2_start=83,
                          field_len=24, chevron_k=0, cons_limit=300)
    top = (1 << 20) - 1
    entries = {
        (1, 2): zone_entry(4, slope=0x4000, offset=0, step=0x2000),
        (1, 3): zone_entry(4, slope=0x4000, offset=6000, step=0x2000),
        (1, 4): zone_entry(4.5, slope=0x4400, offset=1000, step=0x1899),
    }
    pulses = [
        Pulse(1, 2, y_b=-0.20, track=0, noise=0.6, note="below zero, saturates at 0"),
        Pulse(1, 2, y_b=0.15, track=0, noise=0.6, note="track 0, positive"),
        Pulse(1, 4, y_b=-0.05, track=0, noise=0.6, note="unwraps below zero, offset lifts it"),
        Pulse(1, 3, y_b=top + 0.30, track=top, noise=0.6, note="top track, saturates at 0xFFFFFFFF"),
        Pulse(1, 2, y_b=top - 0.30, track=top, noise=0.6, note="top track, below the limit"),
        Pulse(1, 2, y_b=top + 0.40, track=top, noise=0.6, note="top track, just below the limit"),
        Pulse(1, 2, y_b=123456 - 0.35, y_a=123456 + 0.35, noise=0.6, note="readers far apart"),
        Pulse(1, 2, y_b=123456.2, y_a=123456.1, noise=0.6, note="readers 0.1 track apart"),
        Pulse(1, 2, y_b=123456.2, y_a=123456.17, noise=0.6, note="readers 0.03 track apart"),
    ]
    return CaseSet("ends", "both ends of the track range and inconsistent readers",
                   config, entries, pulses, seed=505, gap=16)


def capture_set():
    config = model.Config(tid_start=100, tid_len=10, tid_level=27, f1_start=140, f2_start=204,
                          field_len=64, chevron_k=1, cons_limit=256)
    entries = {
        (6, 2): zone_entry(13.75, slope=0x4000, offset=0, step=0x1FE9),
        (6, 3): zone_entry(0, slope=0x4000, offset=0, step=0x2000),
    }
    # An odd y gives half a turn between the fields, so one field's I saturates positive and
    # the other's negative when the clipped signal is large.
    pulses = [
        Pulse(6, 2, y_b=700.3, noise=1.0),
        Pulse(6, 3, y_b=700.6, noise=1.0),
        Pulse(6, 3, y_b=701.0, noise=0.5, field_amplitude=200, angle=0.0,
              note="clipped field, I saturates"),
        Pulse(6, 2, y_b=701.0, noise=0.5, field_amplitude=200, angle=0.25,
              note="clipped field, Q saturates"),
        Pulse(6, 3, y_b=700.2, noise=0.3, field_amplitude=1.5, note="small field"),
        Pulse(6, 2, y_b=699.8, noise=1.0),
    ]
    return CaseSet("capture", "capture words, including saturated and small correlator results",
                   config, entries, pulses, seed=606, capture=True, gap=8)


def aborts_set():
    config = model.Config(tid_start=200, tid_len=9, tid_level=40, f1_start=326, f2_start=400,
                          field_len=42, chevron_k=6, cons_limit=700)
    entries = {
        (7, 0): zone_entry(0, slope=0x4000, offset=0, step=0x2000),
        (7, 1): zone_entry(57.5, slope=0x4000, offset=0, step=0x1777),
    }
    y = 321.25
    pulses = [
        Pulse(7, 0, y_b=y),
        Pulse(7, 0, y_b=y, high=1, note="gate high for 1 cycle"),
        Pulse(7, 1, y_b=y),
        Pulse(7, 1, y_b=y, high=15, note="gate high for 15 cycles"),
        Pulse(7, 0, y_b=y),
        Pulse(7, 1, y_b=y, high=16, note="gate high for 16 cycles"),
        Pulse(7, 1, y_b=y),
        Pulse(7, 1, y_b=y, extra=0, note="gate falls in cycle E"),
        Pulse(7, 0, y_b=y, gap=2, note="next rise at E + 3"),
        Pulse(7, 0, y_b=y, high=40, gap=12, note="rise inside the open wedge"),
        Pulse(7, 1, y_b=y),
        Pulse(7, 0, y_b=y, note="after a wedge at the minimum gap"),
    ]
    return CaseSet("aborts", "short gate pulses and a rise inside an open wedge",
                   config, entries, pulses, seed=707, gap=None)


# CORDIC ITERATIONS
# A stuck or inverted node in an iteration's adder shows only for vectors whose carries cross
# it and whose later iterations turn on the change, which few random vectors do. So every bit
# of every X and Y sum and every carry into it, held at 0 and at 1, is tried on a pool of
# random vectors at once (bit j of a slice holds that bit for every vector), and the set takes
# vectors until each such fault that the pool can show turns some direction of the angle.
CORDIC_POOL = 12288
CORDIC_REPEATS = 3
CORDIC_CHAIN_TRIES = 24
CORDIC_REACH = 36000     # largest |(I, Q)| that a 64-word field can reach at any angle
CORDIC_WIDTH = model.CORDIC_BITS


def random_vector(rng):
    magnitude = 2 ** (2 + 13 * rng.random())
    angle = 2 * math.pi * rng.random()
    return (model.saturate(round(magnitude * math.cos(angle)), -32768, 32767),
            model.saturate(round(magnitude * math.sin(angle)), -32768, 32767))


def to_slices(values, width):
    slices = [0] * width
    for number, value in enumerate(values):
        value &= (1 << width) - 1
        while value:
            low = value & -value
            slices[low.bit_length() - 1] |= 1 << number
            value ^= low
    return slices


def sliced_add(a, b, subtract, width, fault=None):
    """a + b, or a - b where subtract is set, with one sum or carry bit held if fault says so."""
    kind, bit, value = fault if fault is not None else (None, -1, 0)
    carry = subtract
    total = []
    for j in range(width):
        if kind == "carry" and j == bit:
            carry = value
        operand = b[j] ^ subtract
        propagate = a[j] ^ operand
        total.append(value if kind == "sum" and j == bit else propagate ^ carry)
        carry = (a[j] & operand) | (propagate & carry)
    return total


def shifted(value, amount):
    return [value[min(j + amount, len(value) - 1)] for j in range(len(value))]


def cordic_directions(i_slices, q_slices, ones, iterations, fault=None):
    """Direction slices (1 where Y < 0) of every iteration, with fault = (adder, iteration, kind, bit, value)."""
    def held(adder, iteration):
        if fault is not None and fault[0] == adder and fault[1] == iteration:
            return fault[2], fault[3], ones if fault[4] else 0
        return None

    negate = i_slices[15]
    fold_x = sliced_add([0] * 16, i_slices, negate, 16, held("fold_x", -1))
    fold_y = sliced_add([0] * 17, q_slices + [q_slices[15]], negate, 17, held("fold_y", -1))
    x = [0, 0] + fold_x + [0] * 3
    y = [0, 0] + fold_y + [fold_y[16]] * 2
    directions = []
    for i in range(iterations):
        negative = y[CORDIC_WIDTH - 1]
        directions.append(negative)
        if i == iterations - 1:
            break
        x, y = (sliced_add(x, shifted(y, i), negative, CORDIC_WIDTH, held("x", i)),
                sliced_add(y, shifted(x, i), ones ^ negative, CORDIC_WIDTH, held("y", i)))
    return directions


def cordic_faults(iterations):
    faults = []
    for adder, width in (("fold_x", 16), ("fold_y", 17)):
        faults += [(adder, -1, kind, bit, value) for kind in ("sum", "carry") for bit in range(width)
                   for value in (0, 1) if not (kind == "carry" and bit == 0)]
    # The pipeline keeps no X update for the last two iterations, nor a Y update for the last.
    for adder, count in (("x", iterations - 2), ("y", iterations - 1)):
        faults += [(adder, i, kind, bit, value) for i in range(count) for kind in ("sum", "carry")
                   for bit in range(CORDIC_WIDTH) for value in (0, 1) if not (kind == "carry" and bit == 0)]
    return faults


# A carry from the low bits reaches a high bit of X only when every bit between is 1, which
# random vectors seldom give. So the pool also holds vectors whose X at iteration i should lie
# a little below q 2^(k+1) + 2^k, using the gain of the first i iterations.
def chain_vectors(rng, iterations):
    vectors = []
    gain = 1.0
    for i in range(iterations - 2):
        for top in range(5, CORDIC_WIDTH - 2):
            for _ in range(CORDIC_CHAIN_TRIES):
                magnitude = (1 << top) * (2 * int(8 * rng.random()) + 1) - 64 * rng.random()
                radius = magnitude / (4 * gain)
                if radius > CORDIC_REACH:
                    continue
                angle = 2 * math.pi * rng.random()
                vectors.append((model.saturate(round(radius * math.cos(angle)), -32768, 32767),
                                model.saturate(round(radius * math.sin(angle)), -32768, 32767)))
        gain *= math.sqrt(1 + 4.0 ** -i)
    return vectors


def cordic_pool(rng, iterations):
    return [random_vector(rng) for _ in range(CORDIC_POOL)] + chain_vectors(rng, iterations)


def angle_changes(vectors, iterations, faults):
    """Per fault, the change of each vector's angle in 2^-16 turn."""
    ones = (1 << len(vectors)) - 1
    i_slices = to_slices([i for i, _ in vectors], 16)
    q_slices = to_slices([q for _, q in vectors], 16)
    good = cordic_directions(i_slices, q_slices, ones, iterations)
    changes = {}
    for fault in faults:
        faulty = cordic_directions(i_slices, q_slices, ones, iterations, fault)
        changes[fault] = [sum(2 * model.ATAN[i] * ((good[i] >> number & 1) - (faulty[i] >> number & 1))
                              for i in range(iterations)) % model.PHASE_MODULUS
                          for number in range(len(vectors))]
    return changes


@functools.lru_cache(maxsize=None)
def cordic_vectors(seed=808, iterations=model.DEFAULT_ITERATIONS):
    rng = random.Random(seed)
    pool = cordic_pool(rng, iterations)
    ones = (1 << len(pool)) - 1
    i_slices = to_slices([i for i, _ in pool], 16)
    q_slices = to_slices([q for _, q in pool], 16)
    good = cordic_directions(i_slices, q_slices, ones, iterations)
    shown = []
    for fault in cordic_faults(iterations):
        changed = 0
        for good_direction, direction in zip(good, cordic_directions(i_slices, q_slices, ones, iterations, fault)):
            changed |= good_direction ^ direction
        if changed:
            shown.append((changed, fault))

    # Rarest faults first, each taking the vector that it has in common with the most others
    # among a few of its own.
    shown.sort(key=lambda item: bin(item[0]).count("1"))
    chosen = []
    taken = 0
    for mask, _ in shown:
        while bin(mask & taken).count("1") < CORDIC_REPEATS and mask & ~taken:
            options = []
            rest = mask & ~taken
            while rest and len(options) < 8:
                low = rest & -rest
                options.append(low)
                rest ^= low
            best = max(options, key=lambda option: sum(1 for other, _ in shown if other & option))
            taken |= best
            chosen.append(pool[best.bit_length() - 1])
    while len(chosen) % 4:
        chosen.append(random_vector(rng))

    # A wedge shows a fault only if its two angle differences do not cancel: the same change on
    # both fields of one reader, or opposite changes on the two readers, leave sv_pos as it is.
    # A fault that no wedge shows gets a wedge of its own, its vector beside three unchanged ones.
    changes = angle_changes(chosen, iterations, [fault for _, fault in shown])
    order = list(range(len(chosen)))
    for _, fault in shown:
        change = changes[fault]

        def moved(slots):
            return (change[slots[0]] - change[slots[1]] + change[slots[2]] - change[slots[3]]) % model.PHASE_MODULUS

        if not any(change) or any(moved(order[k:k + 4]) for k in range(0, len(order), 4)):
            continue
        turned = [number for number in range(len(chosen)) if change[number]]
        still = [number for number in range(len(chosen)) if not change[number]]
        if len(still) >= 3:
            order += [turned[0]] + still[:3]
    return tuple(chosen[number] for number in order)


def cordic_set():
    config = model.Config(tid_start=16, tid_len=10, tid_level=20, f1_start=26, f2_start=90,
                          field_len=64, chevron_k=7, cons_limit=4000)
    entries = {(5, 20): zone_entry(0, slope=0x4000, offset=0, step=0x0400)}
    vectors = cordic_vectors()
    pulses = []
    for number in range(len(vectors) // 4):
        pulses.append(Pulse(5, 20, y_b=1000.3 + 0.77 * number, noise=0.5,
                            field_vectors=tuple(vectors[4 * number:4 * number + 4])))
    return CaseSet("cordic", "CORDIC vectors that show every held sum or carry bit of the X and Y adders "
                   "that a pool of random vectors shows, three times where it can", config, entries, pulses,
                   seed=808, gap=6,
                   notes=["Field words are solved for the listed results of readers A and B, fields 1 and 2."])


# TRACK-ID WEIGHTS
# With TID_LEVEL = 0 the branch penalty is zero, so each decided bit c_k depends on P_k + Q_k+1
# alone. Each tie puts that sum at exactly 0, which decides 1, with one weight's product in it:
# a smaller product turns the bit to 0, so every weight is tried with both signs of its sample
# difference. The first symbol is a firm 0, which keeps the track below 2^19.
def tid_weight(frac, reader, index, kind):
    symbol, isi = model.TID_WEIGHTS[frac if reader == "a" else 0]
    return (symbol if kind == "S" else isi)[index]


def tie_symbols(frac, target, sign, rng):
    reader, index, kind = target
    balance = next(pair for pair in (("b", 1), ("a", 1)) if kind == "Q" or pair != (reader, index))
    other = next(pair for pair in (("b", 0), ("b", 1), ("a", 0)) if kind == "S" or pair != (reader, index))
    balance_weight = tid_weight(frac, *balance, "S")
    other_weight = tid_weight(frac, *other, "Q")
    target_weight = tid_weight(frac, reader, index, kind)
    first = second = None
    while second is None:
        difference = sign * (4 + int(27 * rng.random()))
        for first in sorted(range(-60, 61), key=lambda _: rng.random()):
            rest = -(difference * target_weight + first * balance_weight)
            if rest % other_weight == 0 and abs(rest // other_weight) <= 60:
                second = rest // other_weight
                break
    p_symbol = {balance: first}
    q_symbol = {other: second}
    (p_symbol if kind == "S" else q_symbol)[(reader, index)] = difference
    return [symbol_samples(p_symbol), symbol_samples(q_symbol)]


def symbol_samples(differences):
    samples = {"a": [0] * 4, "b": [0] * 4}
    for (reader, index), difference in differences.items():
        samples[reader][index] = difference // 2
        samples[reader][index + 2] = difference // 2 - difference
    return samples["a"], samples["b"]


def weight_symbols(frac, b_tie, rng):
    ties = [(("a", index, kind), sign) for index in (0, 1) for kind in ("S", "Q") for sign in (1, -1)]
    ties.append(b_tie)
    ties.sort(key=lambda _: rng.random())
    symbols = [symbol_samples({("b", 1): -63})]
    for target, sign in ties:
        symbols += tie_symbols(frac, target, sign, rng)
    symbols.append(symbol_samples({("b", 1): 20}))
    names = ["%s%s%d%s" % (reader.upper(), kind, index, "+" if sign > 0 else "-")
             for (reader, index, kind), sign in ties]
    return symbols, "ties " + " ".join(names)


def weights_set():
    config = model.Config(tid_start=18, tid_len=20, tid_level=0, f1_start=38, f2_start=50,
                          field_len=12, chevron_k=0, cons_limit=300)
    rng = random.Random(909)
    b_ties = [(("b", index, kind), sign) for index in (0, 1) for kind in ("S", "Q") for sign in (1, -1)]
    entries = {}
    pulses = []
    for frac in range(16):
        entry = zone_entry(frac / 16, slope=0x4000, offset=30 * frac, step=0x1C03 + 0x52 * frac)
        entries[(2, 8 + frac)] = entry
        symbols, note = weight_symbols(frac, b_ties[frac % len(b_ties)], rng)
        gray = model.detect_gray([a for a, _ in symbols], [b for _, b in symbols], frac, config.tid_level)
        track = model.gray_to_binary(gray)
        pulses.append(Pulse(2, 8 + frac, y_b=track + 0.2, track=track, noise=0.5, tid_symbols=symbols,
                            note=note))
    return CaseSet("weights", "track-ID weights, each product of each fraction at a tie with both signs",
                   config, entries, pulses, seed=909, gap=5,
                   notes=["Track-ID words are directed ties with TID_LEVEL = 0; the track is the decoded one."])


def case_sets():
    sets = [basic_set(), separations_set(), fraction_set(), workload_set(), ends_set(),
            capture_set(), aborts_set(), cordic_set(), weights_set()]
    sets += [basic_set(iterations) for iterations in (11, 12, 13, 14)]
    return sets


# WEDGE SCHEDULE
@dataclass
class WedgeCase:
    pulse: Pulse
    entry: model.Entry
    last: int
    n_cycles: int
    gap: int
    a_words: list
    b_words: list
    outcome: str = ""
    result: Optional[model.WedgeResult] = None
    fixed_track: Optional[int] = None


def build_wedges(case_set):
    config = case_set.config
    tables = case_set.tables
    wedges = []
    for number, pulse in enumerate(case_set.pulses):
        wedge_entry = model.lookup(tables, pulse.head, pulse.zone)
        delay_words, _ = model.alignment(wedge_entry.s_int)
        last = model.last_cycle(config, delay_words)
        n_cycles = pulse.high if pulse.high is not None else last + pulse.extra
        if pulse.gap is not None:
            gap = pulse.gap
        elif case_set.gap is not None:
            gap = case_set.gap
        elif n_cycles > last:
            gap = last + 4 - n_cycles
        else:
            gap = 4
        rng = random.Random(case_set.seed * 1000 + number)
        a_words, b_words = synthesize(config, wedge_entry, pulse, n_cycles, rng)
        wedges.append(WedgeCase(pulse, wedge_entry, last, n_cycles, max(gap, 1), a_words, b_words))

    schedule = [(w.pulse.head, w.pulse.zone, w.n_cycles, w.gap) for w in wedges]
    for wedge, outcome in zip(wedges, model.wedge_outcomes(config, tables, schedule)):
        wedge.outcome = outcome
        if outcome == model.COMPLETE:
            arguments = (config, tables, wedge.pulse.head, wedge.pulse.zone, wedge.a_words, wedge.b_words)
            wedge.result = model.demodulate_wedge(*arguments, iterations=case_set.iterations)
            wedge.fixed_track = model.demodulate_wedge(
                *arguments, iterations=case_set.iterations, follow_fraction=False).track
    return wedges


# OUTPUT
def header_lines(case_set, wedges, words):
    counts = counters(wedges)
    return [
        "Generated by model/generate.py, do not edit.",
        "Regenerate from the repository root with: python3 model/generate.py",
        "Set %s: %s." % (case_set.name, case_set.title),
        "Expected results for CORDIC_ITERATIONS = %d." % case_set.iterations,
        "%d wedges, %d cycles with the gate high, %d words." % (
            len(wedges), sum(w.n_cycles for w in wedges), words),
        "Counters after the set: COUNT_POS %d, COUNT_ABORT %d, COUNT_RISE_IGNORED %d, "
        "COUNT_INCONSISTENT %d." % counts,
        "Configuration words hold the three window registers only, so SERVO_EN is set after the table writes.",
        "Expected words of a completed wedge: sv_pos and the consistent flag, |V_A - V_B| and the track, "
        "then the capture words of readers A and B.",
        "Flag bit 2 (capture) is %s." % (
            "set on every completed wedge, with capture armed before the first" if case_set.capture
            else "clear"),
    ] + list(case_set.notes)


def reader_spread(result):
    spread = abs(result.reader_a.value - result.reader_b.value)
    if spread >> 22:
        raise ValueError("|V_A - V_B| of %d does not fit 22 bits" % spread)
    return spread


def counters(wedges):
    complete = [w for w in wedges if w.outcome == model.COMPLETE]
    return (len(complete),
            sum(1 for w in wedges if w.outcome == model.ABORTED),
            sum(1 for w in wedges if w.outcome == model.IGNORED),
            sum(1 for w in complete if not w.result.consistent))


def hex_words(case_set, wedges):
    config_writes = case_set.config.register_writes()
    table_writes = []
    for (head, zone), table_entry in case_set.entries.items():
        for table, value in table_entry.words().items():
            table_writes.append((table, model.entry_address(head, zone), value))

    words = [MAGIC, len(config_writes) << 32 | len(table_writes) << 16 | len(wedges)]
    words += [address << 32 | value for address, value in config_writes]
    words += [table << 48 | address << 32 | value for table, address, value in table_writes]

    for wedge in wedges:
        flags = 0
        flags |= FLAG_ABORTED if wedge.outcome == model.ABORTED else 0
        flags |= FLAG_IGNORED if wedge.outcome == model.IGNORED else 0
        expected = [0, 0, 0, 0]
        if wedge.result is not None:
            result = wedge.result
            flags = FLAG_POSITION
            flags |= FLAG_CONSISTENT if result.consistent else 0
            flags |= FLAG_CAPTURE if case_set.capture else 0
            expected = [result.sv_pos << 32 | int(result.consistent),
                         reader_spread(result) << 32 | result.track,
                         result.capture_a, result.capture_b]
        header = (flags << 56 | wedge.pulse.head << 52 | wedge.pulse.zone << 47
                  | wedge.last << 32 | wedge.n_cycles << 16 | wedge.gap)
        words.append(header)
        words += [a << 24 | b for a, b in zip(wedge.a_words, wedge.b_words)]
        words += expected
    words.append(END_WORD)
    return words


def hex_text(case_set, wedges):
    words = hex_words(case_set, wedges)
    lines = ["// " + line for line in header_lines(case_set, wedges, len(words))]
    lines += ["%016x" % word for word in words]
    return "\n".join(lines) + "\n"


def summary_text(case_set, wedges):
    config = case_set.config
    lines = ["# " + line for line in header_lines(case_set, wedges, len(hex_words(case_set, wedges)))]
    lines.append("# Configuration: TID_START %d, TID_LEN %d, TID_LEVEL %d, F1_START %d, F2_START %d, "
                 "FIELD_LEN %d, CHEVRON_K %d, CONS_LIMIT %d." % (
                     config.tid_start, config.tid_len, config.tid_level, config.f1_start,
                     config.f2_start, config.field_len, config.chevron_k, config.cons_limit))
    lines.append("")
    lines.append("Table entries")
    lines.append("%4s %4s %9s %6s %5s %7s %7s %8s %8s" % (
        "head", "zone", "S", "S_INT", "FRAC", "SLOPE", "STEP", "OFFSET_A", "OFFSET"))
    for (head, zone), table_entry in case_set.entries.items():
        lines.append("%4d %4d %9.4f %6d %5d  0x%04x  0x%04x   0x%04x %8d" % (
            head, zone, table_entry.separation, table_entry.s_int, table_entry.s_frac,
            table_entry.slope, table_entry.step, table_entry.offset_a, table_entry.offset))

    lines.append("")
    lines.append("Wedges (angles in 2^-16 turn, V and sv_pos in 1/4096 track, y in tracks)")
    lines.append("written: track ID on the pattern, track: decoded, fixed: decoded with reader A's "
                 "targets held at phase 0")
    lines.append("%3s %4s %4s %3s %1s %4s %5s %4s %-8s %13s %13s %7s %7s %7s %7s %7s %7s %7s %7s "
                 "%12s %12s %10s %13s %4s %8s %s" % (
                     "n", "head", "zone", "W", "R", "E", "high", "gap", "outcome", "y_A", "y_B",
                     "written", "track", "fixed", "th1_A", "th2_A", "th1_B", "th2_B", "D_A",
                     "V_A", "V_B", "sv_pos", "sv_pos_tracks", "cons", "|VA-VB|", "note"))
    for number, wedge in enumerate(wedges):
        pulse = wedge.pulse
        delay_words, shift = model.alignment(wedge.entry.s_int)
        prefix = "%3d %4d %4d %3d %1d %4d %5d %4d %-8s %13.4f %13.4f %7d" % (
            number, pulse.head, pulse.zone, delay_words, shift, wedge.last, wedge.n_cycles,
            wedge.gap, wedge.outcome, pulse.reader_a_y, pulse.y_b, pulse.written_track)
        result = wedge.result
        if result is None:
            lines.append(prefix + "  " + pulse.note)
            continue
        lines.append(prefix + " %7d %7d %7d %7d %7d %7d %7d %12d %12d 0x%08x %13.4f %4d %8d %s" % (
            result.track, wedge.fixed_track, result.reader_a.theta1, result.reader_a.theta2,
            result.reader_b.theta1, result.reader_b.theta2, result.reader_a.difference,
            result.reader_a.value, result.reader_b.value, result.sv_pos, result.sv_pos / 4096,
            int(result.consistent), abs(result.reader_a.value - result.reader_b.value), pulse.note))

    lines.append("")
    lines.append("Correlator results (I1, Q1, I2, Q2) and capture words")
    for number, wedge in enumerate(wedges):
        if wedge.result is None:
            continue
        a = wedge.result.reader_a
        b = wedge.result.reader_b
        lines.append("%3d A %6d %6d %6d %6d %016x  B %6d %6d %6d %6d %016x" % (
            number, a.i1, a.q1, a.i2, a.q2, a.capture, b.i1, b.q1, b.i2, b.q2, b.capture))
    return "\n".join(lines) + "\n"


def write_set(case_set, directory):
    wedges = build_wedges(case_set)
    for suffix, text in (("hex", hex_text(case_set, wedges)), ("txt", summary_text(case_set, wedges))):
        with open(os.path.join(directory, "%s.%s" % (case_set.name, suffix)), "w") as handle:
            handle.write(text)
    return wedges


def main():
    parser = argparse.ArgumentParser(description="Write the synthetic test cases.")
    parser.add_argument("--output", default=CASES, help="output folder (default tests/cases)")
    parser.add_argument("sets", nargs="*", help="case sets to write (default all)")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    selected = [s for s in case_sets() if not arguments.sets or s.name in arguments.sets]
    for case_set in selected:
        if case_set.config.violations():
            raise SystemExit("%s: %s" % (case_set.name, ", ".join(case_set.config.violations())))
        wedges = write_set(case_set, arguments.output)
        print("%-12s %3d wedges %6d cycles" % (case_set.name, len(wedges), sum(w.n_cycles for w in wedges)))


if __name__ == "__main__":
    main()
