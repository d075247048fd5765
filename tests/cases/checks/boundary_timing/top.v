// Two flops around a hardened block of four inverters, read with the block's view.
module tiny_top (input wire clk, input wire rst_n, output wire q);
  wire launch, through;
  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .RESET_B(rst_n), .D(q), .Q(launch));
  tiny_block u_block (.a(launch), .y(through));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .RESET_B(rst_n), .D(through), .Q(q));
endmodule
