// Drives the three SRAM kinds from stimulus files and writes their read data twice a cycle.
`timescale 1ns / 1ps
`default_nettype none

module sram_models_port #(
  parameter string NAME = "",
  parameter int    ADDR_BITS = 8,
  parameter int    DATA_BITS = 32,
  parameter real   HALF = 5.0
) (
  input  wire                  clk,
  input  wire  [DATA_BITS-1:0] dout,
  output logic                 bist_clk,
  output logic                 bist_en,
  output logic                 men,
  output logic                 wen,
  output logic                 ren,
  output logic                 dly,
  output logic [ADDR_BITS-1:0] addr,
  output logic [DATA_BITS-1:0] din,
  output logic [DATA_BITS-1:0] bm,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic [DATA_BITS-1:0] bist_bm,
  output logic                 done
);

  localparam real SETTLE = 1.0;      // the second sample, this long before the rising edge
  localparam int  FIELDS = 15;

  logic bist_pulse;
  int   stimulus;
  int   trace;
  int   cycle;
  int   code;
  string folder;

  // The BIST clock skips the cycles whose pulse is clear. The pulse changes
  // only while the clock is low, so the macro's clock multiplexer never sees
  // a partial pulse when A_BIST_EN changes.
  assign bist_clk = clk & bist_pulse;

  task automatic idle();
    {bist_en, men, wen, ren, dly, addr, din, bm, bist_pulse} = '0;
    {bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm} = '0;
  endtask

  initial begin
    done = 1'b0;
    idle();
    if (!$value$plusargs("stimulus=%s", folder)) $fatal(1, "TRACE FAIL no +stimulus folder");
    stimulus = $fopen({folder, "/", NAME, ".txt"}, "r");
    if (stimulus == 0) $fatal(1, "TRACE FAIL cannot read %s/%s.txt", folder, NAME);
    if (!$value$plusargs("trace=%s", folder)) $fatal(1, "TRACE FAIL no +trace folder");
    trace = $fopen({folder, "/", NAME, ".trace"}, "w");
    if (trace == 0) $fatal(1, "TRACE FAIL cannot write %s/%s.trace", folder, NAME);

    // CYCLES
    // A vector is applied after the falling edge. Read data is written just
    // before the next rising edge and again after it, at the falling edge.
    cycle = 0;
    forever begin
      code = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                     bist_en, men, wen, ren, dly, addr, din, bm,
                     bist_pulse, bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm);
      if (code != FIELDS) break;
      #(HALF - SETTLE);
      $fdisplay(trace, "%0d s %h", cycle, dout);
      @(negedge clk);
      $fdisplay(trace, "%0d e %h", cycle, dout);
      cycle++;
    end
    if (!$feof(stimulus)) $fatal(1, "TRACE FAIL %s line %0d unreadable", NAME, cycle + 1);

    idle();
    $fdisplay(trace, "end %0d", cycle);
    $fclose(trace);
    $fclose(stimulus);
    $display("%s: %0d cycles", NAME, cycle);
    done = 1'b1;
  end

endmodule


module sram_models_tb;

  localparam real A_HALF = 5.0;
  localparam real B_HALF = 7.0;
  localparam real B_OFFSET = 0.5;    // keeps every edge of clk_b off those of clk_a
  localparam real LIMIT_NS = 1.0e6;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;

  always #(A_HALF) clk_a = ~clk_a;
  initial begin
    #(B_OFFSET);
    forever #(B_HALF) clk_b = ~clk_b;
  end

  // PORTS
`define SRAM_PORT(label, addr_width, data_width, half, clock, prefix) \
  logic                  prefix``_bist_clk, prefix``_bist_en, prefix``_men, prefix``_wen, prefix``_ren, prefix``_dly; \
  logic                  prefix``_bist_men, prefix``_bist_wen, prefix``_bist_ren, prefix``_done; \
  logic [addr_width-1:0] prefix``_addr, prefix``_bist_addr; \
  logic [data_width-1:0] prefix``_din, prefix``_bm, prefix``_bist_din, prefix``_bist_bm; \
  wire  [data_width-1:0] prefix``_dout; \
  sram_models_port #(.NAME(label), .ADDR_BITS(addr_width), .DATA_BITS(data_width), .HALF(half)) u_``prefix``_port ( \
    .clk(clock), .dout(prefix``_dout), .bist_clk(prefix``_bist_clk), .bist_en(prefix``_bist_en), \
    .men(prefix``_men), .wen(prefix``_wen), .ren(prefix``_ren), .dly(prefix``_dly), .addr(prefix``_addr), \
    .din(prefix``_din), .bm(prefix``_bm), .bist_men(prefix``_bist_men), .bist_wen(prefix``_bist_wen), \
    .bist_ren(prefix``_bist_ren), .bist_addr(prefix``_bist_addr), .bist_din(prefix``_bist_din), \
    .bist_bm(prefix``_bist_bm), .done(prefix``_done));

`define SRAM_PINS(pin, clock, prefix) \
    .pin``_CLK(clock), .pin``_MEN(prefix``_men), .pin``_WEN(prefix``_wen), .pin``_REN(prefix``_ren), \
    .pin``_ADDR(prefix``_addr), .pin``_DIN(prefix``_din), .pin``_DLY(prefix``_dly), .pin``_DOUT(prefix``_dout), \
    .pin``_BM(prefix``_bm), .pin``_BIST_CLK(prefix``_bist_clk), .pin``_BIST_EN(prefix``_bist_en), \
    .pin``_BIST_MEN(prefix``_bist_men), .pin``_BIST_WEN(prefix``_bist_wen), .pin``_BIST_REN(prefix``_bist_ren), \
    .pin``_BIST_ADDR(prefix``_bist_addr), .pin``_BIST_DIN(prefix``_bist_din), .pin``_BIST_BM(prefix``_bist_bm)

  `SRAM_PORT("RM_IHPSG13_1P_256x64_c2_bm_bist.A", 8, 64, A_HALF, clk_a, large)
  `SRAM_PORT("RM_IHPSG13_1P_64x64_c2_bm_bist.A", 6, 64, A_HALF, clk_a, small)
  `SRAM_PORT("RM_IHPSG13_2P_256x32_c2_bm_bist.A", 8, 32, A_HALF, clk_a, dual_a)
  `SRAM_PORT("RM_IHPSG13_2P_256x32_c2_bm_bist.B", 8, 32, B_HALF, clk_b, dual_b)

  // MACROS
  // The instance names are those of engine 0's accumulator and state memory
  // and of the L1 sample buffer, which the models' fault plusarg selects by.
  if (1) begin : u_engine0
    RM_IHPSG13_1P_256x64_c2_bm_bist u_accum (`SRAM_PINS(A, clk_a, large));
    RM_IHPSG13_1P_64x64_c2_bm_bist u_state (`SRAM_PINS(A, clk_a, small));
  end
  RM_IHPSG13_2P_256x32_c2_bm_bist u_l1_buffer (`SRAM_PINS(A, clk_a, dual_a), `SRAM_PINS(B, clk_b, dual_b));

  // END
  initial begin
    wait (large_done && small_done && dual_a_done && dual_b_done);
    $display("TRACE PASS every port ran to the end of its stimulus");
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    $fatal(1, "TRACE FAIL the ports did not finish within %0.0f ns", LIMIT_NS);
  end

endmodule

`undef SRAM_PORT
`undef SRAM_PINS
`default_nettype wire
