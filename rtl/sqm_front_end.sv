// Band front end: sample capture, word packing, ring writes, word pointer and epoch stamp.
module sqm_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  sample,
  input  logic        epoch,

  // RING WRITE PORT
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,

  // TO THE CORE
  output logic [28:0] word_pointer,    // Gray-coded count of words written
  output logic [31:0] stamp,
  output logic        stamp_toggle,
  output logic        ready            // three cycles out of reset
);

  logic [3:0]  sample_q;
  logic [27:0] pack_q;
  logic [31:0] sample_count_q;
  logic        write_enable_q;
  logic [28:0] word_pointer_q;
  logic [2:0]  ready_q;
  logic        epoch_sync;
  logic        epoch_delay_q;
  logic        epoch_rise;
  logic        stamp_clock;
  logic [31:0] stamp_q;
  logic        stamp_loaded_q;
  logic        stamp_toggle_q;

  // CAPTURE AND PACKING
  // sample_count_q is the number of samples captured so far. A word is written
  // in the cycle after its eighth sample is captured, and the pointer moves at
  // the end of that write cycle, so the core never sees a word before it is in
  // the ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      pack_q <= '0;
      sample_count_q <= '0;
      write_enable_q <= 1'b0;
      word_pointer_q <= '0;
    end else begin
      sample_q <= sample;
      pack_q <= {sample_q, pack_q[27:4]};
      sample_count_q <= sample_count_q + 32'd1;
      write_enable_q <= (sample_count_q[2:0] == 3'd7);
      word_pointer_q <= sample_count_q[31:3] ^ (sample_count_q[31:3] >> 1);
    end
  end

  assign write_enable = write_enable_q;
  assign write_address = sample_count_q[10:3] - 8'd1;
  assign write_data = {sample_q, pack_q};
  assign word_pointer = word_pointer_q;

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= {ready_q[1:0], 1'b1};
    end
  end

  assign ready = ready_q[2];

  // EPOCH STAMP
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

  // An epoch that is already high when the reset ends looks like a rising
  // edge two cycles later. Gating the edge with ready drops it, so a stamp is
  // only taken on a real edge.
  assign epoch_rise = epoch_sync & ~epoch_delay_q & ready;

  // The gate is open during reset. A reset that powers up low acts in
  // simulation only at a clock edge, and a closed gate would give none.
  sqm_clock_gate u_clock_gate_stamp (
    .clk       (clk),
    .enable    (epoch_rise | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stamp_clock)
  );

  always_ff @(posedge stamp_clock or negedge rst_n) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= sample_count_q;
    end
  end

  // The toggle flips one cycle after the stamp is latched.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_loaded_q <= 1'b0;
      stamp_toggle_q <= 1'b0;
    end else begin
      stamp_loaded_q <= epoch_rise;
      stamp_toggle_q <= stamp_toggle_q ^ stamp_loaded_q;
    end
  end

  assign stamp = stamp_q;
  assign stamp_toggle = stamp_toggle_q;

endmodule
