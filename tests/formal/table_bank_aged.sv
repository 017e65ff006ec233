module table_bank_aged_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         msg_read,
  input  logic [1:0]   msg_slot,
  input  logic [6:0]   msg_row,
  input  logic         sweep_read,
  input  logic [6:0]   sweep_row,
  input  logic [247:0] slot_fields,
  input  logic         clear_active,
  input  logic [6:0]   clear_row,
  input  logic         bist_mode,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic         bist_res_shift,
  input  logic         bist_shift_in,
  input  logic         sweep_enable,
  input  logic [29:0]  timeout_limit,
  input  logic [31:0]  time_now,
  input  logic [7:0]   bank_read,
  input  logic [55:0]  sweep_rd_row,
  input  logic [303:0] sweep_rd_entry,
  input  logic [7:0]   sweep_rd_hit,
  input  logic [63:0]  macro_rdata,
  input  logic         macro_shift_out
);

  logic [31:0]  time_late;
  logic [31:0]  threshold;

  logic [6:0]   gold_rd_row;
  logic [63:0]  gold_rd_entry;
  logic         gold_rd_hit;
  logic         gold_shift_out;
  logic [6:0]   gate_rd_row;
  logic [63:0]  gate_rd_entry;
  logic         gate_rd_hit;
  logic         gate_shift_out;

  // time base as the partition builds it
  timeout_sweep u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .sweep_enable  (sweep_enable),
    .timeout_limit (timeout_limit),
    .time_now      (time_now),
    .bank_read     (bank_read),
    .sweep_read    (),
    .sweep_row     (),
    .rd_row        (sweep_rd_row),
    .rd_entry      (sweep_rd_entry),
    .rd_hit        (sweep_rd_hit),
    .time_late     (time_late),
    .threshold     (threshold),
    .hit           (),
    .hit_age       (),
    .hit_opcode    (),
    .hit_row       (),
    .bist_active   (),
    .ready         (),
    .clear_active  (),
    .clear_row     ()
  );

  table_bank u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .msg_read       (msg_read),
    .msg_slot       (msg_slot),
    .msg_row        (msg_row),
    .sweep_read     (sweep_read),
    .sweep_row      (sweep_row),
    .slot_fields    (slot_fields),
    .time_late      (time_late),
    .threshold      (threshold),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .rd_row         (gold_rd_row),
    .rd_entry       (gold_rd_entry),
    .rd_hit         (gold_rd_hit),
    .bist_mode      (bist_mode),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_res_shift (bist_res_shift),
    .bist_shift_in  (bist_shift_in),
    .bist_shift_out (gold_shift_out)
  );

  table_bank_changed u_gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .msg_read       (msg_read),
    .msg_slot       (msg_slot),
    .msg_row        (msg_row),
    .sweep_read     (sweep_read),
    .sweep_row      (sweep_row),
    .slot_fields    (slot_fields),
    .time_late      (time_late),
    .threshold      (threshold),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .rd_row         (gate_rd_row),
    .rd_entry       (gate_rd_entry),
    .rd_hit         (gate_rd_hit),
    .bist_mode      (bist_mode),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_res_shift (bist_res_shift),
    .bist_shift_in  (bist_shift_in),
    .bist_shift_out (gate_shift_out)
  );

  logic [1:0] step = 2'd0;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  // Both copies share one state after the first clock edge, the first state in
  // which time_late and threshold were loaded from one time_now.
  always_comb begin
    if (step == 2'd1) begin
      assume (u_gold.rd_message == u_gate.rd_message);
      assume (u_gold.rd_sweep == u_gate.rd_sweep);
      assume (u_gold.rd_slot == u_gate.rd_slot);
      assume (u_gold.rd_row == u_gate.rd_row);
      assume (u_gold.last_wen == u_gate.last_wen);
      assume (u_gold.last_row == u_gate.last_row);
      assume (u_gold.last_data == u_gate.last_data);
    end
  end

  // outputs and memory pins from then on
  always_comb begin
    if (step != 2'd0) begin
      assert (gold_rd_row == gate_rd_row);
      assert (gold_rd_entry == gate_rd_entry);
      assert (gold_rd_hit == gate_rd_hit);
      assert (gold_shift_out == gate_shift_out);
      assert (u_gold.ren == u_gate.ren);
      assert (u_gold.raddr == u_gate.raddr);
      assert (u_gold.wen == u_gate.wen);
      assert (u_gold.waddr == u_gate.waddr);
      assert (u_gold.wdata == u_gate.wdata);
    end
  end

endmodule
