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

  // both copies read one shared, unconstrained memory
  assign rdata          = table_bank_aged_miter.macro_rdata;
  assign bist_shift_out = table_bank_aged_miter.macro_shift_out;

endmodule
