// 256x64 single-port SRAM: the kit's behavioural core, with the project's fault injection at its pins.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] din_mask;
  wire [63:0] din_value;
  wire [63:0] dout_mask;
  wire [63:0] dout_value;
  wire [63:0] core_dout;
  wire [63:0] unused_mask;
  wire [63:0] unused_value;
  wire [63:0] unused_dout_mask;
  wire [63:0] unused_dout_value;

  // CORE
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN & ~din_mask | din_value & din_mask),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  assign A_DOUT = core_dout & ~dout_mask | dout_value & dout_mask;

  // FAULTS
  // The faults follow the core's own BIST select. A data pin fault holds the
  // functional pin only.
  sqm_sram_fault #(
    .MACRO        ("RM_IHPSG13_1P_256x64_c2_bm_bist"),
    .ADDRESS_BITS (8),
    .DATA_BITS    (64)
  ) u_fault (
    .a_clk        (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men        (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen        (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren        (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_address    (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din        (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm         (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_din_mask   (din_mask),
    .a_din_value  (din_value),
    .a_dout_mask  (dout_mask),
    .a_dout_value (dout_value),
    .b_clk        (1'b0),
    .b_men        (1'b0),
    .b_wen        (1'b0),
    .b_ren        (1'b0),
    .b_address    (8'd0),
    .b_din        (64'd0),
    .b_bm         (64'd0),
    .b_din_mask   (unused_mask),
    .b_din_value  (unused_value),
    .b_dout_mask  (unused_dout_mask),
    .b_dout_value (unused_dout_value)
  );

endmodule
