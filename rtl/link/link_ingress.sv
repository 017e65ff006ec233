module link_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   req_valid,
  input  logic [143:0] req_data,
  input  logic [1:0]   rsp_valid,
  input  logic [143:0] rsp_data,
  input  logic         ready,
  input  logic         link_hold,
  input  logic         bist_active,
  input  logic [2:0]   kill_count,
  output logic [3:0]   head_valid,
  output logic [287:0] head_data,
  input  logic [3:0]   issue,
  output logic [2:0]   drop_add
);

  localparam int DEPTH = 4;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  logic [3:0]   arrive_valid;
  logic [287:0] arrive_data;
  logic [2:0]   arrive_count;

  logic [3:0]   in_valid;
  logic [287:0] in_data;
  logic         in_clk;
  logic         in_hold;
  logic         full;
  logic         in_load;
  logic         in_enable;

  logic [3:0]   queue_mask [DEPTH];
  logic [287:0] queue_data [DEPTH];
  logic [DEPTH-1:0] queue_clk;
  logic [DEPTH-1:0] queue_load;
  logic [1:0]   read_ptr;
  logic [1:0]   write_ptr;
  logic [2:0]   count;

  logic         from_queue;
  logic [3:0]   remain;
  logic [3:0]   push_mask;
  logic         push;
  logic         pop;
  logic         space;
  logic         push_ok;

  logic [4:0]   flush_count;
  logic [2:0]   refused_count;
  logic [6:0]   drop_total;
  logic [2:0]   drop_now;
  logic [5:0]   drop_pending;

  assign arrive_valid = {rsp_valid, req_valid};
  assign arrive_data  = {rsp_data, req_data};

  // head of line: oldest queued group, else the input register
  assign from_queue = count != 3'd0;
  assign head_valid = bist_active ? 4'b0000 : (from_queue ? queue_mask[read_ptr] : in_valid);
  assign head_data  = from_queue ? queue_data[read_ptr] : in_data;

  assign remain    = head_valid & ~issue;
  assign pop       = from_queue && remain == 4'b0000;
  assign push_mask = from_queue ? in_valid : remain;
  assign push      = push_mask != 4'b0000 && !bist_active;
  assign space     = count != 3'(DEPTH) || pop;
  assign push_ok   = push && space;

  // With the queue full a fifth group waits in the input register. An arrival is
  // refused while both are taken, also in a cycle in which the oldest group ends.
  assign full    = count == 3'(DEPTH) && in_valid != 4'b0000;
  assign in_hold = push && !space;
  assign in_load = ready && !link_hold && !full && !bist_active;

  // input register
  assign in_enable = in_load && arrive_valid != 4'b0000;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_enable),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= arrive_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 4'b0000;
    end else if (!in_hold) begin
      in_valid <= in_load ? arrive_valid : 4'b0000;
    end
  end

  // group queue
  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      count     <= 3'd0;
      read_ptr  <= 2'd0;
      write_ptr <= 2'd0;
    end else begin
      count <= count + {2'b00, push_ok} - {2'b00, pop};
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push_ok) begin
        write_ptr <= write_ptr + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign queue_load[i] = push_ok && write_ptr == 2'(i);

    always_ff @(posedge clk) begin
      if (!rst_n || bist_active) begin
        queue_mask[i] <= 4'b0000;
      end else if (queue_load[i]) begin
        queue_mask[i] <= push_mask;
      end else if (from_queue && read_ptr == 2'(i)) begin
        queue_mask[i] <= remain;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [287:0] stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= in_data;
    end

    assign queue_data[i] = stored;
  end

  // drop count
  // Messages thrown away when MBIST starts can exceed four in one cycle, so the
  // surplus waits in drop_pending and leaves at up to four per cycle. Refused
  // arrivals are counted a cycle late to keep the message inputs off the adders.
  assign arrive_count = count_ones(arrive_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= 3'd0;
    end else begin
      refused_count <= in_load ? 3'd0 : arrive_count;
    end
  end

  always_comb begin
    flush_count = 5'd0;
    if (bist_active) begin
      flush_count = {2'b00, count_ones(in_valid)};
      for (int i = 0; i < DEPTH; i++) begin
        flush_count = flush_count + {2'b00, count_ones(queue_mask[i])};
      end
    end
  end

  assign drop_total = {1'b0, drop_pending} + {4'b0000, refused_count} + {2'b00, flush_count} + {4'b0000, kill_count};
  assign drop_now   = drop_total > 7'd4 ? 3'd4 : drop_total[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 6'd0;
      drop_add     <= 3'd0;
    end else begin
      drop_pending <= 6'(drop_total - {4'b0000, drop_now});
      drop_add     <= drop_now;
    end
  end

endmodule
