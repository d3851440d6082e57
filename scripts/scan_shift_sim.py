# ==============================================================================
# scan_shift_sim.py : shift a pattern through every scan chain
# ==============================================================================
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Held during shift, clocks aside
SHIFT_PINS = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1}
CLOCKS = ["clk", "ring_clk"]
EXTRA_CYCLES = 48

# The clock gate's Liberty view is a state table, which read_liberty leaves
# empty, so the gate is modelled here: a latch open while CLK is low.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK, GATE, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read()[-3000:]
        fail(f"{command[0]} exited {result.returncode}; see {log}\n{tail}")


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            if not line.strip():
                continue
            head = line.split(None, 3)
            flops = [re.sub(r"\\(.)", r"\1", name) for name in re.findall(r"\{([^}]*)\}", head[3])]
            if len(flops) != int(head[2]):
                fail(f"{head[0]}: {len(flops)} flip-flops listed, {head[2]} stated")
            chains.append((head[0], head[1], flops))
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_ports(netlist, top):
    ports = {}
    with open(netlist) as text:
        inside = False
        for line in text:
            if line.startswith(f"module {top} "):
                inside = True
            elif inside and line.startswith(" wire"):
                break
            elif inside:
                found = re.match(r"\s*(input|output)\s+(\[(\d+):0\]\s+)?(\w+);", line)
                if found:
                    ports[found.group(4)] = (found.group(1), int(found.group(3) or 0) + 1)
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    return ports


def read_flops(netlist):
    names = set()
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s+\(", line)
            if found:
                names.add(found.group(1).lstrip("\\"))
    return names


def bit_index(port):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not found:
        fail(f"port {port} is not a bit of a bus")
    return found.group(1), int(found.group(2))


def write_testbench(path, top, ports, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 0;"]
    lines.append(f"  reg [16:0] stimulus [0:{cycles - 1}];")
    connections = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
        elif name in CLOCKS:
            pass
        else:
            value = SHIFT_PINS.get(name, 0)
            lines.append(f"  reg [{width - 1}:0] {name} = {width}'d{value};")
        connections.append(f".{name}(" + ("clock" if name in CLOCKS else name) + ")")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer cycle, out;")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    lines.append('    out = $fopen("response.txt", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #10;")
    lines.append('      $fwrite(out, "out %0d %b\\n", cycle, scan_out);')
    lines.append("      clock = 1;")
    lines.append("      #10;")
    lines.append("      clock = 0;")
    lines.append("    end")
    lines.append("    $fclose(out);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--work", default="build/scan_shift_sim")
    parser.add_argument("--top", default="czt_engine")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, CELL_LIB):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    chains = read_chains(arguments.chains)
    ports = read_ports(arguments.netlist, arguments.top)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Cell models
    cells = os.path.join(work, "cells.v")
    sram_reads = " ".join(f"read_liberty -lib {SRAM_LIB}/{name}_typ_1p20V_25C.lib;" for name in SRAMS)
    memories = os.path.join(work, "memories.v")
    script = (f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}; design -reset; "
              f"{sram_reads} write_verilog -noattr -blackboxes {memories}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    with open(cells, "a") as text:
        text.write(CLOCK_GATE_MODEL)

    # Patterns, one bit a cycle and chain
    longest = max(len(flops) for _, _, flops in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    stimulus = [[0] * 17 for _ in range(cycles)]
    for chain, (scan_in, _, _) in enumerate(chains):
        _, bit = bit_index(scan_in)
        for cycle in range(cycles):
            stimulus[cycle][bit] = generator.getrandbits(1)
    with open(os.path.join(work, "stimulus.txt"), "w") as text:
        for row in stimulus:
            text.write("".join(str(row[bit]) for bit in reversed(range(17))) + "\n")

    testbench = os.path.join(work, "scan_shift_tb.sv")
    present = read_flops(arguments.netlist)
    write_testbench(testbench, arguments.top, ports, cycles)

    # Verilator build and run
    build = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-j", arguments.threads, "--build-jobs", arguments.threads,
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift_sim",
         testbench, cells, memories, os.path.abspath(arguments.netlist)],
        os.path.join(work, "verilator.log"))
    run([os.path.join(build, "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
        os.path.join(work, "sim.log"), cwd=work)

    # Compare
    outputs = {}
    with open(os.path.join(work, "response.txt")) as text:
        for line in text:
            field = line.split()
            outputs[int(field[1])] = field[2][::-1]
    if len(outputs) != cycles:
        fail(f"{len(outputs)} of {cycles} cycles recorded")

    failed = 0
    for chain, (scan_in, scan_out, members) in enumerate(chains):
        _, in_bit = bit_index(scan_in)
        _, out_bit = bit_index(scan_out)
        length = len(members)
        wrong_out = [cycle for cycle in range(length, cycles)
                     if outputs[cycle][out_bit] != str(stimulus[cycle - length][in_bit])]
        missing = [flop for flop in members if flop not in present]
        for flop in missing:
            print(f"{scan_in} -> {scan_out}: {flop} is listed but not in the netlist")
        if wrong_out or missing:
            failed += 1
            first = wrong_out[0] if wrong_out else "none"
            print(f"{scan_in} -> {scan_out}: {len(wrong_out)} of {cycles - length} bits wrong "
                  f"after {length} shifts, first at cycle {first}")
        else:
            print(f"{scan_in} -> {scan_out}: {length} flip-flops, pattern returned")
    if failed:
        fail(f"{failed} of {len(chains)} chains did not return their pattern")
    print(f"scan_shift_sim: PASS {len(chains)} chains, {sum(len(m) for _, _, m in chains)} flip-flops, {cycles} cycles")


if __name__ == "__main__":
    main()
