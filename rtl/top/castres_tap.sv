// ---------------------------------------------------------------------------
// castres_tap.sv : IEEE 1149.1 test access port
// ---------------------------------------------------------------------------

module castres_tap
  import castres_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic [2:0]  mbist_control,
  input  logic [15:0] mbist_status
);

  // ---------------------------------------------------------------------
  // Controller states
  // ---------------------------------------------------------------------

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

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
    end else begin
      case (state_q)
        CAPTURE_IR: ir_shift_q <= 4'b0001;
        SHIFT_IR:   ir_shift_q <= {tdi, ir_shift_q[3:1]};
        default:    ;
      endcase
    end
  end

  // Update-IR and Test-Logic-Reset act on the falling edge of tck, as IEEE
  // 1149.1 requires, so that a tck stopped low after that edge has applied
  // them.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // ---------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------

  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic [31:0] dr_shift_q;

  assign select_idcode  = (ir_q == IR_IDCODE);
  assign select_control = (ir_q == IR_MBIST_CTRL);
  assign select_status  = (ir_q == IR_MBIST_STATUS);

  // One shift register serves every data register, and tdi enters at the
  // top bit of the selected length.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else begin
      case (state_q)
        CAPTURE_DR: begin
          if (select_idcode) begin
            dr_shift_q <= IDCODE_VALUE;
          end else if (select_control) begin
            dr_shift_q <= {29'd0, mbist_control};
          end else if (select_status) begin
            dr_shift_q <= {16'd0, mbist_status};
          end else begin
            dr_shift_q <= '0;
          end
        end
        SHIFT_DR: begin
          if (select_idcode) begin
            dr_shift_q <= {tdi, dr_shift_q[31:1]};
          end else if (select_control) begin
            dr_shift_q[2:0] <= {tdi, dr_shift_q[2:1]};
          end else if (select_status) begin
            dr_shift_q[15:0] <= {tdi, dr_shift_q[15:1]};
          end else begin
            dr_shift_q[0] <= tdi;
          end
        end
        default: ;
      endcase
    end
  end

  // MBIST_CTRL's parallel register, on the falling edge as the instruction
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_control <= '0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      mbist_control <= '0;
    end else if (state_q == UPDATE_DR && select_control) begin
      mbist_control <= dr_shift_q[2:0];
    end
  end

  // ---------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo <= dr_shift_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
