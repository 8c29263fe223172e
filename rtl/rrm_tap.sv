module rrm_tap
  import rrm_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              test_mode_tck,
  output logic              serial_tck,
  output logic              bist_run_tck,
  output logic              tck_phase,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_CFG = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1A5A1001;

  localparam int STATUS_BITS = MACROS + 1;
  localparam int DR_BITS = STATUS_BITS > 32 ? STATUS_BITS : 32;
  localparam int DR_INDEX_BITS = $clog2(DR_BITS);

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_shifted;
  logic [DR_BITS-1:0] dr_capture;
  logic [DR_INDEX_BITS-1:0] dr_last;
  logic [1:0] scan_cfg;
  logic bist_ctrl;
  logic done_sync;

  // state transitions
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
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // the instruction and the writable registers load on the falling edge, as the standard places update
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // done crosses from the core clock, and the fail bits are sampled only while it is 1
  rrm_sync u_sync_done (
    .clk(tck),
    .d(bist_done),
    .q(done_sync)
  );

  // toggles on every tck edge outside Test-Logic-Reset, so the core can count tck edges
  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      tck_phase <= 1'b0;
    end else begin
      tck_phase <= !tck_phase;
    end
  end

  // data register length and capture value
  always_comb begin
    dr_capture = '0;
    case (ir)
      IR_IDCODE: begin
        dr_last = DR_INDEX_BITS'(31);
        dr_capture[31:0] = IDCODE;
      end
      IR_SCAN_CFG: begin
        dr_last = DR_INDEX_BITS'(1);
        dr_capture[1:0] = scan_cfg;
      end
      IR_BIST_CTRL: begin
        dr_last = DR_INDEX_BITS'(0);
        dr_capture[0] = bist_ctrl;
      end
      IR_BIST_STATUS: begin
        dr_last = DR_INDEX_BITS'(STATUS_BITS - 1);
        dr_capture[STATUS_BITS-1:0] = {bist_fail & {MACROS{done_sync}}, done_sync};
      end
      default: begin
        dr_last = DR_INDEX_BITS'(0);
      end
    endcase
  end

  always_comb begin
    dr_shifted = dr_shift >> 1;
    dr_shifted[dr_last] = tdi;
  end

  // shared data shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // writable registers
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_cfg <= '0;
      bist_ctrl <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_cfg <= '0;
      bist_ctrl <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_SCAN_CFG) begin
        scan_cfg <= dr_shift[1:0];
      end
      if (ir == IR_BIST_CTRL) begin
        bist_ctrl <= dr_shift[0];
      end
    end
  end

  assign test_mode_tck = scan_cfg[0];
  assign serial_tck = scan_cfg[1];
  assign bist_run_tck = bist_ctrl;

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
