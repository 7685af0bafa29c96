// IEEE 1149.1 test access port with the scan-mode, BIST and status registers.
module tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  output logic         scan_mode,
  output logic         bist_run,
  input  logic         bist_done,     // clk domain
  input  logic [172:0] bist_status    // clk domain, stable while bist_done is high
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE   = 4'b0010;
  localparam logic [3:0]  IR_BIST_RUN    = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1C0E_5001;

  tap_state_t   state_q;
  tap_state_t   state_d;
  logic [3:0]   instruction_q;
  logic [3:0]   ir_shift_q;
  logic         bypass_q;
  logic [31:0]  idcode_shift_q;
  logic         flag_shift_q;
  logic [172:0] status_shift_q;
  logic         scan_mode_q;
  logic         bist_run_q;
  logic         tdo_q;
  logic         dr_out;
  logic         done_tck;

  // CONTROLLER
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_d = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_d = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_d = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_d = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_d = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_d = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_d = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_d = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_d = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_d = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_d = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_d = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_d = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_d = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else begin
      case (state_q)
        CAPTURE_IR: ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:   ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
        default:    ;
      endcase
    end
  end

  // The instruction and the mode registers update at the falling edge in Update-IR, Update-DR and
  // Test-Logic-Reset, as IEEE 1149.1 has it. The state and both shift stages hold still while
  // tck is low, so their enables are those of the rising edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: instruction_q <= IR_IDCODE;
        UPDATE_IR:        instruction_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // DONE SYNCHRONIZER
  // The status bits come from clk flops that hold still while bist_done is high, so only
  // the done level is synchronized and the bits are captured under it.
  sync_2ff #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (bist_done),
    .q   (done_tck)
  );

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_q       <= 1'b0;
      idcode_shift_q <= 32'd0;
      flag_shift_q   <= 1'b0;
      status_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IR_IDCODE:      idcode_shift_q <= IDCODE_VALUE;
        IR_SCAN_MODE:   flag_shift_q   <= scan_mode_q;
        IR_BIST_RUN:    flag_shift_q   <= bist_run_q;
        IR_BIST_STATUS: status_shift_q <= done_tck ? bist_status : '0;
        default:        bypass_q       <= 1'b0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        IR_IDCODE:      idcode_shift_q <= {tap_tdi, idcode_shift_q[31:1]};
        IR_SCAN_MODE:   flag_shift_q   <= tap_tdi;
        IR_BIST_RUN:    flag_shift_q   <= tap_tdi;
        IR_BIST_STATUS: status_shift_q <= {tap_tdi, status_shift_q[172:1]};
        default:        bypass_q       <= tap_tdi;
      endcase
    end
  end

  // MODE REGISTERS
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode_q <= 1'b0;
      bist_run_q  <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      scan_mode_q <= 1'b0;
      bist_run_q  <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (instruction_q == IR_SCAN_MODE) begin
        scan_mode_q <= flag_shift_q;
      end
      if (instruction_q == IR_BIST_RUN) begin
        bist_run_q <= flag_shift_q;
      end
    end
  end

  // The constraints hold scan mode by case analysis on this buffer's output pin.
  mode_buffer u_scan_mode_buffer (
    .mode_in  (scan_mode_q),
    .mode_out (scan_mode)
  );

  assign bist_run = bist_run_q;

  // TDO
  always_comb begin
    case (instruction_q)
      IR_IDCODE:      dr_out = idcode_shift_q[0];
      IR_SCAN_MODE:   dr_out = flag_shift_q;
      IR_BIST_RUN:    dr_out = flag_shift_q;
      IR_BIST_STATUS: dr_out = status_shift_q[0];
      default:        dr_out = bypass_q;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tap_tdo = tdo_q;

endmodule
