module record_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic [11:0]  cand_valid,
  input  logic [767:0] cand_data,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,
  output logic [6:0]   overflow_add,
  input  logic         bist_mode,
  input  logic         clear_active,
  output logic         fifo_empty,
  output logic [6:0]   fifo_level,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic         bist_res_shift,
  input  logic         bist_shift_in,
  input  logic [6:0]   bist_addr,
  output logic         bist_shift_out
);

  // record choice, lowest slot first
  logic [11:0] first;
  logic [63:0] winner;

  always_comb begin
    first = '0;
    for (int k = 11; k >= 0; k--) begin
      if (cand_valid[k]) begin
        first = 12'd1 << k;
      end
    end
  end

  always_comb begin
    winner = '0;
    for (int k = 0; k < 12; k++) begin
      winner = winner | (cand_data[64*k +: 64] & {64{first[k]}});
    end
  end

  // the flush follows the same registered copy of bist_mode as the collar, so
  // the fifo lets go of the macro in exactly the cycles that the test owns it
  logic mode_q;
  logic flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
    end
  end

  assign flush = mode_q | clear_active;

  // the oldest record is read ahead and waits on the macro output, which holds
  // while ren is low. level counts it together with the unread words
  logic        head_valid;
  logic [63:0] head_data;
  logic [6:0]  stored;
  logic [6:0]  level;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;

  logic out_free;
  logic full;
  logic pop;
  logic refill;
  logic offered;
  logic bypass;
  logic push;

  assign out_free = ~rec_valid | rec_ready;
  assign full     = level == 7'd64;
  assign pop      = head_valid & out_free & ~flush;
  assign refill   = (stored != 7'd0) & (~head_valid | pop) & ~flush;
  assign offered  = (cand_valid != 12'd0) & ~flush;
  assign bypass   = offered & (level == 7'd0) & out_free;
  assign push     = offered & ~bypass & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid    <= 1'b0;
      stored        <= '0;
      level         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      head_valid    <= (head_valid & ~pop) | refill;
      stored        <= stored + {6'd0, push} - {6'd0, refill};
      level         <= level + {6'd0, push} - {6'd0, pop};
      write_pointer <= write_pointer + {5'd0, push};
      read_pointer  <= read_pointer + {5'd0, refill};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= pop | bypass | (rec_valid & ~rec_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rec_data <= head_data;
    end else if (bypass) begin
      rec_data <= winner;
    end
  end

  // lost records, counted without rec_ready because a full fifo never bypasses
  logic [11:0] lost;
  logic [3:0]  lost_count;

  assign lost = cand_valid & ~(first & {12{offered & ~full}});

  always_comb begin
    lost_count = '0;
    for (int k = 0; k < 12; k++) begin
      lost_count = lost_count + {3'd0, lost[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_add <= '0;
    end else if (flush) begin
      overflow_add <= {3'd0, lost_count} + level;
    end else begin
      overflow_add <= {3'd0, lost_count};
    end
  end

  assign fifo_empty = level == 7'd0;
  assign fifo_level = level;

  sram_64x64 u_sram (
    .clk            (clk),
    .hold           (hold),
    .ren            (refill),
    .raddr          (read_pointer),
    .rdata          (head_data),
    .wen            (push),
    .waddr          (write_pointer),
    .wdata          (winner),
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
