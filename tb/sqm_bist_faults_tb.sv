// Fault bench for the memory self-test: faults put into the kit's SRAM models, results read over SPI.
`timescale 1ns / 1ps

module sqm_bist_faults_tb;

  // TIMING
  localparam realtime CORE_HALF = 3.491ns;
  localparam realtime BAND_HALF = 24.4375ns;
  localparam realtime SPI_HALF = 50ns;
  localparam realtime SPI_GAP = 100ns;
  localparam realtime SETTLE = 300us;       // state clear and a full ring of samples before the first run
  localparam realtime AFTER_RUN = 20us;     // restart after a run
  localparam realtime POLL = 10us;
  localparam realtime RUN_LIMIT = 2ms;

  // REGISTERS AND CODES
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] BIST = 16'h000E;
  localparam logic [15:0] BIST_CYCLES = 16'h000F;
  localparam logic [15:0] BIST_RESULT = 16'h0020;
  localparam logic [63:0] HOLD = 64'h20;
  localparam int FILE_WORDS = 512;
  localparam int PINS = 6;                  // A_ADDR, A_DIN, A_BM, B_ADDR, B_DIN, B_BM

  typedef enum int {STUCK = 1, TRANSITION, ALIAS, COUPLING, MASK_PIN, DATA_PIN, ADDRESS_PIN} fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int          memory;
    bit          port_b;
    logic        value;
    int          bit_index;
    int          address;
    int          other;
    int          other_bit;
    logic [63:0] previous;
    logic [63:0] previous_other;
  } fault_t;

  // PINS
  logic       l1_clk = 1'b0;
  logic       l2_clk = 1'b0;
  logic [3:0] l1_data = 4'd0;
  logic [3:0] l2_data = 4'd0;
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
    .l1_clk   (l1_clk),
    .l1_data  (l1_data),
    .l2_clk   (l2_clk),
    .l2_data  (l2_data),
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .epoch    (epoch),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .alarm    (alarm),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .scan_in  (4'd0),
    .scan_out (scan_out)
  );

  // CLOCKS AND SAMPLES
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #7ns;
    forever begin
      l1_clk = 1'b1;
      l2_clk = 1'b1;
      #(BAND_HALF);
      l1_clk = 1'b0;
      l2_clk = 1'b0;
      l1_data = $urandom;
      l2_data = $urandom;
      #(BAND_HALF);
    end
  end

  // BENCH STATE
  logic [63:0] case_words [FILE_WORDS];
  fault_t      faults [$];
  bit          inject;
  int          failures = 0;
  int          checks = 0;

  // Pin faults are forced from one generate block a pin bit, as force needs a constant select. Each block
  // forces its own copy of the value, because a force follows its expression.
  int          pin_code = -1;
  int          pin_bit = -1;
  logic        pin_value;
  bit          pin_on;
  event        pin_change;

  // MEMORY ARRAYS
  function automatic logic [63:0] word_of(int memory, int address);
    case (memory)
      0: return dut.u_engine0.u_accum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_engine0.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_engine0.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return dut.u_engine1.u_accum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return dut.u_engine1.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      5: return dut.u_engine1.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      6: return {32'd0, dut.u_l1_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]};
      default: return {32'd0, dut.u_l2_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]};
    endcase
  endfunction

  task automatic set_word(int memory, int address, logic [63:0] value);
    case (memory)
      0: dut.u_engine0.u_accum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      1: dut.u_engine0.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      2: dut.u_engine0.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      3: dut.u_engine1.u_accum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      4: dut.u_engine1.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      5: dut.u_engine1.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
      6: dut.u_l1_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
      default: dut.u_l2_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value[31:0];
    endcase
  endtask

  function automatic int words_of(int memory);
    return (memory == 2 || memory == 5) ? 64 : 256;
  endfunction

  // CELL FAULTS
  // Applied after every clock edge that can write a memory, before the next edge can read it, in the
  // order of the reference model: blocked transitions and shared words, then coupling, then stuck bits.
  task automatic apply_cell_faults();
    foreach (faults[index]) begin
      fault_t fault = faults[index];
      logic [63:0] word = word_of(fault.memory, fault.address);
      case (fault.kind)
        TRANSITION: begin
          if (fault.previous[fault.bit_index] === !fault.value && word[fault.bit_index] === fault.value) begin
            word[fault.bit_index] = !fault.value;
            set_word(fault.memory, fault.address, word);
          end
          faults[index].previous = word;
        end
        ALIAS: begin
          logic [63:0] other = word_of(fault.memory, fault.other);
          if (word !== fault.previous) begin
            set_word(fault.memory, fault.other, word);
            other = word;
          end else if (other !== fault.previous_other) begin
            set_word(fault.memory, fault.address, other);
            word = other;
          end
          faults[index].previous = word;
          faults[index].previous_other = other;
        end
        default: ;
      endcase
    end
    foreach (faults[index]) begin
      fault_t fault = faults[index];
      logic [63:0] word = word_of(fault.memory, fault.address);
      if (fault.kind == COUPLING) begin
        if (fault.previous[fault.bit_index] === 1'b0 && word[fault.bit_index] === 1'b1) begin
          logic [63:0] victim = word_of(fault.memory, fault.other);
          victim[fault.other_bit] = fault.value;
          set_word(fault.memory, fault.other, victim);
        end
        faults[index].previous = word;
      end
    end
    foreach (faults[index]) begin
      fault_t fault = faults[index];
      if (fault.kind == STUCK) begin
        logic [63:0] word = word_of(fault.memory, fault.address);
        word[fault.bit_index] = fault.value;
        set_word(fault.memory, fault.address, word);
      end
    end
  endtask

  always @(negedge clk_core) apply_cell_faults();
  always @(negedge l1_clk) apply_cell_faults();

  // PIN FAULTS
  `define SQM_PIN_FAULT(LABEL, CODE, PIN, WIDTH) \
    for (genvar b = 0; b < WIDTH; b++) begin : LABEL \
      logic held; \
      always @(pin_change) \
        if (pin_code == (CODE) && pin_bit == b) begin \
          held = pin_value; \
          if (pin_on) force PIN[b] = held; \
          else release PIN[b]; \
        end \
    end

  `SQM_PIN_FAULT(g_e0_accum_addr, 0 * PINS + 0, dut.u_engine0.u_accum.u_macro.A_ADDR, 8)
  `SQM_PIN_FAULT(g_e0_accum_din, 0 * PINS + 1, dut.u_engine0.u_accum.u_macro.A_DIN, 64)
  `SQM_PIN_FAULT(g_e0_accum_bm, 0 * PINS + 2, dut.u_engine0.u_accum.u_macro.A_BM, 64)
  `SQM_PIN_FAULT(g_e0_snapshot_addr, 1 * PINS + 0, dut.u_engine0.u_snapshot.u_macro.A_ADDR, 8)
  `SQM_PIN_FAULT(g_e0_snapshot_din, 1 * PINS + 1, dut.u_engine0.u_snapshot.u_macro.A_DIN, 64)
  `SQM_PIN_FAULT(g_e0_snapshot_bm, 1 * PINS + 2, dut.u_engine0.u_snapshot.u_macro.A_BM, 64)
  `SQM_PIN_FAULT(g_e0_state_addr, 2 * PINS + 0, dut.u_engine0.u_state.u_macro.A_ADDR, 6)
  `SQM_PIN_FAULT(g_e0_state_din, 2 * PINS + 1, dut.u_engine0.u_state.u_macro.A_DIN, 64)
  `SQM_PIN_FAULT(g_e0_state_bm, 2 * PINS + 2, dut.u_engine0.u_state.u_macro.A_BM, 64)
  `SQM_PIN_FAULT(g_e1_accum_addr, 3 * PINS + 0, dut.u_engine1.u_accum.u_macro.A_ADDR, 8)
  `SQM_PIN_FAULT(g_e1_accum_din, 3 * PINS + 1, dut.u_engine1.u_accum.u_macro.A_DIN, 64)
  `SQM_PIN_FAULT(g_e1_accum_bm, 3 * PINS + 2, dut.u_engine1.u_accum.u_macro.A_BM, 64)
  `SQM_PIN_FAULT(g_e1_snapshot_addr, 4 * PINS + 0, dut.u_engine1.u_snapshot.u_macro.A_ADDR, 8)
  `SQM_PIN_FAULT(g_e1_snapshot_din, 4 * PINS + 1, dut.u_engine1.u_snapshot.u_macro.A_DIN, 64)
  `SQM_PIN_FAULT(g_e1_snapshot_bm, 4 * PINS + 2, dut.u_engine1.u_snapshot.u_macro.A_BM, 64)
  `SQM_PIN_FAULT(g_e1_state_addr, 5 * PINS + 0, dut.u_engine1.u_state.u_macro.A_ADDR, 6)
  `SQM_PIN_FAULT(g_e1_state_din, 5 * PINS + 1, dut.u_engine1.u_state.u_macro.A_DIN, 64)
  `SQM_PIN_FAULT(g_e1_state_bm, 5 * PINS + 2, dut.u_engine1.u_state.u_macro.A_BM, 64)
  `SQM_PIN_FAULT(g_l1_a_addr, 6 * PINS + 0, dut.u_l1_buffer.u_macro.A_ADDR, 8)
  `SQM_PIN_FAULT(g_l1_a_din, 6 * PINS + 1, dut.u_l1_buffer.u_macro.A_DIN, 32)
  `SQM_PIN_FAULT(g_l1_a_bm, 6 * PINS + 2, dut.u_l1_buffer.u_macro.A_BM, 32)
  `SQM_PIN_FAULT(g_l1_b_addr, 6 * PINS + 3, dut.u_l1_buffer.u_macro.B_ADDR, 8)
  `SQM_PIN_FAULT(g_l1_b_din, 6 * PINS + 4, dut.u_l1_buffer.u_macro.B_DIN, 32)
  `SQM_PIN_FAULT(g_l1_b_bm, 6 * PINS + 5, dut.u_l1_buffer.u_macro.B_BM, 32)
  `SQM_PIN_FAULT(g_l2_a_addr, 7 * PINS + 0, dut.u_l2_buffer.u_macro.A_ADDR, 8)
  `SQM_PIN_FAULT(g_l2_a_din, 7 * PINS + 1, dut.u_l2_buffer.u_macro.A_DIN, 32)
  `SQM_PIN_FAULT(g_l2_a_bm, 7 * PINS + 2, dut.u_l2_buffer.u_macro.A_BM, 32)
  `SQM_PIN_FAULT(g_l2_b_addr, 7 * PINS + 3, dut.u_l2_buffer.u_macro.B_ADDR, 8)
  `SQM_PIN_FAULT(g_l2_b_din, 7 * PINS + 4, dut.u_l2_buffer.u_macro.B_DIN, 32)
  `SQM_PIN_FAULT(g_l2_b_bm, 7 * PINS + 5, dut.u_l2_buffer.u_macro.B_BM, 32)

  function automatic int pin_of(fault_t fault);
    int pin = fault.kind == ADDRESS_PIN ? 0 : fault.kind == DATA_PIN ? 1 : 2;
    return fault.memory * PINS + pin + (fault.port_b ? 3 : 0);
  endfunction

  task automatic set_pin(fault_t fault, bit on);
    pin_code = pin_of(fault);
    pin_bit = fault.bit_index;
    pin_value = fault.value;
    pin_on = on;
    ->pin_change;
    #0;
  endtask

  // SPI MASTER
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [63:0] data,
                           output logic [63:0] seen);
    logic [87:0] out = {command, address, data};
    int dummy = command == 8'h0B ? 8 : 0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < 24 + dummy + 64; index++) begin
      spi_mosi = index < 24 ? out[87 - index] : (index >= 24 + dummy ? out[63 - (index - 24 - dummy)] : 1'b0);
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (index >= 24 + dummy) seen[63 - (index - 24 - dummy)] = spi_miso;
      #(SPI_HALF);
      spi_sclk = 1'b0;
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

  // REPORT
  function automatic string fault_text(fault_t fault);
    string port = fault.memory >= 6 ? (fault.port_b ? " port B" : " port A") : "";
    case (fault.kind)
      STUCK: return $sformatf("cell %0d bit %0d stuck at %b", fault.address, fault.bit_index, fault.value);
      TRANSITION: return $sformatf("cell %0d bit %0d cannot %s", fault.address, fault.bit_index,
                                   fault.value ? "rise" : "fall");
      ALIAS: return $sformatf("addresses %0d and %0d share a word", fault.address, fault.other);
      COUPLING: return $sformatf("rise of %0d bit %0d sets %0d bit %0d to %b", fault.address, fault.bit_index,
                                 fault.other, fault.other_bit, fault.value);
      MASK_PIN: return $sformatf("%s BM[%0d] forced %b", port, fault.bit_index, fault.value);
      DATA_PIN: return $sformatf("%s DIN[%0d] forced %b", port, fault.bit_index, fault.value);
      default: return $sformatf("%s ADDR[%0d] forced %b", port, fault.bit_index, fault.value);
    endcase
  endfunction

  function automatic string result_text(logic [63:0] value);
    if (value[2]) return $sformatf("fail address %0d bit %0d port %0d pass %0d", value[15:8], value[21:16], value[24],
                                   value[28:25]);
    if (value[1]) return "pass";
    if (value[3]) return "aborted";
    if (value[4]) return "not run";
    return $sformatf("%016h", value);
  endfunction

  // RUN
  initial begin
    automatic int pc = 1;
    int runs;
    inject = !$test$plusargs("no_inject");
    $readmemh("tests/cases/bist_faults.hex", case_words);
    runs = int'(case_words[0]);
    if (runs <= 0 || runs > 32) $fatal(1, "BENCH FAIL no fault case in tests/cases/bist_faults.hex");
    if (!inject) $display("faults are not injected (+no_inject): every faulted memory must now be reported wrong");

    #10ns;
    rst_n = 1'b0;
    #300ns;
    rst_n = 1'b1;
    #(SPI_GAP);
    spi_write(CONTROL, HOLD);
    #(SETTLE);

    $display("%-6s %-3s %-46s %-48s %-48s %s", "run", "m", "fault", "expected", "reported", "verdict");
    for (int run = 0; run < runs; run++) begin
      automatic int kind = int'(case_words[pc][7:0]);
      automatic int count = int'(case_words[pc][15:8]);
      automatic int first = kind == 0 ? 0 : 6;
      automatic int last = kind == 0 ? 5 : 7;
      logic [63:0] value;
      string texts [8];
      realtime started;
      pc++;

      // inject
      faults.delete();
      foreach (texts[index]) texts[index] = "none";
      for (int index = 0; index < count; index++) begin
        automatic logic [63:0] word = case_words[pc + index];
        fault_t fault;
        fault.kind = fault_kind_t'(int'(word[7:0]));
        fault.memory = int'(word[15:8]);
        fault.port_b = word[16];
        fault.value = word[17];
        fault.bit_index = int'(word[29:24]);
        fault.address = int'(word[39:32]);
        fault.other = int'(word[47:40]);
        fault.other_bit = int'(word[53:48]);
        texts[fault.memory] = fault_text(fault);
        if (kind == 0)
          for (int address = 0; address < words_of(fault.memory); address++) set_word(fault.memory, address, 64'd0);
        fault.previous = word_of(fault.memory, fault.address);
        fault.previous_other = word_of(fault.memory, fault.other);
        if (inject) begin
          if (fault.kind >= MASK_PIN) set_pin(fault, 1'b1);
          else faults.push_back(fault);
        end
      end

      // run
      started = $realtime;
      spi_write(BIST, kind == 0 ? 64'd1 : 64'd2);
      do begin
        #(POLL);
        spi_read(BIST, value);
      end while (value[1:0] !== 2'b00 && $realtime - started < RUN_LIMIT);
      if (value[1:0] !== 2'b00 || value[8] !== 1'b0) begin
        failures++;
        $display("BENCH FAIL run %0d: BIST reads %016h", run, value);
      end
      spi_read(BIST_CYCLES, value);
      $display("run %0d: %s' run of %0d core cycles", run, kind == 0 ? "engines" : "buffers", value);

      // release
      for (int index = 0; index < count; index++) begin
        automatic logic [63:0] word = case_words[pc + index];
        fault_t fault;
        fault.kind = fault_kind_t'(int'(word[7:0]));
        fault.memory = int'(word[15:8]);
        fault.port_b = word[16];
        fault.value = word[17];
        fault.bit_index = int'(word[29:24]);
        if (inject && fault.kind >= MASK_PIN) set_pin(fault, 1'b0);
      end
      faults.delete();
      pc += count;

      // results
      for (int memory = first; memory <= last; memory++) begin
        automatic logic [63:0] expected = case_words[pc];
        automatic logic [63:0] mask = case_words[pc + 1];
        bit good;
        pc += 2;
        spi_read(BIST_RESULT + memory, value);
        good = ((value ^ expected) & mask) == 64'd0;
        checks++;
        if (!good) failures++;
        $display("%-6d %-3d %-46s %-48s %-48s %s", run, memory, texts[memory], result_text(expected), result_text(value),
                 good ? "ok" : "BENCH FAIL");
      end
      #(AFTER_RUN);
    end

    $display("%0d results, %0d wrong", checks, failures);
    if (failures != 0 || checks == 0) $fatal(1, "BENCH FAIL %0d of %0d results", failures, checks);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
