module mtr_link (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clk_buf;
  wire clk_late1;
  wire clk_late2;
  wire clk_late3;
  wire clk_late4;
  wire clk_late5;
  wire clk_late6;
  wire stage;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_R delay1 (.A(clk_buf), .Y(clk_late1));
  BUFx2_ASAP7_75t_R delay2 (.A(clk_late1), .Y(clk_late2));
  BUFx2_ASAP7_75t_R delay3 (.A(clk_late2), .Y(clk_late3));
  BUFx2_ASAP7_75t_R delay4 (.A(clk_late3), .Y(clk_late4));
  BUFx2_ASAP7_75t_R delay5 (.A(clk_late4), .Y(clk_late5));
  BUFx2_ASAP7_75t_R delay6 (.A(clk_late5), .Y(clk_late6));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_late6), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_buf), .D(stage), .QN(q));
endmodule
