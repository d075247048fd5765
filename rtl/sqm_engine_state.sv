// State words of the six satellites: carrier NCOs, delay, reseed and the state memory port.
module sqm_engine_state
  import sqm_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // SEQUENCE
  input  logic                         writeback_start,   // write back, then read ahead, from the next cycle
  input  logic                         load_start,        // read only, from the next cycle
  input  logic [2:0]                   write_slot,
  input  logic [2:0]                   read_slot,
  output logic                         ready,             // last cycle of a sequence
  output logic                         cleared,           // all words cleared after reset

  // CARRIERS AND DELAY
  input  logic                         l1_advance,
  input  logic                         l2_advance,
  input  logic [9:0]                   step,              // slot step of the L2 sample being selected
  output logic [2:0]                   l1_phase_top,
  output logic [2:0]                   l2_phase_top,
  output logic signed [9:0]            steered_delay,

  // HOST
  input  logic                         host_request,
  input  logic                         host_write,
  input  logic [5:0]                   host_address,
  input  logic [63:0]                  host_write_data,
  output logic                         host_grant,
  output logic [63:0]                  read_data,         // last word read, for engine and host

  // MEMORY PORT
  output logic                         memory_enable,
  output logic                         memory_write,
  output logic [5:0]                   memory_address,
  output logic [63:0]                  memory_write_data,
  input  logic [63:0]                  memory_read_data,

  // SELF-TEST
  // A self-test read also opens the read register's gate, through read_pending.
  input  logic                         bist_select,       // the self-test owns the memory port
  input  logic                         bist_enable,
  input  logic                         bist_write,
  input  logic [5:0]                   bist_address,
  input  logic [63:0]                  bist_write_data
);

  localparam logic signed [DELAY_BITS:0] DELAY_MAX = (DELAY_BITS+1)'(DELAY_LIMIT) <<< 16;
  localparam logic signed [DELAY_BITS:0] DELAY_MIN = -DELAY_MAX;
  localparam logic [63:0] HOST_WORD1_MASK = 64'hFF03_FFFF_FFFF_FFFF;
  localparam int L2_SELECT_STEP = 5;

  logic                         sequence_active;
  logic [3:0]                   sequence_step;
  logic [2:0]                   write_slot_q;
  logic [2:0]                   read_slot_q;
  logic [5:0]                   clear_address;
  logic                         engine_access;
  logic                         engine_write;
  logic [5:0]                   engine_address;
  logic [63:0]                  engine_write_data;
  logic                         port_write;
  logic                         read_pending;
  logic                         read_data_clk;
  logic                         write_data_clk;

  logic                         l1_phase_clk;
  logic                         l2_phase_clk;
  logic                         frequency_clk;
  logic                         delay_clk;
  logic                         next_delay_clk;
  logic                         capture_clk;
  logic [PHASE_BITS-1:0]        l1_phase;
  logic [PHASE_BITS-1:0]        l2_phase;
  logic [PHASE_BITS-1:0]        l1_frequency;
  logic [PHASE_BITS-1:0]        l2_frequency;
  logic signed [DELAY_BITS-1:0] delay;
  logic signed [DELAY_BITS-1:0] next_delay;
  logic [PHASE_BITS-1:0]        l2_phase_next;
  logic [7:0]                   echo;

  logic                         load_delay;
  logic                         load_phases;
  logic                         check_reseed;
  logic                         reseed;
  logic                         load_frequencies;
  logic signed [DELAY_BITS:0]   delay_sum;
  logic signed [DELAY_BITS-1:0] delay_limited;
  logic signed [9:0]            delay_integer;
  logic signed [9:0]            delay_steered;
  logic signed [9:0]            next_steered;
  logic [9:0]                   capture_step;

  // SEQUENCE
  // Steps 0 and 1 write words 2 and 3 of the slot just streamed. Steps 2 to 5
  // read words 3, 2, 1 and 0 of the next slot, and steps 5 to 8 take them in.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_step <= '0;
      write_slot_q <= '0;
      read_slot_q <= '0;
    end else if (writeback_start) begin
      sequence_active <= 1'b1;
      sequence_step <= 4'd0;
      write_slot_q <= write_slot;
      read_slot_q <= read_slot;
    end else if (load_start) begin
      sequence_active <= 1'b1;
      sequence_step <= 4'd2;
      read_slot_q <= read_slot;
    end else if (sequence_active) begin
      sequence_active <= !ready;
      sequence_step <= sequence_step + 4'd1;
    end
  end

  assign ready = sequence_active && (sequence_step == 4'd8);

  // CLEAR AFTER RESET
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      cleared <= 1'b0;
    end else if (!cleared) begin
      clear_address <= clear_address + 6'd1;
      cleared <= clear_address == 6'd63;
    end
  end

  // MEMORY PORT
  always_comb begin
    engine_access = 1'b1;
    engine_write = 1'b0;
    engine_address = {1'b0, read_slot_q, 2'd0};
    engine_write_data = '0;
    if (!cleared) begin
      engine_write = 1'b1;
      engine_address = clear_address;
    end else if (sequence_active && sequence_step == 4'd0) begin
      engine_write = 1'b1;
      engine_address = {1'b0, write_slot_q, 2'd2};
      engine_write_data = {echo, 8'd0, l2_phase_next, l1_phase};
    end else if (sequence_active && sequence_step == 4'd1) begin
      engine_write = 1'b1;
      engine_address = {1'b0, write_slot_q, 2'd3};
      engine_write_data = 64'(unsigned'(next_delay));
    end else if (sequence_active && sequence_step >= 4'd2 && sequence_step <= 4'd5) begin
      engine_address = {1'b0, read_slot_q, 2'(4'd5 - sequence_step)};
    end else begin
      engine_access = 1'b0;
    end
  end

  assign host_grant = host_request & ~engine_access;
  assign port_write = engine_access ? engine_write : (host_request & host_write);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      read_pending <= 1'b0;
    end else if (bist_select) begin
      memory_enable <= bist_enable;
      memory_write <= bist_write;
      memory_address <= bist_address;
      read_pending <= memory_enable & ~memory_write;
    end else begin
      memory_enable <= engine_access | host_request;
      memory_write <= port_write;
      memory_address <= engine_access ? engine_address : host_address;
      read_pending <= memory_enable & ~memory_write;
    end
  end

  sqm_clock_gate u_write_data_gate (
    .clk       (clk_core),
    .enable    (port_write | bist_select),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  // Unlisted bits of host word 1 are dropped here, so they read as zero.
  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_data <= '0;
    end else if (bist_select) begin
      memory_write_data <= bist_write_data;
    end else if (engine_access) begin
      memory_write_data <= engine_write_data;
    end else if (host_address[0]) begin
      memory_write_data <= host_write_data & HOST_WORD1_MASK;
    end else begin
      memory_write_data <= host_write_data;
    end
  end

  sqm_clock_gate u_read_data_gate (
    .clk       (clk_core),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_read_data;
    end
  end

  // WORD LOADS
  assign load_delay = sequence_active && sequence_step == 4'd5;
  assign load_phases = sequence_active && sequence_step == 4'd6;
  assign check_reseed = sequence_active && sequence_step == 4'd7;
  assign reseed = check_reseed && (read_data[63:56] != echo);
  assign load_frequencies = ready;

  // CARRIER NCOS
  sqm_clock_gate u_l1_phase_gate (
    .clk       (clk_core),
    .enable    (l1_advance | load_phases | reseed),
    .scan_en   (scan_en),
    .gated_clk (l1_phase_clk)
  );

  always_ff @(posedge l1_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_phase <= '0;
    end else if (load_phases) begin
      l1_phase <= read_data[23:0];
    end else if (reseed) begin
      l1_phase <= {read_data[15:0], 8'd0};
    end else begin
      l1_phase <= l1_phase + l1_frequency;
    end
  end

  sqm_clock_gate u_l2_phase_gate (
    .clk       (clk_core),
    .enable    (l2_advance | load_phases | reseed),
    .scan_en   (scan_en),
    .gated_clk (l2_phase_clk)
  );

  always_ff @(posedge l2_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_phase <= '0;
    end else if (load_phases) begin
      l2_phase <= read_data[47:24];
    end else if (reseed) begin
      l2_phase <= {read_data[31:16], 8'd0};
    end else begin
      l2_phase <= l2_phase + l2_frequency;
    end
  end

  assign l1_phase_top = l1_phase[PHASE_BITS-1 -: 3];
  assign l2_phase_top = l2_phase[PHASE_BITS-1 -: 3];

  sqm_clock_gate u_frequency_gate (
    .clk       (clk_core),
    .enable    (load_frequencies),
    .scan_en   (scan_en),
    .gated_clk (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_frequency <= '0;
      l2_frequency <= '0;
    end else begin
      l1_frequency <= read_data[23:0];
      l2_frequency <= read_data[47:24];
    end
  end

  // RESEED ECHO
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      echo <= '0;
    end else if (load_phases || reseed) begin
      echo <= read_data[63:56];
    end
  end

  // DELAY
  sqm_clock_gate u_delay_gate (
    .clk       (clk_core),
    .enable    (load_delay | reseed),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (reseed) begin
      delay <= {read_data[49:32], 8'd0};
    end else begin
      delay <= read_data[DELAY_BITS-1:0];
    end
  end

  // The rate is used once, as word 0 is taken in, and is not kept.
  assign delay_sum = delay + (DELAY_BITS+1)'(signed'(read_data[63:48]));
  assign delay_limited = delay_sum > DELAY_MAX ? DELAY_BITS'(DELAY_MAX)
                       : delay_sum < DELAY_MIN ? DELAY_BITS'(DELAY_MIN)
                       : DELAY_BITS'(delay_sum);
  assign delay_integer = 10'(delay >>> 16);
  assign delay_steered = delay_integer > 10'sd256 ? 10'sd256
                       : delay_integer < -10'sd256 ? -10'sd256
                       : delay_integer;

  sqm_clock_gate u_next_delay_gate (
    .clk       (clk_core),
    .enable    (load_frequencies),
    .scan_en   (scan_en),
    .gated_clk (next_delay_clk)
  );

  always_ff @(posedge next_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_delay <= '0;
      steered_delay <= '0;
    end else begin
      next_delay <= delay_limited;
      steered_delay <= delay_steered;
    end
  end

  // L2 PHASE WRITE-BACK
  // The stored L2 phase advances 512 + d' - d steps, which is the phase of the
  // L2 sample selected at that offset.
  assign next_steered = 10'(next_delay >>> 16);
  assign capture_step = 10'(L2_SELECT_STEP + BLOCK_SAMPLES) + 10'(next_steered - steered_delay);

  sqm_clock_gate u_capture_gate (
    .clk       (clk_core),
    .enable    (l2_advance && step == capture_step),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_phase_next <= '0;
    end else begin
      l2_phase_next <= l2_phase;
    end
  end

endmodule
