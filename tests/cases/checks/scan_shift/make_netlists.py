#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent

# ENGINE PORTS
INPUTS = ["clk_core", "rst_n", "slot_start", "block_fresh", "block_swap", "block_fold", "read_turn",
          "host_request", "host_write", "scan_en", "test_mode", "bist_run"]
INPUT_BUSES = [("slot_index", 3), ("block_l1_word", 2), ("block_l2_base", 11), ("l1_read_data", 32),
               ("l2_read_data", 32), ("host_address", 9), ("host_write_data", 64), ("scan_in", 2)]
OUTPUTS = ["sched_ready", "snapshot_done", "l1_read_enable", "l2_read_enable", "host_ack", "bist_done"]
OUTPUT_BUSES = [("l1_read_address", 8), ("l2_read_address", 8), ("host_read_data", 64), ("bist_fail", 3),
                ("bist_address", 24), ("bist_bit", 18), ("bist_pass", 12), ("scan_out", 2)]

# SCAN DATA OF EACH FLOP, AS STITCHED IN engine.def
STITCHED = {"f00": "scan_in[0]", "f01": "q00", "f02": "q01", "f10": "scan_in[1]", "f11": "q10", "f12": "q11"}
CASES = {
    "engine_good.v": ("as stitched", {}),
    "engine_lost.v": ("with the second flop of chain 1 fed a constant", {"f11": "1'b0"}),
    "engine_short.v": ("with the second flop of chain 1 bypassed", {"f12": "q10"}),
}


def netlist(title, changes):
    links = dict(STITCHED, **changes)
    names = INPUTS + [b for b, _ in INPUT_BUSES] + OUTPUTS + [b for b, _ in OUTPUT_BUSES]
    lines = ["// Written by make_netlists.py: two scan chains of three flops behind the engine's ports, %s." % title,
             "module sqm_engine (%s);" % ", ".join(names)]
    lines += ["  input %s;" % name for name in INPUTS]
    lines += ["  input [%d:0] %s;" % (width - 1, name) for name, width in INPUT_BUSES]
    lines += ["  output %s;" % name for name in OUTPUTS]
    lines += ["  output [%d:0] %s;" % (width - 1, name) for name, width in OUTPUT_BUSES]
    lines.append("  wire q00, q01, q02, q10, q11, q12;")
    for flop, data in links.items():
        lines.append("  sg13g2_sdfrbpq_1 %s (.CLK(clk_core), .RESET_B(rst_n), .D(1'b0), .SCE(scan_en), .SCD(%s), .Q(q%s));"
                     % (flop, data, flop[1:]))
    lines += ["  assign scan_out = {q12, q02};"]
    lines += ["  assign %s = 1'b0;" % name for name in OUTPUTS]
    lines += ["  assign %s = %d'd0;" % (name, width) for name, width in OUTPUT_BUSES[:-1]]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    for name, (title, changes) in CASES.items():
        (HERE / name).write_text(netlist(title, changes))


if __name__ == "__main__":
    main()
