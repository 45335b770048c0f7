module clu_top (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire launch_q;
  wire engine_q;
  sg13g2_dfrbpq_1 launch_reg (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(launch_q));
  clu_engine u_engine0 (.clk(clk), .rst_n(rst_n), .d(launch_q), .q(engine_q));
  sg13g2_dfrbpq_1 output_reg (.CLK(clk), .D(engine_q), .RESET_B(rst_n), .Q(dout));
endmodule
