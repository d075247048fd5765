// Reset synchronizer: asserts at once, releases on the second clock edge.
module sqm_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous, active low
  input  logic test_mode,    // bypass: the pin's reset passes straight through
  input  logic test_rst_n,
  output logic rst_sync_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // Test bypass on a kit mux cell, so that synthesis leaves no gate race on the reset
  sg13g2_mux2_2 u_bypass (
    .A0 (second_q),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
