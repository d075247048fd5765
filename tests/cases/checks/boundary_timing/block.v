// The block of four inverters, for flat timing and for its views.
module tiny_block (input wire a, output wire y);
  wire n1, n2, n3;
  sg13g2_inv_1 u_inv1 (.A(a), .Y(n1));
  sg13g2_inv_1 u_inv2 (.A(n1), .Y(n2));
  sg13g2_inv_1 u_inv3 (.A(n2), .Y(n3));
  sg13g2_inv_1 u_inv4 (.A(n3), .Y(y));
endmodule
