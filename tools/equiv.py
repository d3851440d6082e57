# ==============================================================================
# equiv.py : prove a czt_engine netlist equal to the RTL
# ==============================================================================
"""Usage: equiv.py --netlist V --work DIR --stages DIR [--rtl-root DIR]
                 [--design JSON] [--scan] [--mutate | --mutate-driver NET | --mutate-output PORT]
                 [--threads N] [--budget S]

Exit 0 only where eqcheck proves the netlist equal; 1 on a difference, 2 on
no answer, other codes where a step could not run.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
LIBERTY = [
    os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(SRAM_DIR, "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(SRAM_DIR, "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"),
]
SCAN_OUTPUT = "scan_out"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--rtl-root", default=".")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--scan", action="store_true", help="hold scan_en at 0 and drop scan_out")
    parser.add_argument("--mutate", action="store_true", help="turn one nand2 into a nor2 first")
    parser.add_argument("--mutate-driver", metavar="NET", help="turn the inverter driving NET into a buffer first")
    parser.add_argument("--mutate-output", metavar="PORT", help="turn the buffer driving output PORT into an inverter first")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--budget", type=int, default=1200)
    return parser.parse_args()


def run(command, cwd=None, log=None):
    with open(log, "w") if log else open(os.devnull, "w") as sink:
        return subprocess.call(command, cwd=cwd, stdout=sink, stderr=subprocess.STDOUT)


def reference(options, design, inputs):
    rtl_root = os.path.abspath(options.rtl_root)
    command = ["gatesyn", "ref", "--top", design["top"]]
    for library in LIBERTY:
        command += ["--lib", library]
    if options.scan:
        command += ["--remove-port", SCAN_OUTPUT]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    command += design["files"]
    return run(command, cwd=rtl_root, log=os.path.join(inputs, "ref.log"))


# The scan outputs become inner wires, so that only the function is compared.
def drop_scan_output(text):
    text, ports = re.subn(r",\s*%s\s*\)\s*;" % SCAN_OUTPUT, ");", text, count=1)
    text, outputs = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % SCAN_OUTPUT,
                            lambda match: "wire %s%s;" % (match.group(1) or "", SCAN_OUTPUT), text, count=1)
    if not (ports and outputs):
        sys.exit("equiv.py: no port %s in the netlist" % SCAN_OUTPUT)
    return text


# The first two-input NAND of the logic becomes a NOR.
def mutate(text):
    text, changed = re.subn(r"^(\s*)sg13g2_nand2_1(\s)", r"\1sg13g2_nor2_1\2", text, count=1, flags=re.M)
    if not changed:
        sys.exit("equiv.py: no sg13g2_nand2_1 to change")
    return text


# The inverter that drives a net becomes a buffer, so that the net reads
# the other value in every state.
def mutate_driver(text, net):
    cell = re.compile(r"^(\s*)sg13g2_inv_1(\s+\S+\s*\([^;]*)\.Y\((%s)\)([^;]*;)" % re.escape(net), re.M)
    match = cell.search(text)
    if not match:
        sys.exit("equiv.py: no sg13g2_inv_1 drives %s" % net)
    return (text[:match.start()] + match.group(1) + "sg13g2_buf_1" + match.group(2) + ".X(" + match.group(3) + ")"
            + match.group(4) + text[match.end():])


# The output buffer of a port becomes an inverter, so that the port reads
# the other value in every state.
def mutate_output(text, port):
    cell = re.compile(r"^(\s*)sg13g2_buf_1(\s+\S+\s*\([^;]*)\.X\((%s)\)([^;]*;)" % re.escape(port), re.M)
    match = cell.search(text)
    if not match:
        sys.exit("equiv.py: no sg13g2_buf_1 drives %s" % port)
    return (text[:match.start()] + match.group(1) + "sg13g2_inv_1" + match.group(2) + ".Y(" + match.group(3) + ")"
            + match.group(4) + text[match.end():])


def candidate(options, inputs):
    with open(options.netlist) as source:
        text = source.read()
    if options.scan:
        text = drop_scan_output(text)
    if options.mutate:
        text = mutate(text)
    if options.mutate_driver:
        text = mutate_driver(text, options.mutate_driver)
    if options.mutate_output:
        text = mutate_output(text, options.mutate_output)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)


def job(options, design):
    resets = {design["reset"]["port"]: 0 if design["reset"]["active"] == "low" else 1}
    for reset in design.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % design["top"],
        "verilog_design2_top: '%s'" % design["top"],
        "liberty_files: [%s]" % ", ".join("'%s'" % library for library in LIBERTY),
        "mode: replace",
        # The reference holds x at reads past the end of the output store and
        # at the defaults of the ring's cases, which synthesis fills freely.
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock["port"] for clock in design["clocks"]),
        "control_rule: off",
        "hints: ['in/stages']",
        "reset: {%s}" % ", ".join("%s: %d" % item for item in resets.items()),
        "reset_cycles: 6",
        "unset_registers: chosen_after_reset",
        "budget_wall_s: %d" % options.budget,
        "threads: %d" % options.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if options.scan:
        lines.append("constants: {scan_en: 0}")
    return "\n".join(lines) + "\n"


def main():
    options = arguments()
    with open(options.design) as source:
        design = json.load(source)

    # eqcheck refuses a path through a symbolic link and inputs in its own folder.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    if reference(options, design, inputs) != 0:
        print("equiv.py: gatesyn ref failed, see %s/ref.log" % inputs)
        return 4
    candidate(options, inputs)
    shutil.copytree(os.path.realpath(options.stages), os.path.join(inputs, "stages"), symlinks=False)
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job(options, design))

    code = run(["eqcheck", "--config", "job.yaml"], cwd=work, log=os.path.join(work, "eqcheck.out"))
    verdict = "none"
    try:
        with open(os.path.join(work, "report.json")) as source:
            report = json.load(source)
        verdict = report.get("verdict", "none")
        seconds = report.get("resources", {}).get("wall_s", 0)
    except (OSError, ValueError):
        seconds = 0
    print("equiv.py: %s: %s (exit %d) in %.0f s, report %s/report.json"
          % (options.netlist, verdict, code, seconds, work))
    if code == 0 and verdict != "EQUIVALENT":
        return 2
    return code


if __name__ == "__main__":
    sys.exit(main())
