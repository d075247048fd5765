// Scan shift through every chain of the routed netlists, held to the stitched chain lengths.
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int    stitched [CHAINS];   // flops from the layout
  bit    invert [CHAINS];     // odd count of inverters on the chain
  int    measured [CHAINS];
  int    mismatches [CHAINS];
  int    compared [CHAINS];
  int    longest;
  int    step;
  int    errors;
  logic  driven [CHAINS][$];
  logic  seen [CHAINS][$];
  string name;

  // One shift: sample what the last clock brought out, then drive the next bit.
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      seen[k].push_back(scan_out[k] ^ invert[k]);
      driven[k].push_back(bits[k]);
    end
    scan_in = bits;
    step++;
  endtask

  task automatic shift_all(input logic value, input int count);
    repeat (count) shift({CHAINS{value}});
  endtask

  initial begin
    scan_in = '0;
    step = 0;
    errors = 0;
    longest = 0;

    // STITCHED LENGTHS
    for (int k = 0; k < CHAINS; k++) begin
      int inverted;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, stitched[k]) || stitched[k] < 1) begin
        $error("no stitched length for chain %0d (+length%0d)", k, k);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", k);
      inverted = 0;
      void'($value$plusargs(name, inverted));
      invert[k] = inverted[0];
      longest = (stitched[k] > longest) ? stitched[k] : longest;
    end

    // FLUSH
    repeat (4) @(negedge clk);
    shift_all(1'b0, longest + 8);

    // WALKING ONE
    begin
      int start;
      start = step;
      shift({CHAINS{1'b1}});
      shift_all(1'b0, 2 * longest + 8);
      for (int k = 0; k < CHAINS; k++) begin
        measured[k] = -1;
        for (int t = start + 1; t < step; t++) begin
          if (seen[k][t] === 1'b1) begin
            measured[k] = t - start;
            break;
          end
        end
      end
    end

    // PATTERNS
    // Alternating bits, all ones and a walking zero. All ones would also set
    // the soft-reset bits of CONTROL in operation, so it passes unchanged
    // only while test mode gates them off.
    begin
      int start;
      start = step;
      for (int t = 0; t < 2 * longest; t++) shift({CHAINS{t[0]}});
      shift_all(1'b1, 2 * longest);
      shift({CHAINS{1'b0}});
      shift_all(1'b1, longest + 8);
      for (int t = 0; t < 2 * longest; t++) shift({CHAINS{~t[0]}});
      shift_all(1'b0, longest + 8);

      for (int k = 0; k < CHAINS; k++) begin
        mismatches[k] = 0;
        compared[k] = 0;
        for (int t = start + stitched[k]; t < step; t++) begin
          compared[k]++;
          if (seen[k][t] !== driven[k][t - stitched[k]]) begin
            if (mismatches[k] < 5) begin
              $display("chain %0d: shift %0d brought out %b, expected %b", k, t - start, seen[k][t],
                       driven[k][t - stitched[k]]);
            end
            mismatches[k]++;
          end
        end
      end
    end

    // RESULTS
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: stitched %0d flops, measured %0d, %0d bits compared, %0d lost or changed%s",
               k, stitched[k], measured[k], compared[k], mismatches[k], invert[k] ? ", inverting" : "");
      if (measured[k] != stitched[k] || mismatches[k] > 0 || compared[k] == 0) begin
        errors++;
      end
    end
    if (errors > 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, step);
    end
    $finish;
  end

endmodule

module scan_shift_engine_tb;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;

  always #20 clk_core = ~clk_core;         // 25 MHz shift clock
  initial #100 rst_n = 1'b1;

  sqm_engine dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .sched_ready     (),
    .slot_start      (1'b0),
    .slot_index      (3'd0),
    .block_l1_word   (2'd0),
    .block_l2_base   (11'd0),
    .block_fresh     (1'b0),
    .block_swap      (1'b0),
    .block_fold      (1'b0),
    .snapshot_done   (),
    .read_turn       (1'b0),
    .l1_read_enable  (),
    .l1_read_address (),
    .l2_read_enable  (),
    .l2_read_address (),
    .l1_read_data    (32'd0),
    .l2_read_data    (32'd0),
    .host_request    (1'b0),
    .host_write      (1'b0),
    .host_address    (9'd0),
    .host_write_data (64'd0),
    .host_ack        (),
    .host_read_data  (),
    .test_mode       (1'b1),
    .bist_run        (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .bist_address    (),
    .bist_bit        (),
    .bist_pass       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(.CHAINS(2)) u_check (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module scan_shift_chip_tb;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  always #20 clk_core = ~clk_core;         // 25 MHz shift clock
  initial #100 rst_n = 1'b1;

  // The band and SPI clocks are held low as the tester does. spi_cs_n is
  // high, which resets the frame logic in operation and is gated off here.
  sqm_chip dut (
    .l1_clk    (1'b0),
    .l1_data   (4'd0),
    .l2_clk    (1'b0),
    .l2_data   (4'd0),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .epoch     (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (),
    .alarm     (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// The bond pad is metal over its pad cell and holds no logic.
module bondpad_70x70 (
  inout wire pad
);
endmodule
