// Unit testbench of the lag engine against a model written from the interface specification.
module sqm_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sqm_pkg::*;

  localparam int BLOCKS_SHORT = 12;
  localparam int BLOCKS_SATURATE = 112;         // enough correlated blocks to saturate a coherent sum
  localparam int HOST_LATENCY_MAX = 20;
  localparam int DRAIN_WAIT = 120;
  localparam int WATCHDOG_CYCLES = 80000;

  // CLOCK AND RESET
  real period_ns = 6.982;
  int  turn_parity = 0;
  int  seed = 1;
  bit  correlated = 0;
  bit  saturate = 0;
  int  blocks = BLOCKS_SHORT;
  int  coherent = 2;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("turn=%d", turn_parity));
    void'($value$plusargs("seed=%d", seed));
    correlated = $test$plusargs("correlated");
    saturate = $test$plusargs("saturate");
    if (saturate) begin
      correlated = 1;
      blocks = BLOCKS_SATURATE;
      coherent = BLOCKS_SATURATE - 2;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        sched_ready;
  logic        slot_start = 1'b0;
  logic [2:0]  slot_index = '0;
  logic [1:0]  block_l1_word = '0;
  logic [10:0] block_l2_base = '0;
  logic        block_fresh = 1'b0;
  logic        block_swap = 1'b0;
  logic        block_fold = 1'b0;
  logic        snapshot_done;
  logic        read_turn;
  logic        l1_read_enable;
  logic [7:0]  l1_read_address;
  logic        l2_read_enable;
  logic [7:0]  l2_read_address;
  logic [31:0] l1_read_data;
  logic [31:0] l2_read_data;
  logic        host_request = 1'b0;
  logic        host_write = 1'b0;
  logic [8:0]  host_address = '0;
  logic [63:0] host_write_data = '0;
  logic        host_ack;
  logic [63:0] host_read_data;
  logic [1:0]  scan_out;

  sqm_engine dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .bist_run        (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .bist_address    (),
    .bist_bit        (),
    .bist_pass       (),
    .sched_ready     (sched_ready),
    .slot_start      (slot_start),
    .slot_index      (slot_index),
    .block_l1_word   (block_l1_word),
    .block_l2_base   (block_l2_base),
    .block_fresh     (block_fresh),
    .block_swap      (block_swap),
    .block_fold      (block_fold),
    .snapshot_done   (snapshot_done),
    .read_turn       (read_turn),
    .l1_read_enable  (l1_read_enable),
    .l1_read_address (l1_read_address),
    .l2_read_enable  (l2_read_enable),
    .l2_read_address (l2_read_address),
    .l1_read_data    (l1_read_data),
    .l2_read_data    (l2_read_data),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_ack        (host_ack),
    .host_read_data  (host_read_data),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  // SAMPLE BUFFERS
  // The buffer port takes this engine's address on alternate cycles and
  // returns the word two cycles later. Other cycles carry noise.
  logic [31:0] l1_ring [RING_WORDS];
  logic [31:0] l2_ring [RING_WORDS];
  logic [31:0] l1_pipe [2];
  logic [31:0] l2_pipe [2];
  logic [1:0]  l1_pipe_valid = '0;
  logic [1:0]  l2_pipe_valid = '0;

  assign read_turn = (cycle % 2) == longint'(turn_parity);

  always @(posedge clk_core) begin
    l1_pipe_valid <= {l1_pipe_valid[0], read_turn & l1_read_enable};
    l2_pipe_valid <= {l2_pipe_valid[0], read_turn & l2_read_enable};
    l1_pipe[0] <= l1_ring[l1_read_address];
    l2_pipe[0] <= l2_ring[l2_read_address];
    l1_pipe[1] <= l1_pipe_valid[0] ? l1_pipe[0] : $urandom;
    l2_pipe[1] <= l2_pipe_valid[0] ? l2_pipe[0] : $urandom;
  end

  assign l1_read_data = l1_pipe[1];
  assign l2_read_data = l2_pipe[1];

  // RESULTS
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read %h, expected %h", what, seen, wanted));
    end
  endtask

  // HOST PORT
  semaphore host_lock = new(1);
  int host_latency_max = 0;
  bit host_latency_checked = 0;

  task automatic host_access(input bit write, input logic [8:0] address, input logic [63:0] data, output logic [63:0] read_word);
    int latency;
    host_lock.get(1);
    @(negedge clk_core);
    host_request = 1'b1;
    host_write = write;
    host_address = address;
    host_write_data = data;
    latency = 0;
    do begin
      @(negedge clk_core);
      latency++;
    end while (!host_ack);
    read_word = host_read_data;
    host_request = 1'b0;
    host_write = $urandom;
    host_address = $urandom;
    host_write_data = {$urandom, $urandom};
    if (host_latency_checked) begin
      if (latency > host_latency_max) begin
        host_latency_max = latency;
      end
      checks++;
      if (latency > HOST_LATENCY_MAX) begin
        fail($sformatf("host access to %h took %0d cycles", address, latency));
      end
    end
    host_lock.put(1);
  endtask

  task automatic host_write_word(input logic [8:0] address, input logic [63:0] data);
    logic [63:0] unused;
    host_access(1'b1, address, data, unused);
  endtask

  task automatic host_read_word(input logic [8:0] address, output logic [63:0] data);
    host_access(1'b0, address, 64'd0, data);
  endtask

  // REFERENCE MODEL
  // Written from the interface specification, sections Samples, Block
  // schedule, Correlation, Lag sums and State words.
  logic [63:0] host_words [SLOTS][2];          // words 0 and 1 as written
  logic [63:0] slot0_words_at_read_ahead [2];  // slot 0 words as they stood at the read-ahead
  logic [23:0] model_p1 [SLOTS];
  logic [23:0] model_p2 [SLOTS];
  logic [25:0] model_delay [SLOTS];
  logic [7:0]  model_echo [SLOTS];
  logic [63:0] model_accum [SLOTS*LAGS];
  logic [63:0] model_snapshot [SLOTS*LAGS];
  int          model_peak [SLOTS];
  int          model_steered [SLOTS];
  int          coherent_saturations = 0;
  int          noncoherent_saturations = 0;

  // Rotation table of the specification, section Correlation.
  localparam int COSINE_TABLE [8] = '{2, 1, 0, -1, -2, -1, 0, 1};
  localparam int SINE_TABLE [8] = '{0, 1, 2, 1, 0, -1, -2, -1};

  function automatic logic [3:0] ring_sample(input bit l2, input longint n);
    logic [31:0] word;
    word = l2 ? l2_ring[int'((n >> 3) & 255)] : l1_ring[int'((n >> 3) & 255)];
    return word[4*int'(n & 7) +: 4];
  endfunction

  function automatic void wipe(input logic [3:0] sample, input logic [23:0] phase, output int wiped_i, output int wiped_q);
    int i;
    int q;
    int c;
    int s;
    int p;
    i = sample[0] ? 3 : 1;
    if (sample[1]) begin
      i = -i;
    end
    q = sample[2] ? 3 : 1;
    if (sample[3]) begin
      q = -q;
    end
    p = int'(phase[23:21]);
    c = COSINE_TABLE[p];
    s = SINE_TABLE[p];
    wiped_i = (i * c + q * s) >>> 1;
    wiped_q = (q * c - i * s) >>> 1;
  endfunction

  function automatic longint sat_signed(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic longint clamp_steered(input longint delay);
    longint steered;
    steered = delay >>> 16;
    if (steered > DELAY_LIMIT) begin
      return DELAY_LIMIT;
    end
    if (steered < -DELAY_LIMIT) begin
      return -DELAY_LIMIT;
    end
    return steered;
  endfunction

  function automatic void model_slot(input int slot, input longint block, input longint offset, input bit fresh, input bit swap, input bit fold);
    logic [63:0] word0;
    logic [63:0] word1;
    longint f1;
    longint f2;
    longint rate;
    longint delay;
    longint next_delay;
    longint steered;
    longint next_steered;
    longint p1;
    longint p2;
    longint peak_value;
    int peak_lane;
    if (slot == 0 && !fresh) begin
      word0 = slot0_words_at_read_ahead[0];
      word1 = slot0_words_at_read_ahead[1];
    end else begin
      word0 = host_words[slot][0];
      word1 = host_words[slot][1];
    end
    f1 = longint'(word0[23:0]);
    f2 = longint'(word0[47:24]);
    rate = longint'($signed(word0[63:48]));

    // Reseed
    if (word1[63:56] != model_echo[slot]) begin
      model_p1[slot] = {word1[15:0], 8'd0};
      model_p2[slot] = {word1[31:16], 8'd0};
      model_delay[slot] = {word1[49:32], 8'd0};
      model_echo[slot] = word1[63:56];
    end
    p1 = longint'(model_p1[slot]);
    p2 = longint'(model_p2[slot]);
    delay = longint'($signed(model_delay[slot]));
    steered = clamp_steered(delay);
    model_steered[slot] = int'(steered);

    // Lanes
    peak_value = -1;
    peak_lane = 0;
    for (int lane = 0; lane < LAGS; lane++) begin
      longint sum_i;
      longint sum_q;
      longint m0;
      logic [63:0] stored;
      longint base_i;
      longint base_q;
      longint base_n;
      longint coherent_i;
      longint coherent_q;
      longint noncoherent;
      sum_i = 0;
      sum_q = 0;
      m0 = 512 * block + offset + steered - LAGS / 2 + 1;
      for (int t = 0; t < BLOCK_SAMPLES; t++) begin
        longint n;
        longint m;
        longint u;
        int i1;
        int q1;
        int i2;
        int q2;
        logic [23:0] phase1;
        logic [23:0] phase2;
        n = 512 * block + t;
        m = n + offset + steered + LAGS / 2 - lane;
        u = m - m0;
        phase1 = 24'(p1 + t * f1);
        phase2 = 24'(p2 + u * f2);
        wipe(ring_sample(1'b0, n), phase1, i1, q1);
        wipe(ring_sample(1'b1, m), phase2, i2, q2);
        sum_i += i1 * i2 + q1 * q2;
        sum_q += q1 * i2 - i1 * q2;
      end
      if (sum_i > peak_value) begin
        peak_value = sum_i;
        peak_lane = lane;
      end

      stored = model_accum[slot * LAGS + lane];
      if (fresh || swap) begin
        base_i = 0;
        base_q = 0;
        base_n = 0;
      end else begin
        base_i = longint'($signed(stored[19:0]));
        base_q = longint'($signed(stored[39:20]));
        base_n = longint'(stored[63:40]);
      end
      coherent_i = sat_signed(base_i + sum_i, COHERENT_BITS);
      coherent_q = sat_signed(base_q + sum_q, COHERENT_BITS);
      if (coherent_i != base_i + sum_i || coherent_q != base_q + sum_q) begin
        coherent_saturations++;
      end
      noncoherent = base_n;
      if (fold) begin
        noncoherent = base_n + ((coherent_i * coherent_i + coherent_q * coherent_q) >> POWER_SHIFT);
        if (noncoherent > 64'hFF_FFFF) begin
          noncoherent = 64'hFF_FFFF;
          noncoherent_saturations++;
        end
        coherent_i = 0;
        coherent_q = 0;
      end
      if (swap && !fresh) begin
        model_snapshot[slot * LAGS + lane] = stored;
      end
      model_accum[slot * LAGS + lane] = {24'(noncoherent), 20'(coherent_q), 20'(coherent_i)};
    end
    model_peak[slot] = peak_lane;

    // State write-back
    next_delay = delay + rate;
    if (next_delay > (longint'(DELAY_LIMIT) << 16)) begin
      next_delay = longint'(DELAY_LIMIT) << 16;
    end
    if (next_delay < -(longint'(DELAY_LIMIT) << 16)) begin
      next_delay = -(longint'(DELAY_LIMIT) << 16);
    end
    next_steered = next_delay >>> 16;
    model_p1[slot] = 24'(p1 + 512 * f1);
    model_p2[slot] = 24'(p2 + (512 + next_steered - steered) * f2);
    model_delay[slot] = 26'(next_delay);
  endfunction

  // STIMULUS
  function automatic void fill_rings(input longint offset, input int lag);
    for (int word = 0; word < RING_WORDS; word++) begin
      l1_ring[word] = $urandom;
      l2_ring[word] = $urandom;
    end
    // L2 sample m repeats L1 sample m - offset - lag, so lane LAGS/2 + d - lag peaks.
    if (correlated) begin
      for (longint m = 0; m < 2048; m++) begin
        logic [3:0] sample;
        longint n;
        n = (m - offset - lag) & 2047;
        sample = l1_ring[int'(n >> 3)][4*int'(n & 7) +: 4];
        l2_ring[int'(m >> 3)][4*int'(m & 7) +: 4] = sample;
      end
    end
  endfunction

  task automatic set_host_words(input int slot, input bit reseed);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [15:0] rate;
    logic [17:0] seed_delay;
    word0 = {$urandom, $urandom};
    rate = 16'($urandom_range(0, 65535));
    if (correlated) begin
      word0 = '0;
    end
    if (saturate) begin
      rate = '0;
    end
    word0[63:48] = rate;
    word1 = host_words[slot][1];
    if (reseed) begin
      word1[31:0] = correlated ? 32'd0 : $urandom;
      // Delays of every residue, and some beyond the limit of 256 samples.
      seed_delay[17:8] = correlated ? 10'($signed($urandom_range(0, 16)) - 8) : 10'($urandom_range(0, 1023));
      seed_delay[7:0] = 8'($urandom_range(0, 255));
      word1[49:32] = seed_delay;
      word1[63:56] = word1[63:56] + 8'd1;
    end
    host_write_word({3'b000, slot[2:0], 2'd0}, word0);
    host_write_word({3'b000, slot[2:0], 2'd1}, word1 | 64'h00FC_0000_0000_0000);
    host_words[slot][0] = word0;
    host_words[slot][1] = word1;
  endtask

  // SCHEDULER
  int busy_max = 0;
  int busy_max_read_ahead = 0;                 // slots of blocks that are not fresh
  int snapshot_done_count = 0;

  // The whole snapshot must be written when snapshot_done is seen.
  always @(posedge clk_core) begin
    if (snapshot_done) begin
      snapshot_done_count <= snapshot_done_count + 1;
      for (int address = 0; address < SLOTS * LAGS; address++) begin
        expect_equal($sformatf("snapshot word %0d at snapshot_done", address),
                     dut.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address], model_snapshot[address]);
      end
    end
  end

  task automatic run_slot(input int slot, input longint block, input longint offset, input bit fresh, input bit swap, input bit fold);
    int busy;
    @(negedge clk_core);
    while (!sched_ready) begin
      @(negedge clk_core);
    end
    slot_start = 1'b1;
    slot_index = 3'(slot);
    block_l1_word = 2'(block);
    block_l2_base = 11'(512 * block + offset - LAGS / 2 + 1);
    block_fresh = fresh;
    block_swap = swap;
    block_fold = fold;
    @(negedge clk_core);
    slot_start = 1'b0;
    slot_index = 3'($urandom);
    block_l1_word = 2'($urandom);
    block_l2_base = 11'($urandom);
    block_fresh = 1'($urandom);
    block_swap = 1'($urandom);
    block_fold = 1'($urandom);
    busy = 1;
    while (!sched_ready) begin
      busy++;
      @(negedge clk_core);
    end
    checks++;
    if (busy > SLOT_CYCLES_MAX) begin
      fail($sformatf("slot %0d of block %0d was busy %0d cycles", slot, block, busy));
    end
    if (busy > busy_max) begin
      busy_max = busy;
    end
    if (!fresh && busy > busy_max_read_ahead) begin
      busy_max_read_ahead = busy;
    end
  endtask

  // BACKGROUND HOST TRAFFIC
  // Reads of host words and snapshot words while slots run.
  bit traffic_on = 0;

  initial begin
    logic [63:0] data;
    int slot;
    int word;
    forever begin
      @(posedge clk_core);
      if (traffic_on && $urandom_range(0, 15) == 0) begin
        slot = $urandom_range(0, SLOTS - 1);
        word = $urandom_range(0, 1);
        if ($urandom_range(0, 3) == 0) begin
          host_read_word({1'b1, 8'($urandom_range(0, 255))}, data);
        end else if (traffic_on) begin
          host_read_word({3'b000, slot[2:0], word[1:0]}, data);
          expect_equal($sformatf("slot %0d word %0d during traffic", slot, word),
                       data, host_words[slot][word] & (word == 1 ? 64'hFF03_FFFF_FFFF_FFFF : '1));
        end
      end
    end
  end

  // CHECKS
  task automatic check_block(input longint block, input bit swap);
    logic [63:0] data;
    for (int address = 0; address < SLOTS * LAGS; address++) begin
      expect_equal($sformatf("block %0d accumulator word %0d", block, address),
                   dut.u_accum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address], model_accum[address]);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      host_read_word({3'b000, slot[2:0], 2'd2}, data);
      expect_equal($sformatf("block %0d slot %0d word 2", block, slot), data,
                   {model_echo[slot], 8'd0, model_p2[slot], model_p1[slot]});
      host_read_word({3'b000, slot[2:0], 2'd3}, data);
      expect_equal($sformatf("block %0d slot %0d word 3", block, slot), data, 64'(model_delay[slot]));
    end
    if (swap) begin
      for (int address = 0; address < SLOTS * LAGS; address++) begin
        host_read_word({1'b1, 8'(address)}, data);
        expect_equal($sformatf("block %0d snapshot word %0d", block, address), data, model_snapshot[address]);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] data;
    longint offset;
    longint block;
    int coherent_count;
    int lag;
    int swaps;
    int start_cycle;
    bit fresh;
    bit swap;
    bit fold;

    void'($urandom(seed));
    for (int slot = 0; slot < SLOTS; slot++) begin
      host_words[slot][0] = '0;
      host_words[slot][1] = '0;
      model_p1[slot] = '0;
      model_p2[slot] = '0;
      model_delay[slot] = '0;
      model_echo[slot] = '0;
    end
    offset = longint'($urandom);
    lag = $urandom_range(0, 8);
    fill_rings(offset, lag);

    // Reset, then host requests that must wait for the state clear.
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    start_cycle = int'(cycle);
    case (seed % 3)
      0: host_read_word({1'b1, 8'd9}, data);
      1: host_write_word({1'b1, 8'd9}, '1);
      default: host_write_word({3'b000, 6'd3}, '1);
    endcase
    checks++;
    if (int'(cycle) - start_cycle < 64) begin
      fail($sformatf("host answered %0d cycles after reset, before the state clear", int'(cycle) - start_cycle));
    end
    host_read_word({3'b000, 6'd5}, data);
    expect_equal("state word 5 after reset", data, '0);
    host_latency_checked = 1;
    for (int address = 0; address < 64; address++) begin
      host_read_word({3'b000, 6'(address)}, data);
      expect_equal($sformatf("state word %0d after reset", address), data, '0);
    end

    // Ignored writes: engine words, addresses 24 to 63 and the snapshot.
    host_write_word({3'b000, 6'd2}, '1);
    host_write_word({3'b000, 6'd7}, '1);
    host_write_word({3'b000, 6'd24}, '1);
    host_write_word({3'b000, 6'd60}, '1);
    host_write_word({1'b1, 8'd3}, '1);
    host_read_word({3'b000, 6'd2}, data);
    expect_equal("engine word after a host write", data, '0);
    host_read_word({3'b000, 6'd7}, data);
    expect_equal("engine word after a host write", data, '0);
    host_read_word({3'b000, 6'd24}, data);
    expect_equal("word 24 after a host write", data, '0);
    host_read_word({3'b000, 6'd60}, data);
    expect_equal("word 60 after a host write", data, '0);

    for (int slot = 0; slot < SLOTS; slot++) begin
      set_host_words(slot, 1'b1);
    end
    host_read_word({3'b000, 6'd1}, data);
    expect_equal("word 1 with unlisted bits written", data, host_words[0][1]);

    block = longint'($urandom_range(0, 1000));
    coherent_count = 0;
    swaps = 0;
    for (int index = 0; index < blocks; index++) begin
      // A second fresh block stands for a restart after a band reset.
      fresh = index == 0 || (!saturate && index == blocks / 2);
      swap = !fresh && ((!saturate && index % 4 == 1) || index == blocks - 1);
      if (fresh || swap) begin
        coherent_count = 0;
      end
      coherent_count++;
      fold = coherent_count == coherent;
      if (fold) begin
        coherent_count = 0;
      end
      if (swap) begin
        swaps++;
      end

      traffic_on = 1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        model_slot(slot, block, offset, fresh, swap, fold);
        run_slot(slot, block, offset, fresh, swap, fold);
      end
      traffic_on = 0;
      slot0_words_at_read_ahead = host_words[0];
      repeat (DRAIN_WAIT) @(posedge clk_core);
      checks++;
      if (snapshot_done_count != swaps) begin
        fail($sformatf("%0d snapshot_done pulses after %0d swap blocks", snapshot_done_count, swaps));
      end
      check_block(block, swap);
      if (correlated) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          int lane;
          lane = LAGS / 2 + model_steered[slot] - lag;
          checks++;
          if (model_peak[slot] != lane) begin
            fail($sformatf("slot %0d peaks at lane %0d, not %0d", slot, model_peak[slot], lane));
          end
        end
      end

      // Next block: new samples, a new offset in some blocks, new aids and reseeds.
      block += longint'($urandom_range(1, 3));
      if ($urandom_range(0, 2) == 0) begin
        offset = longint'($urandom);
      end
      fill_rings(offset, lag);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!saturate && $urandom_range(0, 2) == 0) begin
          set_host_words(slot, $urandom_range(0, 1) == 1);
        end
      end
    end

    $display("FIGURE slot_busy_max %0d", busy_max);
    $display("FIGURE slot_busy_max_read_ahead %0d", busy_max_read_ahead);
    $display("FIGURE host_latency_max %0d", host_latency_max);
    $display("FIGURE coherent_saturations %0d", coherent_saturations);
    $display("FIGURE noncoherent_saturations %0d", noncoherent_saturations);
    if (saturate) begin
      checks++;
      if (coherent_saturations == 0 || noncoherent_saturations == 0) begin
        fail("the saturating run saturated no sum");
      end
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES * blocks / 4) @(posedge clk_core);
    $error("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
