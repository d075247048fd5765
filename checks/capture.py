#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench  # noqa: E402

HERE = Path(__file__).resolve().parent
TOP = "sqm_chip"
TIMEOUT = 1800      # seconds, the whole simulation
MOVED = 0.01        # least share of flops that a capture changes

# Pins that the tester holds in test mode, and the data inputs it drives at
# random for each pattern, in the order of a pattern's input field.
HELD = {"test_mode": 1, "rst_n": 1, "l1_clk": 0, "l2_clk": 0, "spi_sclk": 0}
DRIVEN = ["l1_data[0]", "l1_data[1]", "l1_data[2]", "l1_data[3]", "l2_data[0]", "l2_data[1]", "l2_data[2]",
          "l2_data[3]", "spi_cs_n", "spi_mosi", "epoch"]
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
SUPPLY_PINS = {"iovdd", "iovss", "vdd", "vss"}
BOND_PAD = "bondpad_70x70"      # metal over the pad cell, defined by the bench

# Read registers of the memory models. With the memories unknown they are
# held at X in every run, because no pattern follows the contents through a
# shift. After a self-test the read port's register starts with the last
# read of a passing run: ones in the odd bits for the single-port memories
# (the March's last pass) and zero for the buffers (the complement of word
# 255 in the last fill pass). The arrays start unknown, since the bands
# write the buffers again after the test. The buffers' port A is never
# read, so its register keeps its power-up X.
MEMORY_READ_REGISTERS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ["i_SRAM_1P_behavioral_bm_bist.dr_r"],
    "RM_IHPSG13_1P_64x64_c2_bm_bist": ["i_SRAM_1P_behavioral_bm_bist.dr_r"],
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ["i_SRAM_2P_behavioral_bm_bist.dr_a_r", "i_SRAM_2P_behavioral_bm_bist.dr_b_r"],
}
MEMORY_AFTER_TEST = {       # array, read registers, the word they hold
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("i_SRAM_1P_behavioral_bm_bist.memory", ["i_SRAM_1P_behavioral_bm_bist.dr_r"],
                                        "{32{2'b10}}"),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": ("i_SRAM_1P_behavioral_bm_bist.memory", ["i_SRAM_1P_behavioral_bm_bist.dr_r"],
                                       "{32{2'b10}}"),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("i_SRAM_2P_behavioral_bm_bist.mem_arr",
                                        ["i_SRAM_2P_behavioral_bm_bist.dr_b_r"], "'0"),
}


def word_bit_after_test(cell_name, bit):
    return "1" if MEMORY_AFTER_TEST[cell_name][2] != "'0" and bit % 2 == 1 else "0"


MEMORY_WORDS = {}           # read data record index: the bit that a passing self-test leaves
PROTOCOLS = {"unknown": "memories not initialized, read data held at X",
             "bist": "after a self-test, read data starting at its last passing read"}

# Reset patterns pulse rst_n in the capture cycle: one in every RESET_EVERY
# patterns, from pattern 1 on, alternately a pulse that ends before the
# capture edge and a low level across it.
RESET_BITS = 2
RESET_KINDS = {1: "pulse before the capture edge", 2: "low across the capture edge"}
RESET_EVERY = 8


def fail(message):
    sys.exit("capture: " + message)


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}          # pin: list of bits, or None where left open
        self.spans = {}         # pin: offsets of the connection in the text
        self.cell_span = None
        self.open = None


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}        # bus: (msb, lsb)
        self.instances = []
        self.assigns = []       # (left bits, right bits)
        self.header = None      # offsets: inside the port list, behind the header, of endmodule
        self.body = None
        self.end = None


def tokens(text):
    return [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


# Comments are blanked in place, so that offsets still point into the file.
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        blank = COMMENT.sub(lambda m: re.sub(r"[^\n]", " ", m.group()), self.text)
        self.items = tokens(blank)
        self.at = 0

    def peek(self):
        return self.items[self.at][0] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            fail("%s ends early" % self.path)
        word = self.items[self.at][0]
        if expected is not None and word != expected:
            line = self.text.count("\n", 0, self.items[self.at][1]) + 1
            fail("%s:%d: expected %s, found %s" % (self.path, line, expected, word))
        self.at += 1
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            fail("%s: expected a number, found %s" % (self.path, word))
        return int(word)


def constant_bits(word):
    size, value = word.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return ["1'b" + bit for bit in reversed(bits)]


# One connection as a list of bits, least significant first. A bit is a
# (net, index) pair, index None for a scalar, or a constant "1'b0".
def expression(reader, module):
    word = reader.peek()
    if word == "{":
        reader.take("{")
        parts = [expression(reader, module)]
        while reader.peek() == ",":
            reader.take(",")
            parts.append(expression(reader, module))
        reader.take("}")
        bits = []
        for part in reversed(parts):
            bits += part
        return bits
    word = reader.take()
    if "'" in word:
        return constant_bits(word)
    name = plain(word)
    if reader.peek() == "[":
        reader.take("[")
        index = reader.number()
        reader.take("]")
        return [(name, index)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = 1 if msb >= lsb else -1
        return [(name, index) for index in range(lsb, msb + step, step)]
    return [(name, None)]


def declaration(reader, module, kind):
    span = None
    if reader.peek() == "[":
        reader.take("[")
        msb = reader.number()
        reader.take(":")
        lsb = reader.number()
        reader.take("]")
        span = (msb, lsb)
    while True:
        name = plain(reader.take())
        if span:
            module.ranges[name] = span
        if kind != "wire":
            module.directions[name] = kind
        if reader.peek() != ",":
            break
        reader.take(",")
    reader.take(";")


def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(plain(reader.take()), path)
        if reader.peek() == "(":
            reader.take("(")
            module.header = reader.items[reader.at - 1][2]
            while reader.peek() != ")":
                word = reader.take()
                if word != ",":
                    module.ports.append(plain(word))
            reader.take(")")
        reader.take(";")
        module.body = reader.items[reader.at - 1][2]
        while True:
            word = reader.peek()
            if word == "endmodule":
                module.end = reader.items[reader.at][1]
                reader.take()
                break
            if word in ("input", "output", "inout", "wire"):
                reader.take()
                declaration(reader, module, word)
            elif word == "assign":
                reader.take()
                left = expression(reader, module)
                reader.take("=")
                right = expression(reader, module)
                reader.take(";")
                module.assigns.append((left, right))
            else:
                start = reader.items[reader.at][1]
                instance = Instance(plain(reader.take()), plain(reader.take()))
                instance.cell_span = (start, start + len(instance.cell))
                reader.take("(")
                instance.open = reader.items[reader.at - 1][2]
                while reader.peek() == ".":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    start = reader.items[reader.at][1]
                    if reader.peek() == ")":
                        instance.pins[pin] = None
                    else:
                        instance.pins[pin] = expression(reader, module)
                    instance.spans[pin] = (start, reader.items[reader.at][1])
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
        modules[module.name] = module
    return modules


# KIT MODELS
# Pins of each model with their direction and width. The pad pin of a pad
# cell is declared inout: it is an output where the model drives it.
class Model:
    def __init__(self, name):
        self.name = name
        self.pins = []          # (pin, direction, width)
        self.gates = []         # (primitive, output, inputs)


PRIMITIVE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|not|buf|ihp_mux2|ihp_latch|ihp_dff_r|ihp_dff)\s*\(([^;]*)\)\s*;",
                       re.M)


def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            model = Model(match.group(1))
            body = match.group(3)
            if "`ifdef FUNCTIONAL" in body:
                body = body.split("`else")[0]
            declared = {}
            for kind, span, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);",
                                                body):
                width = 1
                if span:
                    msb, lsb = [int(v) for v in re.findall(r"\d+", span)]
                    width = abs(msb - lsb) + 1
                for name in names.split(","):
                    declared[name.strip()] = (kind, width)
            for name in [n.strip() for n in match.group(2).split(",") if n.strip()]:
                kind, width = declared.get(name, ("inout", 1))
                if kind == "inout":
                    if name in SUPPLY_PINS:
                        kind = "supply"
                    else:
                        kind = "output" if re.search(r"\bassign\s+%s\s*=" % name, body) else "input"
                model.pins.append((name, kind, width))
            for primitive, arguments in PRIMITIVE.findall(body):
                names = [a.strip() for a in arguments.split(",")]
                model.gates.append((primitive, names[0], names[1:]))
            for left, right in re.findall(r"\bassign\s+(\w+)\s*=\s*(\w+)\s*;", body):
                model.gates.append(("buf", left, [right]))
            models[model.name] = model
    bond = Model(BOND_PAD)
    bond.pins.append(("pad", "metal", 1))
    models[BOND_PAD] = bond
    return models


# DESIGN
# The chip with its engines flattened. A node is a net bit in a scope, the
# scope being "" for the top or the engine's instance name.
class Cell:
    def __init__(self, scope, instance, model):
        self.scope = scope
        self.name = instance.name
        self.cell = instance.cell
        self.instance = instance
        self.model = model

    @property
    def full(self):
        return self.scope + "/" + self.name if self.scope else self.name

    def path(self):
        parts = ["dut"] + ([self.scope] if self.scope else []) + [escape(self.name)]
        return ".".join(parts)


class Design:
    def __init__(self, netlists, models):
        self.modules = {}
        for path in netlists:
            if not Path(path).is_file():
                fail("missing input %s" % path)
            self.modules.update(read_netlist(path))
        if TOP not in self.modules:
            fail("no module %s in %s" % (TOP, " ".join(str(p) for p in netlists)))
        self.models = models
        self.cells = []
        self.blocks = {}            # instance in the top: module
        self.parent = {}
        top = self.modules[TOP]
        self.flatten(top, "")
        for instance in top.instances:
            if instance.cell in self.modules:
                block = self.modules[instance.cell]
                self.blocks[instance.name] = block
                self.flatten(block, instance.name)
                for port in block.ports:
                    inner = self.port_bits(block, port)
                    outer = instance.pins.get(port) or []
                    for bit, node in zip(inner, outer):
                        self.join(self.node(instance.name, bit), self.node("", node))
        for scope, module in [("", top)] + list(self.blocks.items()):
            for left, right in module.assigns:
                for a, b in zip(left, right):
                    self.join(self.node(scope, a), self.node(scope, b))

    def port_bits(self, module, port):
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            step = 1 if msb >= lsb else -1
            return [(port, index) for index in range(lsb, msb + step, step)]
        return [(port, None)]

    def flatten(self, module, scope):
        for instance in module.instances:
            if instance.cell in self.modules:
                continue
            model = self.models.get(instance.cell)
            if model is None:
                fail("no model for cell %s (%s)" % (instance.cell, instance.name))
            known = {pin for pin, _, _ in model.pins}
            for pin in instance.pins:
                if pin not in known:
                    fail("%s has no pin %s on %s" % (instance.cell, pin, instance.name))
            self.cells.append(Cell(scope, instance, model))

    @staticmethod
    def node(scope, bit):
        if isinstance(bit, str):
            return bit
        name, index = bit
        key = name if index is None else "%s[%d]" % (name, index)
        return scope + "/" + key if scope else key

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    # A joined net keeps a constant's name, or else the top's name.
    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if a.startswith("1'b") and b.startswith("1'b"):
            fail("constants %s and %s are joined" % (a, b))
        if a.startswith("1'b") or ("/" not in a and "/" in b):
            a, b = b, a
        self.parent[a] = b

    # Flattened net of each pin bit of a cell, None where open.
    def pin_nodes(self, cell, pin):
        bits = cell.instance.pins.get(pin)
        if bits is None:
            return None
        return [self.find(self.node(cell.scope, bit)) for bit in bits]


# CHAIN LISTS
class Chain:
    def __init__(self, index, source):
        self.index = index
        self.source = source
        self.length = None
        self.flops = []             # (name, polarity)
        self.sink = None
        self.sink_polarity = None


def read_chains(path):
    if not Path(path).is_file():
        fail("missing input %s" % path)
    chains = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "CHAIN":
            chain = Chain(int(words[1]), None)
            chains.append(chain)
        elif chain is None:
            fail("%s:%d: %s before the first CHAIN" % (path, number, line))
        elif words[0] == "SCAN_IN":
            chain.source = words[1]
        elif words[0] == "LENGTH":
            chain.length = int(words[1])
        elif words[0] == "SCAN_OUT":
            chain.sink, chain.sink_polarity = words[1], int(words[2] == "-")
        elif words[0] == "END":
            chain = None
        elif words[0].isdigit() and len(words) == 3 and words[1] in "+-":
            if int(words[0]) != len(chain.flops) + 1:
                fail("%s:%d: flop %s out of order" % (path, number, words[0]))
            chain.flops.append((words[2], int(words[1] == "-")))
        else:
            fail("%s:%d: cannot read %s" % (path, number, line))
    for chain in chains:
        if chain.length != len(chain.flops) or chain.sink is None or chain.source is None:
            fail("%s: chain %d lists %d flops against LENGTH %s, or lacks its ports"
                 % (path, chain.index, len(chain.flops), chain.length))
    if not chains:
        fail("%s lists no chains" % path)
    return chains


# The chip's list names the engines' flops below their instances. Each
# engine segment must be the engine's own list, flop for flop.
def check_engine_segments(chains, engine_chains):
    for chain in chains:
        segments = defaultdict(list)
        for name, polarity in chain.flops:
            if "/" in name:
                block, flop = name.split("/", 1)
                segments[block].append((flop, polarity))
        for block, flops in segments.items():
            base = flops[0][1]
            relative = [(flop, polarity ^ base) for flop, polarity in flops]
            if not any(relative == [(f, p ^ inner.flops[0][1]) for f, p in inner.flops] for inner in engine_chains):
                fail("chain %d: the %d flops of %s do not follow any chain of the engine's list"
                     % (chain.index, len(flops), block))


# Every scan flop of the netlists is on exactly one chain, and every listed
# flop is a scan flop of the netlists.
def chain_flops(design, chains):
    by_name = {cell.full: cell for cell in design.cells}
    listed = []
    for chain in chains:
        for name, polarity in chain.flops:
            cell = by_name.get(name)
            if cell is None:
                fail("chain %d lists %s, which the netlist lacks" % (chain.index, name))
            if cell.cell not in SCAN_FLOPS:
                fail("chain %d lists %s, a %s" % (chain.index, name, cell.cell))
            listed.append((cell, chain.index, polarity))
    names = Counter(cell.full for cell, _, _ in listed)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        fail("%d flops are listed twice, %s first" % (len(twice), twice[0]))
    missing = [cell.full for cell in design.cells
               if cell.cell in SCAN_FLOPS and cell.full not in names and not is_spare(cell)]
    if missing:
        fail("%d scan flops of the netlist are on no chain, %s first" % (len(missing), missing[0]))
    return listed


# SPARE CELLS
def read_spares(paths):
    names = {}
    for level, path in paths:
        if not Path(path).is_file():
            fail("missing input %s" % path)
        lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
        if not lines or not lines[0].startswith("group,cell,instance"):
            fail("%s is not a spare list" % path)
        names[level] = {line.split(",")[2]: line.split(",")[1] for line in lines[1:]}
    return names


def is_spare(cell):
    return cell.name.startswith("spare_") and cell.name[6:8].isdigit()


def check_spares(design, spares):
    for level, listed in spares.items():
        scope_module = TOP if level == TOP else level
        scopes = [""] if scope_module == TOP else [s for s, m in design.blocks.items() if m.name == scope_module]
        for scope in scopes:
            found = {cell.name: cell.cell for cell in design.cells if cell.scope == scope and is_spare(cell)}
            if found != listed:
                extra = sorted(set(found) - set(listed))
                lacking = sorted(set(listed) - set(found))
                fail("spare list of %s disagrees with the netlist of %s: %d unlisted (%s), %d missing (%s)"
                     % (level, scope or TOP, len(extra), ", ".join(extra[:3]), len(lacking), ", ".join(lacking[:3])))


# BENCH ACCESS
# The generated module that reaches every scan flop and memory of the chip
# by hierarchical names. Flops are read at their Q pins.
def memory_cells(design):
    return [cell for cell in design.cells if cell.cell in MEMORY_READ_REGISTERS]


NO_FAULTS = """  task automatic sample(input int phase);
  endtask

  task automatic report_sites(input int file, input int first, input int last);
  endtask
"""


# Read data outputs of the memories whose nets have loads, as (cell, pin,
# bit), in the order of the bench's read data record.
def memory_outputs(design, graph):
    found = []
    for cell in memory_cells(design):
        for pin, kind, _ in cell.model.pins:
            if kind != "output":
                continue
            for bit, node in enumerate(design.pin_nodes(cell, pin) or []):
                if node is not None and (graph.loads.get(node) or node in graph.outputs):
                    found.append((cell, pin, bit))
    return found


def access_file(design, flops, chains, patterns, shifted, faults=NO_FAULTS, count=1, outputs=()):
    lines = ["// Generated by checks/capture.py: sizes, and hierarchical access to the scan flops and memories of %s."
             % TOP,
             "package capture_sizes;",
             "  localparam int CHAINS = %d;" % len(chains),
             "  localparam int LONGEST = %d;" % max(len(chain.flops) for chain in chains),
             "  localparam int FLOPS = %d;" % len(flops),
             "  localparam int INPUTS = %d;" % len(DRIVEN),
             "  localparam int PATTERNS = %d;" % patterns,
             "  localparam int SHIFTED = %d;" % shifted,
             "  localparam int FAULTS = %d;" % count,
             "  localparam int RESET_BITS = %d;" % RESET_BITS,
             "  localparam int MEMORY_BITS = %d;" % max(len(outputs), 1),
             "endpackage",
             "",
             "module capture_access;",
             "  import capture_sizes::*;",
             ""]
    lines += ["  task automatic observe(output logic [FLOPS-1:0] bits);"]
    for index, (cell, _, _) in enumerate(flops):
        lines.append("    bits[%d] = capture_tb.%s.Q;" % (index, cell.path()))
    lines += ["  endtask", "", "  task automatic observe_clocks(output logic [FLOPS-1:0] bits);"]
    for index, (cell, _, _) in enumerate(flops):
        lines.append("    bits[%d] = capture_tb.%s.CLK;" % (index, cell.path()))
    lines += ["  endtask", "", "  task automatic hold_memories;"]
    for cell in memory_cells(design):
        for register in MEMORY_READ_REGISTERS[cell.cell]:
            lines.append("    force capture_tb.%s.%s = 'x;" % (cell.path(), register))
    lines += ["  endtask", "", "  task automatic load_memories;"]
    for cell in memory_cells(design):
        array, registers, word = MEMORY_AFTER_TEST[cell.cell]
        for register in registers:
            lines.append("    capture_tb.%s.%s = %s;" % (cell.path(), register, word))
        lines.append("    foreach (capture_tb.%s.%s[word]) capture_tb.%s.%s[word] = 'x;"
                     % (cell.path(), array, cell.path(), array))
    lines += ["  endtask", "", "  task automatic observe_memories(output logic [MEMORY_BITS-1:0] bits);",
              "    bits = '0;"]
    for index, (cell, pin, bit) in enumerate(outputs):
        lines.append("    bits[%d] = capture_tb.%s.%s[%d];" % (index, cell.path(), pin, bit))
    lines += ["  endtask", "", faults + "endmodule"]
    return "\n".join(lines) + "\n"


# DEPOSIT MODELS
# The kit's scan flop with a deposit path behind its scan multiplexer, a
# second kit multiplexer that passes DEP while DEN is high, so the next
# clock edge loads DEP. The netlist copies bring DEP and DEN in through new
# ports. Forces or hierarchical writes on thousands of flops would slow the
# simulator by over an order of magnitude. The check holds the captures of
# these models to those of the kit's.
DEPOSIT_PREFIX = "capture_"
MUX_LINE = re.compile(r"ihp_mux2\s*\(\s*int_fwire_d\s*,([^;]*)\)\s*;")
LOAD_PORT = "capture_load"
ENABLE_PORT = "capture_depositing"


def deposit_models(kit_file, cells):
    text = Path(kit_file).read_text(errors="replace")
    lines = ["// Generated by checks/capture.py from the kit's models: scan flops with a deposit path.",
             "`timescale 1ns/10ps"]
    for cell in sorted(cells):
        match = re.search(r"\bmodule\s+%s\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b" % cell, text, re.S)
        if match is None:
            fail("no model of %s in %s" % (cell, kit_file))
        body = match.group(2)
        if len(MUX_LINE.findall(body)) != 1:
            fail("the model of %s has no single scan multiplexer to take the deposit path" % cell)
        body = MUX_LINE.sub(lambda m: "wire int_fwire_m;\n\tihp_mux2 (int_fwire_m,%s);\n"
                            "\tihp_mux2 (int_fwire_d, int_fwire_m, DEP, DEN);" % m.group(1), body, count=1)
        lines.append("module %s%s (%s, DEP, DEN);\n\tinput DEP, DEN;%sendmodule\n"
                     % (DEPOSIT_PREFIX, cell, match.group(1).strip(), body))
    return "\n".join(lines) + "\n"


# Copies of the netlists for deposit runs. The chain flops take the deposit
# models, fed from a load bus on new ports of each module. Extra edits,
# ports and engine connections come from the fault simulation.
class Extra:
    def __init__(self):
        self.edits = defaultdict(list)          # path: (start, end, text)
        self.ports = defaultdict(list)          # module: (name, width)
        self.connections = defaultdict(list)    # (module, instance): text


def bit_text(bit):
    if isinstance(bit, str):
        return bit
    name, index = bit
    return escape(name) + ("" if index is None else "[%d]" % index)


def derived_netlists(design, flops, out, extra=None):
    extra = extra or Extra()
    Path(out).mkdir(parents=True, exist_ok=True)
    edits = defaultdict(list)
    for path, changes in extra.edits.items():
        edits[path] += changes
    module_of = {"": design.modules[TOP]}
    module_of.update(design.blocks)

    # The top's bus carries every chain flop, in the order of the lists; an
    # engine's bus carries its own flops and is wired from the top's.
    slots = defaultdict(dict)
    global_index = {cell.full: i for i, (cell, _, _) in enumerate(flops)}
    for cell, _, _ in flops:
        positions = slots[module_of[cell.scope].name]
        positions.setdefault(cell.name, global_index[cell.full] if cell.scope == "" else len(positions))
    widths = {name: len(flops) if name == TOP else len(positions) for name, positions in slots.items()}
    for module in {m.name: m for m in module_of.values()}.values():
        positions = slots[module.name]
        ports = [(LOAD_PORT, max(widths.get(module.name, 1), 1)), (ENABLE_PORT, 1)] + extra.ports[module.name]
        edits[module.path].append((module.header, module.header, " %s," % ", ".join(name for name, _ in ports)))
        edits[module.path].append((module.body, module.body, "".join(
            "\n input %s%s;" % ("[%d:0] " % (width - 1) if width > 1 else "", name) for name, width in ports)))
        for instance in module.instances:
            if instance.name in positions:
                start, end = instance.cell_span
                edits[module.path].append((start, end, DEPOSIT_PREFIX + instance.cell))
                edits[module.path].append((instance.open, instance.open, ".DEP(%s[%d]), .DEN(%s), "
                                           % (LOAD_PORT, positions[instance.name], ENABLE_PORT)))
            elif instance.cell in design.modules:
                inner = slots[instance.cell]
                order = sorted(inner, key=inner.get, reverse=True)
                bits = ", ".join("%s[%d]" % (LOAD_PORT, global_index["%s/%s" % (instance.name, name)])
                                 for name in order)
                text = ".%s({%s}), .%s(%s), " % (LOAD_PORT, bits, ENABLE_PORT, ENABLE_PORT)
                text += "".join(extra.connections[(module.name, instance.name)])
                edits[module.path].append((instance.open, instance.open, text))
    written = {}
    for module in design.modules.values():
        if module.path in written:
            continue
        text = Path(module.path).read_text()
        for start, end, replacement in sorted(edits[module.path], key=lambda edit: (edit[0], edit[1]), reverse=True):
            text = text[:start] + replacement + text[end:]
        target = Path(out) / ("derived_%s.v" % module.name)
        target.write_text("// Generated by checks/capture.py from %s: deposit flops%s.\n%s"
                          % (Path(module.path).name, " and fault multiplexers" if extra.ports else "", text))
        written[module.path] = target
    return list(written.values())


# PATTERNS
# Random loads and input values, one word a pattern: the scan inputs held in
# capture above the data inputs above the flops, flop i at bit i.
# The reset kind sits above them and does not draw from the generator, so a
# seed gives the same loads with or without reset patterns.
def reset_kind(pattern, every):
    if not every or pattern % every != 1 % every:
        return 0
    return 1 if (pattern // every) % 2 == 0 else 2


def make_patterns(count, flops, seed, every=0):
    generator = random.Random(seed)
    return [(generator.getrandbits(len(flops)), generator.getrandbits(len(DRIVEN)), reset_kind(p, every))
            for p in range(count)]


def write_patterns(path, patterns, flops, positions):
    digits = (RESET_BITS + len(positions) + len(flops) + len(DRIVEN) + 3) // 4
    with open(path, "w") as handle:
        for load, inputs, kind in patterns:
            held = 0
            for k, chain in enumerate(positions):
                flop, polarity = chain[0]
                held |= (((load >> flop) & 1) ^ polarity) << k
            word = (((((kind << len(positions)) | held) << len(DRIVEN)) | inputs) << len(flops)) | load
            handle.write(format(word, "0%dx" % digits) + "\n")


# Scan input bits of each shift of a load, the bit for the last flop first.
# A chain shorter than the longest takes leading bits that fall through.
def chain_positions(flops, chains):
    index = {cell.full: i for i, (cell, _, _) in enumerate(flops)}
    return [[(index[name], polarity) for name, polarity in chain.flops] for chain in chains]


def write_shifts(path, patterns, positions, longest):
    with open(path, "w") as handle:
        for load, _, _ in patterns:
            for t in range(longest):
                bits = ""
                for chain in reversed(positions):
                    j = longest - t
                    if j > len(chain):
                        bits += "0"
                    else:
                        flop, polarity = chain[j - 1]
                        bits += str(((load >> flop) & 1) ^ polarity)
                handle.write(bits + "\n")


# RESULTS
def read_results(path, flops):
    found = defaultdict(dict)
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "end":
            ended = True
        elif words[0] in ("loaded", "captured", "clocks", "shift_loaded", "shift_captured", "memories",
                          "shift_memories"):
            found[words[0]][int(words[1])] = words[2][::-1]
        elif words[0] == "strobes":
            found["strobes"][(int(words[1]), int(words[2]))] = words[3][::-1]
        elif words[0] in ("fault", "site"):
            found[words[0]][int(words[1])] = words[2:]
        else:
            fail("%s: cannot read %s" % (path, line[:60]))
    if not ended:
        fail("%s ends before the run did" % path)
    for kind in ("loaded", "captured", "clocks", "shift_loaded", "shift_captured"):
        for key, bits in found[kind].items():
            if len(bits) != len(flops):
                fail("%s: %s %d has %d bits for %d flops" % (path, kind, key, len(bits), len(flops)))
    return found


# Captures in which each flop's clock pin was high after the capture edge.
def clock_counts(results, count, patterns):
    counts = [0] * count
    for p in range(patterns):
        bits = results["clocks"].get(p)
        if bits is None:
            fail("no clock record for pattern %d" % p)
        for i, bit in enumerate(bits):
            counts[i] += bit == "1"
    return counts


def load_bits(load, count):
    return "".join(str((load >> i) & 1) for i in range(count))


# STRUCTURE
# Drivers and loads of every flattened net, for tracing cones.
class Graph:
    def __init__(self, design):
        self.design = design
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        top = design.modules[TOP]
        for port in top.ports:
            for bit in design.port_bits(top, port):
                node = design.find(design.node("", bit))
                (self.inputs if top.directions.get(port) == "input" else self.outputs).add(node)
        for cell in design.cells:
            for pin, kind, _ in cell.model.pins:
                nodes = design.pin_nodes(cell, pin)
                for bit, node in enumerate(nodes or []):
                    if kind == "output":
                        if node in self.drivers:
                            other = self.drivers[node][0]
                            fail("net %s is driven by %s and %s" % (node, other.full, cell.full))
                        self.drivers[node] = (cell, pin, bit)
                    elif kind == "input":
                        self.loads[node].append((cell, pin, bit))
        self.memo = {}

    @staticmethod
    def sequential(cell):
        return any(gate[0] in ("ihp_dff_r", "ihp_dff") for gate in cell.model.gates)

    @staticmethod
    def memory(cell):
        return cell.cell in MEMORY_READ_REGISTERS

    def input_nodes(self, cell, skip=()):
        nodes = []
        for pin, kind, _ in cell.model.pins:
            if kind == "input" and pin not in skip:
                nodes += self.design.pin_nodes(cell, pin) or [None]
        return nodes

    # Sources of unknown values behind a net: memories, and nets that no
    # cell, port or constant drives. Flops and ports are known in capture.
    def unknown_sources(self, start):
        stack = [(start, False)]
        active = set()
        while stack:
            node, expanded = stack.pop()
            if node in self.memo:
                continue
            if node in active and not expanded:
                fail("combinational loop through net %s" % node)
            driver = self.drivers.get(node)
            if driver is None:
                known = node is not None and (node in self.inputs or node.startswith("1'b"))
                self.memo[node] = frozenset() if known else frozenset(["undriven " + str(node)])
                continue
            cell = driver[0]
            if self.sequential(cell):
                self.memo[node] = frozenset()
                continue
            if self.memory(cell):
                self.memo[node] = frozenset([cell.full])
                continue
            inputs = self.input_nodes(cell)
            if expanded:
                found = frozenset()
                for n in inputs:
                    found |= self.memo.get(n, frozenset())
                self.memo[node] = found
                continue
            active.add(node)
            stack.append((node, True))
            stack += [(n, False) for n in inputs if n not in self.memo]
        return self.memo[start]

    # In capture scan_en is low, so the scan data pin is not in the cone.
    def capture_sources(self, cell):
        found = frozenset()
        for node in self.input_nodes(cell, skip=("SCD",)):
            found |= self.unknown_sources(node)
        return found


# Memories whose read data had an unknown bit in a record of the bench.
def unknown_memories(record, memory_bits):
    if record is None:
        return set()
    return {memory for memory, indexes in memory_bits.items() if any(record[i] not in "01" for i in indexes)}


# Flops where the deposit capture differs from the shifted one. Where the
# memories are not held in test mode the shifts themselves read and write
# them, which a deposit load skips. Unless strict, a flop may then differ
# if a memory in its cone had other read data in the two runs. Those are
# counted apart.
def shift_differences(deposited, shifted, deposit_record, shift_record, sources, memory_bits, strict):
    differ = [i for i in range(len(shifted)) if deposited is None or deposited[i] != shifted[i]]
    if strict or deposited is None or deposit_record is None or shift_record is None:
        return differ, 0
    diverged = {memory for memory, indexes in memory_bits.items()
                if any(deposit_record[i] != shift_record[i] for i in indexes)}
    allowed = {i for i in differ if set(sources[i].split(" + ")) & diverged}
    return [i for i in differ if i not in allowed], len(allowed)


# CHECKS OF ONE PROTOCOL
class Protocol:
    def __init__(self, name, results, args, flops, chains, positions, patterns, sources, memory_bits):
        self.name = name
        self.results = results
        self.args = args
        self.flops = flops
        self.chains = chains
        self.positions = positions
        self.patterns = patterns
        self.sources = sources
        self.memory_bits = memory_bits      # memory: indexes in the read data record
        self.errors = []
        self.tolerated = 0
        self.lines = []

    def error(self, text):
        self.errors.append("%s: %s" % (self.name, text))

    def explained(self, flop, record):
        return bool(set(self.sources[flop].split(" + ")) & unknown_memories(record, self.memory_bits))

    def loads(self):
        count = len(self.flops)
        for p in range(self.args.patterns):
            want = load_bits(self.patterns[p][0], count)
            for kind in (["shift_loaded"] if p < self.args.shifted else []) + ["loaded"]:
                got = self.results[kind].get(p)
                if got is None:
                    self.error("no %s state for pattern %d" % (kind, p))
                    continue
                wrong = [i for i in range(count) if got[i] != want[i]]
                if wrong:
                    cell = self.flops[wrong[0]][0]
                    how = "by shifting" if kind == "shift_loaded" else "by deposit"
                    self.error("pattern %d loaded %s: %d flops differ from the chain list, %s first (%s, wanted %s)"
                               % (p, how, len(wrong), cell.full, got[wrong[0]], want[wrong[0]]))

    # Each strobe of an unload must be the captured bit of its flop, X for X,
    # and the deposit capture must equal the shifted one.
    def unloads(self, strict):
        count = len(self.flops)
        for p in range(self.args.shifted):
            captured = self.results["shift_captured"].get(p)
            if captured is None:
                self.error("no shifted capture for pattern %d" % p)
                continue
            for k, chain in enumerate(self.positions):
                seen = self.results["strobes"].get((p + 1, k), "")
                wrong = []
                for t, (flop, polarity) in enumerate(reversed(chain)):
                    bit = captured[flop]
                    if bit in "01":
                        bit = str(int(bit) ^ polarity ^ self.chains[k].sink_polarity)
                    if t >= len(seen) or seen[t] != bit:
                        wrong.append(t)
                if wrong:
                    self.error("pattern %d, chain %d: %d of %d unloaded bits differ from the captured flops, "
                               "the first at shift %d" % (p, k, len(wrong), len(chain), wrong[0]))
            deposited = self.results["captured"].get(p)
            if deposited is None:
                self.error("no deposit capture for pattern %d" % p)
                continue
            differ, tolerated = shift_differences(deposited, captured, self.results["memories"].get(p),
                                                  self.results["shift_memories"].get(p), self.sources,
                                                  self.memory_bits, strict)
            self.tolerated += tolerated
            if differ:
                self.error("pattern %d: the deposit-loaded capture differs from the shifted one in %d flops, %s first "
                           "(deposit %s, shifted %s)" % (p, len(differ), self.flops[differ[0]][0].full,
                                                         deposited[differ[0]], captured[differ[0]]))

    # A capture edge that reached no flop would leave the loads in place and
    # pass every comparison above, so each pattern must change some flops.
    def capture_edge(self):
        count = len(self.flops)
        changed = []
        for p in range(self.args.patterns):
            want = load_bits(self.patterns[p][0], count)
            got = self.results["captured"].get(p, "")
            changed.append(sum(1 for i, bit in enumerate(got) if bit in "01" and bit != want[i]))
        print("capture: %s: the capture edge changes %.1f%% to %.1f%% of the scan flops of a pattern"
              % (self.name, 100 * min(changed) / count, 100 * max(changed) / count))
        few = [p for p, number in enumerate(changed) if number < MOVED * count]
        if few:
            self.error("%d patterns change under %.0f%% of the flops in capture, pattern %d first (%d flops)"
                       % (len(few), 100 * MOVED, few[0], changed[few[0]]))
        clocked = clock_counts(self.results, count, self.args.patterns)
        print("capture: %s: each capture edge reaches %.1f%% of the scan flops on average; %d flops took it in no "
              "pattern, %d in at most 5%% of them" % (self.name, 100 * sum(clocked) / (count * self.args.patterns),
                                                      clocked.count(0),
                                                      sum(1 for c in clocked if c <= 0.05 * self.args.patterns)))

    # In test mode rst_n clears every chain flop directly, so a capture with
    # rst_n low across the edge unloads zeros alone.
    def resets(self):
        for p in range(self.args.patterns):
            if self.patterns[p][2] != 2:
                continue
            for kind in ("captured",) + (("shift_captured",) if p < self.args.shifted else ()):
                got = self.results[kind].get(p, "")
                kept = [i for i, bit in enumerate(got) if bit != "0"]
                if kept or not got:
                    first = self.flops[kept[0]][0].full if kept else "no record"
                    self.error("reset pattern %d: %d scan flops are not cleared with rst_n low across the capture "
                               "edge, %s first" % (p, len(kept), first))

    # Every unknown captured bit must come from a memory read port in the
    # flop's capture cone. With the memories unknown that bounds the unknown
    # share by the share of such flops. After a self-test a memory explains
    # an unknown bit only in a capture where its own read data was unknown.
    def unknown_bits(self, bound, held):
        count = len(self.flops)
        patterns = self.args.patterns
        cone = Counter(found for found in self.sources if found and "undriven" not in found)
        seen = defaultdict(set)
        bits = Counter()
        unexplained = []
        for p in range(patterns):
            record = self.results["memories"].get(p)
            for i, bit in enumerate(self.results["captured"].get(p, "")):
                if bit in "01":
                    continue
                seen[self.sources[i]].add(i)
                bits[self.sources[i]] += 1
                if not self.sources[i] or "undriven" in self.sources[i]:
                    unexplained.append((p, i, "no memory"))
                elif self.name == "bist" and not self.explained(i, record):
                    unexplained.append((p, i, "its memories' read data was known"))
        total = sum(bits.values())
        share = total / (count * patterns)
        lines = ["%s: %s" % (self.name, PROTOCOLS[self.name]), "",
                 "%-56s %12s %12s %10s %9s" % ("source", "flops in cone", "flops seen X", "X bits", "share"),
                 "%-56s %12s %12s %10s %9s" % ("-" * 56, "-" * 12, "-" * 12, "-" * 10, "-" * 9)]
        for source in sorted(set(cone) | set(bits), key=lambda s: (-bits[s], s)):
            lines.append("%-56s %12d %12d %10d %8.3f%%" % (source or "no memory", cone[source], len(seen[source]),
                                                            bits[source], 100 * bits[source] / (count * patterns)))
        lines.append("%-56s %12d %12d %10d %8.3f%%" % ("all", sum(cone.values()), sum(len(s) for s in seen.values()),
                                                       total, 100 * share))
        if unexplained:
            p, i, why = unexplained[0]
            self.error("%d captured bits are unknown with no memory behind them, %s first (pattern %d, %s)"
                       % (len(unexplained), self.flops[i][0].full, p, why))
        if self.name == "unknown":
            if share > bound:
                self.error("unknown share %.3f%% is over the structural bound %.3f%%" % (100 * share, 100 * bound))
            if total == 0:
                self.error("no captured bit is unknown, so the memories' read data is not held at X")
        else:
            lines += [""] + self.memory_table(held)
        self.lines = lines
        return share

        # Read data of each memory in the captures after a self-test. Where the
    # enables are held off in test mode it must keep the deposited word.
    def memory_table(self, held):
        lines = ["%-56s %10s %14s %14s" % ("memory", "read bits", "captures kept", "captures X"),
                 "%-56s %10s %14s %14s" % ("-" * 56, "-" * 10, "-" * 14, "-" * 14)]
        for memory, indexes in sorted(self.memory_bits.items()):
            zero = unknown = 0
            moved = []
            for kind in ("memories", "shift_memories"):
                for p, record in sorted(self.results[kind].items()):
                    values = [record[i] for i in indexes]
                    kept = all(record[i] == MEMORY_WORDS[i] for i in indexes)
                    zero += kept
                    unknown += any(v not in "01" for v in values)
                    if not kept:
                        moved.append(p)
            captures = len(self.results["memories"]) + len(self.results["shift_memories"])
            lines.append("%-56s %10d %8d of %-3d %8d of %-3d" % (memory, len(indexes), zero, captures, unknown,
                                                                 captures))
            if held and moved:
                self.error("the read data of %s left its deposited word in %d captures, pattern %d first, so its "
                           "enables are not held off in test mode" % (memory, len(moved), moved[0]))
        if not self.memory_bits:
            self.error("no memory read data is observed")
        return lines


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Scan capture test of the routed chip netlists in four states.")
    parser.add_argument("--netlists", nargs="+", required=True, help="routed netlists, the chip's and the engine's")
    parser.add_argument("--chains", nargs=2, required=True, metavar=("CHIP", "ENGINE"),
                        help="hand-off scan chain lists of the chip and of the engine")
    parser.add_argument("--out", required=True, help="folder for the bench files, the results and the report")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_GATES", ""),
                        help="simulator command line up to the top name")
    parser.add_argument("--patterns", type=int, default=64, help="random patterns")
    parser.add_argument("--shifted", type=int, default=2, help="patterns loaded and unloaded by shifting")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--memories", choices=("unknown", "bist", "both"), default="both",
                        help="memory state at the start: unknown, after a self-test, or each in turn")
    parser.add_argument("--memories-held", action="store_true",
                        help="the memories' enables are held off in test mode, so their read data must stay as "
                             "the self-test left it")
    parser.add_argument("--reset-every", type=int, default=RESET_EVERY,
                        help="one reset pattern in this many, 0 for none")
    # A regression bound, not a derived one: release 1.2 traced 6.05% of the
    # chain flops to a memory read port, and the bound sits just above it, so
    # that a change which exposes more flops to unknown memory data is seen.
    parser.add_argument("--x-limit", type=float, default=0.061,
                        help="regression bound on the share of scan flops that take memory read data in capture")
    args = parser.parse_args()
    if not 1 <= args.shifted <= args.patterns:
        fail("--shifted must be 1 to --patterns")
    if args.reset_every < 0:
        fail("--reset-every must be 0 or more")

    design = Design(args.netlists, read_models(bench.kit_models()))
    chains = read_chains(args.chains[0])
    check_engine_segments(chains, read_chains(args.chains[1]))
    flops = chain_flops(design, chains)
    top = design.modules[TOP]
    for index, chain in enumerate(chains):
        if chain.source != "scan_in[%d]" % index or chain.sink != "scan_out[%d]" % index:
            fail("chain %d runs from %s to %s" % (index, chain.source, chain.sink))
    if len(chains) != top.ranges.get("scan_in", (-1, 0))[0] + 1:
        fail("%d chains for %s scan inputs" % (len(chains), top.ranges.get("scan_in")))
    print("capture: %d scan flops on %d chains of %s flops, %d memories"
          % (len(flops), len(chains), "/".join(str(len(c.flops)) for c in chains), len(memory_cells(design))))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    count = len(flops)
    graph = Graph(design)
    outputs = memory_outputs(design, graph)
    memory_bits = defaultdict(list)
    for index, (cell, _, bit) in enumerate(outputs):
        memory_bits[cell.full].append(index)
        MEMORY_WORDS[index] = word_bit_after_test(cell.cell, bit)
    positions = chain_positions(flops, chains)
    patterns = make_patterns(args.patterns, flops, args.seed, args.reset_every)
    kinds = Counter(kind for _, _, kind in patterns)
    if args.reset_every and not (kinds[1] and kinds[2]):
        fail("%d patterns hold no reset pattern of each kind; give more patterns or a smaller --reset-every"
             % args.patterns)
    print("capture: reset patterns: %s" % ", ".join("%d %s" % (kinds[k], RESET_KINDS[k]) for k in (1, 2)))
    write_patterns(out / "patterns.hex", patterns, flops, positions)
    write_shifts(out / "shifts.txt", patterns[:args.shifted], positions, max(len(c.flops) for c in chains))

    # Shifted patterns on the netlists as routed, all patterns by deposit on
    # the copies with the deposit flops, once for each memory protocol.
    protocols = ["unknown", "bist"] if args.memories == "both" else [args.memories]
    derived = None
    runs = {}
    for protocol in protocols:
        for mode in ("shift", "capture"):
            folder = out / protocol / mode
            folder.mkdir(parents=True, exist_ok=True)
            netlists = list(args.netlists)
            models = bench.kit_models()
            if mode == "capture":
                if derived is None:
                    derived = derived_netlists(design, flops, out / "derived")
                    (out / "derived" / "deposit_models.v").write_text(
                        deposit_models(models[1], {c.cell for c, _, _ in flops}))
                netlists = derived
                models = models + [out / "derived" / "deposit_models.v"]
            (folder / "capture_access.sv").write_text(
                access_file(design, flops, chains, args.patterns, args.shifted, outputs=outputs))
            files = [folder / "capture_access.sv", HERE / "capture_tb.sv"] + netlists + models
            plusargs = (["+define+CAPTURE_DEPOSIT"] if mode == "capture" else []) + [
                        "+mode=" + mode, "+memories=" + protocol, "+patterns=%s" % (out / "patterns.hex").resolve(),
                        "+shifts=%s" % (out / "shifts.txt").resolve(),
                        "+results=%s" % (folder / "results.txt").resolve()]
            runs[(protocol, mode)] = (files, plusargs, folder)
    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        done = {key: pool.submit(bench.run, "capture", args.simulator, "capture_tb", files, plusargs, folder / "sim",
                                 "CAPTURE RUN", TIMEOUT)
                for key, (files, plusargs, folder) in runs.items()}
    for (protocol, mode), future in done.items():
        passed, _, log = future.result()
        if not passed:
            fail("the %s run with memories %s failed, see %s" % (mode, protocol, log))

    # Structure: the cone of each flop and the bound it gives.
    sources = [" + ".join(sorted(graph.capture_sources(cell))) for cell, _, _ in flops]
    exposed = sum(1 for found in sources if found and "undriven" not in found)
    bound = exposed / count
    errors = []
    shares = {}
    report = ["Unknown captured bits by source, %d patterns of %d scan flops (%d bits), %s, written by "
              "checks/capture.py" % (args.patterns, count, count * args.patterns,
                                     ", ".join("%d %s" % (kinds[k], RESET_KINDS[k]) for k in (1, 2))), ""]
    for protocol in protocols:
        results = read_results(out / protocol / "capture" / "results.txt", flops)
        for kind, found in read_results(out / protocol / "shift" / "results.txt", flops).items():
            if found:
                results[kind] = found
        check = Protocol(protocol, results, args, flops, chains, positions, patterns, sources, memory_bits)
        check.loads()
        check.unloads(strict=protocol == "unknown" or args.memories_held)
        check.capture_edge()
        check.resets()
        shares[protocol] = check.unknown_bits(bound, args.memories_held)
        if check.tolerated:
            check.lines.append("")
            check.lines.append("%d captured bits of the shifted patterns differ from the deposit run behind memories "
                               "that the shifts read or wrote" % check.tolerated)
        report += check.lines + [""]
        errors += check.errors
    report.append("bound: %d of %d scan flops (%.3f%%) have a memory read port in their capture cone; regression "
                  "bound %.3f%%" % (exposed, count, 100 * bound, 100 * args.x_limit))
    report.append("unknown share: %s" % ", ".join("%s %.3f%%" % (p, 100 * shares[p]) for p in protocols))
    (out / "unknown_sources.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if bound > args.x_limit:
        errors.append("%.3f%% of the scan flops take memory read data, over the regression bound %.3f%%"
                      % (100 * bound, 100 * args.x_limit))

    if errors:
        for error in errors:
            print("capture: " + error)
        fail("FAIL, %d errors" % len(errors))
    print("CAPTURE PASS: %d patterns, %d by shifting, %d reset patterns, %d flops, unknown %s"
          % (args.patterns, args.shifted, kinds[1] + kinds[2], count,
             ", ".join("%.3f%% (%s)" % (100 * shares[p], p) for p in protocols)))

if __name__ == "__main__":
    main()
