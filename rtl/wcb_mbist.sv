// ============================================================================
// wcb_mbist.sv    March C- and write-mask test of the column macros
// ============================================================================

module wcb_mbist #(
  parameter int PORT_STAGES = 1
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         bist_run,
  input  logic         core_empty,
  input  logic [511:0] ram_rdata,
  output logic         bist_request,
  output logic         bist_active,
  output logic         bist_we,
  output logic [5:0]   bist_waddr,
  output logic [63:0]  bist_wdata,
  output logic [63:0]  bist_wmask,
  output logic         bist_re,
  output logic [5:0]   bist_raddr,
  output logic         status_done,
  output logic         status_fail,
  output logic         status_running,
  output logic [2:0]   status_macro,
  output logic [5:0]   status_row,
  output logic [5:0]   status_bit
);

  // ==========================================================================
  // Test steps
  // ==========================================================================

  // Steps 0 to 5 are the March C- elements. Steps 6 to 13 write ones into
  // byte 0 to 7 of an all-zero row, and steps 14 to 21 write zeros into byte
  // 7 down to 0 of the all-one row. Each mask step reads the row back.
  localparam logic [4:0] STEP_UP_W0         = 5'd0;
  localparam logic [4:0] STEP_UP_R0_W1      = 5'd1;
  localparam logic [4:0] STEP_UP_R1_W0      = 5'd2;
  localparam logic [4:0] STEP_DOWN_R0_W1    = 5'd3;
  localparam logic [4:0] STEP_DOWN_R1_W0    = 5'd4;
  localparam logic [4:0] STEP_DOWN_R0       = 5'd5;
  localparam logic [4:0] STEP_MASK_ONES     = 5'd6;
  localparam logic [4:0] STEP_MASK_ZEROS    = 5'd14;
  localparam logic [4:0] STEP_LAST          = 5'd21;

  localparam logic [6:0] INDEX_LAST         = 7'd64;

  // Command register to compare register: the column port stages, the
  // macro read edge, and one more edge to register the read data.
  localparam int         COMPARE_DEPTH      = PORT_STAGES + 2;

  // ==========================================================================
  // Start, request and run control
  // ==========================================================================

  logic       run_sync;
  logic       run_previous;
  logic       run_rise;
  logic       testing;
  logic [4:0] step;
  logic [6:0] index;
  logic       write_phase;
  logic       read_write;
  logic       step_end;
  logic       pipeline_busy;

  // The synchronizer and the edge detector reset to one, so a RUN left set
  // through a core reset does not start BIST again.
  wcb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (bist_run),
    .sync_out (run_sync)
  );

  assign run_rise       = run_sync && !run_previous;
  assign status_running = bist_request;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_request <= 1'b0;
      bist_active  <= 1'b0;
      testing      <= 1'b0;
      step         <= STEP_UP_W0;
      index        <= 7'd0;
      write_phase  <= 1'b0;
      status_done  <= 1'b0;
    end else if (!bist_request) begin
      if (run_rise) begin
        bist_request <= 1'b1;
        status_done  <= 1'b0;
      end
    end else if (!bist_active) begin
      if (core_empty) begin
        bist_active <= 1'b1;
        testing     <= 1'b1;
        step        <= STEP_UP_W0;
        index       <= 7'd0;
        write_phase <= 1'b0;
      end
    end else if (testing) begin
      if (step_end) begin
        index       <= 7'd0;
        write_phase <= 1'b0;
        if (step == STEP_LAST) begin
          testing <= 1'b0;
        end else begin
          step <= step + 5'd1;
        end
      end else if (read_write && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        index       <= index + 7'd1;
        write_phase <= 1'b0;
      end
    end else if (!pipeline_busy) begin
      bist_request <= 1'b0;
      bist_active  <= 1'b0;
      status_done  <= 1'b1;
    end
  end

  // ==========================================================================
  // Step decode
  // ==========================================================================

  logic       descending;
  logic       lead_is_write;
  logic       has_trail;
  logic       write_value;
  logic [7:0] write_bytes;
  logic [7:0] read_expect;
  logic [2:0] mask_byte;

  always_comb begin
    descending    = 1'b0;
    lead_is_write = 1'b0;
    has_trail     = 1'b1;
    write_value   = 1'b0;
    write_bytes   = 8'hFF;
    read_expect   = 8'h00;
    mask_byte     = 3'd0;
    case (step)
      STEP_UP_W0: begin
        lead_is_write = 1'b1;
        has_trail     = 1'b0;
      end
      STEP_UP_R0_W1: begin
        write_value   = 1'b1;
      end
      STEP_UP_R1_W0: begin
        read_expect   = 8'hFF;
      end
      STEP_DOWN_R0_W1: begin
        descending    = 1'b1;
        write_value   = 1'b1;
      end
      STEP_DOWN_R1_W0: begin
        descending    = 1'b1;
        read_expect   = 8'hFF;
      end
      STEP_DOWN_R0: begin
        descending    = 1'b1;
        has_trail     = 1'b0;
      end
      default: begin
        lead_is_write = 1'b1;
        if (step < STEP_MASK_ZEROS) begin
          mask_byte   = 3'(step - STEP_MASK_ONES);
          write_value = 1'b1;
          write_bytes = 8'h01 << mask_byte;
          read_expect = (8'h02 << mask_byte) - 8'h01;
        end else begin
          mask_byte   = 3'(STEP_LAST - step);
          write_value = 1'b0;
          write_bytes = 8'h01 << mask_byte;
          read_expect = (8'h01 << mask_byte) - 8'h01;
        end
      end
    endcase
  end

  // A read-then-write element takes two cycles a row: the read, and then the
  // write of the same row. The next row's read thus reaches the macro after
  // this write, and finds a disturbance of that row by it.
  assign read_write = has_trail && !lead_is_write;
  assign step_end   = read_write ? (index == INDEX_LAST - 7'd1) && write_phase
                                 : (index == INDEX_LAST);

  // ==========================================================================
  // Commands
  // ==========================================================================

  // In the write-only, read-only and mask steps the lead operation goes to
  // row `index` and the trailing read to the row of the cycle before, and
  // the step ends with one cycle that carries the trailing read alone.
  logic       lead_valid;
  logic       trail_valid;
  logic [5:0] previous_index;
  logic [5:0] lead_row;
  logic [5:0] trail_row;
  logic       write_valid;
  logic [5:0] write_row;
  logic       read_valid;
  logic [5:0] read_row;
  logic       write_data;
  logic [7:0] write_mask;

  assign previous_index = index[5:0] - 6'd1;
  assign lead_valid     = testing && (index != INDEX_LAST) && !write_phase;
  assign trail_valid    = testing && has_trail && (read_write ? write_phase : (index != 7'd0));
  assign lead_row       = descending ? ~index[5:0] : index[5:0];
  assign trail_row      = read_write ? lead_row : (descending ? ~previous_index : previous_index);
  assign write_valid    = lead_is_write ? lead_valid : trail_valid;
  assign write_row      = lead_is_write ? lead_row : trail_row;
  assign read_valid     = lead_is_write ? trail_valid : lead_valid;
  assign read_row       = lead_is_write ? trail_row : lead_row;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_we    <= 1'b0;
      bist_waddr <= 6'd0;
      write_data <= 1'b0;
      write_mask <= 8'h00;
      bist_re    <= 1'b0;
      bist_raddr <= 6'd0;
    end else begin
      bist_we <= write_valid;
      bist_re <= read_valid;
      if (write_valid) begin
        bist_waddr <= write_row;
        write_data <= write_value;
        write_mask <= write_bytes;
      end
      if (read_valid) begin
        bist_raddr <= read_row;
      end
    end
  end

  // Data and mask are uniform within a byte, so each byte lane is driven by
  // one flop.
  for (genvar b = 0; b < 8; b++) begin : g_byte
    assign bist_wdata[8*b+7:8*b] = {8{write_data}};
    assign bist_wmask[8*b+7:8*b] = {8{write_mask[b]}};
  end

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================

  logic         compare_valid  [COMPARE_DEPTH];
  logic [5:0]   compare_row    [COMPARE_DEPTH];
  logic [7:0]   compare_expect [COMPARE_DEPTH];
  logic [511:0] expect_word;
  logic [511:0] mismatch;
  logic         mismatch_valid;
  logic [5:0]   mismatch_row;
  logic [7:0]   byte_fail [8];
  logic [2:0]   byte_bit [8][8];
  logic [2:0]   first_byte [8];
  logic [7:0]   macro_fail;
  logic [5:0]   macro_bit [8];
  logic         locate_valid;
  logic [5:0]   locate_row;
  logic         any_fail;
  logic [2:0]   first_macro;

  // expected read data, aligned with the macro read edge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < COMPARE_DEPTH; s++) begin
        compare_valid[s] <= 1'b0;
      end
    end else begin
      compare_valid[0] <= read_valid;
      for (int s = 1; s < COMPARE_DEPTH; s++) begin
        compare_valid[s] <= compare_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_row[0]    <= read_row;
    compare_expect[0] <= read_expect;
    for (int s = 1; s < COMPARE_DEPTH; s++) begin
      compare_row[s]    <= compare_row[s-1];
      compare_expect[s] <= compare_expect[s-1];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_expect_macro
    for (genvar b = 0; b < 8; b++) begin : g_expect_byte
      assign expect_word[64*c+8*b+7:64*c+8*b] = {8{compare_expect[COMPARE_DEPTH-1][b]}};
    end
  end

  // read data compare register
  // The macro outputs go to flops through one XOR, so the macro read path
  // stays within one cycle. The register is clocked only while BIST owns the
  // macros, since functional drains read them too.
  logic compare_clk;

  wcb_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_valid[COMPARE_DEPTH-1]),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    mismatch     <= ram_rdata ^ expect_word;
    mismatch_row <= compare_row[COMPARE_DEPTH-1];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= compare_valid[COMPARE_DEPTH-1];
    end
  end

  // failing bit of each macro
  // The lowest failing byte is found first and then the lowest bit in it,
  // which keeps the search to two short priority chains.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 8; b++) begin
        byte_fail[c][b] = mismatch[64*c+8*b+:8] != 8'h00;
        byte_bit[c][b]  = 3'd0;
        for (int i = 7; i >= 0; i--) begin
          if (mismatch[64*c+8*b+i]) begin
            byte_bit[c][b] = 3'(i);
          end
        end
      end
      first_byte[c] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (byte_fail[c][b]) begin
          first_byte[c] = 3'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      macro_bit[c] <= {first_byte[c], byte_bit[c][first_byte[c]]};
    end
    locate_row <= mismatch_row;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      macro_fail   <= 8'h00;
      locate_valid <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        macro_fail[c] <= mismatch_valid && (mismatch[64*c+:64] != 64'd0);
      end
      locate_valid <= mismatch_valid;
    end
  end

  // first failing macro
  always_comb begin
    any_fail    = macro_fail != 8'h00;
    first_macro = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (macro_fail[c]) begin
        first_macro = 3'(c);
      end
    end
  end

  // reads still in flight
  always_comb begin
    pipeline_busy = mismatch_valid || locate_valid;
    for (int s = 0; s < COMPARE_DEPTH; s++) begin
      pipeline_busy = pipeline_busy || compare_valid[s];
    end
  end

  // ==========================================================================
  // Result log
  // ==========================================================================

  // The first failing read is kept; within it the lowest macro and bit.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_fail  <= 1'b0;
      status_macro <= 3'd0;
      status_row   <= 6'd0;
      status_bit   <= 6'd0;
    end else if (!bist_request && run_rise) begin
      status_fail  <= 1'b0;
      status_macro <= 3'd0;
      status_row   <= 6'd0;
      status_bit   <= 6'd0;
    end else if (any_fail && !status_fail) begin
      status_fail  <= 1'b1;
      status_macro <= first_macro;
      status_row   <= locate_row;
      status_bit   <= macro_bit[first_macro];
    end
  end

endmodule
