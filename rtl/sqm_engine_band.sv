// Buffer reads, two-word window, sample select and wipe-off of one band.
module sqm_engine_band
  import sqm_pkg::*;
#(
  parameter int SAMPLES = BLOCK_SAMPLES      // samples per slot
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,             // scan patterns drive the ports at random: checks off
  input  logic        scan_en,

  // STREAM CONTROL
  input  logic        request_start,         // first read request of the slot
  input  logic [7:0]  start_word,
  input  logic [2:0]  start_position,        // first sample within the start word
  input  logic        select_start,          // the first sample is selected in the next cycle

  // BUFFER READS
  input  logic        read_turn,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  // WIPE-OFF
  input  logic [2:0]  phase,                 // carrier phase bits 23 to 21 of the selected sample
  output logic        advance,               // a sample is selected, so the carrier steps
  output logic [5:0]  wiped,                 // {Q, I}
  output logic        wiped_valid,
  output logic        word_start             // the selected sample is the first used from its word
);

  // Sized for LAGS up to 40: at most 551 samples from 70 words.
  localparam int WORD_COUNT_BITS = 7;
  localparam int SAMPLE_COUNT_BITS = 10;

  logic [2:0]                   request_phase;
  logic [WORD_COUNT_BITS-1:0]   words_left;
  logic [WORD_COUNT_BITS-1:0]   word_count;
  logic                         request_next;
  logic                         issue;
  logic [1:0]                   issue_delay;
  logic                         capture;
  logic                         window_clk;
  logic [31:0]                  window_in;
  logic [31:0]                  window_previous;
  logic                         select_active;
  logic [SAMPLE_COUNT_BITS-1:0] samples_left;
  logic [2:0]                   position;
  logic                         first;
  logic [1:0]                   ahead;
  logic                         use_previous;
  logic [31:0]                  selected_word;
  logic [3:0]                   sample;
  logic signed [2:0]            sample_wiped_i;
  logic signed [2:0]            sample_wiped_q;

  // READ REQUESTS
  // One word is requested every eight cycles, four cycles ahead of its first use.
  assign word_count = WORD_COUNT_BITS'((32'(start_position) + SAMPLES + 7) / SAMPLES_PER_WORD);
  assign request_next = (request_phase == 3'd0) && (words_left != '0);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_phase <= '0;
      words_left <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
    end else if (request_start) begin
      request_phase <= start_position + 3'd1;
      words_left <= word_count - 1'b1;
      read_enable <= 1'b1;
      read_address <= start_word;
    end else begin
      request_phase <= request_phase + 3'd1;
      if (request_next) begin
        words_left <= words_left - 1'b1;
        read_enable <= 1'b1;
        read_address <= read_address + 8'd1;
      end else if (read_turn) begin
        read_enable <= 1'b0;
      end
    end
  end

  // READ DATA
  assign issue = read_enable & read_turn;
  assign capture = issue_delay[1];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[0], issue};
    end
  end

  sqm_clock_gate u_window_gate (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_in <= '0;
      window_previous <= '0;
    end else begin
      window_in <= read_data;
      window_previous <= window_in;
    end
  end

  // SAMPLE SELECT
  assign word_start = select_active & (first | (position == 3'd0));
  assign use_previous = (ahead == 2'd2) | ((ahead == 2'd1) & ~word_start);
  assign selected_word = use_previous ? window_previous : window_in;
  assign sample = selected_word[4*position +: 4];
  assign advance = select_active;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      samples_left <= '0;
      position <= '0;
      first <= 1'b0;
      ahead <= '0;
    end else begin
      if (select_start) begin
        select_active <= 1'b1;
        samples_left <= SAMPLE_COUNT_BITS'(SAMPLES);
        first <= 1'b1;
      end else if (select_active) begin
        select_active <= samples_left != SAMPLE_COUNT_BITS'(1);
        samples_left <= samples_left - 1'b1;
        first <= 1'b0;
      end

      if (request_start) begin
        position <= start_position;
      end else if (select_active) begin
        position <= position + 3'd1;
      end

      // Words arrived in the window less words started by the select.
      if (request_start) begin
        ahead <= '0;
      end else begin
        ahead <= ahead + {1'b0, capture} - {1'b0, word_start};
      end
    end
  end

  // WIPE-OFF
  sqm_engine_wipe u_wipe (
    .sample  (sample),
    .phase   (phase),
    .wiped_i (sample_wiped_i),
    .wiped_q (sample_wiped_q)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wiped <= '0;
      wiped_valid <= 1'b0;
    end else begin
      wiped <= {sample_wiped_q, sample_wiped_i};
      wiped_valid <= select_active;
    end
  end

  // WINDOW CHECKS
  // The checks start at the first reset. Until then the registers hold their
  // power-up state, and rst_n can be high at the first clock edges.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_word_present: assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen || test_mode)
    select_active |-> (ahead != 2'd0 || !word_start) && (ahead - 2'(word_start)) <= 2'd1);

  a_request_taken: assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen || test_mode)
    request_next |-> !read_enable || read_turn);

endmodule
