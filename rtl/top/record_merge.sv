module record_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   link_valid,
  input  logic [511:0] link_data,
  output logic [7:0]   link_ready,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  output logic [31:0]  beat_count
);

  logic [7:0]       head_valid;
  logic [7:0][63:0] head_data;
  logic [7:0]       grant;
  logic             pack_ready;

  // input skid, two entries per link
  for (genvar l = 0; l < 8; l++) begin : g_skid
    logic        push;
    logic        pop;
    logic        first_valid;
    logic        second_valid;
    logic        ready;
    logic [63:0] first_data;
    logic [63:0] second_data;
    logic [63:0] incoming;
    logic        load_first;
    logic        load_second;

    assign incoming = link_data[64*l +: 64];
    assign push = link_valid[l] & ready;
    assign pop = grant[l];
    assign load_first = (pop | ~first_valid) & (second_valid | push);
    assign load_second = push & first_valid & ~(pop & ~second_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
        ready <= 1'b0;
      end else if (pop) begin
        first_valid <= second_valid | push;
        second_valid <= second_valid & push;
        ready <= ~(second_valid & push);
      end else begin
        first_valid <= first_valid | push;
        second_valid <= second_valid | (first_valid & push);
        ready <= ~(second_valid | (first_valid & push));
      end
    end

    always_ff @(posedge clk) begin
      if (load_first) begin
        first_data <= second_valid ? second_data : incoming;
      end
      if (load_second) begin
        second_data <= incoming;
      end
    end

    assign head_valid[l] = first_valid;
    assign head_data[l] = first_data;
    assign link_ready[l] = ready;
  end

  // round robin, two links per beat, starting after the last link served
  logic [7:0]  after_last;
  logic [7:0]  request;
  logic [15:0] order;
  logic [15:0] first;
  logic [15:0] rest;
  logic [15:0] second;
  logic [7:0]  first_link;
  logic [7:0]  second_link;
  logic [7:0]  last_link;
  logic        wrapped;

  assign request = head_valid & {8{pack_ready}};
  assign order = {request & ~after_last, request & after_last};
  assign first = order & (~order + 16'd1);
  assign rest = order & ~first;
  assign second = rest & (~rest + 16'd1);
  assign first_link = first[7:0] | first[15:8];
  assign second_link = second[7:0] | second[15:8];
  assign grant = first_link | second_link;
  assign last_link = (second_link != 8'd0) ? second_link : first_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant != 8'd0) begin
      after_last <= ~(last_link | (last_link - 8'd1));
    end
  end

  // packing, lower link number in the low half
  // the second pick has the lower link number only when it wrapped past link 7
  logic [63:0]  first_record;
  logic [63:0]  second_record;
  logic [127:0] beat;

  assign wrapped = first[7:0] != 8'd0 && second[15:8] != 8'd0;

  always_comb begin
    first_record = '0;
    second_record = '0;
    for (int l = 0; l < 8; l++) begin
      first_record = first_record | ({64{first_link[l]}} & head_data[l]);
      second_record = second_record | ({64{second_link[l]}} & head_data[l]);
    end
  end

  assign beat = wrapped ? {first_record, second_record} : {second_record, first_record};

  // output skid, rec_ready drives register enables only
  logic         out_push;
  logic         out_pop;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         load_out;
  logic         load_spare;

  assign out_push = grant != 8'd0;
  assign out_pop = rec_valid & rec_ready;
  assign load_out = (out_pop | ~rec_valid) & (spare_valid | out_push);
  assign load_spare = out_push & rec_valid & ~(out_pop & ~spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      spare_valid <= 1'b0;
      pack_ready <= 1'b0;
    end else if (out_pop) begin
      rec_valid <= spare_valid | out_push;
      spare_valid <= spare_valid & out_push;
      pack_ready <= ~(spare_valid & out_push);
    end else begin
      rec_valid <= rec_valid | out_push;
      spare_valid <= spare_valid | (rec_valid & out_push);
      pack_ready <= ~(spare_valid | (rec_valid & out_push));
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      rec_data <= spare_valid ? spare_data : beat;
    end
    if (load_spare) begin
      spare_data <= beat;
    end
  end

  // beats accepted at the port
  logic sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      beat_count <= '0;
    end else begin
      sent <= out_pop;
      beat_count <= beat_count + {31'd0, sent};
    end
  end

endmodule
