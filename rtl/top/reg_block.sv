module reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bridge_start,
  output logic        bridge_abort,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        bridge_busy,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        core_ready,
  input  logic        mbist_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4D545201;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t      state;
  logic [31:0] scratch;
  logic        core_space;
  logic [31:0] local_rdata;

  assign core_space = access_addr[15:8] != 8'h00;

  always_comb begin
    case (access_addr[7:0])
      8'h00:   local_rdata = ID_VALUE;
      8'h01:   local_rdata = scratch;
      8'h02:   local_rdata = {30'd0, mbist_busy, core_ready};
      default: local_rdata = '0;
    endcase
  end

  // request register
  // address and data stay put until the next reg_req, which cannot come
  // before reg_ack, and the core side samples them across the bridge
  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && reg_req) begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      scratch <= '0;
      bridge_start <= 1'b0;
      bridge_abort <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      bridge_start <= 1'b0;
      bridge_abort <= 1'b0;

      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!core_space) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= local_rdata;
            if (access_we && access_addr[7:0] == 8'h01) begin
              scratch <= access_wdata;
            end
          end else if (!core_ready) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= '0;
          end else if (!bridge_busy) begin
            state <= WAIT;
            bridge_start <= 1'b1;
          end
        end

        WAIT: begin
          if (bridge_done) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= bridge_rdata;
          end else if (!core_ready) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            bridge_abort <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
