module timeout_sweep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         sweep_enable,
  input  logic [29:0]  timeout_limit,
  input  logic [31:0]  time_now,
  input  logic [7:0]   bank_read,
  output logic [7:0]   sweep_read,
  output logic [55:0]  sweep_row,
  input  logic [55:0]  rd_row,
  input  logic [303:0] rd_entry,
  input  logic [7:0]   rd_hit,
  output logic [31:0]  time_late,
  output logic [31:0]  threshold,
  output logic [7:0]   hit,
  output logic [255:0] hit_age,
  output logic [47:0]  hit_opcode,
  output logic [55:0]  hit_row,
  output logic         bist_active,
  output logic         ready,
  output logic         clear_active,
  output logic [6:0]   clear_row
);

  logic [6:0]  pointer [8];
  logic        sweep_on;

  // clear pass after reset and after every MBIST run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (bist_active && !bist_mode)) begin
      clear_active <= 1'b1;
      clear_row    <= 7'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign ready    = !clear_active && !bist_active;
  assign sweep_on = sweep_enable && ready;

  // time base of the age check
  always_ff @(posedge clk) begin
    time_late <= time_now;
    threshold <= time_now + {2'b11, ~timeout_limit};
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    // pointer moves on only when the bank gave its read port to the sweep
    assign sweep_read[b]        = sweep_on && !bank_read[b];
    assign sweep_row[7*b +: 7]  = pointer[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[b] <= 7'd0;
      end else if (sweep_read[b]) begin
        pointer[b] <= pointer[b] + 7'd1;
      end
    end

    // timeout record of the sweep
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit[b] <= 1'b0;
      end else begin
        hit[b] <= rd_hit[b];
      end
    end

    always_ff @(posedge clk) begin
      hit_age[32*b +: 32]   <= time_late - rd_entry[38*b+6 +: 32];
      hit_opcode[6*b +: 6]  <= rd_entry[38*b +: 6];
      hit_row[7*b +: 7]     <= rd_row[7*b +: 7];
    end
  end

endmodule
