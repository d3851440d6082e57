#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_difference.py   logic difference of a routed netlist and a fresh one
# ------------------------------------------------------------------
"""Derive the logic that a metal-only ECO must add to the base netlist so that
it equals a reference netlist at every paired state point, mapped onto the
spare cell types.

  eco_difference.py --base V --reference V --liberty LIB --output JSON
  eco_difference.py --apply JSON BASE.v OUT.v --liberty LIB
  eco_difference.py --mutate REFERENCE.v OUT.v --liberty LIB

Exit 0 when every point is decided and the difference closes it, 1 on an
unexpected or unclosed difference or an undecided point, 2 on bad input."""
import argparse
import fnmatch
import itertools
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_LIBERTY = [
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", name)
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
                 "RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib")
]

SPARE_TYPES = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1",
               "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_buf_4"]
# cells of each type in one spare cluster
CLUSTER = {"sg13g2_inv_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_a21oi_1": 1,
           "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_4": 1}

EXPECTED = ["g_kernel_bank[*].u_kernel_bank.interface_clock_enable$_DFF_P_/D"]
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
PREFIX = "r7_"

WIDTH = 2048
ROUNDS = 16
EXHAUSTIVE_LIMIT = 22
CONE_LIMIT = 400
SOLVER = os.environ.get("ECO_SOLVER", "1") == "1"
BATCH = 256
SOLVER_TIMEOUT = 600


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ==============================================================================
# Liberty
# ==============================================================================

def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        # word ( args ) { | word ( args ) ; | word : value ;
        if position + 1 < count and tokens[position + 1] == "(":
            end = tokens.index(")", position + 2)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = (token, arguments[0] if arguments else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                position = end + 2 if end + 1 < count and tokens[end + 1] == ";" else end + 1
            continue
        if position + 1 < count and tokens[position + 1] == ":":
            value = tokens[position + 2].strip('"')
            stack[-1][2][token] = value
            position += 4 if position + 3 < count and tokens[position + 3] == ";" else 3
            continue
        position += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clear = None
        self.clock = None
        self.macro = False


def read_liberty(paths, macro=False):
    cells = {}
    for path in paths:
        with open(path) as source:
            root = liberty_groups(source.read())
        for library in root[3]:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = Cell(group[1])
                cell.macro = macro
                for child in group[3]:
                    if child[0] in ("pin", "bus"):
                        direction = child[2].get("direction")
                        width = 1
                        if child[0] == "bus":
                            width = bus_width(library, child[2].get("bus_type"))
                        names = [child[1]] if width == 1 else ["%s[%d]" % (child[1], bit) for bit in range(width)]
                        for name in names:
                            if direction == "input":
                                cell.inputs.append(name)
                            elif direction == "output":
                                cell.outputs[name] = child[2].get("function")
                    elif child[0] in ("ff", "latch"):
                        cell.state = child[2].get("next_state") or child[2].get("data_in")
                        cell.clear = child[2].get("clear")
                        cell.clock = child[2].get("clocked_on") or child[2].get("enable")
                    elif child[0] == "statetable":
                        cell.state = "statetable"
                cells[cell.name] = cell
    return cells


def bus_width(library, bus_type):
    for group in library[3]:
        if group[0] == "type" and group[1] == bus_type:
            return int(group[2].get("bit_width", "1"))
    fail("Liberty bus type %s not found" % bus_type)


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------
# Liberty's operators: ! and ' for not, * & and juxtaposition for and, + | for
# or, ^ for exclusive or.

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("^",):
            take()
            node = ("xor", node, factor())
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
            while peek() in ("^",):
                take()
                node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail("unbalanced function %s" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        fail("unparsed function %s" % text)
    return tree


def function_code(tree, names):
    """Python expression over names[pin], with M the all-ones mask."""
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(M^%s)" % function_code(tree[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s%s%s)" % (function_code(tree[1], names), operator, function_code(tree[2], names))


def function_value(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ function_value(tree[1], values, mask)
    left = function_value(tree[1], values, mask)
    right = function_value(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                function_pins(child, found)
    return found


# ==============================================================================
# Netlist
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = {"ports": {}, "instances": [], "path": path}
    position = 0
    count = len(tokens)

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            items = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                items.extend(expression())
            position += 1
            return items
        if token == ")":
            return []
        position += 1
        if re.match(r"\d+'[bB]", token):
            bits = token.split("'")[1][1:]
            if re.search(r"[xXzZ]", bits):
                fail("%s: unknown constant %s" % (path, token))
            return ["1'b%s" % bit for bit in bits]
        name = plain(token)
        if position < count and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                fail("%s: part select %s[%s...] not handled" % (path, name, index))
            position += 3
            name = "%s[%s]" % (name, index)
        return [name]

    while position < count:
        token = tokens[position]
        if token == "module":
            netlist["top"] = tokens[position + 1]
            position = tokens.index(";", position) + 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                if token in ("input", "output"):
                    netlist["ports"][plain(name)] = (token, width)
            position = end + 1
            continue
        if token == "assign":
            fail("%s: assign statements are not handled" % path)
        if token == "endmodule":
            position += 1
            continue
        # instance: master name ( .PIN(expr), ... ) ;
        master = token
        name = plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail("%s: unparsed statement at %s %s" % (path, master, name))
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail("%s: %s %s: positional connections are not handled" % (path, master, name))
            pin = tokens[position + 1]
            position += 3
            pins[pin] = expression()
            if tokens[position] != ")":
                fail("%s: %s %s: unparsed connection of %s" % (path, master, name, pin))
            position += 1
        position += 1
        if tokens[position] != ";":
            fail("%s: %s %s: missing ;" % (path, master, name))
        position += 1
        netlist["instances"].append((master, name, pins))
    return netlist


# ------------------------------------------------------------------------------
# Logic model
# ------------------------------------------------------------------------------

class Model:
    """Combinational logic between cut points, with each net's driver."""

    def __init__(self, netlist, library, label):
        self.label = label
        self.path = netlist["path"]
        self.net_id = {}
        self.net_names = []
        self.driver = []            # net -> (cell name, [input nets]) or None
        self.gates = []             # (output net, tree, {pin: net}, instance, master)
        self.variables = {}         # cut point name -> net
        self.constant = {}          # net -> 0 or 1
        self.points = {}            # point name -> net
        self.point_instance = {}    # point name -> (instance, pin)
        self.instances = {}         # instance -> (master, pins)
        self.wires = set()          # buffers and delay cells
        self.canonical_net = None
        self.build(netlist, library)

    def net(self, name):
        if name not in self.net_id:
            self.net_id[name] = len(self.net_names)
            self.net_names.append(name)
            self.driver.append(None)
        return self.net_id[name]

    def build(self, netlist, library):
        for value in (0, 1):
            self.constant[self.net("1'b%d" % value)] = value

        # ports
        for name, (direction, width) in netlist["ports"].items():
            bits = [name] if width is None else \
                ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                net = self.net(bit)
                if direction == "input":
                    if name == SCAN_ENABLE:
                        self.constant[net] = 0
                    else:
                        self.variables[bit] = net
                        self.driver[net] = ("input", [])
                elif name != SCAN_OUTPUT:
                    self.points[bit] = net
                    self.point_instance[bit] = (None, bit)

        unknown = set()
        for master, name, pins in netlist["instances"]:
            cell = library.get(master)
            if cell is None:
                unknown.add(master)
                continue
            self.instances[name] = (master, pins)
            connected = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    connected[pin] = self.net(nets[0])
                else:
                    for bit, net in enumerate(reversed(nets)):
                        connected["%s[%d]" % (pin, bit)] = self.net(net)
            if not cell.outputs:
                continue
            if cell.macro or cell.state is not None:
                self.add_state(cell, name, connected)
                continue
            for pin, function in cell.outputs.items():
                if pin not in connected:
                    continue
                if function is None:
                    fail("%s: %s has no function on %s" % (self.path, master, pin))
                tree = parse_function(function)
                inputs = {input_pin: connected[input_pin] for input_pin in function_pins(tree)}
                output = connected[pin]
                if self.driver[output] is not None:
                    fail("%s: net %s has two drivers" % (self.path, self.net_names[output]))
                self.driver[output] = ("gate", len(self.gates))
                self.gates.append((output, tree, inputs, name, master))
                if tree[0] == "var" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    self.wires.add(output)
        if unknown:
            fail("%s: cells not in the Liberty files: %s" % (self.path, ", ".join(sorted(unknown))))
        for net, driver in enumerate(self.driver):
            if driver is None and net not in self.constant:
                self.driver[net] = ("floating", [])
        self.order()

    def add_state(self, cell, name, connected):
        for pin in cell.outputs:
            if pin in connected:
                net = connected[pin]
                if self.driver[net] is not None:
                    fail("%s: net %s has two drivers" % (self.path, self.net_names[net]))
                self.variables["%s/%s" % (name, pin)] = net
                self.driver[net] = ("state", [])
        if cell.state not in (None, "statetable") and not cell.macro:
            # next state with the scan enable held off
            tree = parse_function(cell.state)
            point = self.virtual(tree, connected, name)
            self.points["%s/D" % name] = point
            self.point_instance["%s/D" % name] = (name, "D")
            for pin, expression in (("CLK", cell.clock), ("RESET_B", cell.clear)):
                if expression is None:
                    continue
                for used in function_pins(parse_function(expression)):
                    self.points["%s/%s" % (name, used)] = connected[used]
                    self.point_instance["%s/%s" % (name, used)] = (name, used)
            return
        for pin in cell.inputs:
            if pin in connected:
                self.points["%s/%s" % (name, pin)] = connected[pin]
                self.point_instance["%s/%s" % (name, pin)] = (name, pin)

    def virtual(self, tree, connected, name):
        """A net for the next-state function of a flip-flop."""
        output = self.net("%s/next_state" % name)
        inputs = {pin: connected[pin] for pin in function_pins(tree)}
        self.driver[output] = ("gate", len(self.gates))
        self.gates.append((output, tree, inputs, name, "next_state"))
        return output

    def order(self):
        """Gates in topological order; a loop through logic is an error."""
        fanin = {}
        for index, (output, tree, inputs, name, master) in enumerate(self.gates):
            fanin[index] = [self.driver[net][1] for net in inputs.values()
                            if self.driver[net] is not None and self.driver[net][0] == "gate"]
        state = [0] * len(self.gates)
        ordered = []
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, 0)]
            while stack:
                node, child = stack.pop()
                if child == 0:
                    if state[node] == 2:
                        continue
                    state[node] = 1
                children = fanin[node]
                if child < len(children):
                    stack.append((node, child + 1))
                    nxt = children[child]
                    if state[nxt] == 1:
                        fail("%s: combinational loop through %s" % (self.path, self.gates[nxt][3]))
                    if state[nxt] == 0:
                        stack.append((nxt, 0))
                else:
                    state[node] = 2
                    ordered.append(node)
        self.ordered = ordered
        self.program = None

    def compile(self):
        lines = ["def run(v, M):"]
        for index in self.ordered:
            output, tree, inputs, name, master = self.gates[index]
            names = {pin: "v[%d]" % net for pin, net in inputs.items()}
            lines.append("    v[%d] = %s" % (output, function_code(tree, names)))
        lines.append("    return v")
        scope = {}
        exec(compile("\n".join(lines), "<%s>" % self.label, "exec"), scope)
        self.program = scope["run"]

    def simulate(self, values, mask):
        """values: cut point name -> word; returns every net's word."""
        if self.program is None:
            self.compile()
        words = [0] * len(self.net_names)
        for net, value in self.constant.items():
            words[net] = mask if value else 0
        for name, net in self.variables.items():
            words[net] = values.get(name, 0)
        return self.program(words, mask)

    def unused_instances(self):
        loads = set()
        for output, tree, inputs, name, master in self.gates:
            loads.update(inputs.values())
        for name, net in self.points.items():
            if self.point_instance[name][0] is None or not name.endswith("/D"):
                loads.add(net)
        driving = set()
        for name, net in self.variables.items():
            if "/" in name and net in loads:
                driving.add(name.rsplit("/", 1)[0])
        for output, tree, inputs, name, master in self.gates:
            if master != "next_state" and output in loads:
                driving.add(name)
        return set(self.instances) - driving

    def canonical(self, net):
        """The one net of a group that buffers, delay cells, inverter pairs and
        copies of a gate on the same inputs make equal."""
        if self.canonical_net is None:
            self.hash_structure()
        return self.canonical_net[net]

    def hash_structure(self):
        canonical = list(range(len(self.net_names)))
        seen = {}
        for index in self.ordered:
            output, tree, inputs, name, master = self.gates[index]
            if master == "next_state":
                continue
            sources = tuple(canonical[inputs[pin]] for pin in sorted(inputs))
            if tree[0] == "var":
                canonical[output] = sources[0]
                continue
            if tree[0] == "not" and tree[1][0] == "var":
                inner = self.inverter_input(sources[0])
                if inner is not None:
                    canonical[output] = canonical[inner]
                    continue
            key = (repr(tree), tuple(sorted(inputs)), sources)
            if key in seen:
                canonical[output] = seen[key]
            else:
                seen[key] = output
        self.canonical_net = canonical

    def single_input(self, net):
        return next(iter(self.gates[self.driver[net][1]][2].values()))

    def inverter_input(self, net):
        driver = self.driver[net]
        if driver is None or driver[0] != "gate":
            return None
        output, tree, inputs, name, master = self.gates[driver[1]]
        if tree[0] == "not" and tree[1][0] == "var":
            return next(iter(inputs.values()))
        return None

    def fanin_nets(self, net):
        driver = self.driver[net]
        if driver is None or driver[0] != "gate":
            return []
        return list(self.gates[driver[1]][2].values())


# ==============================================================================
# Signatures
# ==============================================================================

def signatures(base, reference, rounds, width, seed):
    names = sorted(set(base.variables) | set(reference.variables))
    mask = (1 << width) - 1
    base_words = [[] for _ in base.net_names]
    reference_words = [[] for _ in reference.net_names]
    generator = random.Random(seed)
    for _ in range(rounds):
        values = {name: generator.getrandbits(width) for name in names}
        for model, store in ((base, base_words), (reference, reference_words)):
            words = model.simulate(values, mask)
            for net, word in enumerate(words):
                store[net].append(word)
    pack = lambda words: tuple(words)
    return [pack(words) for words in base_words], [pack(words) for words in reference_words], mask


def complement(signature, mask):
    return tuple(mask ^ word for word in signature)


# ==============================================================================
# Exact checks
# ==============================================================================

class Cone:
    """Logic of one net down to chosen leaves, as gates in topological order."""

    def __init__(self, model, root, stop, limit, canonical=False, root_stops=False):
        self.model = model
        self.leaves = []
        self.gates = []
        self.complete = True
        self.through = model.canonical if canonical else (lambda net: net)
        root = self.through(root)
        self.root = root
        seen = set()
        order = []
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            driver = model.driver[net]
            if net in model.constant:
                continue
            if ((net != root or root_stops) and stop(net)) or driver is None or driver[0] != "gate":
                self.leaves.append(net)
                continue
            if len(seen) > limit:
                self.complete = False
                return
            stack.append((net, True))
            for fanin in model.gates[driver[1]][2].values():
                fanin = self.through(fanin)
                if fanin not in seen:
                    stack.append((fanin, False))
        self.gates = [model.driver[net][1] for net in order]

    def evaluate(self, leaf_words, mask):
        words = dict(leaf_words)
        for net, value in self.model.constant.items():
            words[net] = mask if value else 0
        through = self.through
        for index in self.gates:
            output, tree, inputs, name, master = self.model.gates[index]
            words[output] = function_value(tree, {pin: words[through(net)] for pin, net in inputs.items()}, mask)
        return words[self.root]


def truth_inputs(count):
    """Bit-parallel words that enumerate every assignment of count inputs."""
    size = 1 << count
    mask = (1 << size) - 1
    words = []
    for bit in range(count):
        period = 1 << bit
        block = ((1 << period) - 1) << period
        word = 0
        step = period * 2
        pattern = block
        span = step
        while span < size:
            pattern |= pattern << span
            span *= 2
        word = pattern & mask
        words.append(word)
    return words, mask


def equal_exhaustive(left, right, left_leaf_key, right_leaf_key, polarity):
    """left and right cones over leaves named by key; None when too wide."""
    keys = []
    for cone, key in ((left, left_leaf_key), (right, right_leaf_key)):
        for leaf in cone.leaves:
            name = key(leaf)
            if name not in keys:
                keys.append(name)
    if len(keys) > EXHAUSTIVE_LIMIT:
        return None
    words, mask = truth_inputs(len(keys))
    word_of = dict(zip(keys, words))
    left_value = left.evaluate({leaf: word_of[left_leaf_key(leaf)] for leaf in left.leaves}, mask)
    right_value = right.evaluate({leaf: word_of[right_leaf_key(leaf)] for leaf in right.leaves}, mask)
    if polarity:
        right_value ^= mask
    return left_value == right_value


class Prover:
    """Pairs reference nets with base nets of the same function."""

    def __init__(self, base, reference, base_signatures, reference_signatures, mask):
        self.base = base
        self.reference = reference
        self.base_signatures = base_signatures
        self.reference_signatures = reference_signatures
        self.mask = mask
        self.image = {}              # reference net -> (base net, polarity)
        self.base_key = {}           # base net -> key of the leaf variable
        self.undecided = []
        self.table = {}
        for net in range(len(base.net_names)):
            canonical = base.canonical(net)
            signature = base_signatures[canonical]
            self.table.setdefault(signature, [])
            if canonical not in self.table[signature]:
                self.table[signature].append(canonical)

        # Cut points and constants pair by name.
        for name, net in reference.variables.items():
            if name in base.variables:
                self.image[net] = (base.variables[name], False)
        for net, value in reference.constant.items():
            self.image[net] = (base.net("1'b%d" % value), False)
        self.images = {base_net for base_net, polarity in self.image.values()}
        self.proofs = 0
        self.solver_calls = 0

    def candidates(self, net):
        signature = self.reference_signatures[net]
        found = [(base_net, False) for base_net in self.table.get(signature, [])]
        found += [(base_net, True) for base_net in self.table.get(complement(signature, self.mask), [])]
        return found

    def prove(self, reference_net, base_net, polarity, wide=False):
        """True when proved equal, False when proved different, None when undecided."""
        if self.reference_signatures[reference_net] != (
                complement(self.base_signatures[base_net], self.mask) if polarity
                else self.base_signatures[base_net]):
            return False
        limit = CONE_LIMIT * (8 if wide else 1)
        reference_cone = Cone(self.reference, reference_net, lambda net: net in self.image, limit)
        if not reference_cone.complete:
            return None
        leaf_images = {self.image[leaf][0] for leaf in reference_cone.leaves if leaf in self.image}
        base_cone = Cone(self.base, base_net, lambda net: net in leaf_images or
                         self.base.driver[net][0] != "gate", limit, canonical=True, root_stops=True)
        if not base_cone.complete:
            return None

        def reference_key(leaf):
            if leaf in self.image:
                return ("base", self.image[leaf][0])
            return ("reference", leaf)

        # A leaf reached in one polarity only is inverted inside its cone.
        inverted = {leaf for leaf in reference_cone.leaves if leaf in self.image and self.image[leaf][1]}
        if inverted:
            reference_cone = InvertedCone(reference_cone, inverted, self.mask)
        result = equal_exhaustive(reference_cone, base_cone, reference_key, lambda leaf: ("base", leaf), polarity)
        self.proofs += 1
        if result is None and wide and SOLVER:
            self.solver_calls += 1
            return sat_equal(self, reference_cone, base_cone, reference_key, polarity)
        return result if result else None

    def pair(self, reference_net):
        candidates = self.candidates(reference_net)[:4]
        for base_net, polarity in candidates:
            result = self.prove(reference_net, base_net, polarity)
            if result:
                self.image[reference_net] = (base_net, polarity)
                self.images.add(base_net)
                return True
        for base_net, polarity in candidates[:1]:
            if self.prove_region(reference_net, base_net, polarity):
                self.image[reference_net] = (base_net, polarity)
                self.images.add(base_net)
                return True
        return False

    def prove_region(self, reference_net, base_net, polarity):
        """Cut both cones at a frontier that they share, found from the paired
        nets of the reference region below the net."""
        reference, base = self.reference, self.base
        region = Cone(reference, reference_net, lambda net: reference.driver[net][0] != "gate", CONE_LIMIT)
        inside = set(region.leaves)
        for index in region.gates:
            inside.add(reference.gates[index][0])
        frontier = {self.image[net][0] for net in inside if net in self.image and net != reference_net}
        base_cone = Cone(base, base_net, lambda net: net in frontier or base.driver[net][0] != "gate",
                         CONE_LIMIT * 2, canonical=True)
        if not base_cone.complete:
            return None
        reached = set(base_cone.leaves)
        reference_cone = Cone(reference, reference_net, lambda net: (net in self.image and self.image[net][0] in reached)
                              or reference.driver[net][0] != "gate", CONE_LIMIT * 2)
        if not reference_cone.complete:
            return None

        def reference_key(leaf):
            if leaf in self.image:
                return ("base", self.image[leaf][0])
            return ("reference", leaf)

        inverted = {leaf for leaf in reference_cone.leaves if leaf in self.image and self.image[leaf][1]}
        cone = InvertedCone(reference_cone, inverted, self.mask)
        self.proofs += 1
        return bool(equal_exhaustive(cone, base_cone, reference_key, lambda leaf: ("base", leaf), polarity))

    def run(self):
        start = time.time()
        for index in self.reference.ordered:
            output = self.reference.gates[index][0]
            if output not in self.image:
                self.pair(output)
        paired = sum(1 for net in self.image if (self.reference.driver[net] or ("",))[0] == "gate")
        print("paired %d of %d reference gate outputs with base nets in %.0f s"
              % (paired, len(self.reference.gates), time.time() - start))


class InvertedCone:
    def __init__(self, cone, inverted, mask):
        self.cone = cone
        self.inverted = inverted
        self.leaves = cone.leaves

    def evaluate(self, leaf_words, mask):
        words = {leaf: (mask ^ word if leaf in self.inverted else word) for leaf, word in leaf_words.items()}
        return self.cone.evaluate(words, mask)


# ------------------------------------------------------------------------------
# SAT on a miter, for cones wider than the exhaustive limit
# ------------------------------------------------------------------------------

def sat_equal(prover, reference_cone, base_cone, reference_key, polarity):
    keys = []
    for leaf in reference_cone.leaves:
        if reference_key(leaf) not in keys:
            keys.append(reference_key(leaf))
    for leaf in base_cone.leaves:
        if ("base", leaf) not in keys:
            keys.append(("base", leaf))
    names = {key: "x%d" % index for index, key in enumerate(keys)}
    lines = ["module miter(%s, y);" % ", ".join(names.values()),
             "  input %s;" % ", ".join(names.values()), "  output y;"]

    def emit(cone, prefix, key, inverted):
        model = cone.model
        for leaf in cone.leaves:
            source = names[key(leaf)]
            lines.append("  wire %s%d = %s%s;" % (prefix, leaf, "~" if leaf in inverted else "", source))
        for net, value in model.constant.items():
            lines.append("  wire %s%d = 1'b%d;" % (prefix, net, value))
        for index in cone.gates:
            output, tree, inputs, name, master = model.gates[index]
            expression = verilog_expression(tree, {pin: "%s%d" % (prefix, net) for pin, net in inputs.items()})
            lines.append("  wire %s%d = %s;" % (prefix, output, expression))
        return "%s%d" % (prefix, cone.root)

    inner = reference_cone.cone if isinstance(reference_cone, InvertedCone) else reference_cone
    inverted = reference_cone.inverted if isinstance(reference_cone, InvertedCone) else set()
    left = emit(inner, "r", reference_key, inverted)
    right = emit(base_cone, "b", lambda leaf: ("base", leaf), set())
    lines.append("  assign y = %s ^ %s%s;" % (left, "~" if polarity else "", right))
    lines.append("endmodule")
    return solve("\n".join(lines) + "\n")


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~%s" % verilog_expression(tree[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_expression(tree[1], names), operator, verilog_expression(tree[2], names))


# ==============================================================================
# Comparison
# ==============================================================================

def compare(base, reference, seed):
    names = sorted(set(base.points) & set(reference.points))
    unpaired = sorted(set(base.points) ^ set(reference.points))

    # Flip-flops and gates of the base that drive nothing, such as spare
    # cells, have no counterpart and are left out.
    unused = base.unused_instances()
    spares = [name for name in unpaired if name in base.points and base.point_instance[name][0] in unused]
    unpaired = [name for name in unpaired if name not in spares]
    start = time.time()
    base_signatures, reference_signatures, mask = signatures(base, reference, ROUNDS, WIDTH, seed)
    print("signatures of %d rounds of %d patterns in %.0f s" % (ROUNDS, WIDTH, time.time() - start))
    prover = Prover(base, reference, base_signatures, reference_signatures, mask)
    prover.run()

    equal, different, undecided = [], [], []
    for name in names:
        base_net = base.canonical(base.points[name])
        reference_net = reference.points[name]
        if prover.image.get(reference_net) == (base_net, False):
            equal.append(name)
            continue
        if reference_signatures[reference_net] != base_signatures[base_net]:
            different.append(name)
            continue
        result = prover.prove(reference_net, base_net, False)
        if result is None and prover.prove_region(reference_net, base_net, False):
            result = True
        if result is None:
            result = prove_full(prover, reference_net, base_net, solver=False)
        if result:
            equal.append(name)
        elif result is None:
            undecided.append(name)
        else:
            different.append(name)

    # The points that no cut decided go to the solver in batches.
    if undecided and SOLVER:
        start = time.time()
        left = undecided
        undecided = []
        for first in range(0, len(left), BATCH):
            batch = left[first:first + BATCH]
            proved = sat_batch(prover, batch)
            if proved:
                equal.extend(batch)
                continue
            for name in batch:
                if sat_batch(prover, [name]):
                    equal.append(name)
                else:
                    undecided.append(name)
        print("solver on %d points in %.0f s, %d left undecided" % (len(left), time.time() - start, len(undecided)))
    return {"names": names, "unpaired": unpaired, "equal": equal, "different": different,
            "undecided": undecided, "prover": prover, "unused": len(unused)}


def point_cones(prover, name):
    reference, base = prover.reference, prover.base
    reference_cone = Cone(reference, reference.points[name], lambda net: reference.driver[net][0] != "gate", 10 ** 6)
    base_cone = Cone(base, base.points[name], lambda net: base.driver[net][0] != "gate", 10 ** 6, canonical=True)

    def reference_key(leaf):
        if leaf in prover.image and reference.driver[leaf][0] != "gate":
            return ("base", prover.image[leaf][0])
        return ("reference", leaf)

    return reference_cone, base_cone, reference_key


def sat_batch(prover, names):
    """True when the solver proves every point of the batch equal."""
    prover.solver_calls += 1
    keys, lines, outputs, emitted = {}, [], [], set()

    def key_name(key):
        if key not in keys:
            keys[key] = "x%d" % len(keys)
        return keys[key]

    def emit(cone, prefix, key):
        model = cone.model
        for leaf in cone.leaves:
            wire = "%s%d" % (prefix, leaf)
            if wire not in emitted:
                emitted.add(wire)
                lines.append("  wire %s = %s;" % (wire, key_name(key(leaf))))
        for index in cone.gates:
            output, tree, inputs, instance, master = model.gates[index]
            wire = "%s%d" % (prefix, output)
            if wire in emitted:
                continue
            emitted.add(wire)
            expression = verilog_expression(tree, {pin: "%s%d" % (prefix, cone.through(net)) for pin, net in inputs.items()})
            lines.append("  wire %s = %s;" % (wire, expression))
        return "%s%d" % (prefix, cone.root)

    for name in names:
        reference_cone, base_cone, reference_key = point_cones(prover, name)
        left = emit(reference_cone, "r", reference_key)
        right = emit(base_cone, "b", lambda leaf: ("base", leaf))
        outputs.append("(%s ^ %s)" % (left, right))
    constants = []
    for prefix, model in (("r", prover.reference), ("b", prover.base)):
        for net, value in model.constant.items():
            constants.append("  wire %s%d = 1'b%d;" % (prefix, net, value))
    inputs = list(keys.values()) or ["x_unused"]
    text = ["module miter(%s, y);" % ", ".join(inputs), "  input %s;" % ", ".join(inputs), "  output y;"]
    text += constants + lines + ["  assign y = %s;" % " | ".join(outputs), "endmodule"]
    return solve("\n".join(text) + "\n") is True


def solve(text):
    """True when the miter output y is proved 0, False on a counterexample,
    None otherwise. Yosys writes the miter as AIG and ABC's iprove, which
    merges equal nodes before it calls SAT, decides it."""
    environment = dict(os.environ, TMPDIR="/tmp")
    with tempfile.TemporaryDirectory(dir="/tmp") as folder:
        path = os.path.join(folder, "miter.v")
        with open(path, "w") as target:
            target.write(text)
        try:
            written = subprocess.run(["yosys", "-q", "-p", "read_verilog %s; prep -top miter; aigmap; write_aiger %s"
                                      % (path, os.path.join(folder, "miter.aig"))],
                                     capture_output=True, text=True, timeout=SOLVER_TIMEOUT, env=environment)
            if written.returncode != 0:
                return None
            result = subprocess.run(["yosys-abc", "-c", "read %s; strash; iprove" % os.path.join(folder, "miter.aig")],
                                    capture_output=True, text=True, timeout=SOLVER_TIMEOUT, env=environment)
        except subprocess.TimeoutExpired:
            return None
    output = result.stdout + result.stderr
    if re.search(r"\bUNSATISFIABLE\b", output):
        return True
    if re.search(r"\bSATISFIABLE\b", output):
        return False
    return None


def prove_full(prover, reference_net, base_net, solver=True):
    """Both cones down to the cut points, for a pair that the local cuts left open."""
    reference = prover.reference
    reference_cone = Cone(reference, reference_net, lambda net: reference.driver[net][0] != "gate", 10 ** 6)
    base_cone = Cone(prover.base, base_net, lambda net: prover.base.driver[net][0] != "gate", 10 ** 6,
                     canonical=True)

    def reference_key(leaf):
        if leaf in prover.image and reference.driver[leaf][0] != "gate":
            return ("base", prover.image[leaf][0])
        return ("reference", leaf)

    if not (reference_cone.complete and base_cone.complete):
        return None
    result = equal_exhaustive(reference_cone, base_cone, reference_key, lambda leaf: ("base", leaf), False)
    if result is None and SOLVER and solver:
        prover.solver_calls += 1
        return sat_equal(prover, reference_cone, base_cone, reference_key, False)
    return result


# ==============================================================================
# New logic
# ==============================================================================

def new_logic(prover, name, width):
    """The reference cone of a point cut at nets that the base already has,
    split into pieces of at most width inputs at nets of the reference."""
    reference = prover.reference
    root = reference.points[name]
    region = Cone(reference, root, lambda net: net in prover.image, 10 ** 5)
    for leaf in region.leaves:
        if leaf not in prover.image:
            fail("%s: the new logic reaches %s, which has no base net" % (name, reference.net_names[leaf]))
    inner = [reference.gates[index][0] for index in region.gates if reference.gates[index][0] != root]

    def support(net, cuts):
        cone = Cone(reference, net, lambda other: other in prover.image or other in cuts, 10 ** 5)
        return cone

    # Greedy split: take the inner net that leaves the root the fewest inputs.
    cuts = []
    while len(support(root, set(cuts)).leaves) > width:
        best = None
        for net in inner:
            if net in cuts:
                continue
            piece = support(net, set(cuts))
            if len(piece.leaves) > width:
                continue
            remaining = len(support(root, set(cuts) | {net}).leaves)
            score = (remaining > width, remaining, -len(piece.gates))
            if best is None or score < best[0]:
                best = (score, net)
        if best is None:
            fail("%s: the new logic cannot be split into pieces of %d inputs" % (name, width))
        cuts.append(best[1])

    pieces = []
    for net in cuts + [root]:
        cone = support(net, set(cuts))
        leaves = sorted(cone.leaves, key=lambda leaf: reference.net_names[leaf])
        inverted = {leaf for leaf in leaves if leaf in prover.image and prover.image[leaf][1]}
        words, mask = truth_inputs(len(leaves))
        value = InvertedCone(cone, inverted, mask).evaluate(dict(zip(leaves, words)), mask)
        pieces.append((net, leaves, value))
    return pieces, len(region.gates)


class Spare:
    def __init__(self, library):
        self.types = []
        for master in SPARE_TYPES:
            cell = library[master]
            (output, function), = cell.outputs.items()
            tree = parse_function(function)
            pins = [pin for pin in cell.inputs if pin in function_pins(tree)]
            names = {pin: pin for pin in pins}
            code = "lambda %s, M: %s" % (", ".join(pins), function_code(tree, names))
            self.types.append((master, pins, output, eval(code), tree))


def exact_cover(spare, count, target, limit=3):
    """Every smallest tree of spare cells for a function of count inputs."""
    words, mask = truth_inputs(count)
    levels = [[(word, ("leaf", index)) for index, word in enumerate(words)]]
    best = {word: 0 for word in words}
    for index, word in enumerate(words):
        if word == target:
            return [("leaf", index)], 0
    for cost in range(1, limit + 1):
        level = []
        hits = []
        for master, pins, output, function, tree in spare.types:
            if master == "sg13g2_buf_4":
                continue
            arity = len(pins)
            for parts in itertools.product(range(cost), repeat=arity):
                if sum(parts) != cost - 1:
                    continue
                for children in itertools.product(*(levels[part] for part in parts)):
                    if arity > 1 and len({child[0] for child in children}) < arity:
                        continue
                    value = function(*(child[0] for child in children), mask)
                    node = (master, tuple(child[1] for child in children))
                    if value == target:
                        hits.append(node)
                    if value not in best:
                        best[value] = cost
                        level.append((value, node))
        if hits:
            return hits, cost
        levels.append(level)
    return [], None


def node_cells(node, cells):
    if node[0] == "leaf":
        return ("leaf", node[1])
    inputs = [node_cells(child, cells) for child in node[1]]
    cells.append((node[0], inputs))
    return ("cell", len(cells) - 1)


def type_overflow(cells):
    counts = {}
    for master, inputs in cells:
        counts[master] = counts.get(master, 0) + 1
    return sum(max(0, number - CLUSTER.get(master, 0)) for master, number in counts.items()), \
        max(counts.values()) if counts else 0


def choose_cover(hits):
    """Fewest cells, then the cover that fits one spare cluster best."""
    options = []
    for node in hits:
        cells = []
        root = node_cells(node, cells)
        options.append((type_overflow(cells), len(cells), repr(node), cells, root))
    options.sort(key=lambda option: (option[1], option[0], option[2]))
    return options[0][3], options[0][4]


def point_stem(name, index):
    match = re.search(r"g_kernel_bank\[(\d+)\]", name)
    return "%sbank%s" % (PREFIX, match.group(1)) if match else "%spoint%d" % (PREFIX, index)


def derive(prover, spare, names, base):
    cells, connections, reused = [], [], set()
    for index, name in enumerate(names):
        stem = point_stem(name, index)
        instance, pin = base.point_instance[name]
        new_net = {}

        # Pieces of five inputs first, narrower where a piece needs more
        # than three cells.
        for width in (5, 4, 3):
            pieces, gates = new_logic(prover, name, width)
            chosen_pieces = []
            for number, (net, leaves, target) in enumerate(pieces):
                hits, cost = exact_cover(spare, len(leaves), target)
                if not hits:
                    break
                chosen, root = choose_cover(hits)
                if root[0] == "leaf":
                    fail("%s: a piece of the new function is a base net already" % name)
                chosen_pieces.append((net, leaves, chosen))
            if len(chosen_pieces) == len(pieces):
                break
        else:
            fail("%s: no cover of at most 3 spare cells for each piece of the new logic" % name)
        total = sum(len(chosen) for net, leaves, chosen in chosen_pieces)
        counter = 0
        for number, (net, leaves, chosen) in enumerate(chosen_pieces):
            last_piece = number == len(chosen_pieces) - 1
            leaf_names = []
            for leaf in leaves:
                if leaf in new_net:
                    leaf_names.append(new_net[leaf])
                else:
                    leaf_names.append(base.net_names[prover.image[leaf][0]])
                    reused.add(leaf_names[-1])
            output_names = []
            for position in range(len(chosen)):
                counter += 1
                output_names.append("%s_d" % stem if last_piece and position == len(chosen) - 1
                                    else "%s_n%d" % (stem, counter))
            new_net[net] = output_names[-1]
            for position, (master, inputs) in enumerate(chosen):
                (_, type_pins, type_output, _, _), = [entry for entry in spare.types if entry[0] == master]
                pins = {}
                for type_pin, source in zip(type_pins, inputs):
                    pins[type_pin] = leaf_names[source[1]] if source[0] == "leaf" else output_names[source[1]]
                pins[type_output] = output_names[position]
                cells.append({"name": "%s_%s" % (stem, output_names[position][len(stem) + 1:]),
                              "master": master, "pins": pins, "near": instance})
        connections.append({"instance": instance, "pin": pin, "net": new_net[pieces[-1][0]]})
        print("%s: %d reference gates, %d pieces, %d spare cells" % (name, gates, len(pieces), total))
    return cells, connections, sorted(reused)


# ==============================================================================
# Netlist edits
# ==============================================================================

def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name) and \
            name.split("[")[0] in PORT_NAMES:
        return name
    return "\\%s " % name


PORT_NAMES = set()


def apply_difference(difference, text, base_ports):
    PORT_NAMES.update(name for name in base_ports)
    new_nets = sorted({cell["pins"][pin] for cell in difference["cells"] for pin in cell["pins"]
                       if cell["pins"][pin].startswith(PREFIX)})

    # reconnections
    for connection in difference["connections"]:
        instance = escaped(connection["instance"])
        start = text.find(" %s" % instance if instance.startswith("\\") else " %s " % instance)
        if start < 0:
            fail("--apply: no instance %s in the base" % connection["instance"])
        end = text.index(";", start)
        body = text[start:end]
        changed, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(connection["pin"]),
                                 ".%s(%s)" % (connection["pin"], escaped(connection["net"])), body, count=1)
        if count != 1:
            fail("--apply: no pin %s on %s" % (connection["pin"], connection["instance"]))
        text = text[:start] + changed + text[end:]

    # wires after the port declarations, cells at the end
    declarations = "".join(" wire %s;\n" % escaped(net) for net in new_nets)
    first_wire = re.search(r"^\s*wire\s", text, flags=re.M)
    if not first_wire:
        fail("--apply: no wire declaration in the base")
    text = text[:first_wire.start()] + "\n" + declarations + text[first_wire.start():]
    instances = ""
    for cell in difference["cells"]:
        pins = ",\n    ".join(".%s(%s)" % (pin, escaped(net)) for pin, net in cell["pins"].items())
        instances += " %s %s (%s);\n" % (cell["master"], escaped(cell["name"]), pins)
    end = text.rindex("endmodule")
    return text[:end] + instances + text[end:]


def mutate(text):
    match = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", text, flags=re.M)
    if not match:
        fail("--mutate: no sg13g2_nand2_1 in the netlist")
    print("--mutate: %s turned from sg13g2_nand2_1 into sg13g2_nor2_1" % plain(match.group(3)))
    return text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + match.group(3) + \
        text[match.end():]


# ==============================================================================
# Main
# ==============================================================================

def report(label, result):
    print("%s: points compared %d, equal %d, different %d, undecided %d, unpaired %d, "
          "local proofs %d, solver calls %d"
          % (label, len(result["names"]), len(result["equal"]), len(result["different"]),
             len(result["undecided"]), len(result["unpaired"]), result["prover"].proofs,
             result["prover"].solver_calls))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base")
    parser.add_argument("--reference")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output")
    parser.add_argument("--expect", action="append", help="pattern of the points that may differ")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--apply", nargs=3, metavar=("JSON", "BASE", "OUT"))
    parser.add_argument("--mutate", nargs=2, metavar=("REFERENCE", "OUT"))
    options = parser.parse_args()
    library = read_liberty(options.liberty)
    library.update(read_liberty(MACRO_LIBERTY, macro=True))

    if options.mutate:
        with open(options.mutate[0]) as source:
            text = mutate(source.read())
        with open(options.mutate[1], "w") as target:
            target.write(text)
        return 0

    if options.apply:
        with open(options.apply[0]) as source:
            difference = json.load(source)
        with open(options.apply[1]) as source:
            text = source.read()
        ports = read_verilog(options.apply[1])["ports"]
        with open(options.apply[2], "w") as target:
            target.write(apply_difference(difference, text, ports))
        print("--apply: %d cells and %d reconnections written to %s"
              % (len(difference["cells"]), len(difference["connections"]), options.apply[2]))
        return 0

    if not (options.base and options.reference and options.output):
        parser.error("--base, --reference and --output are needed")
    expected = options.expect or EXPECTED
    start = time.time()
    base_netlist = read_verilog(options.base)
    base = Model(base_netlist, library, "base")
    reference = Model(read_verilog(options.reference), library, "reference")
    print("base %s: %d gates, %d cut points, %d points" % (options.base, len(base.gates), len(base.variables), len(base.points)))
    print("reference %s: %d gates, %d cut points, %d points"
          % (options.reference, len(reference.gates), len(reference.variables), len(reference.points)))

    result = compare(base, reference, options.seed)
    report("difference", result)
    failed = False
    for name in result["unpaired"]:
        print("FAIL unpaired point %s (%s only)" % (name, "base" if name in base.points else "reference"))
        failed = True
    for name in result["undecided"][:20]:
        print("FAIL undecided point %s" % name)
        failed = failed or bool(result["undecided"])
    for name in result["different"]:
        if not any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in expected):
            print("FAIL unexpected difference at %s" % name)
            failed = True
        else:
            print("difference at %s" % name)
    for pattern in expected:
        if not any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for name in result["different"]):
            print("FAIL no difference at %s" % pattern)
            failed = True
    if failed:
        return 1

    spare = Spare(library)
    cells, connections, reused = derive(result["prover"], spare, result["different"], base)
    difference = {"base": options.base, "reference": options.reference, "points": result["different"],
                  "cells": cells, "connections": connections}

    # The base with the difference applied must equal the reference everywhere.
    with open(options.base) as source:
        text = apply_difference(difference, source.read(), base_netlist["ports"])
    with tempfile.TemporaryDirectory(dir="/tmp") as folder:
        path = os.path.join(folder, "applied.v")
        with open(path, "w") as target:
            target.write(text)
        applied = Model(read_verilog(path), library, "applied")
    check = compare(applied, reference, options.seed + 1)
    report("check", check)
    for name in check["unpaired"] + check["undecided"] + check["different"]:
        print("FAIL after the difference: %s %s" % (name, "unpaired" if name in check["unpaired"]
                                                     else "undecided" if name in check["undecided"] else "different"))
        failed = True

    counts = {}
    for cell in cells:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    print("points compared %d, points that differ %d" % (len(result["names"]), len(result["different"])))
    print("cells by type: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))
    print("nets reused: %s" % ", ".join(reused))
    for cell in cells:
        print("cell %s %s %s near %s" % (cell["name"], cell["master"],
                                         " ".join("%s=%s" % item for item in cell["pins"].items()), cell["near"]))
    for connection in connections:
        print("connect %s/%s to %s" % (connection["instance"], connection["pin"], connection["net"]))
    print("%.0f s" % (time.time() - start))
    if failed:
        return 1
    with open(options.output, "w") as target:
        json.dump(difference, target, indent=2)
        target.write("\n")
    print("PASS difference closed at every point, written to %s" % options.output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("FAIL %s" % error)
        sys.exit(1 if "difference" in str(error) else 2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s: %s" % (type(error).__name__, error))
        sys.exit(2)
