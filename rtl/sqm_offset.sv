// Band offset: epoch measurement, host writes, pending value and its application at a swap block.
module sqm_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch,

  // BANDS
  input  logic        l1_frozen,
  input  logic        l2_frozen,
  input  logic        l1_stamp_event,
  input  logic        l2_stamp_event,
  input  logic [31:0] l1_stamp,
  input  logic [31:0] l2_stamp,

  // HOST
  input  logic        measure_request,   // CONTROL.measure
  output logic        measure_done,      // clears CONTROL.measure
  input  logic        offset_write,
  input  logic [31:0] offset_write_data,

  // SCHEDULER
  output logic        epoch_rise,
  input  logic        offset_apply,      // a swap block starts with the pending value
  output logic        offset_valid,
  output logic [31:0] offset,
  output logic        offset_pending,
  output logic        apply_armed,       // the next swap block takes pending_offset
  output logic [31:0] pending_offset,
  output logic        offset_changed
);

  logic        epoch_sync;
  logic        epoch_delay_q;
  logic        start;
  logic        window_q;
  logic        requested_q;
  logic        l1_seen_q;
  logic        l2_seen_q;
  logic        measurement;
  logic        take_measurement;
  logic [31:0] measured_offset;
  logic        load_offset;
  logic [31:0] offset_next;
  logic        offset_clock;
  logic [31:0] offset_q;
  logic        valid_q;
  logic        load_pending;
  logic [31:0] pending_next;
  logic        pending_clock;
  logic [31:0] pending_offset_q;
  logic        pending_q;
  logic        armed_q;

  // EPOCH EDGE
  sqm_sync u_sync_epoch (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (epoch),
    .sync_out (epoch_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_delay_q <= 1'b0;
    end else begin
      epoch_delay_q <= epoch_sync;
    end
  end

  assign epoch_rise = epoch_sync & ~epoch_delay_q;

  // MEASUREMENT WINDOW
  // A window opens at the core's own epoch edge, which always comes before
  // either band's stamp toggle. The offset is measured only when both bands
  // report a stamp inside the same window, so both stamps belong to one strobe.
  assign start = l1_frozen | l2_frozen;
  assign measurement = window_q & l1_seen_q & l2_seen_q;
  assign take_measurement = measurement & (~valid_q | requested_q);
  assign measured_offset = l2_stamp - l1_stamp;
  assign measure_done = measurement & requested_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b0;
      requested_q <= 1'b0;
      l1_seen_q <= 1'b0;
      l2_seen_q <= 1'b0;
    end else if (start) begin
      window_q <= 1'b0;
      requested_q <= 1'b0;
      l1_seen_q <= 1'b0;
      l2_seen_q <= 1'b0;
    end else if (epoch_rise) begin
      window_q <= 1'b1;
      requested_q <= measure_request;
      l1_seen_q <= 1'b0;
      l2_seen_q <= 1'b0;
    end else begin
      window_q <= window_q & ~measurement;
      l1_seen_q <= l1_seen_q | l1_stamp_event;
      l2_seen_q <= l2_seen_q | l2_stamp_event;
    end
  end

  // ACTIVE OFFSET
  // While the offset is invalid a measurement or a host write takes effect at
  // once. The host write wins if both come in one cycle.
  always_comb begin
    load_offset = 1'b0;
    offset_next = pending_offset_q;
    if (!valid_q && offset_write) begin
      load_offset = 1'b1;
      offset_next = offset_write_data;
    end else if (!valid_q && take_measurement) begin
      load_offset = 1'b1;
      offset_next = measured_offset;
    end else if (valid_q && offset_apply) begin
      load_offset = 1'b1;
    end
  end

  // The gates are open during reset. A reset that powers up low acts in
  // simulation only at a clock edge, and a closed gate would give none.
  sqm_clock_gate u_clock_gate_offset (
    .clk       (clk),
    .enable    (load_offset | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else begin
      offset_q <= offset_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (start) begin
      valid_q <= 1'b0;
    end else if (load_offset) begin
      valid_q <= 1'b1;
    end
  end

  // PENDING OFFSET
  // A host write is armed at once and applies at the next swap block. A
  // requested measurement is armed at the following epoch edge, so it applies
  // at the first swap block of the epoch after the measuring one.
  assign load_pending = valid_q & (offset_write | take_measurement);
  assign pending_next = offset_write ? offset_write_data : measured_offset;

  sqm_clock_gate u_clock_gate_pending (
    .clk       (clk),
    .enable    (load_pending | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_offset_q <= '0;
    end else begin
      pending_offset_q <= pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      armed_q <= 1'b0;
    end else if (start) begin
      pending_q <= 1'b0;
      armed_q <= 1'b0;
    end else if (valid_q && offset_write) begin
      pending_q <= 1'b1;
      armed_q <= 1'b1;
    end else if (valid_q && take_measurement) begin
      pending_q <= 1'b1;
      armed_q <= 1'b0;
    end else if (offset_apply) begin
      pending_q <= 1'b0;
      armed_q <= 1'b0;
    end else if (epoch_rise && pending_q) begin
      armed_q <= 1'b1;
    end
  end

  // OUTPUTS
  assign offset_valid = valid_q;
  assign offset = offset_q;
  assign offset_pending = pending_q;
  assign apply_armed = pending_q & armed_q;
  assign pending_offset = pending_offset_q;

  // Any change to the values the scheduler evaluates a block with restarts its
  // evaluation, so a block always starts with one consistent set.
  assign offset_changed = start | epoch_rise | offset_write | take_measurement | offset_apply;

endmodule
