// Behavioural two-input multiplexer with the pins of the kit's cell, for simulators without its primitives.
module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
