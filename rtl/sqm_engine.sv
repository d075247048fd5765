// Lag engine: carrier wipe-off, lag lanes and lag-sum drain for six satellites in turn.
module sqm_engine
  import sqm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,                 // core reset, released by the synchronizer below
  input  logic        test_mode,

  // SELF-TEST
  input  logic        bist_run,
  output logic [2:0]  bist_done,             // memory m's test has ended, held until bist_run falls
  output logic [2:0]  bist_fail,             // memory 0 accumulator, 1 snapshot, 2 state
  output logic [23:0] bist_address,
  output logic [17:0] bist_bit,
  output logic [11:0] bist_pass,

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

  localparam int L2_SAMPLES = BLOCK_SAMPLES + LAGS - 1;

  logic                         rst_sync_n;

  logic                         state_cleared;
  logic                         state_ready;
  logic signed [9:0]            steered_delay;
  logic                         state_writeback_start;
  logic                         state_load_start;
  logic [2:0]                   state_write_slot;
  logic [2:0]                   state_read_slot;
  logic [9:0]                   step;
  logic                         l2_request_start;
  logic [7:0]                   l2_start_word;
  logic [2:0]                   l2_start_position;
  logic                         l2_select_start;
  logic                         l1_request_start;
  logic [7:0]                   l1_start_word;
  logic                         l1_select_start;
  logic                         drain_start;
  logic [2:0]                   drain_slot;
  logic                         drain_fresh;
  logic                         drain_swap;
  logic                         drain_fold;

  logic [2:0]                   l1_phase_top;
  logic [2:0]                   l2_phase_top;
  logic                         l1_advance;
  logic                         l2_advance;
  logic [5:0]                   l1_wiped;
  logic [5:0]                   l2_wiped;
  logic                         l1_wiped_valid;
  logic                         l2_wiped_valid;
  logic                         l1_word_start;
  logic                         l2_word_start;
  logic                         accumulate;
  logic                         transfer;
  logic                         shift;
  logic [2*LANE_BITS-1:0]       shadow_end;

  logic                         host_state_request;
  logic                         host_state_grant;
  logic                         host_snapshot_request;
  logic                         host_snapshot_grant;
  logic [63:0]                  state_read_data;

  logic                         accum_enable;
  logic                         accum_write;
  logic [7:0]                   accum_address;
  logic [63:0]                  accum_write_data;
  logic [63:0]                  accum_read_data;
  logic                         snapshot_enable;
  logic                         snapshot_write;
  logic [7:0]                   snapshot_address;
  logic [63:0]                  snapshot_write_data;
  logic [63:0]                  snapshot_read_data;
  logic                         state_enable;
  logic                         state_write;
  logic [5:0]                   state_address;
  logic [63:0]                  state_write_data;
  logic [63:0]                  state_memory_data;

  logic                         bist_active;
  logic                         bist_accum_enable;
  logic                         bist_snapshot_enable;
  logic                         bist_state_enable;
  logic                         bist_write;
  logic [7:0]                   bist_address_out;
  logic [63:0]                  bist_write_data;
  logic [63:0]                  accum_mask;
  logic [63:0]                  snapshot_mask;
  logic [63:0]                  state_mask;
  logic                         bist_accum_strobe;
  logic                         bist_snapshot_strobe;
  logic [63:0]                  accum_stored;
  logic [63:0]                  bist_host_read;
  logic                         bist_snapshot_selected;

  // RESET
  sqm_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // SEQUENCER
  sqm_engine_control u_control (
    .clk_core              (clk_core),
    .rst_n                 (rst_sync_n),
    .test_mode             (test_mode),
    .sched_ready           (sched_ready),
    .slot_start            (slot_start),
    .slot_index            (slot_index),
    .block_l1_word         (block_l1_word),
    .block_l2_base         (block_l2_base),
    .block_fresh           (block_fresh),
    .block_swap            (block_swap),
    .block_fold            (block_fold),
    .read_turn             (read_turn),
    .state_cleared         (state_cleared),
    .state_ready           (state_ready),
    .steered_delay         (steered_delay),
    .state_writeback_start (state_writeback_start),
    .state_load_start      (state_load_start),
    .state_write_slot      (state_write_slot),
    .state_read_slot       (state_read_slot),
    .step                  (step),
    .l2_request_start      (l2_request_start),
    .l2_start_word         (l2_start_word),
    .l2_start_position     (l2_start_position),
    .l2_select_start       (l2_select_start),
    .l1_request_start      (l1_request_start),
    .l1_start_word         (l1_start_word),
    .l1_select_start       (l1_select_start),
    .drain_start           (drain_start),
    .drain_slot            (drain_slot),
    .drain_fresh           (drain_fresh),
    .drain_swap            (drain_swap),
    .drain_fold            (drain_fold)
  );

  // SATELLITE STATE
  sqm_engine_state u_words (
    .clk_core          (clk_core),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .writeback_start   (state_writeback_start),
    .load_start        (state_load_start),
    .write_slot        (state_write_slot),
    .read_slot         (state_read_slot),
    .ready             (state_ready),
    .cleared           (state_cleared),
    .l1_advance        (l1_advance),
    .l2_advance        (l2_advance),
    .step              (step),
    .l1_phase_top      (l1_phase_top),
    .l2_phase_top      (l2_phase_top),
    .steered_delay     (steered_delay),
    .host_request      (host_state_request),
    .host_write        (host_write),
    .host_address      (host_address[5:0]),
    .host_write_data   (host_write_data),
    .host_grant        (host_state_grant),
    .read_data         (state_read_data),
    .memory_enable     (state_enable),
    .memory_write      (state_write),
    .memory_address    (state_address),
    .memory_write_data (state_write_data),
    .memory_read_data  (state_memory_data),
    .bist_select       (bist_active),
    .bist_enable       (bist_state_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address_out[5:0]),
    .bist_write_data   (bist_write_data)
  );

  // BANDS
  sqm_engine_band #(
    .SAMPLES (BLOCK_SAMPLES)
  ) u_l1 (
    .clk_core       (clk_core),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request_start  (l1_request_start),
    .start_word     (l1_start_word),
    .start_position (3'd0),
    .select_start   (l1_select_start),
    .read_turn      (read_turn),
    .read_enable    (l1_read_enable),
    .read_address   (l1_read_address),
    .read_data      (l1_read_data),
    .phase          (l1_phase_top),
    .advance        (l1_advance),
    .wiped          (l1_wiped),
    .wiped_valid    (l1_wiped_valid),
    .word_start     (l1_word_start)
  );

  sqm_engine_band #(
    .SAMPLES (L2_SAMPLES)
  ) u_l2 (
    .clk_core       (clk_core),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .request_start  (l2_request_start),
    .start_word     (l2_start_word),
    .start_position (l2_start_position),
    .select_start   (l2_select_start),
    .read_turn      (read_turn),
    .read_enable    (l2_read_enable),
    .read_address   (l2_read_address),
    .read_data      (l2_read_data),
    .phase          (l2_phase_top),
    .advance        (l2_advance),
    .wiped          (l2_wiped),
    .wiped_valid    (l2_wiped_valid),
    .word_start     (l2_word_start)
  );

  // LANES
  sqm_engine_lanes u_lanes (
    .clk_core       (clk_core),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .l1_wiped       (l1_wiped),
    .l1_wiped_valid (l1_wiped_valid),
    .l2_wiped       (l2_wiped),
    .l2_wiped_valid (l2_wiped_valid),
    .transfer       (transfer),
    .shift          (shift),
    .accumulate     (accumulate),
    .shadow_end     (shadow_end)
  );

  // DRAIN
  sqm_engine_drain u_drain (
    .clk_core             (clk_core),
    .rst_n                (rst_sync_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .start                (drain_start),
    .slot                 (drain_slot),
    .fresh                (drain_fresh),
    .swap                 (drain_swap),
    .fold                 (drain_fold),
    .snapshot_done        (snapshot_done),
    .shadow_end           (shadow_end),
    .transfer             (transfer),
    .shift                (shift),
    .accum_enable         (accum_enable),
    .accum_write          (accum_write),
    .accum_address        (accum_address),
    .accum_write_data     (accum_write_data),
    .accum_read_data      (accum_read_data),
    .host_request         (host_snapshot_request),
    .host_address         (host_address[7:0]),
    .host_grant           (host_snapshot_grant),
    .snapshot_enable      (snapshot_enable),
    .snapshot_write       (snapshot_write),
    .snapshot_address     (snapshot_address),
    .snapshot_write_data  (snapshot_write_data),
    .bist_select          (bist_active),
    .bist_accum_enable    (bist_accum_enable),
    .bist_snapshot_enable (bist_snapshot_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address_out),
    .bist_write_data      (bist_write_data),
    .bist_accum_strobe    (bist_accum_strobe),
    .stored               (accum_stored)
  );

  // HOST PORT
  sqm_engine_host u_host (
    .clk_core             (clk_core),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .cleared              (state_cleared),
    .refuse               (bist_active),
    .host_request         (host_request),
    .host_write           (host_write),
    .host_snapshot        (host_address[8]),
    .host_word            (host_address[5:0]),
    .host_ack             (host_ack),
    .host_read_data       (host_read_data),
    .state_request        (host_state_request),
    .state_grant          (host_state_grant),
    .state_read_data      (state_read_data),
    .snapshot_request     (host_snapshot_request),
    .snapshot_grant       (host_snapshot_grant),
    .snapshot_memory_data (snapshot_read_data),
    .bist_snapshot_strobe (bist_snapshot_strobe),
    .bist_snapshot        (bist_snapshot_selected),
    .bist_read_data       (bist_host_read)
  );

  // SELF-TEST
  sqm_mbist u_mbist (
    .clk_core        (clk_core),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_address    (bist_address),
    .bist_bit        (bist_bit),
    .bist_pass       (bist_pass),
    .active          (bist_active),
    .accum_enable    (bist_accum_enable),
    .snapshot_enable (bist_snapshot_enable),
    .state_enable    (bist_state_enable),
    .write           (bist_write),
    .address         (bist_address_out),
    .write_data      (bist_write_data),
    .accum_mask      (accum_mask),
    .snapshot_mask   (snapshot_mask),
    .state_mask      (state_mask),
    .accum_strobe    (bist_accum_strobe),
    .snapshot_strobe (bist_snapshot_strobe),
    .snapshot_selected (bist_snapshot_selected),
    .accum_read      (accum_stored),
    .host_read       (bist_host_read)
  );

  // MEMORIES
  sqm_sram_256x64 u_accum (
    .clk        (clk_core),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (accum_enable),
    .write      (accum_write),
    .address    (accum_address),
    .write_mask (accum_mask),
    .write_data (accum_write_data),
    .read_data  (accum_read_data)
  );

  sqm_sram_256x64 u_snapshot (
    .clk        (clk_core),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (snapshot_enable),
    .write      (snapshot_write),
    .address    (snapshot_address),
    .write_mask (snapshot_mask),
    .write_data (snapshot_write_data),
    .read_data  (snapshot_read_data)
  );

  sqm_sram_64x64 u_state (
    .clk        (clk_core),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_mask (state_mask),
    .write_data (state_write_data),
    .read_data  (state_memory_data)
  );

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

  // READ TO ACCUMULATE
  // A word's first sample reaches the lanes six or seven cycles after its
  // read turn (counting both), the seventh when it waits in the window. L2
  // samples are checked at the head of the delay line, lane 0's operand.
  localparam int SELECT_TO_LANES = 2;

  logic l1_issue;
  logic l2_issue;

  assign l1_issue = l1_read_enable & read_turn;
  assign l2_issue = l2_read_enable & read_turn;

  // The checks start at the first reset. Until then the registers hold their
  // power-up state, and the reset can be high at the first clock edges. They read
  // up to READ_TO_ACCUMULATE_MAX cycles back, so after each reset they wait
  // that many cycles, and never read a cycle in reset.
  /* verilator lint_off PROCASSINIT */
  logic       reset_seen = 1'b0;
  logic [3:0] since_reset = 4'd0;
  /* verilator lint_on PROCASSINIT */
  logic       checks_on;

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
      since_reset <= 4'd0;
    end else if (since_reset < 4'(READ_TO_ACCUMULATE_MAX)) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  assign checks_on = reset_seen && since_reset >= 4'(READ_TO_ACCUMULATE_MAX) && !test_mode;

  a_l1_read_reaches_lanes: assert property (@(posedge clk_core) disable iff (!rst_sync_n || !checks_on)
    $past(l1_issue, READ_TO_ACCUMULATE_MAX - 1)
    |-> (accumulate && $past(l1_word_start, SELECT_TO_LANES))
     || ($past(accumulate) && $past(l1_word_start, SELECT_TO_LANES + 1)));

  a_l1_lanes_from_read: assert property (@(posedge clk_core) disable iff (!rst_sync_n || !checks_on)
    accumulate && $past(l1_word_start, SELECT_TO_LANES)
    |-> $past(l1_issue, READ_TO_ACCUMULATE_MAX - 1) || $past(l1_issue, READ_TO_ACCUMULATE_MAX - 2));

  a_l2_read_reaches_lanes: assert property (@(posedge clk_core) disable iff (!rst_sync_n || !checks_on)
    $past(l2_issue, READ_TO_ACCUMULATE_MAX - 1)
    |-> $past(l2_word_start, SELECT_TO_LANES) || $past(l2_word_start, SELECT_TO_LANES + 1));

  a_l2_lanes_from_read: assert property (@(posedge clk_core) disable iff (!rst_sync_n || !checks_on)
    $past(l2_word_start, SELECT_TO_LANES)
    |-> $past(l2_issue, READ_TO_ACCUMULATE_MAX - 1) || $past(l2_issue, READ_TO_ACCUMULATE_MAX - 2));

endmodule
