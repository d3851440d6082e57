#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# write_toggles.py   power of the write data words that no bank writes
# ------------------------------------------------------------------------------
import argparse
import collections
import json
import math
import os
import re
import sys

BANKS = 8
BITS = 32

WINDOW_LINE = re.compile(r"^TOGGLES window TLAST (\d+) to (\d+), (\d+) clk cycles$")
BANK_LINE = re.compile(r"^TOGGLES bank (\d) crossbar written (\d+) words (\d+) toggles unwritten (\d+) words "
                       r"(\d+) toggles data written (\d+) words (\d+) toggles unwritten (\d+) words (\d+) toggles$")
ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')

CROSSBAR_REGISTER = "u_write_xbar.bank_data[{bit}]$_DFF_P_"
CROSSBAR_GATE = "g_parity[{parity}].u_bank_gate.u_cell"
DATAPATH_GATE = "u_datapath_gate.u_cell"
DATA_REGISTER = "g_work_bank[{bank}].u_work_bank.b_data[{bit}]$_DFF_P_"
SRAM = "g_work_bank[{bank}].u_work_bank.u_sram"

# Largest share by which the bench's toggles of a register group may differ
# from those of the sign-off run's activity over the same window
AGREEMENT = 0.02

# Fewest flip-flops of the data path domain for the fit of internal energy
# against output toggles
FIT_MINIMUM = 200


class ToggleError(Exception):
    pass


def fail(message):
    raise ToggleError(message)


def open_input(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return open(path)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_counts(path):
    window = None
    banks = {}
    with open_input(path, "bench log") as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines:
        fail(f"bench log {path} has no BENCH PASS")
    for line in lines:
        if not line.startswith("TOGGLES"):
            continue
        match = WINDOW_LINE.match(line)
        if match:
            window = tuple(int(value) for value in match.groups())
            continue
        match = BANK_LINE.match(line)
        if not match:
            fail(f"bench log {path}: unparsed line '{line}'")
        values = [int(value) for value in match.groups()]
        if values[0] in banks:
            fail(f"bench log {path} repeats bank {values[0]}")
        banks[values[0]] = {
            "crossbar": {"written": (values[1], values[2]), "unwritten": (values[3], values[4])},
            "data":     {"written": (values[5], values[6]), "unwritten": (values[7], values[8])},
        }
    if window is None:
        fail(f"bench log {path} has no window line")
    missing = [bank for bank in range(BANKS) if bank not in banks]
    if missing:
        fail(f"bench log {path} has no counts for bank {missing[0]}")
    if window[1] - window[0] < 2 or window[2] <= 0:
        fail(f"bench log {path}: the window from TLAST {window[0]} to {window[1]} has {window[2]} cycles")
    return window, banks


def read_run(run):
    report_path = os.path.join(run, "report.json")
    with open_input(report_path, "report") as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"report {report_path} does not parse: {error}")
    for key in ("workload_ns", "bench_window_cycles", "period_ns", "power_mw"):
        if not isinstance(figures.get(key), (int, float)) or figures[key] <= 0:
            fail(f"report {report_path} has no figure {key}")

    instances = {}
    table = os.path.join(run, "power", "instances.tsv")
    with open_input(table, "instance table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instance table {table} does not have the columns of the power check")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                instances[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:6])
            except (IndexError, ValueError):
                fail(f"instance table {table} line {number} does not parse")

    activity = {}
    path = os.path.join(run, "activity", "activity.tcl")
    with open_input(path, "activity") as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"activity {path} line {number} does not parse")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return figures, instances, activity


def read_network(folder):
    """Instance names by id, cell kinds and the loads of each driver pin."""
    path = os.path.join(folder, "netlist.tsv")
    names = {}
    cells = {}
    kinds = {}
    loads = {}
    with open_input(path, "netlist") as handle:
        lines = handle.read().split("\n")
    if "end" not in lines:
        fail(f"netlist {path} does not end with its end line")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] == "inst" and len(fields) == 4:
            names[fields[1]] = fields[2]
            cells[fields[1]] = fields[3]
        elif fields[0] == "master" and len(fields) >= 3:
            kinds[fields[1]] = fields[2]
        elif fields[0] == "net" and len(fields) == 4:
            for driver in fields[2].split():
                loads[driver.split("/")[0]] = [load.split("/")[0] for load in fields[3].split()
                                               if not load.startswith("@")]
    return names, cells, kinds, loads


def read_gates(folder):
    """Clock gate of each register in the run's clock network trace."""
    gates = {}
    with open_input(os.path.join(folder, "clock_network.tsv"), "clock network trace") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register" and len(fields) > 4:
                gates[fields[4]] = fields[2]
    return gates


def check_crossbar_gates(gates):
    """Each bank register of the write crossbar is clocked by the gate of its bank's parity."""
    for bank in range(BANKS):
        expected = CROSSBAR_GATE.format(parity=bank % 2)
        for bit in range(BITS):
            name = CROSSBAR_REGISTER.format(bit=BITS * bank + bit)
            if name not in gates:
                fail(f"crossbar register {name} is not in the clock network trace")
            if gates[name] != expected:
                fail(f"crossbar register {name} is clocked through {gates[name]}, not {expected}: "
                     f"the run is not of the RTL with the bank gates")


def read_din_energy(lib_path):
    """Mean of rise and fall internal energy of B_DIN with B_MEN low, in J."""
    with open_input(lib_path, "macro Liberty") as handle:
        text = handle.read()
    start = text.find("pin(B_DIN[31:0])")
    if start < 0:
        fail(f"macro Liberty {lib_path} has no pin B_DIN[31:0]")
    block = text[start:start + 2000]
    match = re.search(r'when\s*:\s*"!B_MEN";\s*rise_power\("scalar"\)\{\s*values \(([-0-9.]+)\);\s*\}\s*'
                      r'fall_power\("scalar"\)\{\s*values \(([-0-9.]+)\);', block)
    if not match:
        fail(f"macro Liberty {lib_path}: no internal power of B_DIN with B_MEN low")
    return (float(match.group(1)) + float(match.group(2))) / 2 * 1e-12


# ------------------------------------------------------------------------------
# Energy
# ------------------------------------------------------------------------------
def internal_per_toggle(instances, activity, registers):
    """Slope of internal power against output toggles over flip-flops clocked on every edge."""
    points = [(activity[f"{name}.Q"], instances[name][1]) for name in registers
              if f"{name}.Q" in activity and instances.get(name, ("",))[0].startswith("sg13g2_sdfrbpq")]
    if len(points) < FIT_MINIMUM:
        fail(f"only {len(points)} flip-flops of the data path for the fit of internal energy")
    count = len(points)
    mean_t = sum(t for t, _ in points) / count
    mean_p = sum(p for _, p in points) / count
    spread = sum((t - mean_t) ** 2 for t, _ in points)
    if spread <= 0:
        fail("the flip-flops of the data path all toggle at the same rate")
    slope = sum((t - mean_t) * (p - mean_p) for t, p in points) / spread
    if not math.isfinite(slope) or slope <= 0:
        fail(f"internal energy per toggle of the data path fit is {slope}")
    return slope, mean_p - slope * mean_t, count


def buffer_chain(network, register):
    """Buffers and inverters between a register's output and the next register or macro."""
    names, cells, kinds, loads = network
    ident = {name: key for key, name in names.items()}
    if register not in ident:
        fail(f"register {register} is not in the netlist")
    chain = []
    queue = [ident[register]]
    seen = set(queue)
    while queue:
        for load in loads.get(queue.pop(), []):
            if load in seen:
                continue
            seen.add(load)
            if load not in cells or cells[load] not in kinds:
                fail(f"register {register} drives instance {load}, which the netlist does not list")
            kind = kinds[cells[load]]
            if kind in ("buffer", "inverter"):
                chain.append(names[load])
                queue.append(load)
            elif kind == "logic":
                fail(f"register {register} reaches logic {names[load]} on its way to the bank")
    return chain


def group_power(instances, activity, names, slope, network):
    """Toggle-driven power of registers: their switching, their internal energy per toggle and their buffers."""
    toggles = 0.0
    power = 0.0
    buffers = 0
    for name in names:
        if name not in instances:
            fail(f"register {name} is not in the instance table")
        if f"{name}.Q" not in activity:
            fail(f"activity has no output of {name}")
        rate = activity[f"{name}.Q"]
        toggles += rate
        power += instances[name][2] + slope * rate
        for cell in buffer_chain(network, name):
            power += instances[cell][1] + instances[cell][2]
            buffers += 1
    return toggles, power, buffers


def analyse(args):
    window, banks = read_counts(args.log)
    gates = read_gates(args.network)
    check_crossbar_gates(gates)
    figures, instances, activity = read_run(args.run)
    network = read_network(args.network)
    din_energy = read_din_energy(os.path.join(args.run, "power", "macro0.lib"))

    # The data path gate passes every edge of the power window, so its
    # registers give the internal energy per toggle.
    domain = {name for name, gate in gates.items() if gate == DATAPATH_GATE}
    slope, intercept, fitted = internal_per_toggle(instances, activity, domain)

    seconds = figures["workload_ns"] * 1e-9
    period = figures["period_ns"] * 1e-9
    window_cycles = figures["bench_window_cycles"]
    bench_cycles = window[2]
    if abs(bench_cycles * period - seconds) > 2 * period:
        fail(f"the bench counts {bench_cycles} cycles, the run's power window is {figures['workload_ns']:.3f} ns")
    per_window = window_cycles / bench_cycles

    rows = []
    totals = collections.Counter()
    for bank in range(BANKS):
        crossbar = [CROSSBAR_REGISTER.format(bit=BITS * bank + bit) for bit in range(BITS)]
        data = [DATA_REGISTER.format(bank=bank, bit=bit) for bit in range(BITS)]
        for group, names in (("crossbar", crossbar), ("data", data)):
            written = banks[bank][group]["written"]
            unwritten = banks[bank][group]["unwritten"]
            bench_toggles = written[1] + unwritten[1]
            rate, power, buffers = group_power(instances, activity, names, slope, network)
            if group == "data":
                power += din_energy * rate
            run_toggles = rate * seconds
            if run_toggles <= 0 or abs(bench_toggles - run_toggles) > AGREEMENT * run_toggles:
                fail(f"bank {bank} {group}: the bench counts {bench_toggles} toggles, the run's activity "
                     f"{run_toggles:.0f} over the same window")
            share = unwritten[1] / bench_toggles
            rows.append((bank, group, written, unwritten, share, power, power * share, buffers))
            totals[f"{group} written words"] += written[0]
            totals[f"{group} written toggles"] += written[1]
            totals[f"{group} unwritten words"] += unwritten[0]
            totals[f"{group} unwritten toggles"] += unwritten[1]
            totals[f"{group} power"] += power
            totals[f"{group} unwritten power"] += power * share
            totals[f"{group} buffers"] += buffers

    lines = [
        "Write data toggles by written and unwritten words",
        "=================================================",
        "",
        f"Bench log: {args.log}",
        f"Sign-off run: {os.path.normpath(args.run)}, power {figures['power_mw']:.1f} mW",
        f"Window: TLAST {window[0]} to {window[1]}, {bench_cycles} clk cycles, counts per window of "
        f"{window_cycles:.0f} cycles",
        f"Internal energy per output toggle: {slope * 1e12:.4f} pJ, fitted over {fitted} flip-flops of the "
        f"data path (clock part {intercept * 1e6:.3f} uW a flip-flop)",
        f"B_DIN energy per toggle with B_MEN low: {din_energy * 1e12:.4f} pJ",
        "",
        "  bank  registers  written words  written toggles  unwritten words  unwritten toggles  unwritten share"
        "  toggle power mW  unwritten mW  buffers",
    ]
    for bank, group, written, unwritten, share, power, lost, buffers in rows:
        lines.append(f"  {bank:>4}  {group:<9}  {written[0] * per_window:>13.1f}  {written[1] * per_window:>15.1f}  "
                     f"{unwritten[0] * per_window:>15.1f}  {unwritten[1] * per_window:>17.1f}  {share * 100:>13.1f} %"
                     f"  {power * 1e3:>15.3f}  {lost * 1e3:>12.3f}  {buffers:>7}")
    lines.append("")
    for group in ("crossbar", "data"):
        written = totals[f"{group} written toggles"]
        unwritten = totals[f"{group} unwritten toggles"]
        lines.append(f"{group}: {totals[f'{group} written words'] * per_window:.0f} written and "
                     f"{totals[f'{group} unwritten words'] * per_window:.0f} unwritten words a window, "
                     f"{written * per_window:.0f} and {unwritten * per_window:.0f} toggles, "
                     f"{totals[f'{group} unwritten power'] * 1e3:.3f} of {totals[f'{group} power'] * 1e3:.3f} mW "
                     f"toggle power on the unwritten words ({totals[f'{group} buffers']} buffers)")
    lost = totals["crossbar unwritten power"] + totals["data unwritten power"]
    lines.append(f"unwritten words: {lost * 1e3:.3f} mW, {lost * window_cycles * period * 1e9:.2f} nJ a window, "
                 f"{lost / (figures['power_mw'] * 1e-3) * 100:.2f} % of the power")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of the write data words that no bank writes.")
    parser.add_argument("log", help="log of the toggle bench")
    parser.add_argument("--run", required=True, help="sign-off output folder of the same level")
    parser.add_argument("--network", required=True, help="folder of netlist.tsv and clock_network.tsv of that run")
    parser.add_argument("--out", help="report file (default standard output)")
    args = parser.parse_args()
    try:
        text = analyse(args)
    except ToggleError as error:
        print(f"write_toggles: FAIL {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
        print(f"write_toggles: PASS, report in {args.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
