module table_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         msg_read,
  input  logic [1:0]   msg_slot,
  input  logic [6:0]   msg_row,
  input  logic         sweep_read,
  input  logic [6:0]   sweep_row,
  input  logic [247:0] slot_fields,
  input  logic [31:0]  time_late,
  input  logic [31:0]  threshold,
  input  logic         clear_active,
  input  logic [6:0]   clear_row,
  output logic [6:0]   rd_row,
  output logic [63:0]  rd_entry,
  output logic         rd_hit,
  input  logic         bist_mode,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic         bist_res_shift,
  input  logic         bist_shift_in,
  output logic         bist_shift_out
);

  logic        ren;
  logic [6:0]  raddr;
  logic [63:0] rdata;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  logic        rd_message;
  logic        rd_sweep;
  logic [1:0]  rd_slot;
  logic [61:0] rd_fields;

  logic        last_wen;
  logic [6:0]  last_row;
  logic [63:0] last_data;
  logic        forward;
  logic        expire;

  // Valid, not yet expired, and older than the limit. The age is checked against
  // threshold = time - limit - 1 so that one carry chain follows the macro output.
  function automatic logic aged(input logic [33:0] head, input logic [31:0] now, input logic [31:0] oldest);
    aged = head[33] && !head[32] && signed'(now - head[31:0]) >= 0 && signed'(oldest - head[31:0]) >= 0;
  endfunction

  // read port
  assign ren   = msg_read || sweep_read;
  assign raddr = msg_read ? msg_row : sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_message <= 1'b0;
      rd_sweep   <= 1'b0;
    end else begin
      rd_message <= msg_read;
      rd_sweep   <= sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= msg_slot;
    rd_row  <= raddr;
  end

  sram_128x64 u_sram (
    .clk            (clk),
    .hold           (hold),
    .ren            (ren),
    .raddr          (raddr),
    .rdata          (rdata),
    .wen            (wen),
    .waddr          (waddr),
    .wdata          (wdata),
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

  // The macro returns old data when the row was written at the same edge, so the
  // write of the previous edge is taken from last_data instead. The row compare
  // runs from flops and settles while the macro is still reading.
  assign forward  = last_wen && last_row == rd_row;
  assign rd_entry = forward ? last_data : rdata;

  // sweep timeout, checked on both sources ahead of the forwarding select
  assign expire = forward ? aged(last_data[63:30], time_late, threshold) : aged(rdata[63:30], time_late, threshold);
  assign rd_hit = rd_sweep && expire;

  // next entry
  assign rd_fields = slot_fields[62*rd_slot +: 62];

  always_comb begin
    wen   = rd_message || rd_hit;
    waddr = rd_row;
    wdata = {!rd_slot[1], 1'b0, rd_fields};
    if (rd_sweep) begin
      wdata = {2'b11, rd_entry[61:0]};
    end
    if (clear_active) begin
      wen   = 1'b1;
      waddr = clear_row;
      wdata = 64'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_wen <= 1'b0;
    end else begin
      last_wen <= wen;
    end
  end

  always_ff @(posedge clk) begin
    last_row  <= waddr;
    last_data <= wdata;
  end

endmodule
