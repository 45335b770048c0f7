module clu_engine (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clk), .X(clk_1));
  sg13g2_dlygate4sd3_1 clock_delay_2 (.A(clk_1), .X(clk_2));
  sg13g2_dlygate4sd3_1 clock_delay_3 (.A(clk_2), .X(clk_3));
  sg13g2_dlygate4sd3_1 clock_delay_4 (.A(clk_3), .X(clk_4));
  sg13g2_dfrbpq_1 capture_reg (.CLK(clk_4), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
