// Two flops around a block of four inverters, for the flat timing check.
module tiny_block (input wire a, output wire y);
  wire n1, n2, n3;
  sg13g2_inv_1 u_inv1 (.A(a), .Y(n1));
  sg13g2_inv_1 u_inv2 (.A(n1), .Y(n2));
  sg13g2_inv_1 u_inv3 (.A(n2), .Y(n3));
  sg13g2_inv_1 u_inv4 (.A(n3), .Y(y));
endmodule

module tiny_top (input wire clk, input wire rst_n, output wire q);
  wire launch, through;
  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .RESET_B(rst_n), .D(q), .Q(launch));
  tiny_block u_block (.a(launch), .y(through));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .RESET_B(rst_n), .D(through), .Q(q));
endmodule
