// Lag-sum drain: accumulator read, add, power fold, write-back and the swap snapshot.
module sqm_engine_drain
  import sqm_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_mode,             // scan patterns drive the ports at random: checks off
  input  logic                   scan_en,

  // SLOT
  input  logic                   start,            // the first accumulator read is set up in the next cycle
  input  logic [2:0]             slot,
  input  logic                   fresh,
  input  logic                   swap,
  input  logic                   fold,
  output logic                   snapshot_done,

  // LANES
  input  logic [2*LANE_BITS-1:0] shadow_end,       // {Q, I}
  output logic                   transfer,
  output logic                   shift,

  // ACCUMULATOR PORT
  output logic                   accum_enable,
  output logic                   accum_write,
  output logic [7:0]             accum_address,
  output logic [63:0]            accum_write_data,
  input  logic [63:0]            accum_read_data,

  // SNAPSHOT PORT
  input  logic                   host_request,
  input  logic [7:0]             host_address,
  output logic                   host_grant,
  output logic                   snapshot_enable,
  output logic                   snapshot_write,
  output logic [7:0]             snapshot_address,
  output logic [63:0]            snapshot_write_data,

  // SELF-TEST
  input  logic                   bist_select,      // the self-test owns both memory ports
  input  logic                   bist_accum_enable,
  input  logic                   bist_snapshot_enable,
  input  logic                   bist_write,
  input  logic [7:0]             bist_address,
  input  logic [63:0]            bist_write_data,
  input  logic                   bist_accum_strobe,
  output logic [63:0]            stored            // accumulator read register
);

  localparam int DRAIN_BITS = 7;                  // counts to 2*LAGS+5, for LAGS up to 40
  localparam int COUNT_LAST = 2 * LAGS + 5;
  localparam int POWER_BITS = 2 * COHERENT_BITS;
  localparam logic [COHERENT_BITS-1:0] COHERENT_MAX = {1'b0, {(COHERENT_BITS-1){1'b1}}};
  localparam logic [COHERENT_BITS-1:0] COHERENT_MIN = {1'b1, {(COHERENT_BITS-1){1'b0}}};

  logic                              active;
  logic [DRAIN_BITS-1:0]             count;
  logic [2:0]                        slot_q;
  logic                              fresh_q;
  logic                              swap_q;
  logic                              fold_q;
  logic [7:0]                        first_address;
  logic [7:0]                        read_address;
  logic [7:0]                        write_address;
  logic [7:0]                        copy_address;

  logic                              odd;
  logic                              read_now;
  logic                              read_capture;
  logic                              copy_now;
  logic                              add_now;
  logic                              square_i_now;
  logic                              square_q_now;
  logic                              write_now;
  logic                              copy_last;

  logic                              read_clk;
  logic                              add_clk;
  logic                              square_i_clk;
  logic                              square_q_clk;
  logic                              write_data_clk;
  logic                              copy_data_clk;

  logic [63:0]                       base;
  logic signed [COHERENT_BITS:0]     sum_i;
  logic signed [COHERENT_BITS:0]     sum_q;
  logic signed [COHERENT_BITS-1:0]   coherent_i;
  logic signed [COHERENT_BITS-1:0]   coherent_q;
  logic [NONCOHERENT_BITS-1:0]       noncoherent;
  logic signed [COHERENT_BITS-1:0]   square_operand;
  logic [POWER_BITS-2:0]             square;
  logic [POWER_BITS-2:0]             square_i;
  logic [POWER_BITS-2:0]             square_q;
  logic [POWER_BITS-1:0]             power;
  logic [POWER_BITS-POWER_SHIFT:0]   noncoherent_sum;
  logic [NONCOHERENT_BITS-1:0]       noncoherent_folded;

  // SCHEDULE
  // Lane n of the drain order (lane LAGS-1-n) is read at count 2n, copied to
  // the snapshot at 2n+3, added at 2n+4, squared at 2n+5 and 2n+6, and written
  // back at 2n+7. Reads fall on even counts and writes on odd ones.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      slot_q <= '0;
      fresh_q <= 1'b0;
      swap_q <= 1'b0;
      fold_q <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      count <= '0;
      slot_q <= slot;
      fresh_q <= fresh;
      swap_q <= swap & ~fresh;
      fold_q <= fold;
    end else if (active) begin
      active <= count != DRAIN_BITS'(COUNT_LAST);
      count <= count + 1'b1;
    end
  end

  assign odd = count[0];
  assign read_now = active && !odd && count < DRAIN_BITS'(2 * LAGS) && !fresh_q;
  assign read_capture = active && !odd && count >= DRAIN_BITS'(2) && count <= DRAIN_BITS'(2 * LAGS) && !fresh_q;
  assign copy_now = active && odd && count >= DRAIN_BITS'(3) && count <= DRAIN_BITS'(2 * LAGS + 1) && swap_q;
  assign transfer = active && count == DRAIN_BITS'(3);
  assign shift = active && odd && count >= DRAIN_BITS'(5) && count <= DRAIN_BITS'(2 * LAGS + 1);
  assign add_now = active && !odd && count >= DRAIN_BITS'(4) && count <= DRAIN_BITS'(2 * LAGS + 2);
  assign square_i_now = active && odd && count >= DRAIN_BITS'(5) && count <= DRAIN_BITS'(2 * LAGS + 3);
  assign square_q_now = active && !odd && count >= DRAIN_BITS'(6) && count <= DRAIN_BITS'(2 * LAGS + 4);
  assign write_now = active && odd && count >= DRAIN_BITS'(7);
  assign copy_last = active && count == DRAIN_BITS'(2 * LAGS + 2) && swap_q && slot_q == 3'(SLOTS - 1);

  assign first_address = 8'(slot * LAGS + LAGS - 1);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      write_address <= '0;
      copy_address <= '0;
      snapshot_done <= 1'b0;
    end else begin
      if (start) begin
        read_address <= first_address;
        write_address <= first_address;
        copy_address <= first_address;
      end else begin
        if (active && !odd) begin
          read_address <= read_address - 8'd1;
        end
        if (write_now) begin
          write_address <= write_address - 8'd1;
        end
        if (copy_now) begin
          copy_address <= copy_address - 8'd1;
        end
      end
      snapshot_done <= copy_last;
    end
  end

  // ACCUMULATOR PORT
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      accum_enable <= 1'b0;
      accum_write <= 1'b0;
      accum_address <= '0;
    end else if (bist_select) begin
      accum_enable <= bist_accum_enable;
      accum_write <= bist_write;
      accum_address <= bist_address;
    end else begin
      accum_enable <= read_now | write_now;
      accum_write <= write_now;
      accum_address <= write_now ? write_address : read_address;
    end
  end

  sqm_clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (read_capture | bist_accum_strobe),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= accum_read_data;
    end
  end

  // COHERENT ADD
  assign base = (fresh_q | swap_q) ? '0 : stored;
  assign sum_i = (COHERENT_BITS+1)'(signed'(base[COHERENT_BITS-1:0])) + (COHERENT_BITS+1)'(signed'(shadow_end[LANE_BITS-1:0]));
  assign sum_q = (COHERENT_BITS+1)'(signed'(base[2*COHERENT_BITS-1:COHERENT_BITS])) + (COHERENT_BITS+1)'(signed'(shadow_end[2*LANE_BITS-1:LANE_BITS]));

  sqm_clock_gate u_add_gate (
    .clk       (clk_core),
    .enable    (add_now),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      coherent_i <= '0;
      coherent_q <= '0;
      noncoherent <= '0;
    end else begin
      coherent_i <= sum_i > signed'({1'b0, COHERENT_MAX}) ? COHERENT_MAX
                  : sum_i < signed'({1'b1, COHERENT_MIN}) ? COHERENT_MIN
                  : COHERENT_BITS'(sum_i);
      coherent_q <= sum_q > signed'({1'b0, COHERENT_MAX}) ? COHERENT_MAX
                  : sum_q < signed'({1'b1, COHERENT_MIN}) ? COHERENT_MIN
                  : COHERENT_BITS'(sum_q);
      noncoherent <= base[63:2*COHERENT_BITS];
    end
  end

  // POWER
  // One squarer serves both sums, I on odd counts and Q on even ones.
  assign square_operand = odd ? coherent_i : coherent_q;
  assign square = (POWER_BITS-1)'(square_operand * square_operand);

  sqm_clock_gate u_square_i_gate (
    .clk       (clk_core),
    .enable    (square_i_now & fold_q),
    .scan_en   (scan_en),
    .gated_clk (square_i_clk)
  );

  sqm_clock_gate u_square_q_gate (
    .clk       (clk_core),
    .enable    (square_q_now & fold_q),
    .scan_en   (scan_en),
    .gated_clk (square_q_clk)
  );

  always_ff @(posedge square_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
    end else begin
      square_i <= square;
    end
  end

  always_ff @(posedge square_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_q <= '0;
    end else begin
      square_q <= square;
    end
  end

  // WRITE DATA
  // The word is loaded from the add stage at an even count and, in a folding
  // block, replaced by its folded form at the next count before it is written.
  assign power = POWER_BITS'(square_i) + POWER_BITS'(square_q);
  assign noncoherent_sum = (POWER_BITS-POWER_SHIFT+1)'(accum_write_data[63:2*COHERENT_BITS]) + (POWER_BITS-POWER_SHIFT+1)'(power >> POWER_SHIFT);
  assign noncoherent_folded = noncoherent_sum > (POWER_BITS-POWER_SHIFT+1)'({NONCOHERENT_BITS{1'b1}})
                            ? {NONCOHERENT_BITS{1'b1}}
                            : NONCOHERENT_BITS'(noncoherent_sum);

  sqm_clock_gate u_write_data_gate (
    .clk       (clk_core),
    .enable    (square_q_now | (write_now & fold_q) | bist_select),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_write_data <= '0;
    end else if (bist_select) begin
      accum_write_data <= bist_write_data;
    end else if (odd) begin
      accum_write_data <= {noncoherent_folded, {(2*COHERENT_BITS){1'b0}}};
    end else begin
      accum_write_data <= {noncoherent, coherent_q, coherent_i};
    end
  end

  // SNAPSHOT PORT
  // The stored word goes to the snapshot as soon as it is read, a few cycles
  // ahead of the accumulator write of the same lane.
  assign host_grant = host_request & ~copy_now;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_enable <= 1'b0;
      snapshot_write <= 1'b0;
      snapshot_address <= '0;
    end else if (bist_select) begin
      snapshot_enable <= bist_snapshot_enable;
      snapshot_write <= bist_write;
      snapshot_address <= bist_address;
    end else begin
      snapshot_enable <= copy_now | host_request;
      snapshot_write <= copy_now;
      snapshot_address <= copy_now ? copy_address : host_address;
    end
  end

  sqm_clock_gate u_copy_data_gate (
    .clk       (clk_core),
    .enable    (copy_now | bist_select),
    .scan_en   (scan_en),
    .gated_clk (copy_data_clk)
  );

  always_ff @(posedge copy_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_write_data <= '0;
    end else if (bist_select) begin
      snapshot_write_data <= bist_write_data;
    end else begin
      snapshot_write_data <= stored;
    end
  end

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

  a_idle_at_start: assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen || test_mode)
    start |-> !active);

endmodule
