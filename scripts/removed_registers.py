#!/usr/bin/env python3
# ------------------------------------------------------------------
# removed_registers.py   RTL register bits missing from the netlist
# ------------------------------------------------------------------
"""Compare the register bits of the elaborated RTL with the flip-flops of the
synthesized netlist and hold the bits that synthesis removed to a list of
expected groups."""
import argparse
import collections
import re
import sys

# Patterns match register bits by name. [*] stands for any index and
# [hi:lo] for a range of indices.
EXPECTED = [
    # butterfly sum rows, below the carry row
    ("u_butterfly.bf_s2_odd_sum[*][*][5:0]",                   48),

    # multiplier stage 1, column 0 of the first row
    ("g_lane[*].u_out_mult.mul_s1_real[0]",                     8),
    ("g_lane[*].u_out_mult.mul_s1_imag[0]",                     8),
    ("u_premult.g_product[*].u_complex_mult.mul_s1_real[0]",    4),
    ("u_premult.g_product[*].u_complex_mult.mul_s1_imag[0]",    4),

    # premultiplier valid pipeline
    ("u_premult.u_chirp_gen.phase_valid",                       1),
    ("u_premult.valid_delay[6:3]",                              4),

    # bank scheduler check registers
    ("u_bank_sched.history_valid[12:0]",                       13),
    ("u_bank_sched.history_pass[*][2:0]",                      39),
    ("u_bank_sched.history_block[*][5:0]",                     78),
    ("u_bank_sched.history_slot[*][1:0]",                      26),
    ("u_bank_sched.written_pass[*][2:0]",                      12),
    ("u_bank_sched.written_count[*][6:0]",                     28),
    ("u_bank_sched.drained[3:0]",                               4),
    ("u_bank_sched.drain_pin_valid",                            1),
    ("u_bank_sched.drain_pin_slot[1:0]",                        2),
    ("u_bank_sched.drain_pin_beat[5:0]",                        6),
]

# flip-flops and latches of the cell library; the clock gate is no register
FLOP_CELL = re.compile(r"^\s*(sg13g2_(?:s?df\w*|dl[hl]\w*))\s+(\\?\S+)\s*\(")

WIRE_LINE = re.compile(r"^\s*wire\s+(.*?)\s*\\(\S+)$")
CELL_LINE = re.compile(r"^\s*cell\s+(\S+)\s+(\S+)$")
WIDTH_LINE = re.compile(r"^\s*parameter\s+\\WIDTH\s+(\d+)$")
Q_LINE = re.compile(r"^\s*connect\s+\\Q\s+(.*)$")
SIGNAL = re.compile(r"^\\(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?$")
PATTERN_TOKEN = re.compile(r"\[(\*|-?\d+:-?\d+)\]")
INDEX = re.compile(r"\[(-?\d+)\]")


class Failure(Exception):
    pass


# ------------------------------------------------------------------
# RTL flip-flop list
# ------------------------------------------------------------------

def read_rtl_cells(path):
    wires = {}
    cells = []
    modules = 0
    ends = 0
    cell = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("module "):
            modules += 1
            continue
        if line == "end":
            ends += 1
            continue
        match = WIRE_LINE.match(line)
        if match and cell is None:
            options = match.group(1).split()
            if "upto" in options or ("offset" in options and options[options.index("offset") + 1] != "0"):
                raise Failure(f"{path}:{number}: wire {match.group(2)} has an offset or ascending range")
            width = int(options[options.index("width") + 1]) if "width" in options else 1
            wires[match.group(2)] = width
            continue
        match = CELL_LINE.match(line)
        if match:
            cell = {"type": match.group(1), "name": match.group(2), "line": number}
            continue
        if cell is None:
            continue
        match = WIDTH_LINE.match(line)
        if match:
            cell["width"] = int(match.group(1))
            continue
        match = Q_LINE.match(line)
        if match:
            signal = SIGNAL.match(match.group(1).strip())
            if not signal:
                raise Failure(f"{path}:{number}: Q of {cell['name']} is not one slice of one wire")
            high = signal.group(2)
            low = signal.group(3) if signal.group(3) is not None else high
            cell["wire"] = signal.group(1)
            cell["low"] = int(low) if low is not None else 0
            cell["whole"] = high is None
            continue
        if line.strip() == "end":
            if "wire" not in cell or "width" not in cell:
                raise Failure(f"{path}:{cell['line']}: cell {cell['name']} has no Q or no WIDTH")
            cells.append(cell)
            cell = None
    if modules != 1 or ends != 1:
        raise Failure(f"{path} holds {modules} modules and {ends} ends, the flattened top was expected")
    if not cells:
        raise Failure(f"{path} lists no register")
    for cell in cells:
        if cell["wire"] not in wires:
            raise Failure(f"{path}:{cell['line']}: wire {cell['wire']} of {cell['name']} is not declared")
    return wires, cells


# A register's bits are given by position in its flattened wire, so a bit of
# an array register can be named by element (store[1][7]) or by position
# (lane_phase[100]). The form that the netlist uses is taken, and a register
# that the netlist lacks entirely is named by element.
def name_rtl_bits(wires, cells, netlist):
    by_wire = collections.defaultdict(list)
    for cell in cells:
        by_wire[cell["wire"]].append(cell)

    bits = {}
    for wire, wire_cells in by_wire.items():
        flat = []
        element = []
        for cell in wire_cells:
            name = cell["name"]
            name = name[len("$driver$"):] if name.startswith("$driver$") else wire
            suffix = name[len(wire):]
            if not name.startswith(wire) or (suffix and not suffix.startswith("[")):
                raise Failure(f"register cell {cell['name']} does not name its wire {wire}")
            width = cell["width"]
            if cell["whole"] and wires[wire] == 1:
                positions = [wire]
            else:
                positions = [f"{wire}[{cell['low'] + bit}]" for bit in range(width)]
            flat += positions
            if suffix and ":" not in suffix:
                element += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            else:
                element += positions

        flat_found = len(netlist.intersection(flat))
        element_found = len(netlist.intersection(element))
        if flat_found == element_found and flat_found and set(flat) != set(element):
            raise Failure(f"register {wire} matches the netlist by element and by position alike")
        for name in (flat if flat_found > element_found else element):
            if name in bits:
                raise Failure(f"register bit {name} is listed twice")
            bits[name] = wire
    return bits


# ------------------------------------------------------------------
# Netlist flip-flops
# ------------------------------------------------------------------

def read_netlist(path, spare_prefix):
    names = set()
    spares = 0
    modules = 0
    ends = 0
    for line in open(path):
        if re.match(r"^\s*module\s", line):
            modules += 1
        if re.match(r"^\s*endmodule\b", line):
            ends += 1
        match = FLOP_CELL.match(line)
        if not match:
            continue
        name = match.group(2).lstrip("\\").split("$")[0]
        if name.startswith(spare_prefix):
            spares += 1
            continue
        names.add(re.sub(r"\[m(\d+)\]", r"[-\1]", name))
    if modules != 1 or ends != 1:
        raise Failure(f"{path} holds {modules} modules and {ends} ends, one flat module was expected")
    if not names:
        raise Failure(f"{path} holds no flip-flop")
    return names, spares


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

def runs(values):
    values = sorted(values)
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        yield start, previous
        if value is not None:
            start = previous = value


def group_bits(removed):
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, wire in removed.items():
        register = INDEX.sub("[*]", wire)
        indices = [int(index) for index in INDEX.findall(name[len(wire):])]
        if not indices:
            groups[register][None].append(name)
            continue
        register += "[*]" * (len(indices) - 1)
        groups[register][indices[-1]].append((wire, tuple(indices[:-1]), name))

    rows = []
    for register in sorted(groups):
        by_bit = groups[register]
        if None in by_bit:
            rows.append((register, 1, len(by_bit[None])))
            continue
        for low, high in runs(list(by_bit)):
            members = [member for bit in range(low, high + 1) for member in by_bit[bit]]
            words = {(wire, elements) for wire, elements, _ in members}
            label = f"[{high}:{low}]" if high != low else f"[{low}]"
            rows.append((register + label, len(words), len(members)))
    return rows


def compile_pattern(pattern):
    parts = []
    ranges = []
    position = 0
    for token in PATTERN_TOKEN.finditer(pattern):
        parts.append(re.escape(pattern[position:token.start()]))
        if token.group(1) == "*":
            parts.append(r"\[-?\d+\]")
        else:
            high, low = (int(value) for value in token.group(1).split(":"))
            parts.append(r"\[(-?\d+)\]")
            ranges.append((min(high, low), max(high, low)))
        position = token.end()
    parts.append(re.escape(pattern[position:]))
    expression = re.compile("".join(parts))

    def matches(name):
        match = expression.fullmatch(name)
        if not match:
            return False
        return all(low <= int(value) <= high for value, (low, high) in zip(match.groups(), ranges))
    return matches


def read_expected(path):
    expected = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise Failure(f"{path}:{number}: expected 'pattern count', found '{line}'")
        expected.append((fields[0], int(fields[1])))
    if not expected:
        raise Failure(f"{path} lists no group")
    return expected


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(args):
    wires, cells = read_rtl_cells(args.rtl_registers)
    netlist, spares = read_netlist(args.netlist, args.spare_prefix)
    rtl = name_rtl_bits(wires, cells, netlist)
    expected = read_expected(args.expected) if args.expected else EXPECTED

    failures = []
    unknown = sorted(netlist.difference(rtl))
    for name in unknown[:10]:
        failures.append(f"netlist register {name} is not in the RTL list")
    if len(unknown) > 10:
        failures.append(f"{len(unknown) - 10} more netlist registers are not in the RTL list")

    removed = {name: wire for name, wire in rtl.items() if name not in netlist}
    print(f"{'group':<58} {'words':>5} {'bits':>5}")
    for register, words, count in group_bits(removed):
        print(f"{register:<58} {words:>5} {count:>5}")
    print(f"removed {len(removed)} of {len(rtl)} RTL register bits, "
          f"{len(rtl) - len(removed)} kept in the netlist")
    if spares:
        print(f"{spares} spare flip-flops and latches of the netlist left out")

    matchers = [(pattern, count, compile_pattern(pattern)) for pattern, count in expected]
    found = collections.Counter()
    unexpected = []
    for name in sorted(removed):
        for pattern, _, matches in matchers:
            if matches(name):
                found[pattern] += 1
                break
        else:
            unexpected.append(name)
    for pattern, count, _ in matchers:
        if found[pattern] != count:
            failures.append(f"group {pattern} has {found[pattern]} removed bits, {count} expected")
    if unexpected:
        failures.append(f"{len(unexpected)} removed bits are in no expected group, "
                        f"first {', '.join(unexpected[:4])}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl_registers", help="RTLIL flip-flop list of the elaborated RTL")
    parser.add_argument("netlist", help="synthesized Verilog netlist")
    parser.add_argument("--expected", default=None,
                        help="file of expected groups, one 'pattern count' a line, in place of the built-in list")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="instance name prefix of the spare cells, whose flip-flops are not RTL registers "
                             "(default spare_)")
    args = parser.parse_args()

    try:
        failures = compare(args)
    except (Failure, OSError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"removed_registers: FAIL {failure}")
    print(f"removed_registers: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
