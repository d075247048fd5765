// Single-port 256x64 SRAM behind the project's port names.
module sqm_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,   // holds the macro idle
  input  logic        scan_en,
  input  logic        enable,      // one access this cycle
  input  logic        write,       // with enable: write, else read
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,  // 1: bit written
  output logic [63:0] read_data    // valid the cycle after a read
);

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // OBSERVE REGISTERS
  // The scan chains see the macro's inputs through these. Each register
  // takes the parity of every eighth data and mask bit, one address bit and
  // the enable or the write. Their clock runs in test mode only, and nothing
  // reads them, so they are kept by attribute.
  logic       observe_clk;
  logic [7:0] parity;
  (* keep *) logic [7:0] observe;

  sqm_clock_gate u_observe_gate (
    .clk       (clk),
    .enable    (test_mode),
    .scan_en   (scan_en),
    .gated_clk (observe_clk)
  );

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      parity[g] = 1'b0;
      for (int i = g; i < 64; i += 8) begin
        parity[g] = parity[g] ^ write_data[i] ^ write_mask[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      parity[i] = parity[i] ^ address[i];
    end
    parity[6] = parity[6] ^ enable;
    parity[7] = parity[7] ^ write;
  end

  always_ff @(posedge observe_clk or negedge rst_n) begin
    if (!rst_n) begin
      observe <= '0;
    end else begin
      observe <= parity;
    end
  end

endmodule
