# ----------------------------------------------------------------------
# run_units.py   unit benches of the arithmetic units in Verilator
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

BENCHES = {
    "quarter_wave": ["czt_quarter_wave.sv"],
    "complex_mult": ["czt_complex_mult.sv"],
    "butterfly":    ["czt_butterfly.sv"],
    "chirp_gen":    ["czt_chirp_gen.sv"],
    "premult":      ["czt_quarter_wave.sv", "czt_complex_mult.sv", "czt_chirp_gen.sv",
                     "czt_premult.sv"],
    "coef_unit":    ["czt_quarter_wave.sv", "czt_clock_gate.sv", "czt_coef_unit.sv"],
    "butterfly_l4": ["czt_butterfly_l4.sv"],
    "premult_l4":   ["czt_quarter_wave.sv", "czt_complex_mult.sv", "czt_chirp_gen.sv",
                     "czt_premult_l4.sv"],
    "read_xbar_l4": ["czt_read_xbar_l4.sv"],
    "write_xbar_l4": ["czt_write_xbar_l4.sv"],
    "coef_unit_l4": ["czt_quarter_wave.sv", "czt_clock_gate.sv", "czt_coef_unit_l4.sv"],
}

# bench-side models of the kit cells that a unit instantiates
MODELS = {
    "coef_unit":     ["clock_gate_cell.sv"],
    "butterfly_l4":  ["clock_gate_cell.sv"],
    "read_xbar_l4":  ["clock_gate_cell.sv"],
    "write_xbar_l4": ["clock_gate_cell.sv"],
    "coef_unit_l4":  ["clock_gate_cell.sv"],
}

# A vector whose parts load on clocks of their own draws MULTIDRIVEN, which
# costs only simulation speed. The read crossbar's centre stage names
# product words past their end in a branch that only positions 0 to 3 take,
# which draws SELRANGE.
WAIVERS = {
    "butterfly_l4":  ["-Wno-MULTIDRIVEN"],
    "read_xbar_l4":  ["-Wno-MULTIDRIVEN", "-Wno-SELRANGE"],
    "write_xbar_l4": ["-Wno-MULTIDRIVEN"],
}

# benches with a bad clock gate under UNIT_BAD_GATE, which must fail
BAD_GATES = ["butterfly_l4", "read_xbar_l4", "write_xbar_l4", "coef_unit_l4"]

SUMMARY = re.compile(r"^tb_czt_\w+: (\d+) passed, (\d+) failed$", re.M)


def run(command, cwd=None, timeout=600):
    return subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=timeout)


def build(bench, build_root, defines=()):
    sources = [os.path.join(HERE, name) for name in MODELS.get(bench, [])] + \
              [os.path.join(ROOT, "rtl", name) for name in BENCHES[bench]]
    testbench = os.path.join(HERE, "tb_czt_%s.sv" % bench)
    objects = os.path.join(build_root, "obj", bench + "".join("_" + name.lower() for name in defines))
    os.makedirs(objects, exist_ok=True)
    waivers = WAIVERS.get(bench, [])
    lint = run(["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDSIGNAL"] + waivers +
               ["--top-module", "czt_%s" % bench] + sources)
    if lint.returncode != 0:
        return None, "lint failed:\n" + lint.stdout
    result = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-DECLFILENAME"] + waivers +
                 ["+define+" + name for name in defines] +
                 ["--top-module", "tb_czt_%s" % bench, "-Mdir", objects] + sources + [testbench],
                 timeout=1200)
    if result.returncode != 0:
        return None, "build failed:\n" + result.stdout
    return os.path.join(objects, "Vtb_czt_%s" % bench), ""


def vectors(bench, folder, seed, scale, corrupt):
    command = [sys.executable, os.path.join(HERE, "unit_vectors.py"), bench, folder,
               "--seed", str(seed), "--scale", str(scale)]
    if corrupt:
        command.append("--corrupt")
    result = run(command)
    if result.returncode != 0:
        raise RuntimeError("vector generation failed:\n" + result.stdout)


def simulate(binary, folder):
    result = run([binary, "+verilator+error+limit+20"], cwd=folder)
    summary = SUMMARY.search(result.stdout)
    passed = int(summary.group(1)) if summary else 0
    failed = int(summary.group(2)) if summary else -1
    return result.returncode == 0 and summary is not None and failed == 0 and passed > 0, \
        passed, failed, result.stdout


def bad_gates(benches, build_root, seed, scale):
    failed = 0
    for bench in [name for name in benches if name in BAD_GATES]:
        binary, message = build(bench, build_root, ("UNIT_BAD_GATE",))
        if binary is None:
            print("%s with a bad gate: FAILED, %s" % (bench, message))
            failed += 1
            continue
        folder = os.path.join(build_root, "sim", bench)
        vectors(bench, folder, seed, scale, False)
        ok, passed, bad, output = simulate(binary, folder)
        if ok or bad <= 0:
            print("%s with a bad gate: FAILED, not caught (%d passed, %d failed)\n%s" %
                  (bench, passed, bad, output[-3000:]))
            failed += 1
        else:
            print("%s with a bad gate: caught (%d passed, %d failed)" % (bench, passed, bad))
    print("%d bad gates caught, %d missed" % (len([b for b in benches if b in BAD_GATES]) - failed, failed))
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="unit benches in Verilator")
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1)
    parser.add_argument("--cases", action="store_true",
                        help="build the four-lane benches with a bad clock gate and expect each to fail")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    if args.cases:
        return bad_gates(args.benches, args.build, args.seed, args.scale)
    total_passed = 0
    total_failed = 0
    for bench in args.benches:
        binary, message = build(bench, args.build)
        if binary is None:
            print("%s: FAILED, %s" % (bench, message))
            total_failed += 1
            continue
        good = os.path.join(args.build, "sim", bench)
        bad = os.path.join(args.build, "sim", bench + "_corrupt")
        vectors(bench, good, args.seed, args.scale, False)
        vectors(bench, bad, args.seed, args.scale, True)
        # the bench must pass on the vectors and fail on one flipped bit
        ok, passed, failed, output = simulate(binary, good)
        caught, _, bad_failed, _ = simulate(binary, bad)
        if ok and not caught and bad_failed == 1:
            print("%s: %d vectors passed; the flipped bit was caught" % (bench, passed))
            total_passed += 1
        else:
            print("%s: FAILED (%d passed, %d failed; corrupt run %s)\n%s" %
                  (bench, passed, failed, "passed" if caught else "failed", output[-3000:]))
            total_failed += 1
    print("%d passed, %d failed" % (total_passed, total_failed))
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
