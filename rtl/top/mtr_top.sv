module mtr_top (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [1:0]   msg0_req_valid,
  input  logic [191:0] msg0_req_data,
  input  logic [1:0]   msg0_rsp_valid,
  input  logic [191:0] msg0_rsp_data,
  input  logic [1:0]   msg1_req_valid,
  input  logic [191:0] msg1_req_data,
  input  logic [1:0]   msg1_rsp_valid,
  input  logic [191:0] msg1_rsp_data,
  input  logic [1:0]   msg2_req_valid,
  input  logic [191:0] msg2_req_data,
  input  logic [1:0]   msg2_rsp_valid,
  input  logic [191:0] msg2_rsp_data,
  input  logic [1:0]   msg3_req_valid,
  input  logic [191:0] msg3_req_data,
  input  logic [1:0]   msg3_rsp_valid,
  input  logic [191:0] msg3_rsp_data,
  input  logic [1:0]   msg4_req_valid,
  input  logic [191:0] msg4_req_data,
  input  logic [1:0]   msg4_rsp_valid,
  input  logic [191:0] msg4_rsp_data,
  input  logic [1:0]   msg5_req_valid,
  input  logic [191:0] msg5_req_data,
  input  logic [1:0]   msg5_rsp_valid,
  input  logic [191:0] msg5_rsp_data,
  input  logic [1:0]   msg6_req_valid,
  input  logic [191:0] msg6_req_data,
  input  logic [1:0]   msg6_rsp_valid,
  input  logic [191:0] msg6_rsp_data,
  input  logic [1:0]   msg7_req_valid,
  input  logic [191:0] msg7_req_data,
  input  logic [1:0]   msg7_rsp_valid,
  input  logic [191:0] msg7_rsp_data,

  input  logic [47:0]  time_in,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  output logic         bsr_capture,
  output logic         bsr_shift,
  output logic         bsr_update,
  output logic         bsr_extest,
  input  logic         bsr_tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [127:0] link_scan_in,
  output logic [127:0] link_scan_out
);

  // core reset, the same depth to every partition and to the top's own logic
  logic       core_rst_sync_n;
  logic       core_rst_stage_n;
  logic [7:0] link_rst_n;
  logic       top_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_stage_n <= core_rst_sync_n;
    link_rst_n <= {8{core_rst_stage_n}};
    top_rst_n <= core_rst_stage_n;
  end

  // cfg reset
  logic cfg_rst_sync_n;

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (cfg_rst_sync_n)
  );

  // time stamp
  logic [31:0] time_low;
  logic [31:0] time_now;

  time_dist u_time_dist (
    .clk      (core_clk),
    .time_in  (time_in[31:0]),
    .time_low (time_low),
    .time_now (time_now)
  );

  // partition side nets
  logic [7:0]       link_rec_valid;
  logic [7:0][63:0] link_rec_data;
  logic [7:0]       link_rec_ready;
  logic [7:0][11:0] link_viol_inc;
  logic [7:0]       rb_req;
  logic             rb_we;
  logic [8:0]       rb_addr;
  logic [31:0]      rb_wdata;
  logic [7:0]       rb_ack;
  logic [7:0][31:0] rb_rdata;
  logic [7:0]       bist_res_out;

  // record merge
  logic [31:0] merge_beats;

  record_merge u_merge (
    .clk        (core_clk),
    .rst_n      (top_rst_n),
    .link_valid (link_rec_valid),
    .link_data  (link_rec_data),
    .link_ready (link_rec_ready),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .beat_count (merge_beats)
  );

  // violation counters
  logic        vc_read;
  logic        vc_clear;
  logic [2:0]  vc_link;
  logic [2:0]  vc_violation;
  logic [31:0] vc_rdata;

  viol_counters u_viol (
    .clk       (core_clk),
    .rst_n     (top_rst_n),
    .viol_inc  (link_viol_inc),
    .read      (vc_read),
    .clear     (vc_clear),
    .link      (vc_link),
    .violation (vc_violation),
    .rdata     (vc_rdata)
  );

  // register port and bridge
  logic        bridge_start;
  logic        bridge_abort;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        bridge_busy;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        core_ready_sync;
  logic        mbist_busy_sync;
  logic        mbist_busy;

  reg_block u_reg_block (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_start (bridge_start),
    .bridge_abort (bridge_abort),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .bridge_busy  (bridge_busy),
    .bridge_done  (bridge_done),
    .bridge_rdata (bridge_rdata),
    .core_ready   (core_ready_sync),
    .mbist_busy   (mbist_busy_sync)
  );

  reg_bridge u_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .start           (bridge_start),
    .abort           (bridge_abort),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .busy            (bridge_busy),
    .done            (bridge_done),
    .rdata           (bridge_rdata),
    .core_ready_sync (core_ready_sync),
    .mbist_busy_sync (mbist_busy_sync),
    .core_clk        (core_clk),
    .core_rst_n      (top_rst_n),
    .mbist_busy      (mbist_busy),
    .rb_req          (rb_req),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .vc_read         (vc_read),
    .vc_clear        (vc_clear),
    .vc_link         (vc_link),
    .vc_violation    (vc_violation),
    .vc_rdata        (vc_rdata),
    .time_low        (time_low),
    .merge_beats     (merge_beats)
  );

  // tap
  logic         mbist_run;
  logic         hold_links;
  logic         mbist_done;
  logic         mbist_pass;
  logic [703:0] mbist_result;

  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bsr_capture  (bsr_capture),
    .bsr_shift    (bsr_shift),
    .bsr_update   (bsr_update),
    .bsr_extest   (bsr_extest),
    .bsr_tdo      (bsr_tdo),
    .mbist_run    (mbist_run),
    .hold_links   (hold_links),
    .mbist_done   (mbist_done),
    .mbist_pass   (mbist_pass),
    .mbist_result (mbist_result)
  );

  // mbist controller
  logic       bist_mode;
  logic       bist_we;
  logic       bist_re;
  logic [6:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;
  logic       bist_res_shift;

  mbist_ctrl u_mbist (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .run_request    (mbist_run),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .pass_all       (mbist_pass),
    .result         (mbist_result),
    .bist_mode      (bist_mode),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_res_shift (bist_res_shift),
    .bist_res_out   (bist_res_out)
  );

  // link hold from the tap
  logic hold_sync;

  sync_2ff u_hold_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (hold_links),
    .q     (hold_sync)
  );

  // spine repeaters for the mbist broadcast and the link hold
  logic       link_bist_mode;
  logic       link_bist_we;
  logic       link_bist_re;
  logic [6:0] link_bist_addr;
  logic       link_bist_data;
  logic       link_bist_clear;
  logic       link_bist_res_shift;
  logic       link_hold;

  always_ff @(posedge core_clk) begin
    link_bist_mode <= bist_mode;
    link_bist_we <= bist_we;
    link_bist_re <= bist_re;
    link_bist_addr <= bist_addr;
    link_bist_data <= bist_data;
    link_bist_clear <= bist_clear;
    link_bist_res_shift <= bist_res_shift;
    link_hold <= hold_sync;
  end

  // top chains are stitched in layout
  assign scan_out = '0;

  // partitions
  mtr_link u_link0 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[0]),
    .link_id        (3'd0),
    .time_now       (time_now),
    .req_valid      (msg0_req_valid),
    .req_data       ({msg0_req_data[104 +: 72], msg0_req_data[8 +: 72]}),
    .rsp_valid      (msg0_rsp_valid),
    .rsp_data       ({msg0_rsp_data[104 +: 72], msg0_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[0]),
    .rec_data       (link_rec_data[0]),
    .rec_ready      (link_rec_ready[0]),
    .viol_inc       (link_viol_inc[0]),
    .rb_req         (rb_req[0]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[0]),
    .rb_rdata       (rb_rdata[0]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[0]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[0 +: 16]),
    .scan_out       (link_scan_out[0 +: 16])
  );

  mtr_link u_link1 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[1]),
    .link_id        (3'd1),
    .time_now       (time_now),
    .req_valid      (msg1_req_valid),
    .req_data       ({msg1_req_data[104 +: 72], msg1_req_data[8 +: 72]}),
    .rsp_valid      (msg1_rsp_valid),
    .rsp_data       ({msg1_rsp_data[104 +: 72], msg1_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[1]),
    .rec_data       (link_rec_data[1]),
    .rec_ready      (link_rec_ready[1]),
    .viol_inc       (link_viol_inc[1]),
    .rb_req         (rb_req[1]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[1]),
    .rb_rdata       (rb_rdata[1]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[1]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[16 +: 16]),
    .scan_out       (link_scan_out[16 +: 16])
  );

  mtr_link u_link2 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[2]),
    .link_id        (3'd2),
    .time_now       (time_now),
    .req_valid      (msg2_req_valid),
    .req_data       ({msg2_req_data[104 +: 72], msg2_req_data[8 +: 72]}),
    .rsp_valid      (msg2_rsp_valid),
    .rsp_data       ({msg2_rsp_data[104 +: 72], msg2_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[2]),
    .rec_data       (link_rec_data[2]),
    .rec_ready      (link_rec_ready[2]),
    .viol_inc       (link_viol_inc[2]),
    .rb_req         (rb_req[2]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[2]),
    .rb_rdata       (rb_rdata[2]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[2]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[32 +: 16]),
    .scan_out       (link_scan_out[32 +: 16])
  );

  mtr_link u_link3 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[3]),
    .link_id        (3'd3),
    .time_now       (time_now),
    .req_valid      (msg3_req_valid),
    .req_data       ({msg3_req_data[104 +: 72], msg3_req_data[8 +: 72]}),
    .rsp_valid      (msg3_rsp_valid),
    .rsp_data       ({msg3_rsp_data[104 +: 72], msg3_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[3]),
    .rec_data       (link_rec_data[3]),
    .rec_ready      (link_rec_ready[3]),
    .viol_inc       (link_viol_inc[3]),
    .rb_req         (rb_req[3]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[3]),
    .rb_rdata       (rb_rdata[3]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[3]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[48 +: 16]),
    .scan_out       (link_scan_out[48 +: 16])
  );

  mtr_link u_link4 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[4]),
    .link_id        (3'd4),
    .time_now       (time_now),
    .req_valid      (msg4_req_valid),
    .req_data       ({msg4_req_data[104 +: 72], msg4_req_data[8 +: 72]}),
    .rsp_valid      (msg4_rsp_valid),
    .rsp_data       ({msg4_rsp_data[104 +: 72], msg4_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[4]),
    .rec_data       (link_rec_data[4]),
    .rec_ready      (link_rec_ready[4]),
    .viol_inc       (link_viol_inc[4]),
    .rb_req         (rb_req[4]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[4]),
    .rb_rdata       (rb_rdata[4]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[4]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[64 +: 16]),
    .scan_out       (link_scan_out[64 +: 16])
  );

  mtr_link u_link5 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[5]),
    .link_id        (3'd5),
    .time_now       (time_now),
    .req_valid      (msg5_req_valid),
    .req_data       ({msg5_req_data[104 +: 72], msg5_req_data[8 +: 72]}),
    .rsp_valid      (msg5_rsp_valid),
    .rsp_data       ({msg5_rsp_data[104 +: 72], msg5_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[5]),
    .rec_data       (link_rec_data[5]),
    .rec_ready      (link_rec_ready[5]),
    .viol_inc       (link_viol_inc[5]),
    .rb_req         (rb_req[5]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[5]),
    .rb_rdata       (rb_rdata[5]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[5]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[80 +: 16]),
    .scan_out       (link_scan_out[80 +: 16])
  );

  mtr_link u_link6 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[6]),
    .link_id        (3'd6),
    .time_now       (time_now),
    .req_valid      (msg6_req_valid),
    .req_data       ({msg6_req_data[104 +: 72], msg6_req_data[8 +: 72]}),
    .rsp_valid      (msg6_rsp_valid),
    .rsp_data       ({msg6_rsp_data[104 +: 72], msg6_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[6]),
    .rec_data       (link_rec_data[6]),
    .rec_ready      (link_rec_ready[6]),
    .viol_inc       (link_viol_inc[6]),
    .rb_req         (rb_req[6]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[6]),
    .rb_rdata       (rb_rdata[6]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[6]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[96 +: 16]),
    .scan_out       (link_scan_out[96 +: 16])
  );

  mtr_link u_link7 (
    .core_clk       (core_clk),
    .core_rst_n     (link_rst_n[7]),
    .link_id        (3'd7),
    .time_now       (time_now),
    .req_valid      (msg7_req_valid),
    .req_data       ({msg7_req_data[104 +: 72], msg7_req_data[8 +: 72]}),
    .rsp_valid      (msg7_rsp_valid),
    .rsp_data       ({msg7_rsp_data[104 +: 72], msg7_rsp_data[8 +: 72]}),
    .rec_valid      (link_rec_valid[7]),
    .rec_data       (link_rec_data[7]),
    .rec_ready      (link_rec_ready[7]),
    .viol_inc       (link_viol_inc[7]),
    .rb_req         (rb_req[7]),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack[7]),
    .rb_rdata       (rb_rdata[7]),
    .bist_mode      (link_bist_mode),
    .bist_we        (link_bist_we),
    .bist_re        (link_bist_re),
    .bist_data      (link_bist_data),
    .bist_clear     (link_bist_clear),
    .bist_addr      (link_bist_addr),
    .bist_res_shift (link_bist_res_shift),
    .bist_res_out   (bist_res_out[7]),
    .link_hold      (link_hold),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (link_scan_in[112 +: 16]),
    .scan_out       (link_scan_out[112 +: 16])
  );

endmodule
