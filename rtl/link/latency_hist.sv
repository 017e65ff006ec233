module latency_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        upd_valid,
  input  logic [5:0]  upd_bin,
  input  logic        clear_active,
  input  logic [6:0]  clear_row,
  input  logic        rd_req,
  input  logic [5:0]  rd_bin,
  input  logic        rd_word,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  output logic        lost_inc,
  output logic        retire_inc,
  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        bist_res_shift,
  input  logic        bist_shift_in,
  input  logic [6:0]  bist_addr,
  output logic        bist_shift_out
);

  // register read waiting for the read port
  logic       pending;
  logic [5:0] pending_bin;
  logic [2:0] pending_wait;

  logic       low_request;
  logic       wanted;
  logic [5:0] wanted_bin;
  logic       forced;
  logic       register_take;
  logic       update_take;

  assign low_request   = rd_req & ~rd_word;
  assign wanted        = low_request | pending;
  assign wanted_bin    = pending ? pending_bin : rd_bin;
  assign forced        = pending & (pending_wait == 3'd6);
  assign register_take = wanted & (~upd_valid | forced);
  assign update_take   = upd_valid & ~register_take;
  assign lost_inc      = upd_valid & register_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_wait <= '0;
    end else begin
      pending      <= wanted & ~register_take;
      pending_wait <= pending ? pending_wait + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (low_request) begin
      pending_bin <= rd_bin;
    end
  end

  // read port
  logic       read_enable;
  logic [5:0] read_bin;

  assign read_enable = register_take | update_take;
  assign read_bin    = register_take ? wanted_bin : upd_bin;

  // write port, clear pass first
  logic        out_valid;
  logic [5:0]  out_bin;
  logic        fill_q;
  logic [63:0] written_q;
  logic [63:0] read_word;
  logic [63:0] stored;
  logic [63:0] count;
  logic        clear_write;
  logic        write_enable;
  logic [5:0]  write_bin;
  logic [63:0] write_data;

  assign stored       = fill_q ? written_q : read_word;
  assign count        = stored + 64'd1;
  assign clear_write  = clear_active & ~clear_row[6];
  assign write_enable = clear_write | out_valid;
  assign write_bin    = clear_write ? clear_row[5:0] : out_bin;
  assign write_data   = clear_write ? 64'd0 : count;

  // the macro returns old data when a read meets the write of the same edge,
  // so the word written at the last edge replaces the read data of that bin
  always_ff @(posedge clk) begin
    fill_q    <= write_enable & (write_bin == read_bin);
    written_q <= write_data;
    out_bin   <= upd_bin;
  end

  logic register_read_q;
  logic high_ack_q;
  logic mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      register_read_q <= 1'b0;
      high_ack_q      <= 1'b0;
      mode_q          <= 1'b0;
    end else begin
      out_valid       <= update_take;
      register_read_q <= register_take;
      high_ack_q      <= rd_req & rd_word;
      mode_q          <= bist_mode;
    end
  end

  assign retire_inc = out_valid & ~clear_write & ~mode_q;

  // register read response
  logic [31:0] high_word;

  always_ff @(posedge clk) begin
    if (register_read_q) begin
      high_word <= stored[63:32];
    end
  end

  assign rd_ack  = register_read_q | high_ack_q;
  assign rd_data = high_ack_q ? high_word : stored[31:0];

  sram_64x64 u_sram (
    .clk            (clk),
    .hold           (hold),
    .ren            (read_enable),
    .raddr          (read_bin),
    .rdata          (read_word),
    .wen            (write_enable),
    .waddr          (write_bin),
    .wdata          (write_data),
    .bist_mode      (bist_mode),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_res_shift (bist_res_shift),
    .bist_shift_in  (bist_shift_in),
    .bist_shift_out (bist_shift_out)
  );

endmodule
