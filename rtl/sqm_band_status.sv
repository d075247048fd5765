// Core side of one band: synchronized word count, reset freeze and epoch stamp copy.
module sqm_band_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_request,     // CONTROL bit of this band

  // FROM THE BAND DOMAIN
  input  logic [28:0] word_pointer,
  input  logic        ready,
  input  logic [31:0] stamp,
  input  logic        stamp_toggle,

  // CORE SIDE
  output logic [28:0] words,             // words completed since the band's reset
  output logic        frozen,
  output logic        stamp_event,       // stamp_copy holds a new stamp
  output logic [31:0] stamp_copy
);

  logic [28:0] pointer_sync;
  logic [28:0] pointer_binary;
  logic        ready_sync;
  logic        toggle_sync;
  logic        toggle_seen_q;
  logic        stamp_change;
  logic        stamp_clock;
  logic [28:0] words_q;
  logic        stamp_event_q;
  logic [31:0] stamp_copy_q;

  // SYNCHRONIZERS
  sqm_sync #(
    .WIDTH (29)
  ) u_sync_pointer (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (word_pointer),
    .sync_out (pointer_sync)
  );

  sqm_sync u_sync_ready (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ready),
    .sync_out (ready_sync)
  );

  sqm_sync u_sync_stamp_toggle (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (stamp_toggle),
    .sync_out (toggle_sync)
  );

  // FREEZE
  // The pointer jumps to zero when the band is reset, and a synchronizer can
  // catch it half way. The core ignores it from the moment it sets the reset
  // bit until the band reports ready, which is three band cycles after release.
  assign frozen = reset_request | ~ready_sync;

  // WORD COUNT
  always_comb begin
    for (int i = 0; i < 29; i++) begin
      pointer_binary[i] = ^(pointer_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_q <= '0;
    end else if (frozen) begin
      words_q <= '0;
    end else begin
      words_q <= pointer_binary;
    end
  end

  assign words = words_q;

  // STAMP COPY
  // Toggle changes seen while frozen come from the band's reset and are
  // absorbed. The stamp is stable from one band cycle before its toggle flips
  // until the next epoch.
  assign stamp_change = (toggle_sync != toggle_seen_q) & ~frozen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      stamp_event_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      stamp_event_q <= stamp_change;
    end
  end

  sqm_clock_gate u_clock_gate_stamp (
    .clk       (clk),
    .enable    (stamp_change | frozen),
    .scan_en   (scan_en),
    .gated_clk (stamp_clock)
  );

  always_ff @(posedge stamp_clock or negedge rst_n) begin
    if (!rst_n) begin
      stamp_copy_q <= '0;
    end else begin
      stamp_copy_q <= frozen ? 32'd0 : stamp;
    end
  end

  assign stamp_event = stamp_event_q;
  assign stamp_copy = stamp_copy_q;

endmodule
