// Slot sequencer of the engine: block fields, stream steps and the ready handshake.
module sqm_engine_control
  import sqm_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               test_mode,             // scan patterns drive the ports at random: checks off

  // SCHEDULE
  output logic               sched_ready,
  input  logic               slot_start,
  input  logic [2:0]         slot_index,
  input  logic [1:0]         block_l1_word,
  input  logic [10:0]        block_l2_base,
  input  logic               block_fresh,
  input  logic               block_swap,
  input  logic               block_fold,
  input  logic               read_turn,

  // STATE
  input  logic               state_cleared,
  input  logic               state_ready,
  input  logic signed [9:0]  steered_delay,
  output logic               state_writeback_start,
  output logic               state_load_start,
  output logic [2:0]         state_write_slot,
  output logic [2:0]         state_read_slot,
  output logic [9:0]         step,

  // BANDS
  output logic               l2_request_start,
  output logic [7:0]         l2_start_word,
  output logic [2:0]         l2_start_position,
  output logic               l2_select_start,
  output logic               l1_request_start,
  output logic [7:0]         l1_start_word,
  output logic               l1_select_start,

  // DRAIN
  output logic               drain_start,
  output logic [2:0]         drain_slot,
  output logic               drain_fresh,
  output logic               drain_swap,
  output logic               drain_fold
);

  // Steps count from the first L2 read request. Each band selects its first
  // sample five steps after its first request, and L1 starts LAGS-1 steps
  // after L2, so that lane 0 sees the newest L2 sample.
  localparam int SELECT_DELAY = 5;
  localparam int L1_REQUEST_STEP = LAGS - 1;
  localparam int L1_LAST_STEP = L1_REQUEST_STEP + SELECT_DELAY + BLOCK_SAMPLES - 1;
  localparam int DRAIN_STEP = L1_LAST_STEP - 1;
  localparam int WRITEBACK_STEP = L1_LAST_STEP;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ALIGN,
    STREAM,
    FINISH
  } phase_t;

  phase_t       phase;
  logic         read_turn_q;
  logic         aligned;
  logic         align_waited;
  logic         prefetch_valid;
  logic [2:0]   prefetch_slot;
  logic         use_prefetch;
  logic [2:0]   slot_q;
  logic [2:0]   next_slot;
  logic [1:0]   l1_word_q;
  logic [10:0]  l2_base_q;
  logic         fresh_q;
  logic         swap_q;
  logic         fold_q;
  logic [10:0]  l2_first_sample;

  // SLOT START
  // The words read ahead are used only for the slot they were read for, and
  // never in a fresh block, which follows a pause of unknown length.
  assign use_prefetch = prefetch_valid && prefetch_slot == slot_index && !block_fresh;
  assign next_slot = slot_q == 3'(SLOTS - 1) ? 3'd0 : slot_q + 3'd1;

  // The first L2 request is issued in the cycle before a read turn, so that
  // no word waits more than one cycle in the window.
  assign aligned = phase == ALIGN && (read_turn_q || align_waited);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      sched_ready <= 1'b0;
      read_turn_q <= 1'b0;
      align_waited <= 1'b0;
      step <= '0;
      prefetch_valid <= 1'b0;
      prefetch_slot <= '0;
      slot_q <= '0;
      l1_word_q <= '0;
      l2_base_q <= '0;
      fresh_q <= 1'b0;
      swap_q <= 1'b0;
      fold_q <= 1'b0;
    end else begin
      read_turn_q <= read_turn;
      case (phase)
        IDLE: begin
          sched_ready <= state_cleared && !slot_start;
          if (slot_start && sched_ready) begin
            slot_q <= slot_index;
            l1_word_q <= block_l1_word;
            l2_base_q <= block_l2_base;
            fresh_q <= block_fresh;
            swap_q <= block_swap;
            fold_q <= block_fold;
            prefetch_valid <= 1'b0;
            align_waited <= 1'b0;
            phase <= use_prefetch ? ALIGN : LOAD;
          end
        end
        LOAD: begin
          if (state_ready) begin
            phase <= ALIGN;
          end
        end
        ALIGN: begin
          align_waited <= 1'b1;
          step <= 10'd1;
          if (aligned) begin
            phase <= STREAM;
          end
        end
        STREAM: begin
          step <= step + 10'd1;
          if (step == 10'(WRITEBACK_STEP)) begin
            prefetch_valid <= 1'b1;
            prefetch_slot <= next_slot;
            phase <= FINISH;
          end
        end
        FINISH: begin
          step <= step + 10'd1;
          if (state_ready) begin
            sched_ready <= 1'b1;
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // STATE
  assign state_load_start = phase == IDLE && slot_start && sched_ready && !use_prefetch;
  assign state_writeback_start = phase == STREAM && step == 10'(WRITEBACK_STEP);
  assign state_write_slot = slot_q;
  assign state_read_slot = state_load_start ? slot_index : next_slot;

  // BANDS
  assign l2_first_sample = l2_base_q + 11'(steered_delay);
  assign l2_request_start = aligned;
  assign l2_start_word = l2_first_sample[10:3];
  assign l2_start_position = l2_first_sample[2:0];
  assign l2_select_start = phase == STREAM && step == 10'(SELECT_DELAY - 1);
  assign l1_request_start = phase == STREAM && step == 10'(L1_REQUEST_STEP);
  assign l1_start_word = {l1_word_q, 6'd0};
  assign l1_select_start = phase == STREAM && step == 10'(L1_REQUEST_STEP + SELECT_DELAY - 1);

  // DRAIN
  assign drain_start = phase == STREAM && step == 10'(DRAIN_STEP);
  assign drain_slot = slot_q;
  assign drain_fresh = fresh_q;
  assign drain_swap = swap_q;
  assign drain_fold = fold_q;

  // The checks start at the first reset. Until then the registers hold their
  // power-up state, and rst_n can be high at the first clock edges.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_start_when_ready: assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen || test_mode)
    slot_start |-> sched_ready);

endmodule
