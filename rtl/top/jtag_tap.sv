// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST instructions.
// The state machine, the 4-bit instruction register and one 48-bit data shift
// register run on tck and reset asynchronously with trst_n. The length of the
// shift path follows the instruction, and tdo changes on the falling edge.
module jtag_tap
  import scatter_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_run,
  input  logic [47:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [IR_W-1:0] IR_CAPTURE = 4'b0001;

  tap_state_t      state_q;
  tap_state_t      state_next;
  logic [IR_W-1:0] ir_shift_q;
  logic [IR_W-1:0] ir_q;
  logic            run_q;
  logic [47:0]     dr_shift_q;
  logic [47:0]     dr_capture;
  logic [47:0]     dr_shifted;
  logic            tdo_q;
  logic            select_idcode;
  logic            select_status;

  // State transitions
  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  // The new instruction takes effect on the rising edge that leaves
  // Update-IR, half a cycle after the standard's falling edge. Nothing on
  // this chip depends on that half cycle.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
      ir_q <= IR_IDCODE;
      run_q <= 1'b0;
    end else begin
      unique case (state_q)
        TEST_LOGIC_RESET: begin
          ir_q <= IR_IDCODE;
          run_q <= 1'b0;
        end
        CAPTURE_IR: begin
          ir_shift_q <= IR_CAPTURE;
        end
        SHIFT_IR: begin
          ir_shift_q <= {tdi, ir_shift_q[IR_W-1:1]};
        end
        UPDATE_IR: begin
          ir_q <= ir_shift_q;
          run_q <= ir_shift_q == IR_MBIST_RUN;
        end
        default: begin
        end
      endcase
    end
  end

  // Data registers
  // IDCODE takes the low 32 bits of the shift register, MBIST_STATUS all 48,
  // and every other code a single bypass bit that captures 0.
  assign select_idcode = ir_q == IR_IDCODE;
  assign select_status = ir_q == IR_MBIST_STATUS;

  always_comb begin
    if (select_status) begin
      dr_capture = mbist_status;
      dr_shifted = {tdi, dr_shift_q[47:1]};
    end else if (select_idcode) begin
      dr_capture = {16'd0, IDCODE_VALUE};
      dr_shifted = {16'd0, tdi, dr_shift_q[31:1]};
    end else begin
      dr_capture = 48'd0;
      dr_shifted = {47'd0, tdi};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= 48'd0;
    end else if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // Test data output
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;
  assign mbist_run = run_q;

endmodule
