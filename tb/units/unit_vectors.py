# ----------------------------------------------------------------------
# unit_vectors.py   reference vectors for the arithmetic unit benches
# ----------------------------------------------------------------------

import argparse
import itertools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import czt_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF
EDGE_VALUES = (-32768, -32767, -16384, -1, 0, 1, 16384, 32767)
PASS_CODES = {"F1": 0, "F2": 1, "F3": 2, "I1": 3, "I2": 4, "I3": 5}


# ----------------------------------------------------------------------
# File output
# ----------------------------------------------------------------------


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def pack_points(points):
    return sum(model.pack_word(point) << (32 * lane) for lane, point in enumerate(points))


def random_point(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


# ----------------------------------------------------------------------
# Quarter-wave table: every index
# ----------------------------------------------------------------------


def quarter_wave(rng):
    words = []
    for index in range(1024):
        cosine, sine = model.coefficient(index << 22)
        words.append((model.pack_word((cosine, sine)) << 10) | index)
    return {"quarter_wave.hex": (words, 11)}


# ----------------------------------------------------------------------
# Complex product: edge grid, rounding points, random words
# ----------------------------------------------------------------------


def complex_mult(rng, count):
    pairs = []
    for a, b, c, d in itertools.product(EDGE_VALUES, repeat=4):
        pairs.append(((a, b), (c, d)))
    for _ in range(count // 4):
        a = rng.randrange(-32767, 32768, 2)
        b = rng.randint(-32768, 32767)
        c = rng.choice((16384, -16384))
        d = rng.choice((0, -32768))
        pairs.append(((a, b), (c, d)))
        pairs.append(((b, a), (d, c)))
    for _ in range(count):
        pairs.append((random_point(rng), random_point(rng)))
    words = []
    for point, weight in pairs:
        result = model.complex_product(point, weight)
        words.append((model.pack_word(result) << 64)
                     | (model.pack_word(weight) << 32)
                     | model.pack_word(point))
    return {"complex_mult.hex": (words, 24)}


# ----------------------------------------------------------------------
# Butterfly: edge points, full-scale patterns, random points
# ----------------------------------------------------------------------


def butterfly_cases(rng, count):
    cases = []
    for value in (-32768, 32767):
        for inverse in (0, 1):
            cases.append(([(value, value)] * 8, inverse))
            cases.append(([(value, -value - 1)] * 8, inverse))
    for _ in range(count // 2):
        points = [(rng.choice(EDGE_VALUES), rng.choice(EDGE_VALUES)) for _ in range(8)]
        cases.append((points, rng.randint(0, 1)))
    for _ in range(count // 4):
        points = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(8)]
        cases.append((points, rng.randint(0, 1)))
    for _ in range(count):
        points = [random_point(rng) for _ in range(8)]
        cases.append((points, rng.randint(0, 1)))
    for _ in range(count // 4):
        points = [(rng.randint(-64, 64), rng.randint(-64, 64)) for _ in range(8)]
        cases.append((points, rng.randint(0, 1)))
    return cases


def butterfly(rng, count):
    words = []
    for points, inverse in butterfly_cases(rng, count):
        result = model.butterfly(points, bool(inverse))
        words.append((pack_points(result) << 260) | (inverse << 256) | pack_points(points))
    return {"butterfly.hex": (words, 129)}


def butterfly_l4(rng, count):
    """Cycles of {valid, half, inverse, points} and the four outputs of each half.

    Half 0 carries points 0, 2, 4, 6 and half 1 points 1, 3, 5, 7 in the
    next cycle. Entry i of the expected list belongs to the half driven in
    cycle i: outputs 0, 2, 4, 6 for half 0 and 1, 3, 5, 7 for half 1.
    """
    stimulus = []
    expected = []
    for points, inverse in butterfly_cases(rng, count):
        while rng.random() < 0.3:
            stimulus.append((0, rng.randint(0, 1), rng.randint(0, 1), rng.getrandbits(128)))
            expected.append(0)
        result = model.butterfly(points, bool(inverse))
        for half in (0, 1):
            stimulus.append((1, half, inverse, pack_points(points[half::2])))
            expected.append((1 << 128) | pack_points(result[half::2]))
    words = [(v << 130) | (h << 129) | (i << 128) | d for v, h, i, d in stimulus]
    return {"butterfly_l4_stimulus.hex": (words, 33), "butterfly_l4_expected.hex": (expected, 33)}


# ----------------------------------------------------------------------
# Chirp generator and premultiplier: windows of beats
# ----------------------------------------------------------------------


def chirp_windows(rng, count):
    """Windows as (chirp, theta, samples, valid pattern)."""
    windows = []
    specials = (0, 1, MASK32, 0x80000000, 0x00400000, 0x7FFFFFFF)
    for index in range(count):
        if index < len(specials):
            chirp = specials[index]
            theta = specials[-1 - index]
        elif index % 3:
            theta = rng.getrandbits(32)
        else:
            chirp = rng.getrandbits(32)
            theta = rng.getrandbits(32)
        if index % 3 == 0:
            samples = [(rng.choice(EDGE_VALUES), rng.choice(EDGE_VALUES)) for _ in range(256)]
        else:
            samples = [random_point(rng) for _ in range(256)]
        last = 63 if index % 4 else rng.randint(0, 63)
        for n in range(256):
            if n % 64 > last:
                samples[n] = (0, 0)
        windows.append((chirp, theta, samples))
    return windows


def beat_stream(rng, windows, gaps, spacing=1):
    """Cycles of {valid, first, theta, data} and the expected outputs in order.

    Beats are at least spacing cycles apart, with junk on the cycles between.
    """
    cycles = []
    phases = []
    products = []
    previous = None
    for chirp, theta, samples in windows:
        if chirp != previous:
            # the clock gate closes before the rate changes
            if previous is not None:
                cycles.extend([(previous, 0, 0, 0, 0)] * 8)
            cycles.extend([(chirp, 0, 0, 0, 0)] * 8)
            previous = chirp
        beat_phases = model.chirp_phases(chirp, theta)
        for j in range(model.BEATS):
            while gaps and rng.random() < 0.3:
                cycles.append((chirp, 0, 0, rng.getrandbits(32), rng.getrandbits(128)))
            points = [samples[j + 64 * lane] for lane in range(4)]
            first = 1 if j == 0 else 0
            cycles.append((chirp, 1, first, theta if first else rng.getrandbits(32), pack_points(points)))
            for _ in range(spacing - 1):
                cycles.append((chirp, 0, 0, rng.getrandbits(32), rng.getrandbits(128)))
            phases.append(sum(phase << (32 * lane) for lane, phase in enumerate(beat_phases[j])))
            results = [model.complex_product(points[lane], model.coefficient(beat_phases[j][lane]))
                       for lane in range(4)]
            products.append(pack_points(results))
        if gaps:
            cycles.extend([(chirp, 0, 0, 0, 0)] * rng.randint(0, 3))
    stimulus = [(c << 162) | (v << 161) | (f << 160) | (t << 128) | d for c, v, f, t, d in cycles]
    return stimulus, phases, products


def chirp_gen(rng, count):
    stimulus, phases, _ = beat_stream(rng, chirp_windows(rng, count), True)
    return {"chirp_stimulus.hex": (stimulus, 49), "chirp_expected.hex": (phases, 32)}


def premult(rng, count):
    stimulus, _, products = beat_stream(rng, chirp_windows(rng, count), True)
    return {"premult_stimulus.hex": (stimulus, 49), "premult_expected.hex": (products, 32)}


def premult_l4(rng, count):
    """Beats two or more cycles apart; products of lanes 0 and 2, then 1 and 3."""
    stimulus, _, products = beat_stream(rng, chirp_windows(rng, count), True, 2)
    halves = []
    for word in products:
        lanes = [(word >> (32 * lane)) & MASK32 for lane in range(4)]
        halves.append(lanes[0] | (lanes[2] << 32))
        halves.append(lanes[1] | (lanes[3] << 32))
    return {"premult_l4_stimulus.hex": (stimulus, 49), "premult_l4_expected.hex": (halves, 16)}


# ----------------------------------------------------------------------
# Four-lane crossbars: halves of random butterflies
# ----------------------------------------------------------------------


def edge_word(rng):
    return rng.choice((0, MASK32, 0x80008000, 0x7FFF7FFF, rng.getrandbits(32)))


def read_xbar_l4(rng, count):
    """Lines of {select, half, rotation, products, bank words}, lane words.

    The bench applies the bank words, products and select of line i in one
    cycle and the rotation and half in the next, and expects the lane
    words two cycles after line i.
    """
    stimulus = []
    expected = []
    for index in range(count):
        pass_name = model.PASSES[index % 6] if index < 12 else rng.choice(model.PASSES)
        b = rng.randrange(model.BUTTERFLIES)
        half = rng.randint(0, 1)
        banks = [edge_word(rng) if index % 5 == 0 else rng.getrandbits(32) for _ in range(8)]
        products = [rng.getrandbits(32) for _ in range(2)]
        lanes = []
        for q in range(4):
            lane = 2 * q + half
            if pass_name == "F1":
                lanes.append(products[lane // 2] if lane < 4 else 0)
            else:
                bank, _ = model.bank_map(model.lane_location(pass_name, b, lane), rng.randrange(4))
                lanes.append(banks[bank])
        rotation = 0 if pass_name == "F1" else model.bank_rotation(b)
        select = 0xFF if pass_name == "F1" else 0
        word = sum(value << (32 * k) for k, value in enumerate(banks))
        word |= (products[0] | (products[1] << 32)) << 256
        word |= sum(rotation << (3 * q) for q in range(4)) << 320
        word |= (half << 332) | (select << 333)
        stimulus.append(word)
        expected.append(sum(value << (32 * q) for q, value in enumerate(lanes)))
    return {"read_xbar_l4_stimulus.hex": (stimulus, 86), "read_xbar_l4_expected.hex": (expected, 32)}


def write_xbar_l4(rng, count):
    """Lines of {rotation, lane words}, and the bank words with a mask of the
    banks that the half writes.

    The last line writes bank 0, so that the flipped bit is always compared.
    """
    stimulus = []
    expected = []
    for index in range(count):
        if index == count - 1:
            pass_name, b, half = "F3", 0, 0
        else:
            pass_name = model.PASSES[index % 6] if index < 12 else rng.choice(model.PASSES)
            b = rng.randrange(model.BUTTERFLIES)
            half = rng.randint(0, 1)
        lanes = [edge_word(rng) if index % 5 == 0 else rng.getrandbits(32) for _ in range(4)]
        banks = [0] * 8
        written = 0
        for q in range(4):
            bank, _ = model.bank_map(model.lane_location(pass_name, b, 2 * q + half), rng.randrange(4))
            banks[bank] = lanes[q]
            written |= 1 << bank
        rotation = model.bank_rotation(b)
        word = sum(value << (32 * q) for q, value in enumerate(lanes))
        word |= sum(rotation << (3 * k) for k in range(8)) << 128
        stimulus.append(word)
        expected.append((written << 256) | sum(value << (32 * k) for k, value in enumerate(banks)))
    return {"write_xbar_l4_stimulus.hex": (stimulus, 38), "write_xbar_l4_expected.hex": (expected, 66)}


# ----------------------------------------------------------------------
# Lane coefficient unit: pass sequences
# ----------------------------------------------------------------------


# Lanes 4 to 7 have no post-chirp, since their I3 results are never
# written, and take the twiddle exponent of I3, 0, in its place.
def unit_coefficient(pass_name, b, lane, chirp, kernel):
    if pass_name == "I3" and lane >= 4:
        return model.coefficient(0)
    return model.lane_coefficient(pass_name, b, lane, chirp, kernel)


def coef_unit(rng, count):
    """Issue cycles {chirp, valid, pass, block}, kernel words and coefficients.

    Entry i of each list belongs to the butterfly issued in cycle i; the
    bench applies its kernel words six cycles later and expects its
    coefficients seven cycles later.
    """
    issues = []
    specials = (0, 1, MASK32, 0x80000000, 0x00400000)
    for sequence in range(count):
        chirp = specials[sequence] if sequence < len(specials) else rng.getrandbits(32)
        kernel = [random_point(rng) for _ in range(512)]
        for _ in range(8):
            issues.append((chirp, 0, rng.randint(0, 5), rng.randint(0, 63), None))
        order = list(model.PASSES)
        if sequence % 2:
            rng.shuffle(order)
        for pass_name in order:
            for b in range(model.BUTTERFLIES):
                while pass_name in ("F1", "I3") and sequence % 3 and rng.random() < 0.25:
                    issues.append((chirp, 0, rng.randint(0, 5), rng.randint(0, 63), None))
                issues.append((chirp, 1, PASS_CODES[pass_name], b,
                               [unit_coefficient(pass_name, b, lane, chirp, kernel)
                                for lane in range(8)]))
            for _ in range(rng.randint(0, 2)):
                issues.append((chirp, 0, rng.randint(0, 5), rng.randint(0, 63), None))
    stimulus = []
    expected = []
    kernels = []
    for chirp, valid, code, b, coefficients in issues:
        stimulus.append((chirp << 10) | (valid << 9) | (code << 6) | b)
        words = pack_points(coefficients) if valid else 0
        expected.append((valid << 256) | words)
        if valid and code == PASS_CODES["F3"]:
            kernels.append(words)
        else:
            kernels.append(rng.getrandbits(256))
    return {"coef_stimulus.hex": (stimulus, 11),
            "coef_kernel.hex": (kernels, 64),
            "coef_expected.hex": (expected, 65)}


def coef_unit_l4(rng, count):
    """Half issues {chirp, valid, half, pass, block}, kernel rows and coefficients.

    A butterfly issues half 0 and then half 1 in the next cycle. Entry i of
    each list belongs to the half issued in cycle i; the bench applies its
    kernel rows seven cycles later, so that an F3 butterfly's rows stand in
    cycles 7 and 8 of its half 0, and expects the coefficients of lanes
    2q + h of the four units eight cycles later.
    """
    issues = []
    specials = (0, 1, MASK32, 0x80000000, 0x00400000)
    for sequence in range(count):
        chirp = specials[sequence] if sequence < len(specials) else rng.getrandbits(32)
        kernel = [random_point(rng) for _ in range(512)]
        for _ in range(8):
            issues.append((chirp, 0, rng.randint(0, 1), rng.randint(0, 5), rng.randint(0, 63), None, None))
        order = list(model.PASSES)
        if sequence % 2:
            rng.shuffle(order)
        for pass_name in order:
            for b in range(model.BUTTERFLIES):
                while pass_name in ("F1", "I3") and sequence % 3 and rng.random() < 0.25:
                    issues.append((chirp, 0, rng.randint(0, 1), rng.randint(0, 5), rng.randint(0, 63),
                                   None, None))
                coefficients = [unit_coefficient(pass_name, b, lane, chirp, kernel) for lane in range(8)]
                rows = pack_points(coefficients) if pass_name == "F3" else None
                for half in (0, 1):
                    issues.append((chirp, 1, half, PASS_CODES[pass_name], b, coefficients[half::2], rows))
            for _ in range(rng.randint(0, 2)):
                issues.append((chirp, 0, rng.randint(0, 1), rng.randint(0, 5), rng.randint(0, 63), None, None))
    stimulus = []
    expected = []
    kernels = []
    for chirp, valid, half, code, b, coefficients, rows in issues:
        stimulus.append((chirp << 11) | (valid << 10) | (half << 9) | (code << 6) | b)
        expected.append(((1 << 128) | pack_points(coefficients)) if valid else 0)
        kernels.append(rows if rows is not None else rng.getrandbits(256))
    return {"coef_l4_stimulus.hex": (stimulus, 11),
            "coef_l4_kernel.hex": (kernels, 64),
            "coef_l4_expected.hex": (expected, 33)}


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

UNITS = {
    "quarter_wave": lambda rng, scale: quarter_wave(rng),
    "complex_mult": lambda rng, scale: complex_mult(rng, 8000 * scale),
    "butterfly":    lambda rng, scale: butterfly(rng, 4000 * scale),
    "chirp_gen":    lambda rng, scale: chirp_gen(rng, 48 * scale),
    "premult":      lambda rng, scale: premult(rng, 48 * scale),
    "coef_unit":    lambda rng, scale: coef_unit(rng, 12 * scale),
    "butterfly_l4": lambda rng, scale: butterfly_l4(rng, 4000 * scale),
    "premult_l4":   lambda rng, scale: premult_l4(rng, 48 * scale),
    "read_xbar_l4": lambda rng, scale: read_xbar_l4(rng, 4000 * scale),
    "write_xbar_l4": lambda rng, scale: write_xbar_l4(rng, 4000 * scale),
    "coef_unit_l4": lambda rng, scale: coef_unit_l4(rng, 12 * scale),
}


# file and bit flipped by --corrupt, in the last checked word
CORRUPTION = {
    "quarter_wave": ("quarter_wave.hex", 41),
    "complex_mult": ("complex_mult.hex", 95),
    "butterfly":    ("butterfly.hex", 515),
    "chirp_gen":    ("chirp_expected.hex", 127),
    "premult":      ("premult_expected.hex", 127),
    "coef_unit":    ("coef_expected.hex", 255),
    "butterfly_l4": ("butterfly_l4_expected.hex", 127),
    "premult_l4":   ("premult_l4_expected.hex", 63),
    "read_xbar_l4": ("read_xbar_l4_expected.hex", 127),
    "write_xbar_l4": ("write_xbar_l4_expected.hex", 31),
    "coef_unit_l4": ("coef_l4_expected.hex", 63),
}

# bit of an expected word that marks it as checked, where the bench skips some
CHECK_FLAG = {
    "coef_unit":    256,
    "butterfly_l4": 128,
    "coef_unit_l4": 128,
}


def corrupt(files, unit):
    name, bit = CORRUPTION[unit]
    words, digits = files[name]
    words = list(words)
    flag = CHECK_FLAG.get(unit)
    checked = [i for i, word in enumerate(words) if flag is None or word >> flag]
    words[checked[-1]] ^= 1 << bit
    files[name] = (words, digits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the last checked word")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    files = UNITS[args.unit](rng, args.scale)
    if args.corrupt:
        corrupt(files, args.unit)
    os.makedirs(args.folder, exist_ok=True)
    for name, (words, digits) in files.items():
        write_hex(os.path.join(args.folder, name), words, digits)


if __name__ == "__main__":
    main()
