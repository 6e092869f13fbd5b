// ============================================================================
// wcb_tap.sv    IEEE 1149.1 TAP with BIST control and status
// ============================================================================

module wcb_tap #(
  parameter logic [31:0] IDCODE = 32'h15CB0001
) (
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  input  logic       jtag_trst_n,
  input  logic       status_done,
  input  logic       status_fail,
  input  logic       status_running,
  input  logic [2:0] status_macro,
  input  logic [5:0] status_row,
  input  logic [5:0] status_bit,
  output logic       jtag_tdo,
  output logic       jtag_tdo_en,
  output logic       bist_run
);

  // ==========================================================================
  // Controller states and instructions
  // ==========================================================================

  localparam logic [3:0] EXIT2_DR          = 4'h0;
  localparam logic [3:0] EXIT1_DR          = 4'h1;
  localparam logic [3:0] SHIFT_DR          = 4'h2;
  localparam logic [3:0] PAUSE_DR          = 4'h3;
  localparam logic [3:0] SELECT_IR         = 4'h4;
  localparam logic [3:0] UPDATE_DR         = 4'h5;
  localparam logic [3:0] CAPTURE_DR        = 4'h6;
  localparam logic [3:0] SELECT_DR         = 4'h7;
  localparam logic [3:0] EXIT2_IR          = 4'h8;
  localparam logic [3:0] EXIT1_IR          = 4'h9;
  localparam logic [3:0] SHIFT_IR          = 4'hA;
  localparam logic [3:0] PAUSE_IR          = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE     = 4'hC;
  localparam logic [3:0] UPDATE_IR         = 4'hD;
  localparam logic [3:0] CAPTURE_IR        = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET  = 4'hF;

  localparam logic [3:0] INSTR_IDCODE      = 4'h1;
  localparam logic [3:0] INSTR_BIST_CTRL   = 4'h8;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'h9;

  // The two low bits of the captured instruction are fixed at 01.
  localparam logic [3:0] IR_CAPTURE        = 4'b0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        done_sync;
  logic        running_sync;
  logic [2:0]  done_history;
  logic        result_valid;
  logic [15:0] result_hold;
  logic [17:0] bist_status;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  // update stages change on the falling edge of tck
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ==========================================================================
  // BIST status capture
  // ==========================================================================

  // Only done and running are synchronized. The result fields are loaded
  // into result_hold at the rise of the synchronized done, and shown only
  // after the core's done has been sampled high at the next edge too, so a
  // load that met the clear of rst_n or of a new run is never shown.
  wcb_tap_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .tck      (jtag_tck),
    .trst_n   (jtag_trst_n),
    .async_in (status_done),
    .sync_out (done_sync)
  );

  wcb_tap_sync #(
    .WIDTH (1)
  ) u_running_sync (
    .tck      (jtag_tck),
    .trst_n   (jtag_trst_n),
    .async_in (status_running),
    .sync_out (running_sync)
  );

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      done_history <= 3'b000;
      result_hold  <= 16'h0000;
    end else begin
      done_history <= {done_history[1:0], done_sync};
      if (!done_sync)
        result_hold <= 16'h0000;
      else if (!done_history[0])
        result_hold <= {status_bit, status_row, status_macro, status_fail};
    end
  end

  assign result_valid = done_sync & (&done_history);

  always_comb begin
    bist_status = 18'h0_0000;
    bist_status[0] = result_valid;
    bist_status[2] = running_sync;
    if (result_valid) begin
      bist_status[1]     = result_hold[0];
      bist_status[5:3]   = result_hold[3:1];
      bist_status[11:6]  = result_hold[9:4];
      bist_status[17:12] = result_hold[15:10];
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // IDCODE, BIST_STATUS, BIST_CTRL and BYPASS share one shift register,
  // entered at the bit given by the length of the selected register.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= 32'h0000_0000;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_shift <= IDCODE;
        INSTR_BIST_CTRL:   dr_shift <= {31'h0000_0000, bist_run};
        INSTR_BIST_STATUS: dr_shift <= {14'h0000, bist_status};
        default:           dr_shift <= 32'h0000_0000;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_shift       <= {jtag_tdi, dr_shift[31:1]};
        INSTR_BIST_STATUS: dr_shift[17:0] <= {jtag_tdi, dr_shift[17:1]};
        default:           dr_shift[0]    <= jtag_tdi;
      endcase
    end
  end

  // BIST_CTRL update stage
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTR_BIST_CTRL) begin
      bist_run <= dr_shift[0];
    end
  end

  // ==========================================================================
  // Test data output
  // ==========================================================================

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo    <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      jtag_tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      jtag_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
