module mbist_collar #(
  parameter int ADDR_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  hold,

  input  logic                  ren,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [63:0]           rdata,
  input  logic                  wen,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [63:0]           wdata,

  output logic                  mem_ren,
  output logic [ADDR_WIDTH-1:0] mem_raddr,
  input  logic [63:0]           mem_rdata,
  output logic                  mem_wen,
  output logic [ADDR_WIDTH-1:0] mem_waddr,
  output logic [63:0]           mem_wdata,
  output logic [63:0]           mem_wmask,

  input  logic                  bist_mode,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [6:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  input  logic                  bist_res_shift,
  input  logic                  bist_shift_in,
  output logic                  bist_shift_out
);

  // broadcast register
  logic       mode_q;
  logic       we_q;
  logic       re_q;
  logic [6:0] addr_q;
  logic       data_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    mode_q  <= bist_mode;
    we_q    <= bist_we;
    re_q    <= bist_re;
    addr_q  <= bist_addr;
    data_q  <= bist_data;
    clear_q <= bist_clear;
  end

  // march addresses past the end of a 64-word macro are skipped
  logic in_range;

  if (ADDR_WIDTH < 7) begin : g_short
    assign in_range = ~addr_q[6];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  logic test_read;
  logic test_write;

  assign test_read  = mode_q & re_q & in_range;
  assign test_write = mode_q & we_q & in_range;

  // macro port select
  assign mem_ren   = ~hold & (mode_q ? test_read : ren);
  assign mem_wen   = ~hold & (mode_q ? test_write : wen);
  assign mem_raddr = mode_q ? addr_q[ADDR_WIDTH-1:0] : raddr;
  assign mem_waddr = mode_q ? addr_q[ADDR_WIDTH-1:0] : waddr;
  assign mem_wdata = mode_q ? {64{data_q}} : wdata;
  assign mem_wmask = '1;

  assign rdata = mem_rdata;

  // compare stage, one cycle after the read
  logic       check_q;
  logic       expect_q;
  logic [6:0] check_addr_q;

  always_ff @(posedge clk) begin
    check_q      <= test_read & ~hold;
    expect_q     <= data_q;
    check_addr_q <= addr_q;
  end

  logic mismatch;

  assign mismatch = check_q & (mem_rdata != {64{expect_q}});

  // result and shift chain
  logic       fail_q;
  logic [6:0] fail_addr_q;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      fail_q      <= 1'b0;
      fail_addr_q <= '0;
    end else if (bist_res_shift) begin
      fail_q      <= fail_addr_q[6];
      fail_addr_q <= {fail_addr_q[5:0], bist_shift_in};
    end else if (mismatch && !fail_q) begin
      fail_q      <= 1'b1;
      fail_addr_q <= check_addr_q;
    end
  end

  assign bist_shift_out = fail_q;

endmodule
