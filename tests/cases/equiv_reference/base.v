// A flat netlist standing in for release 1.0's synthesis: u_keep is a module
// that the patch leaves alone, u_change one that it changes.
module t(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  NAND2xp5_ASAP7_75t_R _10_ (.A(a), .B(b), .Y(_1_));
  DFFHQNx1_ASAP7_75t_L \u_keep.r$_DFF_P_  (.CLK(clk), .D(_1_), .QN(_2_));
  XOR2xp5_ASAP7_75t_R _11_ (.A(_2_), .B(a), .Y(_3_));
  DFFHQNx1_ASAP7_75t_L \u_change.r$_DFF_P_  (.CLK(clk), .D(_3_), .QN(_4_));
  INVx1_ASAP7_75t_R _12_ (.A(_4_), .Y(y));
endmodule
