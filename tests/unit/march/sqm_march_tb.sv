// Unit testbench of the March sequencer on a behavioural memory with injected faults.
module sqm_march_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int READ_LATENCY = 3;                // 3: input register ahead of the memory, 2: none
  parameter int DATA_BITS = 64;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;                // cell reads as a fixed value
  localparam int FAULT_COUPLING = 2;             // rising aggressor forces the victim
  localparam int FAULT_MASK = 3;                 // cell written whatever its mask bit
  localparam int FAULT_STUCK_TWO = 4;            // two cells of one word read as a fixed value

  typedef logic [DATA_BITS-1:0] word_t;

  typedef struct {
    int kind;
    int address;
    int bit_index;
    int value;
    int victim_address;
    int victim_bit;
  } fault_t;

  typedef struct {
    bit fail;
    int address;
    int bit_index;
    int pass;
  } result_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.491 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic       start = 1'b0;
  logic       abort = 1'b0;
  logic [7:0] last_address = 8'd255;
  logic       busy;
  logic       done;
  logic       op_enable;
  logic       op_write;
  logic [7:0] op_address;
  logic       data_even;
  logic       data_odd;
  logic       mask_even;
  logic       mask_odd;
  word_t      read_data;
  logic       read_strobe;
  logic       fail;
  logic [7:0] fail_address;
  logic [5:0] fail_bit;
  logic [3:0] fail_pass;

  sqm_march #(
    .DATA_BITS    (DATA_BITS),
    .READ_LATENCY (READ_LATENCY)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .abort        (abort),
    .last_address (last_address),
    .busy         (busy),
    .done         (done),
    .op_enable    (op_enable),
    .op_write     (op_write),
    .op_address   (op_address),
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

  // FAULTY MEMORY
  word_t  memory [256];
  word_t  reference [256];
  fault_t fault;

  function automatic word_t spread(logic even, logic odd);
    word_t w;
    for (int i = 0; i < DATA_BITS; i++) begin
      w[i] = (i % 2 == 1) ? odd : even;
    end
    return w;
  endfunction

  function automatic word_t faulty_read(ref word_t array [256], input int address);
    word_t w = array[address];
    if ((fault.kind == FAULT_STUCK || fault.kind == FAULT_STUCK_TWO) && address == fault.address) begin
      w[fault.bit_index] = fault.value[0];
    end
    if (fault.kind == FAULT_STUCK_TWO && address == fault.address) begin
      w[fault.victim_bit] = fault.value[0];
    end
    return w;
  endfunction

  function automatic void faulty_write(ref word_t array [256], input int address, input word_t data, input word_t mask);
    word_t old_word = array[address];
    word_t new_word;
    if (fault.kind == FAULT_MASK && address == fault.address) begin
      mask[fault.bit_index] = 1'b1;
    end
    new_word = (old_word & ~mask) | (data & mask);
    array[address] = new_word;
    if (fault.kind == FAULT_COUPLING && address == fault.address
        && !old_word[fault.bit_index] && new_word[fault.bit_index]) begin
      array[fault.victim_address][fault.victim_bit] = fault.value[0];
    end
  endfunction

  // Memory pins and read register, timed as in the engine: an optional input
  // register, the macro's DOUT the cycle after, and a read register that
  // captures only on read_strobe. DOUT holds noise outside a read's cycle,
  // so a misplaced strobe fails a good memory.
  logic       pin_enable;
  logic       pin_write;
  logic [7:0] pin_address;
  word_t      pin_data;
  word_t      pin_mask;
  word_t      dout;

  if (READ_LATENCY == 3) begin : g_input_register
    always_ff @(posedge clk) begin
      pin_enable <= op_enable;
      pin_write <= op_write;
      pin_address <= op_address;
      pin_data <= spread(data_even, data_odd);
      pin_mask <= spread(mask_even, mask_odd);
    end
  end else begin : g_direct
    always_comb begin
      pin_enable = op_enable;
      pin_write = op_write;
      pin_address = op_address;
      pin_data = spread(data_even, data_odd);
      pin_mask = spread(mask_even, mask_odd);
    end
  end

  always @(posedge clk) begin
    word_t noise;
    noise = {$urandom, $urandom};
    if (pin_enable && pin_write) begin
      faulty_write(memory, int'(pin_address), pin_data, pin_mask);
      dout <= noise;
    end else if (pin_enable) begin
      dout <= faulty_read(memory, int'(pin_address));
    end else begin
      dout <= noise;
    end
    if (read_strobe) begin
      read_data <= dout;
    end
  end

  // REFERENCE MARCH
  // Written from the algorithm's tables, independently of the sequencer.
  function automatic word_t background(int pass, int address);
    if (pass >= 6) begin
      return '0;
    end
    return spread(address % 2 == 1, address % 2 == 0);
  endfunction

  function automatic bit reference_read(int words, int pass, int address, word_t expected, ref result_t result);
    word_t got = faulty_read(reference, address);
    if (got !== expected) begin
      result.fail = 1;
      result.address = address;
      result.pass = pass;
      for (int i = DATA_BITS - 1; i >= 0; i--) begin
        if (got[i] !== expected[i]) begin
          result.bit_index = i;
        end
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic result_t reference_march(int words);
    result_t result = '{fail: 0, address: 0, bit_index: 0, pass: 0};
    word_t ones = '1;
    word_t even_bits = spread(1'b1, 1'b0);
    word_t odd_bits = spread(1'b0, 1'b1);
    for (int base = 0; base <= 6; base += 6) begin
      for (int a = 0; a < words; a++) begin
        faulty_write(reference, a, background(base, a), ones);
      end
      for (int a = 0; a < words; a++) begin
        if (reference_read(words, base + 1, a, background(base, a), result)) return result;
        faulty_write(reference, a, ~background(base, a), ones);
      end
      for (int a = 0; a < words; a++) begin
        if (reference_read(words, base + 2, a, ~background(base, a), result)) return result;
        faulty_write(reference, a, background(base, a), ones);
      end
      for (int a = words - 1; a >= 0; a--) begin
        if (reference_read(words, base + 3, a, background(base, a), result)) return result;
        faulty_write(reference, a, ~background(base, a), ones);
      end
      for (int a = words - 1; a >= 0; a--) begin
        if (reference_read(words, base + 4, a, ~background(base, a), result)) return result;
        faulty_write(reference, a, background(base, a), ones);
      end
      for (int a = 0; a < words; a++) begin
        if (reference_read(words, base + 5, a, background(base, a), result)) return result;
      end
    end
    for (int a = 0; a < words; a++) begin
      faulty_write(reference, a, ones, even_bits);
      if (reference_read(words, 12, a, even_bits, result)) return result;
    end
    for (int a = 0; a < words; a++) begin
      faulty_write(reference, a, '0, odd_bits);
      if (reference_read(words, 13, a, even_bits, result)) return result;
    end
    for (int a = 0; a < words; a++) begin
      faulty_write(reference, a, ones, odd_bits);
      if (reference_read(words, 14, a, ones, result)) return result;
    end
    for (int a = 0; a < words; a++) begin
      faulty_write(reference, a, '0, even_bits);
      if (reference_read(words, 15, a, odd_bits, result)) return result;
    end
    return result;
  endfunction

  // CASES
  int passed = 0;
  int failed = 0;
  longint run_cycles;

  task automatic fill_random();
    for (int a = 0; a < 256; a++) begin
      memory[a] = {$urandom, $urandom};
      reference[a] = memory[a];
    end
  endtask

  task automatic run_dut(int words, output bit finished);
    longint started;
    last_address = 8'(words - 1);
    @(negedge clk);
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    finished = 0;
    for (int i = 0; i < 40 * words; i++) begin
      @(posedge clk);
      #0.1;
      if (done) begin
        finished = 1;
        run_cycles = cycle - started;
        break;
      end
    end
  endtask

  task automatic check(string name, int words, fault_t injected, bit expect_given = 0, result_t expected = '{0, 0, 0, 0});
    bit finished;
    result_t model;
    fault = injected;
    fill_random();
    model = reference_march(words);
    if (expect_given && model != expected) begin
      $display("FAIL %s: reference gives fail=%0d address=%0d bit=%0d pass=%0d, hand analysis fail=%0d address=%0d bit=%0d pass=%0d",
               name, model.fail, model.address, model.bit_index, model.pass,
               expected.fail, expected.address, expected.bit_index, expected.pass);
      failed++;
      return;
    end
    run_dut(words, finished);
    if (!finished) begin
      $display("FAIL %s: no done", name);
      failed++;
    end else if (fail !== model.fail
                 || (model.fail && (fail_address != 8'(model.address) || fail_bit != 6'(model.bit_index) || fail_pass != 4'(model.pass)))) begin
      $display("FAIL %s: got fail=%0b address=%0d bit=%0d pass=%0d, expected fail=%0d address=%0d bit=%0d pass=%0d",
               name, fail, fail_address, fail_bit, fail_pass, model.fail, model.address, model.bit_index, model.pass);
      failed++;
    end else if (busy) begin
      $display("FAIL %s: busy with done", name);
      failed++;
    end else begin
      $display("PASS %s: fail=%0b address=%0d bit=%0d pass=%0d in %0d cycles", name, fail, fail_address, fail_bit, fail_pass, run_cycles);
      passed++;
    end
  endtask

  task automatic check_good_content(string name, int words);
    int bad = 0;
    word_t odd_bits = spread(1'b0, 1'b1);
    for (int a = 0; a < words; a++) begin
      if (memory[a] !== odd_bits) bad++;
    end
    if (bad != 0) begin
      $display("FAIL %s: %0d words not ones in the odd bits after a passing run", name, bad);
      failed++;
    end else begin
      $display("PASS %s", name);
      passed++;
    end
  endtask

  task automatic check_abort(int words);
    int strobes = 0;
    bit seen_done = 0;
    fault = '{FAULT_NONE, 0, 0, 0, 0, 0};
    last_address = 8'(words - 1);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1000) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    for (int i = 0; i < 40 * words; i++) begin
      @(posedge clk);
      #0.1;
      if (done) seen_done = 1;
      if (op_enable || read_strobe || busy) strobes++;
    end
    if (seen_done || strobes != 0) begin
      $display("FAIL abort: done=%0b, %0d cycles with activity after the abort", seen_done, strobes);
      failed++;
    end else begin
      $display("PASS abort: no done and no memory operation after it");
      passed++;
    end
  endtask

  initial begin
    fault_t f;
    int words;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int size = 0; size < 2; size++) begin
      words = size == 0 ? 256 : 64;

      check($sformatf("good_%0d", words), words, '{FAULT_NONE, 0, 0, 0, 0, 0}, 1, '{0, 0, 0, 0});
      if (run_cycles < 28 * words || run_cycles > 28 * words + 10) begin
        $display("FAIL run length %0d cycles for %0d words, expected 28N plus a few", run_cycles, words);
        failed++;
      end
      check_good_content($sformatf("content_%0d", words), words);

      // Stuck at 1, even address, even bit: D(4) has 0 there, read first in pass 1
      check($sformatf("stuck1_%0d", words), words, '{FAULT_STUCK, 4, 2, 1, 0, 0}, 1, '{1, 4, 2, 1});

      // Stuck at 0, odd address, odd bit: D(5) has 0 there, ~D first read in pass 2
      check($sformatf("stuck0_%0d", words), words, '{FAULT_STUCK, 5, 3, 0, 0, 0}, 1, '{1, 5, 3, 2});

      // Rising aggressor 10.0 pulls victim 3.0 low, seen by the first down pass
      check($sformatf("coupling_%0d", words), words, '{FAULT_COUPLING, 10, 0, 0, 3, 0}, 1, '{1, 3, 0, 3});

      // Bit 7 of address 20 ignores its mask, seen by pass 12
      check($sformatf("mask_%0d", words), words, '{FAULT_MASK, 20, 7, 0, 0, 0}, 1, '{1, 20, 7, 12});

      // Two bits of one word, the lower one reported
      check($sformatf("stuck_two_%0d", words), words, '{FAULT_STUCK_TWO, 4, 40, 1, 0, 2}, 1, '{1, 4, 2, 1});
      check($sformatf("stuck_two_byte_%0d", words), words, '{FAULT_STUCK_TWO, 4, 6, 1, 0, 2}, 1, '{1, 4, 2, 1});

      // Top word and top bit
      check($sformatf("stuck_top_%0d", words), words, '{FAULT_STUCK, words - 1, DATA_BITS - 1, 0, 0, 0});

      // Random faults against the reference
      for (int n = 0; n < 40; n++) begin
        f.kind = 1 + (n % 4);
        f.address = $urandom_range(words - 1);
        f.bit_index = $urandom_range(DATA_BITS - 1);
        f.value = $urandom_range(1);
        f.victim_address = $urandom_range(words - 1);
        f.victim_bit = $urandom_range(DATA_BITS - 1);
        check($sformatf("random_%0d_%0d_kind%0d", words, n, f.kind), words, f);
      end
    end

    check_abort(256);
    check("after_abort", 256, '{FAULT_NONE, 0, 0, 0, 0, 0}, 1, '{0, 0, 0, 0});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("march bench failed");
    end
    $finish;
  end

endmodule
