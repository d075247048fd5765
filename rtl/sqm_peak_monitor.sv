// Peak-shape monitor: peak lane, symmetry and width tests on every satellite's snapshot.
module sqm_peak_monitor
  import sqm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,               // the band offset is not valid

  // TRIGGER
  input  logic        swap_start,
  input  logic        snapshot_valid,
  input  logic [1:0]  snapshot_done,

  // SETTINGS
  input  logic [7:0]  symmetry_threshold,
  input  logic [7:0]  width_minimum,
  input  logic [7:0]  width_maximum,
  input  logic [3:0]  peak_spacing,
  input  logic [SATS-1:0] alarm_enable,

  // ENGINE HOST PORTS
  output logic [1:0]  monitor_request,
  output logic [7:0]  monitor_address,
  input  logic [1:0]  monitor_ack,
  input  logic [23:0] noncoherent [2],

  // RESULTS
  input  logic [3:0]  read_index,
  output logic [34:0] peak_word,
  output logic        results_valid,
  output logic        alarm,
  output logic        alarm_raised,
  output logic [SATS-1:0] symmetry_fails,
  output logic [SATS-1:0] width_fails
);

  localparam int LANE_INDEX_BITS = $clog2(LAGS);
  localparam int PEAK_BITS = LANE_INDEX_BITS + 26;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    LOCATE,
    EARLY,
    LATE,
    SHAPE,
    TEST,
    STORE,
    FINISH
  } state_t;

  state_t                       state_q;
  logic                         expect_q;
  logic [1:0]                   done_q;
  logic                         trigger;
  logic [3:0]                   satellite_q;
  logic                         engine;
  logic [7:0]                   base_q;
  logic [LANE_INDEX_BITS-1:0]   lane_q;
  logic [6:0]                   early_lane;
  logic [6:0]                   late_lane;
  logic                         early_inside;
  logic                         late_inside;
  logic [6:0]                   read_lane;
  logic                         read_wanted;
  logic                         ack;
  logic [23:0]                  read_value;
  logic [24:0]                  value_q;
  logic [LANE_INDEX_BITS-1:0]   value_lane_q;
  logic                         value_valid_q;
  logic [23:0]                  peak_q;
  logic [LANE_INDEX_BITS-1:0]   peak_lane_q;
  logic [23:0]                  other_q;
  logic [1:0]                   test_q;
  logic [3:0]                   bit_q;
  logic [7:0]                   factor;
  logic                         factor_bit;
  logic [31:0]                  product_q;
  logic                         symmetry_fail_q;
  logic                         width_low_q;
  logic                         width_high_q;
  logic [SATS-1:0]              store;
  logic [PEAK_BITS-1:0]         result;
  logic [PEAK_BITS-1:0]         results [SATS];
  logic [SATS-1:0]              symmetry_now;
  logic [SATS-1:0]              width_now;
  logic                         alarm_now;
  logic                         alarm_clock;
  logic [SATS-1:0]              symmetry_fails_q;
  logic [SATS-1:0]              width_fails_q;
  logic                         alarm_q;
  logic                         results_valid_q;
  logic [PEAK_BITS-1:0]         read_result;
  logic [34:0]                  peak_word_q;

  // TRIGGER
  // A pass starts when both engines have written the snapshot of a swap
  // block whose snapshot is valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_q <= 1'b0;
      done_q <= '0;
    end else if (restart) begin
      expect_q <= 1'b0;
      done_q <= '0;
    end else if (swap_start) begin
      expect_q <= snapshot_valid;
      done_q <= '0;
    end else if (trigger) begin
      expect_q <= 1'b0;
    end else begin
      done_q <= done_q | snapshot_done;
    end
  end

  assign trigger = (state_q == IDLE) & expect_q & (&done_q);

  // SETTINGS OF THE PASS
  // A pass uses MONITOR as it stood when the pass started. The settings are
  // read over many cycles of a pass, and a write during it applies from the
  // next pass.
  logic            settings_clock;
  logic [7:0]      threshold_q;
  logic [7:0]      minimum_q;
  logic [7:0]      maximum_q;
  logic [3:0]      spacing_q;
  logic [SATS-1:0] enable_q;

  // The gate is open during reset. A reset that powers up low acts in
  // simulation only at a clock edge, and a closed gate would give none.
  sqm_clock_gate u_clock_gate_settings (
    .clk       (clk),
    .enable    (trigger | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
      minimum_q <= '0;
      maximum_q <= '0;
      spacing_q <= '0;
      enable_q <= '0;
    end else begin
      threshold_q <= symmetry_threshold;
      minimum_q <= width_minimum;
      maximum_q <= width_maximum;
      spacing_q <= peak_spacing;
      enable_q <= alarm_enable;
    end
  end

  // READ ADDRESS
  assign engine = (satellite_q >= 4'(SLOTS));
  assign early_lane = 7'(peak_lane_q) - 7'(spacing_q);
  assign late_lane = 7'(peak_lane_q) + 7'(spacing_q);
  assign early_inside = ~early_lane[6];
  assign late_inside = (late_lane < 7'(LAGS));

  always_comb begin
    read_lane = 7'(lane_q);
    read_wanted = 1'b0;
    case (state_q)
      SCAN: begin
        read_wanted = 1'b1;
      end
      EARLY: begin
        read_lane = early_lane;
        read_wanted = early_inside;
      end
      LATE: begin
        read_lane = late_lane;
        read_wanted = late_inside;
      end
      default: begin
      end
    endcase
  end

  assign monitor_address = base_q + 8'(read_lane);
  assign monitor_request = {read_wanted & engine, read_wanted & ~engine};
  assign ack = monitor_ack[engine];
  assign read_value = noncoherent[engine];

  // PASS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      satellite_q <= '0;
      base_q <= '0;
      lane_q <= '0;
      test_q <= '0;
      bit_q <= '0;
    end else if (restart) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (trigger) begin
            state_q <= SCAN;
            satellite_q <= '0;
            base_q <= '0;
            lane_q <= '0;
          end
        end
        SCAN: begin
          if (ack) begin
            lane_q <= lane_q + 1'b1;
            if (lane_q == LANE_INDEX_BITS'(LAGS - 1)) begin
              state_q <= LOCATE;
            end
          end
        end
        LOCATE: begin
          state_q <= EARLY;
        end
        EARLY: begin
          if (ack || !early_inside) begin
            state_q <= LATE;
          end
        end
        LATE: begin
          if (ack || !late_inside) begin
            state_q <= SHAPE;
          end
        end
        SHAPE: begin
          state_q <= TEST;
          test_q <= '0;
          bit_q <= '0;
        end
        TEST: begin
          bit_q <= bit_q + 4'd1;
          if (bit_q == 4'd8) begin
            bit_q <= '0;
            test_q <= test_q + 2'd1;
            if (test_q == 2'd2) begin
              state_q <= STORE;
            end
          end
        end
        STORE: begin
          lane_q <= '0;
          satellite_q <= satellite_q + 4'd1;
          base_q <= (satellite_q == 4'(SLOTS - 1)) ? 8'd0 : base_q + 8'(LAGS);
          state_q <= (satellite_q == 4'(SATS - 1)) ? FINISH : SCAN;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // PEAK SEARCH
  // Each value is compared in the cycle after it arrives. Only a larger value
  // moves the peak, so the lowest of equal lanes is kept. After the scan
  // value_q takes E and then L, and E moves on to other_q.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
      value_lane_q <= '0;
      value_valid_q <= 1'b0;
      peak_q <= '0;
      peak_lane_q <= '0;
      other_q <= '0;
    end else begin
      value_valid_q <= (state_q == SCAN) & ack;
      if (state_q == SCAN && ack) begin
        value_q <= {1'b0, read_value};
        value_lane_q <= lane_q;
      end
      if (value_valid_q && (value_lane_q == '0 || value_q[23:0] > peak_q)) begin
        peak_q <= value_q[23:0];
        peak_lane_q <= value_lane_q;
      end
      if (state_q == EARLY && (ack || !early_inside)) begin
        value_q <= early_inside ? {1'b0, read_value} : 25'd0;
      end
      if (state_q == LATE && (ack || !late_inside)) begin
        other_q <= value_q[23:0];
        value_q <= late_inside ? {1'b0, read_value} : 25'd0;
      end
      if (state_q == SHAPE) begin
        other_q <= (other_q > value_q[23:0]) ? other_q - value_q[23:0] : value_q[23:0] - other_q;
        value_q <= {1'b0, other_q} + value_q;
      end
    end
  end

  // SHAPE TESTS
  // T*P, Wmin*P and Wmax*P are formed in turn by shift and add, eight cycles
  // each from the top bit of the factor, and compared in a ninth. other_q
  // holds |E - L| and value_q holds E + L.
  always_comb begin
    case (test_q)
      2'd0: factor = threshold_q;
      2'd1: factor = minimum_q;
      default: factor = maximum_q;
    endcase
  end

  assign factor_bit = factor[3'd7 - bit_q[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      symmetry_fail_q <= 1'b0;
      width_low_q <= 1'b0;
      width_high_q <= 1'b0;
    end else if (state_q == TEST) begin
      if (bit_q != 4'd8) begin
        product_q <= ((bit_q == 4'd0) ? 32'd0 : {product_q[30:0], 1'b0}) + (factor_bit ? 32'(peak_q) : 32'd0);
      end else begin
        case (test_q)
          2'd0: symmetry_fail_q <= ({other_q, 8'd0} > product_q);
          2'd1: width_low_q <= ({value_q, 7'd0} < product_q);
          default: width_high_q <= ({value_q, 7'd0} > product_q);
        endcase
      end
    end
  end

  // PEAK RESULTS
  assign result = {width_low_q | width_high_q, symmetry_fail_q, peak_q, peak_lane_q};

  for (genvar s = 0; s < SATS; s++) begin : g_result
    logic                 result_clock;
    logic [PEAK_BITS-1:0] result_q;

    assign store[s] = (state_q == STORE) & (satellite_q == 4'(s));

    // The gates are open during reset. A reset that powers up low acts in
    // simulation only at a clock edge, and a closed gate would give none.
    sqm_clock_gate u_clock_gate_result (
      .clk       (clk),
      .enable    (store[s] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
      if (!rst_n) begin
        result_q <= '0;
      end else begin
        result_q <= result;
      end
    end

    assign results[s] = result_q;

    assign symmetry_now[s] = results[s][PEAK_BITS-2];
    assign width_now[s] = results[s][PEAK_BITS-1];
  end

  // ALARM
  // The alarm pin is driven straight from alarm_q, which only rises together
  // with results_valid_q.
  assign alarm_now = |((symmetry_now | width_now) & enable_q);

  sqm_clock_gate u_clock_gate_alarm (
    .clk       (clk),
    .enable    ((state_q == FINISH) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (alarm_clock)
  );

  always_ff @(posedge alarm_clock or negedge rst_n) begin
    if (!rst_n) begin
      symmetry_fails_q <= '0;
      width_fails_q <= '0;
    end else begin
      symmetry_fails_q <= symmetry_now;
      width_fails_q <= width_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_q <= 1'b0;
      results_valid_q <= 1'b0;
    end else if (restart) begin
      alarm_q <= 1'b0;
      results_valid_q <= 1'b0;
    end else if (state_q == FINISH) begin
      alarm_q <= alarm_now;
      results_valid_q <= 1'b1;
    end
  end

  assign alarm_raised = (state_q == FINISH) & ~restart & alarm_now & ~alarm_q;
  assign alarm = alarm_q;
  assign results_valid = results_valid_q;
  assign symmetry_fails = symmetry_fails_q;
  assign width_fails = width_fails_q;

  // READ STAGE
  assign read_result = (read_index < 4'(SATS)) ? results[read_index] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_word_q <= '0;
    end else begin
      peak_word_q <= {results_valid_q, read_result[PEAK_BITS-1:LANE_INDEX_BITS], 8'(read_result[LANE_INDEX_BITS-1:0])};
    end
  end

  assign peak_word = peak_word_q;

endmodule
