// IEEE 1149.1 test access port

module jtag_tap (
  input  logic       tck,
  input  logic       rst_tck_n,
  input  logic       scan_en,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_enable,
  output logic       mbist_start,
  output logic [6:0] mbist_select,
  input  logic       mbist_done,
  input  logic       mbist_busy,
  input  logic [9:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1C7C0001;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  // follow TMS through the state diagram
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
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // The instruction and the BIST control register change on the falling edge
  // of TCK, as IEEE 1149.1 updates them, and clear in Test-Logic-Reset. They
  // decode only the registered state, so tms, which arrives 45 ns after the
  // falling edge, reaches the state register alone.
  logic tap_reset;

  assign tap_reset = (state == TEST_LOGIC_RESET);

  // Capture and shift the instruction. The shift registers are clocked only in
  // their capture and shift states, but keep their hold branch, because scan_en
  // opens the gates in every state.
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic       ir_enable;
  logic       ir_clock;

  assign ir_enable = (state == CAPTURE_IR) || (state == SHIFT_IR);

  ctc_clock_gate u_ir_gate (
    .clk         (tck),
    .enable      (ir_enable),
    .test_enable (scan_en),
    .gclk        (ir_clock)
  );

  always_ff @(posedge ir_clock or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update the instruction
  always_ff @(negedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      instruction <= IR_IDCODE;
    end else if (tap_reset) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // bring the BIST status into the TCK domain
  logic [1:0] status_sync;
  logic       done_tck;
  logic       busy_tck;

  ctc_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_tck_n),
    .d     ({mbist_busy, mbist_done}),
    .q     (status_sync)
  );

  assign done_tck = status_sync[0];
  assign busy_tck = status_sync[1];

  // The fail flags are stable while done is 1, so they are sampled only then.
  logic [11:0] status_word;

  assign status_word = {mbist_fail & {10{done_tck}}, busy_tck, done_tck};

  // shift every data register through one register
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [7:0]  mbist_ctrl;
  logic        dr_enable;
  logic        dr_clock;

  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    case (instruction)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_CTRL:   dr_shifted[7] = tdi;
      IR_MBIST_STATUS: dr_shifted[11] = tdi;
      default:         dr_shifted[0] = tdi;
    endcase
  end

  assign dr_enable = (state == CAPTURE_DR) || (state == SHIFT_DR);

  ctc_clock_gate u_dr_gate (
    .clk         (tck),
    .enable      (dr_enable),
    .test_enable (scan_en),
    .gclk        (dr_clock)
  );

  always_ff @(posedge dr_clock or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= {24'd0, mbist_ctrl};
        IR_MBIST_STATUS: dr_shift <= {20'd0, status_word};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // update the BIST control register
  always_ff @(negedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      mbist_ctrl <= '0;
    end else if (tap_reset) begin
      mbist_ctrl <= '0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL)) begin
      mbist_ctrl <= dr_shift[7:0];
    end
  end

  assign mbist_start = mbist_ctrl[0];
  assign mbist_select = mbist_ctrl[7:1];

  // change TDO on the falling edge, driven only while shifting
  always_ff @(negedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
