// Chip pins with alarm taken from an SRAM word that is read before any write.
module sqm_chip (
  input  logic       l1_clk,
  input  logic [3:0] l1_data,
  input  logic       l2_clk,
  input  logic [3:0] l2_data,
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       epoch,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       alarm,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic [63:0] read_data;
  logic        reading_q;

  sqm_sram_256x64 u_memory (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (1'b1),
    .write      (1'b0),
    .address    (8'd0),
    .write_data (64'd0),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      alarm <= 1'b0;
    end else begin
      reading_q <= 1'b1;
      if (reading_q) begin
        alarm <= read_data[0];
      end
    end
  end

  assign spi_miso = 1'b0;
  assign scan_out = 4'd0;

endmodule
