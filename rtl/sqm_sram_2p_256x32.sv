// Two-port 256x32 sample ring: port A writes on the band clock, port B reads and self-tests on the core clock.
module sqm_sram_2p_256x32 (
  input  logic        test_mode,
  input  logic        scan_en,

  // PORT A
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // PORT B
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,       // one access this cycle
  input  logic        read_port_write,   // with read_enable: self-test write
  input  logic [7:0]  read_address,
  input  logic [31:0] read_port_data,
  input  logic [31:0] read_port_mask,    // 1: bit written
  output logic [31:0] read_data,         // valid the cycle after a read

  // OBSERVE REGISTERS
  output logic [15:0] observe            // for the scan chains only
);

  logic        write_active;
  logic        read_active;
  logic        read_write_active;
  logic [31:0] port_a_unused;
  logic [7:0]  write_group;
  logic [7:0]  read_group;
  logic        write_observe_clock;
  logic        read_observe_clock;
  (* keep *) logic [7:0] write_observe_q;
  (* keep *) logic [7:0] read_observe_q;

  // ENABLES
  // Test mode holds both ports idle, so that a self-test's contents and the
  // last read data stay through shift and capture.
  assign write_active = write_enable & ~test_mode;
  assign read_active = read_enable & ~test_mode;
  assign read_write_active = read_active & read_port_write;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_active),
    .A_WEN       (write_active),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (read_clk),
    .B_MEN       (read_active),
    .B_WEN       (read_write_active),
    .B_REN       (read_active & ~read_port_write),
    .B_ADDR      (read_address),
    .B_DIN       (read_port_data),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (read_port_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  // OBSERVE GROUPS
  // Bit i of every input bus goes to group i % 8, and the enables to groups 0 and 1.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      write_group[group] = write_address[group];
      read_group[group] = read_address[group];
      for (int i = group; i < 32; i += 8) begin
        write_group[group] ^= write_data[i];
        read_group[group] ^= read_port_data[i] ^ read_port_mask[i];
      end
    end
    write_group[0] ^= write_enable;
    read_group[0] ^= read_enable;
    read_group[1] ^= read_port_write;
  end

  // OBSERVE REGISTERS
  // They take the memory's inputs in scan capture only. Their gates are open
  // during reset, as a reset that powers up low acts in simulation only at a
  // clock edge.
  sqm_clock_gate u_clock_gate_write_observe (
    .clk       (write_clk),
    .enable    (test_mode | ~write_rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_observe_clock)
  );

  always_ff @(posedge write_observe_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_observe_q <= '0;
    end else begin
      write_observe_q <= write_group;
    end
  end

  sqm_clock_gate u_clock_gate_read_observe (
    .clk       (read_clk),
    .enable    (test_mode | ~read_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_observe_clock)
  );

  always_ff @(posedge read_observe_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_observe_q <= '0;
    end else begin
      read_observe_q <= read_group;
    end
  end

  assign observe = {read_observe_q, write_observe_q};

endmodule
