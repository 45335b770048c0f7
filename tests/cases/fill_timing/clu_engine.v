module clu_engine (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  sg13g2_dfrbpq_1 capture_reg (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
