module viol_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] viol_inc,
  input  logic        read,
  input  logic        clear,
  input  logic [2:0]  link,
  input  logic [2:0]  violation,
  output logic [31:0] rdata
);

  // increments come from across the floorplan
  logic [95:0] inc_q;

  always_ff @(posedge clk) begin
    inc_q <= viol_inc;
  end

  logic [31:0] view [64];

  for (genvar l = 0; l < 8; l++) begin : g_link
    for (genvar c = 0; c < 5; c++) begin : g_class
      logic [3:0]  step;
      logic [32:0] sum;
      logic        hit;
      logic [31:0] value;

      if (c < 4) begin : g_pair
        assign step = {2'b00, inc_q[12*l + 2*c +: 2]};
      end else begin : g_timeout
        assign step = inc_q[12*l + 8 +: 4];
      end

      assign sum = {1'b0, value} + {29'd0, step};
      assign hit = clear && link == 3'(l) && violation == 3'(c);

      // a clear in the same cycle as an increment keeps the increment
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= '0;
        end else if (hit) begin
          value <= {28'd0, step};
        end else if (sum[32]) begin
          value <= '1;
        end else begin
          value <= sum[31:0];
        end
      end

      assign view[8*l + c] = value;
    end

    for (genvar c = 5; c < 8; c++) begin : g_unused
      assign view[8*l + c] = '0;
    end
  end

  // read port, value before this cycle's increment
  always_ff @(posedge clk) begin
    if (read) begin
      rdata <= view[{link, violation}];
    end
  end

endmodule
