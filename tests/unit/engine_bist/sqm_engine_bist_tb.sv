// Unit testbench of the engine's memory self-test on the kit's SRAM models.
module sqm_engine_bist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOST_LATENCY = 3;               // cycles from request to ack, as outside a run
  localparam int RUN_CYCLES_MAX = 16200;
  localparam int WATCHDOG_CYCLES = 200000;

  // CLOCK AND RESET
  logic   clk_core = 1'b0;
  logic   rst_n = 1'b0;
  logic   test_mode = 1'b0;
  longint cycle = 0;

  always #3.491 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        bist_run = 1'b0;
  logic [2:0]  bist_done;                       // memory m's test has ended
  logic [2:0]  bist_fail;
  logic [23:0] bist_address;
  logic [17:0] bist_bit;
  logic [11:0] bist_pass;
  logic        sched_ready;
  logic        snapshot_done;
  logic        l1_read_enable;
  logic [7:0]  l1_read_address;
  logic        l2_read_enable;
  logic [7:0]  l2_read_address;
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
    .test_mode       (test_mode),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_address    (bist_address),
    .bist_bit        (bist_bit),
    .bist_pass       (bist_pass),
    .sched_ready     (sched_ready),
    .slot_start      (1'b0),
    .slot_index      (3'd0),
    .block_l1_word   (2'd0),
    .block_l2_base   (11'd0),
    .block_fresh     (1'b0),
    .block_swap      (1'b0),
    .block_fold      (1'b0),
    .snapshot_done   (snapshot_done),
    .read_turn       (1'b0),
    .l1_read_enable  (l1_read_enable),
    .l1_read_address (l1_read_address),
    .l2_read_enable  (l2_read_enable),
    .l2_read_address (l2_read_address),
    .l1_read_data    (32'd0),
    .l2_read_data    (32'd0),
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

  // RESULTS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %s", text);
    end
  endtask

  // PROBES
  // Macro enables at the pins, and the host port's memory requests.
  logic macro_active;
  logic host_memory_request;

  assign macro_active = dut.u_accum.u_macro.A_MEN | dut.u_snapshot.u_macro.A_MEN | dut.u_state.u_macro.A_MEN;
  assign host_memory_request = dut.host_state_request | dut.host_snapshot_request;

  // DONE BITS
  // Each memory's bit must rise after the one before it and stay high until
  // bist_run falls, and the memory's result fields must hold their final
  // values from the cycle in which its bit rises.
  longint      done_cycle [3];
  logic [2:0]  done_fail;
  logic [23:0] done_address;
  logic [17:0] done_bit;
  logic [11:0] done_pass;
  logic [2:0]  done_seen = '0;
  logic        run_seen = 1'b0;
  int          done_falls = 0;

  always @(posedge clk_core) begin
    #0.1;
    if (bist_run && !run_seen) begin
      done_cycle = '{-1, -1, -1};
    end
    for (int memory = 0; memory < 3; memory++) begin
      if (bist_done[memory] && !done_seen[memory]) begin
        done_cycle[memory] = cycle;
        done_fail[memory] = bist_fail[memory];
        done_address[8 * memory +: 8] = bist_address[8 * memory +: 8];
        done_bit[6 * memory +: 6] = bist_bit[6 * memory +: 6];
        done_pass[4 * memory +: 4] = bist_pass[4 * memory +: 4];
      end
      if (!bist_done[memory] && done_seen[memory] && bist_run) begin
        done_falls++;
      end
    end
    done_seen = bist_done;
    run_seen = bist_run;
  end

  // The wait lets the recorder above take the last bit's edge first.
  task automatic check_done_bits(input string run_name);
    @(negedge clk_core);
    check(done_cycle[0] > 0 && done_cycle[0] < done_cycle[1] && done_cycle[1] < done_cycle[2],
          $sformatf("%s: bist_done bits rose in cycles %0d, %0d, %0d", run_name, done_cycle[0], done_cycle[1], done_cycle[2]));
    for (int memory = 0; memory < 3; memory++) begin
      check(done_fail[memory] === bist_fail[memory] && done_address[8 * memory +: 8] === bist_address[8 * memory +: 8]
            && done_bit[6 * memory +: 6] === bist_bit[6 * memory +: 6] && done_pass[4 * memory +: 4] === bist_pass[4 * memory +: 4],
            $sformatf("%s: memory %0d fields at its bist_done rise fail %b address %h bit %h pass %h, at the end %b %h %h %h",
                      run_name, memory, done_fail[memory], done_address[8 * memory +: 8], done_bit[6 * memory +: 6],
                      done_pass[4 * memory +: 4], bist_fail[memory], bist_address[8 * memory +: 8],
                      bist_bit[6 * memory +: 6], bist_pass[4 * memory +: 4]));
    end
    check(done_falls == 0, $sformatf("%s: a bist_done bit fell %0d times while bist_run was high", run_name, done_falls));
  endtask

  // HOST PORT
  task automatic host_access(input bit write, input logic [8:0] address, input logic [63:0] data,
                             output logic [63:0] read_word, output int latency);
    @(negedge clk_core);
    host_request = 1'b1;
    host_write = write;
    host_address = address;
    host_write_data = data;
    latency = 0;
    do begin
      @(negedge clk_core);
      latency++;
    end while (!host_ack && latency < 100);
    read_word = host_read_data;
    host_request = 1'b0;
  endtask

  // RUN
  task automatic run_to_done(output longint length);
    longint started;
    @(negedge clk_core);
    bist_run = 1'b1;
    started = cycle;
    length = -1;
    for (int i = 0; i < 2 * RUN_CYCLES_MAX; i++) begin
      @(posedge clk_core);
      #0.1;
      if (bist_done[2]) begin
        length = cycle - started;
        break;
      end
    end
  endtask

  task automatic stop_run();
    @(negedge clk_core);
    bist_run = 1'b0;
    repeat (3) @(negedge clk_core);
    check(bist_done == 3'b000, $sformatf("bist_done %b after bist_run fell", bist_done));
  endtask

  // Faults are written into the kit model's array a few cycles after the
  // March of a memory enters a pass, once the previous pass's last access
  // has reached the macro, as a bit that flipped after its last write.
  task automatic inject(input int memory, input int pass, input int address, input int bit_index);
    wait (dut.u_mbist.memory_q == 2'(memory) && dut.u_mbist.u_march.pass_q == 4'(pass) && dut.u_mbist.u_march.issuing_q);
    repeat (4) @(negedge clk_core);
    case (memory)
      0: dut.u_accum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = ~dut.u_accum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      1: dut.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = ~dut.u_snapshot.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      default: dut.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = ~dut.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
    endcase
  endtask

  task automatic reset_engine();
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (80) @(negedge clk_core);
    check(dut.state_cleared, "state memory not cleared 80 cycles after reset");
  endtask

  // CASES
  initial begin
    logic [63:0] word;
    int latency;
    longint length;
    int refused_accesses;
    int active_after_abort;
    logic [7:0] observe_before;

    // Reset release through the synchronizer, and its test-mode bypass
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    check(dut.rst_sync_n === 1'b0, "engine reset released without a clock edge");
    @(posedge clk_core);
    #0.1;
    check(dut.rst_sync_n === 1'b0, "engine reset released after one edge");
    @(posedge clk_core);
    #0.1;
    check(dut.rst_sync_n === 1'b1, "engine reset not released after two edges");
    @(negedge clk_core);
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    check(dut.rst_sync_n === 1'b0, "test mode: reset not asserted at once");
    rst_n = 1'b1;
    #1;
    check(dut.rst_sync_n === 1'b1, "test mode: reset not released at once");
    test_mode = 1'b0;
    reset_engine();

    // Functional host access before a run
    host_access(1'b1, 9'h004, 64'h0000_1234_5678_9ABC, word, latency);
    host_access(1'b0, 9'h004, 64'd0, word, latency);
    check(word == 64'h0000_1234_5678_9ABC, $sformatf("state word 4 reads %h before the run", word));
    check(latency == HOST_LATENCY, $sformatf("host latency %0d before the run", latency));

    // Good run, with refused host requests in each memory's test
    fork
      run_to_done(length);
      begin
        refused_accesses = 0;
        for (int k = 0; k < 12; k++) begin
          repeat (1300) @(negedge clk_core);
          host_access(k % 3 == 0, k % 3 == 2 ? 9'h100 + 9'(k) : 9'(k % 24), {32'hDEAD_BEEF, 32'(k)}, word, latency);
          check(latency == HOST_LATENCY, $sformatf("refused host access %0d took %0d cycles", k, latency));
          check(word == 64'd0, $sformatf("refused host access %0d returned %h", k, word));
          refused_accesses++;
        end
      end
      begin
        wait (bist_run);
        while (!bist_done[2]) begin
          @(posedge clk_core);
          if (host_memory_request) begin
            check(1'b0, "host port requested a memory during the run");
          end
        end
      end
    join
    $display("run length %0d core cycles", length);
    $display("FIGURE bist_cycles %0d", length);
    check(length > 0 && length <= RUN_CYCLES_MAX, $sformatf("run length %0d", length));
    check(bist_fail == 3'b000, $sformatf("good run: bist_fail %b", bist_fail));
    check(bist_address == '0 && bist_bit == '0 && bist_pass == '0, "good run: result fields not zero");
    check(refused_accesses == 12, "not all refused host accesses ran");
    check_done_bits("good run");
    repeat (20) @(negedge clk_core);
    check(bist_done == 3'b111, $sformatf("bist_done %b while bist_run is high after the run", bist_done));
    host_access(1'b0, 9'h004, 64'd0, word, latency);
    check(word == 64'd0, "host read after done but before bist_run fell was not refused");
    stop_run();

    // The host write during the run was dropped, and the passing test left ones in the odd bits
    host_access(1'b0, 9'h004, 64'd0, word, latency);
    check(word == {32{2'b10}}, $sformatf("state word 4 reads %h after the run", word));
    check(latency == HOST_LATENCY, $sformatf("host latency %0d after the run", latency));
    host_access(1'b0, 9'h1FF, 64'd0, word, latency);
    check(word == {32{2'b10}}, $sformatf("snapshot word 255 reads %h after the run", word));

    // Abort part way through the snapshot's test
    reset_engine();
    @(negedge clk_core);
    bist_run = 1'b1;
    wait (dut.u_mbist.memory_q == 2'd1);
    repeat (500) @(negedge clk_core);
    check(bist_done == 3'b001, $sformatf("bist_done %b in the snapshot's test", bist_done));
    bist_run = 1'b0;
    repeat (3) @(negedge clk_core);
    active_after_abort = 0;
    repeat (20000) begin
      @(posedge clk_core);
      #0.1;
      if (macro_active || bist_done != 3'b000) begin
        active_after_abort++;
      end
    end
    check(active_after_abort == 0, $sformatf("%0d cycles with a memory access or done after the abort", active_after_abort));

    // Faults in all three memories in one run
    reset_engine();
    fork
      run_to_done(length);
      inject(0, 9, 5, 63);
      inject(1, 1, 200, 17);
      inject(2, 12, 63, 1);
    join
    $display("faulty run: fail %b address %h bit %h pass %h in %0d cycles", bist_fail, bist_address, bist_bit, bist_pass, length);
    check_done_bits("faulty run");
    check(bist_fail == 3'b111, $sformatf("faulty run: bist_fail %b", bist_fail));
    check(bist_address == {8'd63, 8'd200, 8'd5}, $sformatf("faulty run: bist_address %h", bist_address));
    check(bist_bit == {6'd1, 6'd17, 6'd63}, $sformatf("faulty run: bist_bit %h", bist_bit));
    check(bist_pass == {4'd12, 4'd1, 4'd9}, $sformatf("faulty run: bist_pass %h", bist_pass));
    stop_run();

    // A fault in the state memory alone, and a clean run after it
    reset_engine();
    fork
      run_to_done(length);
      inject(2, 3, 10, 40);
    join
    check(bist_fail == 3'b100, $sformatf("state fault: bist_fail %b", bist_fail));
    check(bist_address[23:16] == 8'd10 && bist_bit[17:12] == 6'd40 && bist_pass[11:8] == 4'd3,
          $sformatf("state fault: address %0d bit %0d pass %0d", bist_address[23:16], bist_bit[17:12], bist_pass[11:8]));
    check(bist_address[15:0] == '0 && bist_bit[11:0] == '0 && bist_pass[7:0] == '0, "state fault: other memories' fields not zero");
    check_done_bits("state fault");
    stop_run();
    run_to_done(length);
    check(bist_fail == 3'b000, $sformatf("run after a fault: bist_fail %b", bist_fail));
    stop_run();

    // Test mode holds the macros idle, and the observe registers capture
    reset_engine();
    observe_before = dut.u_accum.observe;
    @(negedge clk_core);
    bist_run = 1'b1;
    repeat (100) @(negedge clk_core);
    check(dut.u_accum.observe == observe_before, "observe register moved outside test mode");
    test_mode = 1'b1;
    active_after_abort = 0;
    repeat (200) begin
      @(posedge clk_core);
      #0.1;
      if (macro_active) begin
        active_after_abort++;
      end
    end
    check(active_after_abort == 0, "a macro was enabled in test mode");
    check(dut.u_accum.observe != observe_before, "observe register did not capture in test mode");
    test_mode = 1'b0;
    bist_run = 1'b0;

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
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $error("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
