// One lag lane: complex multiply-accumulate and its drain shadow register.
module sqm_engine_lane
  import sqm_pkg::*;
(
  input  logic                     accumulate_clk,   // gated, enabled to accumulate or transfer
  input  logic                     shadow_clk,       // gated, enabled to transfer or shift
  input  logic                     rst_n,
  input  logic                     transfer,
  input  logic signed [2:0]        l1_i,
  input  logic signed [2:0]        l1_q,
  input  logic signed [2:0]        l2_i,
  input  logic signed [2:0]        l2_q,
  input  logic [2*LANE_BITS-1:0]   shadow_in,
  output logic [2*LANE_BITS-1:0]   shadow_out
);

  logic signed [4:0]           product_ii;
  logic signed [4:0]           product_qq;
  logic signed [4:0]           product_qi;
  logic signed [4:0]           product_iq;
  logic signed [LANE_BITS-1:0] sum_i;
  logic signed [LANE_BITS-1:0] sum_q;

  // COMPLEX PRODUCT
  assign product_ii = l1_i * l2_i;
  assign product_qq = l1_q * l2_q;
  assign product_qi = l1_q * l2_i;
  assign product_iq = l1_i * l2_q;

  // ACCUMULATORS
  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (transfer) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_i + LANE_BITS'(product_ii) + LANE_BITS'(product_qq);
      sum_q <= sum_q + LANE_BITS'(product_qi) - LANE_BITS'(product_iq);
    end
  end

  // SHADOW
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_out <= '0;
    end else if (transfer) begin
      shadow_out <= {sum_q, sum_i};
    end else begin
      shadow_out <= shadow_in;
    end
  end

endmodule
