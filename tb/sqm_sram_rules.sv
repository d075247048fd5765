// Rules on the engines' SRAM pins, bound into the chip testbench and its kit macros.
`timescale 1ns / 1ps

// HOST SNAPSHOT READS
// Counts, from the SPI pins, the snapshot words that the host asks each engine
// for. A read frame allows its first word and one fetched ahead as soon as its
// address is in, and one more with every data word shifted out. A write of
// BIST with bit 0 set counts as a start of the engines' self-test, refused or
// not.
module sqm_tb_host_reads (
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic epoch
);

  localparam logic [7:0] COMMAND_READ = 8'h0B;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [15:0] SNAPSHOT = 16'h2000;
  localparam logic [15:0] BIST = 16'h000E;
  localparam int HEADER_BITS = 24;
  localparam int DUMMY_BITS = 8;

  int          snapshot_words [2] = '{0, 0};
  int          epochs = 0;
  int          bist_starts = 0;
  int          bits;
  logic [23:0] header;
  bit          reading;
  logic [15:0] next_word;

  function automatic void allow(logic [15:0] word);
    if (word >= SNAPSHOT && word < SNAPSHOT + 16'h0200) snapshot_words[word[8]]++;
  endfunction

  always @(posedge epoch) epochs++;

  always @(negedge spi_cs_n) begin
    bits = 0;
    reading = 1'b0;
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0) begin
      bits++;
      if (bits <= HEADER_BITS) header = {header[22:0], spi_mosi};
      if (bits == HEADER_BITS && header[23:16] == COMMAND_READ) begin
        reading = 1'b1;
        allow(header[15:0]);
        allow(header[15:0] + 16'd1);
        next_word = header[15:0] + 16'd2;
      end
      if (reading && bits > HEADER_BITS + DUMMY_BITS && (bits - HEADER_BITS - DUMMY_BITS) % 64 == 0) begin
        allow(next_word);
        next_word++;
      end
      if (bits == HEADER_BITS + 64 && header[23:16] == COMMAND_WRITE && header[15:0] == BIST && spi_mosi === 1'b1) begin
        bist_starts++;
      end
    end
  end

endmodule

bind sqm_tb sqm_tb_host_reads u_host_reads (
  .spi_sclk (spi_sclk),
  .spi_cs_n (spi_cs_n),
  .spi_mosi (spi_mosi),
  .epoch    (epoch)
);

// SINGLE-PORT SRAM RULES
// Bound to the kit's macros, so that the rules hold on the RTL and on a
// flattened netlist alike. The memory's engine and role come from its
// instance path.
module sqm_tb_sram_rules (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  localparam int MONITOR_READS = sqm_pkg::SLOTS * (sqm_pkg::LAGS + 2);   // N[0..LAGS-1], E and L per satellite
  localparam int BIST_READS = 14 * 256;                                   // March passes 1-5 in both backgrounds, 12-15

  int  engine = -1;
  bit  snapshot = 1'b0;
  int  reads = 0;
  bit  through_reported = 1'b0;
  bit  over_reported = 1'b0;
  int  allowed;
  bit  checking;

  function automatic bit path_has(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_has(path, "u_engine0")) engine = 0;
    if (path_has(path, "u_engine1")) engine = 1;
    snapshot = path_has(path, "u_snapshot");
  end

  assign checking = sqm_tb.released && sqm_tb.rst_n;
  assign allowed = engine < 0 ? 0
                 : sqm_tb.u_host_reads.epochs * MONITOR_READS + sqm_tb.u_host_reads.snapshot_words[engine]
                   + sqm_tb.u_host_reads.bist_starts * BIST_READS;

  // NO WRITE-THROUGH
  a_no_write_through: assert property (@(posedge clk) disable iff (!checking) !(enable && write && read))
    else if (!through_reported) begin
      through_reported = 1'b1;
      sqm_tb.fail({$sformatf("a_no_write_through: %m has A_MEN, A_WEN and A_REN high in one cycle. "),
                   "That is a write-through (SRAM datasheet, Operation Tables), which also drives A_DOUT, ",
                   "and every engine access is a read or a write."});
    end

  // SNAPSHOT READS
  always @(posedge clk) begin
    if (checking && snapshot && engine >= 0 && enable === 1'b1 && write === 1'b0 && read === 1'b1) begin
      reads++;
      a_snapshot_read_used: assert (reads <= allowed)
        else if (!over_reported) begin
          over_reported = 1'b1;
          sqm_tb.fail({$sformatf("a_snapshot_read_used: engine %0d's snapshot SRAM was read %0d times, more than ",
                                 engine, reads),
                       $sformatf("%0d monitor words per epoch for %0d epochs and the %0d words the host asked for. ",
                                 MONITOR_READS, sqm_tb.u_host_reads.epochs, sqm_tb.u_host_reads.snapshot_words[engine]),
                       $sformatf("and %0d for each of %0d self-test starts. ", BIST_READS, sqm_tb.u_host_reads.bist_starts),
                       "A snapshot word is read only for the monitor, for a host read or by the self-test (Albiorix-SQM ",
                       "interface, sections Peak-shape monitor, Registers and Memory self-test)."});
        end
    end
  end

  final if (snapshot && engine >= 0)
    $display("engine %0d snapshot SRAM: %0d reads, %0d allowed", engine, reads, allowed);

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sqm_tb_sram_rules u_rules (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist sqm_tb_sram_rules u_rules (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);
