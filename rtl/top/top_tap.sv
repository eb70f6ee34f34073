// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the MBIST data register.
module top_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [9:0]  mbist_fail,     // synchronized to tck
  input  logic [2:0]  mbist_state,    // {done, running, refused}, synchronized to tck
  output logic        mbist_request,  // four-phase request level
  input  logic        mbist_ack,      // synchronized to tck
  output logic        mbist_abort     // high while the TAP is in Test-Logic-Reset
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST  = 4'b1000;
  localparam logic [31:0] IDCODE   = 32'h11A7_0001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr;
  logic        select_mbist;
  logic        select_idcode;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The TAP is reset asynchronously by trst_n, as IEEE 1149.1 requires.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state       <= TEST_LOGIC_RESET;
      mbist_abort <= 1'b1;
    end else begin
      state       <= state_next;
      mbist_abort <= state_next == TEST_LOGIC_RESET;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  assign select_idcode = ir == IR_IDCODE;
  assign select_mbist  = ir == IR_MBIST;

  // DATA REGISTERS
  // One shift register serves all three data registers. tdi enters at bit 31
  // for IDCODE, bit 12 for MBIST and bit 0 for BYPASS.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr <= IDCODE;
      else if (select_mbist)
        dr <= {19'd0, mbist_fail, mbist_state};
      else
        dr <= 32'd0;
    end else if (state == SHIFT_DR) begin
      dr[31]    <= tdi;
      dr[30:13] <= dr[31:14];
      dr[12]    <= select_mbist ? tdi : dr[13];
      dr[11:1]  <= dr[12:2];
      dr[0]     <= (select_idcode || select_mbist) ? dr[1] : tdi;
    end
  end

  // MBIST REQUEST
  // A new request is raised only after the previous handshake has returned to idle.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_request <= 1'b0;
    else if (mbist_ack)
      mbist_request <= 1'b0;
    else if (state == UPDATE_DR && select_mbist && dr[0])
      mbist_request <= 1'b1;
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr[0];
    else
      tdo <= 1'b0;
  end

endmodule
