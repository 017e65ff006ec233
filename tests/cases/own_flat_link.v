module mtr_link (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clk_buf;
  wire stage;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_buf), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_buf), .D(stage), .QN(q));
endmodule
