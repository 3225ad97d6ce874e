#!/usr/bin/env python3
import filecmp
import itertools
import math
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import creek_model as model  # noqa: E402
import generate  # noqa: E402


def angle_error(angle, reference):
    return (angle - reference + 32768) % 65536 - 32768


def readback_symbols(level, track, length, frac, noise, rng):
    signs = generate.gray_signs(track, length)
    words_a = []
    words_b = []
    for k in range(length):
        previous = 1 if k == 0 else signs[k - 1]
        for words, phi in ((words_a, frac / 16), (words_b, 0.0)):
            words.append([generate.quantize(generate.symbol_value(level, signs[k], previous, i + phi)
                                            + noise * generate.normal(rng))
                          for i in range(4)])
    return words_a, words_b


def decoded_track(words_a, words_b, frac, level, follow_fraction=True):
    return model.gray_to_binary(model.detect_gray(words_a, words_b, frac, level, follow_fraction))


BENCH_SETS = ("basic", "separations", "fraction", "workload", "ends", "capture", "aborts", "cordic",
              "weights")


def read_case_file(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


# CORDIC
class CordicTest(unittest.TestCase):
    def test_matches_atan2(self):
        rng = random.Random(1)
        vectors = [(32767, 0), (-32768, 0), (0, 32767), (0, -32768), (-32768, -1), (1000, 1000)]
        for _ in range(4000):
            angle = rng.uniform(0, 2 * math.pi)
            radius = rng.uniform(1000, 32767)
            vectors.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))

        for iterations in range(model.MIN_ITERATIONS, model.MAX_ITERATIONS + 1):
            # last step left over, half an LSB per table entry, two LSBs of shift truncation
            bound = model.ATAN[iterations - 1] + iterations / 2 + 2
            worst = 0
            for i_value, q_value in vectors:
                reference = math.atan2(q_value, i_value) / (2 * math.pi) * 65536
                error = angle_error(model.cordic_angle(i_value, q_value, iterations), reference)
                worst = max(worst, abs(error))
            self.assertLessEqual(worst, bound, "N = %d" % iterations)

    def test_registers_never_overflow(self):
        corners = [-32768, -32767, -1, 0, 1, 32766, 32767]
        rng = random.Random(2)
        vectors = list(itertools.product(corners, corners))
        vectors += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2000)]
        for iterations in range(model.MIN_ITERATIONS, model.MAX_ITERATIONS + 1):
            for i_value, q_value in vectors:
                self.assertEqual(model.cordic_angle(i_value, q_value, iterations),
                                 model.cordic_angle(i_value, q_value, iterations, width=64))


# TRACK ID
class ViterbiTest(unittest.TestCase):
    def test_noiseless_every_fraction(self):
        rng = random.Random(3)
        for frac in range(16):
            for length in (1, 2, 12, 20):
                tracks = [0, (1 << length) - 1, 0x55555 & ((1 << length) - 1)]
                tracks += [rng.randrange(1 << length) for _ in range(20)]
                for level in (12, 20):
                    for track in tracks:
                        words_a, words_b = readback_symbols(level, track, length, frac, 0.0, rng)
                        self.assertEqual(decoded_track(words_a, words_b, frac, level), track,
                                         "S_FRAC %d, TID_LEN %d, track %d" % (frac, length, track))

    def test_matches_exhaustive_search(self):
        rng = random.Random(4)
        checked = 0
        for trial in range(300):
            length = 1 + trial % 9
            frac = rng.randrange(16)
            level = rng.randint(4, 30)
            track = rng.randrange(1 << length)
            words_a, words_b = readback_symbols(level, track, length, frac, 6.0, rng)

            weights_a = model.TID_WEIGHTS[frac]
            weights_b = model.TID_WEIGHTS[0]
            sums = [model.symbol_sums(a, b, weights_a, weights_b) for a, b in zip(words_a, words_b)]
            scores = {}
            for bits in itertools.product((0, 1), repeat=length):
                best = None
                for start, start_metric in ((1, 0), (0, -32768)):
                    score = start_metric
                    previous = 1 if start else -1
                    for bit, (symbol_sum, isi_sum) in zip(bits, sums):
                        sign = 1 if bit else -1
                        score += sign * symbol_sum + previous * isi_sum - sign * previous * 92 * level
                        previous = sign
                    best = score if best is None else max(best, score)
                scores[bits] = best
            ranked = sorted(scores.values(), reverse=True)
            if length > 1 and ranked[0] == ranked[1]:
                continue
            winner = max(scores, key=scores.get)
            gray = int("".join(str(bit) for bit in winner), 2)
            self.assertEqual(model.detect_gray(words_a, words_b, frac, level), gray)
            checked += 1
        self.assertGreater(checked, 250)

    def test_modulo_metrics_at_full_scale(self):
        # Unbounded metrics with the same tie rules decide exactly as the 18-bit ones.
        def unbounded(words_a, words_b, frac, level):
            metric = [-32768, 0]
            survivor = [0, 0]
            for a, b in zip(words_a, words_b):
                symbol_sum, isi_sum = model.symbol_sums(a, b, model.TID_WEIGHTS[frac], model.TID_WEIGHTS[0])
                following = []
                for state in (0, 1):
                    sign = 1 if state else -1
                    candidate = [metric[p] + sign * symbol_sum + (2 * p - 1) * isi_sum
                                 - sign * (2 * p - 1) * 92 * level for p in (0, 1)]
                    chosen = 1 if candidate[1] >= candidate[0] else 0
                    following.append((candidate[chosen], survivor[chosen] << 1 | state))
                metric = [following[0][0], following[1][0]]
                survivor = [following[0][1], following[1][1]]
            return survivor[1 if metric[1] >= metric[0] else 0]

        rng = random.Random(5)
        for trial in range(600):
            frac = rng.randrange(16)
            level = rng.choice((0, 63, rng.randint(0, 63)))
            extreme = trial % 2 == 0
            words_a = []
            words_b = []
            for _ in range(20):
                for words in (words_a, words_b):
                    if extreme:
                        words.append([rng.choice((-32, 31)) for _ in range(4)])
                    else:
                        words.append([rng.randint(-32, 31) for _ in range(4)])
            self.assertEqual(model.detect_gray(words_a, words_b, frac, level),
                             unbounded(words_a, words_b, frac, level))

    def test_following_weights_lower_error_rate(self):
        level = 6
        noise = 4.0
        trials = 400
        rates = {}
        for frac in (0, 8):
            rng = random.Random(6)
            errors = {True: 0, False: 0}
            for _ in range(trials):
                track = rng.randrange(1 << 20)
                words_a, words_b = readback_symbols(level, track, 20, frac, noise, rng)
                for follow in (True, False):
                    errors[follow] += decoded_track(words_a, words_b, frac, level, follow) != track
            rates[frac] = {follow: count / trials for follow, count in errors.items()}

        self.assertEqual(rates[0][True], rates[0][False])
        self.assertLess(rates[8][True], 0.02)
        self.assertGreater(rates[8][False], 4 * rates[8][True] + 0.03)

    def test_gray_to_binary(self):
        for track in list(range(4096)) + [(1 << 20) - 1, 0x80000, 0x7FFFF]:
            self.assertEqual(model.gray_to_binary(model.binary_to_gray(track)), track)
        self.assertEqual(model.gray_to_binary(0b1000), 0b1111)


# POSITION
class PositionTest(unittest.TestCase):
    def test_unwrap_period_boundaries(self):
        half = 1 << 15
        for k in range(8):
            period = 1 << (16 - k)
            for track in (0, 1, 5, (1 << 20) - 1):
                track_phase = track * period
                for step in (-half + 1, -half + 2, -1, 0, 1, half - 1, half):
                    unwrapped = model.unwrap(track, (track_phase + step) % 65536, k)
                    self.assertEqual(unwrapped, track_phase + step, "K %d track %d step %d" % (k, track, step))
                unwrapped = model.unwrap(track, (track_phase - half) % 65536, k)
                self.assertEqual(unwrapped, track_phase + half)

    def test_scale_and_merge_rounding(self):
        self.assertEqual(model.scale(1 << 16, 0x4000, 0), 4096)
        self.assertEqual(model.scale(-(1 << 16), 0x4000, 0), -4096)
        self.assertEqual(model.scale(1 << 9, 0x4000, 7), 4096)
        self.assertEqual(model.scale(8, 0x4000, 0), 1)
        self.assertEqual(model.scale(7, 0x4000, 0), 0)
        self.assertEqual(model.scale(-8, 0x4000, 0), 0)
        self.assertEqual(model.scale(-9, 0x4000, 0), -1)
        self.assertEqual(model.merge(3, 4), 4)
        self.assertEqual(model.merge(-3, -4), -3)
        self.assertEqual(model.merge(-1, 0), 0)
        self.assertEqual(model.add_offset(10, 0xFFFFFFFF), 9)
        self.assertTrue(model.is_consistent(100, 356, 256))
        self.assertFalse(model.is_consistent(100, 357, 256))

    def test_saturation_at_both_ends(self):
        self.assertEqual(model.position_word(-1), 0)
        self.assertEqual(model.position_word(-(1 << 40)), 0)
        self.assertEqual(model.position_word(0), 0)
        self.assertEqual(model.position_word(model.POSITION_MAX), model.POSITION_MAX)
        self.assertEqual(model.position_word(model.POSITION_MAX + 1), model.POSITION_MAX)

        top = (1 << 20) - 1
        below = model.unwrap(0, model.angle_difference(0, 0x1000), 0)
        self.assertLess(below, 0)
        self.assertEqual(model.position_word(model.add_offset(model.scale(below, 0x4000, 0), 0)), 0)
        above = model.unwrap(top, model.angle_difference(0x6000, 0), 0)
        value = model.add_offset(model.scale(above, 0x4000, 0), 4096)
        self.assertGreater(value, model.POSITION_MAX)
        self.assertEqual(model.position_word(value), model.POSITION_MAX)


# CORRELATOR
class CorrelatorTest(unittest.TestCase):
    def test_round_and_saturate(self):
        cases = {0: 0, 7: 0, 8: 1, -8: 0, -9: -1, 23: 1, 24: 2, -24: -1, -25: -2,
                 16 * 32767 + 7: 32767, 16 * 32767 + 8: 32767, (1 << 21) - 1: 32767,
                 -16 * 32768 - 8: -32768, -(1 << 21): -32768, 16 * 32767 - 9: 32766}
        for accumulator, expected in cases.items():
            self.assertEqual(model.round_result(accumulator), expected, accumulator)

    def test_tables(self):
        self.assertEqual(model.ATAN[0], 8192)
        self.assertEqual((model.COS[0], model.SIN[16], model.COS[32], model.SIN[48]), (127, 127, -127, -127))
        self.assertEqual(model.table_index(0xFE00), 0)
        self.assertEqual(model.table_index(0xFDFF), 63)
        self.assertEqual(model.table_index(0x0200), 1)
        self.assertEqual(model.TID_WEIGHTS[0], ([0, 64, 0, -64], [23, 23, -23, -23]))
        self.assertEqual(model.TID_WEIGHTS[8], ([45, 45, -45, -45], [32, 0, -32, 0]))

    def test_capture_word_packing(self):
        word = model.capture_word(-1, 2, -32768, 32767)
        self.assertEqual(word, 0x7FFF_8000_0002_FFFF)


# ALIGNMENT
class AlignmentTest(unittest.TestCase):
    def test_every_separation(self):
        rng = random.Random(7)
        stream = [rng.randint(-32, 31) for _ in range(4 * 400 + 1100)]
        for s_int in list(range(0, 1001)) + [1001, 1023]:
            separation = min(s_int, 1000)
            delay_words, shift = model.alignment(s_int)
            self.assertTrue(0 <= shift <= 3 and 4 * delay_words - shift == separation)
            # reader B sees reader A's samples separation samples later
            a_words = [model.pack_word(stream[4 * n:4 * n + 4]) for n in range(300)]
            padded = [0] * separation + stream
            b_words = [model.pack_word(padded[4 * n:4 * n + 4]) for n in range(560)]
            for cycle in (16 + delay_words, 40 + delay_words, 299 + delay_words):
                self.assertEqual(model.aligned_a(a_words, cycle, delay_words),
                                 model.aligned_b(b_words, cycle, shift), "S_INT %d cycle %d" % (s_int, cycle))

    def test_phase_offset_rule(self):
        self.assertEqual(model.phase_offset(0x2000, 8), 0x1000)
        self.assertEqual(model.phase_offset(0x2000, 0), 0)
        self.assertEqual(model.phase_offset(0x0001, 8), 0x0001)
        self.assertEqual(model.phase_offset(0x0001, 7), 0)


# WEDGES
class WedgeTest(unittest.TestCase):
    config = model.Config(tid_start=16, tid_len=16, tid_level=18, f1_start=32, f2_start=56,
                          field_len=24, chevron_k=1, cons_limit=256)

    def test_noiseless_position(self):
        rng = random.Random(8)
        for separation in (0, 1, 6.25, 11, 56, 57, 60, 333.5, 999.9375, 1000, 1000.5):
            for k in (0, 1, 3, 7):
                config = model.Config(**{**self.config.__dict__, "chevron_k": k})
                slope = rng.choice((0x3C00, 0x4000, 0x4500))
                offset = rng.randint(-5000, 5000)
                entry = model.Entry.for_separation(slope, offset, rng.choice((0x1800, 0x2000, 0x2800)), separation)
                tables = {(table, model.entry_address(5, 17)): value for table, value in entry.words().items()}
                y = rng.uniform(100, 60000)
                pulse = generate.Pulse(5, 17, y_b=y, noise=0.0)
                delay_words, _ = model.alignment(entry.s_int)
                n_cycles = model.last_cycle(config, delay_words) + 1
                a_words, b_words = generate.synthesize(config, entry, pulse, n_cycles, rng)
                result = model.demodulate_wedge(config, tables, 5, 17, a_words, b_words)
                self.assertEqual(result.track, pulse.written_track)

                # Six-bit samples of a periodic field leave a fixed angle bias of up to about 400 LSBs.
                label = "S %s K %d" % (separation, k)
                ideal = y / 2 ** k % 1 * 65536
                for reader in (result.reader_a, result.reader_b):
                    self.assertLess(abs(angle_error(reader.difference, ideal)), 500, label)
                expected = y * 4096 * slope / 16384 + offset
                tolerance = 4096 * 2 ** k * 500 / 65536 * slope / 16384 + 2
                self.assertLess(abs(result.merged - expected), tolerance, label)
                self.assertEqual(result.last, model.last_cycle(config, delay_words))

    def test_outcomes(self):
        entry = model.Entry.for_separation(0x4000, 0, 0x2000, 0)
        tables = {(table, 0): value for table, value in entry.words().items()}
        last = model.last_cycle(self.config, 0)
        schedule = [(0, 0, last + 1, 3), (0, 0, last + 1, 2), (0, 0, 10, 20), (0, 0, 1, 3),
                    (0, 0, 5, 4), (0, 0, last, 4), (0, 0, last + 1, 1)]
        self.assertEqual(model.wedge_outcomes(self.config, tables, schedule),
                         [model.COMPLETE, model.COMPLETE, model.IGNORED, model.ABORTED,
                          model.IGNORED, model.ABORTED, model.COMPLETE])

    def test_configuration_rules(self):
        self.assertEqual(self.config.violations(), [])
        broken = model.Config(**{**self.config.__dict__, "tid_start": 15})
        self.assertEqual(len(broken.violations()), 1)
        broken = model.Config(**{**self.config.__dict__, "f2_start": 500})
        self.assertEqual(len(broken.violations()), 1)
        broken = model.Config(**{**self.config.__dict__, "f1_start": 31})
        self.assertEqual(len(broken.violations()), 1)


# DIRECTED SETS
def sliced_angle(directions, vector, number):
    angle = 0x8000 if vector[0] < 0 else 0
    for i, direction in enumerate(directions):
        angle += -model.ATAN[i] if direction >> number & 1 else model.ATAN[i]
    return angle % model.PHASE_MODULUS


def weights_with(row, index, kind, value):
    symbol, isi = list(row[0]), list(row[1])
    weights = symbol if kind == "S" else isi
    weights[index] = value
    weights[index + 2] = -value
    return symbol, isi


class DirectedSetTest(unittest.TestCase):
    def test_sliced_cordic_matches_model(self):
        rng = random.Random(12)
        vectors = list(generate.cordic_vectors()) + [generate.random_vector(rng) for _ in range(300)]
        vectors += [(-32768, -32768), (-32768, 32767), (32767, -32768), (0, 0), (-1, 0)]
        ones = (1 << len(vectors)) - 1
        i_slices = generate.to_slices([i for i, _ in vectors], 16)
        q_slices = generate.to_slices([q for _, q in vectors], 16)
        for iterations in range(model.MIN_ITERATIONS, model.MAX_ITERATIONS + 1):
            directions = generate.cordic_directions(i_slices, q_slices, ones, iterations)
            for number, vector in enumerate(vectors):
                self.assertEqual(sliced_angle(directions, vector, number), model.cordic_angle(*vector, iterations),
                                 "N = %d, vector %s" % (iterations, vector))

    # Each fault that turns a direction for some vector of the pool must move the position of
    # some wedge of the set, so that the four angles of a wedge do not cancel.
    def test_cordic_set_shows_every_fault_of_its_pool(self):
        iterations = model.DEFAULT_ITERATIONS
        pool = generate.cordic_pool(random.Random(808), iterations)
        ones = (1 << len(pool)) - 1
        i_slices = generate.to_slices([i for i, _ in pool], 16)
        q_slices = generate.to_slices([q for _, q in pool], 16)
        good = generate.cordic_directions(i_slices, q_slices, ones, iterations)
        faults = [fault for fault in generate.cordic_faults(iterations)
                  if generate.cordic_directions(i_slices, q_slices, ones, iterations, fault) != good]
        self.assertGreater(len(faults), len(generate.cordic_faults(iterations)) // 2)

        vectors = generate.cordic_vectors()
        self.assertEqual(len(vectors) % 4, 0)
        changes = generate.angle_changes(vectors, iterations, faults)
        hidden = []
        for fault in faults:
            change = changes[fault]
            if not any((change[k] - change[k + 1] + change[k + 2] - change[k + 3]) % model.PHASE_MODULUS
                       for k in range(0, len(vectors), 4)):
                hidden.append(fault)
        self.assertEqual(hidden, [])

    def test_cordic_fields_reach_their_results(self):
        case_set = generate.cordic_set()
        for wedge in generate.build_wedges(case_set):
            a = wedge.result.reader_a
            b = wedge.result.reader_b
            self.assertEqual(((a.i1, a.q1), (a.i2, a.q2), (b.i1, b.q1), (b.i2, b.q2)), wedge.pulse.field_vectors)

    # Every bit of every weight constant, inverted, must move the position of some wedge.
    def test_every_weight_bit_moves_a_position(self):
        case_set = generate.weights_set()
        config = case_set.config
        wedges = generate.build_wedges(case_set)
        original = model.TID_WEIGHTS
        rows = [("a", frac) for frac in range(16)] + [("b", 0)]
        missed = []
        for reader, frac in rows:
            for index, kind, bit in itertools.product((0, 1), ("S", "Q"), range(8)):
                weight = generate.tid_weight(frac, reader, index, kind)
                inverted = model.to_signed((weight & 0xFF) ^ (1 << bit), 8)
                moved = False
                for wedge in wedges:
                    if reader == "a" and wedge.entry.s_frac != frac:
                        continue
                    # Row 16 stands for reader A's row, so row 0 can change for reader B alone.
                    table = list(original) + [original[wedge.entry.s_frac]]
                    if reader == "a":
                        table[16] = weights_with(table[16], index, kind, inverted)
                    else:
                        table[0] = weights_with(table[0], index, kind, inverted)
                    model.TID_WEIGHTS = table
                    try:
                        symbols = wedge.pulse.tid_symbols
                        gray = model.detect_gray([a for a, _ in symbols], [b for _, b in symbols], 16,
                                                 config.tid_level)
                    finally:
                        model.TID_WEIGHTS = original
                    track = model.gray_to_binary(gray)
                    if track == wedge.result.track:
                        continue
                    value_a, value_b = (
                        model.add_offset(model.scale(model.unwrap(track, reader.difference, config.chevron_k),
                                                     wedge.entry.slope, config.chevron_k), wedge.entry.offset)
                        for reader in (wedge.result.reader_a, wedge.result.reader_b))
                    if model.position_word(model.merge(value_a, value_b)) != wedge.result.sv_pos:
                        moved = True
                        break
                if not moved:
                    missed.append((reader, frac, index, kind, bit))
        self.assertEqual(missed, [])


# CASE FILES
class CaseFileTest(unittest.TestCase):
    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for case_set in generate.case_sets():
                generate.write_set(case_set, directory)
            names = sorted(os.listdir(directory))
            match, mismatch, errors = filecmp.cmpfiles(directory, generate.CASES, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_files_replay(self):
        for case_set in generate.case_sets():
            words = read_case_file(os.path.join(generate.CASES, case_set.name + ".hex"))
            self.assertEqual(words[0], generate.MAGIC)
            self.assertEqual(words[-1], generate.END_WORD)
            n_config = words[1] >> 32 & 0xFFFF
            n_tables = words[1] >> 16 & 0xFFFF
            n_wedges = words[1] & 0xFFFF
            position = 2

            registers = {}
            for word in words[position:position + n_config]:
                registers[word >> 32 & 0xFFFF] = word & 0xFFFFFFFF
            position += n_config
            tid_window = registers[model.REGISTER_TID_WINDOW]
            field_window = registers[model.REGISTER_FIELD_WINDOW]
            field_config = registers[model.REGISTER_FIELD_CONFIG]
            config = model.Config(tid_start=tid_window & 0xFF, tid_len=tid_window >> 8 & 0x1F,
                                  tid_level=tid_window >> 16 & 0x3F, f1_start=field_window & 0x1FF,
                                  f2_start=field_window >> 16 & 0x1FF, field_len=field_config & 0x7F,
                                  chevron_k=field_config >> 8 & 0x7, cons_limit=field_config >> 16)
            self.assertEqual(config.violations(), [])

            tables = {}
            for word in words[position:position + n_tables]:
                tables[(word >> 48 & 0xFF, word >> 32 & 0xFFFF)] = word & 0xFFFFFFFF
            position += n_tables

            schedule = []
            replayed = []
            for _ in range(n_wedges):
                header = words[position]
                head = header >> 52 & 0xF
                zone = header >> 47 & 0x1F
                n_cycles = header >> 16 & 0xFFFF
                gap = header & 0xFFFF
                samples = words[position + 1:position + 1 + n_cycles]
                expected = words[position + 1 + n_cycles:position + 5 + n_cycles]
                position += 5 + n_cycles
                self.assertGreaterEqual(gap, 1)
                schedule.append((head, zone, n_cycles, gap))
                replayed.append((header, head, zone, samples, expected))
            self.assertEqual(position, len(words) - 1)

            outcomes = model.wedge_outcomes(config, tables, schedule)
            for outcome, (header, head, zone, samples, expected) in zip(outcomes, replayed):
                flags = header >> 56
                self.assertEqual(flags & 1, int(outcome == model.COMPLETE))
                if outcome != model.COMPLETE:
                    continue
                a_words = [word >> 24 & 0xFFFFFF for word in samples]
                b_words = [word & 0xFFFFFF for word in samples]
                result = model.demodulate_wedge(config, tables, head, zone, a_words, b_words,
                                                iterations=case_set.iterations)
                self.assertEqual(header >> 32 & 0x7FFF, result.last)
                self.assertEqual(flags >> 1 & 1, int(result.consistent))
                spread = abs(result.reader_a.value - result.reader_b.value)
                self.assertEqual(expected, [result.sv_pos << 32 | int(result.consistent),
                                            spread << 32 | result.track, result.capture_a, result.capture_b])

    def test_sets_cover_their_cases(self):
        wedges = {s.name: generate.build_wedges(s) for s in generate.case_sets()}

        def results(name):
            return [w.result for w in wedges[name] if w.result is not None]

        ends = results("ends")
        self.assertIn(0, [r.sv_pos for r in ends])
        self.assertIn(model.POSITION_MAX, [r.sv_pos for r in ends])
        self.assertIn(False, [r.consistent for r in ends])
        self.assertIn((1 << 20) - 1, [r.track for r in ends])

        captured = [value for r in results("capture") for reader in (r.reader_a, r.reader_b)
                    for value in (reader.i1, reader.q1, reader.i2, reader.q2)]
        self.assertIn(32767, captured)
        self.assertIn(-32768, captured)

        separations = {w.entry.separation for w in wedges["separations"]}
        self.assertTrue({0, 6, 11, 56, 57, 60, 1000, 1000.5, 6.25} <= separations)
        self.assertIn(1023, {w.entry.s_int for w in wedges["separations"]})

        fraction = wedges["fraction"]
        self.assertTrue(all(w.result.track == w.pulse.written_track for w in fraction))
        self.assertTrue(any(w.fixed_track != w.pulse.written_track for w in fraction))

        workload = wedges["workload"]
        self.assertGreaterEqual(len(workload), 24)
        pairs = list(zip(workload, workload[1:]))
        self.assertTrue(all(w.n_cycles + w.gap == w.last + 4 for w in workload))
        self.assertTrue(any(a.pulse.head == b.pulse.head and a.pulse.zone != b.pulse.zone for a, b in pairs))
        self.assertTrue(any(a.pulse.head != b.pulse.head and a.pulse.zone == b.pulse.zone for a, b in pairs))

        outcomes = [w.outcome for w in wedges["aborts"]]
        self.assertEqual(outcomes.count(model.ABORTED), 4)
        self.assertEqual(outcomes.count(model.IGNORED), 1)

        self.assertEqual({w.entry.s_frac for w in fraction}, set(range(16)))

        # The limit sweep needs both signs of V_A - V_B in the workload set.
        signs = {(r.reader_a.value > r.reader_b.value) for r in results("workload")
                 if r.reader_a.value != r.reader_b.value}
        self.assertEqual(signs, {False, True})

        for name, set_wedges in wedges.items():
            self.assertTrue(all(w.result is None or w.result.track == w.pulse.written_track
                                for w in set_wedges), name)

    def test_sets_vary_every_field_bit(self):
        sets = [s for s in generate.case_sets() if s.name in BENCH_SETS]
        self.assertEqual({s.name for s in sets}, set(BENCH_SETS))
        fields = {"tid_start": 8, "tid_len": 5, "tid_level": 6, "f1_start": 9, "f2_start": 9,
                  "field_len": 7, "chevron_k": 3}
        for name, width in fields.items():
            values = [getattr(s.config, name) for s in sets]
            ones = 0
            zeros = 0
            for value in values:
                ones |= value
                zeros |= ~value & ((1 << width) - 1)
            self.assertEqual(ones, (1 << width) - 1, "%s never sets some bit: %s" % (name, values))
            self.assertEqual(zeros, (1 << width) - 1, "%s never clears some bit: %s" % (name, values))

        # Steps with low bits set reach the low NCO phase bits.
        entries = [e for s in sets for e in s.entries.values()]
        self.assertGreaterEqual(sum(e.step & 1 for e in entries), 8)
        self.assertTrue(any(e.offset_a & 0x3FF for e in entries))


if __name__ == "__main__":
    unittest.main()
