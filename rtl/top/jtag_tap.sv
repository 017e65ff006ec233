module jtag_tap #(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  output logic         bsr_capture,
  output logic         bsr_shift,
  output logic         bsr_update,
  output logic         bsr_extest,
  input  logic         bsr_tdo,
  output logic         mbist_run,
  output logic         hold_links,
  input  logic         mbist_done,
  input  logic         mbist_pass,
  input  logic [703:0] mbist_result
);

  typedef enum logic [3:0] {
    EXIT2_DR   = 4'h0,
    EXIT1_DR   = 4'h1,
    SHIFT_DR   = 4'h2,
    PAUSE_DR   = 4'h3,
    SELECT_IR  = 4'h4,
    UPDATE_DR  = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR  = 4'h7,
    EXIT2_IR   = 4'h8,
    EXIT1_IR   = 4'h9,
    SHIFT_IR   = 4'hA,
    PAUSE_IR   = 4'hB,
    RUN_IDLE   = 4'hC,
    UPDATE_IR  = 4'hD,
    CAPTURE_IR = 4'hE,
    RESET      = 4'hF
  } tap_state_t;

  localparam logic [3:0] EXTEST = 4'h0;
  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'h2;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_RESULT = 4'h9;
  localparam logic [3:0] SCAN_CTRL = 4'hA;
  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'h4D54, MANUFACTURER, 1'b1};

  // controller
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      RESET:      next_state = tms ? RESET : RUN_IDLE;
      RUN_IDLE:   next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  next_state = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  next_state = tms ? SELECT_DR : RUN_IDLE;
      default:    next_state = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The current instruction and the update stages below change on the falling edge, so
  // five tms-high clocks and the falling edge after them clear every one even if tck then
  // stops. bsr_extest has a stage of its own, so that it never glitches on an IR update.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      bsr_extest <= 1'b0;
    end else if (state == RESET) begin
      instruction <= IDCODE;
      bsr_extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      bsr_extest <= ir_shift == EXTEST;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_result;
  logic select_scan;
  logic select_boundary;
  logic capture_dr;
  logic shift_dr;

  assign select_idcode = instruction == IDCODE;
  assign select_ctrl = instruction == MBIST_CTRL;
  assign select_result = instruction == MBIST_RESULT;
  assign select_scan = instruction == SCAN_CTRL;
  assign select_boundary = instruction == EXTEST || instruction == SAMPLE_PRELOAD;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr = state == SHIFT_DR;

  // mbist done from the core domain
  logic done_sync;

  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // pad ring boundary register controls
  // The pad ring acts on its own tck copy, on the rising edge for capture and shift and on
  // the falling edge for update. Each control is steady half a period on either side of the
  // edge that uses it, so the two tck copies may differ by several nanoseconds.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bsr_capture <= 1'b0;
      bsr_shift <= 1'b0;
    end else begin
      bsr_capture <= capture_dr && select_boundary;
      bsr_shift <= shift_dr && select_boundary;
    end
  end

  // registered beside the state, so that it never glitches while the state bits change
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bsr_update <= 1'b0;
    end else begin
      bsr_update <= next_state == UPDATE_DR && select_boundary;
    end
  end

  // short data registers; every code without a register of its own selects bypass
  logic        bypass_bit;
  logic [31:0] idcode_reg;
  logic [1:0]  ctrl_reg;
  logic        scan_bit;

  always_ff @(posedge tck) begin
    if (capture_dr) begin
      bypass_bit <= 1'b0;
    end else if (shift_dr) begin
      bypass_bit <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (capture_dr && select_idcode) begin
      idcode_reg <= IDCODE_VALUE;
    end else if (shift_dr && select_idcode) begin
      idcode_reg <= {tdi, idcode_reg[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (capture_dr && select_ctrl) begin
      ctrl_reg <= {done_sync, mbist_run};
    end else if (shift_dr && select_ctrl) begin
      ctrl_reg <= {tdi, ctrl_reg[1]};
    end
  end

  always_ff @(posedge tck) begin
    if (capture_dr && select_scan) begin
      scan_bit <= hold_links;
    end else if (shift_dr && select_scan) begin
      scan_bit <= tdi;
    end
  end

  // mbist result register
  // take the core result only once done is seen here; the core leaves it
  // alone until the collection of the next run
  logic         result_clk;
  logic [705:0] result_reg;

  clock_gate u_result_gate (
    .clk         (tck),
    .enable      (select_result && (capture_dr || shift_dr)),
    .test_enable (1'b0),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (capture_dr) begin
      result_reg <= done_sync ? {1'b1, mbist_pass, mbist_result} : '0;
    end else begin
      result_reg <= {tdi, result_reg[705:1]};
    end
  end

  // update
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
      hold_links <= 1'b0;
    end else if (state == RESET) begin
      mbist_run <= 1'b0;
      hold_links <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_ctrl) begin
        mbist_run <= ctrl_reg[0];
      end
      if (select_scan) begin
        hold_links <= scan_bit;
      end
    end
  end

  // tdo and its pad enable on the falling edge, low outside the shift states
  logic dr_out;

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_reg[0];
    end else if (select_ctrl) begin
      dr_out = ctrl_reg[0];
    end else if (select_result) begin
      dr_out = result_reg[0];
    end else if (select_scan) begin
      dr_out = scan_bit;
    end else if (select_boundary) begin
      dr_out = bsr_tdo;
    end else begin
      dr_out = bypass_bit;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
      tdo_en <= 1'b1;
    end else if (shift_dr) begin
      tdo <= dr_out;
      tdo_en <= 1'b1;
    end else begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end
  end

endmodule
