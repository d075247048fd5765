#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tkinter
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]

# TARGETS
# Lengths in um.
SIDES_WEST = ["l1_clk", "l1_data0", "l1_data1", "l1_data2", "l1_data3",
              "l2_clk", "l2_data0", "l2_data1", "l2_data2", "l2_data3",
              "west_vdd", "west_vss", "west_iovdd", "west_iovss"]
SIDES_SOUTH = ["clk_core", "rst_n", "epoch", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "alarm",
               "south_vdd0", "south_vdd1", "south_vss0", "south_vss1", "south_iovdd", "south_iovss"]
SIDES_EAST = ["test_mode", "scan_en", "scan_in0", "scan_in1", "scan_in2", "scan_in3",
              "scan_out0", "scan_out1", "scan_out2", "scan_out3",
              "east_vdd", "east_vss", "east_iovdd", "east_iovss"]
SIDES_NORTH = ["north_vdd0", "north_vdd1", "north_vdd2", "north_vdd3",
               "north_vss0", "north_vss1", "north_vss2", "north_vss3", "north_iovdd", "north_iovss"]

TARGETS = {
    "sqm_chip": {
        "settings": {"target_utilization": 0.52, "keepout_side": 300.0},
        # All levels' cells over the core that SRAMs, halos and the keep-out
        # leave. The core is sized from synthesis with an estimate of repair
        # growth, so the placed figure is held within three points.
        "utilization": (0.52, 0.03),
        "keepout": 300.0,                      # north-east corner of the core
        "signal_layers": ("Metal1", "TopMetal1"),
        "macro_pin_edges": {"u_l1_buffer": "east", "u_l2_buffer": "east"},
        "pads": {"west": SIDES_WEST, "south": SIDES_SOUTH, "east": SIDES_EAST, "north": SIDES_NORTH},
        "north_half": ["l1_clk", "l1_data*"],
        "south_half": ["l2_clk", "l2_data*"],
        "east_leaning": ["clk_core", "rst_n", "epoch", "spi_*", "alarm"],
        "leads_per_side": 14,
        "free_leads_north_east": 4,
        "scan_chains": [("scan_in[%d]" % k, "u_engine%d" % (k // 2), "scan_in[%d]" % (k % 2),
                         "scan_out[%d]" % (k % 2), "scan_out[%d]" % k) for k in range(4)],
    },
    "sqm_engine": {
        # Cells over the die that the SRAMs and their halos leave. The placer
        # spreads to 0.68, and above 0.70 it has no room left to do so.
        "density_max": 0.70,
        "signal_layers": ("Metal1", "Metal5"),
        "macro_pin_edges": {"u_accum": "north", "u_snapshot": "south", "u_state": "north"},
        # The port edge is the north edge in the engine's own frame.
        "pins": [
            ("read and schedule", ["l1_read_enable", "l1_read_address*", "l2_read_enable", "l2_read_address*",
                                   "read_turn", "rst_n", "sched_ready", "slot_start", "slot_index*", "block_*",
                                   "snapshot_done"], "north", "west half"),
            # Read data come from the read registers in the chip's west strip.
            ("read data", ["l1_read_data*", "l2_read_data*"], "west", "near port edge"),
            ("clock", ["clk_core"], "north", "mid-edge"),
            ("host", ["host_*"], "east", "near port edge"),
            ("scan", ["scan_*"], "east", "near port edge"),
            ("test and self-test", ["test_mode", "bist_*"], "east", "near port edge"),
        ],
        "mid_edge_tolerance": 0.05,            # share of the edge length
        "near_port_edge": 460.0,
        "scan_chains": [("scan_in[%d]" % k, None, None, None, "scan_out[%d]" % k) for k in range(2)],
    },
}

# A longer chain sets the tester's shift time, so chains stay within 2% of
# the longest.
SCAN_BALANCE = 0.02

# First stages of the synchronizers (sqm_sync, sqm_reset_sync).
SYNCHRONIZER_FIRST = [re.compile(r"\.stage_q\[0\]"), re.compile(r"\.first_q\b")]


class Outcome:
    def __init__(self):
        self.faults = []

    def figure(self, text):
        print("  " + text)

    def fault(self, text):
        self.faults.append(text)


# SETTINGS
def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % path)
    return tcl, {name: tcl.getvar(name) for name in tcl.eval("info globals").split() if tcl.eval("array exists %s" % name) == "0"}


def check_settings(level, settings, tcl, layers, outcome):
    target = TARGETS[level]
    for name, value in target.get("settings", {}).items():
        if name not in settings:
            outcome.fault("setting %s is missing from the setup script" % name)
        elif abs(float(settings[name]) - value) > 1e-6:
            outcome.fault("setting %s is %s, wanted %g" % (name, settings[name], value))

    low, high = (layers[name].index for name in target["signal_layers"])
    span = settings.get("signal_layers", "")
    names = span.split("-")
    if len(names) != 2 or any(name not in layers for name in names):
        outcome.fault("signal_layers '%s' is not a layer range" % span)
    else:
        bottom, top = (layers[name].index for name in names)
        if bottom < low or top > high:
            outcome.fault("signal_layers %s leaves %s to %s" % (span, *target["signal_layers"]))
    pin_layer = settings.get("pin_layer", "")
    if pin_layer not in layers or not low <= layers[pin_layer].index <= high:
        outcome.fault("pin_layer '%s' lies outside %s to %s" % (pin_layer, *target["signal_layers"]))
    chains = len(tcl.splitlist(settings.get("scan_chains", "")))
    if chains != len(target["scan_chains"]):
        outcome.fault("the setup script stitches %d scan chains, wanted %d" % (chains, len(target["scan_chains"])))
    outcome.figure("settings: signal layers %s, pins on %s, %d scan chains" % (span, pin_layer, chains))


# MACROS
def pin_edge(component, macro):
    box = (0.0, 0.0) + lefdef.placed_size(component.orient, macro.width, macro.height)
    edges = set()
    for pin in macro.pins.values():
        if pin.use not in ("SIGNAL", "CLOCK") or not pin.rects:
            continue
        _, x0, y0, x1, y1 = pin.rects[0]
        x, y = lefdef.transform(component.orient, macro.width, macro.height, (x0 + x1) / 2, (y0 + y1) / 2)
        edges.add(lefdef.nearest_edge(box, x, y))
    return edges.pop() if len(edges) == 1 else "+".join(sorted(edges))


def find_macros(design, macros, prefix):
    return [c for c in design.components.values()
            if re.match(re.escape(prefix) + r"[./]", lefdef.unescape(c.name)) and macros[c.master].kind == "BLOCK"]


def check_macro_edges(level, design, macros, outcome):
    for prefix, wanted in TARGETS[level]["macro_pin_edges"].items():
        found = find_macros(design, macros, prefix)
        if len(found) != 1:
            outcome.fault("expected one SRAM in %s, found %d" % (prefix, len(found)))
            continue
        edge = pin_edge(found[0], macros[found[0].master])
        outcome.figure("%s: %s, pins on the %s edge" % (prefix, found[0].orient, edge))
        if edge != wanted:
            outcome.fault("%s has its pins on the %s edge, wanted %s" % (prefix, edge, wanted))


# Area of each SRAM with its halos: the pin edge and the other edges may differ.
def sram_halo_area(design, macros, halo_pin, halo_back):
    total = 0.0
    for component in design.components.values():
        macro = macros[component.master]
        if macro.kind != "BLOCK" or not component.master.startswith("RM_"):
            continue
        width, height = lefdef.placed_size(component.orient, macro.width, macro.height)
        if pin_edge(component, macro) in ("east", "west"):
            total += (width + halo_pin + halo_back) * (height + 2 * halo_back)
        else:
            total += (width + 2 * halo_back) * (height + halo_pin + halo_back)
    return total


def cell_area(design, macros):
    area = 0.0
    for component in design.components.values():
        macro = macros[component.master]
        if macro.kind == "CORE" and macro.subkind != "SPACER":
            area += macro.width * macro.height
    return area


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# PINS AND PADS
def check_engine_pins(design, outcome):
    target = TARGETS["sqm_engine"]
    die = design.die
    width = die[2] - die[0]
    for group, patterns, edge, where in target["pins"]:
        names = [name for name in design.ports if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not names:
            outcome.fault("no %s pins found" % group)
            continue
        misplaced = []
        for name in names:
            port = design.ports[name]
            if port.x is None:
                misplaced.append(name + " (unplaced)")
                continue
            side = lefdef.nearest_edge(die, port.x, port.y)
            if side != edge:
                misplaced.append("%s (%s)" % (name, side))
            elif where == "west half" and port.x > die[0] + width / 2:
                misplaced.append("%s (x %.0f)" % (name, port.x))
            elif where == "mid-edge" and abs(port.x - (die[0] + width / 2)) > target["mid_edge_tolerance"] * width:
                misplaced.append("%s (x %.0f)" % (name, port.x))
            elif where == "near port edge" and die[3] - port.y > target["near_port_edge"]:
                misplaced.append("%s (y %.0f)" % (name, port.y))
        outcome.figure("%s pins: %d, %d off the %s edge (%s)" % (group, len(names), len(misplaced), edge, where))
        if misplaced:
            outcome.fault("%d %s pins are not on the %s edge (%s): %s" % (
                len(misplaced), group, edge, where, ", ".join(misplaced[:8])))


def check_pads(design, macros, settings, outcome):
    target = TARGETS["sqm_chip"]
    die = design.die
    pads = {}
    for component in design.components.values():
        macro = macros[component.master]
        if macro.kind != "PAD" or macro.subkind == "SPACER":
            continue
        match = re.match(r"u_pad_([A-Za-z0-9_]+?)(?:[./]|$)", lefdef.unescape(component.name))
        if not match:
            outcome.fault("pad %s is not named u_pad_<port> or u_pad_<side>_*" % component.name)
            continue
        box = lefdef.bbox(component, macro)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        pads[match.group(1)] = (lefdef.nearest_edge(die, x, y), x, y, box)

    expected = {name: side for side, names in target["pads"].items() for name in names}
    for name in sorted(set(expected) - set(pads)):
        outcome.fault("pad u_pad_%s is missing" % name)
    for name in sorted(set(pads) - set(expected)):
        outcome.fault("pad u_pad_%s is on no side's list" % name)
    for name in sorted(set(pads) & set(expected)):
        if pads[name][0] != expected[name]:
            outcome.fault("pad u_pad_%s is on the %s side, wanted %s" % (name, pads[name][0], expected[name]))
    for side in ("west", "south", "east", "north"):
        count = sum(1 for pad in pads.values() if pad[0] == side)
        outcome.figure("%s side: %d pads" % (side, count))

    def matching(patterns):
        return [name for name in pads if any(fnmatch.fnmatchcase(name, p) for p in patterns)]

    middle_y = (die[1] + die[3]) / 2
    middle_x = (die[0] + die[2]) / 2
    for name in matching(target["north_half"]):
        if pads[name][2] < middle_y:
            outcome.fault("pad u_pad_%s lies in the south half" % name)
    for name in matching(target["south_half"]):
        if pads[name][2] > middle_y:
            outcome.fault("pad u_pad_%s lies in the north half" % name)
    leaning = matching(target["east_leaning"])
    if leaning:
        mean_x = sum(pads[name][1] for name in leaning) / len(leaning)
        outcome.figure("south signal pads: mean x %.0f, die middle %.0f" % (mean_x, middle_x))
        if mean_x < middle_x:
            outcome.fault("the south signal pads lean west (mean x %.0f)" % mean_x)

    # Lead sites are equal shares of the side between the corner cells,
    # which stand inside the seal ring's and the bond pads' space.
    corner = max(m.height for m in macros.values() if m.kind == "PAD" and m.subkind != "SPACER")
    edge = float(settings["seal_space"]) + float(settings["bond_space"])
    span = die[2] - die[0] - 2 * (edge + corner)
    pitch = span / target["leads_per_side"]
    free_from = die[2] - edge - corner - target["free_leads_north_east"] * pitch
    outcome.figure("lead pitch %.1f, north-east lead sites from x %.0f" % (pitch, free_from))
    for name, (side, x, y, box) in pads.items():
        if side == "north" and box[2] > free_from:
            outcome.fault("pad u_pad_%s takes a north-east lead site (x %.0f)" % (name, box[0]))


# KEEP-OUT
def region(boxes):
    result = kdb.Region()
    for box in boxes:
        result.insert(kdb.Box(*(round(v * 1000) for v in box)))
    return result.merged()


def check_keepout(design, macros, layers, def_path, lef_paths, outcome):
    core = design.core()
    side = TARGETS["sqm_chip"]["keepout"]
    keepout = (core[2] - side, core[3] - side, core[2], core[3])
    outcome.figure("keep-out %.0f,%.0f to %.0f,%.0f" % keepout)
    area = region([keepout])

    inside = [c.name for c in design.components.values()
              if c.status != "UNPLACED" and lefdef.overlaps(lefdef.bbox(c, macros[c.master]), keepout)]
    if inside:
        outcome.fault("%d cells lie in the keep-out, first %s" % (len(inside), ", ".join(inside[:5])))

    placement = region([r for kind, soft, rects in design.blockages if kind == "PLACEMENT" and not soft for r in rects])
    if not (area - placement).is_empty():
        outcome.fault("no hard placement blockage covers the keep-out")
    below = [layer for layer in layers.values()
             if layer.kind == "ROUTING" and layer.index < layers["TopMetal2"].index]
    for layer in below:
        blocked = region([r for kind, soft, rects in design.blockages if kind == layer.name for r in rects])
        if not (area - blocked).is_empty():
            outcome.fault("no routing blockage covers the keep-out on %s" % layer.name)

    # Wires, special wires and vias, read with their real extent.
    options = kdb.LoadLayoutOptions()
    # The reader takes relative LEF paths from the DEF's folder.
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in lef_paths]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    skipped = [cell.cell_index() for cell in layout.each_cell() if cell.name in macros]
    window = kdb.Box(*(round(v / layout.dbu) for v in keepout))
    allowed = {"TopMetal2"}
    found = []
    for index in layout.layer_indexes():
        # Wires and vias come plain, pins, labels and blockages with a suffix.
        info = layout.get_info(index)
        name = info.name
        if name in allowed or name not in layers or layers[name].kind not in ("ROUTING", "CUT"):
            continue
        shapes = top.begin_shapes_rec_overlapping(index, window)
        shapes.unselect_cells(skipped)
        shapes.overlapping = True
        hits = kdb.Region(shapes) & kdb.Region(window)
        if not hits.is_empty():
            found.append("%s (%d shapes)" % (info.name, hits.count()))
    outcome.figure("wires below TopMetal2 in the keep-out: %s" % (", ".join(found) or "none"))
    if found:
        outcome.fault("wiring below TopMetal2 crosses the keep-out: %s" % ", ".join(found))


# SCAN CHAINS
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
        self.port_net = {pin: net for (instance, pin), net in self.pin_net.items() if instance == "PIN"}

    def master(self, instance):
        return self.macros[self.design.components[instance].master]

    def is_scan_flop(self, instance):
        pins = self.master(instance).pins
        return "SCD" in pins and "SCE" in pins

    # Input and output of a cell that passes the chain on, and whether it inverts.
    def passes(self, instance):
        macro = self.master(instance)
        signals = [(name, pin.direction) for name, pin in macro.pins.items() if pin.use in ("SIGNAL", "CLOCK")]
        inputs = [name for name, direction in signals if direction == "INPUT"]
        outputs = [name for name, direction in signals if direction == "OUTPUT"]
        if macro.kind == "PAD":
            inouts = [name for name, direction in signals if direction == "INOUT"]
            inputs, outputs = (inputs or inouts), (outputs or inouts)
        if macro.kind in ("CORE", "PAD") and len(inputs) == 1 and len(outputs) == 1 and inputs != outputs:
            return inputs[0], outputs[0], "_inv_" in macro.name
        return None

    # Scan stops reached from a net through buffers, inverters and pads.
    def stops(self, net, block_inputs, end_ports):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.nets.get(net, []):
                if instance == "PIN":
                    if pin in end_ports:
                        found.append(("port", pin, inversions))
                    continue
                if instance not in self.design.components:
                    continue
                if self.is_scan_flop(instance):
                    if pin == "SCD":
                        found.append(("flop", instance, inversions))
                    continue
                if self.master(instance).kind == "BLOCK":
                    if (instance, pin) in block_inputs:
                        found.append(("block", (instance, pin), inversions))
                    continue
                through = self.passes(instance)
                if through and pin == through[0]:
                    out = self.pin_net.get((instance, through[1]))
                    if out:
                        queue.append((out, inversions + through[2]))
        return found


def trace_chains(design, macros, chains, engine_chains, outcome):
    netlist = Netlist(design, macros)
    end_ports = {chain[4] for chain in chains}
    block_inputs = {(chain[1], chain[2]) for chain in chains if chain[1]}
    lengths = {}
    on_chain = set()
    for source, block, block_in, block_out, sink in chains:
        net = netlist.port_net.get(source)
        if net is None:
            outcome.fault("scan port %s is missing" % source)
            continue
        segments = [[]]
        total_inversions = 0
        ends = []
        while True:
            found = netlist.stops(net, block_inputs, end_ports)
            if len(found) != 1:
                what = ", ".join("%s %s" % (kind, name) for kind, name, _ in found[:4]) or "nothing"
                outcome.fault("chain from %s forks or breaks after %d flops: %s" % (
                    source, sum(len(s) for s in segments), what))
                break
            kind, name, inversions = found[0]
            total_inversions += inversions
            if kind == "flop":
                if name in on_chain:
                    outcome.fault("chain from %s loops back to %s" % (source, name))
                    break
                on_chain.add(name)
                segments[-1].append(name)
                net = netlist.pin_net.get((name, "Q"))
                continue
            ends.append(segments[-1][-1] if segments[-1] else None)
            if kind == "block":
                if name != (block, block_in):
                    outcome.fault("chain from %s enters %s/%s, wanted %s/%s" % (source, *name, block, block_in))
                    break
                length, block_sink, block_inversions = engine_chains.get(block_in, (None, None, 0))
                total_inversions += block_inversions
                if length is None:
                    outcome.fault("no engine chain from %s to go by" % block_in)
                    break
                if block_sink != block_out:
                    outcome.fault("engine chain from %s ends at %s, wanted %s" % (block_in, block_sink, block_out))
                segments.append(["<%s:%d>" % (block, length)] * length)
                segments.append([])
                net = netlist.pin_net.get((block, block_out))
                continue
            if name != sink:
                outcome.fault("chain from %s ends at %s, wanted %s" % (source, name, sink))
            lengths[source] = (sum(len(s) for s in segments), [len(s) for s in segments if s], total_inversions, name)
            break
        for last in ends:
            if last and any(p.search(lefdef.unescape(last)) for p in SYNCHRONIZER_FIRST):
                outcome.fault("chain from %s ends a segment on a synchronizer's first stage %s" % (source, last))

    # Spare scan flops stay off the chains until an ECO takes them.
    flops = [name for name in design.components if netlist.is_scan_flop(name) and not name.startswith("spare_")]
    spares = sum(1 for name in design.components if netlist.is_scan_flop(name) and name.startswith("spare_"))
    off_chain = [name for name in flops if name not in on_chain]
    outcome.figure("scan flops %d, on chains %d, spare %d" % (len(flops), len(on_chain), spares))
    if off_chain:
        outcome.fault("%d scan flops are on no chain, first %s" % (len(off_chain), ", ".join(off_chain[:3])))
    for source, (length, parts, inversions, sink) in lengths.items():
        outcome.figure("chain %s -> %s: %d flops (%s), %s" % (
            source, sink, length, " + ".join(str(p) for p in parts), "inverting" if inversions % 2 else "not inverting"))
    if len(lengths) == len(chains):
        longest = max(v[0] for v in lengths.values())
        shortest = min(v[0] for v in lengths.values())
        outcome.figure("chain balance: %d to %d flops, margin %.0f%%" % (shortest, longest, 100 * SCAN_BALANCE))
        if longest - shortest > SCAN_BALANCE * longest:
            outcome.fault("chains differ by %d flops, over %.0f%% of %d" % (longest - shortest, 100 * SCAN_BALANCE, longest))
    return {source: (value[0], value[3], value[2]) for source, value in lengths.items()}


# MAIN
def kit_lefs():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    srams = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
    return ([str(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"), str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
            + [str(kit / "sg13g2_sram/lef" / (name + ".lef")) for name in srams]
            + [str(kit / "sg13g2_io/lef/sg13g2_io.lef")])


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--engine-def", help="the engine's DEF, for the chip's utilization and chain lengths")
    parser.add_argument("--lef", nargs="+", help="technology LEF first, then the cells' and macros' (default: the kit's)")
    parser.add_argument("--setup", help="the level's setup script (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--engine-setup", default=str(ROOT / "flow" / "sqm_engine" / "setup.tcl"),
                        help="the engine's setup script, for the chip's utilization")
    args = parser.parse_args()

    lef_paths = args.lef or kit_lefs()
    for path in lef_paths + [args.def_file] + ([args.engine_def] if args.engine_def else []):
        if not Path(path).is_file():
            sys.exit("floorplan: missing input %s" % path)
    if args.level == "sqm_chip" and not args.engine_def:
        sys.exit("floorplan: the chip needs --engine-def")
    layers, macros, sites = lefdef.read_lef(lef_paths)
    design = lefdef.read_def(args.def_file, sites)
    tcl, settings = read_settings(args.setup or ROOT / "flow" / args.level / "setup.tcl")
    outcome = Outcome()
    print("floorplan %s: %s (%s)" % (args.level, args.def_file, "routed" if design.routed else "placed"))

    missing = sorted({c.master for c in design.components.values() if c.master not in macros})
    if missing:
        sys.exit("floorplan: no LEF for %s" % ", ".join(missing))

    print("SETTINGS")
    check_settings(args.level, settings, tcl, layers, outcome)

    print("UTILIZATION")
    core = design.core()
    cells = cell_area(design, macros)
    if args.level == "sqm_engine":
        free = box_area(design.die) - sram_halo_area(design, macros, float(settings["halo_pin_edge"]),
                                                     float(settings["halo_back_edge"]))
        density = cells / free
        bound = TARGETS["sqm_engine"]["density_max"]
        outcome.figure("engine: %.0f um2 of cells in %.0f um2 free, density %.1f%% (bound %.0f%%)" % (
            cells, free, 100 * density, 100 * bound))
        if density > bound:
            outcome.fault("engine density %.1f%% is over %.0f%%" % (100 * density, 100 * bound))
    else:
        engine_design = lefdef.read_def(args.engine_def, sites)
        engine_settings = read_settings(args.engine_setup)[1]
        engine_cells = cell_area(engine_design, macros)
        engine_srams = sram_halo_area(engine_design, macros, float(engine_settings["halo_pin_edge"]),
                                      float(engine_settings["halo_back_edge"]))
        engines = [c for c in design.components.values()
                   if macros[c.master].kind == "BLOCK" and not c.master.startswith("RM_")]
        buffer_halo = float(settings["buffer_halo"])
        buffers = sram_halo_area(design, macros, buffer_halo, buffer_halo)
        keepout = TARGETS["sqm_chip"]["keepout"] ** 2
        free = box_area(core) - buffers - keepout - len(engines) * engine_srams
        utilization = (cells + len(engines) * engine_cells) / free
        top_free = box_area(core) - buffers - keepout - sum(box_area(lefdef.bbox(e, macros[e.master])) for e in engines)
        engine_free = box_area(engine_design.die) - engine_srams
        target, tolerance = TARGETS["sqm_chip"]["utilization"]
        outcome.figure("core %.0f x %.0f um, %d engines" % (core[2] - core[0], core[3] - core[1], len(engines)))
        outcome.figure("chip: %.0f um2 of cells in %.0f um2 free, utilization %.1f%% (target %.0f%% +- %.0f)" % (
            cells + len(engines) * engine_cells, free, 100 * utilization, 100 * target, 100 * tolerance))
        outcome.figure("top: %.0f um2 in %.0f um2, density %.1f%%" % (cells, top_free, 100 * cells / top_free))
        outcome.figure("engine: %.0f um2 in %.0f um2, density %.1f%%" % (engine_cells, engine_free, 100 * engine_cells / engine_free))
        # The target counts the cells after repair, so a placed layout only
        # reports it.
        if not design.routed:
            outcome.figure("chip utilization is held on the routed layout only")
        elif abs(utilization - target) > tolerance:
            outcome.fault("chip utilization %.1f%% is off the %.0f%% target by over %.0f points" % (
                100 * utilization, 100 * target, 100 * tolerance))

    print("MACROS")
    check_macro_edges(args.level, design, macros, outcome)

    print("PINS")
    if args.level == "sqm_engine":
        check_engine_pins(design, outcome)
    else:
        check_pads(design, macros, settings, outcome)

    if args.level == "sqm_chip":
        print("KEEP-OUT")
        check_keepout(design, macros, layers, args.def_file, lef_paths, outcome)

    print("SCAN")
    if args.level == "sqm_engine":
        trace_chains(design, macros, TARGETS["sqm_engine"]["scan_chains"], {}, outcome)
    else:
        print("  engine")
        engine_outcome = Outcome()
        engine_lengths = trace_chains(engine_design, macros, TARGETS["sqm_engine"]["scan_chains"], {}, engine_outcome)
        for fault in engine_outcome.faults:
            outcome.fault("engine: " + fault)
        trace_chains(design, macros, TARGETS["sqm_chip"]["scan_chains"], engine_lengths, outcome)

    if outcome.faults:
        print("FLOORPLAN FAIL %s: %d faults" % (args.level, len(outcome.faults)))
        for fault in outcome.faults:
            print("  " + fault)
        sys.exit(1)
    print("FLOORPLAN PASS %s" % args.level)


if __name__ == "__main__":
    main()
