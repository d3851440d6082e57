# ----------------------------------------------------------------------
# test_czt_model.py   unit tests of the chirp-Z reference model
# ----------------------------------------------------------------------

import pathlib
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

import numpy

import czt_model as model

MODEL_DIR = pathlib.Path(__file__).resolve().parent
GENERATOR = MODEL_DIR / "gen_vectors.py"
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"


def as_complex(points):
    return numpy.array([complex(real, imag) for real, imag in points])


def tone(amplitude, step, count=model.BINS):
    return [model.complex_product((amplitude, 0),
                                  model.coefficient((step * n) & model.PHASE_MASK))
            for n in range(count)]


# ----------------------------------------------------------------------
# Quarter-wave table
# ----------------------------------------------------------------------


class QuarterWaveTableTest(unittest.TestCase):

    def test_table_values(self):
        self.assertEqual(len(model.QUARTER_WAVE), 257)
        self.assertEqual(model.QUARTER_WAVE[0], 0)
        self.assertEqual(model.QUARTER_WAVE[128], 23170)
        self.assertEqual(model.QUARTER_WAVE[256], 32767)

    def test_cardinal_phases(self):
        self.assertEqual(model.coefficient(0x00000000), (32767, 0))
        self.assertEqual(model.coefficient(0x40000000), (0, 32767))
        self.assertEqual(model.coefficient(0x80000000), (-32767, 0))
        self.assertEqual(model.coefficient(0xC0000000), (0, -32767))

    def test_low_phase_bits_unused(self):
        self.assertEqual(model.coefficient(0x003FFFFF), (32767, 0))
        self.assertEqual(model.coefficient(0x00400000),
                         (model.QUARTER_WAVE[255], model.QUARTER_WAVE[1]))

    def test_quadrants_rotate(self):
        rng = random.Random(3)
        for _ in range(500):
            phase = rng.getrandbits(32)
            cosine, sine = model.coefficient(phase)
            turned = model.coefficient((phase + 0x40000000) & model.PHASE_MASK)
            self.assertEqual(turned, (-sine, cosine))


# ----------------------------------------------------------------------
# Rounding, saturation and the complex product
# ----------------------------------------------------------------------


class ArithmeticTest(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(model.rnd(1, 1), 1)
        self.assertEqual(model.rnd(-1, 1), 0)
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -1)
        self.assertEqual(model.rnd(1 << 14, 15), 1)
        self.assertEqual(model.rnd(-(1 << 14), 15), 0)
        self.assertEqual(model.rnd(-(1 << 14) - 1, 15), -1)
        self.assertEqual(model.rnd(-(3 << 18), 19), -1)

    def test_saturation(self):
        self.assertEqual(model.sat(32767), 32767)
        self.assertEqual(model.sat(32768), 32767)
        self.assertEqual(model.sat(-32768), -32768)
        self.assertEqual(model.sat(-32769), -32768)
        self.assertEqual(model.sat(10 ** 9), 32767)

    def test_product_rounding(self):
        self.assertEqual(model.complex_product((1, 0), (16384, 0)), (1, 0))
        self.assertEqual(model.complex_product((-1, 0), (16384, 0)), (0, 0))
        self.assertEqual(model.complex_product((0, 1), (0, 16384)), (0, 0))
        self.assertEqual(model.complex_product((0, -1), (0, 16384)), (1, 0))

    def test_product_saturation(self):
        self.assertEqual(model.complex_product((-32768, 0), (-32768, 0)), (32767, 0))
        self.assertEqual(model.complex_product((-32768, -32768), (32767, -32767)),
                         (-32768, 0))

    def test_unity_coefficient_is_32767(self):
        self.assertEqual(model.complex_product((-32768, 32767), model.coefficient(0)),
                         (-32767, 32766))

    def test_word_packing(self):
        self.assertEqual(model.pack_word((-2, 1)), 0x0001FFFE)
        self.assertEqual(model.unpack_word(0x80007FFF), (32767, -32768))


# ----------------------------------------------------------------------
# Radix-8 butterfly
# ----------------------------------------------------------------------


class ButterflyTest(unittest.TestCase):

    def test_against_fft(self):
        rng = random.Random(5)
        for _ in range(300):
            points = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000))
                      for _ in range(8)]
            forward = as_complex(model.butterfly(points))
            inverse = as_complex(model.butterfly(points, inverse=True))
            spectrum = numpy.fft.fft(as_complex(points)) / 8
            self.assertLess(numpy.abs(forward.real - spectrum.real).max(), 0.56)
            self.assertLess(numpy.abs(forward.imag - spectrum.imag).max(), 0.56)
            back = numpy.fft.ifft(as_complex(points))
            self.assertLess(numpy.abs(inverse.real - back.real).max(), 0.56)
            self.assertLess(numpy.abs(inverse.imag - back.imag).max(), 0.56)

    def test_one_rounding_of_exact_sum(self):
        points = [(4, -4)] + [(0, 0)] * 7
        self.assertEqual(model.butterfly(points), [(1, 0)] * 8)
        self.assertEqual(model.butterfly(points, inverse=True), [(1, 0)] * 8)

    def test_saturation(self):
        points = []
        for n in range(8):
            c, d = model.FORWARD_WEIGHTS[n]
            real = 32767 if c > 0 else -32768 if c < 0 else 0
            imag = -32768 if d > 0 else 32767 if d < 0 else 0
            points.append((real, imag))
        self.assertEqual(model.butterfly(points)[1][0], 32767)


# ----------------------------------------------------------------------
# Chirp generator
# ----------------------------------------------------------------------


class ChirpTest(unittest.TestCase):

    def test_accumulation_matches_formula(self):
        rng = random.Random(7)
        pairs = [(0, 0), (0xFFFFFFFF, 0xFFFFFFFF), (0x80000000, 0x7FFFFFFF),
                 (0xFFF00000, 0x12345678)]
        pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(50)]
        for chirp, theta in pairs:
            beats = model.chirp_phases(chirp, theta)
            for j in range(model.BEATS):
                for lane in range(4):
                    self.assertEqual(beats[j][lane],
                                     model.chirp_phase(chirp, theta, j + 64 * lane))

    def test_direct_formula(self):
        self.assertEqual(model.chirp_phase(3, 5, 10), 250)
        self.assertEqual(model.chirp_phase(0, 1, 1), 0xFFFFFFFF)


# ----------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------


class TransformTest(unittest.TestCase):

    def test_forward_passes_give_digit_reversed_spectrum(self):
        rng = random.Random(11)
        samples = [(rng.randrange(-8000, 8000), rng.randrange(-8000, 8000))
                   for _ in range(model.BINS)]
        products = model.premultiply(samples, 0, 0)
        unity = [(32767, 0)] * model.POINTS
        memory = [(0, 0)] * model.POINTS
        for pass_name in ("F1", "F2", "F3"):
            model.run_pass(memory, pass_name, 0, unity, products)
        padded = numpy.concatenate([as_complex(samples), numpy.zeros(256)])
        spectrum = numpy.fft.fft(padded) / 512
        result = as_complex(memory)
        for location in range(model.POINTS):
            expected = spectrum[model.digit_reverse(location)]
            self.assertLess(abs(result[location] - expected), 2.5)

    def test_inverse_passes_give_natural_order(self):
        rng = random.Random(13)
        memory = [(rng.randrange(-8000, 8000), rng.randrange(-8000, 8000))
                  for _ in range(model.POINTS)]
        spectrum = numpy.zeros(model.POINTS, dtype=complex)
        for location, point in enumerate(memory):
            spectrum[model.digit_reverse(location)] = complex(*point)
        for pass_name in ("I1", "I2", "I3"):
            model.run_pass(memory, pass_name, 0, None)
        expected = numpy.fft.ifft(spectrum)
        self.assertLess(numpy.abs(as_complex(memory) - expected).max(), 2.5)

    def test_firmware_kernel_fills_range(self):
        kernel, gain = model.firmware_kernel(0xFFF00000)
        components = [value for word in kernel for value in word]
        self.assertEqual(max(abs(value) for value in components), 32767)
        self.assertNotIn(-32768, components)
        self.assertGreater(gain, 0)

    def test_tone_against_chirp_z(self):
        rng = random.Random(17)
        for chirp, peak_bin, amplitude in ((0xFFF00000, 77, 8192),
                                           (0x00180000, 190, 6000),
                                           (0xFFF00000, 3, 8192)):
            theta = rng.getrandbits(32)
            kernel, gain = model.firmware_kernel(chirp)
            samples = tone(amplitude, model.zoom_bin_phase(theta, chirp, peak_bin))
            bins = as_complex(model.window_bins(samples, theta, chirp, kernel))
            reference = model.reference_bins(samples, theta, chirp, gain)
            self.assertEqual(int(numpy.argmax(numpy.abs(bins))), peak_bin)
            self.assertEqual(int(numpy.argmax(numpy.abs(reference))), peak_bin)
            peak = abs(reference[peak_bin])
            self.assertLess(numpy.abs(bins - reference).max(), 0.05 * peak)

    def test_first_pass_ignores_memory(self):
        rng = random.Random(19)
        samples = [(rng.randrange(-9000, 9000), rng.randrange(-9000, 9000))
                   for _ in range(model.BINS)]
        kernel = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                  for _ in range(model.POINTS)]
        stale = [(rng.randrange(-32768, 32768), 1) for _ in range(model.POINTS)]
        clean = model.transform_window(samples, 5, 77, kernel)
        reused = model.transform_window(samples, 5, 77, kernel, stale)
        self.assertEqual(clean, reused)

    def test_samples_after_last_beat_are_zero(self):
        beats = [(1 << 128) - 1] * model.BEATS
        samples = model.window_samples(beats, 17)
        for n in range(model.BINS):
            expected = (-1, -1) if n % 64 <= 17 else (0, 0)
            self.assertEqual(samples[n], expected)

    def test_beat_packing(self):
        samples = [(n, -n) for n in range(model.BINS)]
        beats = model.input_beats(samples)
        self.assertEqual(beats[1] & 0xFFFFFFFF, model.pack_word((1, -1)))
        self.assertEqual(beats[1] >> 96, model.pack_word((193, -193)))
        self.assertEqual(model.window_samples(beats), samples)
        self.assertEqual(model.output_beats(samples)[2] >> 32 & 0xFFFFFFFF,
                         model.pack_word((9, -9)))


# ----------------------------------------------------------------------
# Bank maps
# ----------------------------------------------------------------------


class BankMapTest(unittest.TestCase):

    def test_butterfly_points_in_eight_banks(self):
        for pass_name in model.PASSES:
            covered = set()
            for b in range(model.BUTTERFLIES):
                banks = []
                for lane in range(model.LANES):
                    location = model.lane_location(pass_name, b, lane)
                    covered.add(location)
                    bank, _ = model.bank_map(location, 2)
                    banks.append(bank)
                    self.assertEqual(bank, (lane + model.bank_rotation(b)) % 8)
                self.assertEqual(len(set(banks)), 8, (pass_name, b))
            self.assertEqual(covered, set(range(model.POINTS)))

    def test_consecutive_bins_in_four_banks(self):
        for slot in range(model.SLOTS):
            for t in range(model.BEATS):
                banks = {model.bank_map(k, slot)[0] for k in range(4 * t, 4 * t + 4)}
                self.assertEqual(len(banks), 4)

    def test_working_banks_hold_every_location_once(self):
        words = {model.bank_map(location, slot)
                 for slot in range(model.SLOTS) for location in range(model.POINTS)}
        self.assertEqual(len(words), model.SLOTS * model.POINTS)
        self.assertEqual({bank for bank, _ in words}, set(range(8)))
        self.assertEqual({address for _, address in words}, set(range(256)))

    def test_kernel_banks_feed_lane_pairs(self):
        places = set()
        for b in range(model.BUTTERFLIES):
            for lane in range(model.LANES):
                place = model.kernel_bank_map(8 * b + lane)
                self.assertEqual(place, (lane // 2, b, lane % 2))
                places.add(place)
        self.assertEqual(len(places), model.POINTS)


# ----------------------------------------------------------------------
# Drain and schedule
# ----------------------------------------------------------------------


class ScheduleTest(unittest.TestCase):

    def test_drain_follows_writes_of_lone_window(self):
        cycles = model.lone_window_cycles(12)
        i3_start = cycles["pass_starts"][-1]
        i3_issues = [i3_start + b for b in range(model.BUTTERFLIES)]
        drain = [cycles["drain_start"] + t for t in range(model.BEATS)]
        self.assertEqual(model.drain_hazards(i3_issues, drain, 12), [])

    def test_drain_hazard_with_low_digit_slow(self):
        i3_issues = [0] * model.BUTTERFLIES
        for order, b in enumerate(8 * (n % 8) + n // 8 for n in range(64)):
            i3_issues[b] = order
        drain = [64 + t for t in range(model.BEATS)]
        hazards = model.drain_hazards(i3_issues, drain, 12)
        self.assertIn(7, [k for k, _, _ in hazards])

    def test_lone_window_latency(self):
        cycles = model.lone_window_cycles(12)
        self.assertEqual(cycles["pass_starts"], [4, 80, 156, 232, 308, 384])
        self.assertEqual(cycles["i3_end"], 447)
        self.assertEqual(cycles["drain_start"], 448)
        self.assertEqual(cycles["first_output"], 452)
        self.assertEqual(cycles["last_output"], 515)
        run = model.schedule_windows(1)
        window = run["windows"][0]
        self.assertEqual(window["first_beat"], 0)
        starts = [window["issues"][name][0] for name in model.PASSES]
        self.assertEqual(starts, cycles["pass_starts"])
        self.assertEqual(window["issues"]["F1"][-1], 67)
        self.assertEqual(window["issues"]["I3"][-1], 447)
        self.assertEqual(window["drain_start"], 448)
        self.assertEqual(run["tlast_cycles"], [515])
        self.assertEqual(model.schedule_windows(1, source=[0])["windows"][0]["first_beat"], 4)
        second = model.schedule_windows(2, source=[-4, 78])["windows"][1]
        self.assertEqual(second["first_beat"], 144)
        self.assertEqual(run["drain_reads"][-1][0], 511)
        slots = [model.schedule_windows(2, source=[-4, t - 4])["windows"][1]["slot"]
                 for t in range(512, 516)]
        self.assertEqual(slots, [1, 1, 0, 0])

    def test_stream_rules(self):
        run = model.schedule_windows(24)
        issue_cycles = [cycle for cycle, _, _ in run["issues"]]
        self.assertEqual(len(issue_cycles), len(set(issue_cycles)))
        port_a = {cycle for cycle, _, name in run["issues"]
                  if name in model.PORT_A_PASSES}
        self.assertFalse(port_a & {cycle for cycle, _, _ in run["drain_reads"]})
        self.assertEqual([index for _, index, read in run["drain_reads"] if read == 63],
                         list(range(24)))
        for window in run["windows"]:
            for before, after in zip(model.PASSES, model.PASSES[1:]):
                self.assertGreaterEqual(window["issues"][after][0],
                                        window["issues"][before][-1] + model.LATENCY + 1)
            reads = [cycle for cycle, index, _ in run["drain_reads"]
                     if index == window["index"]]
            self.assertEqual(model.drain_hazards(window["issues"]["I3"], reads), [])
        spans = [(w["issues"]["F1"][0], w["issues"]["I3"][-1]) for w in run["windows"]]
        for cycle in range(0, max(end for _, end in spans), 7):
            self.assertLessEqual(sum(start <= cycle <= end for start, end in spans), 2)
        pair = model.schedule_windows(2)
        first_reads = [cycle for cycle, index, _ in pair["drain_reads"] if index == 0]
        second = pair["windows"][1]
        self.assertEqual((second["first_beat"], first_reads[-1]), (68, 775))
        self.assertEqual(second["issues"]["I3"][0], 777)
        self.assertEqual(second["tlast"] - second["first_beat"], 840)

    def test_window_rate(self):
        mean = model.mean_window_cycles()
        self.assertGreaterEqual(mean, 384)
        self.assertLessEqual(mean, 400)
        self.assertEqual(model.window_figures(), {
            "beat_spacing": 1, "sustained": 388, "budget": 400,
            "lone_first_output": 452, "lone_tlast": 515,
            "first_pair_apart": 68, "pair_apart": 132, "ready_low_after_pair": 580,
            "pair_to_pair": 776, "stream_first_latency": 779, "stream_latency": 843,
            "budget_wait": 52, "budget_latency": 855,
            "late_cycles": 8, "late_cycles_offered": 12})
        self.assertEqual(model.mean_window_cycles(source="free", late=12), 404)
        with self.assertRaises(ValueError):
            model.late_allowance(source="budget")


# ----------------------------------------------------------------------
# Four-lane arithmetic
# ----------------------------------------------------------------------


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def case_windows(name):
    """Chirp, kernel and windows (samples, theta, expected beats) of a case."""
    info = read_hex(CASES_DIR / (name + "_info.hex"))
    kernel = [model.unpack_word(word) for word in read_hex(CASES_DIR / (name + "_kernel.hex"))]
    lines = read_hex(CASES_DIR / (name + "_in.hex"))
    expected = read_hex(CASES_DIR / (name + "_out.hex"))
    windows = []
    for w in range(info[0]):
        header = lines[65 * w]
        beats = lines[65 * w + 1:65 * w + 65]
        samples = model.window_samples(beats, header >> 32 & 0xFF)
        windows.append((samples, header & model.PHASE_MASK,
                        expected[64 * w:64 * w + 64]))
    return info[1], kernel, windows


class FourLaneArithmeticTest(unittest.TestCase):

    def test_halves_equal_butterfly(self):
        rng = random.Random(23)
        extremes = (-32768, 32767, 0, 1, -1)
        cases = [[(rng.choice(extremes), rng.choice(extremes)) for _ in range(8)]
                 for _ in range(300)]
        cases += [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                   for _ in range(8)] for _ in range(700)]
        for points in cases:
            for inverse in (False, True):
                whole = model.butterfly(points, inverse)
                even, odd = model.butterfly_halves(points[0::2], points[1::2], inverse)
                self.assertEqual(even, whole[0::2])
                self.assertEqual(odd, whole[1::2])

    def test_join_sums_are_exact(self):
        rng = random.Random(29)
        for _ in range(200):
            points = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                      for _ in range(8)]
            for inverse, weights in ((False, model.FORWARD_WEIGHTS),
                                     (True, model.INVERSE_WEIGHTS)):
                even = model.four_point_sums(points[0::2], inverse)
                odd = model.four_point_sums(points[1::2], inverse)
                for k in range(8):
                    exact = [0, 0]
                    for n, (a, b) in enumerate(points):
                        c, d = weights[(n * k) % 8]
                        exact[0] += a * c - b * d
                        exact[1] += a * d + b * c
                    self.assertEqual(model.join_halves(even, odd, k, inverse), tuple(exact))

    def test_join_with_wrong_weight_differs(self):
        rng = random.Random(41)
        points = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                  for _ in range(8)]
        even = model.four_point_sums(points[0::2])
        odd = model.four_point_sums(points[1::2])
        whole = model.butterfly(points)
        swapped = model.butterfly_halves(points[1::2], points[0::2])
        self.assertNotEqual(swapped[1], whole[1::2])
        self.assertNotEqual(model.join_halves(even, odd, 1), model.join_halves(even, odd, 5))

    def test_kernel_rows_give_lane_words(self):
        rng = random.Random(31)
        kernel = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                  for _ in range(model.POINTS)]
        rows = model.kernel_rows(kernel)
        for b in range(model.BUTTERFLIES):
            for q in range(4):
                low, high = rows[q][b]
                self.assertEqual(low, kernel[8 * b + 2 * q])
                self.assertEqual(high, kernel[8 * b + 2 * q + 1])

    def test_case_bins_equal_eight_lanes(self):
        names = sorted(path.name[:-len("_info.hex")] for path in CASES_DIR.glob("*_info.hex"))
        self.assertEqual(names, ["early_tlast", "fullscale", "random", "tone", "zero"])
        windows = 0
        for name in names:
            chirp, kernel, cases = case_windows(name)
            for samples, theta, expected in cases:
                bins = model.window_bins_l4(samples, theta, chirp, kernel)
                self.assertEqual(bins, model.window_bins(samples, theta, chirp, kernel), name)
                self.assertEqual(model.output_beats(bins), expected, name)
                windows += 1
        self.assertEqual(windows, 34)

    def test_whole_memory_equal_eight_lanes(self):
        rng = random.Random(37)
        samples = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                   for _ in range(model.BINS)]
        kernel = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                  for _ in range(model.POINTS)]
        chirp = rng.getrandbits(32)
        theta = rng.getrandbits(32)
        products = model.premultiply(samples, chirp, theta)
        pairs = model.premultiplier_cycles(samples, chirp, theta)
        self.assertEqual(len(pairs), 2 * model.BEATS)
        for j in range(model.BEATS):
            self.assertEqual([n for n, _ in pairs[2 * j]], [j, j + 128])
            self.assertEqual([n for n, _ in pairs[2 * j + 1]], [j + 64, j + 192])
        for pair in pairs:
            for n, product in pair:
                self.assertEqual(product, products[n])
        self.assertEqual(model.transform_window_l4(samples, theta, chirp, kernel),
                         model.transform_window(samples, theta, chirp, kernel))


# ----------------------------------------------------------------------
# Four-lane schedule
# ----------------------------------------------------------------------


def issue_order_errors(run, lanes):
    """Issue cycles that carry two issues, halves out of order, F1 off its beat."""
    errors = []
    cycles = [cycle for cycle, _, _ in run["issues"]]
    errors += sorted({cycle for cycle in cycles if cycles.count(cycle) > 1})
    halves = model.issues_per_butterfly(lanes)
    for window in run["windows"]:
        for pass_name, issued in window["issues"].items():
            if len(issued) != model.BUTTERFLIES * halves:
                errors.append((window["index"], pass_name, "count"))
            for b in range(model.BUTTERFLIES):
                first = issued[halves * b]
                if issued[halves * b:halves * b + halves] != list(range(first, first + halves)):
                    errors.append((window["index"], pass_name, b))
        for j, beat in enumerate(window["beats"]):
            if window["issues"]["F1"][halves * j] != beat + 4:
                errors.append((window["index"], "F1", j))
    return errors


class FourLaneScheduleTest(unittest.TestCase):

    LANES = model.LANES_L4

    @classmethod
    def setUpClass(cls):
        cls.schedule = model.schedule_windows(12, lanes=cls.LANES)
        cls.accesses = model.port_accesses(cls.schedule, lanes=cls.LANES)

    def test_halves_read_four_banks(self):
        for pass_name in model.PORT_A_PASSES:
            for b in range(model.BUTTERFLIES):
                rotation = model.bank_rotation(b)
                locations = set()
                for half in range(2):
                    reads = model.issue_reads(pass_name, b, half, 1, self.LANES)
                    self.assertEqual([lane for lane, _, _, _ in reads],
                                     [half, half + 2, half + 4, half + 6])
                    self.assertEqual([bank for _, _, bank, _ in reads],
                                     [(rotation + half + 2 * q) % 8 for q in range(4)])
                    locations.update(location for _, location, _, _ in reads)
                self.assertEqual(locations, {model.lane_location(pass_name, b, lane)
                                             for lane in range(8)})

    def test_input_pacing(self):
        cycles = model.input_cycles(10, lanes=self.LANES)
        self.assertEqual([cycle for cycle, _ in cycles], list(range(10, 138, 2)))
        early = model.input_cycles(10, 17, lanes=self.LANES)
        self.assertEqual([cycle for cycle, _ in early], [cycle for cycle, _ in cycles])
        self.assertEqual([kind for _, kind in early], ["beat"] * 18 + ["fill"] * 46)
        self.assertEqual(model.f1_issue_cycles(10, self.LANES), [14, 15])
        self.assertEqual(model.f1_issue_cycles(10), [14])

    def test_fill_pacing(self):
        self.assertEqual(model.fill_cycles(44, 44, 18, self.LANES)[:3], [46, 48, 50])
        self.assertEqual(model.fill_cycles(45, 44, 18, self.LANES)[:3], [46, 48, 50])
        self.assertEqual(model.fill_cycles(50, 44, 18, self.LANES)[:3], [51, 53, 55])
        self.assertEqual(len(model.fill_cycles(44, 44, 18, self.LANES)), 46)
        self.assertEqual(model.fill_cycles(44, 44, 18)[:3], [45, 46, 47])
        self.assertEqual(model.fill_cycles(50, 44, 18)[:3], [51, 52, 53])

    def test_lone_window_latency(self):
        cycles = model.lone_window_cycles(lanes=self.LANES)
        self.assertEqual(cycles["pass_starts"], [4, 145, 286, 427, 568, 709])
        self.assertEqual(cycles["pass_ends"], [131, 272, 413, 554, 695, 836])
        self.assertEqual(cycles["drain_start"], 837)
        self.assertEqual(cycles["first_output"], 841)
        self.assertEqual(cycles["last_output"], 904)
        run = model.schedule_windows(1, lanes=self.LANES)
        window = run["windows"][0]
        self.assertEqual(window["beats"], list(range(0, 128, 2)))
        self.assertEqual([(window["issues"][name][0], window["issues"][name][-1])
                          for name in model.PASSES],
                         list(zip(cycles["pass_starts"], cycles["pass_ends"])))
        self.assertEqual(window["drain_start"], 837)
        self.assertEqual([cycle for cycle, _, _ in run["drain_reads"]], list(range(837, 901)))
        self.assertEqual(run["tlast_cycles"], [904])
        second = model.schedule_windows(2, lanes=self.LANES, source=[-4, 143])["windows"][1]
        self.assertEqual(second["first_beat"], 273)
        slots = [model.schedule_windows(2, lanes=self.LANES, source=[-4, t - 4])["windows"][1]["slot"]
                 for t in range(901, 905)]
        self.assertEqual(slots, [1, 1, 0, 0])

    def test_no_port_used_twice(self):
        self.assertEqual(model.port_collisions(self.accesses), [])
        run = model.schedule_windows(1, lanes=self.LANES)
        issued = run["windows"][0]["issues"]["F2"]
        issued[4] = issued[0]
        self.assertNotEqual(model.port_collisions(model.port_accesses(run, lanes=self.LANES)), [])

    def test_write_back_after_thirteen(self):
        self.assertEqual(model.level_latency(self.LANES), 13)
        self.assertEqual(model.write_back_errors(self.accesses, lanes=self.LANES), [])
        late = model.port_accesses(self.schedule, latency=14, lanes=self.LANES)
        self.assertNotEqual(model.write_back_errors(late, lanes=self.LANES), [])

    def test_drain_follows_writes(self):
        for window in self.schedule["windows"]:
            reads = [cycle for cycle, index, _ in self.schedule["drain_reads"]
                     if index == window["index"]]
            self.assertEqual(reads, list(range(window["drain_start"], window["drain_start"] + 64)))
            self.assertEqual(model.drain_hazards(window["issues"]["I3"], reads,
                                                 lanes=self.LANES), [])
        cycles = model.lone_window_cycles(lanes=self.LANES)
        i3 = [cycles["pass_starts"][-1] + n for n in range(128)]
        early = [cycles["pass_starts"][-1] + 100 + t for t in range(model.BEATS)]
        self.assertNotEqual(model.drain_hazards(i3, early, lanes=self.LANES), [])

    def test_drain_order(self):
        drained = [access for access in self.accesses if access[5] == "drain"]
        for window in self.schedule["windows"]:
            start = window["drain_start"]
            beats = [set() for _ in range(model.BEATS)]
            for cycle, _, _, _, index, _, k in drained:
                if index == window["index"]:
                    beats[cycle - start].add(k)
            self.assertEqual(beats, [set(range(4 * t, 4 * t + 4)) for t in range(model.BEATS)])
        for t in range(model.BEATS):
            self.assertEqual(len({bank for _, bank, _ in model.drain_beat_reads(t, 2)}), 4)

    def test_no_first_pass_half_on_second_half(self):
        self.assertEqual(issue_order_errors(self.schedule, self.LANES), [])
        run = model.schedule_windows(2, lanes=self.LANES)
        second = run["windows"][1]["issues"]["F1"][0]
        run["issues"].append((second + 1, 0, "F2"))
        self.assertNotEqual(issue_order_errors(run, self.LANES), [])

    def test_kernel_reads_hold_row(self):
        run = model.schedule_windows(1, lanes=self.LANES)
        start = run["windows"][0]["issues"]["F3"][0]
        reads = [access for access in model.port_accesses(run, lanes=self.LANES)
                 if access[1] == "K"]
        for q in range(4):
            own = [(cycle, row) for cycle, _, bank, row, _, _, _ in reads if bank == q]
            self.assertEqual(own, [(start + 2 * b + 4, b) for b in range(model.BUTTERFLIES)])

    def test_stream_rules(self):
        run = self.schedule
        port_a = {cycle for cycle, _, name in run["issues"] if name in model.PORT_A_PASSES}
        self.assertFalse(port_a & {cycle for cycle, _, _ in run["drain_reads"]})
        self.assertEqual([index for _, index, read in run["drain_reads"] if read == 63],
                         list(range(12)))
        for window in run["windows"]:
            for before, after in zip(model.PASSES, model.PASSES[1:]):
                self.assertGreaterEqual(window["issues"][after][0],
                                        window["issues"][before][-1] + 14)
            self.assertEqual(window["beats"], list(range(window["first_beat"],
                                                         window["first_beat"] + 128, 2)))
        spans = [(w["issues"]["F1"][0], w["issues"]["I3"][-1]) for w in run["windows"]]
        for cycle in range(0, max(end for _, end in spans), 7):
            self.assertLessEqual(sum(start <= cycle <= end for start, end in spans), 2)

    def test_window_rate(self):
        mean = model.mean_window_cycles(lanes=self.LANES)
        self.assertEqual(mean, 772)
        self.assertLessEqual(mean, 800)
        tlast = model.schedule_windows(16, lanes=self.LANES)["tlast_cycles"]
        intervals = [after - before for before, after in zip(tlast[4:15], tlast[5:15])]
        self.assertEqual(intervals, [260, 1284] * 5)
        self.assertEqual(model.window_figures(lanes=self.LANES), {
            "beat_spacing": 2, "sustained": 772, "budget": 800,
            "lone_first_output": 841, "lone_tlast": 904,
            "first_pair_apart": 132, "pair_apart": 260, "ready_low_after_pair": 1157,
            "pair_to_pair": 1544, "stream_first_latency": 1483, "stream_latency": 1611,
            "budget_wait": 122, "budget_latency": 1639,
            "late_cycles": 24, "late_cycles_offered": 28})
        self.assertEqual(model.mean_window_cycles(lanes=self.LANES, source="free", late=28), 804)
        pair = model.schedule_windows(2, lanes=self.LANES)
        first_reads = [cycle for cycle, index, _ in pair["drain_reads"] if index == 0]
        second = pair["windows"][1]
        self.assertEqual((second["first_beat"], first_reads[-1]), (132, 1479))
        self.assertEqual(second["issues"]["I3"][0], 1481)
        self.assertEqual(second["tlast"] - second["first_beat"], 1544)

    def test_eight_lane_ports(self):
        run = model.schedule_windows(6)
        accesses = model.port_accesses(run)
        self.assertEqual(model.port_collisions(accesses), [])
        self.assertEqual(model.write_back_errors(accesses), [])
        self.assertEqual(issue_order_errors(run, model.LANES), [])


# ----------------------------------------------------------------------
# Vector generator
# ----------------------------------------------------------------------


class GeneratorTest(unittest.TestCase):

    def run_check(self, folder):
        return subprocess.run([sys.executable, str(GENERATOR), "--check", "--out", str(folder)],
                              capture_output=True, text=True)

    def test_committed_cases_match(self):
        result = self.run_check(CASES_DIR)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_check_fails_on_changed_file(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = pathlib.Path(scratch) / "cases"
            shutil.copytree(CASES_DIR, copy)
            target = copy / "tone_out.hex"
            lines = target.read_text().splitlines()
            lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
            target.write_text("\n".join(lines) + "\n")
            result = self.run_check(copy)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("tone_out.hex", result.stdout)


if __name__ == "__main__":
    unittest.main()
