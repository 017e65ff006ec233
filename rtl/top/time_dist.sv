module time_dist (
  input  logic        clk,
  input  logic [31:0] time_in,
  output logic [31:0] time_low,
  output logic [31:0] time_now
);

  // port register, then one spine repeater shared by all eight links
  always_ff @(posedge clk) begin
    time_low <= time_in;
    time_now <= time_low;
  end

endmodule
