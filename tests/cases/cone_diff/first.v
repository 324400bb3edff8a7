module p3p_ransac (clk, done, clear, mask, irq, ready);
  input clk;
  input done;
  input clear;
  input mask;
  output irq;
  output ready;
  wire _01_;
  wire _02_;
  wire _03_;
  NOR2xp33_ASAP7_75t_L _11_ (.A(done), .B(clear), .Y(_01_));
  DFFHQNx1_ASAP7_75t_L \u_pose_emit.irq$_DFFE_PP_  (.CLK(clk), .D(_01_), .QN(irq));
  NAND2xp33_ASAP7_75t_L _12_ (.A(clear), .B(mask), .Y(_02_));
  DFFHQNx1_ASAP7_75t_L \u_cfg_regs.hold$_DFF_P_  (.CLK(clk), .D(_02_), .QN(_03_));
  AND2x2_ASAP7_75t_L _13_ (.A(_03_), .B(done), .Y(ready));
endmodule
