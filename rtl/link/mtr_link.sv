module mtr_link (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   link_id,
  input  logic [31:0]  time_now,
  input  logic [1:0]   req_valid,
  input  logic [143:0] req_data,
  input  logic [1:0]   rsp_valid,
  input  logic [143:0] rsp_data,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,
  output logic [11:0]  viol_inc,
  input  logic         rb_req,
  input  logic         rb_we,
  input  logic [8:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata,
  input  logic         bist_mode,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic [6:0]   bist_addr,
  input  logic         bist_res_shift,
  output logic         bist_res_out,
  input  logic         link_hold,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         sram_hold;

  logic         bist_active;
  logic         ready;
  logic         clear_active;
  logic [6:0]   clear_row;

  logic         sweep_enable;
  logic [3:0]   hist_shift;
  logic [29:0]  timeout_limit;

  logic [3:0]   head_valid;
  logic [287:0] head_data;
  logic [3:0]   issue;
  logic [2:0]   drop_add;
  logic [2:0]   kill_count;

  logic [7:0]   bank_read;
  logic [55:0]  bank_row;
  logic [15:0]  bank_slot;
  logic [3:0]   slot_valid;
  logic [287:0] slot_data;
  logic [247:0] slot_fields;

  logic [7:0]   sweep_read;
  logic [55:0]  sweep_row;
  logic [7:0]   rd_hit;
  logic [31:0]  time_late;
  logic [31:0]  threshold;
  logic [55:0]  rd_row;
  logic [511:0] rd_entry;
  logic [303:0] rd_entry_head;
  logic [7:0]   sweep_hit;
  logic [255:0] sweep_age;
  logic [47:0]  sweep_opcode;
  logic [55:0]  sweep_hit_row;

  logic [11:0]  cand_valid;
  logic [767:0] cand_data;
  logic [1:0]   hist_valid;
  logic [11:0]  hist_bin;

  logic [6:0]   overflow_add;
  logic         fifo_empty;
  logic [6:0]   fifo_level;

  logic [1:0]   hist_rd_req;
  logic [5:0]   hist_rd_bin;
  logic         hist_rd_word;
  logic [1:0]   hist_rd_ack;
  logic [63:0]  hist_rd_data;
  logic [1:0]   hist_lost_inc;
  logic [1:0]   retire_inc;

  // result chain: bank 0 .. 7, histogram 0 and 1, record FIFO
  logic [11:0]  chain;

  // test pins
  assign sram_hold = test_mode && scan_en;
  assign scan_out  = 16'h0000;
  assign chain[11] = 1'b0;
  assign bist_res_out = chain[0];

  link_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .ready        (ready),
    .link_hold    (link_hold),
    .bist_active  (bist_active),
    .kill_count   (kill_count),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .issue        (issue),
    .drop_add     (drop_add)
  );

  bank_sched u_sched (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .issue       (issue),
    .bank_read   (bank_read),
    .bank_row    (bank_row),
    .bank_slot   (bank_slot),
    .slot_valid  (slot_valid),
    .slot_data   (slot_data)
  );

  // entry fields of each slot: time stamp, opcode, length, requester
  for (genvar s = 0; s < 4; s++) begin : g_fields
    assign slot_fields[62*s +: 62] = {slot_data[72*s+40 +: 32], slot_data[72*s +: 30]};
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    table_bank u_bank (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .hold           (sram_hold),
      .msg_read       (bank_read[b]),
      .msg_slot       (bank_slot[2*b +: 2]),
      .msg_row        (bank_row[7*b +: 7]),
      .sweep_read     (sweep_read[b]),
      .sweep_row      (sweep_row[7*b +: 7]),
      .slot_fields    (slot_fields),
      .time_late      (time_late),
      .threshold      (threshold),
      .clear_active   (clear_active),
      .clear_row      (clear_row),
      .rd_row         (rd_row[7*b +: 7]),
      .rd_entry       (rd_entry[64*b +: 64]),
      .rd_hit         (rd_hit[b]),
      .bist_mode      (bist_mode),
      .bist_we        (bist_we),
      .bist_re        (bist_re),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_clear     (bist_clear),
      .bist_res_shift (bist_res_shift),
      .bist_shift_in  (chain[b+1]),
      .bist_shift_out (chain[b])
    );
  end

  // time stamp and opcode of each bank's entry
  for (genvar b = 0; b < 8; b++) begin : g_head
    assign rd_entry_head[38*b +: 38] = rd_entry[64*b+24 +: 38];
  end

  timeout_sweep u_sweep (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bist_mode     (bist_mode),
    .sweep_enable  (sweep_enable),
    .timeout_limit (timeout_limit),
    .time_now      (time_now),
    .bank_read     (bank_read),
    .sweep_read    (sweep_read),
    .sweep_row     (sweep_row),
    .rd_row        (rd_row),
    .rd_entry      (rd_entry_head),
    .rd_hit        (rd_hit),
    .time_late     (time_late),
    .threshold     (threshold),
    .hit           (sweep_hit),
    .hit_age       (sweep_age),
    .hit_opcode    (sweep_opcode),
    .hit_row       (sweep_hit_row),
    .bist_active   (bist_active),
    .ready         (ready),
    .clear_active  (clear_active),
    .clear_row     (clear_row)
  );

  check_unit u_check (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .link_id       (link_id),
    .timeout_limit (timeout_limit),
    .hist_shift    (hist_shift),
    .bist_mode     (bist_mode),
    .bist_active   (bist_active),
    .slot_valid    (slot_valid),
    .slot_data     (slot_data),
    .bank_entry    (rd_entry),
    .sweep_hit     (sweep_hit),
    .sweep_age     (sweep_age),
    .sweep_opcode  (sweep_opcode),
    .sweep_row     (sweep_hit_row),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .hist_valid    (hist_valid),
    .hist_bin      (hist_bin),
    .viol_inc      (viol_inc),
    .kill_count    (kill_count)
  );

  for (genvar l = 0; l < 2; l++) begin : g_hist
    latency_hist u_hist (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .hold           (sram_hold),
      .upd_valid      (hist_valid[l]),
      .upd_bin        (hist_bin[6*l +: 6]),
      .clear_active   (clear_active),
      .clear_row      (clear_row),
      .rd_req         (hist_rd_req[l]),
      .rd_bin         (hist_rd_bin),
      .rd_word        (hist_rd_word),
      .rd_ack         (hist_rd_ack[l]),
      .rd_data        (hist_rd_data[32*l +: 32]),
      .lost_inc       (hist_lost_inc[l]),
      .retire_inc     (retire_inc[l]),
      .bist_mode      (bist_mode),
      .bist_we        (bist_we),
      .bist_re        (bist_re),
      .bist_data      (bist_data),
      .bist_clear     (bist_clear),
      .bist_res_shift (bist_res_shift),
      .bist_shift_in  (chain[l+9]),
      .bist_addr      (bist_addr),
      .bist_shift_out (chain[l+8])
    );
  end

  record_fifo u_fifo (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .hold           (sram_hold),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .overflow_add   (overflow_add),
    .bist_mode      (bist_mode),
    .clear_active   (clear_active),
    .fifo_empty     (fifo_empty),
    .fifo_level     (fifo_level),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_res_shift (bist_res_shift),
    .bist_shift_in  (chain[11]),
    .bist_addr      (bist_addr),
    .bist_shift_out (chain[10])
  );

  link_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .rb_req            (rb_req),
    .rb_we             (rb_we),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (rb_ack),
    .rb_rdata          (rb_rdata),
    .sweep_enable      (sweep_enable),
    .hist_shift        (hist_shift),
    .timeout_limit     (timeout_limit),
    .status_ready      (ready),
    .status_bist_mode  (bist_active),
    .status_fifo_empty (fifo_empty),
    .status_fifo_level (fifo_level),
    .drop_add          (drop_add),
    .overflow_add      (overflow_add),
    .hist_lost_inc     (hist_lost_inc),
    .retire_inc        (retire_inc),
    .hist_rd_req       (hist_rd_req),
    .hist_rd_bin       (hist_rd_bin),
    .hist_rd_word      (hist_rd_word),
    .hist_rd_ack       (hist_rd_ack),
    .hist_rd_data      (hist_rd_data)
  );

endmodule
