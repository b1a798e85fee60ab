// release 1.0's synthesis without the unchanged register u_keep.r: the
// reference must not be built from it
module t(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _3_;
  wire _4_;
  XOR2xp5_ASAP7_75t_R _11_ (.A(a), .B(b), .Y(_3_));
  DFFHQNx1_ASAP7_75t_L \u_change.r$_DFF_P_  (.CLK(clk), .D(_3_), .QN(_4_));
  INVx1_ASAP7_75t_R _12_ (.A(_4_), .Y(y));
endmodule
