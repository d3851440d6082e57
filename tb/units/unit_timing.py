# ----------------------------------------------------------------------
# unit_timing.py   trial synthesis and timing of the arithmetic units
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_slow_1p08V_125C.lib")

PERIOD = 6.667
UNCERTAINTY = 0.2
DERATE = 1.05

# delay-driven mapping with buffering and sizing; fast adders from the
# Kogge-Stone choice, so that every stage shows its logic depth
ABC_SCRIPT = "+strash;dch -f;map -D 1500;cleanup;buffer;upsize -D 1500;dnsize -D 1500"

UNITS = {
    "czt_quarter_wave": {
        "files": ["czt_quarter_wave.sv"],
        "ports": [("in", "index", 10), ("out", "cosine", 16), ("out", "sine", 16)],
        "stages": [],
        "clock": False,
    },
    "czt_complex_mult": {
        "files": ["czt_complex_mult.sv"],
        "ports": [("in", "data_in", 32), ("in", "coef_in", 32), ("out", "product", 32)],
        "stages": ["mul_s1", "mul_s2", "mul_s3"],
    },
    "czt_butterfly": {
        "files": ["czt_butterfly.sv"],
        "ports": [("in", "inverse", 1), ("in", "points", 256), ("out", "result", 256)],
        "stages": ["bf_s1", "bf_s2", "bf_s3"],
    },
    "czt_coef_unit": {
        "files": ["czt_quarter_wave.sv", "czt_clock_gate.sv", "czt_coef_unit.sv"],
        "ports": [("in", "rst_n", 1), ("in", "scan_en", 1), ("in", "chirp_issue_next", 1),
                  ("in", "issue_valid", 1), ("in", "issue_pass", 3), ("in", "issue_block", 6),
                  ("in", "chirp_write_next", 1), ("in", "chirp_rate", 32), ("in", "kernel_word", 32),
                  ("out", "coef", 32)],
        "stages": [],
        "parameters": "#(.LANE(3))",
        "overrides": ["-G", "LANE=3"],
    },
    "czt_chirp_gen": {
        "files": ["czt_chirp_gen.sv"],
        "ports": [("in", "rst_n", 1), ("in", "beat_valid", 1), ("in", "beat_first", 1),
                  ("in", "beat_theta", 32), ("in", "chirp_rate", 32),
                  ("out", "phase", 128), ("out", "phase_valid", 1)],
        "stages": [],
    },
    "czt_premult": {
        "files": ["czt_quarter_wave.sv", "czt_complex_mult.sv", "czt_chirp_gen.sv",
                  "czt_premult.sv"],
        "ports": [("in", "rst_n", 1), ("in", "beat_valid", 1), ("in", "beat_first", 1),
                  ("in", "beat_data", 128), ("in", "beat_theta", 32), ("in", "chirp_rate", 32),
                  ("out", "product_valid", 1), ("out", "product_data", 128)],
        "stages": [],
    },
}


# ----------------------------------------------------------------------
# Harness, synthesis and timing scripts
# ----------------------------------------------------------------------


def harness(unit, spec):
    """Wrapper that registers every input and output of the unit."""
    ports = ["  input wire clk"]
    body = []
    connections = ["    .clk (clk)"] if spec.get("clock", True) else []
    for direction, name, width in spec["ports"]:
        kind = "input" if direction == "in" else "output"
        ports.append("  %s wire [%d:0] %s_port" % (kind, width - 1, name))
        body.append("  logic [%d:0] %s_q;" % (width - 1, name))
        if direction == "in":
            body.append("  always_ff @(posedge clk) %s_q <= %s_port;" % (name, name))
            connections.append("    .%s (%s_q)" % (name, name))
        else:
            body.append("  logic [%d:0] %s_d;" % (width - 1, name))
            body.append("  always_ff @(posedge clk) %s_q <= %s_d;" % (name, name))
            body.append("  assign %s_port = %s_q;" % (name, name))
            connections.append("    .%s (%s_d)" % (name, name))
    lines = ["module timing_harness ("]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.extend(body)
    lines.append("  %s %s u_dut (" % (unit, spec.get("parameters", "")))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def yosys_script(unit, spec, folder):
    files = " ".join(os.path.join(ROOT, "rtl", name) for name in spec["files"])
    return "\n".join([
        "read_liberty -lib %s" % LIBERTY,
        "read_slang %s %s" % (files, os.path.join(folder, "harness.sv")),
        "hierarchy -top timing_harness",
        "synth -top timing_harness -flatten -run :fine",
        "techmap -map +/techmap.v -map +/choices/kogge-stone.v",
        "synth -top timing_harness -flatten -run fine:",
        "chformal -remove",
        "dfflibmap -liberty %s" % LIBERTY,
        "abc -liberty %s -constr %s -script \"%s\"" % (LIBERTY, os.path.join(folder, "abc.constr"),
                                                         ABC_SCRIPT),
        "opt_clean",
        "tee -o %s stat -liberty %s" % (os.path.join(folder, "stat.txt"), LIBERTY),
        "write_verilog -noattr %s" % os.path.join(folder, "netlist.v"),
    ]) + "\n"


def plain_script(unit, spec, folder):
    """The unit alone through the default mapping, for its cell count."""
    files = " ".join(os.path.join(ROOT, "rtl", name) for name in spec["files"])
    overrides = " ".join(spec.get("overrides", []))
    return "\n".join([
        "read_liberty -lib %s" % LIBERTY,
        "read_slang %s --top %s %s" % (overrides, unit, files),
        "synth -top %s -flatten" % unit,
        "dfflibmap -liberty %s" % LIBERTY,
        "abc -liberty %s" % LIBERTY,
        "opt_clean",
        "tee -o %s stat -liberty %s" % (os.path.join(folder, "plain_stat.txt"), LIBERTY),
    ]) + "\n"


STA_SCRIPT = """
read_liberty {liberty}
read_verilog {netlist}
link_design timing_harness
create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup {uncertainty} [get_clocks clk]
set_timing_derate -late {derate}
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set handle [open {report} w]
foreach pin [all_registers -data_pins] {{
  if {{[get_property $pin lib_pin_name] ne "D"}} {{
    continue
  }}
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {{
    set net [get_nets -of_objects $output]
    if {{$net ne ""}} {{
      set name [get_full_name $net]
      break
    }}
  }}
  puts $handle [format "%s %.4f" $name [get_property $pin slack_max]]
}}
close $handle
report_checks -path_delay max -format full -digits 3 -fields {{fanout cap}}
"""


# ----------------------------------------------------------------------
# Run one unit
# ----------------------------------------------------------------------


def run_unit(unit, build):
    spec = UNITS[unit]
    folder = os.path.join(build, unit)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "harness.sv"), "w") as handle:
        handle.write(harness(unit, spec))
    with open(os.path.join(folder, "abc.constr"), "w") as handle:
        handle.write("set_driving_cell sg13g2_buf_4\nset_load 5\n")
    with open(os.path.join(folder, "synth.ys"), "w") as handle:
        handle.write(yosys_script(unit, spec, folder))
    with open(os.path.join(folder, "plain.ys"), "w") as handle:
        handle.write(plain_script(unit, spec, folder))
    with open(os.path.join(folder, "timing.tcl"), "w") as handle:
        handle.write(STA_SCRIPT.format(liberty=LIBERTY, netlist=os.path.join(folder, "netlist.v"),
                                       period=PERIOD, uncertainty=UNCERTAINTY, derate=DERATE,
                                       report=os.path.join(folder, "slacks.txt")))
    for name in ("netlist.v", "slacks.txt", "stat.txt", "plain_stat.txt"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)
    with open(os.path.join(folder, "yosys.log"), "w") as log:
        subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "synth.ys")],
                       stdout=log, stderr=subprocess.STDOUT, check=True, timeout=1200)
    with open(os.path.join(folder, "plain.log"), "w") as log:
        subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "plain.ys")],
                       stdout=log, stderr=subprocess.STDOUT, check=True, timeout=1200)
    with open(os.path.join(folder, "sta.log"), "w") as log:
        subprocess.run(["sta", "-no_init", "-exit", os.path.join(folder, "timing.tcl")],
                       stdout=log, stderr=subprocess.STDOUT, check=True, timeout=1200)
    return summarize(unit, spec, folder)


def summarize(unit, spec, folder):
    """Cell counts and the worst slack of each register group.

    Registers are grouped by the net on their output, bit indices removed.
    """
    with open(os.path.join(folder, "stat.txt")) as handle:
        stat = handle.read()
    harness_flops = sum(width for _, _, width in spec["ports"])
    cells = int(re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", stat, re.M).group(1)) - harness_flops
    flops = sum(int(count) for count in re.findall(r"^\s*(\d+)\s+\S+\s+sg13g2_df\w+", stat, re.M))
    flops -= harness_flops
    groups = {}
    with open(os.path.join(folder, "slacks.txt")) as handle:
        for line in handle:
            name, slack = line.rsplit(" ", 1)
            if not name.startswith("u_dut"):
                continue
            group = re.sub(r"\[\d+\]", "", name.split("/", 1)[-1].split(".", 1)[-1])
            group = group.replace("\\", "").strip()
            count, worst = groups.get(group, (0, float("inf")))
            groups[group] = (count + 1, min(worst, float(slack)))
    with open(os.path.join(folder, "plain_stat.txt")) as handle:
        plain = handle.read()
    plain_cells = int(re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", plain, re.M).group(1))
    plain_area = float(re.search(r"Chip area for (?:top )?module .*?: ([\d.]+)", plain).group(1))
    lines = ["%s: %d cells and %.0f um2 by the default mapping; %d cells and %d flip-flops "
             "as timed (harness registers excluded)" % (unit, plain_cells, plain_area, cells, flops)]
    for group in sorted(groups, key=lambda g: groups[g][1]):
        lines.append("  %-32s %5d  %7.3f" % (group, groups[group][0], groups[group][1]))
    stages = {}
    for stage in spec["stages"]:
        matching = [worst for group, (count, worst) in groups.items() if group.startswith(stage)]
        if not matching:
            raise RuntimeError("%s: no register of stage %s" % (unit, stage))
        stages[stage] = min(matching)
    if stages:
        lines.append("  stages: " + ", ".join("%s %.3f" % item for item in stages.items()))
    return "\n".join(lines), stages


def main():
    parser = argparse.ArgumentParser(description="trial synthesis and timing of the units")
    parser.add_argument("units", nargs="*", default=sorted(UNITS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "timing"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    all_stages = {}
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        futures = {unit: pool.submit(run_unit, unit, args.build) for unit in args.units}
        for unit, future in futures.items():
            try:
                text, stages = future.result()
            except (subprocess.SubprocessError, RuntimeError, OSError) as error:
                print("%s: FAILED: %s" % (unit, error))
                failed = True
                continue
            print(text)
            all_stages.update(stages)
    if len(all_stages) == 6:
        spread = max(all_stages.values()) - min(all_stages.values())
        print("balance set: worst %.3f, best %.3f, spread %.3f ns (limit 1.0)" %
              (min(all_stages.values()), max(all_stages.values()), spread))
        failed = failed or spread > 1.0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
