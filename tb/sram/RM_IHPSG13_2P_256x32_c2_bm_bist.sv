// 256x32 two-port SRAM: the kit's behavioural core, with the project's fault injection at its pins.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] a_din_mask;
  wire [31:0] a_din_value;
  wire [31:0] a_dout_mask;
  wire [31:0] a_dout_value;
  wire [31:0] a_core_dout;
  wire [31:0] b_din_mask;
  wire [31:0] b_din_value;
  wire [31:0] b_dout_mask;
  wire [31:0] b_dout_value;
  wire [31:0] b_core_dout;

  // CORE
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN & ~a_din_mask | a_din_value & a_din_mask),
    .A_DLY       (A_DLY),
    .A_DOUT      (a_core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN & ~b_din_mask | b_din_value & b_din_mask),
    .B_DLY       (B_DLY),
    .B_DOUT      (b_core_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  assign A_DOUT = a_core_dout & ~a_dout_mask | a_dout_value & a_dout_mask;
  assign B_DOUT = b_core_dout & ~b_dout_mask | b_dout_value & b_dout_mask;

  // FAULTS
  // The faults follow the core's own BIST select. A data pin fault holds the
  // functional pin only.
  sqm_sram_fault #(
    .MACRO        ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
    .ADDRESS_BITS (8),
    .DATA_BITS    (32)
  ) u_fault (
    .a_clk        (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men        (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen        (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren        (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_address    (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din        (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm         (A_BIST_EN ? A_BIST_BM : A_BM),
    .b_clk        (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .b_men        (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_wen        (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .b_ren        (B_BIST_EN ? B_BIST_REN : B_REN),
    .b_address    (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din        (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_bm         (B_BIST_EN ? B_BIST_BM : B_BM),
    .a_din_mask   (a_din_mask),
    .a_din_value  (a_din_value),
    .a_dout_mask  (a_dout_mask),
    .a_dout_value (a_dout_value),
    .b_din_mask   (b_din_mask),
    .b_din_value  (b_din_value),
    .b_dout_mask  (b_dout_mask),
    .b_dout_value (b_dout_value)
  );

endmodule
