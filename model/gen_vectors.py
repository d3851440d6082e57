#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py   test vectors of the chirp-Z engine
# ----------------------------------------------------------------------

import argparse
import filecmp
import pathlib
import random
import sys
import tempfile

import czt_model as model

SEED        = 0x2C2E1
CASES_DIR   = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
TONE_CHIRP  = 0xFFF00000
FULL_SCALE  = ((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767))

# ----------------------------------------------------------------------
# Window content
# ----------------------------------------------------------------------


def random_samples(rng, amplitude=32768):
    return [(rng.randrange(-amplitude, amplitude), rng.randrange(-amplitude, amplitude))
            for _ in range(model.BINS)]


def tone_samples(tones):
    """Sum of tones (amplitude, phase step, start phase) from the table."""
    samples = []
    for n in range(model.BINS):
        real = 0
        imag = 0
        for amplitude, step, start in tones:
            phase = (step * n + start) & model.PHASE_MASK
            part = model.complex_product((amplitude, 0), model.coefficient(phase))
            real += part[0]
            imag += part[1]
        samples.append((model.sat(real), model.sat(imag)))
    return samples


def random_kernel(rng):
    return [model.unpack_word(rng.getrandbits(32)) for _ in range(model.POINTS)]


def window(samples, theta, last_beat=model.BEATS - 1):
    for n in range(model.BINS):
        if n % 64 > last_beat:
            samples[n] = (0, 0)
    return {"samples": samples, "theta": theta, "last_beat": last_beat}


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------


def random_case(rng):
    chirp = rng.getrandbits(32)
    kernel = random_kernel(rng)
    windows = [window(random_samples(rng), rng.getrandbits(32)) for _ in range(20)]
    return chirp, kernel, windows


def tone_case(rng):
    chirp = TONE_CHIRP
    kernel, _ = model.firmware_kernel(chirp)
    windows = []

    # one tone on bin 40
    theta = 0
    step = model.zoom_bin_phase(theta, chirp, 40)
    windows.append(window(tone_samples([(8192, step, 0)]), theta))

    # strong tone on bin 200
    theta = rng.getrandbits(32)
    step = model.zoom_bin_phase(theta, chirp, 200)
    windows.append(window(tone_samples([(16000, step, rng.getrandbits(32))]), theta))

    # two tones three bins apart
    theta = rng.getrandbits(32)
    tones = [(8000, model.zoom_bin_phase(theta, chirp, 100), rng.getrandbits(32)),
             (4000, model.zoom_bin_phase(theta, chirp, 103), rng.getrandbits(32))]
    windows.append(window(tone_samples(tones), theta))

    # tone between bins 150 and 151
    theta = rng.getrandbits(32)
    step = (model.zoom_bin_phase(theta, chirp, 150) - chirp) & model.PHASE_MASK
    windows.append(window(tone_samples([(12000, step, rng.getrandbits(32))]), theta))

    return chirp, kernel, windows


def fullscale_case(rng):
    chirp = rng.getrandbits(32)
    kernel = [FULL_SCALE[rng.randrange(4)] for _ in range(model.POINTS)]
    windows = [
        window([FULL_SCALE[1]] * model.BINS, 0),
        window([FULL_SCALE[0]] * model.BINS, rng.getrandbits(32)),
        window([FULL_SCALE[2 + n % 2] for n in range(model.BINS)], rng.getrandbits(32)),
        window([FULL_SCALE[rng.randrange(4)] for _ in range(model.BINS)],
               rng.getrandbits(32)),
    ]
    return chirp, kernel, windows


def zero_case(rng):
    chirp = TONE_CHIRP
    kernel, _ = model.firmware_kernel(chirp)
    windows = [window([(0, 0)] * model.BINS, rng.getrandbits(32)) for _ in range(2)]
    return chirp, kernel, windows


def early_tlast_case(rng):
    chirp = rng.getrandbits(32)
    kernel, _ = model.firmware_kernel(chirp)
    windows = [window(random_samples(rng, 16384), rng.getrandbits(32), last_beat)
               for last_beat in (0, 17, 40, 62)]
    return chirp, kernel, windows


CASES = (
    ("random",      random_case),
    ("tone",        tone_case),
    ("fullscale",   fullscale_case),
    ("zero",        zero_case),
    ("early_tlast", early_tlast_case),
)

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------


def case_files(name, chirp, kernel, windows):
    info = [len(windows), chirp, 0, 0]
    input_lines = []
    output_lines = []
    for item in windows:
        beats = model.input_beats(item["samples"])
        input_lines.append((item["last_beat"] << 32) | item["theta"])
        input_lines.extend(beats)
        samples = model.window_samples(beats, item["last_beat"])
        bins = model.window_bins(samples, item["theta"], chirp, kernel)
        output_lines.extend(model.output_beats(bins))
    return {
        name + "_info.hex":   ["%08x" % value for value in info],
        name + "_kernel.hex": ["%08x" % model.pack_word(word) for word in kernel],
        name + "_in.hex":     ["%032x" % line for line in input_lines],
        name + "_out.hex":    ["%032x" % line for line in output_lines],
    }


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    names = []
    for index, (name, build) in enumerate(CASES):
        rng = random.Random(SEED + index)
        for file_name, lines in case_files(name, *build(rng)).items():
            (directory / file_name).write_text("\n".join(lines) + "\n")
            names.append(file_name)
    return names


def check_cases(directory):
    with tempfile.TemporaryDirectory() as scratch:
        names = write_cases(pathlib.Path(scratch))
        differing = [name for name in names
                     if not (directory / name).is_file()
                     or not filecmp.cmp(pathlib.Path(scratch) / name,
                                        directory / name, shallow=False)]
    stray = sorted(path.name for path in directory.glob("*.hex")
                   if path.name not in names)
    for name in differing:
        print("differs: %s" % name)
    for name in stray:
        print("not generated: %s" % name)
    if differing or stray:
        print("FAIL: %s does not match the generator" % directory)
        return False
    print("PASS: %d files match" % len(names))
    return True


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the engine's test vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR,
                        help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        return 0 if check_cases(arguments.out) else 1
    names = write_cases(arguments.out)
    print("wrote %d files to %s" % (len(names), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
