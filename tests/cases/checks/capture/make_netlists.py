#!/usr/bin/env python3
import sys
from pathlib import Path

# A chip of the real one's ports with four chains of six flops: two top
# flops, the scan link and three flops of an engine. One memory feeds a top
# flop, so captures hold X. Each case changes one thing.
CASES = {
    "chip": {},
    "chip_floating": {"floating": True},
    "chip_held": {"held": True},
    "chip_unreset": {"unreset": True},
}
CHAIN_CASES = {
    "chip_chains.txt": ("chip", {}),
    "chip_swapped_chains.txt": ("chip", {"swap": True}),
    "engine_chains.txt": ("engine", {}),
    "engine_swapped_chains.txt": ("engine", {"swap": True}),
}


def top_flop(k, j):
    return "u_top.t%d%d$_DFF_PN0_" % (k, j)


def flop(name, clock, data, scan, q, reset="rst_n"):
    return (" sg13g2_sdfrbpq_1 %s (.Q(%s),\n    .CLK(%s),\n    .RESET_B(%s),\n    .SCD(%s),\n    .D(%s),\n"
            "    .SCE(scan_en));" % (name, q, clock, reset, scan, data))


def escaped(name):
    return "\\" + name + " "


# The held chip gates its memory's enables with test_mode, as release 1.4
# does. In the unreset chip one flop's reset pin is tied off.
def chip(floating=False, held=False, unreset=False):
    lines = ["// Written by make_netlists.py: a small chip with the ports of sqm_chip.",
             "module sqm_chip (alarm, clk_core, epoch, l1_clk, l2_clk, rst_n, scan_en, spi_cs_n, spi_miso, spi_mosi,",
             "    spi_sclk, test_mode, l1_data, l2_data, scan_in, scan_out);",
             " output alarm;", " input clk_core;", " input epoch;", " input l1_clk;", " input l2_clk;", " input rst_n;",
             " input scan_en;", " input spi_cs_n;", " output spi_miso;", " input spi_mosi;", " input spi_sclk;",
             " input test_mode;", " input [3:0] l1_data;", " input [3:0] l2_data;", " input [3:0] scan_in;",
             " output [3:0] scan_out;", "",
             " wire clk;", " wire band_clk;", " wire gated_clk;", " wire alarm_core;", " wire so0_core;",
             " wire engine_data;", " wire spare_00_tie;", " wire floating;", " wire [63:0] dout;", " wire [3:0] link;",
             " wire test_mode_n;", " wire memory_enable;", " wire write_enable;", " wire read_enable;",
             " wire no_reset;"]
    for k in range(4):
        lines += [" wire q_t%d0;" % k, " wire q_t%d1;" % k, " wire d_t%d0;" % k, " wire d_t%d1;" % k]
    lines.append("")

    # PADS AND CLOCKS
    lines += [" sg13g2_IOPadIn \\u_pad_clk_core.u_cell  (.p2c(clk),\n    .pad(clk_core));",
              " bondpad_70x70 IO_BOND_u_pad_clk_core (.pad(clk_core));",
              " sg13g2_IOPadOut16mA \\u_pad_alarm.u_cell  (.c2p(alarm_core),\n    .pad(alarm));",
              " sg13g2_IOPadOut4mA \\u_pad_scan_out0.u_cell  (.c2p(so0_core),\n    .pad(scan_out[0]));",
              " sg13g2_IOPadVdd u_pad_vdd ();",
              " sg13g2_mux2_2 \\u_clock_mux.u_cell  (.A0(l1_clk),\n    .A1(clk),\n    .S(test_mode),\n    .X(band_clk));",
              " sg13g2_slgcp_1 \\u_gate.u_cell  (.CLK(clk),\n    .GATE(q_t21),\n    .SCE(scan_en),\n    .GCLK(gated_clk));"]

    # FLOPS
    for k in range(4):
        clock0 = "band_clk" if k == 3 else "clk"
        clock1 = "gated_clk" if k == 3 else "clk"
        lines.append(flop(escaped(top_flop(k, 0)), clock0, "d_t%d0" % k, "scan_in[%d]" % k, "q_t%d0" % k,
                          "no_reset" if (k == 0 and unreset) else "rst_n"))
        lines.append(flop(escaped(top_flop(k, 1)), clock1, "d_t%d1" % k, "q_t%d0" % k, "q_t%d1" % k))
        lines.append(flop(escaped("u_scan_link.link_q[%d]$_DFF_PN0_" % k), "clk", "scan_in[%d]" % k,
                          "q_t%d1" % k, "link[%d]" % k))

    # LOGIC
    for k in range(4):
        lines.append(" sg13g2_nand2_1 _1%d0_ (.Y(d_t%d0),\n    .A(q_t%d1),\n    .B(l1_data[%d]));" % (k, k, k, k))
        other = "dout[0]" if k == 0 else "floating" if (k == 1 and floating) else "l2_data[%d]" % k
        lines.append(" sg13g2_xor2_1 _1%d1_ (.X(d_t%d1),\n    .A(q_t%d0),\n    .B(%s));" % (k, k, k, other))
    lines += [" sg13g2_and2_1 _200_ (.X(alarm_core),\n    .A(q_t31),\n    .B(epoch));",
              " sg13g2_buf_1 _201_ (.X(spi_miso),\n    .A(engine_data));"]

    # MEMORY
    enables = ("q_t10", "q_t20", "q_t30")
    if held:
        enables = ("memory_enable", "write_enable", "read_enable")
        lines.append(" sg13g2_inv_1 \\u_state.u_hold_n  (.Y(test_mode_n),\n    .A(test_mode));")
        for net, source in zip(enables, ("q_t10", "q_t20", "q_t30")):
            lines.append(" sg13g2_and2_1 \\u_state.u_hold_%s  (.X(%s),\n    .A(%s),\n    .B(test_mode_n));"
                         % (net, net, source))
    if unreset:
        lines.append(" sg13g2_tiehi \\u_top.u_no_reset  (.L_HI(no_reset));")
    lines.append(" RM_IHPSG13_1P_64x64_c2_bm_bist \\u_state.u_macro  (.A_CLK(clk),\n    .A_MEN(%s),\n"
                 "    .A_WEN(%s),\n    .A_REN(%s),\n    .A_ADDR({q_t00, q_t01, q_t11, q_t21, q_t31, spi_cs_n}),\n"
                 "    .A_DIN(64'h0123456789abcdef),\n    .A_DLY(1'b1),\n    .A_DOUT(dout),\n"
                 "    .A_BM(64'hffffffffffffffff),\n    .A_BIST_CLK(1'b0),\n    .A_BIST_EN(1'b0),\n"
                 "    .A_BIST_MEN(1'b0),\n    .A_BIST_WEN(1'b0),\n    .A_BIST_REN(1'b0),\n"
                 "    .A_BIST_ADDR(6'h00),\n    .A_BIST_DIN(64'h0000000000000000),\n"
                 "    .A_BIST_BM(64'h0000000000000000));" % enables)

    # ENGINES
    for e in range(2):
        outs = "{scan_out[%d], %s}" % (2 * e + 1, "so0_core" if e == 0 else "scan_out[2]")
        lines.append(" sqm_engine u_engine%d (.clk_core(clk),\n    .rst_n(rst_n),\n    .scan_en(scan_en),\n"
                     "    .scan_in({link[%d], link[%d]}),\n    .scan_out(%s),\n    .data_in(l2_data[%d]),\n"
                     "    .data_out(%s));" % (e, 2 * e + 1, 2 * e, outs, e, "engine_data" if e == 0 else ""))

    # SPARES AND FILL
    lines += [" sg13g2_tielo spare_00_tielo (.L_LO(spare_00_tie));",
              " sg13g2_inv_1 spare_00_inv_1 (.A(spare_00_tie));",
              " sg13g2_nand2_1 spare_00_nand2_1 (.A(spare_00_tie),\n    .B(spare_00_tie));",
              " sg13g2_fill_2 FILLER_0_0 ();",
              "endmodule"]
    return "\n".join(lines) + "\n"


def engine():
    lines = ["// Written by make_netlists.py: a small engine with two chains of three flops.",
             "module sqm_engine (clk_core, rst_n, scan_en, data_in, data_out, scan_in, scan_out);",
             " input clk_core;", " input rst_n;", " input scan_en;", " input data_in;", " output data_out;",
             " input [1:0] scan_in;", " output [1:0] scan_out;", " wire spare_00_tie;"]
    for c in range(2):
        lines += [" wire q_e%d%d;" % (c, j) for j in range(3)] + [" wire d_e%d%d;" % (c, j) for j in range(3)]
    for c in range(2):
        scan = ["scan_in[%d]" % c, "q_e%d0" % c, "q_e%d1" % c]
        for j in range(3):
            q = "scan_out[%d]" % c if j == 2 else "q_e%d%d" % (c, j)
            lines.append(flop(escaped("u_lanes.e%d%d_q$_DFF_PN0_" % (c, j)), "clk_core", "d_e%d%d" % (c, j),
                              scan[j], q))
        lines += [" sg13g2_nor2_1 _3%d0_ (.Y(d_e%d0),\n    .A(scan_out[%d]),\n    .B(data_in));" % (c, c, c),
                  " sg13g2_inv_1 _3%d1_ (.Y(d_e%d1),\n    .A(q_e%d0));" % (c, c, c),
                  " sg13g2_and2_1 _3%d2_ (.X(d_e%d2),\n    .A(q_e%d1),\n    .B(q_e%d0));" % (c, c, c, c)]
    lines += [" sg13g2_or2_1 _400_ (.X(data_out),\n    .A(q_e00),\n    .B(q_e10));",
              " sg13g2_tielo spare_00_tielo (.L_LO(spare_00_tie));",
              " sg13g2_inv_1 spare_00_inv_1 (.A(spare_00_tie));",
              " sg13g2_fill_1 FILLER_0_0 ();",
              "endmodule"]
    return "\n".join(lines) + "\n"


def chains(level, swap=False):
    lines = ["# Scan chains of %s, written by make_netlists.py in the form of the hand-off lists." % level, ""]
    count = 4 if level == "chip" else 2
    for k in range(count):
        if level == "chip":
            engine_name = "u_engine%d" % (k // 2)
            flops = [top_flop(k, 0), top_flop(k, 1), "u_scan_link.link_q[%d]$_DFF_PN0_" % k]
            flops += ["%s/u_lanes.e%d%d_q$_DFF_PN0_" % (engine_name, k % 2, j) for j in range(3)]
        else:
            flops = ["u_lanes.e%d%d_q$_DFF_PN0_" % (k, j) for j in range(3)]
        if swap and k == 1:
            flops[0], flops[1] = flops[1], flops[0]
        lines += ["CHAIN %d" % k, "SCAN_IN scan_in[%d]" % k, "LENGTH %d" % len(flops)]
        lines += ["%d + %s" % (i + 1, name) for i, name in enumerate(flops)]
        lines += ["SCAN_OUT scan_out[%d] +" % k, "END", ""]
    return "\n".join(lines)


def spares(level, drop=False):
    cells = [("sg13g2_inv_1", "spare_00_inv_1"), ("sg13g2_tielo", "spare_00_tielo")]
    if level == "chip":
        cells.append(("sg13g2_nand2_1", "spare_00_nand2_1"))
    if drop:
        cells = cells[:-1]
    lines = ["# Spare cells of %s, written by make_netlists.py." % level, "group,cell,instance,x_um,y_um,orient"]
    lines += ["00,%s,%s,10.00,10.00,N" % cell for cell in cells]
    return "\n".join(lines) + "\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, options in CASES.items():
        (out / (name + ".v")).write_text(chip(**options))
    (out / "engine.v").write_text(engine())
    for name, (level, options) in CHAIN_CASES.items():
        (out / name).write_text(chains(level, **options))
    (out / "chip_spares.csv").write_text(spares("chip"))
    (out / "chip_short_spares.csv").write_text(spares("chip", drop=True))
    (out / "engine_spares.csv").write_text(spares("engine"))


if __name__ == "__main__":
    main()
