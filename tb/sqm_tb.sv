// Chip testbench that plays a case file from the reference model through the pins and checks every read.
`timescale 1ns / 1ps

module sqm_tb;

  // CASE FILES
  localparam int CANDIDATES = 8;
  localparam int HEADER_WORDS = 16;
  localparam int FAULT_WORD = 9;           // the run's +sram_fault text, eight characters a word
  localparam int CASE_WORDS = 16384;
  localparam int ENTRY_WORDS = 2 + CANDIDATES;
  localparam int STREAM_WORDS = 1024;
  localparam int STREAM_SAMPLES = 8 * STREAM_WORDS;
  localparam int DOMAINS = 64;

  // OPERATIONS
  localparam int OP_END = 0;
  localparam int OP_WAIT_TICK = 1;
  localparam int OP_WAIT_NS = 2;
  localparam int OP_EPOCH = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_CHECK = 5;
  localparam int OP_WRITE_CUT = 6;
  localparam int OP_COMMAND = 7;
  localparam int OP_PIN_RESET = 8;
  localparam int OP_RESET_IN_WRITE = 9;
  localparam int OP_CORE_PAUSE = 10;
  localparam int OP_BAND_STOP = 11;
  localparam int OP_BANDS_OFF = 12;
  localparam int OP_ALARM_PIN = 13;
  localparam int OP_STAMPS = 14;
  localparam int OP_SLOT_FIGURE = 15;
  localparam int OP_RESET_IN_READ = 16;
  localparam int OP_DITHER_SEEN = 17;
  localparam int OP_READ_CUT = 18;
  localparam int OP_WAIT_PS = 19;
  localparam int OP_BIST_WAIT = 20;
  localparam int OP_BIST_CYCLES = 21;
  localparam int OP_TEST_MODE = 22;

  // TIMING
  localparam realtime BAND_HIGH = 24.437ns;
  localparam realtime BAND_LOW = 24.438ns;
  localparam realtime BAND_PERIOD = BAND_HIGH + BAND_LOW;
  localparam realtime DATA_DELAY = 10ns;
  localparam realtime RESET_ASSERT = 10ns;
  localparam realtime RESET_RELEASE = 300ns;
  localparam realtime SPI_RESET_RECOVERY = 100ns;   // first frame after rst_n rises
  localparam realtime BAND_START = 2000ns;
  localparam realtime EPOCH_HIGH = 1000ns;
  localparam realtime SPI_HALF = 50ns;
  localparam realtime SPI_GAP = 100ns;
  localparam realtime SPI_POLL = 10ns;
  localparam realtime SCLK_FAULT_LEAD = 50ns;   // +sclk_high_at_reset: spi_sclk rises this long before rst_n
  localparam realtime BIST_POLL = 10us;
  localparam realtime TEST_SKEW = 1ns;      // scan inputs change this long after the falling clk_core edge

  // REGISTERS
  localparam logic [15:0] ALARM = 16'h0006;
  localparam logic [15:0] OFFSET = 16'h0003;
  localparam logic [15:0] SLOT_CYCLES = 16'h0009;
  localparam logic [15:0] L1_STAMP = 16'h000B;
  localparam logic [15:0] BIST = 16'h000E;
  localparam logic [15:0] BIST_CYCLES = 16'h000F;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h0B;
  localparam int SLOT_CYCLES_LIMIT = sqm_pkg::SLOT_CYCLES_MAX;

  // PINS
  logic       l1_clk;
  logic [3:0] l1_data;
  logic       l2_clk;
  logic [3:0] l2_data;
  logic       clk_core;
  logic       rst_n;
  logic       epoch;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        alarm;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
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
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // BENCH STATE
  logic [63:0] case_words [CASE_WORDS];
  logic [63:0] stream_words [STREAM_WORDS];
  string       test_name;
  bit          configured = 1'b0;          // case file read, clocks may start
  realtime     core_period;
  bit          core_stopped;
  int          tick;                      // band sample periods since the band clocks started
  int          l2_start;
  realtime     l2_phase;
  int          l1_stop_from, l1_stop_until;
  int          l2_stop_from, l2_stop_until;
  int          bands_off_from;
  int          failures;
  int          checks;
  bit [CANDIDATES-1:0] live [DOMAINS];
  bit          alarm_watch;
  int          alarm_watch_errors;
  int          alarm_changes;
  logic        alarm_last = 1'b0;
  bit          released = 1'b0;           // rst_n has been low and high once
  bit          alarm_sampled = 1'b0;      // clk_core has sampled the alarm pin since the release
  logic [63:0] last_alarm;
  int          dithered_epochs;
  int          entry_base;
  int          entry_count;
  bit          sclk_high_at_reset;        // bad input: spi_sclk high across the first rst_n release
  bit          in_test_mode = 1'b0;
  string       sram_fault;                // memory faults that the SRAM models take

  // CHECK REPORTING
  function automatic void pass(string what);
    checks++;
    $display("%t ok   %s", $realtime, what);
  endfunction

  function automatic void fail(string what);
    checks++;
    failures++;
    $display("%t BENCH FAIL %s", $realtime, what);
  endfunction

  function automatic string register_name(logic [15:0] address);
    case (address)
      16'h0000: return "ID";
      16'h0001: return "CONTROL";
      16'h0002: return "STATUS";
      16'h0003: return "OFFSET";
      16'h0004: return "COHERENT";
      16'h0005: return "MONITOR";
      16'h0006: return "ALARM";
      16'h0007: return "EVENTS";
      16'h0008: return "DROPPED";
      16'h0009: return "SLOT_CYCLES";
      16'h000A: return "BLOCK";
      16'h000B: return "L1_STAMP";
      16'h000C: return "L2_STAMP";
      16'h000D: return "EPOCHS";
      16'h000E: return "BIST";
      16'h000F: return "BIST_CYCLES";
      default: ;
    endcase
    if (address >= 16'h0010 && address < 16'h001C) return $sformatf("PEAK[%0d]", address - 16'h0010);
    if (address >= 16'h0020 && address < 16'h0028) return $sformatf("BIST_RESULT[%0d]", address - 16'h0020);
    if (address >= 16'h1000 && address < 16'h1200)
      return $sformatf("STATE e%0d a%0d", address[8], address[7:0]);
    if (address >= 16'h2000 && address < 16'h2200)
      return $sformatf("SNAPSHOT e%0d a%0d", address[8], address[7:0]);
    return $sformatf("0x%04h", address);
  endfunction

  function automatic string header_text(int first);
    string text = "";
    for (int word = first; word < HEADER_WORDS; word++)
      for (int index = 7; index >= 0; index--) begin
        logic [7:0] character = case_words[word][8 * index +: 8];
        if (character == 8'd0) return text;
        text = {text, string'(character)};
      end
    return text;
  endfunction

  // CLOCKS
  // A case can hold clk_core still until rst_n has been released, so that the
  // reset alone must clear the power-up state.
  initial begin
    clk_core = 1'b0;
    wait (configured);
    if (case_words[8] != 0) wait (released);
    forever begin
      #(core_period / 2);
      clk_core = core_stopped ? 1'b0 : !clk_core;
    end
  end

  function automatic logic [3:0] sample(int index, int band);
    logic [63:0] word;
    word = stream_words[(index % STREAM_SAMPLES) / 8];
    return word[32 * (band - 1) + 4 * (index % 8) +: 4];
  endfunction

  function automatic bit l1_runs(int index);
    return !(index >= l1_stop_from && index < l1_stop_until) && index < bands_off_from;
  endfunction

  function automatic bit l2_runs(int index);
    return index >= l2_start && !(index >= l2_stop_from && index < l2_stop_until) && index < bands_off_from;
  endfunction

  initial begin
    l1_clk = 1'b0;
    tick = -1;
    wait (configured);
    l1_data = sample(0, 1);
    #(BAND_START);
    forever begin
      tick++;
      if (l1_runs(tick)) l1_clk = 1'b1;
      #(DATA_DELAY);
      l1_data = sample(tick + 1, 1);
      #(BAND_HIGH - DATA_DELAY);
      l1_clk = 1'b0;
      #(BAND_LOW);
    end
  end

  initial begin
    int index;
    index = 0;
    l2_clk = 1'b0;
    wait (configured);
    l2_data = sample(0, 2);
    #(BAND_START + l2_phase);
    forever begin
      if (l2_runs(index)) l2_clk = 1'b1;
      #(DATA_DELAY);
      l2_data = sample(index + 1, 2);
      #(BAND_HIGH - DATA_DELAY);
      l2_clk = 1'b0;
      #(BAND_LOW);
      index++;
    end
  end

  // ALARM WATCH
  always @(posedge clk_core) begin
    if (alarm_watch && alarm !== 1'b0) begin
      alarm_watch_errors++;
      if (alarm_watch_errors == 1) fail($sformatf("alarm pin is %b while results are not valid", alarm));
    end
  end

  // The alarm output has a two-cycle path in the func constraints, which holds
  // only while every new level stays on the pin for two core cycles or more.
  // Where clk_core is held through the first reset, its first edge after the
  // release has no earlier sample of the pin, so the check starts one edge later.
  always @(negedge clk_core) if (released) alarm_sampled <= 1'b1;

  always @(posedge clk_core) begin
    if (rst_n && alarm_sampled && !in_test_mode && alarm !== alarm_last) alarm_changes++;
    alarm_last <= alarm;
  end

  a_alarm_holds: assert property (@(posedge clk_core) disable iff (!rst_n || !alarm_sampled || in_test_mode)
    $changed(alarm) |=> $stable(alarm))
    else fail($sformatf("a_alarm_holds: alarm pin changed to %b one core cycle after its last change", alarm));

  // SPI MASTER
  // The master holds spi_sclk low while rst_n is low and resumes half a period
  // after the release, so that spi_sclk is low when rst_n rises. It polls
  // rst_n, because a wait on rst_n reached in the time step in which rst_n
  // falls hid that fall from the design in Verilator.
  task automatic spi_bit(input bit value, output logic seen);
    spi_mosi = value;
    #(SPI_HALF);
    if (!rst_n) begin
      while (!rst_n) #(SPI_POLL);
      #(SPI_HALF);
    end
    spi_sclk = 1'b1;
    seen = spi_miso;
    #(SPI_HALF);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_end();
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_HALF);
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b between frames", spi_miso));
    #(SPI_GAP - SPI_HALF);
  endtask

  // Shifts bits out and checks that spi_miso stays low, which it must outside read data.
  task automatic spi_quiet_bits(input logic [63:0] value, input int count, inout int miso_errors);
    logic seen;
    for (int index = count - 1; index >= 0; index--) begin
      spi_bit(value[index], seen);
      if (seen !== 1'b0) miso_errors++;
    end
  endtask

  task automatic spi_header(input logic [7:0] command, input logic [15:0] address, inout int miso_errors);
    spi_cs_n = 1'b0;
    spi_quiet_bits({40'd0, command, address}, 24, miso_errors);
  endtask

  function automatic void report_miso(int miso_errors, string frame);
    if (miso_errors != 0) fail($sformatf("spi_miso high on %0d clocks outside read data in %s", miso_errors, frame));
  endfunction

  task automatic spi_write(input logic [15:0] address, input int count, input int first_word);
    int miso_errors = 0;
    spi_header(COMMAND_WRITE, address, miso_errors);
    for (int index = 0; index < count; index++) spi_quiet_bits(case_words[first_word + index], 64, miso_errors);
    spi_end();
    report_miso(miso_errors, $sformatf("a write of %s", register_name(address)));
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [63:0] words [32]);
    int miso_errors = 0;
    logic seen;
    spi_header(COMMAND_READ, address, miso_errors);
    spi_quiet_bits(64'd0, 8, miso_errors);
    for (int index = 0; index < count; index++) begin
      for (int bit_index = 63; bit_index >= 0; bit_index--) begin
        spi_bit(1'b0, seen);
        words[index][bit_index] = seen;
      end
    end
    spi_end();
    report_miso(miso_errors, $sformatf("a read of %s", register_name(address)));
  endtask

  task automatic read_one(input logic [15:0] address, output logic [63:0] value);
    logic [63:0] words [32];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  // SPI AT RESET
  // The pin's first value at time zero is not a release.
  bit reset_driven_low = 1'b0;

  always @(negedge rst_n) reset_driven_low = 1'b1;

  a_sclk_low_at_release: assert property (@(posedge rst_n) disable iff (!reset_driven_low) spi_sclk === 1'b0)
    else fail($sformatf("a_sclk_low_at_release: spi_sclk is %b as rst_n rises, and it must be low then (Albiorix-SQM interface, section SPI)",
                        spi_sclk));

  // RESETS INSIDE FRAMES
  task automatic pulse_reset_after(input realtime delay, input realtime width);
    #(delay);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic write_cut_by_reset(input logic [15:0] address, input logic [63:0] value, input int bit_index,
                                    input int cycles, input int width);
    int miso_errors = 0;
    fork
      pulse_reset_after(SPI_HALF + 2 * SPI_HALF * bit_index + cycles * core_period, width * 1ns);
      begin
        spi_header(COMMAND_WRITE, address, miso_errors);
        spi_quiet_bits(value, 64, miso_errors);
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
      end
    join
    #(SPI_GAP);
    report_miso(miso_errors, $sformatf("a write of %s cut by rst_n", register_name(address)));
  endtask

  task automatic read_cut_by_reset(input logic [15:0] address, input int cycles, input int width);
    int miso_errors = 0;
    fork
      pulse_reset_after(SPI_HALF + 2 * SPI_HALF * 23 + cycles * core_period, width * 1ns);
      begin
        spi_header(COMMAND_READ, address, miso_errors);
        spi_quiet_bits(64'd0, 8, miso_errors);
        #(SPI_HALF);
        spi_cs_n = 1'b1;
      end
    join
    #(SPI_GAP);
    report_miso(miso_errors, $sformatf("a read of %s cut by rst_n", register_name(address)));
  endtask

  // MODEL CHECKS
  function automatic string candidates_text(int entry, bit [CANDIDATES-1:0] mask_of);
    string text = "";
    logic [63:0] first;
    bit same = 1'b1;
    bit have = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (!mask_of[c]) continue;
      if (!have) first = case_words[entry + 2 + c];
      else if (case_words[entry + 2 + c] !== first) same = 1'b0;
      have = 1'b1;
    end
    if (same) return $sformatf("%016h", first);
    for (int c = 0; c < CANDIDATES; c++)
      if (mask_of[c]) text = {text, $sformatf(" %016h (framing %0d)", case_words[entry + 2 + c], c)};
    return {"one of", text};
  endfunction

  function automatic void compare_entry(int entry, logic [63:0] seen);
    logic [15:0] address = case_words[entry][15:0];
    int domain = case_words[entry][31:16];
    logic [63:0] mask = case_words[entry + 1];
    bit [CANDIDATES-1:0] matching = '0;
    string name = register_name(address);
    if (address == ALARM) last_alarm = seen;
    for (int c = 0; c < CANDIDATES; c++)
      if (live[domain][c] && ((seen ^ case_words[entry + 2 + c]) & mask) == 64'd0) matching[c] = 1'b1;
    if (matching == '0) begin
      fail($sformatf("%-16s seen %016h, model %s, mask %016h", name, seen, candidates_text(entry, live[domain]), mask));
      return;
    end
    if (matching != live[domain] && $onehot(matching))
      $display("%t      band start %0d: first counted sample %0d edges after its release", $realtime, domain,
               $clog2(matching));
    live[domain] = matching;
    pass($sformatf("%-16s %016h (mask %016h)", name, seen, mask));
  endfunction

  task automatic check_group(int group);
    int first = -1;
    int count = 0;
    for (int index = 0; index < entry_count; index++) begin
      int entry = entry_base + index * ENTRY_WORDS;
      if (case_words[entry][63:32] != group) continue;
      if (first < 0) first = index;
      count++;
    end
    if (count == 0) begin
      fail($sformatf("case file has no entries for group %0d", group));
      return;
    end
    $display("%t check group %0d: %0d words", $realtime, group, count);
    for (int index = first; index < first + count; ) begin
      logic [63:0] words [32];
      int burst = 1;
      logic [15:0] address = case_words[entry_base + index * ENTRY_WORDS][15:0];
      while (index + burst < first + count && burst < 32 &&
             case_words[entry_base + (index + burst) * ENTRY_WORDS][15:0] == address + burst)
        burst++;
      spi_read(address, burst, words);
      for (int offset = 0; offset < burst; offset++)
        compare_entry(entry_base + (index + offset) * ENTRY_WORDS, words[offset]);
      index += burst;
    end
  endtask

  task automatic check_stamps(bit dither_allowed);
    logic [63:0] offset;
    logic [63:0] words [32];
    logic [31:0] difference;
    read_one(OFFSET, offset);
    spi_read(L1_STAMP, 2, words);
    difference = words[1][31:0] - words[0][31:0];
    if (difference == offset[31:0])
      pass($sformatf("L2_STAMP %0d - L1_STAMP %0d equals OFFSET %0d", words[1][31:0], words[0][31:0],
                     $signed(offset[31:0])));
    else if (dither_allowed && (difference - offset[31:0] == 32'd1 || offset[31:0] - difference == 32'd1)) begin
      dithered_epochs++;
      pass($sformatf("L2_STAMP %0d - L1_STAMP %0d is one off OFFSET %0d, which stays frozen", words[1][31:0],
                     words[0][31:0], $signed(offset[31:0])));
    end else
      fail($sformatf("L2_STAMP %0d - L1_STAMP %0d against OFFSET %0d", words[1][31:0], words[0][31:0],
                     $signed(offset[31:0])));
  endtask

  task automatic slot_figure();
    logic [63:0] value;
    read_one(SLOT_CYCLES, value);
    $display("FIGURE slot_cycles %0d", value[15:0]);
    if (value[15:0] > 0 && value[15:0] <= SLOT_CYCLES_LIMIT && value[31:16] > 0 && value[31:16] <= value[15:0])
      pass($sformatf("SLOT_CYCLES most %0d, last %0d, limit %0d", value[15:0], value[31:16], SLOT_CYCLES_LIMIT));
    else
      fail($sformatf("SLOT_CYCLES most %0d, last %0d, limit %0d", value[15:0], value[31:16], SLOT_CYCLES_LIMIT));
  endtask

  // SELF-TEST RUNS
  task automatic bist_wait(logic [7:0] busy_mask, longint limit_ns);
    logic [63:0] value;
    realtime started = $realtime;
    forever begin
      read_one(BIST, value);
      if ((value[7:0] & busy_mask) === 8'd0) break;
      if ($realtime - started > limit_ns * 1ns) begin
        fail($sformatf("BIST still reads %016h after %0d ns", value, limit_ns));
        break;
      end
      #(BIST_POLL);
    end
    $display("%t self-test run ended, BIST %016h, %.1f us after the poll began", $realtime, value,
             ($realtime - started) / 1us);
  endtask

  task automatic bist_cycles(logic [7:0] busy_mask, bit aborted, logic [63:0] least, logic [63:0] most);
    logic [63:0] value;
    string run_name = busy_mask[0] ? "engines" : "buffers";
    read_one(BIST_CYCLES, value);
    if (!aborted && sram_fault == "") $display("FIGURE bist_cycles_%s %0d", run_name, value);
    if (value >= least && value <= most)
      pass($sformatf("BIST_CYCLES %0d of the %s' run within %0d to %0d", value, run_name, least, most));
    else
      fail($sformatf("BIST_CYCLES %0d of the %s' run outside %0d to %0d", value, run_name, least, most));
  endtask

  // TEST MODE
  // Scan patterns of shift_cycles shift cycles and one capture cycle each, with
  // random scan inputs. The epoch pin pulses in one capture and rst_n in
  // another. The bench leaves test mode with rst_n low and then releases it,
  // as a tester ends a scan test, because no register state is defined after
  // capture.
  task automatic test_mode_patterns(int patterns, int shift_cycles, int epoch_pattern, int reset_pattern);
    @(negedge clk_core);
    #(TEST_SKEW);
    in_test_mode = 1'b1;
    test_mode = 1'b1;
    $display("%t test_mode raised for %0d patterns of %0d shift cycles", $realtime, patterns, shift_cycles);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      scan_en = 1'b1;
      repeat (shift_cycles) begin
        scan_in = 4'($urandom);
        @(negedge clk_core);
        #(TEST_SKEW);
      end
      scan_en = 1'b0;
      if (pattern == epoch_pattern) epoch = 1'b1;
      if (pattern == reset_pattern) rst_n = 1'b0;
      @(negedge clk_core);
      #(TEST_SKEW);
      epoch = 1'b0;
      rst_n = 1'b1;
    end
    scan_in = 4'd0;
    rst_n = 1'b0;
    #(RESET_ASSERT);
    test_mode = 1'b0;
    #(RESET_RELEASE - RESET_ASSERT);
    rst_n = 1'b1;
    in_test_mode = 1'b0;
    $display("%t test_mode lowered, rst_n released", $realtime);
    #(SPI_RESET_RECOVERY);
  endtask

  // OPERATIONS
  task automatic wait_tick(int target);
    while (tick < target) @(tick);
  endtask

  task automatic play();
    int pc = HEADER_WORDS;
    forever begin
      logic [63:0] word = case_words[pc];
      logic [55:0] argument = word[55:0];
      int op = word[63:56];
      pc++;
      case (op)
        OP_END: return;
        OP_WAIT_TICK: wait_tick(int'(argument));
        OP_WAIT_NS: #(argument * 1ns);
        OP_WAIT_PS: #(argument * 1ps);
        OP_EPOCH: begin
          #(argument * 1ps);
          epoch = 1'b1;
          fork
            begin
              #(EPOCH_HIGH);
              epoch = 1'b0;
            end
          join_none
          $display("%t epoch at tick %0d", $realtime, tick);
        end
        OP_WRITE: begin
          spi_write(argument[15:0], int'(argument[31:16]), pc);
          pc += int'(argument[31:16]);
        end
        OP_CHECK: check_group(int'(argument));
        OP_WRITE_CUT: begin
          int miso_errors = 0;
          spi_header(COMMAND_WRITE, argument[15:0], miso_errors);
          spi_quiet_bits(case_words[pc] >> (64 - argument[31:16]), int'(argument[31:16]), miso_errors);
          spi_end();
          report_miso(miso_errors, "a cut write");
          pc++;
        end
        OP_READ_CUT: begin
          int miso_errors = 0;
          logic seen;
          spi_header(COMMAND_READ, argument[15:0], miso_errors);
          spi_quiet_bits(64'd0, 8, miso_errors);
          for (int index = 0; index < int'(argument[31:16]); index++) spi_bit(1'b0, seen);
          spi_end();
          report_miso(miso_errors, "a cut read");
        end
        OP_COMMAND: begin
          int miso_errors = 0;
          spi_cs_n = 1'b0;
          spi_quiet_bits({56'd0, argument[7:0]}, 8, miso_errors);
          spi_quiet_bits(64'h5A5A_5A5A_5A5A_5A5A, int'(argument[31:16]) - 8, miso_errors);
          spi_end();
          report_miso(miso_errors, $sformatf("command 0x%02h", argument[7:0]));
        end
        OP_PIN_RESET: begin
          rst_n = 1'b0;
          #(argument * 1ns);
          rst_n = 1'b1;
          $display("%t rst_n released", $realtime);
          #(SPI_RESET_RECOVERY);
        end
        OP_RESET_IN_WRITE: begin
          write_cut_by_reset(argument[15:0], case_words[pc], int'(argument[23:16]), int'(argument[55:40]),
                             int'(argument[39:24]));
          pc++;
        end
        OP_RESET_IN_READ: read_cut_by_reset(argument[15:0], int'(argument[23:16]), int'(argument[39:24]));
        OP_CORE_PAUSE: begin
          core_stopped = 1'b1;
          #(argument * 1ns);
          core_stopped = 1'b0;
          $display("%t clk_core restarted", $realtime);
        end
        OP_BAND_STOP: begin
          int from = tick + 1;
          if (argument[7:0] == 1) begin
            l1_stop_from = from;
            l1_stop_until = from + int'(argument[55:8]);
          end else begin
            l2_stop_from = from;
            l2_stop_until = from + int'(argument[55:8]);
          end
          $display("%t l%0d_clk stopped from tick %0d to %0d", $realtime, argument[7:0], from,
                   from + int'(argument[55:8]));
        end
        OP_BANDS_OFF: bands_off_from = tick + 1;
        OP_ALARM_PIN: begin
          if (argument[6]) alarm_watch = argument[0];
          else begin
            logic expected = argument[1] ? last_alarm[32] : argument[0];
            if (alarm === expected) pass($sformatf("alarm pin %b", alarm));
            else fail($sformatf("alarm pin %b, expected %b", alarm, expected));
          end
        end
        OP_STAMPS: check_stamps(argument[0]);
        OP_BIST_WAIT: bist_wait(argument[7:0], longint'(argument[55:8]));
        OP_BIST_CYCLES: begin
          bist_cycles(argument[7:0], argument[8], case_words[pc], case_words[pc + 1]);
          pc += 2;
        end
        OP_SLOT_FIGURE: slot_figure();
        OP_TEST_MODE: test_mode_patterns(int'(argument[15:0]), int'(argument[23:16]), int'(argument[39:24]),
                                         int'(argument[55:40]));
        OP_DITHER_SEEN: begin
          if (dithered_epochs >= int'(argument))
            pass($sformatf("%0d epochs had stamps one sample off and left OFFSET frozen", dithered_epochs));
          else fail($sformatf("%0d epochs had stamps one sample off, at least %0d wanted", dithered_epochs, argument));
        end
        default: begin
          fail($sformatf("unknown operation %0d in the case file", op));
          return;
        end
      endcase
    end
  endtask

  // RUN
  initial begin
    realtime period_ns;
    longint unsigned watchdog_ns;
    rst_n = 1'b1;
    epoch = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    core_stopped = 1'b0;
    l1_stop_from = 0;
    l1_stop_until = 0;
    l2_stop_from = 0;
    l2_stop_until = 0;
    bands_off_from = 32'h7FFF_FFFF;
    failures = 0;
    checks = 0;
    alarm_watch = 1'b0;
    alarm_watch_errors = 0;
    alarm_changes = 0;
    dithered_epochs = 0;
    last_alarm = '0;
    sclk_high_at_reset = $test$plusargs("sclk_high_at_reset");
    foreach (live[domain]) live[domain] = '1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.982;
    foreach (case_words[index]) case_words[index] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, case_words);
    if (case_words[0] != CANDIDATES || case_words[1] == 0) begin
      $display("BENCH FAIL no case file tests/cases/%s.hex", test_name);
      $fatal(1, "BENCH FAIL");
    end
    case (case_words[5])
      0: $readmemh("tests/cases/stream_workload.hex", stream_words);
      1: $readmemh("tests/cases/stream_strong.hex", stream_words);
      2: $readmemh("tests/cases/stream_whole.hex", stream_words);
      3: $readmemh("tests/cases/stream_clean.hex", stream_words);
      default: begin
        $display("BENCH FAIL unknown stream %0d in tests/cases/%s.hex", case_words[5], test_name);
        $fatal(1, "BENCH FAIL");
      end
    endcase
    // The SRAM models read the same plusarg, so the run's faults are those that
    // the case file's results were computed for.
    if (!$value$plusargs("sram_fault=%s", sram_fault)) sram_fault = "";
    if (sram_fault != header_text(FAULT_WORD)) begin
      $display("BENCH FAIL +sram_fault=%s, and tests/cases/%s.hex was generated for \"%s\"", sram_fault, test_name,
               header_text(FAULT_WORD));
      $fatal(1, "BENCH FAIL");
    end
    if (sram_fault != "") $display("memory faults %s", sram_fault);
    l2_start = int'(case_words[3]);
    l2_phase = case_words[4] * 1ps;
    entry_base = HEADER_WORDS + int'(case_words[1]);
    entry_count = int'(case_words[2]);
    watchdog_ns = case_words[6];
    if (case_words[7] != 0) $display("first frame %0d ns after rst_n rises", case_words[7]);
    $display("test %s: clk_core %.3f ns, band clocks %.3f ns, spi_sclk %.0f ns, l2_clk %0d periods late and %.1f ns behind",
             test_name, period_ns, BAND_PERIOD, 2 * SPI_HALF, l2_start, l2_phase);
    core_period = period_ns * 1ns;
    configured = 1'b1;

    fork
      begin
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        $fatal(1, "BENCH FAIL watchdog");
      end
    join_none

    // Asserting rst_n after time zero gives the asynchronous resets an edge from any start state.
    #(RESET_ASSERT);
    rst_n = 1'b0;
    if (sclk_high_at_reset) begin
      #(RESET_RELEASE - RESET_ASSERT - SCLK_FAULT_LEAD);
      $display("%t spi_sclk raised before rst_n rises (+sclk_high_at_reset)", $realtime);
      spi_sclk = 1'b1;
      #(SCLK_FAULT_LEAD);
      rst_n = 1'b1;
      #(SCLK_FAULT_LEAD);
      spi_sclk = 1'b0;
    end else begin
      #(RESET_RELEASE - RESET_ASSERT);
      rst_n = 1'b1;
    end
    released = 1'b1;
    if (case_words[7] != 0) #(case_words[7] * 1ns);
    else #(SPI_RESET_RECOVERY);
    play();

    if (alarm_watch_errors > 1) $display("alarm pin was high on %0d core edges while held low", alarm_watch_errors);
    $display("alarm pin changed %0d times", alarm_changes);
    $display("%0d checks, %0d failed", checks, failures);
    if (failures != 0 || checks == 0) $fatal(1, "BENCH FAIL %0d of %0d checks", failures, checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule

