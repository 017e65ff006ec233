module mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run_request,
  output logic         busy,
  output logic         done,
  output logic         pass_all,
  output logic [703:0] result,
  output logic         bist_mode,
  output logic         bist_we,
  output logic         bist_re,
  output logic [6:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_clear,
  output logic         bist_res_shift,
  input  logic [7:0]   bist_res_out
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN,
    COLLECT,
    FINISH
  } state_t;

  // run level from the tck domain
  logic run;
  logic run_seen;
  logic start;

  sync_2ff u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run_request),
    .q     (run)
  );

  // run_seen comes out of reset set, because a level still high after a core
  // reset must not restart a run; only a fresh rising edge starts one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= 1'b1;
    end else begin
      run_seen <= run;
    end
  end

  assign start = run & ~run_seen;

  // march c- element shapes
  state_t     state;
  logic [2:0] element;
  logic [6:0] address;
  logic       second_op;
  logic [3:0] wait_count;
  logic [6:0] step;
  logic [2:0] tick;
  logic       two_ops;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       op_write;
  logic       op_read;
  logic [6:0] next_start;

  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign last_address = descending ? address == 7'd0 : address == 7'd127;
  assign op_write = element == 3'd0 || (two_ops && second_op);
  assign op_read = element == 3'd5 || (two_ops && !second_op);
  assign next_start = (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (state != IDLE && !run) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            done <= 1'b0;
            wait_count <= '0;
          end
        end

        SETUP: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 7'd1 : address + 7'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_start;
            end else begin
              state <= DRAIN;
              wait_count <= '0;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd15) begin
            state <= COLLECT;
            step <= '0;
            tick <= '0;
          end
        end

        COLLECT: begin
          tick <= tick + 3'd1;
          if (tick == 3'd7) begin
            step <= step + 7'd1;
            if (step == 7'd87) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_mode <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clear <= 1'b0;
      bist_res_shift <= 1'b0;
    end else begin
      busy <= state != IDLE;
      bist_mode <= state != IDLE && state != FINISH && run;
      bist_we <= state == MARCH && run && op_write;
      bist_re <= state == MARCH && run && op_read;
      bist_clear <= state == SETUP && wait_count == 4'd0;
      bist_res_shift <= state == COLLECT && run && tick == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= op_write ? write_value : read_value;
  end

  // result collection
  // give every bit eight cycles between its shift and its sample, to stay
  // independent of the register depth inside the partition
  logic [7:0]   result_in;
  logic         sample;
  logic         result_clk;
  logic [703:0] collected;
  logic [87:0]  fail_bits;

  always_ff @(posedge clk) begin
    result_in <= bist_res_out;
  end

  assign sample = state == COLLECT && tick == 3'd7;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int l = 0; l < 8; l++) begin
      collected[88*l +: 88] <= {result_in[l], collected[88*l + 1 +: 87]};
    end
  end

  // each collar sends its fail flag first, then its address msb first
  for (genvar l = 0; l < 8; l++) begin : g_link
    for (genvar m = 0; m < 11; m++) begin : g_macro
      for (genvar b = 0; b < 8; b++) begin : g_bit
        assign result[88*l + 8*m + b] = collected[88*l + 8*m + 7 - b];
      end
      assign fail_bits[11*l + m] = collected[88*l + 8*m];
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      pass_all <= fail_bits == '0;
    end
  end

endmodule
