module check_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   link_id,
  input  logic [29:0]  timeout_limit,
  input  logic [3:0]   hist_shift,
  input  logic         bist_mode,
  input  logic         bist_active,
  input  logic [3:0]   slot_valid,
  input  logic [287:0] slot_data,
  input  logic [511:0] bank_entry,
  input  logic [7:0]   sweep_hit,
  input  logic [255:0] sweep_age,
  input  logic [47:0]  sweep_opcode,
  input  logic [55:0]  sweep_row,
  output logic [11:0]  cand_valid,
  output logic [767:0] cand_data,
  output logic [1:0]   hist_valid,
  output logic [11:0]  hist_bin,
  output logic [11:0]  viol_inc,
  output logic [2:0]   kill_count
);

  localparam logic [2:0] NO_REQUEST      = 3'd1;
  localparam logic [2:0] DUPLICATE_TAG   = 3'd2;
  localparam logic [2:0] LENGTH_MISMATCH = 3'd3;
  localparam logic [2:0] OPCODE_MISMATCH = 3'd4;
  localparam logic [2:0] TIMEOUT         = 3'd5;

  logic        halt;
  logic [3:0]  chk_valid;
  logic [71:0] chk_msg [4];
  logic [63:0] chk_entry [4];

  logic [3:0]  flag;
  logic [2:0]  class_code [4];
  logic [31:0] value [4];

  logic [1:0]  count_no_request;
  logic [1:0]  count_duplicate;
  logic [1:0]  count_length;
  logic [1:0]  count_opcode;
  logic [3:0]  count_timeout;

  logic [1:0]  slot_no_request;
  logic [1:0]  slot_length;
  logic [1:0]  slot_opcode;
  logic [1:0]  slot_timeout;
  logic [1:0]  slot_hist;
  logic [5:0]  slot_bin [2];

  // message and entry of each slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= 4'b0000;
    end else begin
      chk_valid <= slot_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    always_ff @(posedge clk) begin
      chk_msg[s]   <= slot_data[72*s +: 72];
      chk_entry[s] <= bank_entry[64*slot_data[72*s+30 +: 3] +: 64];
    end
  end

  // requests
  for (genvar s = 0; s < 2; s++) begin : g_request
    assign flag[s]       = chk_valid[s] && chk_entry[s][63] && !chk_entry[s][62];
    assign class_code[s] = DUPLICATE_TAG;
    assign value[s]      = chk_msg[s][71:40];
  end

  // responses
  for (genvar l = 0; l < 2; l++) begin : g_response
    localparam int S = l + 2;

    logic        live;
    logic        opcode_differs;
    logic        length_differs;
    logic [31:0] oldest;
    logic [31:0] difference;
    logic [31:0] latency;
    logic [31:0] shifted;
    logic        late;

    assign live           = chk_valid[S] && chk_entry[S][63] && !chk_entry[S][62];
    assign opcode_differs = chk_msg[S][29:24] != chk_entry[S][29:24];
    assign length_differs = chk_msg[S][23:16] != chk_entry[S][23:16];

    // Latency over the limit is found against oldest = stamp - limit - 1, taken a
    // cycle early, so that the compare runs beside the subtract and not after it.
    always_ff @(posedge clk) begin
      oldest <= slot_data[72*S+40 +: 32] + {2'b11, ~timeout_limit};
    end

    // a stamp newer than the entry's gives latency 0
    assign difference = chk_msg[S][71:40] - chk_entry[S][61:30];
    assign latency    = difference[31] ? 32'h0 : difference;
    assign late       = !difference[31] && signed'(oldest - chk_entry[S][61:30]) >= 0;

    assign slot_no_request[l] = chk_valid[S] && !chk_entry[S][63];
    assign slot_opcode[l]     = live && opcode_differs;
    assign slot_length[l]     = live && !opcode_differs && length_differs;
    assign slot_timeout[l]    = live && !opcode_differs && !length_differs && late;
    assign slot_hist[l]       = live && !opcode_differs && !length_differs && !late;

    assign shifted     = latency >> hist_shift;
    assign slot_bin[l] = shifted[31:6] != 26'h0 ? 6'd63 : shifted[5:0];

    assign flag[S] = slot_no_request[l] || slot_opcode[l] || slot_length[l] || slot_timeout[l];

    assign class_code[S] = slot_no_request[l] ? NO_REQUEST : slot_opcode[l] ? OPCODE_MISMATCH : slot_length[l] ? LENGTH_MISMATCH : TIMEOUT;
    assign value[S] = slot_no_request[l] ? chk_msg[S][71:40] : latency;
  end

  // increments per class
  assign count_no_request = {1'b0, slot_no_request[0]} + {1'b0, slot_no_request[1]};
  assign count_duplicate  = {1'b0, flag[0]} + {1'b0, flag[1]};
  assign count_length     = {1'b0, slot_length[0]} + {1'b0, slot_length[1]};
  assign count_opcode     = {1'b0, slot_opcode[0]} + {1'b0, slot_opcode[1]};

  always_comb begin
    count_timeout = {3'b000, slot_timeout[0]} + {3'b000, slot_timeout[1]};
    for (int b = 0; b < 8; b++) begin
      count_timeout = count_timeout + {3'b000, sweep_hit[b]};
    end
  end

  // Results of messages still in the pipe when MBIST takes the macros are dropped,
  // and the messages go to the drop count.
  assign halt       = bist_mode || bist_active;
  assign kill_count = halt ? {2'b00, chk_valid[0]} + {2'b00, chk_valid[1]} + {2'b00, chk_valid[2]} + {2'b00, chk_valid[3]} : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      cand_valid <= 12'h000;
      hist_valid <= 2'b00;
      viol_inc   <= 12'h000;
    end else begin
      cand_valid <= {sweep_hit, flag};
      hist_valid <= slot_hist;
      viol_inc   <= {count_timeout, count_opcode, count_length, count_duplicate, count_no_request};
    end
  end

  // records
  for (genvar s = 0; s < 4; s++) begin : g_message_record
    always_ff @(posedge clk) begin
      cand_data[64*s +: 64] <= {1'b1, class_code[s], link_id, 1'b0, 2'(s), chk_msg[s][39:30], chk_msg[s][29:24], 6'h00, value[s]};
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_sweep_record
    always_ff @(posedge clk) begin
      cand_data[64*(b+4) +: 64] <= {1'b1, TIMEOUT, link_id, 1'b1, 2'b00, sweep_row[7*b +: 7], 3'(b), sweep_opcode[6*b +: 6], 6'h00, sweep_age[32*b +: 32]};
    end
  end

  always_ff @(posedge clk) begin
    hist_bin <= {slot_bin[1], slot_bin[0]};
  end

endmodule
