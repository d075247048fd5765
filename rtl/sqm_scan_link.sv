// Scan link registers: one for each scan chain, the last register of the
// top's segment of that chain, whose output is the chain input of an engine.
//
// In operation each register samples its chain's scan input pin, and only
// the engines' scan flops read its output, in shift. The layout flow's
// stitching makes it the last flop of its chain's top segment, so the
// engines' chain inputs have the same driver in the RTL and in the netlist.
module sqm_scan_link #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] link_out
);

  logic [CHAINS-1:0] link_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_q <= '0;
    end else begin
      link_q <= scan_in;
    end
  end

  assign link_out = link_q;

endmodule
