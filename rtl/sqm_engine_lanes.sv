// Lag lane array with the L1 broadcast, the L2 delay line and the shadow chain.
module sqm_engine_lanes
  import sqm_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             l1_wiped,         // {Q, I}
  input  logic                   l1_wiped_valid,
  input  logic [5:0]             l2_wiped,
  input  logic                   l2_wiped_valid,
  input  logic                   transfer,
  input  logic                   shift,
  output logic                   accumulate,
  output logic [2*LANE_BITS-1:0] shadow_end        // lane sums at the drain end, {Q, I}
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = (LAGS + GROUP_LANES - 1) / GROUP_LANES;

  logic [5:0]             l1_group [GROUPS];
  logic [5:0]             delay_line [LAGS];
  logic [2*LANE_BITS-1:0] shadow [LAGS+1];        // shadow[0] feeds lane 0
  logic                   accumulate_clk [GROUPS];
  logic                   shadow_clk [GROUPS];
  logic                   delay_clk [GROUPS];

  // LANE STAGE VALID
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
    end else begin
      accumulate <= l1_wiped_valid;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    // CLOCK GATES
    sqm_clock_gate u_accumulate_gate (
      .clk       (clk_core),
      .enable    (accumulate | transfer),
      .scan_en   (scan_en),
      .gated_clk (accumulate_clk[group])
    );

    sqm_clock_gate u_shadow_gate (
      .clk       (clk_core),
      .enable    (transfer | shift),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[group])
    );

    sqm_clock_gate u_delay_gate (
      .clk       (clk_core),
      .enable    (l2_wiped_valid),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[group])
    );

    // DELAY LINE
    localparam int FIRST = group * GROUP_LANES;
    localparam int COUNT = group == GROUPS - 1 ? LAGS - FIRST : GROUP_LANES;

    logic [5:0] taps [COUNT];

    always_ff @(posedge delay_clk[group] or negedge rst_n) begin
      if (!rst_n) begin
        for (int tap = 0; tap < COUNT; tap++) begin
          taps[tap] <= '0;
        end
      end else begin
        taps[0] <= group == 0 ? l2_wiped : delay_line[FIRST-1];
        for (int tap = 1; tap < COUNT; tap++) begin
          taps[tap] <= taps[tap-1];
        end
      end
    end

    for (genvar tap = 0; tap < COUNT; tap++) begin : g_tap
      assign delay_line[FIRST+tap] = taps[tap];
    end

    // L1 BROADCAST
    // Each group has its own copy of the L1 sample to keep the fanout low.
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        l1_group[group] <= '0;
      end else begin
        l1_group[group] <= l1_wiped;
      end
    end

  end

  // LANES
  for (genvar lane = 0; lane < LAGS; lane++) begin : g_lane
    sqm_engine_lane u_lane (
      .accumulate_clk (accumulate_clk[lane / GROUP_LANES]),
      .shadow_clk     (shadow_clk[lane / GROUP_LANES]),
      .rst_n          (rst_n),
      .transfer       (transfer),
      .l1_i           (l1_group[lane / GROUP_LANES][2:0]),
      .l1_q           (l1_group[lane / GROUP_LANES][5:3]),
      .l2_i           (delay_line[lane][2:0]),
      .l2_q           (delay_line[lane][5:3]),
      .shadow_in      (shadow[lane]),
      .shadow_out     (shadow[lane+1])
    );
  end

  assign shadow[0] = '0;
  assign shadow_end = shadow[LAGS];

endmodule
