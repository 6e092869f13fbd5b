// ============================================================================
// wcb_test_tb.sv    Production test of the netlist: MBIST, TAP, resets
// ============================================================================

`timescale 1ns/1ps

module wcb_test_tb;

  import fakeregfile_activity::*;

  // ==========================================================================
  // Values of the specification
  // ==========================================================================

  localparam real         CLK_PERIOD_NS       = 1.25;
  localparam real         QUARTER_NS          = CLK_PERIOD_NS / 4.0;
  localparam real         TCK_PERIOD_NS       = 40.0;

  localparam logic [3:0]  IR_IDCODE           = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL        = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS      = 4'h9;
  localparam logic [3:0]  IR_BYPASS           = 4'hF;
  localparam logic [3:0]  IR_CAPTURE          = 4'b0001;
  localparam logic [31:0] IDCODE              = 32'h15CB0001;
  localparam int          IDCODE_LENGTH       = 32;
  localparam int          BIST_CTRL_LENGTH    = 1;
  localparam int          BIST_STATUS_LENGTH  = 18;

  localparam logic [11:0] REG_HIGH_WATER      = 12'h008;
  localparam logic [11:0] REG_IDLE_LIMIT      = 12'h00C;
  localparam logic [11:0] REG_STATUS          = 12'h010;
  localparam int          STATUS_BIST_RUNNING = 17;
  localparam logic [1:0]  RESP_OKAY           = 2'b00;

  localparam int          CORE_RESET_CYCLES   = 16;
  localparam int          CORE_RESET_MINIMUM  = 8;
  localparam int          AXI_RESET_CYCLES    = 8;
  localparam int          CORE_RESET_EDGES    = 3;
  localparam int          AXI_ACCEPT_EDGE     = 3;

  // March C- is 10n with five write and five read elements, and the mask
  // test writes and reads every row once per byte, on both backgrounds.
  localparam int          ROWS                = 64;
  localparam longint      BIST_WRITES         = 5 * ROWS + 16 * ROWS;
  localparam longint      BIST_READS          = 5 * ROWS + 16 * ROWS;

  // The mask test starts on row 0, so a write-mask pin stuck at enabled is
  // first seen there: in the first ones step for a pin outside byte 0, in
  // the first zeros step for a pin in byte 0.
  localparam int          MASK_FAULT_ROW      = 0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk              = 1'b0;
  logic         rst_n            = 1'b0;
  logic         clk_phase        = 1'b0;

  logic [3:0]   elem_valid       = '0;
  logic [3:0]   elem_ready;
  logic [191:0] elem_addr        = '0;
  logic [255:0] elem_data        = '0;
  logic [31:0]  elem_be          = '0;

  logic         rfo_valid;
  logic [41:0]  rfo_line;
  logic [5:0]   rfo_id;
  logic         rfo_credit       = 1'b0;
  logic         rfo_active;
  logic         rfo_recall_valid = 1'b0;
  logic [5:0]   rfo_recall_id    = '0;
  logic         rfo_recall_ack;
  logic         rfo_recall_drain;

  logic         fill_valid       = 1'b0;
  logic         fill_ready;
  logic [5:0]   fill_id          = '0;
  logic [511:0] fill_data        = '0;

  logic         drain_req;
  logic         drain_grant      = 1'b0;
  logic         drain_valid;
  logic [41:0]  drain_line;
  logic [511:0] drain_data;
  logic [63:0]  drain_mask;
  logic         drain_dest;
  logic         drain_done       = 1'b0;

  logic         axi_rst_n        = 1'b0;
  logic         axi_awvalid      = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr       = '0;
  logic         axi_wvalid       = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata        = '0;
  logic [3:0]   axi_wstrb        = '0;
  logic         axi_bvalid;
  logic         axi_bready       = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid      = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr       = '0;
  logic         axi_rvalid;
  logic         axi_rready       = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         jtag_tck         = 1'b0;
  logic         jtag_tms         = 1'b1;
  logic         jtag_tdi         = 1'b0;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic         jtag_trst_n      = 1'b1;

  logic [15:0]  scan_in          = '0;
  logic [15:0]  scan_out;
  logic         scan_en          = 1'b0;
  logic         scan_mode        = 1'b0;

  wcb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_phase        (clk_phase),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_addr        (elem_addr),
    .elem_data        (elem_data),
    .elem_be          (elem_be),
    .rfo_valid        (rfo_valid),
    .rfo_line         (rfo_line),
    .rfo_id           (rfo_id),
    .rfo_credit       (rfo_credit),
    .rfo_active       (rfo_active),
    .rfo_recall_valid (rfo_recall_valid),
    .rfo_recall_id    (rfo_recall_id),
    .rfo_recall_ack   (rfo_recall_ack),
    .rfo_recall_drain (rfo_recall_drain),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_id          (fill_id),
    .fill_data        (fill_data),
    .drain_req        (drain_req),
    .drain_grant      (drain_grant),
    .drain_valid      (drain_valid),
    .drain_line       (drain_line),
    .drain_data       (drain_data),
    .drain_mask       (drain_mask),
    .drain_dest       (drain_dest),
    .drain_done       (drain_done),
    .axi_rst_n        (axi_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .jtag_tck         (jtag_tck),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .jtag_tdo_en      (jtag_tdo_en),
    .jtag_trst_n      (jtag_trst_n),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  string  test_name  = "";
  string  label      = "";
  string  figure     = "";
  string  first_error = "";
  int     errors     = 0;
  real    limit_us   = 400.0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  task automatic finish_test();
    if (figure != "")
      $display("FIGURE %s %s", label, figure);
    if (errors == 0)
      $display("PRODUCTION PASS %s", label);
    else
      $display("PRODUCTION FAIL %s: %s%s", label, first_error,
               errors > 1 ? $sformatf(" (and %0d more errors)", errors - 1) : "");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("time-out after %0.0f us of simulated time", limit_us));
    finish_test();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_phase changes a quarter period after each rising edge of clk, so the
  // AXI clock gate passes every second edge.
  initial forever begin
    #(CLK_PERIOD_NS / 2.0);
    clk = ~clk;
  end

  initial forever begin
    @(posedge clk);
    #(QUARTER_NS);
    clk_phase = ~clk_phase;
  end

  longint cycles       = 0;
  longint fabric_edges = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (clk_phase)
      fabric_edges <= fabric_edges + 1;
  end

  task automatic clk_edges(int count);
    repeat (count) @(posedge clk);
    #(QUARTER_NS);
  endtask

  // ==========================================================================
  // Core watch
  // ==========================================================================

  // Outputs are sampled at the falling edge of clk, half a period after the
  // rising edge that launched them.
  longint ready_falls      = 0;
  longint ready_rises      = 0;
  longint ready_fall_cycle = -1;
  longint ready_rise_cycle = -1;
  longint ready_low_cycles = 0;
  bit     ready_last       = 1'b0;
  longint writes_seen [8];
  bit     watching         = 1'b0;
  bit     merging          = 1'b0;

  always @(negedge clk) if (watching) begin
    if (elem_ready !== {4{elem_ready[0]}})
      fail($sformatf("elem_ready is %b, its four bits differ", elem_ready));
    if (rst_n && elem_ready[0] !== ready_last) begin
      if (elem_ready[0]) begin
        ready_rises++;
        ready_rise_cycle = cycles;
      end else begin
        ready_falls++;
        ready_fall_cycle = cycles;
      end
    end
    ready_last = elem_ready[0];
    if (!elem_ready[0])
      ready_low_cycles++;
    for (int c = 0; c < 8; c++) begin
      if (writes[c] != writes_seen[c] && fill_ready && !merging)
        fail($sformatf("fill_ready high at a write of macro %0d", c));
      writes_seen[c] = writes[c];
    end
    if (drain_req || drain_valid || rfo_valid)
      fail("drain or RFO request without any element traffic");
  end

  function automatic longint total_writes();
    longint sum = 0;
    for (int c = 0; c < 8; c++)
      sum += writes[c];
    return sum;
  endfunction

  task automatic wait_ready(bit level, int limit, string what);
    int waited = 0;
    @(negedge clk);
    while (elem_ready[0] !== level && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (elem_ready[0] !== level)
      fail($sformatf("elem_ready not %b within %0d cycles %s", level, limit, what));
    #(CLK_PERIOD_NS / 2.0 + QUARTER_NS);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on_reset();
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    jtag_tms    = 1'b1;
    #(QUARTER_NS);
    jtag_trst_n = 1'b0;
    #(TCK_PERIOD_NS);
    jtag_trst_n = 1'b1;
    clk_edges(CORE_RESET_CYCLES);
    rst_n       = 1'b1;
    axi_rst_n   = 1'b1;
    wait_ready(1'b1, 8, "after the power-on reset");
    for (int c = 0; c < 8; c++)
      writes_seen[c] = writes[c];
    ready_last = 1'b1;
    watching   = 1'b1;
  endtask

  // rst_n changes a quarter period after a rising edge
  longint release_cycle = -1;
  longint release_fabric_edge = -1;

  task automatic core_reset_assert();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    release_cycle       = cycles;
    release_fabric_edge = fabric_edges;
  endtask

  // elem_ready must rise with the registers leaving reset at the third edge
  task automatic check_core_release(string when);
    wait_ready(1'b1, 8, when);
    if (ready_rise_cycle != release_cycle + CORE_RESET_EDGES)
      fail($sformatf("elem_ready rose %0d edges after rst_n %s, expected %0d",
                     ready_rise_cycle - release_cycle, when, CORE_RESET_EDGES));
  endtask

  // ==========================================================================
  // AXI4-Lite master on axi_clk
  // ==========================================================================

  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  // Returns a quarter clk period after the next rising edge of axi_clk, with
  // the slave's outputs as they stood before that edge.
  task automatic axi_edge();
    do @(negedge clk); while (!clk_phase);
    seen_awready = axi_awready;
    seen_wready  = axi_wready;
    seen_bvalid  = axi_bvalid;
    seen_bresp   = axi_bresp;
    seen_arready = axi_arready;
    seen_rvalid  = axi_rvalid;
    seen_rdata   = axi_rdata;
    seen_rresp   = axi_rresp;
    @(posedge clk);
    #(QUARTER_NS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, output longint accept_edge);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int waited       = 0;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    accept_edge = -1;
    while (!(address_done && data_done) && waited < 2000) begin
      axi_edge();
      waited++;
      if (axi_awvalid && seen_awready) begin
        axi_awvalid  = 1'b0;
        address_done = 1'b1;
        accept_edge  = fabric_edges;
      end
      if (axi_wvalid && seen_wready) begin
        axi_wvalid = 1'b0;
        data_done  = 1'b1;
      end
    end
    do begin
      axi_edge();
      waited++;
    end while (!seen_bvalid && waited < 2000);
    axi_bready = 1'b0;
    response   = seen_bresp;
    if (!seen_bvalid)
      fail($sformatf("AXI write of 0x%03h not answered", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    do begin
      axi_edge();
      waited++;
    end while (!seen_arready && waited < 2000);
    axi_arvalid = 1'b0;
    do begin
      axi_edge();
      waited++;
    end while (!seen_rvalid && waited < 2000);
    axi_rready = 1'b0;
    data       = seen_rdata;
    if (!seen_rvalid)
      fail($sformatf("AXI read of 0x%03h not answered", address));
    else if (seen_rresp !== RESP_OKAY)
      fail($sformatf("AXI read of 0x%03h answered %b", address, seen_rresp));
  endtask

  task automatic axi_check_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    longint     accept_edge;
    axi_write(address, data, response, accept_edge);
    if (response !== RESP_OKAY)
      fail($sformatf("AXI write of 0x%03h answered %b", address, response));
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // ==========================================================================
  // TAP master on jtag_tck
  // ==========================================================================

  bit tap_in_reset = 1'b1;

  // One tck period from its falling edge. TMS and TDI change an eighth of a
  // period after the fall, TDO is sampled just before the rise.
  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo, input bit shifting);
    jtag_tck = 1'b0;
    #(TCK_PERIOD_NS / 8.0);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD_NS * 3.0 / 8.0);
    tdo = jtag_tdo;
    if (jtag_tdo_en !== shifting)
      fail($sformatf("jtag_tdo_en is %b %s Shift-DR or Shift-IR", jtag_tdo_en, shifting ? "in" : "outside"));
    jtag_tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0);
  endtask

  task automatic tap_reset_pin();
    jtag_tck    = 1'b0;
    jtag_tms    = 1'b1;
    #(TCK_PERIOD_NS / 4.0);
    jtag_trst_n = 1'b0;
    #(TCK_PERIOD_NS);
    jtag_trst_n = 1'b1;
    #(TCK_PERIOD_NS / 4.0);
    tap_in_reset = 1'b1;
  endtask

  task automatic tap_leave_reset();
    bit tdo;
    if (tap_in_reset)
      tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_in_reset = 1'b0;
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_leave_reset();
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], tdo, 1'b1);
      captured[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
  endtask

  // From Run-Test/Idle through Shift-DR and back
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_leave_reset();
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], tdo, 1'b1);
      data_out[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
  endtask

  int ir_scans = 0;

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    ir_scans++;
    if (captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_read_idcode(string when);
    logic [63:0] value;
    tap_dr(IDCODE_LENGTH, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s reads 0x%08h, expected 0x%08h", when, value[31:0], IDCODE));
  endtask

  task automatic tap_write_run(input bit run, output bit previous);
    logic [63:0] value;
    tap_instruction(IR_BIST_CTRL);
    tap_dr(BIST_CTRL_LENGTH, {63'b0, run}, value);
    previous = value[0];
  endtask

  task automatic tap_read_status(output logic [17:0] status);
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_LENGTH, 64'h0, value);
    status = value[17:0];
  endtask

  function automatic string status_text(logic [17:0] status);
    return $sformatf("done %b fail %b running %b macro %0d row %0d bit %0d",
                     status[0], status[1], status[2], status[5:3], status[11:6], status[17:12]);
  endfunction

  // ==========================================================================
  // BIST from the TAP
  // ==========================================================================

  bit          running_seen_tap;
  bit          running_seen_axi;
  longint      run_low_cycles;
  longint      run_writes [8];
  longint      run_reads  [8];

  // STATUS is polled over AXI while the TAP waits for done.
  bit axi_polling = 1'b0;

  task automatic axi_poll_running();
    logic [31:0] data;
    while (axi_polling) begin
      axi_read(REG_STATUS, data);
      if (data[STATUS_BIST_RUNNING])
        running_seen_axi = 1'b1;
    end
  endtask

  // RUN must be low when called. Returns the status once done is seen.
  task automatic bist_run_from_tap(output logic [17:0] status);
    bit     previous;
    longint writes_before [8];
    longint reads_before  [8];
    longint low_before;
    int     polls = 0;

    for (int c = 0; c < 8; c++) begin
      writes_before[c] = writes[c];
      reads_before[c]  = reads[c];
    end
    low_before       = ready_low_cycles;
    running_seen_tap = 1'b0;
    running_seen_axi = 1'b0;

    tap_write_run(1'b1, previous);
    if (previous !== 1'b0)
      fail("BIST_CTRL captured RUN = 1 before it was written");

    axi_polling = 1'b1;
    fork
      axi_poll_running();
      begin
        status = '0;
        while (status[0] !== 1'b1 && polls < 40) begin
          tap_read_status(status);
          polls++;
          if (status[0] === 1'b0 && status[2] === 1'b1)
            running_seen_tap = 1'b1;
        end
        axi_polling = 1'b0;
      end
    join

    if (status[0] !== 1'b1)
      fail($sformatf("BIST_STATUS without done after %0d reads (%s)", polls, status_text(status)));
    wait_ready(1'b1, 4000, "after BIST");
    axi_expect(REG_STATUS, 32'h0002_003F, 32'h0, "STATUS after BIST");

    run_low_cycles = ready_low_cycles - low_before;
    for (int c = 0; c < 8; c++) begin
      run_writes[c] = writes[c] - writes_before[c];
      run_reads[c]  = reads[c] - reads_before[c];
      if (run_writes[c] != BIST_WRITES || run_reads[c] != BIST_READS)
        fail($sformatf("macro %0d saw %0d writes and %0d reads in the run, expected %0d and %0d",
                       c, run_writes[c], run_reads[c], BIST_WRITES, BIST_READS));
    end
    if (!running_seen_tap)
      fail("BIST_STATUS never showed running without done");
    if (!running_seen_axi)
      fail("STATUS never showed BIST running over AXI");
  endtask

  task automatic bist_rerun_from_tap(output logic [17:0] status);
    bit previous;
    tap_write_run(1'b0, previous);
    if (previous !== 1'b1)
      fail("BIST_CTRL did not capture RUN = 1 after it was written");
    bist_run_from_tap(status);
  endtask

  // ==========================================================================
  // Expected result of a run
  // ==========================================================================

  int stuck_macro = -1;
  int stuck_row   = 0;
  int stuck_bit   = 0;
  int stuck_value = 0;
  int mask_macro  = -1;
  int mask_bit    = 0;
  int short_macro = -1;
  int short_from  = 0;
  int short_to    = 0;
  int coupling_macro     = -1;
  int coupling_aggressor = 0;
  int coupling_victim    = 0;
  int coupling_bit       = 0;

  // A fault between neighbouring rows is first read at the victim row, in
  // the first element after the aggressor's first rising write. A short
  // sets every bit of that row, so the lowest bit is logged.
  function automatic logic [17:0] expected_status();
    if (stuck_macro >= 0)
      return {6'(stuck_bit), 6'(stuck_row), 3'(stuck_macro), 3'b011};
    else if (mask_macro >= 0)
      return {6'(mask_bit), 6'(MASK_FAULT_ROW), 3'(mask_macro), 3'b011};
    else if (short_macro >= 0)
      return {6'd0, 6'(short_to), 3'(short_macro), 3'b011};
    else if (coupling_macro >= 0)
      return {6'(coupling_bit), 6'(coupling_victim), 3'(coupling_macro), 3'b011};
    else
      return 18'h0_0001;
  endfunction

  task automatic check_status(logic [17:0] status, string when);
    if (status !== expected_status())
      fail($sformatf("BIST_STATUS %s: %s, expected %s", when, status_text(status), status_text(expected_status())));
  endtask

  function automatic string result_text(logic [17:0] status);
    if (status[1:0] == 2'b01)
      return "pass";
    else
      return $sformatf("logged macro %0d row %0d bit %0d", status[5:3], status[11:6], status[17:12]);
  endfunction

  function automatic string planted_text();
    if (stuck_macro >= 0)
      return $sformatf("stuck-at-%0d macro %0d row %0d bit %0d", stuck_value, stuck_macro, stuck_row, stuck_bit);
    else if (mask_macro >= 0)
      return $sformatf("macro %0d wmask_in[%0d] at 1", mask_macro, mask_bit);
    else if (short_macro >= 0)
      return $sformatf("macro %0d write of row %0d also writes row %0d", short_macro, short_from, short_to);
    else if (coupling_macro >= 0)
      return $sformatf("macro %0d bit %0d rising in row %0d sets row %0d", coupling_macro, coupling_bit,
                       coupling_aggressor, coupling_victim);
    else
      return "no fault";
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // March C- and mask test started from the TAP
  // --------------------------------------------------------------------------

  task automatic test_bist_tap();
    logic [17:0] status;
    logic [17:0] second;
    tap_read_status(status);
    if (status !== 18'h0)
      fail($sformatf("BIST_STATUS after reset: %s", status_text(status)));

    bist_run_from_tap(status);
    check_status(status, "after the first run");

    // done clears at the next start and the result repeats
    bist_rerun_from_tap(second);
    check_status(second, "after the second run");

    figure = $sformatf("%s: %s, twice; %0d cycles, %0d writes and reads per macro",
                       planted_text(), result_text(status), run_low_cycles, run_writes[0]);
  endtask

  // --------------------------------------------------------------------------
  // RUN rises while rst_n is asserted and stays high across the release
  // --------------------------------------------------------------------------

  task automatic check_no_bist(string when);
    logic [17:0] status;
    longint      writes_before = total_writes();
    longint      falls_before  = ready_falls;
    repeat (3) begin
      axi_expect(REG_STATUS, 32'h1 << STATUS_BIST_RUNNING, 32'h0, when);
      clk_edges(1000);
    end
    tap_read_status(status);
    if (status !== 18'h0)
      fail($sformatf("BIST_STATUS %s: %s, expected all zero", when, status_text(status)));
    if (ready_falls != falls_before)
      fail($sformatf("elem_ready fell %s", when));
    if (total_writes() != writes_before)
      fail($sformatf("%0d macro writes %s", total_writes() - writes_before, when));
  endtask

  task automatic test_reset_run_rises();
    logic [17:0] status;
    bit          previous;

    clk_edges(1);
    core_reset_assert();
    clk_edges(CORE_RESET_CYCLES);
    tap_write_run(1'b1, previous);
    if (rst_n !== 1'b0)
      fail("RUN was not written while rst_n was asserted");
    clk_edges(CORE_RESET_CYCLES);
    core_reset_release();
    check_core_release("after the reset in which RUN rose");
    check_no_bist("with RUN high since the reset");

    bist_rerun_from_tap(status);
    check_status(status, "after RUN was written 0 and 1");
    figure = $sformatf("no BIST in 3,000 cycles; RUN 0 then 1: %s", result_text(status));
  endtask

  // --------------------------------------------------------------------------
  // rst_n in the middle of a run, RUN held high across it
  // --------------------------------------------------------------------------

  task automatic test_reset_run_across();
    logic [17:0] status;
    bit          previous;
    longint      start;
    longint      writes_at_reset;
    longint      writes_before = writes[0];

    tap_write_run(1'b1, previous);
    start = cycles;
    while (total_writes() < 8 * 2 * ROWS && cycles - start < 5000)
      clk_edges(1);
    if (total_writes() < 8 * 2 * ROWS)
      fail("BIST did not start");
    core_reset_assert();
    clk_edges(CORE_RESET_EDGES + 1);
    writes_at_reset = writes[0] - writes_before;
    clk_edges(CORE_RESET_CYCLES - CORE_RESET_EDGES - 1);
    core_reset_release();
    check_core_release("after the reset during BIST");
    check_no_bist("with RUN held high across the reset");

    bist_rerun_from_tap(status);
    check_status(status, "after RUN was written 0 and 1");
    figure = $sformatf("stopped at %0d of %0d writes, no restart in 3,000 cycles; RUN 0 then 1: %s",
                       writes_at_reset, BIST_WRITES, result_text(status));
  endtask

  // --------------------------------------------------------------------------
  // rst_n while the request waits for an entry to drain
  // --------------------------------------------------------------------------

  // The element's merge writes its macro while fill_ready is high, so the
  // watch of BIST writes is paused for it.
  task automatic offer_element(logic [47:0] address, logic [63:0] data);
    bit taken  = 1'b0;
    int waited = 0;
    merging         = 1'b1;
    elem_addr[47:0] = address;
    elem_data[63:0] = data;
    elem_be[7:0]    = 8'hFF;
    elem_valid[0]   = 1'b1;
    while (!taken && waited < 16) begin
      @(negedge clk);
      taken = elem_ready[0];
      clk_edges(1);
      waited++;
    end
    elem_valid[0] = 1'b0;
    if (!taken)
      fail("the element on lane 0 was not accepted");
    clk_edges(8);
    merging = 1'b0;
  endtask

  // No credit is ever returned, so the entry sends no RFO, is never owned and
  // holds the request short of its run until the reset.
  task automatic test_reset_run_requested();
    logic [17:0] status;
    bit          previous;
    longint      writes_before;

    offer_element(48'h0000_0004_2A40, 64'h0123_4567_89AB_CDEF);
    axi_expect(REG_STATUS, 32'h3F, 32'h1, "STATUS with one entry held");

    writes_before = total_writes();
    tap_write_run(1'b1, previous);
    wait_ready(1'b0, 16, "after the BIST request");
    clk_edges(2000);
    tap_read_status(status);
    if (status !== 18'h4)
      fail($sformatf("BIST_STATUS while the request waits: %s, expected running alone", status_text(status)));
    axi_expect(REG_STATUS, 32'h1 << STATUS_BIST_RUNNING, 32'h1 << STATUS_BIST_RUNNING,
               "STATUS while the request waits");
    if (total_writes() != writes_before)
      fail($sformatf("%0d macro writes while the entry was held", total_writes() - writes_before));

    core_reset_assert();
    clk_edges(CORE_RESET_MINIMUM);
    core_reset_release();
    check_core_release("after the reset of a waiting request");
    axi_expect(REG_STATUS, 32'h3F, 32'h0, "STATUS entries after the reset");
    check_no_bist("with RUN held high across the reset of a waiting request");

    bist_rerun_from_tap(status);
    check_status(status, "after RUN was written 0 and 1");
    figure = $sformatf("request held 2,000 cycles by an entry without credit, no BIST after the reset; RUN 0 then 1: %s",
                       result_text(status));
  endtask

  // --------------------------------------------------------------------------
  // rst_n after a run, RUN left high
  // --------------------------------------------------------------------------

  task automatic test_reset_after_run();
    logic [17:0] status;
    logic [17:0] second;

    bist_run_from_tap(status);
    check_status(status, "before the reset");
    core_reset_assert();
    clk_edges(CORE_RESET_MINIMUM);
    core_reset_release();
    check_core_release("after the reset that followed a run");
    check_no_bist("with RUN left high from the run through the reset");

    bist_rerun_from_tap(second);
    check_status(second, "after RUN was written 0 and 1");
    figure = $sformatf("%s; done cleared by rst_n, no BIST in 3,000 cycles; RUN 0 then 1: %s",
                       result_text(status), result_text(second));
  endtask

  // --------------------------------------------------------------------------
  // RUN rising at the release of rst_n
  // --------------------------------------------------------------------------

  // Update-DR of BIST_CTRL is entered with tck left high, so that the fall of
  // tck that writes RUN lands a quarter period after edge L+1 or L+2, where L
  // is the first edge that samples rst_n high. The core sees RUN from L+2,
  // so only the later rise may start BIST.
  task automatic run_at_release(int release_edge);
    bit previous;
    bit tdo;

    tap_write_run(1'b0, previous);
    tap_instruction(IR_BIST_CTRL);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b1, 1'b1, tdo, 1'b1);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);

    clk_edges(1);
    core_reset_assert();
    clk_edges(CORE_RESET_MINIMUM);
    core_reset_release();
    clk_edges(release_edge + 1);
    jtag_tck = 1'b0;
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
  endtask

  task automatic test_reset_run_at_release();
    logic [17:0] status;
    longint      writes_before [8];

    run_at_release(1);
    check_core_release("with RUN rising before L+2");
    check_no_bist("after a RUN rise between L+1 and L+2");

    for (int c = 0; c < 8; c++)
      writes_before[c] = writes[c];
    run_at_release(2);
    status = '0;
    for (int polls = 0; polls < 40 && status[0] !== 1'b1; polls++)
      tap_read_status(status);
    check_status(status, "after a RUN rise between L+2 and L+3");
    wait_ready(1'b1, 4000, "after BIST");
    for (int c = 0; c < 8; c++)
      if (writes[c] - writes_before[c] != BIST_WRITES)
        fail($sformatf("macro %0d saw %0d writes after a RUN rise between L+2 and L+3, expected %0d",
                       c, writes[c] - writes_before[c], BIST_WRITES));
    figure = $sformatf("rise before L+2: no BIST in 3,000 cycles; rise after L+2: %s", result_text(status));
  endtask

  // --------------------------------------------------------------------------
  // AXI write presented while rst_n is asserted
  // --------------------------------------------------------------------------

  task automatic test_reset_axi_write();
    logic [1:0]  response;
    longint      accept_edge;
    bit          ready_in_reset = 1'b0;
    bit          holding        = 1'b1;

    axi_check_write(REG_IDLE_LIMIT, 32'h0000_1234);
    core_reset_assert();
    clk_edges(CORE_RESET_CYCLES);

    fork
      axi_write(REG_HIGH_WATER, 32'h0000_0011, response, accept_edge);
      begin
        while (holding) begin
          @(negedge clk);
          if (!rst_n && (axi_awready || axi_wready || axi_arready))
            ready_in_reset = 1'b1;
          if (!axi_awvalid)
            holding = 1'b0;
        end
      end
      begin
        clk_edges(CORE_RESET_CYCLES * 4);
        core_reset_release();
      end
    join

    if (ready_in_reset)
      fail("AXI ready high while rst_n was asserted");
    if (accept_edge - release_fabric_edge != AXI_ACCEPT_EDGE)
      fail($sformatf("the write was taken at axi_clk edge %0d after rst_n rose, expected %0d",
                     accept_edge - release_fabric_edge, AXI_ACCEPT_EDGE));
    if (response !== RESP_OKAY)
      fail($sformatf("the write held over the reset was answered %b", response));
    axi_expect(REG_HIGH_WATER, 32'h3F, 32'h11, "HIGH_WATER written across rst_n");
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'h1234, "IDLE_LIMIT through rst_n");
    check_no_bist("after an AXI write in reset");
    figure = $sformatf("held off in reset, taken at axi_clk edge %0d after release; no BIST",
                       accept_edge - release_fabric_edge);
  endtask

  // --------------------------------------------------------------------------
  // AXI write presented at the edge where rst_n falls
  // --------------------------------------------------------------------------

  // The slave sees rst_n through two axi_clk stages, so a write presented
  // as rst_n falls can still be taken. It must then go unanswered.
  task automatic test_reset_axi_at_fall();
    logic [31:0] data;
    longint      fall_edge;
    longint      accept_edge = -1;
    int          responses   = 0;
    int          ready_late  = 0;
    string       outcome;

    axi_edge();
    axi_awaddr  = REG_HIGH_WATER;
    axi_awvalid = 1'b1;
    axi_wdata   = 32'h0000_0022;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    core_reset_assert();
    fall_edge = fabric_edges;

    repeat (4 * AXI_RESET_CYCLES) begin
      axi_edge();
      if (axi_awvalid && seen_awready) begin
        axi_awvalid = 1'b0;
        accept_edge = fabric_edges;
      end
      if (axi_wvalid && seen_wready)
        axi_wvalid = 1'b0;
      if (seen_bvalid)
        responses++;
      if ((seen_awready || seen_wready || seen_arready) && fabric_edges - fall_edge >= AXI_ACCEPT_EDGE)
        ready_late++;
    end
    core_reset_release();
    repeat (4 * AXI_RESET_CYCLES) begin
      axi_edge();
      if (seen_bvalid)
        responses++;
    end
    axi_bready  = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;

    if (ready_late != 0)
      fail($sformatf("AXI ready high at %0d axi_clk edges from the third after rst_n fell", ready_late));
    if (responses != 0)
      fail($sformatf("%0d responses for a write abandoned by rst_n", responses));
    axi_read(REG_HIGH_WATER, data);
    axi_check_write(REG_HIGH_WATER, 32'h0000_0015);
    axi_expect(REG_HIGH_WATER, 32'h3F, 32'h15, "HIGH_WATER written after the reset");
    outcome = data[5:0] == 6'h22 ? "written" : "not written";
    figure  = $sformatf("taken at axi_clk edge %0d after the fall, %s, no response",
                        accept_edge - fall_edge, outcome);
  endtask

  // --------------------------------------------------------------------------
  // IDCODE after jtag_trst_n
  // --------------------------------------------------------------------------

  task automatic test_tap_idcode_trst();
    bit tdo;
    tap_read_idcode("after the power-on TAP reset");
    tap_instruction(IR_BYPASS);
    tap_reset_pin();
    tap_read_idcode("after jtag_trst_n");
    tap_instruction(IR_BIST_STATUS);
    tap_reset_pin();
    tap_read_idcode("after jtag_trst_n with BIST_STATUS loaded");

    // two bits into Shift-IR
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    repeat (2) tap_clock(1'b0, 1'b1, tdo, 1'b1);
    tap_reset_pin();
    tap_read_idcode("after jtag_trst_n in Shift-IR");
    figure = $sformatf("IDCODE 0x%08h, also after a reset in Shift-IR", IDCODE);
  endtask

  // --------------------------------------------------------------------------
  // IDCODE after Test-Logic-Reset by TMS
  // --------------------------------------------------------------------------

  task automatic test_tap_idcode_tlr();
    bit tdo;

    // from Run-Test/Idle
    tap_instruction(IR_BYPASS);
    repeat (5) tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_in_reset = 1'b1;
    tap_read_idcode("after five TMS high from Run-Test/Idle");

    // from the middle of Shift-DR
    tap_instruction(IR_BIST_STATUS);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    repeat (6) tap_clock(1'b0, 1'b1, tdo, 1'b1);
    tap_clock(1'b1, 1'b0, tdo, 1'b1);
    repeat (4) tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_in_reset = 1'b1;
    tap_read_idcode("after five TMS high from Shift-DR");

    // from the middle of Shift-IR
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    repeat (2) tap_clock(1'b0, 1'b1, tdo, 1'b1);
    tap_clock(1'b1, 1'b1, tdo, 1'b1);
    repeat (4) tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_in_reset = 1'b1;
    tap_read_idcode("after five TMS high from Shift-IR");
    figure = $sformatf("IDCODE 0x%08h from Run-Test/Idle, Shift-DR, Shift-IR", IDCODE);
  endtask

  // --------------------------------------------------------------------------
  // BYPASS is one bit long, for its own code and every unassigned one
  // --------------------------------------------------------------------------

  task automatic test_tap_bypass();
    logic [63:0] pattern = 64'h0000_0000_0000_B5A3;
    logic [63:0] value;
    int          codes   = 0;
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_IDCODE || 4'(code) == IR_BIST_CTRL || 4'(code) == IR_BIST_STATUS)
        continue;
      tap_instruction(4'(code));
      tap_dr(17, pattern, value);
      codes++;
      if (value[0] !== 1'b0 || value[16:1] !== pattern[15:0])
        fail($sformatf("instruction 0x%h shifted %b for %b, expected one bypass bit captured 0",
                       code, value[16:0], pattern[16:0]));
    end
    figure = $sformatf("1 bit, captures 0, for 0x%h and %0d unassigned codes", IR_BYPASS, codes - 1);
  endtask

  // --------------------------------------------------------------------------
  // Capture-IR value
  // --------------------------------------------------------------------------

  task automatic test_tap_ir_capture();
    logic [3:0]  codes [5] = '{IR_IDCODE, IR_BIST_CTRL, IR_BIST_STATUS, IR_BYPASS, 4'h0};
    logic [7:0]  shifted;
    logic [7:0]  pattern   = 8'b1111_0110;
    logic [63:0] value;
    bit          tdo;

    for (int i = 0; i < 5; i++)
      tap_instruction(codes[i]);
    tap_reset_pin();
    tap_instruction(IR_BYPASS);

    // Eight bits through Shift-IR: the captured value, then the first four
    // bits shifted in, so the register is four bits long.
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    for (int i = 0; i < 8; i++) begin
      tap_clock(i == 7, pattern[i], tdo, 1'b1);
      shifted[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    ir_scans++;
    if (shifted[3:0] !== IR_CAPTURE || shifted[7:4] !== pattern[3:0])
      fail($sformatf("Shift-IR of 8 bits gave %b for %b, expected %b then the first 4 bits in",
                     shifted, pattern, IR_CAPTURE));

    // The last four bits, 1111, are the instruction now: BYPASS.
    tap_dr(9, 64'h0B4, value);
    if (value[8:0] !== 9'h168)
      fail($sformatf("after the 8-bit IR scan a 9-bit DR scan gave %b, expected BYPASS", value[8:0]));
    figure = $sformatf("%b on %0d scans, 4 bits long", IR_CAPTURE, ir_scans);
  endtask

  // --------------------------------------------------------------------------
  // Data register lengths and BIST control and status
  // --------------------------------------------------------------------------

  task automatic check_length(logic [3:0] code, int length, logic [31:0] captured, string name);
    logic [63:0] pattern = 64'h0000_0000_0000_005A;
    logic [63:0] value;
    logic [63:0] field;
    tap_instruction(code);
    tap_dr(length + 8, pattern, value);
    field = value & ((64'h1 << length) - 1);
    if (field !== 64'(captured))
      fail($sformatf("%s captured 0x%0h, expected 0x%0h", name, field, captured));
    if (value[length +: 8] !== pattern[7:0])
      fail($sformatf("%s is not %0d bits long: %b came out after %0d bits for %b", name, length,
                     value[length +: 8], length, pattern[7:0]));
  endtask

  task automatic test_tap_registers();
    logic [17:0] status;
    check_length(IR_IDCODE, IDCODE_LENGTH, IDCODE, "IDCODE");
    check_length(IR_BIST_STATUS, BIST_STATUS_LENGTH, 32'h0, "BIST_STATUS");
    check_length(IR_BIST_CTRL, BIST_CTRL_LENGTH, 32'h0, "BIST_CTRL");
    check_length(IR_BYPASS, 1, 32'h0, "BYPASS");
    bist_run_from_tap(status);
    check_status(status, "after a run");
    check_length(IR_BIST_CTRL, BIST_CTRL_LENGTH, 32'h1, "BIST_CTRL with RUN set");
    check_length(IR_BIST_STATUS, BIST_STATUS_LENGTH, 32'(expected_status()), "BIST_STATUS after a run");
    figure = $sformatf("lengths %0d, %0d, %0d, 1; RUN read back; status 0x%05h",
                       IDCODE_LENGTH, BIST_STATUS_LENGTH, BIST_CTRL_LENGTH, status);
  endtask

  // --------------------------------------------------------------------------
  // jtag_trst_n alone in the middle of a DR scan, BIST running
  // --------------------------------------------------------------------------

  task automatic test_tap_trst_mid_scan();
    logic [17:0] status;
    logic [63:0] value;
    bit          previous;
    bit          tdo;
    longint      start;
    longint      writes_before [8];
    longint      reads_before  [8];

    axi_check_write(REG_IDLE_LIMIT, 32'h0000_0ABC);
    for (int c = 0; c < 8; c++) begin
      writes_before[c] = writes[c];
      reads_before[c]  = reads[c];
    end
    tap_write_run(1'b1, previous);
    start = cycles;
    while (total_writes() == 0 && cycles - start < 5000)
      clk_edges(1);

    // into Shift-DR of BIST_STATUS, then the reset pin alone
    tap_instruction(IR_BIST_STATUS);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    repeat (7) tap_clock(1'b0, 1'b1, tdo, 1'b1);
    if (elem_ready[0] !== 1'b0)
      fail("BIST was not running when jtag_trst_n was asserted");
    tap_reset_pin();
    #(TCK_PERIOD_NS / 4.0);
    if (jtag_tdo_en !== 1'b0)
      fail("jtag_tdo_en high after jtag_trst_n");

    tap_read_idcode("after jtag_trst_n in Shift-DR");
    tap_instruction(IR_BIST_CTRL);
    tap_dr(BIST_CTRL_LENGTH, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("BIST_CTRL.RUN not cleared by jtag_trst_n");

    // The run goes on to its end.
    wait_ready(1'b1, 4000, "after BIST");
    status = '0;
    for (int polls = 0; polls < 4 && status[0] !== 1'b1; polls++)
      tap_read_status(status);
    check_status(status, "after a run through jtag_trst_n");
    for (int c = 0; c < 8; c++)
      if (writes[c] - writes_before[c] != BIST_WRITES || reads[c] - reads_before[c] != BIST_READS)
        fail($sformatf("macro %0d saw %0d writes and %0d reads, expected a whole run", c,
                       writes[c] - writes_before[c], reads[c] - reads_before[c]));
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'h0ABC, "IDLE_LIMIT through jtag_trst_n");
    figure = $sformatf("IDCODE selected, RUN cleared; BIST ran to its end: %s", result_text(status));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("PRODUCTION FAIL (none): no +test given");
      $finish;
    end
    label = test_name;
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    void'($value$plusargs("stuck_row=%d", stuck_row));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("mask_macro=%d", mask_macro));
    void'($value$plusargs("mask_bit=%d", mask_bit));
    void'($value$plusargs("short_macro=%d", short_macro));
    void'($value$plusargs("short_from=%d", short_from));
    void'($value$plusargs("short_to=%d", short_to));
    void'($value$plusargs("coupling_macro=%d", coupling_macro));
    void'($value$plusargs("coupling_aggressor=%d", coupling_aggressor));
    void'($value$plusargs("coupling_victim=%d", coupling_victim));
    void'($value$plusargs("coupling_bit=%d", coupling_bit));
    if (stuck_macro > 7 || stuck_row > ROWS - 1 || stuck_bit > 63 || mask_macro > 7 || mask_bit > 63 ||
        short_macro > 7 || short_from > ROWS - 1 || short_to > ROWS - 1 ||
        coupling_macro > 7 || coupling_aggressor > ROWS - 1 || coupling_victim > ROWS - 1 || coupling_bit > 63)
      fail("a planted fault lies outside the eight 64 x 64 macros");

    power_on_reset();

    case (test_name)
      "bist_tap":             test_bist_tap();
      "reset_run_rises":      test_reset_run_rises();
      "reset_run_across":     test_reset_run_across();
      "reset_run_requested":  test_reset_run_requested();
      "reset_after_run":      test_reset_after_run();
      "reset_run_at_release": test_reset_run_at_release();
      "reset_axi_write":      test_reset_axi_write();
      "reset_axi_at_fall":    test_reset_axi_at_fall();
      "tap_idcode_trst":      test_tap_idcode_trst();
      "tap_idcode_tlr":       test_tap_idcode_tlr();
      "tap_bypass":           test_tap_bypass();
      "tap_ir_capture":       test_tap_ir_capture();
      "tap_registers":        test_tap_registers();
      "tap_trst_mid_scan":    test_tap_trst_mid_scan();
      default:                fail($sformatf("unknown test %s", test_name));
    endcase

    finish_test();
  end

endmodule
