// IEEE 1149.1 test access port with the MBIST and test-mode registers.
module epr_tap #(
  parameter logic [31:0] IDCODE = 32'h1E5A0C01
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        mbist_start_toggle,
  output logic [2:0]  mbist_groups,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [16:0] mbist_fail
);

  // INSTRUCTIONS
  localparam logic [3:0] INSTR_IDCODE       = 4'h1;
  localparam logic [3:0] INSTR_MBIST_CTRL   = 4'h4;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h5;
  localparam logic [3:0] INSTR_TEST_MODE    = 4'h6;

  // RESET
  // trst_n clears the TAP at once and is released on tck through a
  // synchronizer, so no TAP flop leaves reset close to a tck edge.
  logic tap_rst_n;

  epr_sync u_trst_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (1'b1),
    .q     (tap_rst_n)
  );

  // CONTROLLER
  logic test_logic_reset;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;

  epr_tap_controller u_controller (
    .tck              (tck),
    .trst_n           (tap_rst_n),
    .tms              (tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge tap_rst_n)
    if (!tap_rst_n)
      ir_shift <= 4'd0;
    else if (capture_ir)
      ir_shift <= 4'b0001;
    else if (shift_ir)
      ir_shift <= {tdi, ir_shift[3:1]};

  always_ff @(posedge tck or negedge tap_rst_n)
    if (!tap_rst_n)
      instruction <= INSTR_IDCODE;
    else if (test_logic_reset)
      instruction <= INSTR_IDCODE;
    else if (update_ir)
      instruction <= ir_shift;

  // MBIST STATUS CROSSING
  // busy, done and the fail flags are core-domain flops, static while read.
  logic [18:0] status;

  epr_sync #(
    .WIDTH (19)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     ({mbist_fail, mbist_done, mbist_busy}),
    .q     (status)
  );

  // DATA REGISTERS
  // One shift register serves every data register, with tdi entering at the
  // selected register's top bit. Unknown codes select BYPASS.
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic [4:0]  dr_top;

  always_comb
    case (instruction)
      INSTR_IDCODE: begin
        dr_top = 5'd31;
        dr_capture = IDCODE;
      end
      INSTR_MBIST_CTRL: begin
        dr_top = 5'd3;
        dr_capture = {28'd0, mbist_groups, 1'b0};
      end
      INSTR_MBIST_STATUS: begin
        dr_top = 5'd18;
        dr_capture = {13'd0, status};
      end
      INSTR_TEST_MODE: begin
        dr_top = 5'd0;
        dr_capture = {31'd0, test_mode};
      end
      default: begin
        dr_top = 5'd0;
        dr_capture = 32'd0;
      end
    endcase

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    dr_shifted[dr_top] = tdi;
  end

  always_ff @(posedge tck or negedge tap_rst_n)
    if (!tap_rst_n)
      dr_shift <= 32'd0;
    else if (capture_dr)
      dr_shift <= dr_capture;
    else if (shift_dr)
      dr_shift <= dr_shifted;

  // MBIST CONTROL
  // The start toggle is cleared only by the TAP reset. The MBIST controller
  // ignores the toggle while trst_n holds it, and Test-Logic-Reset leaves it
  // alone.
  always_ff @(posedge tck or negedge tap_rst_n)
    if (!tap_rst_n)
      mbist_start_toggle <= 1'b0;
    else if (update_dr && instruction == INSTR_MBIST_CTRL && dr_shift[0])
      mbist_start_toggle <= !mbist_start_toggle;

  always_ff @(posedge tck or negedge tap_rst_n)
    if (!tap_rst_n)
      mbist_groups <= 3'b111;
    else if (test_logic_reset)
      mbist_groups <= 3'b111;
    else if (update_dr && instruction == INSTR_MBIST_CTRL)
      mbist_groups <= dr_shift[3:1];

  // TEST MODE
  always_ff @(posedge tck or negedge tap_rst_n)
    if (!tap_rst_n)
      test_mode <= 1'b0;
    else if (test_logic_reset)
      test_mode <= 1'b0;
    else if (update_dr && instruction == INSTR_TEST_MODE)
      test_mode <= dr_shift[0];

  // TDO
  always_ff @(negedge tck or negedge tap_rst_n)
    if (!tap_rst_n)
      tdo <= 1'b0;
    else if (shift_ir)
      tdo <= ir_shift[0];
    else if (shift_dr)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;

endmodule
