module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  logic        fault_on;
  logic [6:0]  fault_addr;
  logic [63:0] fault_keep;
  logic        stuck_on;
  logic [6:0]  stuck_addr;
  logic [63:0] stuck_set;
  string       pattern;
  string       here;
  int          addr;
  int          bit_index;

  function automatic bit contains(string text, string part, int from, output int after);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        after = i + part.len();
        return 1;
      end
    end
    after = 0;
    return 0;
  endfunction

  function automatic bit path_matches(string text, string pattern);
    int star;
    int after;
    star = -1;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "*") begin
        star = i;
      end
    end
    if (star < 0) begin
      return contains(text, pattern, 0, after);
    end
    if (!contains(text, pattern.substr(0, star - 1), 0, after)) begin
      return 0;
    end
    return contains(text, pattern.substr(star + 1, pattern.len() - 1), after, after);
  endfunction

  // planted stuck-at-0 cell
  initial begin
    fault_on   = 1'b0;
    fault_addr = '0;
    fault_keep = '1;
    here       = $sformatf("%m");
    // one '*' in the pattern stands for any text, since a flattened netlist
    // names a generate block's instances differently from the RTL
    if ($value$plusargs("sram_fault_path=%s", pattern)) begin
      fault_on = path_matches(here, pattern);
    end
    if (fault_on) begin
      if (!$value$plusargs("sram_fault_addr=%d", addr) || !$value$plusargs("sram_fault_bit=%d", bit_index)) begin
        $fatal(1, "%s: +sram_fault_path needs +sram_fault_addr and +sram_fault_bit", here);
      end
      if (addr < 0 || addr > 127 || bit_index < 0 || bit_index > 63) begin
        $fatal(1, "%s: fault cell %0d/%0d is outside the array", here, addr, bit_index);
      end
      fault_addr            = addr[6:0];
      fault_keep[bit_index] = 1'b0;
      $display("%s: bit %0d of word %0d stuck at 0", here, bit_index, addr);
    end
  end

  // planted stuck-at-1 cell, named in the same way
  initial begin
    stuck_on   = 1'b0;
    stuck_addr = '0;
    stuck_set  = '0;
    if ($value$plusargs("sram_stuck1_path=%s", pattern)) begin
      stuck_on = path_matches($sformatf("%m"), pattern);
    end
    if (stuck_on) begin
      if (!$value$plusargs("sram_stuck1_addr=%d", addr) || !$value$plusargs("sram_stuck1_bit=%d", bit_index)) begin
        $fatal(1, "%m: +sram_stuck1_path needs +sram_stuck1_addr and +sram_stuck1_bit");
      end
      if (addr < 0 || addr > 127 || bit_index < 0 || bit_index > 63) begin
        $fatal(1, "%m: stuck-at-1 cell %0d/%0d is outside the array", addr, bit_index);
      end
      stuck_addr           = addr[6:0];
      stuck_set[bit_index] = 1'b1;
      $display("%m: bit %0d of word %0d stuck at 1", bit_index, addr);
    end
  end

  // write port
  logic [63:0] write_keep;
  logic [63:0] write_set;

  assign write_keep = (fault_on && waddr_in == fault_addr) ? fault_keep : '1;
  assign write_set  = (stuck_on && waddr_in == stuck_addr) ? stuck_set : '0;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & write_keep) | write_set;
    end
  end

  // read port, old data on a collision, holds without ren_in
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
