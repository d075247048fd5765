// Clock selection and reset generation for the core, band and SPI domains.
module sqm_reset_control (
  input  logic clk_core,
  input  logic l1_clk,
  input  logic l2_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,

  // SOFT RESETS
  input  logic core_reset_request,
  input  logic l1_reset_request,
  input  logic l2_reset_request,

  // CLOCKS
  output logic l1_clock,
  output logic l2_clock,
  output logic spi_clock,
  output logic spi_clock_fall,      // inverted SPI clock for the MISO register

  // RESETS
  output logic rst_core_n,          // pin reset only
  output logic rst_engine_n,        // pin reset and CONTROL.core_reset
  output logic rst_l1_n,
  output logic rst_l2_n,
  output logic rst_spi_n,
  output logic spi_frame_rst_n,
  output logic spi_frame_enable     // spi_cs_n has been high since rst_n
);

  logic spi_sclk_inverted;
  logic core_reset_source_n;
  logic rst_engine_soft_n;
  logic l1_reset_source_n;
  logic l2_reset_source_n;
  logic rst_l1_pin_n;
  logic rst_l1_soft_n;
  logic rst_l2_pin_n;
  logic rst_l2_soft_n;
  logic spi_cs_high;
  logic spi_enable_q;

  // CLOCK SELECT
  sqm_clock_mux u_clock_mux_l1 (
    .clk_func  (l1_clk),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (l1_clock)
  );

  sqm_clock_mux u_clock_mux_l2 (
    .clk_func  (l2_clk),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (l2_clock)
  );

  sqm_clock_mux u_clock_mux_spi (
    .clk_func  (spi_sclk),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (spi_clock)
  );

  assign spi_sclk_inverted = ~spi_sclk;

  // The MISO register launches on the falling SPI edge. Its clock is inverted
  // ahead of the mux, so that in test mode it runs on the rising clk_core edge
  // like every other scan flop.
  sqm_clock_mux u_clock_mux_spi_fall (
    .clk_func  (spi_sclk_inverted),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (spi_clock_fall)
  );

  // SOFT RESET GATING
  // In test mode the CONTROL bits sit in scan chains, so they are gated off
  // here to keep a shifted pattern from resetting the synchronizers.
  assign core_reset_source_n = rst_n & ~(core_reset_request & ~test_mode);
  assign l1_reset_source_n = rst_n & ~(l1_reset_request & ~test_mode);
  assign l2_reset_source_n = rst_n & ~(l2_reset_request & ~test_mode);

  // RESET SYNCHRONIZERS
  sqm_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rst_core_n)
  );

  // The engine reset leaves reset when both the pin's synchronizer and the
  // soft reset's have released, for the same reason as the bands below.
  sqm_reset_sync u_reset_sync_engine (
    .clk        (clk_core),
    .rst_n      (core_reset_source_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rst_engine_soft_n)
  );

  assign rst_engine_n = rst_core_n & rst_engine_soft_n;

  // In simulation a clear that powers up low acts only at a clock edge, and
  // the band clocks may be stopped while rst_n is low. A band synchronizer
  // cleared through the soft reset gating then keeps its power-up state where
  // the CONTROL bit powers up set. Each band therefore has one synchronizer
  // cleared by rst_n alone and one for the soft reset, and leaves reset when
  // both have released.
  sqm_reset_sync u_reset_sync_l1 (
    .clk        (l1_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rst_l1_pin_n)
  );

  sqm_reset_sync u_reset_sync_l1_soft (
    .clk        (l1_clock),
    .rst_n      (l1_reset_source_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rst_l1_soft_n)
  );

  assign rst_l1_n = rst_l1_pin_n & rst_l1_soft_n;

  sqm_reset_sync u_reset_sync_l2 (
    .clk        (l2_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rst_l2_pin_n)
  );

  sqm_reset_sync u_reset_sync_l2_soft (
    .clk        (l2_clock),
    .rst_n      (l2_reset_source_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_sync_n (rst_l2_soft_n)
  );

  assign rst_l2_n = rst_l2_pin_n & rst_l2_soft_n;

  // SPI COMMAND RESET
  // The command registers take rst_n without a synchronizer. spi_sclk is
  // stopped when rst_n rises, and until the core has seen spi_cs_n high no
  // frame can change them. Behind a synchronizer whose output powers up low
  // they would see no falling edge, and with spi_sclk stopped they would keep
  // their power-up state in simulation.
  assign rst_spi_n = rst_n;

  // SPI FRAME RESET
  // The frame logic is held in reset while spi_cs_n is high, once the core
  // has seen spi_cs_n high after rst_n. Before that it runs but issues
  // nothing, so a frame cut by rst_n is dropped whole. The enable then rises
  // with spi_cs_n high, which gives the frame reset a falling edge after every
  // rst_n even where it powers up low, and the release needs no spi_sclk edge.
  sqm_sync u_sync_spi_cs (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (spi_cs_n),
    .sync_out (spi_cs_high)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spi_enable_q <= 1'b0;
    end else if (spi_cs_high) begin
      spi_enable_q <= 1'b1;
    end
  end

  assign spi_frame_enable = spi_enable_q;

  // Written as AND and OR rather than a select, so that no gate on this reset
  // can glitch while only spi_cs_n or the enable moves.
  assign spi_frame_rst_n = rst_n & (test_mode | ~spi_enable_q | ~spi_cs_n);

endmodule
