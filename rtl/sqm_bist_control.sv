// Memory self-test control: start checks, engines' and buffers' runs, abort, results and restart.
module sqm_bist_control (
  input  logic        clk,
  input  logic        rst_n,             // pin reset only, so results survive the restart
  input  logic        scan_en,

  // REGISTERS
  input  logic        bist_write,
  input  logic [1:0]  bist_write_data,
  input  logic        hold,
  input  logic        core_reset,
  input  logic        l1_reset,
  input  logic        l2_reset,
  input  logic [2:0]  result_index,
  output logic [12:0] bist_status,
  output logic [31:0] bist_cycles,
  output logic [28:0] result_word,
  output logic        bist_busy,

  // SCHEDULE
  input  logic        running,           // a block is in progress, up to the end of its last slot
  input  logic        engines_ready,     // both engines idle with their state memories cleared

  // ENGINES
  output logic        engines_busy,
  output logic        bist_run,
  input  logic [2:0]  bist_done [2],     // memory m of engine e has ended, held while bist_run is high
  input  logic [2:0]  bist_fail [2],
  input  logic [23:0] bist_address [2],
  input  logic [17:0] bist_bit [2],
  input  logic [11:0] bist_pass [2],
  output logic        restart_request,   // core reset after the engines' run

  // BUFFERS
  output logic        buffer_start,
  output logic        buffer_abort,
  input  logic        buffer_busy,       // the buffers' sequence has not yet let the bands go
  input  logic        buffer_result,
  input  logic        buffer_index,      // 0: L1, 1: L2
  input  logic        buffer_fail,
  input  logic        buffer_not_run,
  input  logic [7:0]  buffer_fail_address,
  input  logic [5:0]  buffer_fail_bit,
  input  logic        buffer_fail_port,
  input  logic [3:0]  buffer_fail_pass
);

  localparam int MEMORIES = 8;
  localparam int RESULT_BITS = 23;       // not_run, aborted, fail, pass, address, bit, port, pass number

  logic                   start_requested;
  logic                   not_held;
  logic                   in_reset;
  logic                   run_busy;
  logic                   refuse;
  logic                   take;
  logic                   take_engines;
  logic                   take_buffers;
  logic                   refused_q;
  logic [3:0]             reasons_q;
  logic                   engines_run_q;
  logic [5:0]             engine_seen_q;     // memory 3e+m
  logic [5:0]             engine_finish;
  logic [5:0]             engine_ended;
  logic                   engines_end;
  logic                   engines_abort;
  logic                   buffers_run_q;
  logic [1:0]             buffer_seen_q;
  logic [1:0]             buffer_finish;
  logic                   buffers_end;
  logic                   buffers_abort;
  logic                   buffer_abort_q;
  logic [3:0]             restart_count_q;
  logic [15:0]            cycles_low_q;
  logic [15:0]            cycles_high_q;
  logic                   cycles_carry_q;
  logic [MEMORIES-1:0]    result_clear;
  logic [MEMORIES-1:0]    result_load;
  logic [MEMORIES-1:0]    result_abort;
  logic [RESULT_BITS-1:0] result_next [MEMORIES];
  logic [RESULT_BITS-1:0] result_value [MEMORIES];
  logic [MEMORIES-1:0]    result_clock;
  logic [RESULT_BITS-1:0] result_read;

  // START CHECKS
  // Every reason is taken from the registers as they stand in the cycle of the
  // write. A write with neither start bit set is no start.
  // CONTROL CLOCK
  // The run, refusal and cycle registers change only on a BIST write or
  // while a run, its restart or its abort is under way.
  logic control_clk;

  sqm_clock_gate u_clock_gate_control (
    .clk       (clk),
    .enable    (bist_write | engines_run_q | buffers_run_q | restart_request | buffer_abort_q | cycles_carry_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign start_requested = bist_write & (bist_write_data != 2'b00);
  assign not_held = ~hold;
  assign in_reset = core_reset | l1_reset | l2_reset | (restart_count_q != 4'd0) | (~engines_ready & ~running);
  assign run_busy = engines_run_q | buffers_run_q | buffer_busy | (bist_write_data == 2'b11);
  assign refuse = start_requested & (not_held | running | in_reset | run_busy);
  assign take = start_requested & ~refuse;
  assign take_engines = take & bist_write_data[0];
  assign take_buffers = take & bist_write_data[1];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
      reasons_q <= '0;
    end else if (refuse) begin
      refused_q <= 1'b1;
      reasons_q <= {run_busy, in_reset, running, not_held};
    end else if (take) begin
      refused_q <= 1'b0;
      reasons_q <= '0;
    end
  end

  // ENGINES' RUN
  // Each memory's result is taken when its bist_done bit rises, and the run
  // ends once all six have. A reset bit or hold cleared aborts it at once, and
  // only the memories whose test had not ended read aborted.
  assign engine_ended = {bist_done[1], bist_done[0]};
  assign engine_finish = engine_ended & ~engine_seen_q & {6{engines_run_q}};
  assign engines_end = engines_run_q & (&(engine_seen_q | engine_finish));
  assign engines_abort = engines_run_q & (core_reset | ~hold);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      engines_run_q <= 1'b0;
      engine_seen_q <= '0;
    end else if (take_engines) begin
      engines_run_q <= 1'b1;
      engine_seen_q <= '0;
    end else if (engines_end || engines_abort) begin
      engines_run_q <= 1'b0;
    end else begin
      engine_seen_q <= engine_seen_q | engine_finish;
    end
  end

  // RESTART
  // After the engines' run the core restarts as after CONTROL.core_reset. The
  // request is held for 15 cycles, which covers the reset's 8-cycle minimum.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count_q <= '0;
    end else if (engines_end || engines_abort) begin
      restart_count_q <= 4'd15;
    end else if (restart_count_q != 4'd0) begin
      restart_count_q <= restart_count_q - 4'd1;
    end
  end

  assign restart_request = (restart_count_q != 4'd0);

  // BUFFERS' RUN
  assign buffer_finish = {buffer_result & buffer_index, buffer_result & ~buffer_index} & {2{buffers_run_q}};
  assign buffers_end = buffers_run_q & (&(buffer_seen_q | buffer_finish));
  assign buffers_abort = buffers_run_q & (core_reset | l1_reset | l2_reset | ~hold);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffers_run_q <= 1'b0;
      buffer_seen_q <= '0;
    end else if (take_buffers) begin
      buffers_run_q <= 1'b1;
      buffer_seen_q <= '0;
    end else if (buffers_end || buffers_abort) begin
      buffers_run_q <= 1'b0;
    end else begin
      buffer_seen_q <= buffer_seen_q | buffer_finish;
    end
  end

  // The buffers' sequence sees the abort a cycle later. A result it gives in
  // that cycle is no longer taken, and no start is taken until it is idle.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_abort_q <= 1'b0;
    end else begin
      buffer_abort_q <= buffers_abort;
    end
  end

  assign buffer_start = take_buffers;
  assign buffer_abort = buffer_abort_q;

  // RUN LENGTH
  // The upper half takes the lower half's carry a cycle late, which keeps the
  // count's adders short. The count is read long after that cycle.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_low_q <= '0;
      cycles_high_q <= '0;
      cycles_carry_q <= 1'b0;
    end else if (take) begin
      cycles_low_q <= '0;
      cycles_high_q <= '0;
      cycles_carry_q <= 1'b0;
    end else begin
      cycles_carry_q <= (engines_run_q | buffers_run_q) & (cycles_low_q == 16'hffff);
      if (engines_run_q || buffers_run_q) begin
        cycles_low_q <= cycles_low_q + 16'd1;
      end
      if (cycles_carry_q) begin
        cycles_high_q <= cycles_high_q + 16'd1;
      end
    end
  end

  // RESULTS
  // A result is {not_run, aborted, fail, pass, port, pass number, bit, address}.
  // The failure fields are kept only with fail.
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      for (int memory = 0; memory < 3; memory++) begin
        result_next[3 * engine + memory] = {2'b00, bist_fail[engine][memory], ~bist_fail[engine][memory], 1'b0,
                                            bist_pass[engine][4 * memory +: 4],
                                            bist_bit[engine][6 * memory +: 6],
                                            bist_address[engine][8 * memory +: 8]};
        if (!bist_fail[engine][memory]) begin
          result_next[3 * engine + memory][18:0] = '0;
        end
        result_clear[3 * engine + memory] = take_engines;
        result_load[3 * engine + memory] = engine_finish[3 * engine + memory];
        result_abort[3 * engine + memory] = engines_abort & ~engine_seen_q[3 * engine + memory]
                                            & ~engine_finish[3 * engine + memory];
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      result_next[6 + buffer] = {buffer_not_run, 1'b0, buffer_fail, ~buffer_fail & ~buffer_not_run, buffer_fail_port,
                                 buffer_fail_pass, buffer_fail_bit, buffer_fail_address};
      if (!buffer_fail) begin
        result_next[6 + buffer][18:0] = '0;
      end
      result_clear[6 + buffer] = take_buffers;
      result_load[6 + buffer] = buffer_finish[buffer];
      result_abort[6 + buffer] = buffers_abort & ~buffer_seen_q[buffer] & ~buffer_finish[buffer];
    end
  end

  // The gates are open during reset. A reset that powers up low acts in
  // simulation only at a clock edge, and a closed gate would give none.
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_result
    logic [RESULT_BITS-1:0] result_q;

    sqm_clock_gate u_clock_gate_result (
      .clk       (clk),
      .enable    (result_clear[memory] | result_load[memory] | result_abort[memory] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clock[memory])
    );

    always_ff @(posedge result_clock[memory] or negedge rst_n) begin
      if (!rst_n) begin
        result_q <= '0;
      end else if (result_clear[memory]) begin
        result_q <= '0;
      end else if (result_load[memory]) begin
        result_q <= result_next[memory];
      end else begin
        result_q <= {2'b01, 21'd0};
      end
    end

    assign result_value[memory] = result_q;
  end

  // READ
  assign result_read = result_value[result_index];
  assign result_word = {result_read[17:14], result_read[18], 2'b00, result_read[13:0], 3'b000,
                        result_read[22:19], result_read[22] | result_read[20] | result_read[19]};
  // The buffers' sequence lets the bands go a cycle after its run has ended or
  // was aborted, and a start is refused until then, so it reads busy too.
  assign bist_status = {reasons_q[3:0], refused_q, 6'd0, buffers_run_q | buffer_busy, engines_run_q};
  assign bist_cycles = {cycles_high_q, cycles_low_q};
  assign bist_busy = engines_run_q | buffers_run_q | buffer_busy;
  assign engines_busy = engines_run_q;
  assign bist_run = engines_run_q;

endmodule
