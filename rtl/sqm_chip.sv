// Signal-quality monitor chip: pad ring, sample buffers, scheduler, host interface and two lag engines.
module sqm_chip (
  // WEST
  input  logic       l1_clk,
  input  logic [3:0] l1_data,
  input  logic       l2_clk,
  input  logic [3:0] l2_data,

  // SOUTH
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       epoch,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       alarm,

  // EAST
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

endmodule
