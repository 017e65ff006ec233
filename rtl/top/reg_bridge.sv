module reg_bridge (
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          start,
  input  logic          abort,
  input  logic          access_we,
  input  logic [15:0]   access_addr,
  input  logic [31:0]   access_wdata,
  output logic          busy,
  output logic          done,
  output logic [31:0]   rdata,
  output logic          core_ready_sync,
  output logic          mbist_busy_sync,

  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          mbist_busy,
  output logic [7:0]    rb_req,
  output logic          rb_we,
  output logic [8:0]    rb_addr,
  output logic [31:0]   rb_wdata,
  input  logic [7:0]    rb_ack,
  input  logic [255:0]  rb_rdata,
  output logic          vc_read,
  output logic          vc_clear,
  output logic [2:0]    vc_link,
  output logic [2:0]    vc_violation,
  input  logic [31:0]   vc_rdata,
  input  logic [31:0]   time_low,
  input  logic [31:0]   merge_beats
);

  logic        req_level;
  logic        ack_level;
  logic        ack_sync;
  logic        req_sync;
  logic        core_ready;
  logic [31:0] core_rdata;

  // cfg side
  // no reset on the synchronizers into cfg, so that the first access after a
  // cfg reset already sees the true core state
  sync_2ff #(
    .WIDTH (3)
  ) u_cfg_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     ({mbist_busy, core_ready, ack_level}),
    .q     ({mbist_busy_sync, core_ready_sync, ack_sync})
  );

  assign busy = req_level | ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        req_level <= 1'b0;
      end else if (start) begin
        req_level <= 1'b1;
      end else if (req_level && ack_sync) begin
        req_level <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (req_level && ack_sync) begin
      rdata <= core_rdata;
    end
  end

  // core side
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LINK,
    COUNT_READ,
    COUNT_TAKE,
    RESPOND
  } state_t;

  state_t      state;
  logic        take;
  logic        we;
  logic [15:0] addr;
  logic [31:0] wdata;
  logic [31:0] link_rdata;

  sync_2ff u_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (req_sync)
  );

  // a request left high through a core reset would be taken again; the minimum
  // core reset outlasts the abort on the cfg side, which drops the level first
  assign take = state == IDLE && req_sync;

  always_ff @(posedge core_clk) begin
    if (take) begin
      we <= access_we;
      addr <= access_addr;
      wdata <= access_wdata;
    end
  end

  always_comb begin
    link_rdata = '0;
    for (int l = 0; l < 8; l++) begin
      link_rdata = link_rdata | ({32{rb_ack[l]}} & rb_rdata[32*l +: 32]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      core_ready <= 1'b0;
      ack_level <= 1'b0;
      rb_req <= '0;
      vc_read <= 1'b0;
      vc_clear <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      rb_req <= '0;
      vc_read <= 1'b0;
      vc_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (addr[15:12] == 4'h1) begin
            state <= LINK;
            rb_req[addr[11:9]] <= 1'b1;
          end else if (addr[15:6] == 10'h004) begin
            state <= COUNT_READ;
            vc_read <= ~we;
            vc_clear <= we;
          end else begin
            state <= RESPOND;
            ack_level <= 1'b1;
          end
        end

        LINK: begin
          if (rb_ack != 8'd0) begin
            state <= RESPOND;
            ack_level <= 1'b1;
          end
        end

        COUNT_READ: begin
          state <= COUNT_TAKE;
        end

        COUNT_TAKE: begin
          state <= RESPOND;
          ack_level <= 1'b1;
        end

        RESPOND: begin
          if (!req_sync) begin
            state <= IDLE;
            ack_level <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data, held while ack_level is high
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      if (addr == 16'h0200) begin
        core_rdata <= time_low;
      end else if (addr == 16'h0201) begin
        core_rdata <= merge_beats;
      end else begin
        core_rdata <= '0;
      end
    end else if (state == LINK) begin
      core_rdata <= link_rdata;
    end else if (state == COUNT_TAKE) begin
      core_rdata <= we ? 32'd0 : vc_rdata;
    end
  end

  // register bus and counter address, shared by every partition
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      rb_we <= we;
      rb_addr <= addr[8:0];
      rb_wdata <= wdata;
      vc_link <= addr[5:3];
      vc_violation <= addr[2:0];
    end
  end

endmodule
