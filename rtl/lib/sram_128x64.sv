module sram_128x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        bist_res_shift,
  input  logic        bist_shift_in,
  output logic        bist_shift_out
);

  logic        mem_ren;
  logic [6:0]  mem_raddr;
  logic [63:0] mem_rdata;
  logic        mem_wen;
  logic [6:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;

  mbist_collar #(
    .ADDR_WIDTH (7)
  ) u_collar (
    .clk            (clk),
    .hold           (hold),
    .ren            (ren),
    .raddr          (raddr),
    .rdata          (rdata),
    .wen            (wen),
    .waddr          (waddr),
    .wdata          (wdata),
    .mem_ren        (mem_ren),
    .mem_raddr      (mem_raddr),
    .mem_rdata      (mem_rdata),
    .mem_wen        (mem_wen),
    .mem_waddr      (mem_waddr),
    .mem_wdata      (mem_wdata),
    .mem_wmask      (mem_wmask),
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

  // both macro clocks run ungated on the core clock
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (mem_rdata),
    .wclk      (clk),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  (mem_wmask)
  );

endmodule
