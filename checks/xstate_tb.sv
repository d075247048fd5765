// Four-state run of the chip from reset through three epoch strobes, holding the control outputs known.
`timescale 1ns / 1ps

module xstate_tb;

  import sqm_pkg::*;

  localparam real CORE_HALF = 3.491;       // 143.22 MHz
  localparam real BAND_HALF = 24.438;      // 20.46 MHz
  localparam real SPI_HALF = 50.0;         // 10 MHz
  localparam real RESET_NS = 500.0;
  localparam real EPOCH_GAP_NS = 205000.0; // eight blocks, the specification's shortest gap
  localparam int  EPOCHS = 3;
  localparam real TAIL_NS = 60000.0;       // after the last strobe, for the swap block and the monitor pass

  logic        clk_core = 1'b0;
  logic        l1_clk = 1'b0;
  logic        l2_clk = 1'b0;
  logic [3:0]  l1_data = 4'd0;
  logic [3:0]  l2_data = 4'd0;
  logic        rst_n = 1'b0;
  logic        epoch = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         alarm;
  wire  [3:0]  scan_out;

  logic        watching = 1'b0;
  int          unknown = 0;
  int          failures = 0;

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
  // The bands start out of phase with the core and with each other.
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #7.3;
    forever #(BAND_HALF) l1_clk = ~l1_clk;
  end
  initial begin
    #19.1;
    forever #(BAND_HALF) l2_clk = ~l2_clk;
  end

  // BAND STREAMS
  // Samples change on the falling edge and are taken on the rising one.
  always @(negedge l1_clk) l1_data <= 4'($urandom);
  always @(negedge l2_clk) l2_data <= 4'($urandom);

  // UNKNOWN OUTPUTS
  always @(alarm, spi_miso, scan_out, posedge clk_core) begin
    if (watching && ($isunknown(alarm) || $isunknown(spi_miso) || $isunknown(scan_out))) begin
      if (unknown < 10) begin
        $display("%.3f us: unknown output, alarm %b, spi_miso %b, scan_out %b", $realtime / 1000.0, alarm, spi_miso, scan_out);
      end
      unknown++;
    end
  end

  // SPI
  task automatic spi_read(input logic [15:0] address, output logic [63:0] value);
    logic [31:0] header;
    header = {8'h0B, address, 8'h00};
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = header[i];
      #(SPI_HALF) spi_sclk = 1'b1;
      #(SPI_HALF) spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      #(SPI_HALF) spi_sclk = 1'b1;
      value[i] = spi_miso;
      #(SPI_HALF) spi_sclk = 1'b0;
    end
    #(SPI_HALF) spi_cs_n = 1'b1;
    #(4 * SPI_HALF);
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [63:0] mask, input logic [63:0] wanted,
                             input string what);
    logic [63:0] value;
    spi_read(address, value);
    $display("%.3f us: read 0x%04h = 0x%016h (%s)", $realtime / 1000.0, address, value, what);
    if ($isunknown(value) || (value & mask) !== (wanted & mask)) begin
      $display("%.3f us: 0x%04h should hold 0x%016h under mask 0x%016h", $realtime / 1000.0, address, wanted, mask);
      failures++;
    end
  endtask

  // RUN
  initial begin
    #(RESET_NS) rst_n = 1'b1;
    watching = 1'b1;
    #2000;

    // Reads before any epoch. The state memories are cleared after reset.
    expect_word(16'h0000, 64'hFFFF_FFFF_0000_00FF, {32'h5351_4D31, 24'd0, 8'(LAGS)}, "ID");
    expect_word(16'h0002, 64'h0000_0000_0000_0003, 64'd0, "STATUS, no offset and no results");
    expect_word(16'h1000, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0, "STATE, engine 0 word 0");

    for (int e = 0; e < EPOCHS; e++) begin
      epoch = 1'b1;
      #1000 epoch = 1'b0;
      #20000;
      expect_word(16'h0006, 64'd0, 64'd0, "ALARM");
      #((e < EPOCHS - 1) ? EPOCH_GAP_NS - 31000.0 : TAIL_NS);
    end

    // After three strobes the offset was measured at the first, and the
    // second swap block made the results valid.
    expect_word(16'h0002, 64'h0000_0000_0000_0003, 64'd3, "STATUS, offset and results valid");
    expect_word(16'h000D, 64'h0000_0000_FFFF_FFFF, 64'd2, "EPOCHS");
    expect_word(16'h0010, 64'h0000_0004_0000_0000, 64'h0000_0004_0000_0000, "PEAK[0] valid");
    expect_word(16'h2000, 64'd0, 64'd0, "SNAPSHOT, engine 0 word 0");

    $display("unknown control outputs after reset: %0d, reads off their expected value: %0d", unknown, failures);
    if (unknown > 0 || failures > 0) begin
      $display("XSTATE FAIL");
      $error("unknown outputs or wrong reads");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

endmodule
