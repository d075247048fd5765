// Block scheduler: start conditions, block flags, dropped blocks and slot sequencing.
module sqm_scheduler
  import sqm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BAND COUNTS
  input  logic [28:0] l1_words,
  input  logic [28:0] l2_words,

  // OFFSET
  input  logic        epoch_rise,
  input  logic        offset_valid,
  input  logic [31:0] offset,
  input  logic        apply_armed,
  input  logic [31:0] pending_offset,
  input  logic        offset_changed,
  output logic        offset_apply,

  // SETTINGS
  input  logic [5:0]  coherent,
  input  logic        hold,              // CONTROL.hold: start no block

  // ENGINES
  input  logic [1:0]  sched_ready,
  output logic        slot_start,
  output logic [2:0]  slot_index,
  output logic [1:0]  block_l1_word,
  output logic [10:0] block_l2_base,
  output logic        block_fresh,
  output logic        block_swap,
  output logic        block_fold,

  // MONITOR
  output logic        swap_start,
  output logic        snapshot_valid,    // with swap_start

  // STATUS
  output logic        running,           // a block is in progress, up to the end of its last slot
  output logic        dropped_event,
  output logic [31:0] dropped_count,
  output logic [22:0] block_number,
  output logic [22:0] swap_block_number,
  output logic [31:0] epoch_count,
  output logic [15:0] slot_cycles_max,
  output logic [15:0] slot_cycles_last
);

  localparam logic [31:0] L2_LEAD = 32'(511 + 256 + LAGS / 2);
  localparam logic [10:0] L2_BASE_ADJUST = 11'(1 - LAGS / 2);

  typedef enum logic [1:0] {
    IDLE,
    EVALUATE,
    RUN
  } state_t;

  state_t      state_q;
  logic [22:0] next_block_q;
  logic        fresh_pending_q;
  logic        swap_pending_q;
  logic        restart_q;
  logic [1:0]  step_q;
  logic        swap_next;
  logic        apply_next;
  logic [31:0] offset_next;
  logic [28:0] l2_last_word_q;
  logic        l1_ready_q;
  logic        drop_q;
  logic        l2_ready_q;

  // Only the sign bits of the differences and the word of the sample are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] l2_last_sample;
  logic [28:0] l1_missing;
  logic [28:0] l1_overrun;
  logic [28:0] l2_missing;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        abort;
  logic        decide;
  logic        drop;
  logic        commit;
  logic [22:0] drop_block;
  logic [5:0]  coherent_blocks;
  logic [5:0]  interval_position_q;
  logic [5:0]  interval_position_next;
  logic        block_fresh_q;
  logic        block_swap_q;
  logic        block_fold_q;
  logic [1:0]  block_l1_word_q;
  logic [10:0] block_l2_base_q;
  logic        swapped_once_q;
  logic [2:0]  slot_q;
  logic [1:0]  holdoff_q;
  logic        engines_ready;
  logic        start_slot;
  logic        block_clock;
  logic [22:0] block_number_q;
  logic        swap_clock;
  logic [22:0] swap_block_number_q;
  logic [31:0] epoch_count_q;
  logic        dropped_clock;
  logic [31:0] dropped_count_q;
  logic        busy_q;
  logic [15:0] busy_cycles_q;
  logic        busy_end;
  logic        cycles_clock;
  logic [15:0] slot_cycles_max_q;
  logic [15:0] slot_cycles_last_q;

  // EVALUATION PIPELINE
  // Block next_block_q is evaluated in three steps: L1 compares and the L2
  // sample sum, L2 compare, decision. The offset and the swap flag are read
  // as they stand, and any change to them in the first two steps restarts
  // the pipeline, so a block starts with the values it was evaluated with.
  // The word counts grow by at most one word meanwhile, which only delays a
  // start.
  assign swap_next = swap_pending_q & ~fresh_pending_q;
  assign apply_next = swap_next & apply_armed;
  assign offset_next = apply_next ? pending_offset : offset;

  assign abort = offset_changed & (step_q != 2'd2);
  assign decide = (state_q == EVALUATE) & (step_q == 2'd2) & ~restart_q & offset_valid & ~hold;
  assign drop = decide & drop_q;
  assign commit = decide & ~drop_q & l1_ready_q & l2_ready_q;

  assign l1_missing = l1_words - {next_block_q, 6'd0} - 29'd64;
  assign l1_overrun = l1_words - {next_block_q, 6'd0} - 29'd156;
  assign l2_last_sample = {next_block_q, 9'd0} + offset_next + L2_LEAD;
  assign l2_missing = l2_words - l2_last_word_q - 29'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      l2_last_word_q <= '0;
      l1_ready_q <= 1'b0;
      drop_q <= 1'b0;
      l2_ready_q <= 1'b0;
    end else if (state_q != EVALUATE || abort || step_q == 2'd2) begin
      step_q <= '0;
    end else begin
      step_q <= step_q + 2'd1;
      case (step_q)
        2'd0: begin
          l2_last_word_q <= l2_last_sample[31:3];
          l1_ready_q <= ~l1_missing[28];
          drop_q <= ~l1_overrun[28];
        end
        2'd1: begin
          l2_ready_q <= ~l2_missing[28];
        end
        default: begin
        end
      endcase
    end
  end

  // BLOCK STATE
  assign drop_block = l1_words[28:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      next_block_q <= '0;
      fresh_pending_q <= 1'b0;
      restart_q <= 1'b0;
      slot_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          restart_q <= 1'b0;
          if (offset_valid && !hold) begin
            state_q <= EVALUATE;
            next_block_q <= l1_words[28:6] + 23'd1;
            fresh_pending_q <= 1'b1;
          end
        end
        EVALUATE: begin
          if (!offset_valid || hold) begin
            state_q <= IDLE;
          end else if (drop) begin
            next_block_q <= drop_block;
          end else if (commit) begin
            state_q <= RUN;
            fresh_pending_q <= 1'b0;
            slot_q <= '0;
          end
        end
        default: begin
          // A started block runs all its slots, so that every engine's
          // read-ahead of the next slot stays in step.
          if (!offset_valid || hold) begin
            restart_q <= 1'b1;
          end
          if (start_slot) begin
            slot_q <= slot_q + 3'd1;
            if (slot_q == 3'(SLOTS - 1)) begin
              next_block_q <= next_block_q + 23'd1;
              state_q <= (offset_valid && !restart_q) ? EVALUATE : IDLE;
            end
          end
        end
      endcase
    end
  end

  // The swap flag is set by every epoch edge and taken by the next block that
  // starts, including a fresh block, which then is not a swap block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending_q <= 1'b0;
    end else if (epoch_rise) begin
      swap_pending_q <= 1'b1;
    end else if (commit) begin
      swap_pending_q <= 1'b0;
    end
  end

  // BLOCK FLAGS
  assign coherent_blocks = (coherent == 6'd0) ? 6'd1 : (coherent > 6'd32) ? 6'd32 : coherent;
  assign interval_position_next = (fresh_pending_q || swap_next || block_fold_q) ? 6'd1 : interval_position_q + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_fresh_q <= 1'b0;
      block_swap_q <= 1'b0;
      block_fold_q <= 1'b0;
      block_l1_word_q <= '0;
      block_l2_base_q <= '0;
      interval_position_q <= '0;
      swapped_once_q <= 1'b0;
    end else if (state_q == IDLE) begin
      swapped_once_q <= 1'b0;
    end else if (commit) begin
      block_fresh_q <= fresh_pending_q;
      block_swap_q <= swap_next;
      block_fold_q <= (interval_position_next >= coherent_blocks);
      block_l1_word_q <= next_block_q[1:0];
      block_l2_base_q <= {next_block_q[1:0], 9'd0} + offset_next[10:0] + L2_BASE_ADJUST;
      interval_position_q <= interval_position_next;
      if (swap_next) begin
        swapped_once_q <= 1'b1;
      end
    end
  end

  assign offset_apply = commit & apply_next;
  assign swap_start = commit & swap_next;

  // The first swap block after a start closes a partial epoch. Its snapshot
  // is not valid, and every later one is.
  assign snapshot_valid = swapped_once_q;

  // SLOT SEQUENCING
  // sched_ready is ignored for two cycles after a slot start, until the engines
  // have dropped it.
  assign engines_ready = (&sched_ready) & (holdoff_q == 2'd0);
  assign start_slot = (state_q == RUN) & engines_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else if (start_slot) begin
      holdoff_q <= 2'd2;
    end else if (holdoff_q != 2'd0) begin
      holdoff_q <= holdoff_q - 2'd1;
    end
  end

  assign slot_start = start_slot;
  assign slot_index = slot_q;
  assign block_l1_word = block_l1_word_q;
  assign block_l2_base = block_l2_base_q;
  assign block_fresh = block_fresh_q;
  assign block_swap = block_swap_q;
  assign block_fold = block_fold_q;

  // BLOCK AND EPOCH RECORDS
  // The gates are open during reset. A reset that powers up low acts in
  // simulation only at a clock edge, and a closed gate would give none.
  sqm_clock_gate u_clock_gate_block (
    .clk       (clk),
    .enable    (commit | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (block_clock)
  );

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_number_q <= '0;
    end else begin
      block_number_q <= next_block_q;
    end
  end

  sqm_clock_gate u_clock_gate_swap (
    .clk       (clk),
    .enable    (swap_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (swap_clock)
  );

  always_ff @(posedge swap_clock or negedge rst_n) begin
    if (!rst_n) begin
      swap_block_number_q <= '0;
      epoch_count_q <= '0;
    end else begin
      swap_block_number_q <= next_block_q;
      epoch_count_q <= epoch_count_q + 32'd1;
    end
  end

  // DROPPED BLOCKS
  sqm_clock_gate u_clock_gate_dropped (
    .clk       (clk),
    .enable    (drop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dropped_clock)
  );

  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count_q <= '0;
    end else begin
      dropped_count_q <= dropped_count_q + 32'(drop_block - next_block_q);
    end
  end

  assign dropped_event = drop;

  // SLOT BUSY CYCLES
  // A slot counts from its start cycle up to the first cycle in which both
  // engines are ready again, which is the longer of the two engines' times.
  assign busy_end = busy_q & engines_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      busy_cycles_q <= '0;
    end else if (start_slot) begin
      busy_q <= 1'b1;
      busy_cycles_q <= 16'd1;
    end else if (busy_end) begin
      busy_q <= 1'b0;
    end else if (busy_q && busy_cycles_q != 16'hffff) begin
      busy_cycles_q <= busy_cycles_q + 16'd1;
    end
  end

  sqm_clock_gate u_clock_gate_cycles (
    .clk       (clk),
    .enable    (busy_end | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (cycles_clock)
  );

  always_ff @(posedge cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycles_max_q <= '0;
      slot_cycles_last_q <= '0;
    end else begin
      slot_cycles_last_q <= busy_cycles_q;
      if (busy_cycles_q > slot_cycles_max_q) begin
        slot_cycles_max_q <= busy_cycles_q;
      end
    end
  end

  // STATUS
  // The scheduler leaves RUN when the last slot starts, and that slot is
  // still busy until both engines are ready again.
  assign running = (state_q != IDLE) | busy_q;
  assign dropped_count = dropped_count_q;
  assign block_number = block_number_q;
  assign swap_block_number = swap_block_number_q;
  assign epoch_count = epoch_count_q;
  assign slot_cycles_max = slot_cycles_max_q;
  assign slot_cycles_last = slot_cycles_last_q;

endmodule
