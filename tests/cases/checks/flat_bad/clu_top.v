module clu_top (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire launch_q;
  wire engine_q;
  wire path_1;
  wire path_2;
  wire path_3;
  wire path_4;
  sg13g2_dfrbpq_1 launch_reg (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(launch_q));
  clu_engine u_engine0 (.clk(clk), .rst_n(rst_n), .d(launch_q), .q(engine_q));
  sg13g2_dlygate4sd3_1 path_delay_1 (.A(engine_q), .X(path_1));
  sg13g2_dlygate4sd3_1 path_delay_2 (.A(path_1), .X(path_2));
  sg13g2_dlygate4sd3_1 path_delay_3 (.A(path_2), .X(path_3));
  sg13g2_dlygate4sd3_1 path_delay_4 (.A(path_3), .X(path_4));
  sg13g2_dfrbpq_1 output_reg (.CLK(clk), .D(path_4), .RESET_B(rst_n), .Q(dout));
endmodule
