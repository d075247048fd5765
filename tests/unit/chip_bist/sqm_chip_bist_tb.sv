// Smoke testbench of the chip's memory self-test, run over SPI through the pins.
`timescale 1ns / 1ps

module sqm_chip_bist_tb;

  localparam realtime BAND_HALF = 24.4375ns;
  localparam realtime SPI_HALF = 50ns;
  localparam realtime SPI_GAP = 200ns;
  localparam int POLL_LIMIT = 400;
  localparam realtime WATCHDOG = 20ms;

  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] EVENTS = 16'h0007;
  localparam logic [15:0] BLOCK = 16'h000A;
  localparam logic [15:0] BIST = 16'h000E;
  localparam logic [15:0] BIST_CYCLES = 16'h000F;
  localparam logic [15:0] BIST_RESULT = 16'h0020;
  localparam logic [15:0] STATE = 16'h1000;
  localparam logic [63:0] HOLD = 64'h20;
  localparam logic [63:0] RESULT_PASS = 64'h3;        // done, pass
  localparam logic [63:0] RESULT_NOT_RUN = 64'h11;    // done, not_run

  // Run lengths in core cycles. A March of N words takes 28N+6 cycles, and a
  // fill pass at least 256 band cycles of about 7 core cycles each.
  localparam int ENGINES_LEAST = 2 * (28 * 256 + 6) + (28 * 64 + 6);
  localparam int BUFFERS_LEAST = 2 * (28 * 256 + 6) + 4 * 256 * 7;
  localparam int NOT_RUN_LEAST = BUFFERS_LEAST / 2 + (28 * 256 + 6) + 16384;
  localparam int CYCLES_SLACK = 3000;

  // PINS
  logic       l1_clk = 1'b0;
  logic       l2_clk = 1'b0;
  logic [3:0] l1_data = '0;
  logic [3:0] l2_data = '0;
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       epoch = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        alarm;
  wire  [3:0] scan_out;

  sqm_chip dut (
    .l1_clk    (l1_clk),
    .l1_data   (l1_data),
    .l2_clk    (l2_clk),
    .l2_data   (l2_data),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .epoch     (epoch),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .alarm     (alarm),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real period_ns = 6.982;
  bit  l2_running = 1'b1;
  int  failures = 0;
  int  checks = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      clk_core = ~clk_core;
    end
  end

  // The band clocks start after a phase of their own against clk_core.
  real l1_phase_ns = 0.0;
  real l2_phase_ns = 0.0;

  initial begin
    void'($value$plusargs("l1_phase_ns=%f", l1_phase_ns));
    #(l1_phase_ns * 1ns);
    forever #(BAND_HALF) l1_clk = ~l1_clk;
  end

  initial begin
    void'($value$plusargs("l2_phase_ns=%f", l2_phase_ns));
    #(l2_phase_ns * 1ns);
    forever #(BAND_HALF) l2_clk = l2_running ? ~l2_clk : 1'b0;
  end

  always @(posedge l1_clk) l1_data <= 4'($urandom);

  always @(posedge l2_clk) l2_data <= 4'($urandom);

  // CHECKS
  function automatic void expect_value(string what, logic [63:0] seen, logic [63:0] wanted, logic [63:0] mask);
    checks++;
    if ((seen & mask) !== (wanted & mask)) begin
      failures++;
      $display("%t BENCH FAIL %s: read %h, expected %h (mask %h)", $realtime, what, seen, wanted, mask);
    end else begin
      $display("%t ok   %s: %h", $realtime, what, seen);
    end
  endfunction

  // SPI MASTER
  task automatic spi_bit(input bit value, output logic seen);
    spi_mosi = value;
    #(SPI_HALF);
    spi_sclk = 1'b1;
    seen = spi_miso;
    #(SPI_HALF);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [63:0] data,
                           output logic [63:0] answer);
    logic seen;
    spi_cs_n = 1'b0;
    for (int i = 7; i >= 0; i--) spi_bit(command[i], seen);
    for (int i = 15; i >= 0; i--) spi_bit(address[i], seen);
    if (command == 8'h0B) begin
      for (int i = 0; i < 8; i++) spi_bit(1'b0, seen);
    end
    for (int i = 63; i >= 0; i--) begin
      spi_bit(data[i], seen);
      answer[i] = seen;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [63:0] value);
    logic [63:0] unused;
    spi_frame(8'h02, address, value, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [63:0] value);
    spi_frame(8'h0B, address, 64'd0, value);
  endtask

  task automatic pulse_epoch();
    epoch = 1'b1;
    #(1us);
    epoch = 1'b0;
  endtask

  // Polls STATUS until running reads as wanted.
  task automatic wait_running(input logic wanted, input string what);
    logic [63:0] value;
    int          polls = 0;
    do begin
      spi_read(STATUS, value);
      polls++;
    end while (value[3] !== wanted && polls < POLL_LIMIT);
    expect_value(what, value, {60'd0, wanted, 3'd0}, 64'h8);
  endtask

  // Polls BLOCK until it reads other than the given value.
  task automatic wait_block(input logic [63:0] last, input string what, output logic [63:0] value);
    int polls = 0;
    do begin
      spi_read(BLOCK, value);
      polls++;
    end while (value[31:0] == last[31:0] && polls < POLL_LIMIT);
    checks++;
    if (value[31:0] == last[31:0]) begin
      failures++;
      $display("%t BENCH FAIL %s: BLOCK stays %h", $realtime, what, value);
    end else begin
      $display("%t ok   %s: BLOCK %h", $realtime, what, value);
    end
  endtask

  // RUNS
  // Starts a run, checks that it shows as busy, polls BIST until it ends and
  // reads the results of its memories and its length.
  task automatic run(input int start_bits, input logic [63:0] wanted [8], input string name,
                     input int cycles_least, input int cycles_most);
    logic [63:0] value;
    int          polls;
    logic [63:0] busy_bit;
    int          first;
    int          last;

    busy_bit = 64'(start_bits);
    first = (start_bits == 1) ? 0 : 6;
    last = (start_bits == 1) ? 5 : 7;
    spi_write(BIST, 64'(start_bits));
    spi_read(BIST, value);
    expect_value({name, ": BIST busy, not refused"}, value, busy_bit, 64'h1f03);
    spi_read(STATUS, value);
    expect_value({name, ": STATUS.bist_busy"}, value, 64'h10, 64'h10);
    if (start_bits == 1) begin
      spi_read(STATE, value);
      expect_value({name, ": STATE read while busy"}, value, 64'd0, '1);
    end
    polls = 0;
    do begin
      spi_read(BIST, value);
      polls++;
    end while ((value & busy_bit) != 0 && polls < POLL_LIMIT);
    expect_value({name, ": BIST after the run"}, value, 64'd0, 64'h1f03);
    for (int memory = first; memory <= last; memory++) begin
      spi_read(BIST_RESULT + 16'(memory), value);
      expect_value($sformatf("%s: BIST_RESULT[%0d]", name, memory), value, wanted[memory], '1);
    end
    spi_read(BIST_CYCLES, value);
    checks++;
    if (value < 64'(cycles_least) || value > 64'(cycles_most)) begin
      failures++;
      $display("%t BENCH FAIL %s: BIST_CYCLES %0d, expected %0d to %0d", $realtime, name, value, cycles_least,
               cycles_most);
    end
    $display("FIGURE %s_cycles %0d", name, value);
    spi_read(EVENTS, value);
    expect_value({name, ": EVENTS.read_late"}, value, 64'd0, 64'h2);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] value;
    logic [63:0] wanted [8];
    logic [63:0] block_before;

    fork
      begin
        #(WATCHDOG);
        $display("BENCH FAIL watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    #(10ns);
    rst_n = 1'b0;
    #(300ns);
    rst_n = 1'b1;
    #(2us);

    spi_read(BIST_RESULT, value);
    expect_value("BIST_RESULT[0] after rst_n", value, 64'd0, '1);

    // Schedule running, so the start lacks hold and finds a block in progress
    pulse_epoch();
    wait_block(64'd0, "a block started after the first epoch", value);
    spi_write(BIST, 64'd2);
    spi_read(BIST, value);
    expect_value("start without hold: refused, not_held, running", value, 64'h700, 64'h1f03);

    // Hold stops the schedule after the block in progress
    spi_write(CONTROL, HOLD);
    wait_running(1'b0, "STATUS.running with hold");
    spi_read(BLOCK, block_before);
    #(60us);
    spi_read(BLOCK, value);
    expect_value("BLOCK stays while held", value, block_before, '1);

    // Refused with both bits
    spi_write(BIST, 64'd3);
    spi_read(BIST, value);
    expect_value("both start bits: refused, busy", value, 64'h1100, 64'h1f03);

    // Engines' run
    foreach (wanted[m]) wanted[m] = RESULT_PASS;
    run(1, wanted, "engines", ENGINES_LEAST, ENGINES_LEAST + CYCLES_SLACK);
    spi_read(CONTROL, value);
    expect_value("CONTROL.hold kept after the run", value, HOLD, 64'h37);
    spi_read(STATUS, value);
    expect_value("STATUS.offset_valid cleared by the restart", value, 64'd0, 64'h1);

    // Buffers' run, both band clocks running
    #(2us);
    run(2, wanted, "buffers", BUFFERS_LEAST, BUFFERS_LEAST + CYCLES_SLACK);

    // Buffers' run with the L2 clock stopped
    l2_running = 1'b0;
    #(1us);
    wanted[7] = RESULT_NOT_RUN;
    run(2, wanted, "buffers_l2_stopped", NOT_RUN_LEAST, NOT_RUN_LEAST + CYCLES_SLACK);

    // Aborts: hold cleared in the buffers' run, core_reset in the engines' run
    l2_running = 1'b1;
    #(2us);
    spi_write(BIST, 64'd2);
    spi_write(CONTROL, 64'd0);
    spi_read(BIST, value);
    expect_value("buffers aborted by hold: BIST idle", value, 64'd0, 64'h1f03);
    for (int memory = 6; memory < 8; memory++) begin
      spi_read(BIST_RESULT + 16'(memory), value);
      expect_value($sformatf("buffers aborted: BIST_RESULT[%0d]", memory), value, 64'h8, '1);
    end
    spi_write(CONTROL, HOLD);
    #(2us);
    spi_write(BIST, 64'd1);
    spi_write(CONTROL, HOLD | 64'd1);
    spi_write(CONTROL, HOLD);
    spi_read(BIST, value);
    expect_value("engines aborted by core_reset: BIST idle", value, 64'd0, 64'h1f03);
    for (int memory = 0; memory < 6; memory++) begin
      spi_read(BIST_RESULT + 16'(memory), value);
      expect_value($sformatf("engines aborted: BIST_RESULT[%0d]", memory), value, 64'h8, '1);
    end
    spi_read(BIST_RESULT + 16'd6, value);
    expect_value("BIST_RESULT[6] kept through the engines' run", value, 64'h8, '1);

    // Release: the restarts left BLOCK at zero, and the schedule starts
    // again once the next epoch has measured the offset.
    spi_read(BLOCK, value);
    expect_value("BLOCK cleared by the engines' restart", value, 64'd0, '1);
    spi_write(CONTROL, 64'd0);
    pulse_epoch();
    wait_block(64'd0, "a block started after hold is released", value);

    $display("%0d checks, %0d failed", checks, failures);
    if (failures != 0) $fatal(1, "BENCH FAIL %0d of %0d checks", failures, checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
