#!/usr/bin/env python3
import sys
import tkinter
from pathlib import Path

HERE = Path(__file__).resolve().parent

# SIZES
# A chip and an engine laid out as the plan describes, with few flops and
# one bulk cell to fill them, and each bad case changes one thing.
DIE = 2400.0
CORE_MARGIN = 370.0
CORE = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + 3458 * 0.48, CORE_MARGIN + 439 * 3.78)   # whole sites and rows
ENGINE_WIDTH, ENGINE_HEIGHT = 1000.0, 780.0
PAD_WIDTH, PAD_DEPTH = 80.0, 180.0
BUFFER = (702.83, 136.97)
ACCUM = (784.48, 118.78)
STATE = (784.48, 64.36)
BULK, BULK_AREA = "sg13g2_buf_16", 12.0 * 3.78
FLOP = "sg13g2_sdfrbpq_1"
ENGINE_DENSITY = 0.45
TOP_FLOPS = 4
ENGINE_FLOPS = 3

WEST = ["west_iovss", "l2_data3", "l2_data2", "l2_clk", "l2_data1", "l2_data0", "west_vss", "west_vdd",
        "l1_data0", "l1_data1", "l1_clk", "l1_data2", "l1_data3", "west_iovdd"]
SOUTH = ["south_iovdd", "south_vdd0", "south_vss0", "south_iovss", "epoch", "rst_n", "clk_core", "south_vdd1",
         "south_vss1", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "alarm"]
EAST = ["east_iovss", "scan_in0", "scan_out0", "scan_in1", "scan_out1", "east_vdd", "east_vss", "test_mode",
        "scan_en", "scan_in2", "scan_out2", "scan_in3", "scan_out3", "east_iovdd"]
NORTH = ["north_vdd0", "north_vss0", "north_iovdd", "north_vdd1", "north_vss1", "north_vdd2", "north_vss2",
         "north_iovss", "north_vdd3", "north_vss3", None, None, None, None]


def setting(path, name):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % path)
    return float(tcl.getvar(name))


def um(value):
    return int(round(value * 1000))


class Def:
    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.nets = []

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append("- %s %s + %s ( %d %d ) %s ;" % (name, master, status, um(x), um(y), orient))

    def pin(self, name, direction, x, y):
        self.pins.append("- %s + NET %s + DIRECTION %s + USE SIGNAL\n  + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) "
                         "+ PLACED ( %d %d ) N ;" % (name, name, direction, um(x), um(y)))

    def net(self, name, connections, routing=""):
        self.nets.append("- %s %s%s ;" % (name, " ".join("( %s %s )" % c for c in connections), routing))

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % self.name,
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( %d %d ) ( %d %d ) ;" % tuple(um(v) for v in self.die)]
        lines += self.rows
        for title, items in (("COMPONENTS", self.components), ("PINS", self.pins), ("BLOCKAGES", self.blockages),
                             ("NETS", self.nets)):
            lines.append("%s %d ;" % (title, len(items)))
            lines += ["    " + item for item in items]
            lines.append("END %s" % title)
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def rows(core):
    sites_x = int(round((core[2] - core[0]) / 0.48))
    sites_y = int(round((core[3] - core[1]) / 3.78))
    return ["ROW ROW_0 CoreSite %d %d N DO %d BY %d STEP 480 3780 ;" % (um(core[0]), um(core[1]), sites_x, sites_y)]


# ENGINE
def engine(case, halo_pin, halo_back):
    design = Def("sqm_engine", (0, 0, ENGINE_WIDTH, ENGINE_HEIGHT))
    design.rows = rows((0, 0, 2083 * 0.48, 205 * 3.78))
    snapshot_orient = "FS" if case == "engine_sram_turned" else "N"
    design.component("u_accum.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 0, 0, "FS", "FIXED")
    design.component("u_snapshot.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 0, ACCUM[1] + 80, snapshot_orient, "FIXED")
    design.component("u_state.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 0, 2 * ACCUM[1] + 90, "FS", "FIXED")

    srams = 2 * (ACCUM[0] + 2 * halo_back) * (ACCUM[1] + halo_pin + halo_back) \
        + (STATE[0] + 2 * halo_back) * (STATE[1] + halo_pin + halo_back)
    density = 0.80 if case == "engine_dense" else ENGINE_DENSITY
    bulk = int(density * (ENGINE_WIDTH * ENGINE_HEIGHT - srams) / BULK_AREA)
    for index in range(bulk):
        design.component("u_lanes.bulk_%d" % index, BULK, 800 + (index % 15) * 12.0, 5 + (index // 15) * 3.78 % 700)

    for chain in range(2):
        design.pin("scan_in[%d]" % chain, "INPUT", ENGINE_WIDTH, ENGINE_HEIGHT - 100 - 10 * chain)
        design.pin("scan_out[%d]" % chain, "OUTPUT", ENGINE_WIDTH, ENGINE_HEIGHT - 150 - 10 * chain)
        previous = ("PIN", "scan_in[%d]" % chain)
        for flop in range(ENGINE_FLOPS):
            name = "u_lanes.chain%d_%d" % (chain, flop)
            design.component(name, FLOP, 850 + 20 * flop, 600 + 10 * chain)
            design.net(previous[1] if flop == 0 else "engine_scan_%d_%d" % (chain, flop), [previous, (name, "SCD")])
            previous = (name, "Q")
        design.net("scan_out[%d]" % chain, [previous, ("PIN", "scan_out[%d]" % chain)])
    design.pin("scan_en", "INPUT", ENGINE_WIDTH, ENGINE_HEIGHT - 200)
    host_y = ENGINE_HEIGHT - 50
    host_x = ENGINE_WIDTH if case != "engine_pins" else 700.0
    design.pin("host_request", "INPUT", host_x, host_y)
    design.pin("host_ack", "OUTPUT", host_x, host_y - 10)
    design.pin("test_mode", "INPUT", ENGINE_WIDTH, ENGINE_HEIGHT - 250)
    design.pin("bist_run", "INPUT", ENGINE_WIDTH, ENGINE_HEIGHT - 260)
    design.pin("bist_done", "OUTPUT", ENGINE_WIDTH, ENGINE_HEIGHT - 270)
    design.pin("clk_core", "INPUT", ENGINE_WIDTH / 2, ENGINE_HEIGHT)
    for index, name in enumerate(["rst_n", "read_turn", "l1_read_enable", "slot_start", "sched_ready"]):
        design.pin(name, "INPUT", 40 + 10 * index, ENGINE_HEIGHT)
    design.pin("l1_read_data[0]", "INPUT", 0, ENGINE_HEIGHT - 20)
    return design, bulk * BULK_AREA + 2 * ENGINE_FLOPS * 16.8 * 3.78, srams


def engine_lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO sqm_engine", "  CLASS BLOCK ;",
             "  SIZE %.2f BY %.2f ;" % (ENGINE_WIDTH, ENGINE_HEIGHT)]
    for index, (name, direction) in enumerate([("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"),
                                               ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]):
        y = ENGINE_HEIGHT - 100 - 20 * index
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % direction, "    USE SIGNAL ;", "    PORT",
                  "      LAYER Metal4 ;", "        RECT %.2f %.2f %.2f %.2f ;" % (ENGINE_WIDTH - 0.7, y, ENGINE_WIDTH, y + 0.2),
                  "    END", "  END %s" % name]
    lines += ["END sqm_engine", "END LIBRARY"]
    return "\n".join(lines) + "\n"


# CHIP
def pad_master(name):
    if name.endswith("iovdd"):
        return "sg13g2_IOPadIOVdd"
    if name.endswith("iovss"):
        return "sg13g2_IOPadIOVss"
    if "_vdd" in name:
        return "sg13g2_IOPadVdd"
    if "_vss" in name:
        return "sg13g2_IOPadVss"
    if name in ("spi_miso", "alarm") or name.startswith("scan_out"):
        return "sg13g2_IOPadOut4mA"
    return "sg13g2_IOPadIn"


def pad_instance(name):
    if pad_master(name) == "sg13g2_IOPadOut4mA":
        return "u_pad_%s.g_drive_4ma.u_cell" % name
    if pad_master(name) == "sg13g2_IOPadIn":
        return "u_pad_%s.u_cell" % name
    return "u_pad_%s" % name


def chip(case, engine_cells, engine_srams, buffer_halo, keepout_side, edge):
    design = Def("sqm_chip", (0, 0, DIE, DIE))
    design.rows = rows(CORE)
    x0, y0, x1, y1 = CORE
    keepout = (x1 - keepout_side, y1 - keepout_side, x1, y1)

    # Pads, at the middle of each of the 14 lead sites of a side.
    pitch = (DIE - 2 * (edge + PAD_DEPTH)) / 14
    sides = {"west": list(WEST), "south": list(SOUTH), "east": list(EAST), "north": list(NORTH)}
    if case == "chip_pad_side":
        sides["south"][sides["south"].index("alarm")] = "south_spare"
        sides["east"][sides["east"].index("test_mode")] = "alarm"
        sides["south"][sides["south"].index("south_spare")] = "test_mode"
    if case == "chip_lead_site":
        sides["north"][12] = sides["north"][9]
        sides["north"][9] = None
    for side, names in sides.items():
        for site, name in enumerate(names):
            if name is None:
                continue
            along = edge + PAD_DEPTH + (site + 0.5) * pitch - PAD_WIDTH / 2
            x, y, orient = {"west": (edge, along, "E"), "east": (DIE - edge - PAD_DEPTH, along, "W"),
                            "south": (along, edge, "N"), "north": (along, DIE - edge - PAD_DEPTH, "S")}[side]
            design.component(pad_instance(name), pad_master(name), x, y, orient, "FIXED")

    # Buffers in the west column, pins east, and the engines beside them.
    middle = (y0 + y1) / 2
    l1_orient = "N" if case == "chip_buffer_turned" else "W"
    design.component("u_l1_buffer.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", x0, middle + 20, l1_orient, "FIXED")
    design.component("u_l2_buffer.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", x0, middle - 20 - BUFFER[0], "W", "FIXED")
    engine_x = x0 + BUFFER[1] + 60
    design.component("u_engine0", "sqm_engine", engine_x, y0, "N", "FIXED")
    design.component("u_engine1", "sqm_engine", engine_x, y1 - ENGINE_HEIGHT, "FS", "FIXED")

    # Keep-out blockages.
    design.blockages.append("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(um(v) for v in keepout))
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        if case == "chip_keepout_unblocked" and layer == "Metal3":
            continue
        design.blockages.append("- LAYER %s RECT ( %d %d ) ( %d %d ) ;" % ((layer,) + tuple(um(v) for v in keepout)))

    # Scan chains: input pad, top flops, engine chain, output pad.
    for chain in range(4):
        flops = TOP_FLOPS * 3 if (case == "chip_scan_unbalanced" and chain == 0) else TOP_FLOPS
        engine_name = "u_engine%d" % (chain // 2)
        pad_in = pad_instance("scan_in%d" % chain)
        pad_out = pad_instance("scan_out%d" % chain)
        design.pin("scan_in[%d]" % chain, "INPUT", DIE, 400 + 40 * chain)
        design.pin("scan_out[%d]" % chain, "OUTPUT", DIE, 600 + 40 * chain)
        design.net("scan_in[%d]" % chain, [("PIN", "scan_in[%d]" % chain), (pad_in, "pad")])
        previous = (pad_in, "p2c")
        for flop in range(flops):
            name = "u_regs.chain%d_%d" % (chain, flop)
            if case == "chip_scan_sync_last" and chain == 1 and flop == flops - 1:
                name = "u_front.u_sync_epoch.stage_q\\[0\\]$_DFF_PN0_"
            design.component(name, FLOP, x1 - 250 + 20 * flop, y0 + 100 + 10 * chain)
            design.net("top_scan_%d_%d" % (chain, flop), [previous, (name, "SCD")])
            previous = (name, "Q")
        design.net("top_scan_%d_into" % chain, [previous, (engine_name, "scan_in[%d]" % (chain % 2))])
        design.net("top_scan_%d_out" % chain, [(engine_name, "scan_out[%d]" % (chain % 2)), (pad_out, "c2p")])
        design.net("scan_out[%d]" % chain, [(pad_out, "pad"), ("PIN", "scan_out[%d]" % chain)])

    # Bulk cells in the top logic column, to the chip's 52%.
    buffers = 2 * (BUFFER[0] + 2 * buffer_halo) * (BUFFER[1] + 2 * buffer_halo)
    free = (x1 - x0) * (y1 - y0) - buffers - keepout_side ** 2 - 2 * engine_srams
    utilization = 0.40 if case == "chip_sparse" else 0.52
    top_cells = utilization * free - 2 * engine_cells - 4 * TOP_FLOPS * 16.8 * 3.78
    per_row = 20
    for index in range(int(top_cells / BULK_AREA)):
        row, column = divmod(index, per_row)
        design.component("u_regs.bulk_%d" % index, BULK, x1 - 260 + 12.0 * column, y0 + 150 + (row * 3.78) % 1100)
    if case == "chip_keepout_cell":
        design.component("u_regs.astray", BULK, keepout[0] + 100, keepout[1] + 100)
    # One routed net outside the keep-out makes every case a routed layout.
    route = " + ROUTED Metal2 ( %d %d ) ( * %d )" % (um(x1 - 250), um(y0 + 100), um(y0 + 110))
    design.net("routed_spare", [("u_regs.bulk_2", "A"), ("u_regs.bulk_3", "X")], route)
    if case == "chip_keepout_wire":
        route = " + ROUTED Metal2 ( %d %d ) ( * %d )" % (um(keepout[0] + 150), um(keepout[1] - 50), um(keepout[1] + 150))
        design.net("through_keepout", [("u_regs.bulk_0", "A"), ("u_regs.bulk_1", "X")], route)
    return design


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    chip_setup = HERE / "sqm_chip_setup.tcl"
    engine_setup = HERE / "sqm_engine_setup.tcl"
    halo_pin = setting(engine_setup, "halo_pin_edge")
    halo_back = setting(engine_setup, "halo_back_edge")
    (out / "sqm_engine.lef").write_text(engine_lef())

    for case in ("engine_good", "engine_sram_turned", "engine_pins", "engine_dense"):
        design, _, _ = engine(case, halo_pin, halo_back)
        (out / (case + ".def")).write_text(design.text())
    _, engine_cells, engine_srams = engine("engine_good", halo_pin, halo_back)
    for case in ("chip_good", "chip_keepout_cell", "chip_keepout_unblocked", "chip_keepout_wire", "chip_pad_side",
                 "chip_lead_site", "chip_buffer_turned", "chip_scan_sync_last", "chip_scan_unbalanced", "chip_sparse"):
        design = chip(case, engine_cells, engine_srams, setting(chip_setup, "buffer_halo"),
                      setting(chip_setup, "keepout_side"),
                      setting(chip_setup, "seal_space") + setting(chip_setup, "bond_space"))
        (out / (case + ".def")).write_text(design.text())


if __name__ == "__main__":
    main()
