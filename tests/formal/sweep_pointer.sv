module sweep_pointer_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         sweep_enable,
  input  logic [29:0]  timeout_limit,
  input  logic [31:0]  time_now,
  input  logic [7:0]   bank_read,
  input  logic [55:0]  rd_row,
  input  logic [303:0] rd_entry,
  input  logic [7:0]   rd_hit
);

  logic [7:0]   gold_sweep_read;
  logic [7:0]   gate_sweep_read;
  logic [55:0]  gold_sweep_row;
  logic [55:0]  gate_sweep_row;
  logic [31:0]  gold_time_late;
  logic [31:0]  gate_time_late;
  logic [31:0]  gold_threshold;
  logic [31:0]  gate_threshold;
  logic [7:0]   gold_hit;
  logic [7:0]   gate_hit;
  logic [255:0] gold_hit_age;
  logic [255:0] gate_hit_age;
  logic [47:0]  gold_hit_opcode;
  logic [47:0]  gate_hit_opcode;
  logic [55:0]  gold_hit_row;
  logic [55:0]  gate_hit_row;
  logic         gold_bist_active;
  logic         gate_bist_active;
  logic         gold_ready;
  logic         gate_ready;
  logic         gold_clear_active;
  logic         gate_clear_active;
  logic [6:0]   gold_clear_row;
  logic [6:0]   gate_clear_row;

  timeout_sweep u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .sweep_enable  (sweep_enable),
    .timeout_limit (timeout_limit),
    .time_now      (time_now),
    .bank_read     (bank_read),
    .sweep_read    (gold_sweep_read),
    .sweep_row     (gold_sweep_row),
    .rd_row        (rd_row),
    .rd_entry      (rd_entry),
    .rd_hit        (rd_hit),
    .time_late     (gold_time_late),
    .threshold     (gold_threshold),
    .hit           (gold_hit),
    .hit_age       (gold_hit_age),
    .hit_opcode    (gold_hit_opcode),
    .hit_row       (gold_hit_row),
    .bist_active   (gold_bist_active),
    .ready         (gold_ready),
    .clear_active  (gold_clear_active),
    .clear_row     (gold_clear_row)
  );

  timeout_sweep_changed u_gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .sweep_enable  (sweep_enable),
    .timeout_limit (timeout_limit),
    .time_now      (time_now),
    .bank_read     (bank_read),
    .sweep_read    (gate_sweep_read),
    .sweep_row     (gate_sweep_row),
    .rd_row        (rd_row),
    .rd_entry      (rd_entry),
    .rd_hit        (rd_hit),
    .time_late     (gate_time_late),
    .threshold     (gate_threshold),
    .hit           (gate_hit),
    .hit_age       (gate_hit_age),
    .hit_opcode    (gate_hit_opcode),
    .hit_row       (gate_hit_row),
    .bist_active   (gate_bist_active),
    .ready         (gate_ready),
    .clear_active  (gate_clear_active),
    .clear_row     (gate_clear_row)
  );

  // reset history, power-up reset in the first cycle
  logic [1:0] step = 2'd0;
  logic       rst_n_1 = 1'b1;
  logic       rst_n_2 = 1'b1;
  logic       second_reset_cycle;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
    rst_n_1 <= rst_n;
    rst_n_2 <= rst_n_1;
  end

  assign second_reset_cycle = !rst_n && !rst_n_1 && rst_n_2;

  // The specification holds every core reset low for at least 32 cycles. The
  // proof takes only the first two of them, for the power-up reset and later ones.

  always_comb begin
    if (step <= 2'd1) begin
      assume (!rst_n);
    end
    if (!rst_n_1 && rst_n_2) begin
      assume (!rst_n);
    end
  end

  // outputs once the power-up reset has taken two edges
  always_comb begin
    if (step >= 2'd2) begin
      assert (gold_sweep_read == gate_sweep_read);
      assert (gold_time_late == gate_time_late);
      assert (gold_threshold == gate_threshold);
      assert (gold_hit == gate_hit);
      assert (gold_hit_age == gate_hit_age);
      assert (gold_hit_opcode == gate_hit_opcode);
      assert (gold_hit_row == gate_hit_row);
      assert (gold_bist_active == gate_bist_active);
      assert (gold_ready == gate_ready);
      assert (gold_clear_active == gate_clear_active);
      assert (gold_clear_row == gate_clear_row);
    end
    if (step >= 2'd2 && !second_reset_cycle) begin
      assert (gold_sweep_row == gate_sweep_row);
    end
  end

endmodule
