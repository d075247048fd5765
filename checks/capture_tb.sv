// Scan capture of the routed chip in test mode, with loads by shifting or by deposit, and stuck-at faults.
`timescale 1ns / 1ps

module capture_tb;

  import capture_sizes::*;

  logic              clk_core = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [3:0]        l1_data = '0;
  logic [3:0]        l2_data = '0;
  logic              spi_cs_n = 1'b1;
  logic              spi_mosi = 1'b0;
  logic              epoch = 1'b0;
  wire               spi_miso;
  wire               alarm;

  // The band and SPI clocks are held low, as the tester holds them. The
  // netlist copies for deposits have a load bus of their own.
  logic              depositing = 1'b0;
  logic [FLOPS-1:0]  deposit_load = '0;
  logic [FAULTS-1:0] fault_select = '0;

  sqm_chip dut (
`ifdef CAPTURE_DEPOSIT
    .capture_load       (deposit_load),
    .capture_depositing (depositing),
`endif
`ifdef CAPTURE_FAULTS
    .capture_fault      (fault_select),
`endif
    .l1_clk    (1'b0),
    .l1_data   (l1_data),
    .l2_clk    (1'b0),
    .l2_data   (l2_data),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .epoch     (epoch),
    .spi_sclk  (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .alarm     (alarm),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  capture_access access ();

  logic [RESET_BITS+CHAINS+INPUTS+FLOPS-1:0] patterns [PATTERNS];
  logic [CHAINS-1:0]       shifts [SHIFTED*LONGEST];
  logic [LONGEST-1:0]      strobes [SHIFTED+1][CHAINS];
  logic [LONGEST-1:0]      good_strobes [SHIFTED+1][CHAINS];
  logic [FLOPS-1:0]        good [PATTERNS];
  logic [FLOPS-1:0]        loaded;
  logic [FLOPS-1:0]        captured;
  logic [FLOPS-1:0]        clocks;          // clock pins high after the capture edge
  logic [MEMORY_BITS-1:0]  read_data;       // memory outputs before the capture edge
  int                      results;
  string                   mode;
  string                   memories;
  string                   path;

  // CYCLES
  // Each cycle starts at the falling edge of clk_core and lasts 40 ns. The
  // tester changes its inputs 2 ns into the cycle and strobes scan_out 10 ns
  // before the rising edge. A deposit sets scan_in to the last bits that the
  // load would have shifted, which the scan link registers capture.
  task automatic apply_inputs(input int pattern, input bit deposited);
    logic [INPUTS-1:0] value;
    value = patterns[pattern][INPUTS+FLOPS-1:FLOPS];
    {epoch, spi_mosi, spi_cs_n, l2_data, l1_data} = value;
    if (deposited) scan_in = patterns[pattern][CHAINS+INPUTS+FLOPS-1:INPUTS+FLOPS];
  endtask

  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    #2 scan_in = bits;
    #8 seen = scan_out;
    #10 clk_core = 1'b1;
    #20 clk_core = 1'b0;
  endtask

  // A reset pattern pulses rst_n in the capture cycle, which in test mode
  // clears every register at once: either a pulse that ends before the
  // capture edge, so the edge captures from the reset state, or a low level
  // held across the edge and released with scan_en. rst_n changes 2 ns after
  // a falling edge, as every tester input does, so a pulse leaves out one
  // rising edge and stretches the capture cycle to 80 ns.
  localparam logic [RESET_BITS-1:0] RESET_PULSE = 1, RESET_ACROSS = 2;

  task automatic capture_cycle(input int pattern);
    logic [RESET_BITS-1:0] kind;
    kind = patterns[pattern][RESET_BITS+CHAINS+INPUTS+FLOPS-1:CHAINS+INPUTS+FLOPS];
    #2 scan_en = 1'b0;
    if (kind == RESET_PULSE || kind == RESET_ACROSS) rst_n = 1'b0;
    if (kind == RESET_PULSE) #40 rst_n = 1'b1;
    #18 access.sample(0);
    access.observe_memories(read_data);
    clk_core = 1'b1;
    #10 access.observe(captured);
    access.observe_clocks(clocks);
    #10 clk_core = 1'b0;
    #2 scan_en = 1'b1;
    rst_n = 1'b1;
    #18;
  endtask

  // The load edge runs with scan_en high, as the last shift does.
  task automatic deposit(input int pattern);
    apply_inputs(pattern, 1'b1);
    deposit_load = patterns[pattern][FLOPS-1:0];
    #2 access.sample(1);
    depositing = 1'b1;
    #18 clk_core = 1'b1;
    #5 depositing = 1'b0;
    #5 access.observe(loaded);
    #10 clk_core = 1'b0;
  endtask

  // Every chain flop is loaded with X before a fault goes in, so a flop that
  // the fault keeps from loading holds X, as after power-up, and not a value
  // left by the run before.
  task automatic deposit_unknown;
    deposit_load = 'x;
    #2 depositing = 1'b1;
    #18 clk_core = 1'b1;
    #5 depositing = 1'b0;
    #15 clk_core = 1'b0;
  endtask

  // Shifted patterns follow one another, each unload overlapping the next
  // load, and a last block of zeros brings out the final capture.
  task automatic run_shifted(input bit dump);
    logic [CHAINS-1:0] seen;
    for (int block = 0; block <= SHIFTED; block++) begin
      if (block < SHIFTED) apply_inputs(block, 1'b0);
      for (int t = 0; t < LONGEST; t++) begin
        shift_cycle(block < SHIFTED ? shifts[block * LONGEST + t] : '0, seen);
        for (int k = 0; k < CHAINS; k++) strobes[block][k][t] = seen[k];
      end
      if (block < SHIFTED) begin
        access.observe(loaded);
        capture_cycle(block);
        if (dump) begin
          $fdisplay(results, "shift_loaded %0d %b", block, loaded);
          $fdisplay(results, "shift_captured %0d %b", block, captured);
          $fdisplay(results, "shift_memories %0d %b", block, read_data);
        end
      end
    end
    if (dump) begin
      for (int block = 0; block <= SHIFTED; block++) begin
        for (int k = 0; k < CHAINS; k++) $fdisplay(results, "strobes %0d %0d %b", block, k, strobes[block][k]);
      end
    end
  endtask

  // Memories either hold X on their read data for good, or start with the
  // read data that a passing self-test leaves and follow their models.
  task automatic start_memories;
    if (memories == "unknown") access.hold_memories();
    else access.load_memories();
  endtask

  task automatic reset_chip;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    start_memories();
    #100 rst_n = 1'b1;
    #40;
  endtask

  // COMPARISON
  // A bit differs where both machines know it and disagree. Bits that the
  // good machine knows and the faulty one does not are possible detections.
  function automatic void compare(input logic [FLOPS-1:0] expected, input logic [FLOPS-1:0] seen,
                                  inout bit detected, inout bit possible);
    bit [FLOPS-1:0] differ;
    bit [FLOPS-1:0] expected_known;
    bit [FLOPS-1:0] seen_known;
    differ = expected ^ seen;
    expected_known = ~(expected ^ expected);
    seen_known = ~(seen ^ seen);
    if (|differ) detected = 1'b1;
    if (|(expected_known & ~seen_known)) possible = 1'b1;
  endfunction

  function automatic void compare_strobes(inout bit detected, inout bit possible);
    bit [LONGEST-1:0] differ;
    bit [LONGEST-1:0] expected_known;
    bit [LONGEST-1:0] seen_known;
    for (int block = 1; block <= SHIFTED; block++) begin
      for (int k = 0; k < CHAINS; k++) begin
        differ = good_strobes[block][k] ^ strobes[block][k];
        expected_known = ~(good_strobes[block][k] ^ good_strobes[block][k]);
        seen_known = ~(strobes[block][k] ^ strobes[block][k]);
        if (|differ) detected = 1'b1;
        if (|(expected_known & ~seen_known)) possible = 1'b1;
      end
    end
  endfunction

  // RUNS
  task automatic run_capture;
    for (int p = 0; p < PATTERNS; p++) begin
      deposit(p);
      capture_cycle(p);
      $fdisplay(results, "loaded %0d %b", p, loaded);
      $fdisplay(results, "captured %0d %b", p, captured);
      $fdisplay(results, "clocks %0d %b", p, clocks);
      $fdisplay(results, "memories %0d %b", p, read_data);
    end
  endtask

  // A selection file limits the run to some faults, and without shifting
  // only the deposit patterns run. Each fault and each shifted run starts
  // from the memory state of the first good pattern, because a fault can
  // write or read a memory and the model would keep that into the next run.
  task automatic run_faults(input int first, input int last, input bit shifting);
    bit detected;
    bit possible;
    int when;
    logic chosen [FAULTS];
    bit choosing;
    choosing = $value$plusargs("select=%s", path);
    if (choosing) $readmemb(path, chosen);
    for (int p = 0; p < PATTERNS; p++) begin
      deposit(p);
      capture_cycle(p);
      good[p] = captured;
      $fdisplay(results, "captured %0d %b", p, captured);
    end
    if (shifting) begin
      start_memories();
      run_shifted(1'b0);
      good_strobes = strobes;
    end
    access.report_sites(results, first, last);
    for (int fault = first; fault <= last; fault++) begin
      if (choosing && chosen[fault] !== 1'b1) continue;
      deposit_unknown();
      start_memories();
      fault_select[fault] = 1'b1;
      detected = 1'b0;
      possible = 1'b0;
      when = -1;
      for (int p = 0; p < PATTERNS && !detected; p++) begin
        deposit(p);
        capture_cycle(p);
        compare(good[p], captured, detected, possible);
        if (detected) when = p;
      end
      if (!detected && shifting) begin
        start_memories();
        run_shifted(1'b0);
        compare_strobes(detected, possible);
        if (detected) when = PATTERNS;
      end
      fault_select[fault] = 1'b0;
      $fdisplay(results, "fault %0d %s %0d", fault, detected ? "detected" : possible ? "possible" : "undetected", when);
      $fflush(results);
    end
  endtask

  initial begin
    int first;
    int last;
    if (!$value$plusargs("mode=%s", mode)) mode = "capture";
    if (!$value$plusargs("memories=%s", memories)) memories = "unknown";
    if (memories != "unknown" && memories != "bist") begin
      $error("unknown memory protocol %s (+memories=unknown or bist)", memories);
      $finish;
    end
    if (!$value$plusargs("patterns=%s", path)) begin
      $error("no pattern file (+patterns=)");
      $finish;
    end
    $readmemh(path, patterns);
    if (SHIFTED > 0) begin
      if (!$value$plusargs("shifts=%s", path)) begin
        $error("no shift file (+shifts=)");
        $finish;
      end
      $readmemb(path, shifts);
    end
    if (!$value$plusargs("results=%s", path)) begin
      $error("no result file (+results=)");
      $finish;
    end
    results = $fopen(path, "w");
    for (int p = 0; p < PATTERNS; p++) begin
      if ($isunknown(patterns[p])) begin
        $error("pattern %0d is not fully known", p);
        $finish;
      end
    end

    reset_chip();
    if (mode == "shift") begin
      run_shifted(1'b1);
    end else if (mode == "capture") begin
      run_capture();
    end else begin
      if (!$value$plusargs("first=%d", first)) first = 0;
      if (!$value$plusargs("last=%d", last)) last = -1;
      run_faults(first, last, !$test$plusargs("noshift"));
    end
    $fdisplay(results, "end");
    $fclose(results);
    $display("CAPTURE RUN PASS: %s, memories %s, %0d patterns, %0d shifted", mode, memories, PATTERNS, SHIFTED);
    $finish;
  end

endmodule

// The bond pad is metal over its pad cell and holds no logic.
module bondpad_70x70 (
  inout wire pad
);
endmodule
