// Sample buffer self-test: March through port B, then two fill passes from each band's front end.
module sqm_buffer_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        start,
  input  logic        abort,
  output logic        busy,

  // RESULTS
  output logic        result,            // one-cycle pulse at the end of a buffer's test, with the fields below
  output logic        result_index,      // 0: L1, 1: L2
  output logic        result_fail,
  output logic        result_not_run,
  output logic [7:0]  result_address,
  output logic [5:0]  result_bit,
  output logic        result_port,       // 0: March on port B, 1: fill pass on port A
  output logic [3:0]  result_pass,

  // PORT B THROUGH THE READ ARBITER
  output logic        test_active,
  output logic        test_l1_enable,
  output logic        test_l2_enable,
  output logic [7:0]  test_address,
  output logic        test_write,
  output logic [31:0] test_data,
  output logic [31:0] test_mask,
  input  logic [31:0] l1_read_data,      // the arbiter's read registers
  input  logic [31:0] l2_read_data,

  // BANDS
  output logic        l1_hold,
  output logic        l2_hold,
  output logic        l1_fill_request,
  output logic        l2_fill_request,
  output logic        fill_invert,
  input  logic        l1_fill_done,      // band domain
  input  logic        l2_fill_done
);

  localparam logic [7:0] LAST_ADDRESS = 8'd255;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    FILL,
    DRAIN,
    READBACK,
    NEXT
  } state_t;

  state_t      state_q;
  logic        active_q;                 // state_q is not IDLE
  logic        buffer_q;                 // 0: L1, 1: L2
  logic        fill_pass_q;
  logic        timed_out_q;
  logic [13:0] timer_q;
  logic [1:0]  hold_q;
  logic [1:0]  fill_request_q;
  logic        fill_invert_q;
  logic [1:0]  fill_done_sync;
  logic        fill_done_seen;
  logic        march_start_q;
  logic        march_abort;
  logic        march_done;
  logic        march_enable;
  logic        march_write;
  logic [7:0]  march_address;
  logic        data_even;
  logic        data_odd;
  logic        mask_even;
  logic        mask_odd;
  logic [31:0] march_read_data;
  logic        march_fail;
  logic [7:0]  march_fail_address;
  logic [5:0]  march_fail_bit;
  logic [3:0]  march_fail_pass;
  logic        issue_q;
  logic [7:0]  issue_address_q;
  logic [2:0]  check_valid_q;
  logic [7:0]  check_address_q [3];
  logic [31:0] expected;
  logic [31:0] mismatch;
  logic [5:0]  lowest_bit;
  logic        check_fail_q;
  logic [5:0]  check_bit_q;
  logic        check_last;
  logic        report;
  logic        report_fail;
  logic        report_not_run;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        march_busy;
  logic        march_read_strobe;        // the arbiter's read registers load every cycle
  /* verilator lint_on UNUSEDSIGNAL */

  // FILL HANDSHAKE
  sqm_sync #(
    .WIDTH (2)
  ) u_sync_fill_done (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({l2_fill_done, l1_fill_done}),
    .sync_out (fill_done_sync)
  );

  assign fill_done_seen = fill_done_sync[buffer_q];

  // RUN CLOCK
  // Everything but the fill synchronizer stops between runs and runs during
  // reset. Nothing below needs an edge once active_q has fallen, as every
  // exit clears it together with the state that matters.
  logic run_clk;

  sqm_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (start | abort | active_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  // MARCH ON PORT B
  // Port B reads arrive in the arbiter's read registers two cycles after the
  // operation leaves its register, which is the sequencer's read latency.
  assign march_abort = abort & (state_q == MARCH);
  assign march_read_data = buffer_q ? l2_read_data : l1_read_data;

  sqm_march #(
    .DATA_BITS    (32),
    .READ_LATENCY (2)
  ) u_march (
    .clk          (run_clk),
    .rst_n        (rst_n),
    .start        (march_start_q),
    .abort        (march_abort),
    .last_address (LAST_ADDRESS),
    .busy         (march_busy),
    .done         (march_done),
    .op_enable    (march_enable),
    .op_write     (march_write),
    .op_address   (march_address),
    .data_even    (data_even),
    .data_odd     (data_odd),
    .mask_even    (mask_even),
    .mask_odd     (mask_odd),
    .read_data    (march_read_data),
    .read_strobe  (march_read_strobe),
    .fail         (march_fail),
    .fail_address (march_fail_address),
    .fail_bit     (march_fail_bit),
    .fail_pass    (march_fail_pass)
  );

  // READ-BACK COMPARE
  // A word issued in cycle T is in the read register in T+2, is compared at
  // the end of T+2 and judged in T+3. Only the verdict and the lowest failing
  // bit are registered.
  assign expected = {4{check_address_q[1]}} ^ {32{fill_pass_q}};
  assign mismatch = march_read_data ^ expected;
  assign check_last = check_valid_q[2] & (check_address_q[2] == LAST_ADDRESS);

  always_comb begin
    lowest_bit = '0;
    for (int i = 31; i >= 0; i--) begin
      if (mismatch[i]) begin
        lowest_bit = 6'(i);
      end
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= '0;
      check_address_q[0] <= '0;
      check_address_q[1] <= '0;
      check_address_q[2] <= '0;
      check_fail_q <= 1'b0;
      check_bit_q <= '0;
    end else begin
      check_valid_q <= {check_valid_q[1:0], issue_q} & {3{state_q == READBACK}};
      check_address_q[0] <= issue_address_q;
      check_address_q[1] <= check_address_q[0];
      check_address_q[2] <= check_address_q[1];
      check_fail_q <= check_valid_q[1] & (|mismatch) & (state_q == READBACK);
      if (check_valid_q[1]) begin
        check_bit_q <= lowest_bit;
      end
    end
  end

  // SEQUENCE
  // Each buffer runs the March with both bands held in reset, then for fill
  // passes 0 and 1 releases its own band until the fill is done or timed out,
  // and reads every word back. The first failure or a time-out ends the buffer.
  assign report_fail = ((state_q == MARCH) & march_done & march_fail) | ((state_q == READBACK) & check_fail_q);
  assign report_not_run = (state_q == DRAIN) & ~fill_done_seen & timed_out_q;
  assign report = report_fail | report_not_run | ((state_q == READBACK) & check_last & ~check_fail_q & fill_pass_q);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      active_q <= 1'b0;
      buffer_q <= 1'b0;
      fill_pass_q <= 1'b0;
      timed_out_q <= 1'b0;
      timer_q <= '0;
      hold_q <= '0;
      fill_request_q <= '0;
      fill_invert_q <= 1'b0;
      march_start_q <= 1'b0;
      issue_q <= 1'b0;
      issue_address_q <= '0;
    end else if (abort) begin
      state_q <= IDLE;
      active_q <= 1'b0;
      hold_q <= '0;
      fill_request_q <= '0;
      march_start_q <= 1'b0;
      issue_q <= 1'b0;
    end else begin
      march_start_q <= 1'b0;
      timer_q <= timer_q + 14'd1;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SETTLE;
            active_q <= 1'b1;
            buffer_q <= 1'b0;
            hold_q <= 2'b11;
            timer_q <= '0;
          end
        end
        SETTLE: begin
          if (timer_q[2:0] == SETTLE_CYCLES) begin
            state_q <= MARCH;
            march_start_q <= 1'b1;
          end
        end
        MARCH: begin
          if (march_done) begin
            if (march_fail) begin
              state_q <= NEXT;
            end else begin
              state_q <= FILL;
              fill_pass_q <= 1'b0;
              fill_invert_q <= 1'b0;
              hold_q[buffer_q] <= 1'b0;
              fill_request_q[buffer_q] <= 1'b1;
              timer_q <= '0;
            end
          end
        end
        FILL: begin
          if (fill_done_seen || (&timer_q)) begin
            state_q <= DRAIN;
            timed_out_q <= ~fill_done_seen;
            hold_q[buffer_q] <= 1'b1;
            fill_request_q[buffer_q] <= 1'b0;
          end
        end
        DRAIN: begin
          // The band reset clears fill_done, which ends the handshake.
          if (!fill_done_seen) begin
            if (timed_out_q) begin
              state_q <= NEXT;
            end else begin
              state_q <= READBACK;
              issue_q <= 1'b1;
              issue_address_q <= '0;
            end
          end
        end
        READBACK: begin
          if (issue_q) begin
            issue_address_q <= issue_address_q + 8'd1;
            if (issue_address_q == LAST_ADDRESS) begin
              issue_q <= 1'b0;
            end
          end
          if (check_fail_q) begin
            state_q <= NEXT;
            issue_q <= 1'b0;
          end else if (check_last) begin
            if (fill_pass_q) begin
              state_q <= NEXT;
            end else begin
              state_q <= FILL;
              fill_pass_q <= 1'b1;
              fill_invert_q <= 1'b1;
              hold_q[buffer_q] <= 1'b0;
              fill_request_q[buffer_q] <= 1'b1;
              timer_q <= '0;
            end
          end
        end
        default: begin
          if (buffer_q) begin
            state_q <= IDLE;
            active_q <= 1'b0;
            hold_q <= '0;
          end else begin
            state_q <= SETTLE;
            buffer_q <= 1'b1;
            timer_q <= '0;
          end
        end
      endcase
    end
  end

  // RESULT
  assign result = report;
  assign result_index = buffer_q;
  assign result_fail = report_fail;
  assign result_not_run = report_not_run;
  assign result_address = (state_q == MARCH) ? march_fail_address : check_address_q[2];
  assign result_bit = (state_q == MARCH) ? march_fail_bit : check_bit_q;
  assign result_port = (state_q == READBACK);
  assign result_pass = (state_q == MARCH) ? march_fail_pass : {3'd0, fill_pass_q};

  // PORT B DRIVE
  // The sequencer's and the read-back's operations leave registers, and only
  // the arbiter's select lies between them and the macro pins.
  assign test_active = active_q;
  assign test_address = (state_q == MARCH) ? march_address : issue_address_q;
  assign test_l1_enable = ((march_enable & (state_q == MARCH)) | issue_q) & ~buffer_q;
  assign test_l2_enable = ((march_enable & (state_q == MARCH)) | issue_q) & buffer_q;
  assign test_write = march_write & (state_q == MARCH);
  assign test_data = {16{data_odd, data_even}};
  assign test_mask = {16{mask_odd, mask_even}};

  // BANDS
  assign l1_hold = hold_q[0];
  assign l2_hold = hold_q[1];
  assign l1_fill_request = fill_request_q[0];
  assign l2_fill_request = fill_request_q[1];
  assign fill_invert = fill_invert_q;
  assign busy = active_q;

endmodule
