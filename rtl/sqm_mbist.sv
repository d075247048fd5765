// Self-test of the engine's accumulator, snapshot and state memories, one after another.
module sqm_mbist (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  // RUN
  input  logic        bist_run,
  output logic [2:0]  bist_done,         // memory m's test has ended; its result fields are loaded
  output logic [2:0]  bist_fail,
  output logic [23:0] bist_address,
  output logic [17:0] bist_bit,
  output logic [11:0] bist_pass,
  output logic        active,            // the test owns the memory ports and refuses the host

  // MEMORY OPERATION
  output logic        accum_enable,
  output logic        snapshot_enable,
  output logic        state_enable,
  output logic        write,
  output logic [7:0]  address,
  output logic [63:0] write_data,
  output logic [63:0] accum_mask,
  output logic [63:0] snapshot_mask,
  output logic [63:0] state_mask,

  // READ REGISTERS
  output logic        accum_strobe,
  output logic        snapshot_strobe,
  output logic        snapshot_selected,  // the host port's select passes the snapshot, else the state memory
  input  logic [63:0] accum_read,
  input  logic [63:0] host_read           // snapshot or state read register, through the host port's select
);

  localparam int MEMORIES = 3;

  logic       launched_q;
  logic [1:0] memory_q;
  logic       start_q;
  logic       march_done;
  logic       op_enable;
  logic       data_even;
  logic       data_odd;
  logic       mask_even;
  logic       mask_odd;
  logic       read_strobe;
  logic       fail;
  logic [7:0] fail_address;
  logic [5:0] fail_bit;
  logic [3:0] fail_pass;
  logic [7:0] last_address;
  logic [63:0] read_data;
  logic [MEMORIES-1:0] selected;
  logic [MEMORIES-1:0] mask_even_q;
  logic [MEMORIES-1:0] mask_odd_q;

  // RUN CLOCK
  // Only the result registers keep the free clock. The gate stays open for
  // one edge after the run ends, which lets the abort clear the sequencer,
  // and during reset, so that a reset held from power-up reaches the
  // registers in simulation too.
  logic run_clk;

  sqm_clock_gate u_run_gate (
    .clk       (clk_core),
    .enable    (bist_run | active | launched_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  // RUN CONTROL
  // The run input is registered once, and its fall aborts the March at the
  // next edge.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      launched_q <= 1'b0;
      memory_q <= 2'd0;
      start_q <= 1'b0;
      bist_done <= '0;
    end else begin
      active <= bist_run;
      start_q <= 1'b0;
      if (!active) begin
        launched_q <= 1'b0;
        memory_q <= 2'd0;
        bist_done <= '0;
      end else if (!launched_q) begin
        launched_q <= 1'b1;
        start_q <= 1'b1;
      end else if (march_done) begin
        bist_done[memory_q] <= 1'b1;
        if (memory_q != 2'(MEMORIES - 1)) begin
          memory_q <= memory_q + 2'd1;
          start_q <= 1'b1;
        end
      end
    end
  end

  assign last_address = memory_q == 2'd2 ? 8'd63 : 8'd255;

  // MARCH
  // Operations reach the memory input registers one cycle after the March
  // presents them, and the read registers hold the word two cycles later.
  sqm_march #(
    .DATA_BITS    (64),
    .READ_LATENCY (3)
  ) u_march (
    .clk          (run_clk),
    .rst_n        (rst_n),
    .start        (start_q),
    .abort        (~active),
    .last_address (last_address),
    .busy         (),
    .done         (march_done),
    .op_enable    (op_enable),
    .op_write     (write),
    .op_address   (address),
    .data_even    (data_even),
    .data_odd     (data_odd),
    .mask_even    (mask_even),
    .mask_odd     (mask_odd),
    .read_data    (read_data),
    .read_strobe  (read_strobe),
    .fail         (fail),
    .fail_address (fail_address),
    .fail_bit     (fail_bit),
    .fail_pass    (fail_pass)
  );

  // MEMORY SELECT
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      selected[m] = memory_q == 2'(m);
    end
  end

  assign accum_enable = op_enable & selected[0];
  assign snapshot_enable = op_enable & selected[1];
  assign state_enable = op_enable & selected[2];
  assign accum_strobe = read_strobe & selected[0];
  assign snapshot_strobe = read_strobe & selected[1];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      write_data[i] = (i % 2 == 1) ? data_odd : data_even;
    end
  end

  assign snapshot_selected = selected[1];
  assign read_data = selected[0] ? accum_read : host_read;

  // WRITE MASKS
  // These sit beside the memory input registers and read all ones outside
  // the write-mask passes of the memory under test.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_even_q <= '1;
      mask_odd_q <= '1;
    end else begin
      for (int m = 0; m < MEMORIES; m++) begin
        mask_even_q[m] <= mask_even | ~selected[m] | ~active;
        mask_odd_q[m] <= mask_odd | ~selected[m] | ~active;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      accum_mask[i] = (i % 2 == 1) ? mask_odd_q[0] : mask_even_q[0];
      snapshot_mask[i] = (i % 2 == 1) ? mask_odd_q[1] : mask_even_q[1];
      state_mask[i] = (i % 2 == 1) ? mask_odd_q[2] : mask_even_q[2];
    end
  end

  // RESULTS
  // Each memory's fields load at the end of its test and are cleared when a
  // run starts.
  logic                clear;
  logic [MEMORIES-1:0] result_clk;

  assign clear = active & ~launched_q;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_result
    sqm_clock_gate u_result_gate (
      .clk       (clk_core),
      .enable    (clear | (march_done & selected[m])),
      .scan_en   (scan_en),
      .gated_clk (result_clk[m])
    );

    always_ff @(posedge result_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[m] <= 1'b0;
        bist_address[8*m +: 8] <= 8'd0;
        bist_bit[6*m +: 6] <= 6'd0;
        bist_pass[4*m +: 4] <= 4'd0;
      end else if (clear) begin
        bist_fail[m] <= 1'b0;
        bist_address[8*m +: 8] <= 8'd0;
        bist_bit[6*m +: 6] <= 6'd0;
        bist_pass[4*m +: 4] <= 4'd0;
      end else begin
        bist_fail[m] <= fail;
        bist_address[8*m +: 8] <= fail_address;
        bist_bit[6*m +: 6] <= fail_bit;
        bist_pass[4*m +: 4] <= fail_pass;
      end
    end
  end

endmodule
