module bank_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   head_valid,
  input  logic [287:0] head_data,
  output logic [3:0]   issue,
  output logic [7:0]   bank_read,
  output logic [55:0]  bank_row,
  output logic [15:0]  bank_slot,
  output logic [3:0]   slot_valid,
  output logic [287:0] slot_data
);

  logic [2:0] bank [4];
  logic [6:0] row [4];
  logic [3:0] blocked;

  for (genvar s = 0; s < 4; s++) begin : g_tag
    assign bank[s] = head_data[72*s+30 +: 3];
    assign row[s]  = head_data[72*s+33 +: 7];
  end

  // slot order: a message waits while an earlier pending one wants its bank
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      blocked[s] = 1'b0;
      for (int j = 0; j < s; j++) begin
        if (head_valid[j] && bank[j] == bank[s]) begin
          blocked[s] = 1'b1;
        end
      end
    end
  end

  assign issue = head_valid & ~blocked;

  // read port per bank
  always_comb begin
    bank_read = 8'h00;
    bank_row  = 56'h0;
    bank_slot = 16'h0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        if (issue[s] && bank[s] == 3'(b)) begin
          bank_read[b]        = 1'b1;
          bank_row[7*b +: 7]  = bank_row[7*b +: 7] | row[s];
          bank_slot[2*b +: 2] = bank_slot[2*b +: 2] | 2'(s);
        end
      end
    end
  end

  // messages in the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'b0000;
    end else begin
      slot_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= head_data;
  end

endmodule
