// Input pad.
module sqm_pad_in (
  input  wire  pad,
  output logic core
);

  // The kit models the pad pin as inout, and the supplies are joined by the
  // pad ring, not by the netlist.
  /* verilator lint_off ASSIGNIN */
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */
  /* verilator lint_on ASSIGNIN */

endmodule
