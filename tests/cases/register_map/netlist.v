module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  SDFHx1_ASAP7_75t_L \u_regs.flag$_DFFE_PP_  (.CLK(clk), .D(d), .QN(n1));
  SDFHx1_ASAP7_75t_L \u_regs.data[0]$_DFFE_PP_  (.CLK(clk), .D(n1), .QN(n2));
  SDFHx1_ASAP7_75t_L spare_03_flop0 (.CLK(clk), .D(n2), .QN(q));
endmodule
