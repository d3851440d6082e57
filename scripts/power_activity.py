#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_activity.py   pin activity of a netlist in the power window
# ------------------------------------------------------------------
import argparse
import re
import sys
import tomllib

SCOPE = ["power_window_tb", "u_bench", "dut"]

# Signals that tb/power_window_tb.sv reads inside the design, with the net
# of the netlist that carries each (it reads only ports)
MONITORED = {}

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
ENTRY = re.compile(r"^\((\S+)((?: \((?:T0|T1|TX|TZ|TB|TC|IG) \d+\))+)\)$")
HEADER = re.compile(r"^\((\w+)(?: (.*?))?\s*\)$")
TIMESCALE = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def fail(message):
    print(f"power activity FAIL: {message}")
    sys.exit(1)


def read_window(path):
    try:
        power = tomllib.load(open(path, "rb")).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    window = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: [power] {key} is not a time in ns")
        window.append(float(value))
    if not 0 <= window[0] < window[1]:
        fail(f"{path}: power window {window[0]} to {window[1]} ns is empty")
    return window


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
class Netlist:
    """Cells of a flat structural netlist with the net bit on each pin."""

    def __init__(self, path):
        self.path = path
        self.tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.ranges = {}
        self.cells = []
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            fail(f"{self.path}: '{wanted}' expected, '{token}' found (token {self.position})")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def parse(self):
        self.expect("module")
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                self.declaration()
            elif token == "assign":
                self.skip_statement()
            else:
                self.instance(token)
        if self.position != len(self.tokens):
            fail(f"{self.path}: more than one module")

    def declaration(self):
        bounds = None
        token = self.next()
        if token == "[":
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            bounds = (msb, lsb)
            token = self.next()
        while True:
            if bounds:
                self.ranges[name_of(token)] = bounds
            token = self.next()
            if token == ";":
                return
            if token != ",":
                fail(f"{self.path}: unparsed declaration near '{token}'")
            token = self.next()

    def instance(self, cell):
        name = self.next()
        if name == "#":
            fail(f"{self.path}: parameters on a cell of {cell}")
        name = name_of(name)
        self.expect("(")
        pins = []
        token = self.next()
        while token != ")":
            if token != ".":
                fail(f"{self.path}: {name} is connected by position")
            pin = self.next()
            self.expect("(")
            token = self.next()
            if token == ")":
                bits, bus = [], False
            elif token == "{":
                bits, bus = self.concatenation(), True
            else:
                bits = self.expression(token)
                bus = len(bits) > 1
                self.expect(")")
            # Buses of the kit's cells and memories count down to bit 0, and
            # the netlist writes them most significant bit first.
            for index, bit in enumerate(bits):
                pins.append((f"{pin}[{len(bits) - 1 - index}]" if bus else pin, bit))
            token = self.next()
            if token == ",":
                token = self.next()
        self.expect(";")
        self.cells.append((name, cell, pins))

    def concatenation(self):
        bits = []
        while True:
            token = self.next()
            if token == "{":
                bits += self.concatenation()
            else:
                bits += self.expression(token)
            token = self.next()
            if token == "}":
                self.expect(")")
                return bits
            if token != ",":
                fail(f"{self.path}: unparsed concatenation near '{token}'")

    def expression(self, token):
        if "'" in token:
            return [constant_bit(token, self.path)]
        name = name_of(token)
        if self.tokens[self.position] == "[":
            self.next()
            index = int(self.next())
            self.expect("]")
            return [f"{name}[{index}]"]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bit(token, path):
    value = token.split("'")[1][1:].replace("_", "")
    if token.split("'")[0] != "1" or value not in ("0", "1"):
        fail(f"{path}: constant {token} on a pin")
    return "'" + value


# ------------------------------------------------------------------
# Activity file
# ------------------------------------------------------------------
def read_activity(path):
    """Header lines, duration, time unit in ps and the records of the design's nets."""
    header = []
    scale = None
    duration = None
    nets = {}
    path_now = []
    in_nets = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("(INSTANCE "):
            path_now.append(unescape(line.split(None, 1)[1]))
        elif line == "(NET" or line == "(PORT":
            in_nets = True
        elif line == ")":
            if in_nets:
                in_nets = False
            elif path_now:
                path_now.pop()
        elif in_nets:
            match = ENTRY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line}'")
            if path_now == SCOPE:
                nets[unescape(match.group(1))] = match.group(2).strip()
        elif not path_now and HEADER.match(line):
            key, value = HEADER.match(line).groups()
            if key == "TIMESCALE":
                parts = (value or "").split()
                if len(parts) != 2 or parts[1] not in TIMESCALE or not parts[0].isdigit():
                    fail(f"{path}:{number}: unparsed time scale '{value}'")
                scale = int(parts[0]) * TIMESCALE[parts[1]]
            elif key == "DURATION":
                if not (value or "").isdigit():
                    fail(f"{path}:{number}: unparsed duration '{value}'")
                duration = int(value)
            header.append(line)
        elif line == "(SAIFILE":
            continue
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if scale is None or duration is None:
        fail(f"{path}: no TIMESCALE or DURATION")
    if not nets:
        fail(f"{path}: no nets under {'.'.join(SCOPE)}")
    return header, duration, scale, nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------
def window(args):
    start, end = read_window(args.config)
    print(f"{round(start * 1000)} {round(end * 1000)}")


def netlist(args):
    text = read_text(args.netlist)
    if text.count("endmodule") != 1:
        fail(f"{args.netlist}: not a flat netlist of one module")
    lines = []
    for alias, net in MONITORED.items():
        if not re.search(r"\\" + re.escape(net) + r"\s", text) and not re.search(r"\b" + re.escape(net) + r"\b", text):
            fail(f"{args.netlist}: no net {net} for the monitored signal {alias}")
        lines.append(f" wire {alias};\n assign {alias} = \\{net} ;\n")
    end = text.rindex("endmodule")
    with open(args.output, "w") as output:
        output.write(text[:end] + "".join(lines) + text[end:])


def pins(args):
    start, end = read_window(args.config)
    header, duration, scale, nets = read_activity(args.activity)
    duration_ps = duration * scale
    window_ps = (end - start) * 1000
    period_ps = args.period_ns * 1000
    if abs(duration_ps - window_ps) > period_ps:
        fail(f"{args.activity}: activity over {duration_ps / 1000:.3f} ns, "
             f"the window {start:.3f} to {end:.3f} ns is {window_ps / 1000:.3f} ns")
    design = Netlist(args.netlist)

    # A '/' in a name would be read as a level of the hierarchy.
    divided = [name for name, _, _ in design.cells if "/" in name]
    if divided:
        fail(f"{args.netlist}: {len(divided)} cells with '/' in the name, first {divided[0]}")

    missing = set()
    count = 0
    with open(args.output, "w") as output:
        output.write("(SAIFILE\n" + "".join(line + "\n" for line in header))
        for level in SCOPE:
            output.write(f"(INSTANCE {escape(level)}\n")
        output.write("(NET\n")
        for name, states in nets.items():
            output.write(f"({escape(name)} {states})\n")
        output.write(")\n")
        for name, _, connections in design.cells:
            if not connections:
                continue
            output.write(f"(INSTANCE {escape(name)}\n(NET\n")
            for pin, net in connections:
                if net.startswith("'"):
                    level = "T1" if net == "'1" else "T0"
                    states = f"({level} {duration}) (TC 0)"
                elif net in nets:
                    states = nets[net]
                else:
                    missing.add(net)
                    continue
                output.write(f"({escape(pin)} {states})\n")
                count += 1
            output.write(")\n)\n")
        output.write(")\n" * len(SCOPE) + ")\n")
    print(f"power activity: {duration_ps / 1000:.3f} ns of activity for the window {start:.3f} to {end:.3f} ns, "
          f"{count} pins of {len(design.cells)} cells written to {args.output}")
    if missing:
        print(f"power activity: {len(missing)} nets of the netlist have no activity, "
              f"for example {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="window of the configuration in ps")
    command.add_argument("config", help="sign-off configuration with [power] from_ns and to_ns")
    command.set_defaults(run=window)

    command = commands.add_parser("netlist", help="copy of a netlist for the simulator")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=netlist)

    command = commands.add_parser("pins", help="activity of every pin")
    command.add_argument("--config", required=True, help="sign-off configuration with the window")
    command.add_argument("--period-ns", type=float, required=True, help="clk period of the run")
    command.add_argument("--netlist", required=True, help="netlist that was simulated, without the monitored nets")
    command.add_argument("activity", help="activity of the design's nets from the simulator")
    command.add_argument("output", help="activity of the cells' pins")
    command.set_defaults(run=pins)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
