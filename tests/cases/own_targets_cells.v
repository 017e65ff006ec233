module mtr_link (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  wire c;
  wire e;

  TAPCELL_ASAP7_75t_SL tap_0 ();
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(a));
  INVx1_ASAP7_75t_R invert (.A(a), .Y(b));
  BUFx2_ASAP7_75t_L buffer (.A(b), .Y(c));
  NAND2xp5_ASAP7_75t_R gate (.A(c), .B(a), .Y(e));
  DFFHQNx1_ASAP7_75t_SL last (.CLK(clk), .D(e), .QN(q));
endmodule
