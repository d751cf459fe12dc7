// IEEE 1149.1 TAP controller state machine.
module epr_tap_controller (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  output logic test_logic_reset,
  output logic capture_dr,
  output logic shift_dr,
  output logic update_dr,
  output logic capture_ir,
  output logic shift_ir,
  output logic update_ir
);

  // the standard's state codes
  typedef enum logic [3:0] {
    EXIT2_DR      = 4'h0,
    EXIT1_DR      = 4'h1,
    SHIFT_DR      = 4'h2,
    PAUSE_DR      = 4'h3,
    SELECT_IR     = 4'h4,
    UPDATE_DR     = 4'h5,
    CAPTURE_DR    = 4'h6,
    SELECT_DR     = 4'h7,
    EXIT2_IR      = 4'h8,
    EXIT1_IR      = 4'h9,
    SHIFT_IR      = 4'hA,
    PAUSE_IR      = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR     = 4'hD,
    CAPTURE_IR    = 4'hE,
    TEST_RESET    = 4'hF
  } state_t;

  state_t state;
  state_t next_state;

  always_comb
    case (state)
      TEST_RESET:    next_state = tms ? TEST_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:     next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:    next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:      next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:      next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:      next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:      next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:     next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:     next_state = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR:    next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:      next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:      next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:      next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:      next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:     next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase

  always_ff @(posedge tck or negedge trst_n)
    if (!trst_n)
      state <= TEST_RESET;
    else
      state <= next_state;

  assign test_logic_reset = (state == TEST_RESET);
  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr = (state == SHIFT_DR);
  assign update_dr = (state == UPDATE_DR);
  assign capture_ir = (state == CAPTURE_IR);
  assign shift_ir = (state == SHIFT_IR);
  assign update_ir = (state == UPDATE_IR);

endmodule
