// Sample buffer read port shared by the two engines on alternate core cycles.
module sqm_read_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // ENGINES
  output logic [1:0]  read_turn,
  input  logic [1:0]  l1_read_enable,
  input  logic [7:0]  l1_read_address [2],
  input  logic [1:0]  l2_read_enable,
  input  logic [7:0]  l2_read_address [2],
  output logic [31:0] l1_read_data,
  output logic [31:0] l2_read_data,

  // SELF-TEST
  input  logic        test_active,
  input  logic        test_l1_enable,
  input  logic        test_l2_enable,
  input  logic [7:0]  test_address,

  // BUFFER B PORTS
  output logic        l1_buffer_enable,
  output logic [7:0]  l1_buffer_address,
  input  logic [31:0] l1_buffer_data,
  output logic        l2_buffer_enable,
  output logic [7:0]  l2_buffer_address,
  input  logic [31:0] l2_buffer_data
);

  logic        turn_q;             // 0: engine 0, 1: engine 1
  logic [31:0] l1_read_data_q;
  logic [31:0] l2_read_data_q;

  // TURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else begin
      turn_q <= ~turn_q;
    end
  end

  assign read_turn = {turn_q, ~turn_q};

  // ADDRESS SELECT
  // The buffers' self-test takes both ports over while it runs. The engines
  // are idle then, as the scheduler is held.
  assign l1_buffer_enable = test_active ? test_l1_enable : l1_read_enable[turn_q];
  assign l1_buffer_address = test_active ? test_address : l1_read_address[turn_q];
  assign l2_buffer_enable = test_active ? test_l2_enable : l2_read_enable[turn_q];
  assign l2_buffer_address = test_active ? test_address : l2_read_address[turn_q];

  // READ REGISTERS
  // The macro's access takes most of the period, so its output goes straight
  // into these registers, which sit at the buffer's pin edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_read_data_q <= '0;
      l2_read_data_q <= '0;
    end else begin
      l1_read_data_q <= l1_buffer_data;
      l2_read_data_q <= l2_buffer_data;
    end
  end

  assign l1_read_data = l1_read_data_q;
  assign l2_read_data = l2_read_data_q;

endmodule
