// Output pad with a 4 mA or 16 mA driver.
module sqm_pad_out #(
  parameter int DRIVE_MA = 16    // 4 or 16
) (
  input  logic core,
  output wire  pad
);

  // The supplies are joined by the pad ring, not by the netlist.
  /* verilator lint_off PINMISSING */
  if (DRIVE_MA == 4) begin : g_drive_4ma
    sg13g2_IOPadOut4mA u_cell (
      .pad (pad),
      .c2p (core)
    );
  end else begin : g_drive_16ma
    sg13g2_IOPadOut16mA u_cell (
      .pad (pad),
      .c2p (core)
    );
  end
  /* verilator lint_on PINMISSING */

endmodule
