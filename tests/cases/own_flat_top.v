module mtr_top (core_clk, din, dout);
  input core_clk;
  input din;
  output [7:0] dout;
  wire clk_buf;
  wire launch;

  BUFx4_ASAP7_75t_R top_clock_buffer (.A(core_clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R source (.CLK(clk_buf), .D(din), .QN(launch));
  mtr_link u_link0 (.core_clk(clk_buf), .d(launch), .q(dout[0]));
  mtr_link u_link1 (.core_clk(clk_buf), .d(launch), .q(dout[1]));
  mtr_link u_link2 (.core_clk(clk_buf), .d(launch), .q(dout[2]));
  mtr_link u_link3 (.core_clk(clk_buf), .d(launch), .q(dout[3]));
  mtr_link u_link4 (.core_clk(clk_buf), .d(launch), .q(dout[4]));
  mtr_link u_link5 (.core_clk(clk_buf), .d(launch), .q(dout[5]));
  mtr_link u_link6 (.core_clk(clk_buf), .d(launch), .q(dout[6]));
  mtr_link u_link7 (.core_clk(clk_buf), .d(launch), .q(dout[7]));
endmodule
