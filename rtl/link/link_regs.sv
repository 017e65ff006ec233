module link_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [8:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        sweep_enable,
  output logic [3:0]  hist_shift,
  output logic [29:0] timeout_limit,
  input  logic        status_ready,
  input  logic        status_bist_mode,
  input  logic        status_fifo_empty,
  input  logic [6:0]  status_fifo_level,
  input  logic [2:0]  drop_add,
  input  logic [6:0]  overflow_add,
  input  logic [1:0]  hist_lost_inc,
  input  logic [1:0]  retire_inc,
  output logic [1:0]  hist_rd_req,
  output logic [5:0]  hist_rd_bin,
  output logic        hist_rd_word,
  input  logic [1:0]  hist_rd_ack,
  input  logic [63:0] hist_rd_data
);

  // request register
  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [29:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= rb_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      we_q    <= rb_we;
      addr_q  <= rb_addr;
      wdata_q <= rb_wdata[29:0];
    end
  end

  // decode
  logic hist_space;
  logic plain_read;
  logic write;

  assign hist_space = addr_q[8];
  assign plain_read = req_q & ~we_q & ~hist_space;
  assign write      = req_q & we_q;

  logic [7:0] select;

  always_comb begin
    select = '0;
    if (addr_q[8:3] == 6'd0) begin
      select[addr_q[2:0]] = 1'b1;
    end
  end

  // write strobes are decoded from the bus pins and registered, to keep the
  // address decode off the counter paths
  logic pin_write;

  assign pin_write = rb_req & rb_we & (rb_addr[8:3] == 6'd0);

  logic write_ctrl;
  logic write_limit;
  logic clear_drop;
  logic clear_overflow;
  logic clear_lost0;
  logic clear_lost1;
  logic clear_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl     <= 1'b0;
      write_limit    <= 1'b0;
      clear_drop     <= 1'b0;
      clear_overflow <= 1'b0;
      clear_lost0    <= 1'b0;
      clear_lost1    <= 1'b0;
      clear_retire   <= 1'b0;
    end else begin
      write_ctrl     <= pin_write & (rb_addr[2:0] == 3'd0);
      write_limit    <= pin_write & (rb_addr[2:0] == 3'd1);
      clear_drop     <= pin_write & (rb_addr[2:0] == 3'd3);
      clear_overflow <= pin_write & (rb_addr[2:0] == 3'd4);
      clear_lost0    <= pin_write & (rb_addr[2:0] == 3'd5);
      clear_lost1    <= pin_write & (rb_addr[2:0] == 3'd6);
      clear_retire   <= pin_write & (rb_addr[2:0] == 3'd7);
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_enable  <= 1'b1;
      hist_shift    <= '0;
      timeout_limit <= 30'd100000;
    end else begin
      if (write_ctrl) begin
        sweep_enable <= wdata_q[0];
        hist_shift   <= wdata_q[7:4];
      end
      if (write_limit) begin
        timeout_limit <= wdata_q[29:0];
      end
    end
  end

  // saturating counters, written to clear
  logic [31:0] drop_count;
  logic [31:0] overflow_count;
  logic [31:0] lost_count0;
  logic [31:0] lost_count1;
  logic [31:0] retire_count;

  function automatic logic [31:0] bump(input logic [31:0] value, input logic [6:0] step, input logic zero);
    logic [32:0] sum;
    sum = {1'b0, zero ? 32'd0 : value} + {26'd0, step};
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  logic [1:0] retire_step;

  assign retire_step = {1'b0, retire_inc[0]} + {1'b0, retire_inc[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count     <= '0;
      overflow_count <= '0;
      lost_count0    <= '0;
      lost_count1    <= '0;
      retire_count   <= '0;
    end else begin
      drop_count     <= bump(drop_count, {4'd0, drop_add}, clear_drop);
      overflow_count <= bump(overflow_count, overflow_add, clear_overflow);
      lost_count0    <= bump(lost_count0, {6'd0, hist_lost_inc[0]}, clear_lost0);
      lost_count1    <= bump(lost_count1, {6'd0, hist_lost_inc[1]}, clear_lost1);
      retire_count   <= bump(retire_count, {5'd0, retire_step}, clear_retire);
    end
  end

  // histogram reads go to the lane of addr[7]
  assign hist_rd_req  = {2{req_q & ~we_q & hist_space}} & {addr_q[7], ~addr_q[7]};
  assign hist_rd_bin  = addr_q[6:1];
  assign hist_rd_word = addr_q[0];

  // read data
  logic [31:0] plain_data;

  always_comb begin
    plain_data = '0;
    if (select[0]) begin
      plain_data = {24'd0, hist_shift, 3'd0, sweep_enable};
    end
    if (select[1]) begin
      plain_data = {2'd0, timeout_limit};
    end
    if (select[2]) begin
      plain_data = {21'd0, status_fifo_level, 1'b0, status_fifo_empty, status_bist_mode, status_ready};
    end
    if (select[3]) begin
      plain_data = drop_count;
    end
    if (select[4]) begin
      plain_data = overflow_count;
    end
    if (select[5]) begin
      plain_data = lost_count0;
    end
    if (select[6]) begin
      plain_data = lost_count1;
    end
    if (select[7]) begin
      plain_data = retire_count;
    end
  end

  // response register
  logic        respond;
  logic [31:0] response;

  assign respond  = plain_read | write | (hist_rd_ack != 2'd0);
  assign response = hist_rd_ack[1] ? hist_rd_data[63:32] : hist_rd_ack[0] ? hist_rd_data[31:0] : plain_read ? plain_data : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack   <= respond;
      rb_rdata <= response;
    end
  end

endmodule
