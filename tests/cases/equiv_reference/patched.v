// The same design resynthesised after a patch of u_change: u_keep's cone is
// mapped another way (AND and inverter for the NAND), u_change's register
// now takes an XNOR, and the output is driven by another inverter.
module t(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  wire _9_;
  AND2x2_ASAP7_75t_R _20_ (.A(b), .B(a), .Y(_5_));
  INVx1_ASAP7_75t_R _21_ (.A(_5_), .Y(_6_));
  DFFHQNx1_ASAP7_75t_L \u_keep.r$_DFF_P_  (.CLK(clk), .D(_6_), .QN(_7_));
  XNOR2xp5_ASAP7_75t_R _22_ (.A(_7_), .B(a), .Y(_8_));
  DFFHQNx1_ASAP7_75t_L \u_change.r$_DFF_P_  (.CLK(clk), .D(_8_), .QN(_9_));
  INVx2_ASAP7_75t_R _23_ (.A(_9_), .Y(y));
endmodule
