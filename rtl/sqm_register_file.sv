// Host registers: control, settings, events and the read multiplexer.
module sqm_register_file
  import sqm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // HOST BRIDGE
  input  logic        register_write,
  input  logic [5:0]  register_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] register_write_data,     // only the writable fields are used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] register_read_data,

  // CONTROL
  output logic        core_reset,
  output logic        l1_reset,
  output logic        l2_reset,
  output logic        measure_request,
  input  logic        measure_done,
  output logic        offset_write,
  output logic        hold,

  // SELF-TEST
  output logic        bist_write,
  input  logic [12:0] bist_status,
  input  logic [31:0] bist_cycles,
  input  logic [28:0] bist_result,       // BIST_RESULT[register_address[2:0]]
  input  logic        bist_busy,

  // SETTINGS
  output logic [5:0]  coherent,
  output logic [7:0]  symmetry_threshold,
  output logic [7:0]  width_minimum,
  output logic [7:0]  width_maximum,
  output logic [3:0]  peak_spacing,
  output logic [11:0] alarm_enable,

  // EVENTS
  input  logic        dropped_event,
  input  logic        read_late_event,
  input  logic        alarm_raised_event,

  // STATUS
  input  logic        offset_valid,
  input  logic        results_valid,
  input  logic        offset_pending,
  input  logic        running,
  input  logic [31:0] offset,
  input  logic [11:0] symmetry_fails,
  input  logic [11:0] width_fails,
  input  logic        alarm,
  input  logic [31:0] dropped_count,
  input  logic [15:0] slot_cycles_max,
  input  logic [15:0] slot_cycles_last,
  input  logic [22:0] block_number,
  input  logic [22:0] swap_block_number,
  input  logic [31:0] l1_stamp,
  input  logic [31:0] l2_stamp,
  input  logic [31:0] epoch_count,
  input  logic [34:0] peak_word          // registered PEAK[register_address[3:0]]
);

  // The kit has no flop with an asynchronous set outside its scan flop, so
  // registers with a non-zero reset value are stored as the XOR with that
  // value and reset to zero.
  localparam logic [5:0]  COHERENT_RESET = 6'd1;
  localparam logic [39:0] MONITOR_RESET = {12'hfff, 4'd2, 8'd224, 8'd32, 8'd64};

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_OFFSET = 6'h03;
  localparam logic [5:0] ADDRESS_COHERENT = 6'h04;
  localparam logic [5:0] ADDRESS_MONITOR = 6'h05;
  localparam logic [5:0] ADDRESS_ALARM = 6'h06;
  localparam logic [5:0] ADDRESS_EVENTS = 6'h07;
  localparam logic [5:0] ADDRESS_DROPPED = 6'h08;
  localparam logic [5:0] ADDRESS_SLOT_CYCLES = 6'h09;
  localparam logic [5:0] ADDRESS_BLOCK = 6'h0a;
  localparam logic [5:0] ADDRESS_L1_STAMP = 6'h0b;
  localparam logic [5:0] ADDRESS_L2_STAMP = 6'h0c;
  localparam logic [5:0] ADDRESS_EPOCHS = 6'h0d;
  localparam logic [5:0] ADDRESS_BIST = 6'h0e;
  localparam logic [5:0] ADDRESS_BIST_CYCLES = 6'h0f;

  logic        core_reset_q;
  logic        l1_reset_q;
  logic        l2_reset_q;
  logic        measure_q;
  logic        hold_q;
  logic [5:0]  coherent_q;
  logic        monitor_clock;
  logic [39:0] monitor_q;
  logic [39:0] monitor;
  logic [2:0]  events_q;
  logic [2:0]  events_clear;
  logic        write_control;
  logic        write_coherent;
  logic        write_monitor;
  logic        write_events;

  // WRITE DECODE
  assign write_control = register_write & (register_address == ADDRESS_CONTROL);
  assign write_coherent = register_write & (register_address == ADDRESS_COHERENT);
  assign write_monitor = register_write & (register_address == ADDRESS_MONITOR);
  assign write_events = register_write & (register_address == ADDRESS_EVENTS);
  assign offset_write = register_write & (register_address == ADDRESS_OFFSET);
  assign bist_write = register_write & (register_address == ADDRESS_BIST);

  // CONTROL
  // The hardware's clear of measure wins over a host write in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q <= 1'b0;
      l1_reset_q <= 1'b0;
      l2_reset_q <= 1'b0;
      measure_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      if (write_control) begin
        core_reset_q <= register_write_data[0];
        l1_reset_q <= register_write_data[1];
        l2_reset_q <= register_write_data[2];
        hold_q <= register_write_data[5];
      end
      if (measure_done) begin
        measure_q <= 1'b0;
      end else if (write_control) begin
        measure_q <= register_write_data[4];
      end
    end
  end

  assign core_reset = core_reset_q;
  assign l1_reset = l1_reset_q;
  assign l2_reset = l2_reset_q;
  assign measure_request = measure_q;
  assign hold = hold_q;

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherent_q <= '0;
    end else if (write_coherent) begin
      coherent_q <= register_write_data[5:0] ^ COHERENT_RESET;
    end
  end

  assign coherent = coherent_q ^ COHERENT_RESET;

  // The gate is open during reset. A reset that powers up low acts in
  // simulation only at a clock edge, and a closed gate would give none.
  sqm_clock_gate u_clock_gate_monitor (
    .clk       (clk),
    .enable    (write_monitor | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (monitor_clock)
  );

  always_ff @(posedge monitor_clock or negedge rst_n) begin
    if (!rst_n) begin
      monitor_q <= '0;
    end else begin
      monitor_q <= {register_write_data[43:32], register_write_data[27:0]} ^ MONITOR_RESET;
    end
  end

  assign monitor = monitor_q ^ MONITOR_RESET;
  assign symmetry_threshold = monitor[7:0];
  assign width_minimum = monitor[15:8];
  assign width_maximum = monitor[23:16];
  assign peak_spacing = monitor[27:24];
  assign alarm_enable = monitor[39:28];

  // EVENTS
  // A hardware set wins over a host clear in the same cycle.
  assign events_clear = write_events ? register_write_data[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= (events_q & ~events_clear) | {alarm_raised_event, read_late_event, dropped_event};
    end
  end

  // READ MULTIPLEXER
  // PEAK words come from a register stage in the monitor, which loads from
  // the bridge's address while the bridge decodes it.
  always_comb begin
    register_read_data = '0;
    if (register_address[5]) begin
      register_read_data = (register_address[4:3] == 2'd0) ? {35'd0, bist_result} : 64'd0;
    end else if (register_address[4]) begin
      register_read_data = {29'd0, peak_word};
    end else begin
      case (register_address)
        ADDRESS_ID: register_read_data = {32'h53514d31, 24'd0, 8'(LAGS)};
        ADDRESS_CONTROL: register_read_data = {58'd0, hold_q, measure_q, 1'b0, l2_reset_q, l1_reset_q, core_reset_q};
        ADDRESS_STATUS: register_read_data = {59'd0, bist_busy, running, offset_pending, results_valid, offset_valid};
        ADDRESS_OFFSET: register_read_data = {32'd0, offset};
        ADDRESS_COHERENT: register_read_data = {58'd0, coherent};
        ADDRESS_MONITOR: register_read_data = {20'd0, monitor[39:28], 4'd0, monitor[27:0]};
        ADDRESS_ALARM: register_read_data = {31'd0, alarm, 4'd0, width_fails, 4'd0, symmetry_fails};
        ADDRESS_EVENTS: register_read_data = {61'd0, events_q};
        ADDRESS_DROPPED: register_read_data = {32'd0, dropped_count};
        ADDRESS_SLOT_CYCLES: register_read_data = {32'd0, slot_cycles_last, slot_cycles_max};
        ADDRESS_BLOCK: register_read_data = {9'd0, swap_block_number, 9'd0, block_number};
        ADDRESS_L1_STAMP: register_read_data = {32'd0, l1_stamp};
        ADDRESS_L2_STAMP: register_read_data = {32'd0, l2_stamp};
        ADDRESS_EPOCHS: register_read_data = {32'd0, epoch_count};
        ADDRESS_BIST: register_read_data = {51'd0, bist_status};
        ADDRESS_BIST_CYCLES: register_read_data = {32'd0, bist_cycles};
        default: register_read_data = '0;
      endcase
    end
  end

endmodule
