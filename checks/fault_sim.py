#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import random
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench  # noqa: E402
import capture  # noqa: E402

HERE = Path(__file__).resolve().parent
TIMEOUT = 3600      # seconds, one batch
INCLUDED = ("standard cells", "memory macros", "pad cells")
EXCLUDED = ("spare cells", "fill cells", "decap cells", "tap cells", "antenna diodes", "bond pads",
            "pad ring cells (supply pins only)", "pad cell supply pins")


def fail(message):
    sys.exit("fault_sim: " + message)


# UNIVERSE
# Every pin bit of every cell of the flattened chip, each engine counted on
# its own. Physical cells and spares are counted but not drawn from.
def cell_class(cell):
    name = cell.cell
    if capture.is_spare(cell):
        return "spare cells"
    if name.startswith("sg13g2_fill"):
        return "fill cells"
    if name.startswith("sg13g2_decap"):
        return "decap cells"
    if "tap" in name:
        return "tap cells"
    if name == "sg13g2_antennanp":
        return "antenna diodes"
    if name == capture.BOND_PAD:
        return "bond pads"
    if name in capture.MEMORY_READ_REGISTERS:
        return "memory macros"
    if all(kind == "supply" for _, kind, _ in cell.model.pins):
        return "pad ring cells (supply pins only)"
    if name.startswith("sg13g2_IOPad"):
        return "pad cells"
    return "standard cells"


class Site:
    def __init__(self, cell, pin, kind, bit, width, group):
        self.cell = cell
        self.pin = pin
        self.kind = kind
        self.bit = bit
        self.width = width
        self.group = group

    @property
    def name(self):
        return "%s/%s%s" % (self.cell.full, self.pin, "[%d]" % self.bit if self.width > 1 else "")


def universe(design):
    sites = []
    tally = defaultdict(Counter)
    for cell in design.cells:
        group = cell_class(cell)
        tally[group]["cells"] += 1
        for pin, kind, width in cell.model.pins:
            where = "pad cell supply pins" if group == "pad cells" and kind == "supply" else group
            tally[where]["pins"] += width
            if where in INCLUDED:
                sites += [Site(cell, pin, kind, bit, width, group) for bit in range(width)]
    return sites, tally


class Fault:
    def __init__(self, index, site, value):
        self.index = index
        self.site = site
        self.value = value
        self.force = None
        self.outcome = None
        self.pattern = None
        self.excited = {}
        self.cause = None
        self.open = False
        self.probe = None
        self.further = None

    @property
    def name(self):
        return "%s stuck-at-%d" % (self.site.name, self.value)


# INJECTION
# Each drawn pin gets a fault multiplexer in the netlist copies, selected
# through a new port bus, one bit a fault. An output fault drives the pin's
# whole net. An input fault drives a branch wire that only its pin reads,
# since a force on a cell's input port acts on the whole net. A force would
# also slow the simulator by an order of magnitude where its net is busy.
FAULT_PORT = "capture_fault"


def plan_injection(design, faults):
    extra = capture.Extra()
    top = design.modules[capture.TOP]
    module_of = {"": top}
    module_of.update(design.blocks)
    local = defaultdict(dict)           # engine module: (scope, cell, pin, bit, value) -> bit of its bus
    groups = defaultdict(list)          # (module, cell, pin): (bit, value, enable, fault)
    for fault in faults:
        site = fault.site
        module = module_of[site.cell.scope]
        if module is top:
            enable = "%s[%d]" % (FAULT_PORT, fault.index)
        else:
            bits = local[module.name]
            key = (site.cell.scope, site.cell.name, site.pin, site.bit, fault.value)
            bits.setdefault(key, len(bits))
            enable = "%s[%d]" % (FAULT_PORT, bits[key])
        groups[(module.name, site.cell.name, site.pin)].append((site.bit, fault.value, enable, fault))

    for number, ((module_name, cell_name, pin), entries) in enumerate(sorted(groups.items())):
        module = design.modules[module_name]
        cell = entries[0][3].site.cell
        site = entries[0][3].site
        bits = cell.instance.pins.get(pin)
        scope = "capture_tb." + ".".join(["dut"] + ([cell.scope] if cell.scope else [])) + "."
        if bits is None:
            if site.kind != "output":
                fail("input %s/%s is open" % (cell.full, pin))
            for _, _, _, fault in entries:
                fault.open = True
                fault.probe = "capture_tb.%s.%s%s" % (fault.site.cell.path(), pin,
                                                       "[%d]" % fault.site.bit if site.width > 1 else "")
            continue
        name = "capture_%s_%d" % ("branch" if site.kind == "input" else "raw", number)

        def select(bit, raw):
            stuck = {0: [e for b, v, e, _ in entries if b == bit and v == 0],
                     1: [e for b, v, e, _ in entries if b == bit and v == 1]}
            text = raw
            for value in (1, 0):
                if stuck[value]:
                    text = "(%s) ? 1'b%d : %s" % (" | ".join(sorted(set(stuck[value]))), value, text)
            return text

        width = site.width
        own = [name + ("[%d]" % b if width > 1 else "") for b in range(width)]
        start, end = cell.instance.spans[pin]
        extra.edits[module.path].append((start, end, name))
        extra.edits[module.path].append((module.body, module.body, "\n wire %s%s;"
                                         % ("[%d:0] " % (width - 1) if width > 1 else "", name)))
        if site.kind == "input":
            right = [select(b, capture.bit_text(bits[b])) for b in range(width)]
            assign = " assign %s = %s;\n" % (name, right[0] if width == 1 else
                                            "{%s}" % ", ".join(reversed(right)))
        else:
            right = [select(b, own[b]) for b in range(width)]
            left = [capture.bit_text(bit) for bit in bits]
            assign = " assign %s = %s;\n" % (left[0] if width == 1 else "{%s}" % ", ".join(reversed(left)),
                                             right[0] if width == 1 else "{%s}" % ", ".join(reversed(right)))
        extra.edits[module.path].append((module.end, module.end, assign))
        for bit, _, _, fault in entries:
            fault.probe = scope + own[bit]

    extra.ports[top.name].append((FAULT_PORT, max(len(faults), 1)))
    index = {(f.site.cell.scope, f.site.cell.name, f.site.pin, f.site.bit, f.value): f for f in faults}
    for instance, block in design.blocks.items():
        bits = local[block.name]
        if (FAULT_PORT, max(len(bits), 1)) not in extra.ports[block.name]:
            extra.ports[block.name].append((FAULT_PORT, max(len(bits), 1)))
        wires = []
        for key, position in sorted(bits.items(), key=lambda item: -item[1]):
            wires.append("%s[%d]" % (FAULT_PORT, index[key].index) if key[0] == instance else "1'b0")
        extra.connections[(top.name, instance)].append(".%s({%s}), " % (FAULT_PORT, ", ".join(wires or ["1'b0"])))
    return extra


# A small bench that shows how the simulator treats a force on an input
# port, and that the multiplexers above act as they should: an input fault
# on its own pin, an output fault on every load of the net.
INJECTION_TB = """// Generated by checks/fault_sim.py: force on an input port against the fault multiplexers.
`timescale 1ns / 1ps
module injection_tb;
  logic a = 1'b1;
  logic b = 1'b1;
  logic [1:0] capture_fault = 2'b00;
  bit stem;
  wire n, y_target, y_other, y_branch, y_sibling, y_first, y_second, capture_branch_0, capture_raw_1, m;
  sg13g2_buf_1 u_driver (.X(n), .A(a));
  sg13g2_nand2_1 u_target (.Y(y_target), .A(n), .B(b));
  sg13g2_nand2_1 u_other (.Y(y_other), .A(n), .B(b));
  sg13g2_nand2_1 u_branch (.Y(y_branch), .A(capture_branch_0), .B(b));
  sg13g2_nand2_1 u_sibling (.Y(y_sibling), .A(n), .B(b));
  sg13g2_buf_1 u_source (.X(capture_raw_1), .A(a));
  sg13g2_nand2_1 u_first (.Y(y_first), .A(m), .B(b));
  sg13g2_nand2_1 u_second (.Y(y_second), .A(m), .B(b));
  assign capture_branch_0 = %s;
  assign m = %s;
  initial begin
    #1 force u_target.A = 1'b0;
    #1 stem = (n === 1'b0) && (y_other === 1'b1);
    release u_target.A;
    $display("a force on the input port u_target.A %%s", stem ? "acts on the whole net: the driver's output and the other load see it"
                                                          : "acts on that input alone");
    #1 capture_fault = 2'b01;
    #1 if (y_branch !== 1'b1 || y_sibling !== 1'b0 || n !== 1'b1 || y_other !== 1'b0)
      $error("the input fault reaches more than its pin");
    capture_fault = 2'b00;
    #1 if (y_branch !== 1'b0) $error("the branch does not return to the net");
    capture_fault = 2'b10;
    #1 if (y_first !== 1'b1 || y_second !== 1'b1 || capture_raw_1 !== 1'b1) $error("the output fault misses a load");
    capture_fault = 2'b00;
    #1 if (y_first !== 1'b0 || y_second !== 1'b0) $error("the output net does not return");
    $display("INJECTION PASS: an input fault acts on its pin alone, an output fault on its whole net");
    $finish;
  end
endmodule
"""


def injection_test(args, out):
    text = INJECTION_TB % ("(%s[0]) ? 1'b0 : n" % FAULT_PORT, "(%s[1]) ? 1'b0 : capture_raw_1" % FAULT_PORT)
    folder = out / "injection"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "injection_tb.sv").write_text(text)
    passed, log_text, log = bench.run("fault_sim", args.simulator, "injection_tb",
                                      [folder / "injection_tb.sv"] + bench.kit_models()[:2], [], folder / "sim",
                                      "INJECTION", 120)
    if not passed:
        fail("the injection test failed, see %s" % log)
    lines = [line for line in log_text.splitlines() if line.startswith(("a force", "INJECTION"))]
    for line in lines:
        print("fault_sim: " + line)
    return lines


def fault_tasks(faults):
    lines = ["  bit seen [FAULTS][4];", "",
             "  function automatic void note(input int site, input int phase, input logic value);",
             "    if (value === 1'b0) seen[site][2 * phase] = 1'b1;",
             "    if (value === 1'b1) seen[site][2 * phase + 1] = 1'b1;",
             "  endfunction", "",
             "  task automatic sample(input int phase);"]
    lines += ["    note(%d, phase, %s);" % (f.index, f.probe) for f in faults]
    lines += ["  endtask", "",
              "  task automatic report_sites(input int file, input int first, input int last);",
              "    for (int f = first; f <= last; f++) begin",
              '      $fdisplay(file, "site %0d %b%b%b%b", f, seen[f][0], seen[f][1], seen[f][2], seen[f][3]);',
              "    end",
              "  endtask", ""]
    return "\n".join(lines) + "\n"


# CONSTANTS IN TEST MODE
# Values that the held pins force on nets in the steady state of capture
# (scan_en low) and of shift (scan_en high), in three values: every flop,
# memory output, data input and clk_core varies. A clock gate's latch passes
# a constant enable.
def logic_value(word, values):
    if word in ("1'b0", "0"):
        return 0
    if word in ("1'b1", "1"):
        return 1
    return values.get(word)


def primitive(kind, inputs):
    if kind in ("and", "nand", "or", "nor"):
        control, result = (0, 0) if kind in ("and", "nand") else (1, 1)
        if control in inputs:
            out = result
        elif None in inputs:
            out = None
        else:
            out = 1 - result
        if out is not None and kind in ("nand", "nor"):
            out = 1 - out
        return out
    if kind in ("xor", "xnor"):
        if None in inputs:
            return None
        out = sum(inputs) % 2
        return out if kind == "xor" else 1 - out
    if kind == "not":
        return None if inputs[0] is None else 1 - inputs[0]
    if kind == "buf":
        return inputs[0]
    if kind == "ihp_mux2":
        low, high, select = inputs
        if select == 0:
            return low
        if select == 1:
            return high
        return low if low is not None and low == high else None
    if kind == "ihp_latch":
        return inputs[2]
    return None


class Constants:
    def __init__(self, design, graph):
        self.design = design
        self.graph = graph
        self.order = []
        state = {}
        for cell in design.cells:
            if self.combinational(cell):
                state[cell.full] = 0
        waiting = Counter()
        users = defaultdict(list)
        for cell in design.cells:
            if not self.combinational(cell):
                continue
            for node in graph.input_nodes(cell):
                driver = graph.drivers.get(node)
                if driver and self.combinational(driver[0]):
                    waiting[cell.full] += 1
                    users[driver[0].full].append(cell)
        ready = [cell for cell in design.cells if self.combinational(cell) and waiting[cell.full] == 0]
        while ready:
            cell = ready.pop()
            self.order.append(cell)
            for user in users[cell.full]:
                waiting[user.full] -= 1
                if waiting[user.full] == 0:
                    ready.append(user)
        if len(self.order) != len(state):
            fail("the combinational cells do not sort: a loop among %d cells" % (len(state) - len(self.order)))

    @staticmethod
    def combinational(cell):
        return not capture.Graph.sequential(cell) and not capture.Graph.memory(cell) and cell.model.gates

    def propagate(self, held):
        values = {}
        for port, value in held.items():
            name, _, index = port.partition("[")
            bit = (name, int(index[:-1]) if index else None)
            values[self.design.find(self.design.node("", bit))] = value
        for cell in self.order:
            local = {}
            for pin, kind, _ in cell.model.pins:
                if kind == "input":
                    nodes = self.design.pin_nodes(cell, pin) or [None]
                    local[pin] = logic_value(nodes[0], values) if nodes[0] else None
                    local["delayed_" + pin] = local[pin]
            for _ in range(2):
                for kind, output, inputs in cell.model.gates:
                    local[output] = primitive(kind, [logic_value(word, local) for word in inputs])
            for pin, kind, _ in cell.model.pins:
                if kind == "output":
                    nodes = self.design.pin_nodes(cell, pin)
                    if nodes and local.get(pin) is not None:
                        values[nodes[0]] = local[pin]
        return values


HOLDS = {
    "test_mode": ["test_mode"],
    "rst_n": ["rst_n"],
    "the band and SPI clocks": ["l1_clk", "l2_clk", "spi_sclk"],
    "scan_en": ["scan_en"],
}


# With reset patterns rst_n is not held in capture.
def held_pins(scan_en, resets):
    held = dict(capture.HELD)
    held["scan_en"] = scan_en
    if resets and not scan_en:
        del held["rst_n"]
    return held


# STRUCTURE OF A FAULT SITE
# Where a fault's effect can go, through combinational cells whose output
# the held pins do not fix: pins of chain flops, memory inputs, ports.
def endpoints(design, graph, chain_cells, site, fixed):
    cell = site.cell
    starts = []
    found = set()
    if site.kind == "input":
        if cell.full in chain_cells:
            return {("flop", site.pin, cell.full)}
        if capture.Graph.memory(cell):
            return {("memory", cell.full)}
        if capture.Graph.sequential(cell):
            return {("unscanned", cell.full)}
        for pin, kind, _ in cell.model.pins:
            if kind == "output":
                starts += design.pin_nodes(cell, pin) or []
        if starts and all(node in fixed for node in starts):
            return {("fixed", cell.full)}
    else:
        starts = design.pin_nodes(cell, site.pin) or []
        starts = starts[site.bit:site.bit + 1]
    seen = set()
    while starts:
        node = starts.pop()
        if node in seen:
            continue
        seen.add(node)
        if node in graph.outputs:
            found.add(("port", node))
        for load, pin, _ in graph.loads.get(node, []):
            if load.full in chain_cells:
                found.add(("flop", pin, load.full))
            elif capture.Graph.memory(load):
                found.add(("memory", load.full))
            elif not load.model.gates:
                continue
            elif capture.Graph.sequential(load):
                found.add(("unscanned", load.full))
            else:
                outputs = []
                for out_pin, kind, _ in load.model.pins:
                    if kind == "output":
                        outputs += design.pin_nodes(load, out_pin) or []
                for out in outputs:
                    if out in fixed:
                        found.add(("fixed", load.full))
                    else:
                        starts.append(out)
    return found


# CAUSES
# Undetected faults by the first rule that holds. Each rule rests on the
# simulation (was the site ever at the other value, did a known bit turn X)
# or on a trace of the site in the netlist.
UNSTROBED = ("alarm", "spi_miso")


def classify(fault, design, graph, chain_cells, constants, exposed, clocked, patterns, memories, resets):
    site = fault.site
    other = 1 - fault.value
    capture_values, shift_values = constants["capture"], constants["shift"]
    node = None
    if site.cell.instance.pins.get(site.pin) is not None:
        node = design.pin_nodes(site.cell, site.pin)[site.bit]

    if site.group == "memory macros":
        if memories == "unknown":
            return "memory macro pin: the memories are not initialized and their read data is held at X"
        return "memory macro pin, not detected in test mode (the self-test's own fault injection covers these pins)"
    reach = endpoints(design, graph, chain_cells, site, set(capture_values["base"]))
    reach_shift = endpoints(design, graph, chain_cells, site, set(shift_values["base"]))

    # The sites are sampled with the clock low, so a clock path is taken as
    # toggling.
    clock_path = any(end[0] == "flop" and end[1] == "CLK" for end in reach | reach_shift)
    flags = fault.excited
    excited = flags["capture"][other] or flags["shift"][other] or clock_path
    known = flags["capture"][0] or flags["capture"][1] or flags["shift"][0] or flags["shift"][1]
    if not excited:
        if site.kind == "output" and fault.open:
            return "output left open"
        if node is not None and capture_values["base"].get(node) == fault.value \
                and shift_values["base"].get(node) == fault.value:
            holders = [name for name in HOLDS
                       if capture_values[name].get(node) != fault.value or shift_values[name].get(node) != fault.value]
            if not holders:
                return "tied: the site is constant by design (tie cells, constants)"
            if "rst_n" in holders:
                if resets:
                    return "reset path: at %d in every capture, the reset patterns included" % fault.value
                return "reset path: held at %d by rst_n in test mode" % fault.value
            return "not excited: held at %d by %s in test mode" % (fault.value, " and ".join(holders))
        if not known and node is not None and graph.unknown_sources(node):
            return "masked: the site is unknown in every pattern (memory read data)"
        return "unclassified: never at %d in the patterns, not constant by the held pins" % other
    if fault.outcome == "possible":
        if clock_path:
            return "possible detection: the flops on this clock path stop loading and hold X (a chain test shows it)"
        if any(end[0] == "flop" and end[2] in exposed for end in reach):
            return "masked by unknown memory read data (possible detection)"
        return "unclassified: possible detection"
    if site.kind == "output" and not graph.loads.get(node) and node not in graph.outputs:
        return "output drives nothing"
    useful = {end for end in reach if end[0] != "fixed"}
    if not useful and not {end for end in reach_shift if end[0] != "fixed"}:
        if any(end[0] == "fixed" for end in reach | reach_shift):
            return "blocked: every path passes a cell whose output the held pins fix"
        return "unobservable: the effect reaches no flop, memory or output port"
    if useful and all(end[0] == "memory" for end in useful):
        return "feeds memory inputs only"
    if all(end[0] == "memory" or (end[0] == "port" and end[1] in UNSTROBED) for end in useful) and useful:
        return "observable only at the alarm and spi_miso pads, which the tester does not strobe"
    data = [end for end in useful if end[0] == "flop" and end[1] in ("D", "CLK", "RESET_B", "SCE")]
    others = all(end[0] in ("flop", "memory") or (end[0] == "port" and end[1] in UNSTROBED) for end in useful)
    if data and others and all(clocked[end[2]] == 0 for end in data):
        return "behind clock gates closed in capture: the flops it reaches took no capture edge in any pattern"
    rare = max(1, patterns // 20)
    if data and others and all(clocked[end[2]] <= rare for end in data):
        return "behind clock gates that rarely open: the flops it reaches took a capture edge in at most %d of %d " \
               "patterns" % (rare, patterns)
    if data and all(end[2] in exposed for end in data) and all(end[0] in ("flop", "memory") for end in useful):
        return "unclassified: reaches only flops that also capture memory data"
    if not data:
        return "unclassified: reaches the scan path only, not caught by the shifted pattern"
    return "unclassified: excited and reaches capturing flops; random-pattern resistant or redundant"


# What a class would need to be covered, without changing the RTL or layout
# (apart from the test points that the first lines name).
REMEDIES = [
    ("memory macro pin, not detected", "the memory self-test, whose fault-injection tests cover the macro pins"),
    ("memory macro pin", "memory BIST through the macros' BIST ports, or a memory bypass in test mode"),
    ("masked by unknown memory", "memories written with known data before the patterns, or a bypass in test mode"),
    ("possible detection: the flops on this clock", "a chain test pattern, counted by implication as ATPG tools do"),
    ("feeds memory inputs only", "memory BIST, or observe flops on the memory inputs"),
    ("tied", "none: redundant by design (untestable)"),
    ("reset path: at", "a control test point, or ATPG to show the fault redundant"),
    ("reset path", "a reset pattern that pulses rst_n between load and unload, or a control test point"),
    ("not excited: held at", "patterns with the held pin toggled (functional-mode clocks or test_mode low), "
                             "or a control test point on the held net"),
    ("masked: the site is unknown", "memories written with known data before the patterns, or a bypass in test mode"),
    ("output left open", "none: untestable"),
    ("output drives nothing", "none: untestable"),
    ("blocked", "a test point that frees the held side input"),
    ("unobservable", "none: the logic drives nothing that the chip uses (untestable)"),
    ("observable only at the alarm", "strobing alarm and spi_miso in each capture cycle (a tester program change)"),
    ("behind clock gates", "a control test point that opens the clock gate in capture (its enable or SCE), "
                           "or deterministic patterns that set the enable"),
    ("random-pattern resistant", "more random patterns, or deterministic patterns from an ATPG tool"),
    ("unclassified", "deterministic patterns from an ATPG tool to tell redundant faults from resistant ones, "
                     "then observe or control test points"),
]


def remedy(cause):
    for start, text in REMEDIES:
        if cause.startswith(start):
            return text
    return "unclassified"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def wilson(hits, count, z=1.959964):
    if count == 0:
        return 0.0, 0.0
    share = hits / count
    centre = (share + z * z / (2 * count)) / (1 + z * z / count)
    half = z * math.sqrt(share * (1 - share) / count + z * z / (4 * count * count)) / (1 + z * z / count)
    return centre - half, centre + half


# RUNS
def run_batch(args, name, faults, common, out, select=None):
    folder = out / "batches" / name
    folder.mkdir(parents=True, exist_ok=True)
    flops, files, plusargs = common
    extra = ["+mode=faults", "+first=%d" % faults[0].index, "+last=%d" % faults[-1].index,
             "+results=%s" % (folder / "results.txt").resolve()]
    if select is not None:
        chosen = {fault.index for fault in faults}
        (folder / "select.txt").write_text("".join("%d\n" % (i in chosen) for i in range(select)))
        extra += ["+noshift", "+select=%s" % (folder / "select.txt").resolve()]
    passed, _, log = bench.run("fault_sim", args.simulator, "capture_tb", files, plusargs + extra, folder / "sim",
                               "CAPTURE RUN", TIMEOUT)
    if not passed:
        fail("batch %s failed, see %s" % (name, log))
    return capture.read_results(folder / "results.txt", flops)


def apply_results(faults, found, reference, name):
    for p, bits in found["captured"].items():
        if reference.get(p) != bits:
            fail("batch %s: the fault-free capture of pattern %d differs from the reference run" % (name, p))
    for fault in faults:
        if fault.index not in found["fault"] or fault.index not in found["site"]:
            fail("batch %s has no result for fault %d" % (name, fault.index))
        fault.outcome, pattern = found["fault"][fault.index]
        fault.pattern = int(pattern)
        seen = found["site"][fault.index][0]
        fault.excited = {"capture": {0: seen[0] == "1", 1: seen[1] == "1"},
                         "shift": {0: seen[2] == "1", 1: seen[3] == "1"}}


def control_faults(design, flops, base):
    flop = flops[0][0]
    spare = [cell for cell in design.cells if capture.is_spare(cell) and cell.scope == ""
             and any(kind == "output" for _, kind, _ in cell.model.pins)]
    if not spare:
        fail("no spare cell with an output for the control run")
    spare = sorted(spare, key=lambda cell: cell.name)[0]
    out_pin = [pin for pin, kind, _ in spare.model.pins if kind == "output"][0]
    faults = []
    for cell, pin, expected in ((flop, "Q", "detected"), (spare, out_pin, "undetected")):
        for value in (0, 1):
            fault = Fault(base + len(faults), Site(cell, pin, "output", 0, 1, cell_class(cell)), value)
            fault.expected = expected
            faults.append(fault)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Sampled stuck-at fault simulation of the routed chip netlists "
                                                 "with the capture test's random patterns.")
    parser.add_argument("--netlists", nargs="+", required=True, help="routed netlists, the chip's and the engine's")
    parser.add_argument("--chains", nargs=2, required=True, metavar=("CHIP", "ENGINE"), help="hand-off chain lists")
    parser.add_argument("--spares", nargs=2, required=True, metavar=("CHIP", "ENGINE"), help="hand-off spare lists")
    parser.add_argument("--out", required=True, help="folder for the runs and the report")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_GATES", ""),
                        help="simulator command line up to the top name, with its thread count pinned")
    parser.add_argument("--faults", type=int, default=5000, help="faults drawn from the universe")
    parser.add_argument("--patterns", type=int, default=1024, help="random patterns, loaded by deposit")
    parser.add_argument("--shifted", type=int, default=1,
                        help="patterns also run by shifting for each fault that the deposit patterns miss")
    parser.add_argument("--seed", type=int, default=1, help="seed of the draw and of the patterns")
    parser.add_argument("--memories", choices=("unknown", "bist"), default="bist",
                        help="memory state at the start: unknown (read data held at X) or after a self-test")
    parser.add_argument("--reset-every", type=int, default=capture.RESET_EVERY,
                        help="one reset pattern in this many, 0 for none")
    parser.add_argument("--jobs", type=int, default=8, help="simulations at a time, at most 8")
    parser.add_argument("--batch", type=int, default=25, help="faults in one simulation")
    parser.add_argument("--further", type=int, default=1024,
                        help="random patterns of a second pass on the faults left unclassified (0: none)")
    parser.add_argument("--control-only", action="store_true", help="run the control faults alone")
    parser.add_argument("--swap-expectations", action="store_true",
                        help="expect the control run's detected faults to be missed and the reverse")
    args = parser.parse_args()
    started = time.time()
    if not 1 <= args.jobs <= 8:
        fail("--jobs must be 1 to 8")
    if not 1 <= args.shifted <= args.patterns:
        fail("--shifted must be 1 to --patterns")

    # DESIGN AND DRAW
    design = capture.Design(args.netlists, capture.read_models(bench.kit_models()))
    chains = capture.read_chains(args.chains[0])
    capture.check_engine_segments(chains, capture.read_chains(args.chains[1]))
    flops = capture.chain_flops(design, chains)
    spares = capture.read_spares([(capture.TOP, args.spares[0]), ("sqm_engine", args.spares[1])])
    capture.check_spares(design, spares)
    sites, tally = universe(design)
    draw = random.Random(args.seed)
    total_faults = 2 * len(sites)
    if args.control_only:
        args.faults = 0
    elif not 0 < args.faults <= total_faults:
        fail("cannot draw %d faults from %d" % (args.faults, total_faults))
    faults = [Fault(i, sites[pick // 2], pick % 2) for i, pick in enumerate(sorted(draw.sample(range(total_faults),
                                                                                              args.faults)))]
    controls = control_faults(design, flops, len(faults))
    graph = capture.Graph(design)
    outputs = capture.memory_outputs(design, graph)
    if args.swap_expectations:
        for fault in controls:
            fault.expected = "undetected" if fault.expected == "detected" else "detected"
    print("fault_sim: %d scan flops, %d fault sites (%d faults) in the universe, %d drawn with seed %d"
          % (len(flops), len(sites), total_faults, len(faults), args.seed))

    # BENCH FILES
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    injection = injection_test(args, out)
    everything = faults + controls
    derived = out / "derived"
    netlists = capture.derived_netlists(design, flops, derived, plan_injection(design, everything))
    plain_netlists = capture.derived_netlists(design, flops, out / "reference")
    models = bench.kit_models()
    (derived / "deposit_models.v").write_text(capture.deposit_models(models[1], {c.cell for c, _, _ in flops}))
    models = models + [derived / "deposit_models.v"]
    positions = capture.chain_positions(flops, chains)
    patterns = capture.make_patterns(args.patterns, flops, args.seed, args.reset_every)
    resets = sum(1 for _, _, kind in patterns if kind)
    capture.write_patterns(out / "patterns.hex", patterns, flops, positions)
    capture.write_shifts(out / "shifts.txt", patterns[:args.shifted], positions, max(len(c.flops) for c in chains))
    plusargs = ["+define+CAPTURE_DEPOSIT", "+memories=" + args.memories,
                "+patterns=%s" % (out / "patterns.hex").resolve(), "+shifts=%s" % (out / "shifts.txt").resolve()]
    (derived / "capture_access.sv").write_text(capture.access_file(
        design, flops, chains, args.patterns, args.shifted, fault_tasks(everything), len(everything), outputs))
    files = [derived / "capture_access.sv", HERE / "capture_tb.sv"] + netlists + models
    common = (flops, files, plusargs + ["+define+CAPTURE_FAULTS"])

    # REFERENCE AND CONTROL
    # The fault-free captures of the copies without fault multiplexers are
    # the reference for every batch, so the multiplexers are seen to change
    # nothing while no fault is selected. The shifted patterns also run on
    # the netlists as routed, which holds the chain lists and the deposit
    # to the shifted loads and captures.
    reference_folder = out / "reference"
    (reference_folder / "capture_access.sv").write_text(
        capture.access_file(design, flops, chains, args.patterns, args.shifted, outputs=outputs))
    shift_folder = out / "shifted"
    shift_folder.mkdir(exist_ok=True)
    (shift_folder / "capture_access.sv").write_text(
        capture.access_file(design, flops, chains, args.patterns, args.shifted, outputs=outputs))
    with ThreadPoolExecutor(max_workers=min(3, args.jobs)) as pool:
        reference_job = pool.submit(
            bench.run, "fault_sim", args.simulator, "capture_tb",
            [reference_folder / "capture_access.sv", HERE / "capture_tb.sv"] + plain_netlists + models,
            plusargs + ["+mode=capture", "+results=%s" % (reference_folder / "results.txt").resolve()],
            reference_folder / "sim", "CAPTURE RUN", TIMEOUT)
        shift_job = pool.submit(
            bench.run, "fault_sim", args.simulator, "capture_tb",
            [shift_folder / "capture_access.sv", HERE / "capture_tb.sv"] + list(args.netlists) + bench.kit_models(),
            plusargs[1:] + ["+mode=shift", "+results=%s" % (shift_folder / "results.txt").resolve()],
            shift_folder / "sim", "CAPTURE RUN", TIMEOUT)
        control_job = pool.submit(run_batch, args, "control", controls, common, out)
        for job, folder in ((reference_job, reference_folder), (shift_job, shift_folder)):
            passed, _, log = job.result()
            if not passed:
                fail("the fault-free run in %s failed, see %s" % (folder, log))
        reference_results = capture.read_results(reference_folder / "results.txt", flops)
        reference = reference_results["captured"]
        shifted = capture.read_results(shift_folder / "results.txt", flops)
        sources = [" + ".join(sorted(graph.capture_sources(cell))) for cell, _, _ in flops]
        memory_bits = defaultdict(list)
        for index, (cell, _, _) in enumerate(outputs):
            memory_bits[cell.full].append(index)
        read_in_shift = 0
        # A capture counts where the read data left the word deposited at the start: after a self-test the
        # word that a passing test leaves (ones in the engines' odd bits), with the memories unknown zeros.
        start = [capture.word_bit_after_test(cell.cell, bit) if args.memories == "bist" else "0"
                 for cell, _, bit in outputs]
        moved = sum(1 for record in reference_results["memories"].values()
                    if any(value != start[i] for i, value in enumerate(record[:len(start)])))
        for p in range(args.shifted):
            want = capture.load_bits(patterns[p][0], len(flops))
            got = shifted["shift_loaded"].get(p, "")
            wrong = [i for i in range(len(flops)) if i >= len(got) or got[i] != want[i]]
            if wrong:
                fail("pattern %d loaded by shifting: %d flops differ from the chain list, %s first"
                     % (p, len(wrong), flops[wrong[0]][0].full))
            differ, tolerated = capture.shift_differences(reference.get(p), shifted["shift_captured"].get(p, ""),
                                                          reference_results["memories"].get(p),
                                                          shifted["shift_memories"].get(p), sources, memory_bits,
                                                          args.memories == "unknown")
            read_in_shift += tolerated
            if differ:
                fail("pattern %d: the deposit capture differs from the shifted one in %d flops, %s first"
                     % (p, len(differ), flops[differ[0]][0].full))
        apply_results(controls, control_job.result(), reference, "control")
    wrong = []
    for fault in controls:
        got = "detected" if fault.outcome == "detected" else "undetected"
        print("fault_sim: control %s: %s, expected %s" % (fault.name, fault.outcome, fault.expected))
        if got != fault.expected:
            wrong.append(fault)
    if wrong:
        fail("FAIL: the control run went wrong for %s" % ", ".join("%s (%s, expected %s)"
                                                                   % (f.name, f.outcome, f.expected) for f in wrong))
    if args.control_only:
        print("FAULT CONTROL PASS: %d faults as expected" % len(controls))
        return

    # SAMPLE
    batches = [faults[i:i + args.batch] for i in range(0, len(faults), args.batch)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(run_batch, args, "%03d" % n, batch, common, out): (n, batch)
                for n, batch in enumerate(batches)}
        for job in jobs:
            n, batch = jobs[job]
            apply_results(batch, job.result(), reference, "%03d" % n)
    simulated = time.time() - started

    # CLASSIFICATION
    chain_cells = {cell.full for cell, _, _ in flops}
    constants = {}
    propagation = Constants(design, graph)
    for phase, scan_en in (("capture", 0), ("shift", 1)):
        constants[phase] = {"base": propagation.propagate(held_pins(scan_en, resets))}
        for name, pins in HOLDS.items():
            held = held_pins(scan_en, resets)
            for pin in pins:
                held.pop(pin, None)
            constants[phase][name] = propagation.propagate(held)
    exposed = {cell.full for cell, _, _ in flops if graph.capture_sources(cell)}
    counts = capture.clock_counts(reference_results, len(flops), args.patterns)
    clocked = {cell.full: counts[i] for i, (cell, _, _) in enumerate(flops)}
    stopped = {name for name, number in clocked.items() if number == 0}
    for fault in faults:
        if fault.outcome != "detected":
            fault.cause = classify(fault, design, graph, chain_cells, constants, exposed, clocked, args.patterns,
                                   args.memories, resets)

    # FURTHER PATTERNS
    # The faults left unclassified run again with more random patterns of
    # another seed. Those then detected are random-pattern resistant. The
    # coverage above counts only the first patterns.
    left = [f for f in faults if f.cause and f.cause.startswith("unclassified")]
    if args.further and left:
        more = out / "further"
        more.mkdir(exist_ok=True)
        capture.write_patterns(more / "patterns.hex", capture.make_patterns(args.further, flops, args.seed + 1,
                                                                            args.reset_every), flops, positions)
        (more / "capture_access.sv").write_text(capture.access_file(
            design, flops, chains, args.further, args.shifted, fault_tasks(everything), len(everything), outputs))
        more_common = (flops, [more / "capture_access.sv"] + files[1:],
                       ["+define+CAPTURE_DEPOSIT", "+define+CAPTURE_FAULTS", "+memories=" + args.memories,
                        "+patterns=%s" % (more / "patterns.hex").resolve(),
                        "+shifts=%s" % (out / "shifts.txt").resolve()])
        groups = [left[i:i + max(1, args.batch // 2)] for i in range(0, len(left), max(1, args.batch // 2))]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {pool.submit(run_batch, args, "further_%03d" % n, group, more_common, out, len(everything)):
                    group for n, group in enumerate(groups)}
            for job, group in jobs.items():
                found = job.result()
                for fault in group:
                    if fault.index not in found["fault"]:
                        fail("no result of the further patterns for fault %d" % fault.index)
                    fault.further = found["fault"][fault.index][0]
                    if fault.further == "detected":
                        fault.cause = "random-pattern resistant: detected only by the %d further patterns" % args.further
                    else:
                        fault.cause += " (not detected by %d further patterns either)" % args.further
    write_report(args, out, faults, controls, tally, sites, injection, stopped, simulated, time.time() - started,
                 resets, (read_in_shift, moved))


def write_report(args, out, faults, controls, tally, sites, injection, stopped, simulated, elapsed, resets, access):
    count = len(faults)
    detected = [f for f in faults if f.outcome == "detected"]
    possible = [f for f in faults if f.outcome == "possible"]
    low, high = wilson(len(detected), count)
    by_group = defaultdict(Counter)
    for fault in faults:
        by_group[fault.site.group][fault.outcome] += 1
        by_group[fault.site.group]["drawn"] += 1
    causes = Counter(f.cause for f in faults if f.cause)
    lines = ["Sampled stuck-at fault simulation of %s, written by checks/fault_sim.py" % capture.TOP, "",
             "inputs: %s" % ", ".join("%s (sha256 %s)" % (Path(p).resolve(), digest(p))
                                      for p in list(args.netlists) + list(args.chains) + list(args.spares)),
             "patterns: %d random, loaded by deposit, one capture edge each; %d also run by shifting for the "
             "faults they miss; seed %d" % (args.patterns, args.shifted, args.seed),
             "reset patterns: %d of the %d (%.1f%%, one in %d from pattern 1), alternately a pulse of rst_n before "
             "the capture edge and rst_n low across it" % (resets, args.patterns, 100 * resets / args.patterns,
                                                            args.reset_every) if resets else
             "reset patterns: none, rst_n is held high",
             "memories: %s" % capture.PROTOCOLS[args.memories],
             "memory access in test mode: %d captured bits of the shifted pattern differ from the deposit run behind "
             "memories that the shift read or wrote; the read data left its start value in %d of %d fault-free "
             "captures" % (access[0], access[1], args.patterns),
             "faults: %d drawn at random, without replacement, from %d (stuck-at-0 and stuck-at-1 on %d pin bits)"
             % (count, 2 * len(sites), len(sites)),
             "fault dropping: a fault leaves the simulation at its first detection", "",
             "coverage: %d of %d detected = %.2f%%, 95%% Wilson interval %.2f%% to %.2f%%"
             % (len(detected), count, 100 * len(detected) / count, 100 * low, 100 * high),
             "possible detections (a known bit of the good unload is X in the faulty one, no known bit differs): %d"
             % len(possible),
             "second pass: %d faults left unclassified ran %d further random patterns (seed %d); %d of them were "
             "detected, which the coverage above does not count" % (
                 sum(1 for f in faults if f.further), args.further, args.seed + 1,
                 sum(1 for f in faults if f.further == "detected")),
             "This is a lower bound for what an ATPG tool would reach with these random patterns.", ""]
    if args.memories == "bist" and any(access):
        lines += ["The memories are read or written in test mode. A deposit load skips the accesses of the shifts, "
                  "so detections through memory contents that a capture wrote are optimistic.", ""]
    lines += ["Universe", "", "%-36s %9s %9s %9s %s" % ("class", "cells", "pins", "faults", "in the draw")]
    for group in INCLUDED + EXCLUDED:
        counts = tally.get(group, Counter())
        lines.append("%-36s %9d %9d %9d %s" % (group, counts["cells"], counts["pins"], 2 * counts["pins"],
                                                "yes" if group in INCLUDED else "no"))
    lines += ["", "Drawn faults by class", "", "%-36s %7s %9s %9s %11s %9s %17s"
              % ("class", "drawn", "detected", "possible", "undetected", "coverage", "95% Wilson")]
    rows = [(group, by_group[group]) for group in INCLUDED]
    rows.append(("all but memory macro pins", sum((by_group[g] for g in INCLUDED if g != "memory macros"), Counter())))
    rows.append(("all", sum((by_group[g] for g in INCLUDED), Counter())))
    for group, counts in rows:
        share, interval = "-", "-"
        if counts["drawn"]:
            low, high = wilson(counts["detected"], counts["drawn"])
            share = "%.2f%%" % (100 * counts["detected"] / counts["drawn"])
            interval = "%.2f%% to %.2f%%" % (100 * low, 100 * high)
        lines.append("%-36s %7d %9d %9d %11d %9s %17s" % (group, counts["drawn"], counts["detected"],
                                                           counts["possible"], counts["undetected"], share, interval))
    lines += ["", "Faults not detected, by cause", ""]
    for cause, number in causes.most_common():
        lines.append("%5d  %s" % (number, cause))
        lines.append("       to cover: %s" % remedy(cause))
    lines += ["", "Injection", ""] + injection
    lines += ["", "Control run", ""]
    for fault in controls:
        lines.append("%s: %s, expected %s" % (fault.name, fault.outcome, fault.expected))
    lines += ["", "%d chain flops took no capture edge in any pattern (clock gate closed or clock held)" % len(stopped),
              "simulation %.0f s, whole run %.0f s, %d simulations at a time" % (simulated, elapsed, args.jobs)]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    with open(out / "faults.csv", "w") as handle:
        handle.write("index,site,stuck_at,class,outcome,pattern,cause\n")
        for fault in faults:
            handle.write('%d,%s,%d,%s,%s,%d,"%s"\n' % (fault.index, fault.site.name, fault.value, fault.site.group,
                                                      fault.outcome, fault.pattern, fault.cause or ""))
    summary = {"faults": count, "detected": len(detected), "possible": len(possible), "memories": args.memories,
               "patterns": args.patterns, "reset_patterns": resets,
               "coverage": len(detected) / count, "wilson_95": [low, high], "causes": dict(causes),
               "seconds": round(elapsed)}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))
    print("FAULT COVERAGE PASS: %.2f%% of %d faults" % (100 * len(detected) / count, count))


if __name__ == "__main__":
    main()
