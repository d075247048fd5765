// Band front end: sample capture, word packing, ring writes, word pointer and epoch stamp.
module sqm_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  sample,
  input  logic        epoch,

  // SELF-TEST FILL
  input  logic        fill_request,    // from the core, asynchronous
  input  logic        fill_invert,     // from the core, steady while fill_request is high
  output logic        fill_done,       // held until fill_request falls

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
  logic [7:0]  write_address_q;
  logic [28:0] word_pointer_q;
  logic [2:0]  ready_q;
  logic        epoch_sync;
  logic        epoch_delay_q;
  logic        epoch_rise;
  logic        stamp_clock;
  logic [31:0] stamp_q;
  logic        stamp_loaded_q;
  logic        stamp_toggle_q;
  logic        fill_request_sync;
  logic        fill_invert_sync;
  logic        fill_active_q;
  logic [7:0]  fill_address_q;
  logic        fill_last_q;
  logic        fill_done_q;
  logic [31:0] fill_data;

  // SELF-TEST FILL
  // The core raises fill_request with the band just out of reset. The band
  // then writes every ring word once and raises fill_done one cycle after the
  // last write, so that the core's following band reset cannot cut it.
  sqm_sync #(
    .WIDTH (2)
  ) u_sync_fill (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({fill_invert, fill_request}),
    .sync_out ({fill_invert_sync, fill_request_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active_q <= 1'b0;
      fill_address_q <= '0;
      fill_last_q <= 1'b0;
      fill_done_q <= 1'b0;
    end else begin
      fill_last_q <= fill_active_q & (fill_address_q == 8'd255);
      if (fill_active_q) begin
        fill_address_q <= fill_address_q + 8'd1;
        if (fill_address_q == 8'd255) begin
          fill_active_q <= 1'b0;
        end
      end else if (fill_request_sync && !fill_done_q && !fill_last_q) begin
        fill_active_q <= 1'b1;
      end
      if (fill_last_q) begin
        fill_done_q <= 1'b1;
      end else if (!fill_request_sync) begin
        fill_done_q <= 1'b0;
      end
    end
  end

  assign fill_data = {4{fill_address_q}} ^ {32{fill_invert_sync}};
  assign fill_done = fill_done_q;

  // CAPTURE AND PACKING
  // sample_count_q is the number of samples captured so far. A word is written
  // in the cycle after its eighth sample is captured, and the pointer moves at
  // the end of that write cycle, so the core never sees a word before it is in
  // the ring. A fill takes the write registers over, and no sample word is
  // written while fill_request is seen high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      pack_q <= '0;
      sample_count_q <= '0;
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      word_pointer_q <= '0;
    end else begin
      sample_count_q <= sample_count_q + 32'd1;
      word_pointer_q <= sample_count_q[31:3] ^ (sample_count_q[31:3] >> 1);
      if (fill_active_q) begin
        sample_q <= fill_data[31:28];
        pack_q <= fill_data[27:0];
        write_enable_q <= 1'b1;
        write_address_q <= fill_address_q;
      end else begin
        sample_q <= sample;
        pack_q <= {sample_q, pack_q[27:4]};
        write_enable_q <= (sample_count_q[2:0] == 3'd7) & ~fill_request_sync;
        write_address_q <= sample_count_q[10:3];
      end
    end
  end

  assign write_enable = write_enable_q;
  assign write_address = write_address_q;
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
