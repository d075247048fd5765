// Lag engine: carrier wipe-off, lag lanes and lag-sum drain for six satellites in turn.
module sqm_engine
  import sqm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,                 // core reset, released synchronously by the top

  // SCHEDULE
  output logic        sched_ready,
  input  logic        slot_start,
  input  logic [2:0]  slot_index,
  input  logic [1:0]  block_l1_word,         // block number modulo 4
  input  logic [10:0] block_l2_base,         // (512k + A - LAGS/2 + 1) modulo 2048
  input  logic        block_fresh,
  input  logic        block_swap,
  input  logic        block_fold,
  output logic        snapshot_done,

  // BUFFER READS
  input  logic        read_turn,
  output logic        l1_read_enable,
  output logic [7:0]  l1_read_address,
  output logic        l2_read_enable,
  output logic [7:0]  l2_read_address,
  input  logic [31:0] l1_read_data,
  input  logic [31:0] l2_read_data,

  // HOST PORT
  input  logic        host_request,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [63:0] host_write_data,
  output logic        host_ack,
  output logic [63:0] host_read_data,

  // SCAN
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

endmodule
