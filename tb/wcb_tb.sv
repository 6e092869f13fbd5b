// ============================================================================
// wcb_tb.sv    Self-checking top-level testbench of wcb
// ============================================================================

module wcb_tb;

  import wcb_tb_pkg::*;
  import wcb_ref_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real     period_ns = 1.25;
  string   test_name = "random";
  int      seed      = 1;
  bit      verbose   = 1'b0;
  int      entries   = ENTRIES_ASSUMED;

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
  // Failure reporting
  // ==========================================================================

  int      error_count  = 0;
  longint  edge_index         = 0;
  event    tick;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL edge %0d: %s", edge_index, text);
  endfunction

  // ==========================================================================
  // Snapshot of the ports just prior each clk edge_index
  // ==========================================================================

  typedef struct {
    logic         rst_n;
    logic         axi_rst_n;
    logic         clk_phase;
    logic [3:0]   elem_valid;
    logic [3:0]   elem_ready;
    logic         rfo_valid;
    logic [41:0]  rfo_line;
    logic [5:0]   rfo_id;
    logic         rfo_credit;
    logic         rfo_active;
    logic         rfo_recall_valid;
    logic [5:0]   rfo_recall_id;
    logic         rfo_recall_ack;
    logic         rfo_recall_drain;
    logic         fill_valid;
    logic         fill_ready;
    logic [5:0]   fill_id;
    logic         drain_req;
    logic         drain_grant;
    logic         drain_valid;
    logic [41:0]  drain_line;
    logic [511:0] drain_data;
    logic [63:0]  drain_mask;
    logic         drain_dest;
    logic         drain_done;
    logic         awvalid;
    logic         awready;
    logic         wvalid;
    logic         wready;
    logic         bvalid;
    logic         bready;
    logic [1:0]   bresp;
    logic         arvalid;
    logic         arready;
    logic         rvalid;
    logic         rready;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
  } snapshot_t;

  snapshot_t snap_next;
  snapshot_t snap_prev;

  function automatic snapshot_t take_snapshot();
    snapshot_t s;
    s.rst_n            = rst_n;
    s.axi_rst_n        = axi_rst_n;
    s.clk_phase        = clk_phase;
    s.elem_valid       = elem_valid;
    s.elem_ready       = elem_ready;
    s.rfo_valid        = rfo_valid;
    s.rfo_line         = rfo_line;
    s.rfo_id           = rfo_id;
    s.rfo_credit       = rfo_credit;
    s.rfo_active       = rfo_active;
    s.rfo_recall_valid = rfo_recall_valid;
    s.rfo_recall_id    = rfo_recall_id;
    s.rfo_recall_ack   = rfo_recall_ack;
    s.rfo_recall_drain = rfo_recall_drain;
    s.fill_valid       = fill_valid;
    s.fill_ready       = fill_ready;
    s.fill_id          = fill_id;
    s.drain_req        = drain_req;
    s.drain_grant      = drain_grant;
    s.drain_valid      = drain_valid;
    s.drain_line       = drain_line;
    s.drain_data       = drain_data;
    s.drain_mask       = drain_mask;
    s.drain_dest       = drain_dest;
    s.drain_done       = drain_done;
    s.awvalid          = axi_awvalid;
    s.awready          = axi_awready;
    s.wvalid           = axi_wvalid;
    s.wready           = axi_wready;
    s.bvalid           = axi_bvalid;
    s.bready           = axi_bready;
    s.bresp            = axi_bresp;
    s.arvalid          = axi_arvalid;
    s.arready          = axi_arready;
    s.rvalid           = axi_rvalid;
    s.rready           = axi_rready;
    s.rdata            = axi_rdata;
    s.rresp            = axi_rresp;
    return s;
  endfunction

  // ==========================================================================
  // Shared state
  // ==========================================================================

  random_source rng;
  wcb_reference reference;

  // reset tracking, in clk edges and in fabric edges
  bit      armed              = 1'b0;
  int      core_low_count     = 0;
  int      core_high_count    = 0;
  int      axi_low_count      = 0;
  int      axi_high_count     = 0;
  longint  core_release_edge  = -1;
  bit      core_events        = 1'b0;
  bit      axi_events         = 1'b0;
  bit      core_quiet         = 1'b0;
  bit      axi_quiet          = 1'b0;
  bit      rfo_active_seen    = 1'b0;
  longint  quiet_windows[$];

  // elements
  beat_t   beat_queue[$];
  beat_t   offer;
  bit      offer_active       = 1'b0;
  int      idle_left          = 0;
  longint  beat_count         = 0;
  longint  elements_accepted  = 0;
  longint  offered_edges      = 0;
  longint  stalled_edges      = 0;
  bit      count_stalls       = 1'b0;
  longint  last_accept_edge   = -1;
  logic [511:0] byte_counter[logic [41:0]];

  // per-beat record for the latency conditions
  typedef struct {
    longint accepted;
    bit     conflict;
    int     groups;
  } beat_record_t;
  beat_record_t beat_records[$];

  // per-element record for the merge latency
  typedef struct {
    longint      accepted;
    longint      beat;
    int          column;
    logic [41:0] line;
    logic [7:0]  be;
    logic [63:0] data;
    longint      written;
  } latency_record_t;
  latency_record_t latency_records[$];
  int      match_pending[8][$];
  bit      fill_delay_edges[longint];
  longint  excluded_from[$];
  longint  excluded_to[$];

  // L2 model
  typedef struct {
    int          id;
    logic [41:0] line;
    longint      sampled;
    longint      due;
    bit          held;
  } rfo_request_t;

  typedef struct {
    logic [41:0]  line;
    logic [511:0] data;
    logic [63:0]  mask;
    longint       due;
    bit           written;
  } open_beat_t;

  typedef struct {
    longint    at;
    int        id;
    int        expect_drain;
  } recall_plan_t;

  typedef struct {
    longint      due;
    longint      sampled;
    int          id;
    int          expect_drain;
  } recall_wait_t;

  typedef struct {
    longint       at;
    int           id;
    logic [511:0] data;
  } recent_fill_t;

  bit           l2_started         = 1'b0;
  int           l2_initial_credits = 32;
  bit           l2_credit_on_fill  = 1'b1;
  int           l2_credit_pending  = 0;
  int           l2_round_trip_min  = 8;
  int           l2_round_trip_max  = 8;
  bit           l2_exact_round_trip = 1'b0;
  int           l2_grant_percent   = 100;
  int           l2_stray_grant_percent = 0;
  int           l2_done_min        = 1;
  int           l2_done_max        = 2;
  bit           l2_done_hold       = 1'b0;
  bit           l2_hold_line[logic [41:0]];
  logic [511:0] l2_memory[logic [41:0]];
  rfo_request_t l2_requests[$];
  bit           fill_busy          = 1'b0;
  rfo_request_t fill_current;
  bit           fill_is_error      = 1'b0;
  int           fill_error_id      = -1;
  open_beat_t   l2_open_beats[$];
  longint       grant_edges[$];
  longint       grants_total       = 0;
  longint       dones_total        = 0;
  recall_plan_t recall_plans[$];
  recall_wait_t recall_waits[$];
  int           recall_after_fill_id = -1;
  int           recall_after_fill_expect = 0;
  recent_fill_t recent_fills[$];
  longint       rfo_edges[$];
  longint       fill_edges[$];
  longint       fill_pending_at[$];
  longint       fill_pending_index[$];
  logic [511:0] id_fill_data[64];
  longint       last_fill_accept_edge = -1;
  longint       any_fill_accept_edge = -1;
  int           last_recall_drain  = -1;
  int           recall_answers     = 0;
  longint       beats_drained      = 0;
  longint       fills_late         = 0;
  longint       id_fill_edge[64];

  // RFOs and drain beats at the ports, kept while port_log_on is set
  typedef struct {
    longint      at;
    int          id;
    logic [41:0] line;
  } rfo_event_t;

  typedef struct {
    longint       at;
    logic [41:0]  line;
    logic [63:0]  mask;
    logic         dest;
    logic [511:0] data;
  } beat_event_t;

  bit           port_log_on    = 1'b0;
  rfo_event_t   rfo_log[$];
  beat_event_t  beat_log[$];

  // first drain beat of one line
  logic [41:0]  watch_line     = '0;
  logic [63:0]  watch_mask     = '0;
  bit           watch_seen     = 1'b0;
  int           watch_rfos     = 0;

  // macro writes to one row in the three edges after its fill
  int           fill_watch_row = -1;
  logic [63:0]  fill_watch_mask [8];

  // every macro write to two rows, for the fill hazard test
  int           hazard_row = -1;
  int           hazard_second_row = -1;
  wcb_macro_probe::write_event_t hazard_writes[$];

  // first edge at which drain_req is sampled high once armed
  bit           request_armed  = 1'b0;
  longint       request_edge   = -1;

  // figures
  int      worst_drain_latency = 0;
  int      worst_merge_latency = 0;
  int      merge_latency_count = 0;
  int      merge_latency_fill_count = 0;

  // BIST watch
  bit      bist_watch          = 1'b0;
  bit      tap_running_seen    = 1'b0;
  bit      bist_done_since_reset = 1'b0;
  longint  bist_first_running  = -1;
  longint  bist_last_running   = -1;
  longint  bist_busy_edges[$];
  longint  bist_start_seen     = -1;
  int      bist_row0_writes[longint];

  // BIST length and write order
  localparam int BIST_WRITE_TO_DONE    = 1685;
  localparam int BIST_WRITES_PER_MACRO = 1344;
  longint  bist_done_edge      = -1;
  bit      march_log_on        = 1'b0;
  wcb_macro_probe::write_event_t march_writes[$];

  // ==========================================================================
  // Clock, probe cycle and watchdog
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    wcb_macro_probe::cycle    = 1;
    wcb_macro_probe::trace_on = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  longint watchdog_edges = 20000;

  always @(posedge clk)
    if (edge_index > watchdog_edges) begin
      fail($sformatf("watchdog: run did not finish within %0d edges", watchdog_edges));
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // Inputs are driven a quarter period after each edge_index and outputs are
  // sampled a quarter period prior the next, so every event is judged at
  // the edge_index where the design samples it.
  initial begin
    #(period_ns / 4.0);
    snap_next = take_snapshot();
    snap_prev = snap_next;
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      edge_index++;
      wcb_macro_probe::cycle = edge_index + 1;
      process_edge(snap_next);
      -> tick;
      #(period_ns / 2.0);
      snap_next = take_snapshot();
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(tick);
  endtask

  // ==========================================================================
  // Element data
  // ==========================================================================

  // Each byte of a line takes successive values, so two runs of writes to a
  // line never leave the same bytes and the drain beat names its elements.
  // The column's counts are read and written back once, which keeps the
  // code that each call expands to small.
  function automatic lane_t make_lane(logic [41:0] line, int column, logic [7:0] be);
    lane_t       lane;
    logic [63:0] noise;
    logic [63:0] counts;
    noise      = rng.next();
    lane.valid = 1'b1;
    lane.addr  = {line, 3'(column), 3'b000};
    lane.be    = be;
    if (!byte_counter.exists(line))
      byte_counter[line] = line_pattern(~line);
    counts = byte_counter[line][64*column +: 64];
    for (int j = 0; j < 8; j++) begin
      lane.data[8*j +: 8] = be[j] ? counts[8*j +: 8] : noise[8*j +: 8];
      if (be[j])
        counts[8*j +: 8] = counts[8*j +: 8] + 8'd1;
    end
    byte_counter[line][64*column +: 64] = counts;
    return lane;
  endfunction

  function automatic logic [41:0] fresh_line();
    logic [41:0] line;
    line = 42'(rng.next());
    return line;
  endfunction

  task automatic push_beat(beat_t beat);
    beat_queue.push_back(beat);
  endtask

  task automatic push_idle(int cycles);
    beat_t beat;
    if (cycles <= 0)
      return;
    beat      = empty_beat();
    beat.hold = cycles;
    beat_queue.push_back(beat);
  endtask

  task automatic wait_beats_sent(int limit = 4000);
    longint start = edge_index;
    while (beat_queue.size() > 0 || offer_active || idle_left > 0) begin
      @(tick);
      if (edge_index - start > limit) begin
        fail("element beats not accepted in time");
        return;
      end
    end
  endtask

  // two beats of four lanes in distinct columns write one whole line
  task automatic push_full_line(logic [41:0] line);
    int    order [8];
    beat_t beat;
    for (int c = 0; c < 8; c++)
      order[c] = c;
    for (int c = 7; c > 0; c--) begin
      int j = rng.range(0, c);
      int t = order[c];
      order[c] = order[j];
      order[j] = t;
    end
    for (int half = 0; half < 2; half++) begin
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(line, order[4*half + i], 8'hFF);
      push_beat(beat);
    end
  endtask

  function automatic logic [7:0] random_be(int full_percent);
    logic [7:0] be;
    if (rng.chance(full_percent))
      return 8'hFF;
    be = 8'(rng.next());
    if (be == 0)
      be = 8'h01 << rng.range(0, 7);
    return be;
  endfunction

  // ==========================================================================
  // Per-edge_index processing
  // ==========================================================================

  task automatic process_edge(snapshot_t s);
    bit fabric;
    fabric = s.clk_phase;

    // reset tracking
    if (!s.rst_n) begin
      core_low_count++;
      core_high_count = 0;
    end else begin
      core_high_count++;
      if (core_high_count == 1) begin
        core_release_edge = edge_index;
        core_low_count    = 0;
      end
    end
    core_quiet  = core_low_count >= CORE_RESET_GRACE + 1 || (core_high_count >= 1 && core_high_count <= CORE_RESET_GRACE);
    core_events = core_high_count > CORE_RESET_GRACE;
    if (core_low_count == CORE_RESET_GRACE + 1)
      armed = 1'b1;

    if (fabric) begin
      if (!(s.rst_n && s.axi_rst_n)) begin
        axi_low_count++;
        axi_high_count = 0;
      end else begin
        axi_high_count++;
        if (axi_high_count == 1)
          axi_low_count = 0;
      end
      axi_quiet  = axi_low_count >= 4 || (axi_high_count >= 1 && axi_high_count <= 2);
      axi_events = axi_high_count >= 3;
    end

    if (armed)
      check_core_outputs(s);

    if (core_events) begin
      core_events_at_edge(s);
    end else begin
      if (armed && s.elem_valid != 0 && s.elem_ready[0])
        fail("element accepted while the core is in reset");
    end

    process_trace();

    if (fabric)
      axi_step(s);

    drive_next(s);
    snap_prev = s;
  endtask

  // --------------------------------------------------------------------------
  // Output rules
  // --------------------------------------------------------------------------

  task automatic check_core_outputs(snapshot_t s);
    if (!$isunknown(s.elem_ready) && s.elem_ready != 4'h0 && s.elem_ready != 4'hF)
      fail($sformatf("elem_ready bits differ: %b", s.elem_ready));
    if (core_quiet) begin
      if (s.elem_ready !== 4'h0 || s.fill_ready !== 1'b0 || s.drain_req !== 1'b0 || s.drain_valid !== 1'b0 ||
          s.rfo_valid !== 1'b0 || s.rfo_active !== 1'b0 || s.rfo_recall_ack !== 1'b0)
        fail($sformatf("output active in core reset: elem_ready %b fill_ready %b drain_req %b drain_valid %b rfo_valid %b rfo_active %b rfo_recall_ack %b",
                       s.elem_ready, s.fill_ready, s.drain_req, s.drain_valid, s.rfo_valid, s.rfo_active, s.rfo_recall_ack));
    end else if (core_events) begin
      if ($isunknown({s.elem_ready, s.fill_ready, s.drain_req, s.drain_valid, s.rfo_valid, s.rfo_active, s.rfo_recall_ack}))
        fail("unknown value on a control output");
    end
    if (bist_watch && (s.fill_ready || s.drain_req || s.elem_ready[0]))
      bist_busy_edges.push_back(edge_index);

    // fill_ready rises at the clk edge that sets done
    if (bist_start_seen >= 0 && bist_done_edge < 0 && s.fill_ready === 1'b1)
      bist_done_edge = edge_index - 1;
  endtask

  // --------------------------------------------------------------------------
  // Core-side events
  // --------------------------------------------------------------------------

  task automatic core_events_at_edge(snapshot_t s);
    string  text;
    longint committed;

    // elements
    if (offer_active) begin
      offered_edges++;
      if (!s.elem_ready[0] && count_stalls)
        stalled_edges++;
    end
    if (verbose && offer_active && !s.elem_ready[0])
      $display("%0d: elem_ready low", edge_index);
    if (s.elem_valid != 0 && s.elem_ready[0]) begin
      if (!offer_active)
        fail("element accepted that the bench did not offer");
      else
        accept_beat(offer);
      offer_active = 1'b0;
    end

    // recall answers
    if (recall_waits.size() > 0 && recall_waits[0].due < edge_index) begin
      fail($sformatf("recall of entry %0d not answered at Q+2", recall_waits[0].id));
      void'(recall_waits.pop_front());
    end
    if (verbose && s.rfo_recall_valid)
      $display("%0d: recall id %0d sampled", edge_index, s.rfo_recall_id);
    if (s.rfo_recall_ack) begin
      if (verbose)
        $display("%0d: recall ack drain %0d", edge_index, s.rfo_recall_drain);
      if (recall_waits.size() == 0 || recall_waits[0].due != edge_index)
        fail("rfo_recall_ack with no recall due");
      else begin
        recall_wait_t w = recall_waits.pop_front();
        bit allow_zero;
        bit allow_one;
        bit give_up;
        reference.recall_outcomes(w.id, w.sampled, allow_zero, allow_one, give_up);
        if ($isunknown(s.rfo_recall_drain) || (s.rfo_recall_drain ? !allow_one : !allow_zero))
          fail($sformatf("recall of entry %0d sampled at edge %0d answered drain %b, no state of the entry allows it (expected %s)",
                         w.id, w.sampled, s.rfo_recall_drain, allow_zero ? "0" : "1"));
        else if (w.expect_drain != 2 && s.rfo_recall_drain !== 1'(w.expect_drain))
          fail($sformatf("recall of entry %0d sampled at edge %0d answered drain %0d, expected %0d",
                         w.id, w.sampled, s.rfo_recall_drain, w.expect_drain));
        else if (!s.rfo_recall_drain && give_up)
          reference.recall_give_up(w.id, edge_index);
        last_recall_drain = int'(s.rfo_recall_drain);
        recall_answers++;
      end
    end

    // rfo_active stays up once it is up
    if (s.rfo_active)
      rfo_active_seen = 1'b1;
    else if (rfo_active_seen)
      fail("rfo_active fell outside reset");

    // credits reach the counter only once L2 has seen rfo_active
    if (s.rfo_credit)
      reference.credit();

    // RFO
    if (s.rfo_valid === 1'b1) begin
      rfo_request_t request;
      if (verbose)
        $display("%0d: RFO id %0d line %h", edge_index, s.rfo_id, s.rfo_line);
      text = reference.rfo(edge_index, int'(s.rfo_id), s.rfo_line);
      if (text != "")
        fail(text);
      rfo_edges.push_back(edge_index);
      if (port_log_on)
        rfo_log.push_back('{edge_index, int'(s.rfo_id), s.rfo_line});
      if (s.rfo_line == watch_line)
        watch_rfos++;
      request.id      = int'(s.rfo_id);
      request.line    = s.rfo_line;
      request.sampled = edge_index;
      request.due     = edge_index + (l2_exact_round_trip ? l2_round_trip_min : rng.range(l2_round_trip_min, l2_round_trip_max));
      request.held    = l2_hold_line.exists(s.rfo_line);
      insert_request(request);
    end

    // fill, at most every second cycle
    if (any_fill_accept_edge == edge_index - 1 && s.fill_ready !== 1'b0)
      fail($sformatf("fill_ready high in the cycle after the fill accepted at edge %0d", any_fill_accept_edge));
    if (s.fill_valid && s.fill_ready) begin
      any_fill_accept_edge = edge_index;
      if (!fill_busy)
        fail("fill accepted that the bench did not drive");
      else if (fill_is_error) begin
        // FILLS counts a dropped fill as well, since it was accepted
        reference.fills++;
        fill_is_error = 1'b0;
      end else begin
        if (verbose)
          $display("%0d: fill id %0d", edge_index, fill_current.id);
        reference.fill(edge_index, fill_current.id, fill_data);
        id_fill_edge[fill_current.id] = edge_index;
        id_fill_data[fill_current.id] = fill_data;
        foreach (reference.lines[reference.id_line[fill_current.id]].pending[k]) begin
          fill_pending_at.push_back(edge_index);
          fill_pending_index.push_back(reference.lines[reference.id_line[fill_current.id]].pending[k].index);
        end
        recent_fills.push_back('{edge_index, fill_current.id, fill_data});
        fill_edges.push_back(edge_index);
        last_fill_accept_edge = edge_index;
        if (l2_exact_round_trip && edge_index != fill_current.sampled + l2_round_trip_min)
          fills_late++;
        if (l2_credit_on_fill)
          l2_credit_pending++;
        if (recall_after_fill_id == fill_current.id) begin
          recall_plans.push_front('{edge_index + 1, fill_current.id, recall_after_fill_expect});
          recall_after_fill_id = -1;
        end
      end
      fill_busy = 1'b0;
    end

    // drain grant, with at most eight beats awaiting drain_done
    committed = grants_total - dones_total;
    if (s.drain_req && committed >= DRAIN_OUTSTANDING_LIMIT)
      fail($sformatf("drain_req high with %0d beats granted and not acknowledged", committed));

    // a line not granted stays requested, and only a grant or drain_done
    // changes the outstanding count
    if (core_high_count > CORE_RESET_GRACE + 1 && snap_prev.drain_req === 1'b1 && snap_prev.drain_grant !== 1'b1 &&
        s.drain_req !== 1'b1)
      fail("drain_req fell with no grant");
    if (request_armed && request_edge < 0 && s.drain_req === 1'b1)
      request_edge = edge_index;
    if (s.drain_grant && s.drain_req) begin
      grant_edges.push_back(edge_index);
      grants_total++;
    end

    // drain beat
    if (s.drain_valid === 1'b1) begin
      int latency;
      if (grant_edges.size() == 0)
        fail("drain beat with no grant");
      else begin
        latency = int'(edge_index - 1 - grant_edges.pop_front());
        if (latency > worst_drain_latency)
          worst_drain_latency = latency;
        if (latency > DRAIN_LATENCY_LIMIT)
          fail($sformatf("drain latency %0d cycles over the limit of %0d", latency, DRAIN_LATENCY_LIMIT));
        else if (latency != DRAIN_LATENCY_CYCLES)
          fail($sformatf("drain latency %0d cycles, the design gives %0d in every case", latency, DRAIN_LATENCY_CYCLES));
      end
      if (verbose)
        $display("%0d: drain line %h mask %h dest %0d", edge_index, s.drain_line, s.drain_mask, s.drain_dest);
      if (port_log_on)
        beat_log.push_back('{edge_index - 1, s.drain_line, s.drain_mask, s.drain_dest, s.drain_data});
      if (s.drain_line == watch_line && !watch_seen) begin
        watch_mask = s.drain_mask;
        watch_seen = 1'b1;
      end
      text = reference.drain(edge_index - 1, s.drain_line, s.drain_data, s.drain_mask, s.drain_dest);
      if (text != "")
        fail(text);
      beats_drained++;
      l2_open_beats.push_back('{s.drain_line, s.drain_data, s.drain_mask, edge_index + rng.range(l2_done_min, l2_done_max), 1'b0});
    end
    if (grant_edges.size() > 0 && edge_index - 1 - grant_edges[0] >= DRAIN_LATENCY_CYCLES) begin
      fail($sformatf("grant at edge %0d gave no drain beat at edge %0d", grant_edges[0], grant_edges[0] + DRAIN_LATENCY_CYCLES));
      void'(grant_edges.pop_front());
    end

    // drain_done driven by the bench
    if (s.drain_done) begin
      text = reference.done(edge_index);
      if (text != "")
        fail(text);
      dones_total++;
    end
  endtask

  // requests are served in order of their due edge_index
  task automatic insert_request(rfo_request_t request);
    int place = l2_requests.size();
    for (int i = 0; i < l2_requests.size(); i++)
      if (l2_requests[i].due > request.due) begin
        place = i;
        break;
      end
    l2_requests.insert(place, request);
  endtask

  task automatic accept_beat(beat_t beat);
    beat_record_t record;
    if (verbose)
      for (int i = 0; i < 4; i++)
        if (beat.lane[i].valid)
          $display("%0d: lane %0d line %h column %0d be %h", edge_index, i, beat.lane[i].addr[47:6], beat.lane[i].addr[5:3], beat.lane[i].be);
    beat_count++;
    last_accept_edge = edge_index;
    record.accepted = edge_index;
    record.conflict = beat_has_column_conflict(beat);
    record.groups   = beat_groups(beat);
    beat_records.push_back(record);
    for (int i = 0; i < 4; i++)
      if (beat.lane[i].valid) begin
        latency_record_t element;
        reference.accept(edge_index, beat_count - 1, beat.lane[i].addr, beat.lane[i].data, beat.lane[i].be);
        elements_accepted++;
        if (beat.lane[i].be != 0) begin
          element.accepted = edge_index;
          element.beat     = beat_count - 1;
          element.column   = int'(beat.lane[i].addr[5:3]);
          element.line     = beat.lane[i].addr[47:6];
          element.be       = beat.lane[i].be;
          element.data     = beat.lane[i].data;
          element.written  = -1;
          latency_records.push_back(element);
          match_pending[element.column].push_back(latency_records.size() - 1);
        end
      end
  endtask

  // --------------------------------------------------------------------------
  // Macro write trace
  // --------------------------------------------------------------------------

  task automatic process_trace();
    foreach (wcb_macro_probe::writes[k]) begin
      wcb_macro_probe::write_event_t w = wcb_macro_probe::writes[k];
      if (w.column < 0 || w.column > 7) begin
        fail($sformatf("macro write with column %0d: the macro instance path names no column", w.column));
        continue;
      end
      // March C- opens with zeros written to row 0 of all eight macros at once
      if (bist_start_seen < 0 && w.row == 0 && w.mask == '1 && w.data == '0) begin
        bist_row0_writes[w.cycle] = (bist_row0_writes.exists(w.cycle) ? bist_row0_writes[w.cycle] : 0) + 1;
        if (bist_row0_writes[w.cycle] == 8) begin
          bist_start_seen = w.cycle;
          bist_done_edge  = -1;
          if (reference.pending_elements() != 0 || grant_edges.size() != 0)
            fail($sformatf("BIST started with %0d accepted elements not drained", reference.pending_elements()));
        end
      end
      if (verbose)
        $display("%0d: macro write column %0d row %0d mask %h", w.cycle, w.column, w.row, w.mask);
      if (w.row == hazard_row || w.row == hazard_second_row)
        hazard_writes.push_back(w);
      if (w.row == fill_watch_row && id_fill_edge[w.row] >= 0 && w.cycle > id_fill_edge[w.row] &&
          w.cycle <= id_fill_edge[w.row] + 3)
        fill_watch_mask[w.column] |= w.mask;
      foreach (recent_fills[f])
        if (recent_fills[f].id == w.row && w.cycle == recent_fills[f].at + 3 &&
            w.mask != 0 && ((w.data ^ recent_fills[f].data[64*w.column +: 64]) & w.mask) == 0)
          fill_delay_edges[w.cycle] = 1'b1;
      for (int p = 0; p < match_pending[w.column].size(); p++) begin
        int index = match_pending[w.column][p];
        logic [63:0] bits = bytes_to_bits(latency_records[index].be);
        if (latency_records[index].accepted < w.cycle && (w.mask & bits) == bits &&
            ((w.data ^ latency_records[index].data) & bits) == 0) begin
          latency_records[index].written = w.cycle;
          match_pending[w.column].delete(p);
          p--;
        end
      end
    end
    if (march_log_on && bist_start_seen >= 0)
      foreach (wcb_macro_probe::writes[k])
        if (wcb_macro_probe::writes[k].cycle >= bist_start_seen &&
            wcb_macro_probe::writes[k].cycle <= bist_start_seen + BIST_WRITE_TO_DONE)
          march_writes.push_back(wcb_macro_probe::writes[k]);
    wcb_macro_probe::writes.delete();
    for (int c = 0; c < 8; c++)
      while (match_pending[c].size() > 0 && edge_index - latency_records[match_pending[c][0]].accepted > 200)
        void'(match_pending[c].pop_front());
    while (recent_fills.size() > 0 && recent_fills[0].at < edge_index - 8)
      void'(recent_fills.pop_front());
  endtask

  // --------------------------------------------------------------------------
  // Inputs for the next edge_index
  // --------------------------------------------------------------------------

  task automatic drive_next(snapshot_t s);
    clk_phase = ~s.clk_phase;

    if (!core_events) begin
      rfo_credit       = 1'b0;
      rfo_recall_valid = 1'b0;
      fill_valid       = 1'b0;
      drain_grant      = 1'b0;
      drain_done       = 1'b0;
    end else
      drive_l2(s);

    drive_elements();
  endtask

  task automatic drive_l2(snapshot_t s);
    // initial credits once rfo_active has been seen
    if (!l2_started && s.rfo_active) begin
      l2_started = 1'b1;
      l2_credit_pending += l2_initial_credits;
    end
    if (l2_started && l2_credit_pending > 0 && reference.credits < CREDIT_LIMIT) begin
      rfo_credit = 1'b1;
      l2_credit_pending--;
    end else
      rfo_credit = 1'b0;

    // fill: the oldest due request that is not held
    if (!fill_busy) begin
      for (int i = 0; i < l2_requests.size(); i++) begin
        if (l2_requests[i].held && l2_hold_line.exists(l2_requests[i].line))
          continue;
        if (l2_requests[i].due > edge_index + 1)
          break;
        if (recall_open(l2_requests[i].id, edge_index + 1))
          continue;
        fill_current = l2_requests[i];
        l2_requests.delete(i);
        fill_busy = 1'b1;
        fill_is_error = 1'b0;
        break;
      end
      if (fill_busy) begin
        if (!l2_memory.exists(fill_current.line))
          l2_memory[fill_current.line] = line_pattern(fill_current.line);
        fill_id   = 6'(fill_current.id);
        fill_data = l2_memory[fill_current.line];
      end else if (fill_error_id >= 0) begin
        fill_busy     = 1'b1;
        fill_is_error = 1'b1;
        fill_current.id = fill_error_id;
        fill_id       = 6'(fill_error_id);
        fill_data     = rng.wide();
        fill_error_id = -1;
      end
    end
    fill_valid = fill_busy;

    // grants
    if (l2_grant_percent >= 100)
      drain_grant = 1'b1;
    else
      drain_grant = rng.chance(l2_grant_percent) || rng.chance(l2_stray_grant_percent);

    // drain_done in beat order; the beat is written to memory with it
    drain_done = 1'b0;
    if (!l2_done_hold && l2_open_beats.size() > 0 && l2_open_beats[0].due <= edge_index + 1) begin
      open_beat_t beat = l2_open_beats.pop_front();
      if (!beat.written)
        l2_write_beat(beat);
      drain_done = 1'b1;
    end

    // recalls
    rfo_recall_valid = 1'b0;
    if (recall_plans.size() > 0 && recall_plans[0].at <= edge_index + 1 &&
        !(fill_busy && !fill_is_error && fill_current.id == recall_plans[0].id)) begin
      recall_plan_t plan = recall_plans.pop_front();
      if (!recall_legal(plan.id)) begin
        if (plan.expect_drain != 2)
          fail($sformatf("bench: planned recall of entry %0d (state %s) breaks the rules of L2",
                         plan.id, reference.id_state[plan.id].name()));
      end else begin
        recall_wait_t w;
        rfo_recall_valid = 1'b1;
        rfo_recall_id    = 6'(plan.id);
        w.sampled      = edge_index + 1;
        w.due          = edge_index + 1 + 2;
        w.id           = plan.id;
        w.expect_drain = plan.expect_drain;
        recall_waits.push_back(w);
      end
    end
  endtask

  // L2 recalls an identifier for the line of its latest RFO, once that RFO
  // has been filled; an entry that has given up its line may be recalled again
  function automatic bit recall_legal(int id);
    return reference.id_state[id] == ID_OWNED || reference.id_state[id] == ID_REQUEST ||
           reference.id_state[id] == ID_FREE;
  endfunction

  function automatic bit recall_open(int id, longint at);
    foreach (recall_waits[k])
      if (recall_waits[k].id == id && recall_waits[k].sampled <= at && recall_waits[k].due >= at)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void l2_write_beat(open_beat_t beat);
    logic [511:0] old;
    if (!l2_memory.exists(beat.line))
      l2_memory[beat.line] = line_pattern(beat.line);
    old = l2_memory[beat.line];
    for (int b = 0; b < 64; b++)
      if (beat.mask[b])
        old[8*b +: 8] = beat.data[8*b +: 8];
    l2_memory[beat.line] = old;
  endfunction

  // Another core takes a line that this block released. L2 first writes
  // every beat of the line that it has received, acknowledged or not.
  function automatic void other_core_writes(logic [41:0] line);
    foreach (l2_open_beats[k])
      if (l2_open_beats[k].line == line && !l2_open_beats[k].written) begin
        l2_write_beat(l2_open_beats[k]);
        l2_open_beats[k].written = 1'b1;
      end
    l2_memory[line] = rng.wide();
  endfunction

  task automatic drive_elements();
    bit may_offer;
    may_offer = core_events || core_low_count > CORE_RESET_GRACE || (core_high_count >= 1 && core_high_count <= CORE_RESET_GRACE);
    if (!offer_active && may_offer) begin
      if (idle_left > 0)
        idle_left--;
      else if (beat_queue.size() > 0) begin
        beat_t beat = beat_queue.pop_front();
        bit any = 1'b0;
        for (int i = 0; i < 4; i++)
          any |= beat.lane[i].valid;
        if (any) begin
          offer        = beat;
          offer_active = 1'b1;
        end else
          idle_left = beat.hold > 0 ? beat.hold - 1 : 0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      elem_valid[i]           = offer_active && offer.lane[i].valid;
      elem_addr[48*i +: 48]   = offer_active ? offer.lane[i].addr : '0;
      elem_data[64*i +: 64]   = offer_active ? offer.lane[i].data : '0;
      elem_be[8*i +: 8]       = offer_active ? offer.lane[i].be   : '0;
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master on the fabric clock
  // ==========================================================================

  axi_op   axi_queue[$];
  axi_op   axi_current   = null;
  bit      axi_aw_done   = 1'b0;
  bit      axi_w_done    = 1'b0;
  bit      axi_ar_done   = 1'b0;
  int      axi_age       = 0;
  int      axi_aw_delay  = 0;
  int      axi_w_delay   = 0;
  int      axi_ready_percent = 100;
  bit      axi_abort_request = 1'b0;
  bit      axi_prev_valid = 1'b0;

  // AXI outputs must change only just after a fabric edge_index, so the values
  // seen prior this fabric edge_index equal those seen one clk edge_index earlier.
  task automatic axi_step(snapshot_t s);
    bit aw_before;
    bit w_before;
    bit ar_before;
    aw_before = axi_aw_done;
    w_before  = axi_w_done;
    ar_before = axi_ar_done;

    if (armed && axi_prev_valid && axi_events &&
        {s.awready, s.wready, s.bvalid, s.bresp, s.arready, s.rvalid, s.rdata, s.rresp} !==
        {snap_prev.awready, snap_prev.wready, snap_prev.bvalid, snap_prev.bresp, snap_prev.arready, snap_prev.rvalid, snap_prev.rdata, snap_prev.rresp})
      fail("AXI output changed after a clk edge that is not a fabric clock edge");
    axi_prev_valid = 1'b1;

    if (armed && axi_quiet) begin
      if ((s.awvalid && s.awready) || (s.wvalid && s.wready) || (s.arvalid && s.arready) || s.bvalid || s.rvalid)
        fail("AXI transfer or response while a reset of the AXI slave is asserted");
    end else if (axi_events) begin
      if (axi_current != null && axi_current.write) begin
        if (s.awvalid && s.awready)
          axi_aw_done = 1'b1;
        if (s.wvalid && s.wready)
          axi_w_done = 1'b1;
        if (s.bvalid && !(aw_before && w_before))
          fail("bvalid prior the address and data of the write were accepted");
        if (s.bvalid && s.bready && aw_before && w_before) begin
          axi_current.resp = s.bresp;
          axi_current.done = 1'b1;
          axi_current = null;
        end
      end else if (axi_current != null) begin
        if (s.arvalid && s.arready)
          axi_ar_done = 1'b1;
        if (s.rvalid && !ar_before)
          fail("rvalid prior the read address was accepted");
        if (s.rvalid && s.rready && ar_before) begin
          axi_current.rdata = s.rdata;
          axi_current.resp  = s.rresp;
          axi_current.done  = 1'b1;
          axi_current = null;
        end
      end else if (armed && (s.bvalid || s.rvalid))
        fail("AXI response with no transfer in flight");
    end

    if (axi_abort_request) begin
      if (axi_current != null)
        axi_current.aborted = 1'b1;
      axi_current = null;
      axi_abort_request = 1'b0;
    end

    if (axi_current == null && axi_queue.size() > 0 && !(axi_low_count >= 1 && axi_low_count <= 3)) begin
      axi_current = axi_queue.pop_front();
      axi_current.started    = 1'b1;
      axi_current.start_edge = edge_index;
      axi_aw_done  = 1'b0;
      axi_w_done   = 1'b0;
      axi_ar_done  = 1'b0;
      axi_age      = 0;
      axi_aw_delay = axi_ready_percent < 100 ? rng.range(0, 2) : 0;
      axi_w_delay  = axi_ready_percent < 100 ? rng.range(0, 2) : 0;
    end

    if (axi_current != null) begin
      axi_age++;
      if (axi_age > 400) begin
        fail($sformatf("AXI %s of 0x%03h not answered", axi_current.write ? "write" : "read", axi_current.addr));
        axi_current.aborted = 1'b1;
        axi_current = null;
      end
    end

    if (axi_current != null && axi_current.write) begin
      axi_awvalid = !axi_aw_done && axi_age > axi_aw_delay;
      axi_awaddr  = axi_current.addr;
      axi_wvalid  = !axi_w_done && axi_age > axi_w_delay;
      axi_wdata   = axi_current.data;
      axi_wstrb   = axi_current.strb;
      axi_bready  = axi_ready_percent >= 100 ? 1'b1 : rng.chance(axi_ready_percent);
      axi_arvalid = 1'b0;
      axi_rready  = 1'b0;
    end else if (axi_current != null) begin
      axi_arvalid = !axi_ar_done;
      axi_araddr  = axi_current.addr;
      axi_rready  = axi_ready_percent >= 100 ? 1'b1 : rng.chance(axi_ready_percent);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_bready  = 1'b0;
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_bready  = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready  = 1'b0;
    end
  endtask

  task automatic axi_run(axi_op op);
    axi_queue.push_back(op);
    while (!op.done && !op.aborted)
      @(tick);
    if (verbose)
      $display("%0d: AXI %s 0x%03h data 0x%08h resp %b", edge_index, op.write ? "write" : "read", op.addr,
               op.write ? op.data : op.rdata, op.resp);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] expect_resp = RESP_OKAY, bit check = 1'b1);
    axi_op op = new(1'b1, addr, data, strb);
    axi_run(op);
    if (check && op.done && op.resp !== expect_resp)
      fail($sformatf("AXI write of 0x%03h answered %b, expected %b", addr, op.resp, expect_resp));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = RESP_OKAY);
    axi_op op = new(1'b0, addr, '0, '0);
    axi_run(op);
    data = op.rdata;
    if (op.done && op.resp !== expect_resp)
      fail($sformatf("AXI read of 0x%03h answered %b, expected %b", addr, op.resp, expect_resp));
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
  endtask

  // ==========================================================================
  // TAP master on jtag_tck
  // ==========================================================================

  bit tap_in_reset = 1'b1;

  task automatic tap_clock(bit tms, bit tdi, output bit tdo, input bit shifting);
    jtag_tck = 1'b0;
    #(TCK_PERIOD_NS / 8.0);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD_NS * 3.0 / 8.0);
    tdo = jtag_tdo;
    if (verbose)
      $display("%0d: tck tms %b tdi %b tdo %b tdo_en %b shifting %b", edge_index, tms, tdi, jtag_tdo, jtag_tdo_en, shifting);
    if (jtag_tdo_en !== shifting)
      fail($sformatf("jtag_tdo_en is %b %s Shift-DR or Shift-IR", jtag_tdo_en, shifting ? "in" : "outside"));
    jtag_tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0);
  endtask

  task automatic tap_idle();
    bit tdo;
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_in_reset = 1'b0;
  endtask

  task automatic tap_reset_pin();
    jtag_trst_n = 1'b0;
    #(TCK_PERIOD_NS);
    jtag_trst_n  = 1'b1;
    tap_in_reset = 1'b1;
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    if (tap_in_reset)
      tap_idle();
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

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    if (tap_in_reset)
      tap_idle();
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

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR gave %b, IEEE 1149.1 requires 01 in the two low bits", captured));
  endtask

  task automatic tap_check_idcode_after_reset();
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after TAP reset reads 0x%08h", value[31:0]));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [63:0] value;
    logic [63:0] pattern;
    tap_instruction(code);
    pattern = 64'h0000_0000_0000_00B5;
    tap_dr(9, pattern, value);
    if (value[0] !== 1'b0 || value[8:1] !== pattern[7:0])
      fail($sformatf("bypass with instruction 0x%h shifted %b for %b", code, value[8:0], pattern[8:0]));
  endtask

  task automatic tap_bist_run(bit run);
    logic [63:0] value;
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, {63'b0, run}, value);
  endtask

  task automatic tap_bist_status(output logic [17:0] status);
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(18, 64'h0, value);
    status = value[17:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_fabric_phase();
    // leave the test thread just after a fabric edge_index
    while (!snap_prev.clk_phase)
      @(tick);
  endtask

  task automatic drop_core_state();
    reference.reset(edge_index);
    beat_queue.delete();
    offer_active = 1'b0;
    idle_left    = 0;
    for (int c = 0; c < 8; c++)
      match_pending[c].delete();
    l2_requests.delete();
    l2_open_beats.delete();
    grant_edges.delete();
    grants_total = 0;
    dones_total  = 0;
    recall_plans.delete();
    recall_waits.delete();
    recall_after_fill_id = -1;
    fill_busy     = 1'b0;
    fill_is_error = 1'b0;
    fill_error_id = -1;
    l2_started        = 1'b0;
    l2_credit_pending = 0;
    rfo_active_seen   = 1'b0;
    rfo_credit        = 1'b0;
    rfo_recall_valid  = 1'b0;
    fill_valid        = 1'b0;
    drain_grant       = 1'b0;
    drain_done        = 1'b0;
    for (int i = 0; i < 4; i++)
      elem_valid[i] = 1'b0;
  endtask

  // rst_n low for a number of clk edges; the L2 side is reset with it
  task automatic core_reset_begin();
    rst_n = 1'b0;
    bist_done_since_reset = 1'b0;
    excluded_from.push_back(edge_index - 12);
    drop_core_state();
    axi_abort_request = 1'b1;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    excluded_to.push_back(edge_index + 12);
  endtask

  task automatic core_reset(int length);
    core_reset_begin();
    wait_edges(length);
    core_reset_end();
  endtask

  task automatic axi_reset(int axi_cycles);
    wait_fabric_phase();
    axi_rst_n = 1'b0;
    axi_abort_request = 1'b1;
    wait_edges(2 * axi_cycles);
    axi_rst_n = 1'b1;
  endtask

  // first acceptance after rst_n rises, for the access in the first cycle
  task automatic element_after_core_reset();
    beat_t  beat;
    longint released;
    beat = empty_beat();
    beat.lane[0] = make_lane(fresh_line(), rng.range(0, 7), random_be(50));
    push_beat(beat);
    released = edge_index + 1;
    wait_beats_sent(60);
    if (last_accept_edge > released + CORE_RELEASE_EDGES)
      fail($sformatf("first element after rst_n accepted at edge %0d, %0d edges after rst_n was sampled high",
                     last_accept_edge, last_accept_edge - released));
  endtask

  // ==========================================================================
  // Run start and end
  // ==========================================================================

  task automatic start_run();
    logic [31:0] id;
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    jtag_tck    = 1'b0;
    jtag_tms    = 1'b1;

    // the TAP reset is asynchronous, so it must see a falling edge
    wait_edges(1);
    jtag_trst_n = 1'b0;
    // The core's registers take their reset at the third rising edge after
    // rst_n falls (specification, section 5.2). Until then the macro ports
    // carry the power-up state, which a netlist run starts from at random or
    // all ones, so read-write collisions are counted from that edge on.
    wait_edges(2);
    wcb_macro_probe::collisions = 0;
    wait_edges(38);
    jtag_trst_n = 1'b1;
    tap_in_reset = 1'b1;
    wait_fabric_phase();
    axi_rst_n = 1'b1;
    rst_n     = 1'b1;
    while (!core_events || !axi_events)
      @(tick);
    axi_read(REG_WCB_ID, id);
    entries = int'(id[7:0]);
    if (entries < 24 || entries > 48 || id[15:8] !== 8'h01 || id[31:16] !== 16'h0) begin
      fail($sformatf("WCB_ID reads 0x%08h", id));
      entries = ENTRIES_ASSUMED;
    end
    reference.entries = entries;
  endtask

  task automatic wait_quiet(int limit);
    longint start = edge_index;
    while (reference.pending_elements() > 0 || l2_open_beats.size() > 0 || beat_queue.size() > 0 || offer_active ||
           grant_edges.size() > 0 || fill_busy || l2_requests.size() > 0) begin
      @(tick);
      if (edge_index - start > limit) begin
        int waiting = 0;
        int owned   = 0;
        for (int id = 0; id < 64; id++) begin
          waiting += reference.id_state[id] == ID_WAIT;
          owned   += reference.id_state[id] == ID_OWNED;
        end
        fail($sformatf("not drained: %0d elements of %0d lines pending, %0d requests, %0d beats open, %0d entries wait, %0d owned, %0d credits",
                       reference.pending_elements(), reference.open_lines(), l2_requests.size(), l2_open_beats.size(),
                       waiting, owned, reference.credits));
        $display("  grants %0d dones %0d beats %0d, drain_req %b elem_ready %b", grants_total, dones_total, beats_drained, drain_req, elem_ready);
        return;
      end
    end
  endtask

  task automatic final_flush();
    logic [31:0] status;
    wait_beats_sent();
    l2_hold_line.delete();
    l2_done_hold = 1'b0;
    axi_write(REG_CONTROL, 32'h1);
    wait_quiet(6000);
    axi_write(REG_CONTROL, 32'h0);
    wait_edges(4);
    axi_read(REG_STATUS, status);
    if (status[5:0] !== 6'd0)
      fail($sformatf("STATUS shows %0d entries in use after the final flush", status[5:0]));
  endtask

  // --------------------------------------------------------------------------
  // Merge latency figure
  // --------------------------------------------------------------------------

  // The limit of four cycles holds for an element whose own beat has no lane
  // conflict, that waits behind no split beat and no beat short of free
  // entries, and that at most one fill delays. An element waits behind an
  // older beat only while that beat still holds the lookup stage, so the
  // beats it can wait behind form a chain: a beat is chained to the one
  // before when it was accepted before that beat's last lookup, which is
  // at the latest two edges ahead of its last macro write. The exclusions
  // are applied over that chain alone. A fill accepted at F holds the group
  // looked up at F+1 and stalls the lookup at F+2, so only fills that take a
  // column from the first beat of the chain until the element's own write
  // can delay it, and the element is left out when there are two of them.
  // Such a fill is marked at F+3, its macro write. Reset and BIST windows
  // are left out as well.
  //
  // A fill takes every column of its entry that is not whole before the
  // merges of F+1, even one whose byte mask at F+2 is empty, so it can hold
  // a group and write nothing. The elements of the entry written by F+2 were
  // looked up by F, so their bytes are a lower bound of its mask before the
  // merges of F+1, and the fill is marked unless that bound is already whole.
  task automatic merge_latency_figure();
    longint      last_write[];
    int          new_lines_of_beat[longint];
    bit          beat_has_room[longint];
    logic [63:0] before_fill[longint];
    int          undelayed_reported = 0;
    foreach (fill_edges[f])
      before_fill[fill_edges[f]] = '0;
    foreach (fill_pending_at[k]) begin
      latency_record_t element = latency_records[fill_pending_index[k]];
      if (element.written >= 0 && element.written <= fill_pending_at[k] + 2)
        before_fill[fill_pending_at[k]] |= 64'(element.be) << (8 * element.column);
    end
    foreach (before_fill[f])
      if (before_fill[f] != '1)
        fill_delay_edges[f + 3] = 1'b1;

    last_write = new[beat_records.size()];
    foreach (beat_records[b])
      last_write[b] = beat_records[b].accepted + 2 + beat_records[b].groups;
    foreach (latency_records[k])
      if (latency_records[k].written > last_write[latency_records[k].beat])
        last_write[latency_records[k].beat] = latency_records[k].written;
    foreach (reference.segments[k])
      new_lines_of_beat[reference.segments[k].first_beat] =
        (new_lines_of_beat.exists(reference.segments[k].first_beat) ? new_lines_of_beat[reference.segments[k].first_beat] : 0) + 1;

    foreach (latency_records[k]) begin
      latency_record_t element = latency_records[k];
      bit              eligible = 1'b1;
      longint          first;
      int              fills = 0;
      if (element.written < 0)
        continue;

      // the chain of beats that the element can wait behind
      first = element.beat;
      while (first > 0 && element.beat - first < 64 &&
             beat_records[first].accepted + 1 <= last_write[first - 1] - 2)
        first--;

      for (longint b = first; b <= element.beat && eligible; b++) begin
        if (beat_records[b].conflict)
          eligible = 1'b0;
        else if (new_lines_of_beat.exists(b)) begin
          if (!beat_has_room.exists(b)) begin
            int in_use = 0;
            foreach (reference.segments[s])
              if (reference.segments[s].first_beat < b && reference.segments[s].freed >= beat_records[b].accepted + 1)
                in_use++;
            beat_has_room[b] = entries - in_use >= new_lines_of_beat[b];
          end
          if (!beat_has_room[b])
            eligible = 1'b0;
        end
      end
      for (longint e = beat_records[first].accepted + 2; e <= element.written - 1; e++)
        if (fill_delay_edges.exists(e))
          fills++;
      if (fills > 1)
        eligible = 1'b0;
      foreach (excluded_from[w])
        if (element.written >= excluded_from[w] && (w >= excluded_to.size() || beat_records[first].accepted <= excluded_to[w]))
          eligible = 1'b0;
      if (!eligible)
        continue;

      merge_latency_count++;
      if (fills == 1)
        merge_latency_fill_count++;
      if (element.written - element.accepted > worst_merge_latency)
        worst_merge_latency = int'(element.written - element.accepted);
      if (element.written - element.accepted > MERGE_LATENCY_LIMIT && error_count < 30)
        fail($sformatf("merge latency %0d cycles (element accepted at edge %0d, column %0d, %0d beats in its chain, %0d fill writes) over the limit of %0d",
                       element.written - element.accepted, element.accepted, element.column,
                       element.beat - first + 1, fills, MERGE_LATENCY_LIMIT));

      // An element that no fill can have delayed takes exactly the undelayed
      // latency. Only whole-word elements are held to it, because a partial
      // one can be matched to another element's write in the trace.
      if (fills == 0 && element.be == 8'hFF && element.written - element.accepted != MERGE_LATENCY_CYCLES &&
          undelayed_reported < 5) begin
        fail($sformatf("merge latency %0d cycles (element accepted at edge %0d, column %0d, %0d beats in its chain, no fill write), the design gives %0d",
                       element.written - element.accepted, element.accepted, element.column,
                       element.beat - first + 1, MERGE_LATENCY_CYCLES));
        undelayed_reported++;
      end
    end
  endtask

  // The lanes of a beat with no column conflict form one group, which
  // moves through the write pipeline whole, held or not. Only elements that
  // write a whole word are compared, since their data names them in the
  // write trace beyond doubt.
  task automatic group_write_check();
    longint first_written[longint];
    int     reported = 0;
    foreach (latency_records[k]) begin
      latency_record_t element = latency_records[k];
      if (element.written < 0 || element.be != 8'hFF || beat_records[element.beat].conflict)
        continue;
      if (!first_written.exists(element.beat))
        first_written[element.beat] = element.written;
      else if (first_written[element.beat] != element.written && reported < 5) begin
        fail($sformatf("lanes of the group accepted at edge %0d written at edges %0d and %0d",
                       element.accepted, first_written[element.beat], element.written));
        reported++;
      end
    end
  endtask

  task automatic finish_run();
    final_flush();
    if (wcb_macro_probe::collisions != 0)
      fail($sformatf("%0d macro rows read at the edge they were written", wcb_macro_probe::collisions));
    if (reference.pending_elements() != 0)
      fail("elements left undrained at the end of the run");
    merge_latency_figure();
    group_write_check();
    if (merge_latency_count == 0)
      fail("no element qualified for the merge latency figure");
    $display("FIGURE merge_latency_cycles %0d", worst_merge_latency);
    $display("FIGURE drain_latency_cycles %0d", worst_drain_latency);
    $display("run %s: %0d edges, %0d elements, %0d beats drained, %0d elements timed, %0d of them behind one fill",
             test_name, edge_index, elements_accepted, beats_drained, merge_latency_count, merge_latency_fill_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  logic [41:0] pool[$];
  bit          background_on      = 1'b0;
  int          background_percent = 60;
  int          background_conflict = 20;

  function automatic beat_t random_beat(int conflict_percent, int fresh_percent, int full_percent);
    beat_t beat;
    int    used [8];
    beat = empty_beat();
    for (int c = 0; c < 8; c++)
      used[c] = 0;
    for (int i = 0; i < 4; i++) begin
      int          column;
      logic [41:0] line;
      if (!rng.chance(80))
        continue;
      if (rng.chance(fresh_percent) || pool.size() == 0) begin
        line = fresh_line();
        if (pool.size() < 24)
          pool.push_back(line);
        else
          pool[rng.range(0, pool.size() - 1)] = line;
      end else
        line = pool[rng.range(0, pool.size() - 1)];
      column = rng.range(0, 7);
      if (!rng.chance(conflict_percent))
        for (int t = 0; t < 8 && used[column] != 0; t++)
          column = (column + 1) % 8;
      used[column]++;
      beat.lane[i] = make_lane(line, column, rng.chance(4) ? 8'h00 : random_be(full_percent));
    end
    return beat;
  endfunction

  initial begin : background_traffic
    forever begin
      @(tick);
      if (background_on && beat_queue.size() < 4) begin
        if (rng.chance(background_percent))
          push_beat(random_beat(background_conflict, 15, 40));
        else
          push_idle(1);
      end
    end
  end

  task automatic l2_defaults();
    l2_round_trip_min   = 6;
    l2_round_trip_max   = 20;
    l2_exact_round_trip = 1'b0;
    l2_grant_percent    = 100;
    l2_stray_grant_percent = 0;
    l2_done_min         = 1;
    l2_done_max         = 3;
    l2_done_hold        = 1'b0;
    l2_credit_on_fill   = 1'b1;
    l2_initial_credits  = 32;
  endtask

  function automatic int owned_count(logic [41:0] lines[$]);
    int count = 0;
    for (int id = 0; id < 64; id++)
      if (reference.id_state[id] == ID_OWNED)
        foreach (lines[k])
          if (reference.id_line[id] == lines[k])
            count++;
    return count;
  endfunction

  function automatic int id_of_line(logic [41:0] line);
    for (int id = 0; id < 64; id++)
      if (reference.id_state[id] != ID_FREE && reference.id_line[id] == line)
        return id;
    return -1;
  endfunction

  task automatic wait_owned(logic [41:0] lines[$], int limit);
    longint start = edge_index;
    while (owned_count(lines) < lines.size()) begin
      @(tick);
      if (edge_index - start > limit) begin
        fail($sformatf("%0d of %0d lines owned in time", owned_count(lines), lines.size()));
        return;
      end
    end
  endtask

  // a held request is served first once its line is released
  task automatic release_held_fill(logic [41:0] line);
    for (int k = 0; k < l2_requests.size(); k++)
      if (l2_requests[k].line == line) begin
        rfo_request_t request = l2_requests[k];
        l2_requests.delete(k);
        request.due = 0;
        l2_requests.push_front(request);
        break;
      end
    l2_hold_line.delete(line);
  endtask

  function automatic bit line_in_open_beats(logic [41:0] line);
    foreach (l2_open_beats[k])
      if (l2_open_beats[k].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_rfo_of(logic [41:0] line, int limit, output int id);
    longint start = edge_index;
    id = -1;
    while (id < 0) begin
      for (int k = 0; k < 64; k++)
        if ((reference.id_state[k] == ID_WAIT) && reference.id_line[k] == line)
          id = k;
      if (id >= 0)
        break;
      @(tick);
      if (edge_index - start > limit) begin
        fail($sformatf("no RFO for line %h", line));
        return;
      end
    end
  endtask

  task automatic read_counters(output logic [31:0] values [7]);
    logic [31:0] data;
    axi_read(REG_MERGED, data);
    values[0] = data;
    axi_read(REG_ALLOCATED, data);
    values[1] = data;
    axi_read(REG_FILLS, data);
    values[2] = data;
    axi_read(REG_DRAINS_L2, data);
    values[3] = data;
    axi_read(REG_DRAINS_L1, data);
    values[4] = data;
    axi_read(REG_RECALLS, data);
    values[5] = data;
    axi_read(REG_STALLS, data);
    values[6] = data;
  endtask

  task automatic check_counters(string when);
    logic [31:0] values [7];
    read_counters(values);
    if (values[0] !== 32'(reference.merged))
      fail($sformatf("%s: MERGED %0d, expected %0d", when, values[0], reference.merged));
    if (values[1] !== 32'(reference.allocated))
      fail($sformatf("%s: ALLOCATED %0d, expected %0d", when, values[1], reference.allocated));
    if (values[2] !== 32'(reference.fills))
      fail($sformatf("%s: FILLS %0d, expected %0d", when, values[2], reference.fills));
    if (values[3] !== 32'(reference.drains_l2))
      fail($sformatf("%s: DRAINS_L2 %0d, expected %0d", when, values[3], reference.drains_l2));
    if (values[4] !== 32'(reference.drains_l1))
      fail($sformatf("%s: DRAINS_L1 %0d, expected %0d", when, values[4], reference.drains_l1));
    if (values[5] !== 32'(reference.recalls))
      fail($sformatf("%s: RECALLS %0d, expected %0d", when, values[5], reference.recalls));
  endtask

  task automatic read_stalls(output logic [31:0] value);
    axi_read(REG_STALLS, value);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // four elements per cycle into held lines in distinct columns
  task automatic test_hit_stream();
    logic [41:0] held[$];
    logic [31:0] stalls;
    beat_t       beat;
    longint      start;
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    l2_round_trip_min = 12;
    l2_round_trip_max = 24;
    for (int k = 0; k < 12; k++)
      held.push_back(fresh_line());
    for (int k = 0; k < 3; k++) begin
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(held[4*k + i], i, 8'h01);
      push_beat(beat);
    end
    wait_beats_sent();
    wait_owned(held, 200);

    // a fill would take columns from the stream, so every line is owned first
    count_stalls  = 1'b1;
    stalled_edges = 0;
    start = edge_index;
    for (int n = 0; n < 700; n++) begin
      int order [8];
      for (int c = 0; c < 8; c++)
        order[c] = c;
      for (int c = 7; c > 0; c--) begin
        int j = rng.range(0, c);
        int t = order[c];
        order[c] = order[j];
        order[j] = t;
      end
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(held[rng.range(0, 11)], order[i], random_be(30) & 8'h7F | 8'h01);
      push_beat(beat);
    end
    wait_beats_sent();
    count_stalls = 1'b0;
    if (stalled_edges != 0)
      fail($sformatf("hit stream stalled for %0d of %0d cycles", stalled_edges, edge_index - start));
    $display("hit stream: 2800 elements in %0d cycles", edge_index - start);
    read_stalls(stalls);
    if (stalls !== 32'd0)
      fail($sformatf("STALLS reads %0d after a hit stream without conflicts", stalls));
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
  endtask

  // one new whole line every two cycles at the largest covered round trip
  task automatic run_new_lines(int round_trip, int lines, int window_start, int window_length,
                               output real lines_per_cycle, output real merged_per_cycle);
    longint start;
    int     fresh;
    int     merged;
    l2_exact_round_trip = 1'b1;
    l2_round_trip_min   = round_trip;
    l2_grant_percent    = 100;
    l2_done_min         = 1;
    l2_done_max         = 2;
    count_stalls  = 1'b1;
    stalled_edges = 0;
    rfo_edges.delete();
    fills_late = 0;
    start = edge_index;
    for (int n = 0; n < lines; n++)
      push_full_line(fresh_line());
    wait_beats_sent(lines * 40);
    count_stalls = 1'b0;
    wait_quiet(4 * round_trip + 400);

    fresh = 0;
    foreach (rfo_edges[k])
      if (rfo_edges[k] >= start + window_start && rfo_edges[k] < start + window_start + window_length)
        fresh++;
    merged = 0;
    foreach (latency_records[k])
      if (latency_records[k].written >= start + window_start && latency_records[k].written < start + window_start + window_length)
        merged++;
    lines_per_cycle  = real'(fresh) / real'(window_length);
    merged_per_cycle = real'(merged) / real'(window_length);
  endtask

  task automatic test_workload();
    real         lines_rate;
    real         merge_rate;
    logic [31:0] stalls;
    int          round_trip;
    round_trip = 2 * entries - ENTRY_OWN_CYCLES;
    l2_initial_credits = entries + 8;
    run_new_lines(round_trip, 500, 2 * round_trip + 20, 600, lines_rate, merge_rate);
    $display("FIGURE merge_elements_per_cycle %0.3f", merge_rate);
    $display("FIGURE new_lines_per_cycle %0.3f", lines_rate);
    if (merge_rate < 4.0)
      fail($sformatf("merge rate %0.3f elements per cycle, below 4.0", merge_rate));
    if (lines_rate < 0.5)
      fail($sformatf("new line rate %0.3f per cycle, below 0.5", lines_rate));
    if (stalled_edges != 0)
      fail($sformatf("new lines stalled for %0d cycles at round trip %0d", stalled_edges, round_trip));
    if (fills_late != 0)
      fail($sformatf("%0d fills not accepted at the round trip of %0d cycles", fills_late, round_trip));
    read_stalls(stalls);
    if (stalls !== 32'd0)
      fail($sformatf("STALLS reads %0d after new lines at round trip %0d", stalls, round_trip));
  endtask

  task automatic test_long_round_trip();
    real lines_rate;
    real merge_rate;
    real expected;
    int  round_trip;
    round_trip = 2 * entries - ENTRY_OWN_CYCLES + 40;
    l2_initial_credits = entries + 8;
    expected = real'(entries) / real'(round_trip + ENTRY_OWN_CYCLES);
    run_new_lines(round_trip, 260, 2 * (round_trip + ENTRY_OWN_CYCLES), 4 * (round_trip + ENTRY_OWN_CYCLES), lines_rate, merge_rate);
    $display("FIGURE long_round_trip_lines_per_cycle %0.3f", lines_rate);
    $display("long round trip: %0d cycles, %0.4f lines per cycle, expected %0.4f", round_trip, lines_rate, expected);
    if (lines_rate < expected - 0.01 || lines_rate > expected + 0.01)
      fail($sformatf("new line rate %0.4f per cycle at round trip %0d, expected %0.4f", lines_rate, round_trip, expected));
  endtask

  // lane and fill column conflicts, and the head's drain around them
  task automatic test_conflicts();
    beat_t       beat;
    logic [41:0] lines[$];
    logic [41:0] head;
    logic [41:0] first_wait;
    logic [41:0] second_wait;
    logic [31:0] stalls;
    longint      sent;
    longint      base_request;

    axi_write(REG_IDLE_LIMIT, 32'd16);
    l2_round_trip_min = 4;
    l2_round_trip_max = 14;

    // lane conflicts: shared columns, shared lines and shared bytes
    for (int k = 0; k < 6; k++)
      lines.push_back(fresh_line());
    for (int n = 0; n < 80; n++) begin
      beat = empty_beat();
      case (n % 4)
        0: for (int i = 0; i < 4; i++)
             beat.lane[i] = make_lane(lines[rng.range(0, 5)], rng.range(0, 2), random_be(30));
        1: begin
             logic [41:0] line = lines[rng.range(0, 5)];
             int          column = rng.range(0, 7);
             logic [7:0]  be = random_be(50);
             for (int i = 0; i < 4; i++)
               beat.lane[i] = make_lane(line, column, be);
           end
        2: begin
             logic [41:0] line = lines[rng.range(0, 5)];
             for (int i = 0; i < 4; i++)
               beat.lane[i] = make_lane(line, rng.range(0, 7), random_be(30));
           end
        default: beat = random_beat(60, 10, 30);
      endcase
      push_beat(beat);
      if (rng.chance(30))
        push_idle(rng.range(1, 3));
    end
    wait_beats_sent();
    read_stalls(stalls);
    if (stalls == 32'd0)
      fail("STALLS reads 0 after split beats");

    // fill column conflicts: partial lines fill while merges use the same columns
    for (int n = 0; n < 120; n++) begin
      beat = empty_beat();
      for (int i = 0; i < 4; i++) begin
        logic [41:0] line = rng.chance(20) ? fresh_line() : lines[rng.range(0, 5)];
        if (rng.chance(20))
          lines[rng.range(0, 5)] = line;
        beat.lane[i] = make_lane(line, (i + 2 * (n % 4)) % 8, random_be(20));
      end
      push_beat(beat);
    end
    wait_beats_sent();
    wait_quiet(3000);

    // column-conflict beat and two fills at the highest fill rate around the head's drain
    for (int offset = -2; offset <= 3; offset++) begin
      head        = fresh_line();
      first_wait  = fresh_line();
      second_wait = fresh_line();
      l2_hold_line[first_wait]  = 1'b1;
      l2_hold_line[second_wait] = 1'b1;
      l2_round_trip_min = 3;
      l2_round_trip_max = 3;
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(head, i, 8'hFF);
      push_beat(beat);
      beat = empty_beat();
      for (int i = 0; i < 3; i++)
        beat.lane[i] = make_lane(head, 4 + i, 8'hFF);
      beat.lane[3] = make_lane(first_wait, 0, 8'h0F);
      push_beat(beat);
      beat = empty_beat();
      beat.lane[0] = make_lane(second_wait, 1, 8'hF0);
      push_beat(beat);
      wait_beats_sent();
      begin
        logic [41:0] owned[$];
        owned.push_back(head);
        wait_owned(owned, 100);
      end
      wait_edges(2);

      // four lanes of column 7 complete the head, so it closes after the last
      beat = empty_beat();
      beat.lane[0] = make_lane(head, 7, 8'h03);
      beat.lane[1] = make_lane(head, 7, 8'h0C);
      beat.lane[2] = make_lane(head, 7, 8'h30);
      beat.lane[3] = make_lane(head, 7, 8'hC3);
      push_beat(beat);
      sent = edge_index + 1;
      beat = empty_beat();
      beat.lane[0] = make_lane(head, 7, 8'h81);
      beat.lane[1] = make_lane(first_wait, 7, 8'h01);
      push_beat(beat);
      beat = empty_beat();
      beat.lane[2] = make_lane(second_wait, 7, 8'h80);
      beat.lane[3] = make_lane(head, 3, 8'h10);
      push_beat(beat);

      // release the two held fills together around the split; fill_ready takes them two edges apart
      while (edge_index + 1 < sent + offset + 1)
        @(tick);
      for (int k = 0; k < l2_requests.size(); k++)
        if (l2_requests[k].line == first_wait || l2_requests[k].line == second_wait)
          l2_requests[k].due = 0;
      l2_hold_line.delete();
      wait_beats_sent();
      wait_quiet(400);
    end

    // split beat on one column while its line's entry closes between the
    // groups, so a later group misses on a line that an earlier one merged into
    axi_write(REG_IDLE_LIMIT, 32'd0);
    for (int trial = 0; trial < 24; trial++) begin
      int          column;
      int          waiting_id;
      logic [41:0] other;
      head  = fresh_line();
      other = fresh_line();
      l2_round_trip_min = 3;
      l2_round_trip_max = 3;
      l2_hold_line[head] = 1'b1;
      beat = empty_beat();
      beat.lane[0] = make_lane(head, 0, 8'h01);
      push_beat(beat);
      wait_beats_sent();
      wait_rfo_of(head, 40, waiting_id);
      wait_edges(2);

      column = rng.range(0, 7);
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        if (i == 0 || rng.chance(85))
          beat.lane[i] = make_lane(i == 0 || rng.chance(75) ? head : other, rng.chance(80) ? column : rng.range(0, 7),
                                   random_be(30));
      push_beat(beat);
      sent = edge_index + 1;
      while (edge_index + 1 < sent + trial % 8 - 2)
        @(tick);
      for (int k = 0; k < l2_requests.size(); k++)
        if (l2_requests[k].line == head)
          l2_requests[k].due = 0;
      l2_hold_line.delete();
      wait_beats_sent();
      wait_quiet(400);
    end

    // Split beat around the head's close, with a new line allocated in the
    // later group ahead of a lane on the head's line. The fill is accepted
    // at F = E0 + offset, and each offset runs with the head at an even and
    // at an odd entry identifier.
    for (int trial = 0; trial < 16; trial++) begin
      int          offset;
      int          head_id;
      int          column [4];
      logic [63:0] expect_mask;
      longint      accepted;
      logic [41:0] other;
      logic [41:0] spare;
      offset = trial / 4 - 1;

      head_id = -1;
      for (int attempt = 0; attempt < 2 && head_id % 2 != trial % 2; attempt++) begin
        if (head_id >= 0)
          release_held_fill(head);
        wait_quiet(400);
        head = fresh_line();
        l2_hold_line[head] = 1'b1;
        beat = empty_beat();
        beat.lane[0] = make_lane(head, rng.range(0, 7), random_be(30));
        push_beat(beat);
        wait_beats_sent();
        wait_rfo_of(head, 40, head_id);
      end
      wait_edges(2);

      for (int i = 0; i < 4; i++)
        column[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j = rng.range(0, i);
        int t = column[i];
        column[i] = column[j];
        column[j] = t;
      end
      other = fresh_line();
      spare = fresh_line();
      beat = empty_beat();
      beat.lane[0] = make_lane(head, column[0], random_be(30));
      beat.lane[1] = make_lane(other, column[0], random_be(30));
      beat.lane[2] = make_lane(head, column[1], random_be(30));
      case (trial % 3)
        0: beat.lane[3] = make_lane(head, column[2], random_be(30));
        1: beat.lane[3] = make_lane(spare, column[3], random_be(30));
        default: ;
      endcase
      expect_mask = 64'(reference.lines[head].pending[0].be) << (8 * reference.lines[head].pending[0].column) |
                    64'(beat.lane[0].be) << (8 * column[0]);
      watch_line  = head;
      watch_seen  = 1'b0;
      watch_rfos  = 0;

      if (offset <= 0) begin
        release_held_fill(head);
        wait_edges(-offset);
        push_beat(beat);
      end else begin
        push_beat(beat);
        wait_edges(offset);
        release_held_fill(head);
      end
      wait_beats_sent();
      accepted = last_accept_edge;
      wait_edges(4);
      if (id_fill_edge[head_id] - accepted != offset)
        fail($sformatf("fill of entry %0d accepted at edge %0d and beat at edge %0d on an idle block, not %0d edges apart",
                       head_id, id_fill_edge[head_id], accepted, offset));
      wait_quiet(400);

      // With IDLE_LIMIT = 0 the head closes at F+1. The group looked up at
      // that edge still merges into it, and the next one allocates anew.
      if (offset == 0) begin
        if (watch_rfos != 1)
          fail($sformatf("line %h: %0d new entries after its close at edge %0d, expected one for the later group",
                         head, watch_rfos, id_fill_edge[head_id] + 1));
        if (!watch_seen || watch_mask !== expect_mask)
          fail($sformatf("line %h closed at edge %0d drained mask %h, expected %h (its first element and lane 0)",
                         head, id_fill_edge[head_id] + 1, watch_mask, expect_mask));
      end
    end

    // A group waiting for free entries has merged nothing, so a fill
    // accepted meanwhile for the entry that the first group allocated writes
    // every byte but those of the first group
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    axi_write(REG_HIGH_WATER, 32'h3F);
    for (int trial = 0; trial < 2; trial++) begin
      logic [41:0] owned[$];
      logic [7:0]  first_be;
      int          column;
      int          line_id;
      owned.delete();
      for (int k = 0; k < entries - 1; k++)
        owned.push_back(fresh_line());
      for (int k = 0; k < entries - 1; k += 4) begin
        beat = empty_beat();
        for (int i = 0; i < 4 && k + i < entries - 1; i++)
          beat.lane[i] = make_lane(owned[k + i], i, 8'h01);
        push_beat(beat);
      end
      wait_beats_sent();
      wait_owned(owned, 400);

      head     = fresh_line();
      column   = rng.range(0, 7);
      first_be = random_be(0);
      if (first_be == 8'hFF)
        first_be = 8'h5A;
      beat = empty_beat();
      beat.lane[0] = make_lane(head, column, first_be);
      beat.lane[1] = make_lane(head, column, ~first_be);
      beat.lane[2] = make_lane(fresh_line(), (column + 1 + trial) % 8, 8'h01);
      if (trial == 1)
        beat.lane[3] = make_lane(head, (column + 5) % 8, 8'hFF);
      push_beat(beat);
      wait_rfo_of(head, 60, line_id);
      fill_watch_row = line_id;
      for (int c = 0; c < 8; c++)
        fill_watch_mask[c] = '0;
      owned.delete();
      owned.push_back(head);
      wait_owned(owned, 100);
      wait_edges(4);
      fill_watch_row = -1;
      for (int c = 0; c < 8; c++)
        if (fill_watch_mask[c] !== (c == column ? ~bytes_to_bits(first_be) : '1))
          fail($sformatf("fill of entry %0d wrote mask %h to column %0d while a group of its line waited for free entries, expected %h",
                         line_id, fill_watch_mask[c], c, c == column ? ~bytes_to_bits(first_be) : '1));
      axi_write(REG_CONTROL, 32'h1);
      wait_quiet(800);
      axi_write(REG_CONTROL, 32'h0);
    end

    // A whole head closes while a fill for another entry holds a later
    // group. With no write for the head held, its drain_req must come at
    // the same edge as with no such fill.
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    axi_write(REG_HIGH_WATER, 32'h3F);
    l2_round_trip_min = 3;
    l2_round_trip_max = 3;
    base_request = -1;
    for (int trial = 0; trial < 6; trial++) begin
      logic [41:0] waiting;
      logic [41:0] owned[$];
      int          first;
      int          waiting_id;
      longint      accepted;
      head    = fresh_line();
      waiting = fresh_line();
      l2_hold_line[waiting] = 1'b1;
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(head, 4 + i, 8'hFF);
      push_beat(beat);
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(waiting, i, 8'hFF);
      push_beat(beat);
      wait_beats_sent();
      owned.delete();
      owned.push_back(head);
      wait_owned(owned, 100);
      wait_rfo_of(waiting, 40, waiting_id);
      wait_edges(4);

      // the head's last four columns, then lanes in the other entry's fill columns
      first = beat_records.size();
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(head, i, 8'hFF);
      push_beat(beat);
      for (int k = 0; k < 4; k++) begin
        beat = empty_beat();
        beat.lane[k] = make_lane(fresh_line(), 4 + k, k == 0 ? 8'hFF : random_be(50));
        if (k == 0)
          beat.lane[1] = make_lane(fresh_line(), 1, 8'hFF);
        push_beat(beat);
      end
      request_edge  = -1;
      request_armed = 1'b1;
      if (trial > 0) begin
        wait_edges(trial - 1);
        release_held_fill(waiting);
      end
      wait_beats_sent();
      accepted = beat_records[first].accepted;
      while (request_edge < 0 && edge_index - accepted < 40)
        @(tick);
      request_armed = 1'b0;

      // a group held by the fill waits whole: both lanes are written at one edge
      wait_edges(4);
      begin
        longint written[$];
        foreach (latency_records[k])
          if (latency_records[k].beat == longint'(first + 1))
            written.push_back(latency_records[k].written);
        if (written.size() != 2 || written[0] < 0 || written[0] != written[1])
          fail($sformatf("lanes of one group accepted at edge %0d written at edges %p", beat_records[first + 1].accepted, written));
      end

      if (trial == 0)
        base_request = request_edge - accepted;
      else if (request_edge - accepted != base_request)
        fail($sformatf("whole head completed at edge %0d requested at +%0d with a fill for entry %0d at edge %0d, +%0d with no fill",
                       accepted, request_edge - accepted, waiting_id, id_fill_edge[waiting_id], base_request));
      release_held_fill(waiting);
      axi_write(REG_CONTROL, 32'h1);
      wait_quiet(400);
      axi_write(REG_CONTROL, 32'h0);
    end
    wait_edges(10);
    check_counters("after split beats around a close");
    axi_write(REG_HIGH_WATER, 32'(entries - 4));
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
  endtask

  // allocation order, closed lines, beat order under stalls and credits
  task automatic test_ordering();
    beat_t       beat;
    logic [41:0] line;
    logic [41:0] others[$];
    logic [31:0] status;
    int          prior;

    // four new lines in distinct columns in one beat
    for (int n = 0; n < 12; n++) begin
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(fresh_line(), (i + n) % 8, random_be(50));
      push_beat(beat);
      push_idle(rng.range(1, 4));
    end
    wait_beats_sent();

    // merges into a closing line; L2 acknowledges its drain beats late
    l2_round_trip_min = 2;
    l2_round_trip_max = 2;
    l2_done_min = 30;
    l2_done_max = 30;
    for (int n = 0; n < 6; n++) begin
      line = fresh_line();
      push_full_line(line);
      for (int k = 0; k < 10; k++) begin
        beat = empty_beat();
        beat.lane[k % 4] = make_lane(line, rng.range(0, 7), random_be(20));
        push_beat(beat);
      end
      push_idle(rng.range(2, 9));
      beat = empty_beat();
      beat.lane[0] = make_lane(line, 0, 8'h0F);
      push_beat(beat);
    end
    wait_beats_sent();

    // a burst of whole lines meets the limit of eight open drain beats
    for (int n = 0; n < 14; n++)
      push_full_line(fresh_line());
    wait_beats_sent();
    wait_quiet(1500);
    l2_done_min = 1;
    l2_done_max = 3;

    // lanes of later beats stay in beat order while lookup is busy
    for (int n = 0; n < 8; n++) begin
      line = fresh_line();
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(n % 2 ? fresh_line() : line, 3, 8'hFF);
      push_beat(beat);
      beat = empty_beat();
      beat.lane[1] = make_lane(line, 5, 8'h3C);
      push_beat(beat);
      beat = empty_beat();
      beat.lane[0] = make_lane(line, 5, 8'h3C);
      push_beat(beat);
      beat = empty_beat();
      beat.lane[3] = make_lane(line, 5, 8'h18);
      beat.lane[2] = make_lane(line, 6, 8'h01);
      push_beat(beat);
      push_idle(rng.range(0, 3));
    end
    wait_beats_sent();
    wait_quiet(1500);

    // A new line of a group is a line whose older beat is still open: closed,
    // in the drain buffer behind another line, or at L2 behind other beats.
    // Its RFO waits for that drain_done, and a younger line may not request
    // ahead of it once it is free.
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    axi_write(REG_HIGH_WATER, 32'h3F);
    l2_round_trip_min = 4;
    l2_round_trip_max = 8;
    for (int n = 0; n < 24; n++) begin
      logic [41:0] older;
      logic [41:0] younger[$];
      longint      start;
      int          outstanding;
      int          slot;
      bit          hold_grant;
      older = fresh_line();
      younger.delete();
      for (int k = 0; k < 5; k++)
        younger.push_back(fresh_line());
      outstanding = rng.range(0, 5);
      slot        = n % 4;
      hold_grant  = rng.chance(70);

      // beats awaiting drain_done ahead of the older line
      l2_done_hold = 1'b1;
      for (int k = 0; k < outstanding; k++)
        push_full_line(fresh_line());
      wait_beats_sent();
      start = edge_index;
      while (l2_open_beats.size() < outstanding && edge_index - start < 200)
        @(tick);

      // the older line, alone or second in the drain buffer
      if (hold_grant) begin
        l2_grant_percent = 0;
        if (rng.chance(50))
          push_full_line(fresh_line());
      end
      push_full_line(older);
      wait_beats_sent();
      start = edge_index;
      while (!reference.lines[older].filled && !line_in_open_beats(older) && edge_index - start < 100)
        @(tick);
      wait_edges(rng.range(0, 8));

      beat = empty_beat();
      for (int i = 0; i < slot; i++)
        beat.lane[i] = make_lane(younger[i], i, 8'h01 << i);
      beat.lane[slot] = make_lane(older, slot, 8'h01 << slot);
      push_beat(beat);
      beat = empty_beat();
      beat.lane[0] = make_lane(younger[3], 5, 8'h08);
      push_beat(beat);
      wait_beats_sent();
      wait_edges(rng.range(4, 12));
      l2_done_hold     = 1'b0;
      l2_grant_percent = 100;
      start = edge_index;
      while (reference.lines[older].acked == 0 && edge_index - start < 60)
        @(tick);
      beat = empty_beat();
      beat.lane[n % 4] = make_lane(younger[4], 6, 8'h10);
      push_beat(beat);
      wait_beats_sent();
      start = edge_index;
      while (!reference.lines[older].filled && edge_index - start < 60)
        @(tick);
      if (!reference.lines[older].filled)
        fail($sformatf("line %h not filled again after the drain_done of its older beat", older));

      axi_write(REG_IDLE_LIMIT, 32'd0);
      wait_quiet(600);
      axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    end

    // A line opened again while its drain beat awaits drain_done, over
    // sixteen iterations of three beats each, so that the older beat takes
    // every place in the drain buffer and in the queue of open beats
    axi_write(REG_IDLE_LIMIT, 32'd0);
    for (int n = 0; n < 16; n++) begin
      logic [41:0] older;
      longint      start;
      longint      done_edge;
      older = fresh_line();
      l2_done_hold = 1'b1;
      beat = empty_beat();
      beat.lane[n % 4] = make_lane(older, n % 8, 8'h01 << (n % 8));
      push_beat(beat);
      wait_beats_sent();
      start = edge_index;
      while (!line_in_open_beats(older) && edge_index - start < 100)
        @(tick);
      if (!line_in_open_beats(older))
        fail($sformatf("line %h not drained with IDLE_LIMIT 0", older));
      wait_edges(n % 3);

      beat = empty_beat();
      beat.lane[3 - n % 4] = make_lane(older, 7 - n % 8, 8'h80 >> (n % 8));
      push_beat(beat);
      wait_beats_sent();
      wait_edges(4 + n % 5);
      if (reference.lines[older].created != 1)
        fail($sformatf("line %h requested again while its older beat awaits drain_done", older));
      l2_done_hold = 1'b0;
      start = edge_index;
      while (reference.lines[older].acked == 0 && edge_index - start < 60)
        @(tick);
      done_edge = edge_index;
      while (reference.lines[older].created < 2 && edge_index - done_edge < 60)
        @(tick);
      if (reference.lines[older].created < 2)
        fail($sformatf("line %h not requested again after the drain_done of its older beat at edge %0d", older, done_edge));

      beat = empty_beat();
      beat.lane[n % 4] = make_lane(fresh_line(), n % 8, 8'hFF);
      push_beat(beat);
      wait_beats_sent();
      wait_quiet(300);
    end
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);

    // a few lines closed and opened again while their drain beats are open,
    // with fresh lines between them
    axi_write(REG_IDLE_LIMIT, 32'd2);
    l2_done_min = 4;
    l2_done_max = 16;
    l2_round_trip_min = 3;
    l2_round_trip_max = 12;
    others.delete();
    for (int k = 0; k < 8; k++)
      others.push_back(fresh_line());
    for (int n = 0; n < 300; n++) begin
      int order [8];
      for (int c = 0; c < 8; c++)
        order[c] = c;
      for (int c = 7; c > 0; c--) begin
        int j = rng.range(0, c);
        int t = order[c];
        order[c] = order[j];
        order[j] = t;
      end
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        if (rng.chance(85))
          beat.lane[i] = make_lane(rng.chance(70) ? others[rng.range(0, 7)] : fresh_line(), order[i], random_be(40));
      push_beat(beat);
      if (rng.chance(20))
        push_idle(rng.range(1, 4));
    end
    wait_beats_sent();
    wait_quiet(1500);
    others.delete();
    l2_done_min = 1;
    l2_done_max = 3;
    axi_write(REG_HIGH_WATER, 32'(entries - 4));
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));

    // an L2 that leaves reset first returns three credits once rfo_active is up
    core_reset_begin();
    l2_initial_credits = 3;
    l2_credit_on_fill  = 1'b0;
    wait_edges(RESET_CORE_CYCLES);
    core_reset_end();
    while (!core_events)
      @(tick);
    for (int n = 0; n < 5; n++)
      others.push_back(fresh_line());
    beat = empty_beat();
    for (int i = 0; i < 4; i++)
      beat.lane[i] = make_lane(others[i], i, 8'h01);
    push_beat(beat);
    beat = empty_beat();
    beat.lane[0] = make_lane(others[4], 4, 8'h01);
    push_beat(beat);
    prior = rfo_edges.size();
    wait_beats_sent();
    wait_edges(60);
    if (rfo_edges.size() - prior != 3)
      fail($sformatf("%0d RFOs issued with three credits returned after reset", rfo_edges.size() - prior));
    axi_read(REG_STATUS, status);
    if (status[13:8] !== 6'd0 || status[5:0] !== 6'd5 || status[18] !== 1'b1)
      fail($sformatf("STATUS 0x%08h with five entries, no credit left and rfo_active", status));
    l2_credit_pending += 2;
    wait_edges(20);
    if (rfo_edges.size() - prior != 5)
      fail($sformatf("%0d RFOs issued after two more credits", rfo_edges.size() - prior));
    l2_credit_on_fill = 1'b1;
    l2_credit_pending += 16;
    wait_quiet(1500);

    // a whole head that waits for room in the drain buffer
    for (int offset = 3; offset <= 5; offset++)
      close_room_case(offset, 1'b0);
  endtask

  // recall in every entry state, and a deadlock between two cores
  task automatic test_recall();
    beat_t       beat;
    logic [41:0] head;
    logic [41:0] behind;
    logic [41:0] waiting;
    logic [41:0] owned[$];
    logic [31:0] status;
    int          behind_id;
    int          waiting_id;
    int          rfos;
    longint      start;

    l2_round_trip_min = 4;
    l2_round_trip_max = 4;
    axi_write(REG_IDLE_LIMIT, 32'd12);

    // free entries
    recall_plans.push_back('{edge_index + 3, entries - 1, 1});
    recall_plans.push_back('{edge_index + 4, 0, 1});
    wait_edges(12);

    // owned entry behind a head that waits for its fill
    head   = fresh_line();
    behind = fresh_line();
    l2_hold_line[head] = 1'b1;
    beat = empty_beat();
    beat.lane[0] = make_lane(head, 0, 8'h0F);
    beat.lane[1] = make_lane(behind, 1, 8'h0F);
    push_beat(beat);
    wait_beats_sent();
    owned.delete();
    owned.push_back(behind);
    wait_owned(owned, 100);
    behind_id = id_of_line(behind);
    wait_edges(2);
    l2_hold_line[behind] = 1'b1;

    // recalled again at Q+2, while its new RFO may already be loaded
    recall_plans.push_back('{edge_index + 3, behind_id, 0});
    recall_plans.push_back('{edge_index + 5, behind_id, 0});
    for (int k = 0; k < 5; k++) begin
      beat = empty_beat();
      beat.lane[0] = make_lane(behind, 2 + k, 8'h11 << (k % 4));
      push_beat(beat);
    end
    wait_beats_sent();
    wait_edges(10);
    if (reference.id_state[behind_id] != ID_WAIT)
      fail($sformatf("recalled entry %0d did not request its line again (state %s)", behind_id, reference.id_state[behind_id].name()));

    // another core changes the line prior L2 returns it
    other_core_writes(behind);
    l2_hold_line.delete(behind);
    for (int k = 0; k < l2_requests.size(); k++)
      if (l2_requests[k].line == behind)
        l2_requests[k].due = 0;
    wait_owned(owned, 100);
    l2_hold_line.delete();
    for (int k = 0; k < l2_requests.size(); k++)
      l2_requests[k].due = 0;
    wait_quiet(600);

    // request state: no credit left for the request that follows a recall
    l2_credit_on_fill = 1'b0;
    l2_credit_pending = 0;
    wait_edges(4);
    start = edge_index;
    while (reference.credits > 2 && edge_index - start < 1500) begin
      beat = empty_beat();
      beat.lane[0] = make_lane(fresh_line(), 2, 8'h01);
      push_beat(beat);
      wait_beats_sent();
      wait_edges(6);
    end
    wait_quiet(300);
    head   = fresh_line();
    behind = fresh_line();
    l2_hold_line[head] = 1'b1;
    beat = empty_beat();
    beat.lane[0] = make_lane(head, 0, 8'h01);
    beat.lane[1] = make_lane(behind, 1, 8'h01);
    push_beat(beat);
    wait_beats_sent();
    owned.delete();
    owned.push_back(behind);
    wait_owned(owned, 100);
    behind_id = id_of_line(behind);
    wait_edges(4);
    l2_hold_line[behind] = 1'b1;
    recall_plans.push_back('{edge_index + 2, behind_id, 0});
    wait_edges(8);
    if (reference.id_state[behind_id] != ID_REQUEST)
      fail($sformatf("entry %0d not in Request after a recall without credits (%s)", behind_id, reference.id_state[behind_id].name()));
    recall_plans.push_back('{edge_index + 2, behind_id, 0});
    wait_edges(8);
    axi_read(REG_STATUS, status);
    if (status[13:8] !== 6'd0)
      fail($sformatf("STATUS credits %0d, expected none", status[13:8]));
    l2_credit_on_fill = 1'b1;
    l2_credit_pending = 24;
    l2_hold_line.delete();
    for (int k = 0; k < l2_requests.size(); k++)
      l2_requests[k].due = 0;
    wait_quiet(800);

    // closed entry: a whole line is closed at the edge_index after its fill
    behind = fresh_line();
    push_full_line(behind);
    wait_beats_sent();
    wait_rfo_of(behind, 40, waiting_id);
    recall_after_fill_id     = waiting_id;
    recall_after_fill_expect = 1;
    wait_quiet(300);
    recall_after_fill_id = -1;

    // two cores each own the other's head line; recalls break the cycle
    head    = fresh_line();
    behind  = fresh_line();
    waiting = fresh_line();
    l2_hold_line[head] = 1'b1;
    beat = empty_beat();
    beat.lane[0] = make_lane(head, 0, 8'h3C);
    beat.lane[1] = make_lane(behind, 4, 8'hC3);
    beat.lane[2] = make_lane(waiting, 6, 8'hFF);
    push_beat(beat);
    wait_beats_sent();
    owned.delete();
    owned.push_back(behind);
    owned.push_back(waiting);
    wait_owned(owned, 100);
    axi_write(REG_CONTROL, 32'h1);
    rfos = int'(beats_drained);
    wait_edges(60);
    if (beats_drained != rfos)
      fail("a line drained while the head was not owned");
    l2_hold_line[behind]  = 1'b1;
    l2_hold_line[waiting] = 1'b1;
    behind_id  = id_of_line(behind);
    waiting_id = id_of_line(waiting);
    recall_plans.push_back('{edge_index + 2, behind_id, 0});
    recall_plans.push_back('{edge_index + 3, waiting_id, 0});
    wait_edges(10);

    // the other core writes both lines, then gives the head line back
    other_core_writes(behind);
    other_core_writes(head);
    l2_hold_line.delete(head);
    for (int k = 0; k < l2_requests.size(); k++)
      if (l2_requests[k].line == head)
        l2_requests[k].due = 0;
    wait_edges(30);
    l2_hold_line.delete();
    for (int k = 0; k < l2_requests.size(); k++)
      l2_requests[k].due = 0;
    wait_quiet(600);
    axi_write(REG_CONTROL, 32'h0);

    // reused entry: its old line's beat is open while it holds a new line
    axi_write(REG_IDLE_LIMIT, 32'd0);
    l2_credit_on_fill = 1'b0;
    l2_credit_pending = 0;
    wait_edges(4);
    start = edge_index;
    while (reference.credits > 0 && edge_index - start < 1500) begin
      beat = empty_beat();
      beat.lane[0] = make_lane(fresh_line(), 5, 8'h01);
      push_beat(beat);
      wait_beats_sent();
      wait_edges(6);
    end
    wait_quiet(300);
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    axi_write(REG_HIGH_WATER, 32'h3F);
    head = fresh_line();
    l2_done_hold = 1'b1;
    l2_credit_pending = 1;
    push_full_line(head);
    wait_beats_sent();
    wait_rfo_of(head, 40, waiting_id);
    start = edge_index;
    while (l2_open_beats.size() == 0 && edge_index - start < 100)
      @(tick);
    if (l2_open_beats.size() == 0)
      fail("whole line not drained with drain_done held");

    // every other entry holds an owned partial line, so the new line takes the freed entry
    owned.delete();
    for (int k = 0; k < entries - 1; k++)
      owned.push_back(fresh_line());
    l2_credit_pending = entries - 1;
    for (int k = 0; k < entries - 1; k += 4) begin
      beat = empty_beat();
      for (int i = 0; i < 4 && k + i < entries - 1; i++)
        beat.lane[i] = make_lane(owned[k + i], i, 8'h01);
      push_beat(beat);
    end
    wait_beats_sent();
    wait_owned(owned, 400);
    rfos = rfo_edges.size();
    waiting = fresh_line();
    beat = empty_beat();
    beat.lane[0] = make_lane(waiting, 6, 8'h02);
    push_beat(beat);
    wait_beats_sent();
    wait_edges(6);
    if (rfo_edges.size() != rfos)
      fail("RFO issued with no credit");
    recall_plans.push_back('{edge_index + 2, waiting_id, 1});
    wait_edges(8);
    l2_done_hold = 1'b0;
    while (l2_open_beats.size() != 0)
      @(tick);
    wait_edges(2);
    recall_plans.push_back('{edge_index + 2, waiting_id, 0});
    wait_edges(8);
    axi_expect(REG_STATUS, 32'h3F, 32'(entries), "STATUS entries in use with every entry allocated");
    l2_credit_on_fill = 1'b1;
    l2_credit_pending = 24;
    axi_write(REG_CONTROL, 32'h1);
    wait_quiet(1500);
    axi_write(REG_CONTROL, 32'h0);

    // the same, with the new line owned: the recall takes its ownership
    head = fresh_line();
    l2_done_hold = 1'b1;
    push_full_line(head);
    wait_beats_sent();
    wait_rfo_of(head, 40, waiting_id);
    start = edge_index;
    while (l2_open_beats.size() == 0 && edge_index - start < 100)
      @(tick);
    if (l2_open_beats.size() == 0)
      fail("whole line not drained with drain_done held");
    owned.delete();
    for (int k = 0; k < entries - 1; k++)
      owned.push_back(fresh_line());
    for (int k = 0; k < entries - 1; k += 4) begin
      beat = empty_beat();
      for (int i = 0; i < 4 && k + i < entries - 1; i++)
        beat.lane[i] = make_lane(owned[k + i], 4 + i, 8'h10);
      push_beat(beat);
    end
    waiting = fresh_line();
    beat = empty_beat();
    beat.lane[0] = make_lane(waiting, 2, 8'h0C);
    push_beat(beat);
    wait_beats_sent();
    owned.push_back(waiting);
    wait_owned(owned, 400);
    if (id_of_line(waiting) != waiting_id)
      fail($sformatf("new line took entry %0d with only entry %0d free", id_of_line(waiting), waiting_id));
    if (l2_open_beats.size() == 0)
      fail("drain beat of the entry's old line acknowledged while drain_done was held");
    wait_edges(2);
    recall_plans.push_back('{edge_index + 2, waiting_id, 0});
    wait_edges(8);
    l2_done_hold = 1'b0;
    axi_write(REG_CONTROL, 32'h1);
    wait_quiet(1500);
    axi_write(REG_CONTROL, 32'h0);
    axi_write(REG_HIGH_WATER, 32'(entries - 4));

    // owned head that waits for room in the drain buffer
    close_room_case(4, 1'b1);
    check_counters("after recalls");
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
  endtask

  // --------------------------------------------------------------------------
  // Head close against a full drain buffer
  // --------------------------------------------------------------------------

  function automatic void written_edges(longint beat, output longint edges [$]);
    edges.delete();
    foreach (latency_records[k])
      if (latency_records[k].beat == beat)
        edges.push_back(latency_records[k].written);
  endfunction

  // Lines A0, A1 and B are owned and whole in columns 0 to 6. One beat
  // writes column 7 of all three and splits into groups looked up at E, E+1
  // and E+2, so A0 closes at E+1 and A1 at E+2. Both lines are then on the
  // drain side until A0 moves to the output register, and B, whole from E+2,
  // may close only at E+5, where A0's grant is sampled. A later element of B
  // looked up at E+merge_offset must merge, and a recall sampled at E+3 meets
  // an owned entry.
  task automatic close_room_case(int merge_offset, bit recall);
    beat_t       beat;
    logic [41:0] ahead [2];
    logic [41:0] line;
    logic [41:0] owned [$];
    lane_t       late;
    longint      edges [$];
    longint      split;
    longint      seen [3];
    int          first;
    int          id;
    int          beats;
    int          rfos;
    int          saved_trip [2];
    int          saved_done [2];
    string       name;

    name = $sformatf("head close with the drain buffer full, element of B looked up at E+%0d", merge_offset);
    if (recall)
      name = {name, ", recall of B sampled at E+3"};
    saved_trip = '{l2_round_trip_min, l2_round_trip_max};
    saved_done = '{l2_done_min, l2_done_max};
    axi_write(REG_HIGH_WATER, 32'h3F);
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    l2_round_trip_min = 3;
    l2_round_trip_max = 3;
    l2_grant_percent  = 100;
    l2_done_min       = 2;
    l2_done_max       = 2;
    wait_quiet(600);

    // A0, A1 and B allocated in that order, columns 0 to 6 written
    ahead[0] = fresh_line();
    ahead[1] = fresh_line();
    line     = fresh_line();
    for (int j = 0; j < 7; j++) begin
      beat = empty_beat();
      beat.lane[0] = make_lane(ahead[0], j, 8'hFF);
      beat.lane[1] = make_lane(ahead[1], (j + 1) % 7, 8'hFF);
      beat.lane[2] = make_lane(line, (j + 2) % 7, 8'hFF);
      push_beat(beat);
    end
    wait_beats_sent();
    owned.push_back(ahead[0]);
    owned.push_back(ahead[1]);
    owned.push_back(line);
    wait_owned(owned, 200);
    id = id_of_line(line);
    wait_edges(8);

    rfo_log.delete();
    beat_log.delete();
    port_log_on   = 1'b1;
    request_edge  = -1;
    request_armed = 1'b1;

    // column 7 of the three lines in one beat, one group each
    first = beat_records.size();
    beat = empty_beat();
    beat.lane[0] = make_lane(ahead[0], 7, 8'hFF);
    beat.lane[1] = make_lane(ahead[1], 7, 8'hFF);
    beat.lane[2] = make_lane(line, 7, 8'hFF);
    push_beat(beat);
    wait_beats_sent();
    split = last_accept_edge + 1;
    if (recall)
      recall_plans.push_back('{split + 3, id, 0});

    // B's column 1 again, accepted one edge ahead of its lookup
    wait_edges(merge_offset - 2);
    beat = empty_beat();
    beat.lane[0] = make_lane(line, 1, 8'hFF);
    late = beat.lane[0];
    push_beat(beat);
    wait_beats_sent();
    wait_edges(24);
    request_armed = 1'b0;

    // lookup edges, from the macro writes two edges after them
    written_edges(first, edges);
    if (edges.size() != 3 || edges[0] != split + 2 || edges[1] != split + 3 || edges[2] != split + 4)
      fail($sformatf("%s: column 7 of A0, A1 and B written at edges %p, expected %0d, %0d and %0d",
                     name, edges, split + 2, split + 3, split + 4));
    written_edges(first + 1, edges);
    if (edges.size() != 1 || edges[0] != split + merge_offset + 2)
      fail($sformatf("%s: element of B written at edges %p, expected %0d", name, edges, split + merge_offset + 2));

    // A0 requested and granted at E+5, the beats of A0 and A1 at E+6 and E+7
    if (request_edge != split + 5)
      fail($sformatf("%s: drain_req first sampled high at edge %0d, expected %0d", name, request_edge, split + 5));
    seen = '{-1, -1, -1};
    foreach (beat_log[k]) begin
      if (beat_log[k].line == ahead[0] && seen[0] < 0)
        seen[0] = beat_log[k].at;
      if (beat_log[k].line == ahead[1] && seen[1] < 0)
        seen[1] = beat_log[k].at;
      if (beat_log[k].line == line && seen[2] < 0)
        seen[2] = beat_log[k].at;
    end
    if (seen[0] != split + 6 || seen[1] != split + 7)
      fail($sformatf("%s: beats of A0 and A1 at edges %0d and %0d, expected %0d and %0d",
                     name, seen[0], seen[1], split + 6, split + 7));

    // B closes at E+5 and leaves at C+5
    if (!recall && seen[2] != split + 10)
      fail($sformatf("%s: beat of B at edge %0d, expected %0d after its close at the grant of edge %0d",
                     name, seen[2], split + 10, split + 5));

    axi_write(REG_CONTROL, 32'h1);
    wait_quiet(600);
    axi_write(REG_CONTROL, 32'h0);
    port_log_on = 1'b0;

    // one beat of B, whole, to L2, with the later column 1
    beats = 0;
    foreach (beat_log[k]) begin
      if (beat_log[k].line != line) begin
        if (beat_log[k].dest !== 1'b0)
          fail($sformatf("%s: beat of line %h at edge %0d to L1 with mask %h, every line of the case is whole",
                         name, beat_log[k].line, beat_log[k].at, beat_log[k].mask));
        continue;
      end
      beats++;
      if (beat_log[k].mask !== '1 || beat_log[k].dest !== 1'b0)
        fail($sformatf("%s: beat of B at edge %0d with mask %h to %s, expected the whole line to L2",
                       name, beat_log[k].at, beat_log[k].mask, beat_log[k].dest ? "L1" : "L2"));
      else if (beat_log[k].data[64 +: 64] !== late.data)
        fail($sformatf("%s: beat of B at edge %0d carries %h in column 1, not the element looked up at edge %0d (%h)",
                       name, beat_log[k].at, beat_log[k].data[64 +: 64], split + merge_offset, late.data));
    end
    if (beats != 1)
      fail($sformatf("%s: line B drained in %0d beats, expected one", name, beats));

    // B requests again only after a recall that released it
    rfos = 0;
    foreach (rfo_log[k])
      if (rfo_log[k].line == line) begin
        rfos++;
        if (rfo_log[k].id != id)
          fail($sformatf("%s: RFO for line B at edge %0d with entry %0d, B holds entry %0d",
                         name, rfo_log[k].at, rfo_log[k].id, id));
      end
    if (rfos != int'(recall))
      fail($sformatf("%s: %0d RFOs for line B after its first, expected %0d", name, rfos, int'(recall)));

    l2_round_trip_min = saved_trip[0];
    l2_round_trip_max = saved_trip[1];
    l2_done_min       = saved_done[0];
    l2_done_max       = saved_done[1];
    axi_write(REG_HIGH_WATER, 32'(entries - 4));
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
  endtask

  task automatic test_close_room();
    for (int offset = 3; offset <= 5; offset++)
      close_room_case(offset, 1'b0);
    close_room_case(4, 1'b1);
    check_counters("after closes against a full drain buffer");
  endtask

  // each reset alone and all together, and resets across AXI transfers
  task automatic test_resets();
    logic [31:0]  data;
    logic [63:0]  value;
    logic [31:0]  values [7];
    bit           tdo;

    l2_grant_percent = 80;
    l2_done_max      = 4;
    axi_write(REG_HIGH_WATER, 32'd20);
    axi_write(REG_IDLE_LIMIT, 32'd40);

    // rst_n alone in mid-traffic
    background_on = 1'b1;
    wait_edges(rng.range(150, 250));
    background_on = 1'b0;
    core_reset(RESET_CORE_CYCLES);
    element_after_core_reset();
    wait_edges(12);
    read_counters(values);
    if (values[0] !== 32'd1 || values[1] !== 32'd1 || values[6] !== 32'd0)
      fail($sformatf("counters after rst_n: MERGED %0d ALLOCATED %0d STALLS %0d, expected 1 1 0", values[0], values[1], values[6]));
    axi_expect(REG_HIGH_WATER, 32'h3F, 32'd20, "HIGH_WATER after rst_n");
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'd40, "IDLE_LIMIT after rst_n");

    // axi_rst_n alone in mid-traffic, with a read held across its end
    background_on = 1'b1;
    wait_edges(rng.range(60, 120));
    fork
      axi_reset(RESET_AXI_CYCLES);
      begin
        wait_edges(1);
        axi_expect(REG_STATUS, 32'h0, 32'h0, "STATUS during AXI traffic");
      end
    join
    axi_expect(REG_HIGH_WATER, 32'h3F, 32'(entries - 4), "HIGH_WATER after axi_rst_n");
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'(IDLE_LIMIT_RESET), "IDLE_LIMIT after axi_rst_n");
    axi_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after axi_rst_n");
    wait_edges(rng.range(60, 120));

    // jtag_trst_n alone in the middle of an IDCODE scan
    tap_idle();
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    for (int i = 0; i < 10; i++)
      tap_clock(1'b0, 1'b1, tdo, 1'b1);
    #(TCK_PERIOD_NS / 4.0);
    tap_reset_pin();
    tap_check_idcode_after_reset();
    tap_check_bypass(IR_BYPASS);

    // all resets together from a random point of the traffic
    wait_edges(rng.range(20, 200));
    wait_fabric_phase();
    background_on = 1'b0;
    core_reset_begin();
    axi_rst_n   = 1'b0;
    jtag_trst_n = 1'b0;
    fork
      begin
        wait_edges(RESET_CORE_CYCLES);
        core_reset_end();
        axi_rst_n = 1'b1;
      end
      begin
        #(TCK_PERIOD_NS);
        jtag_trst_n  = 1'b1;
        tap_in_reset = 1'b1;
      end
    join
    fork
      element_after_core_reset();
      axi_expect(REG_HIGH_WATER, 32'h3F, 32'(entries - 4), "HIGH_WATER after all resets");
      tap_check_idcode_after_reset();
    join
    background_on = 1'b1;
    wait_edges(100);
    background_on = 1'b0;
    wait_beats_sent();

    // a reset in each cycle of an AXI transfer
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 6; offset++)
        for (int write = 0; write < 2; write++) begin
          axi_op       op;
          logic [31:0] old_value;
          logic [31:0] new_value;
          axi_read(REG_HIGH_WATER, old_value);
          new_value = 32'((old_value[5:0] + 7) % 64);
          if (write)
            op = new(1'b1, REG_HIGH_WATER, new_value, 4'hF);
          else
            op = new(1'b0, REG_MERGED, '0, '0);
          wait_fabric_phase();
          axi_queue.push_back(op);
          wait_edges(2 * offset + 1);
          if (kind == 0)
            fork
              core_reset(RESET_CORE_CYCLES);
              begin
                wait_edges(1);
                axi_expect(REG_STATUS, 32'h0, 32'h0, "STATUS across rst_n");
              end
            join
          else
            fork
              axi_reset(RESET_AXI_CYCLES);
              begin
                wait_edges(1);
                axi_expect(REG_STATUS, 32'h0, 32'h0, "STATUS across axi_rst_n");
              end
            join
          while (!op.done && !op.aborted)
            @(tick);
          axi_read(REG_HIGH_WATER, data);
          if (kind == 1 && data[5:0] !== 6'(entries - 4))
            fail($sformatf("HIGH_WATER %0d after axi_rst_n at transfer cycle %0d", data[5:0], offset));
          if (kind == 0 && data[5:0] !== old_value[5:0] && !(write && data[5:0] === new_value[5:0]))
            fail($sformatf("HIGH_WATER %0d after rst_n at transfer cycle %0d, expected %0d%s", data[5:0], offset,
                           old_value[5:0], write ? $sformatf(" or %0d", new_value[5:0]) : ""));
          if (kind == 0 && write && op.done && data[5:0] !== new_value[5:0])
            fail($sformatf("completed write of HIGH_WATER lost across rst_n at transfer cycle %0d", offset));
        end
    axi_write(REG_HIGH_WATER, 32'(entries - 4));
    background_on = 1'b1;
    wait_edges(150);
    background_on = 1'b0;
    final_flush();

    // RUN rising at the release of rst_n, in the cycle before L+2 and in the
    // one after it
    for (int late = 0; late < 2; late++)
      bist_run_at_release(late);

    bist_status_at_reset();
  endtask

  // The core sees RUN from edge L+2, so a rise sampled there is ignored and
  // one sampled at L+3 requests BIST. Update-DR is entered with tck left
  // high, and the fall of tck that writes RUN is placed a quarter period
  // after L+1 or L+2.
  task automatic bist_run_at_release(bit late);
    logic [17:0] status;
    logic [31:0] data;
    longint      start;
    bit          tdo;

    tap_bist_run(1'b0);
    tap_instruction(IR_BIST_CTRL);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b0, 1'b0, tdo, 1'b0);
    tap_clock(1'b1, 1'b1, tdo, 1'b1);
    tap_clock(1'b1, 1'b0, tdo, 1'b0);

    bist_start_seen = -1;
    bist_row0_writes.delete();
    core_reset(RESET_CORE_CYCLES);
    wait_edges(CORE_RELEASE_EDGES - 1 + int'(late));
    jtag_tck = 1'b0;
    tap_clock(1'b0, 1'b0, tdo, 1'b0);

    start = edge_index;
    if (!late) begin
      wait_edges(1500);
      if (bist_start_seen >= 0)
        fail($sformatf("BIST started at edge %0d by a RUN rise before L+2", bist_start_seen));
      axi_expect(REG_STATUS, 32'h1 << 17, 32'h0, "STATUS after a RUN rise before L+2");
      check_bist_status_cleared("after a RUN rise before L+2");
    end else begin
      while (bist_start_seen < 0 && edge_index - start < 1500)
        @(tick);
      if (bist_start_seen < 0)
        fail("no BIST after a RUN rise at L+3");
      do begin
        axi_read(REG_STATUS, data);
        wait_edges(20);
      end while (data[17] && edge_index - start < 6000);
      tap_bist_status(status);
      if (status[2:0] !== 3'b001)
        fail($sformatf("BIST_STATUS 0x%05h after a run requested at L+3, expected done without fail", status));
      bist_done_since_reset = 1'b1;
    end
    tap_bist_run(1'b0);
  endtask

  // Expected BIST write n of one macro, in edges after the first write. A
  // read-write element writes a row every second edge, and the read of the
  // next row reaches the macro in the edge between. Down (r0) writes nothing
  // and takes 65 edges.
  function automatic void march_write_expected(int n, output int offset, output int row, output logic value,
                                               output bit whole_word);
    int element;
    int index;
    whole_word = 1'b1;
    if (n < 64) begin
      offset = n;
      row    = n;
      value  = 1'b0;
    end else if (n < 320) begin
      element = (n - 64) / 64 + 1;
      index   = (n - 64) % 64;
      offset  = 66 + 128 * (element - 1) + 2 * index;
      row     = element < 3 ? index : 63 - index;
      value   = 1'(element % 2);
    end else begin
      element    = (n - 320) / 64;
      index      = (n - 320) % 64;
      offset     = 642 + 65 * element + index;
      row        = index;
      value      = element < 8;
      whole_word = 1'b0;
    end
  endfunction

  function automatic void check_march_writes();
    int          count [8];
    int          offset;
    int          row;
    logic        value;
    bit          whole_word;
    bit          one_byte;
    longint      edge_after;
    string       mask_rule;
    wcb_macro_probe::write_event_t w;
    for (int c = 0; c < 8; c++)
      count[c] = 0;
    foreach (march_writes[k]) begin
      w = march_writes[k];
      if (count[w.column] == BIST_WRITES_PER_MACRO) begin
        fail($sformatf("BIST write of macro %0d row %0d at edge %0d after its %0d writes", w.column, w.row, w.cycle,
                       BIST_WRITES_PER_MACRO));
        return;
      end
      march_write_expected(count[w.column], offset, row, value, whole_word);
      edge_after = w.cycle - bist_start_seen;
      one_byte   = 1'b0;
      for (int b = 0; b < 8; b++)
        one_byte |= w.mask == 64'hFF << (8 * b);
      if (edge_after != longint'(offset) || w.row != row || w.data !== {64{value}} ||
          (whole_word ? w.mask !== '1 : !one_byte)) begin
        mask_rule = whole_word ? "every bit" : "one byte";
        fail($sformatf("BIST write %0d of macro %0d: row %0d, data %h, mask %h, %0d edges after the first write; expected row %0d, data %h, %s enabled, %0d edges after it",
                       count[w.column], w.column, w.row, w.data, w.mask, edge_after, row, {64{value}}, mask_rule,
                       offset));
        return;
      end
      count[w.column]++;
    end
    for (int c = 0; c < 8; c++)
      if (count[c] != BIST_WRITES_PER_MACRO)
        fail($sformatf("%0d BIST writes of macro %0d, expected %0d", count[c], c, BIST_WRITES_PER_MACRO));
  endfunction

  function automatic void check_bist_length();
    if (bist_done_edge < 0)
      fail($sformatf("fill_ready not released %0d edges after the first March C- write at edge %0d",
                     BIST_WRITE_TO_DONE, bist_start_seen));
    else if (bist_done_edge - bist_start_seen != BIST_WRITE_TO_DONE)
      fail($sformatf("BIST done at edge %0d, %0d edges after the first March C- write at edge %0d, expected %0d",
                     bist_done_edge, bist_done_edge - bist_start_seen, bist_start_seen, BIST_WRITE_TO_DONE));
  endfunction

  // BIST from the TAP during traffic
  task automatic run_bist(output logic [17:0] status);
    logic [31:0] data;
    longint      start;
    tap_running_seen = 1'b0;
    bist_busy_edges.delete();
    bist_row0_writes.delete();
    bist_first_running = -1;
    bist_last_running  = -1;
    bist_start_seen    = -1;
    bist_watch         = 1'b1;
    march_writes.delete();
    march_log_on       = 1'b1;
    excluded_from.push_back(edge_index - 30);
    tap_bist_run(1'b1);
    start = edge_index;
    forever begin
      axi_read(REG_STATUS, data);
      if (data[17]) begin
        if (bist_first_running < 0)
          bist_first_running = edge_index;
        bist_last_running = edge_index;
        if (bist_start_seen >= 0 && data[5:0] !== 6'd0)
          fail($sformatf("STATUS shows %0d entries in use while BIST runs", data[5:0]));
        if (bist_start_seen >= 0 && !tap_running_seen) begin
          tap_bist_status(status);
          tap_running_seen = 1'b1;
          if (status[2] !== 1'b1)
            fail($sformatf("BIST_STATUS 0x%05h without running during March C-", status));
          if (!bist_done_since_reset && status[0] !== 1'b0)
            fail($sformatf("BIST_STATUS 0x%05h with done during the first run after reset", status));
        end
      end else if (bist_first_running >= 0)
        break;
      if (edge_index - start > 12000) begin
        fail("BIST did not finish");
        break;
      end
      wait_edges(6);
    end
    bist_watch   = 1'b0;
    march_log_on = 1'b0;
    excluded_to.push_back(edge_index + 10);
    if (bist_start_seen < 0)
      fail("no March C- write of row 0 seen on the eight macros");
    else begin
      check_bist_length();
      check_march_writes();
    end
    if (!tap_running_seen)
      fail("BIST_STATUS not read while March C- ran");
    foreach (bist_busy_edges[k])
      if (bist_busy_edges[k] > bist_start_seen && bist_busy_edges[k] < bist_last_running - 10) begin
        fail($sformatf("fill_ready, drain_req or elem_ready high at edge %0d while BIST runs", bist_busy_edges[k]));
        break;
      end
    if (bist_first_running < 0)
      fail("STATUS never showed BIST running");
    tap_bist_status(status);
    if (!status[0])
      fail($sformatf("BIST_STATUS 0x%05h without done after BIST ended", status));
    bist_done_since_reset = 1'b1;
    tap_bist_run(1'b0);
  endtask

  // rst_n clears the BIST status, done included
  task automatic check_bist_status_cleared(string when);
    logic [17:0] status;
    tap_bist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("BIST_STATUS 0x%05h %s, expected done, fail and running low", status, when));
  endtask

  task automatic test_bist_pass();
    logic [17:0] status;
    logic [31:0] data;
    tap_check_idcode_after_reset();
    tap_instruction(IR_IDCODE);
    tap_check_idcode_after_reset();
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'h3);
    check_bist_status_cleared("after reset, before any BIST run");
    background_on = 1'b1;
    background_conflict = 10;
    wait_edges(200);
    run_bist(status);
    if (status[1:0] !== 2'b01 || status[2] !== 1'b0)
      fail($sformatf("BIST_STATUS 0x%05h, expected done without fail", status));
    axi_read(REG_STATUS, data);
    if (data[17] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after BIST", data));
    wait_edges(300);
    background_on = 1'b0;
    wait_beats_sent();
    core_reset(RESET_CORE_CYCLES);
    element_after_core_reset();
    check_bist_status_cleared("after rst_n following a BIST run");
  endtask

  task automatic test_bist_fault();
    logic [17:0] status;
    longint      start;
    tap_check_idcode_after_reset();

    // rst_n in the middle of March C- ends the run and clears its status
    bist_start_seen = -1;
    bist_row0_writes.delete();
    tap_bist_run(1'b1);
    start = edge_index;
    while (bist_start_seen < 0 && edge_index - start < 2000)
      @(tick);
    if (bist_start_seen < 0)
      fail("no March C- write of row 0 seen on the eight macros");
    wait_edges(rng.range(100, 1500));
    core_reset(RESET_CORE_CYCLES);
    element_after_core_reset();
    check_bist_status_cleared("after rst_n during a BIST run");
    tap_bist_run(1'b0);
    wait_quiet(300);

    // stuck-at read fault
    wcb_macro_probe::fault_column = 3;
    wcb_macro_probe::fault_row    = 17;
    wcb_macro_probe::fault_bit    = 42;
    wcb_macro_probe::fault_value  = 1'b1;
    wcb_macro_probe::fault_on     = 1'b1;
    run_bist(status);
    wcb_macro_probe::fault_on = 1'b0;
    if (status[1:0] !== 2'b11 || status[5:3] !== 3'd3 || status[11:6] !== 6'd17 || status[17:12] !== 6'd42)
      fail($sformatf("BIST_STATUS 0x%05h for a stuck-at-1 at macro 3 row 17 bit 42 (done %b fail %b macro %0d row %0d bit %0d)",
                     status, status[0], status[1], status[5:3], status[11:6], status[17:12]));

    // stuck-at-0 read fault in the last row of the last macro, in the upper
    // half of a byte, so the failing bit is found past the first bit
    wcb_macro_probe::fault_column = 7;
    wcb_macro_probe::fault_row    = 63;
    wcb_macro_probe::fault_bit    = 51;
    wcb_macro_probe::fault_value  = 1'b0;
    wcb_macro_probe::fault_on     = 1'b1;
    run_bist(status);
    wcb_macro_probe::fault_on = 1'b0;
    if (status[1:0] !== 2'b11 || status[5:3] !== 3'd7 || status[11:6] !== 6'd63 || status[17:12] !== 6'd51)
      fail($sformatf("BIST_STATUS 0x%05h for a stuck-at-0 at macro 7 row 63 bit 51 (done %b fail %b macro %0d row %0d bit %0d)",
                     status, status[0], status[1], status[5:3], status[11:6], status[17:12]));

    // write mask pin stuck at enabled
    wcb_macro_probe::mask_fault_column = 5;
    wcb_macro_probe::mask_fault_bit    = 37;
    wcb_macro_probe::mask_fault_on     = 1'b1;
    run_bist(status);
    wcb_macro_probe::mask_fault_on = 1'b0;
    if (status[1:0] !== 2'b11 || status[5:3] !== 3'd5 || status[17:12] !== 6'd37)
      fail($sformatf("BIST_STATUS 0x%05h for a write mask stuck enabled at macro 5 bit 37 (done %b fail %b macro %0d row %0d bit %0d)",
                     status, status[0], status[1], status[5:3], status[11:6], status[17:12]));

    bist_neighbour_faults();
    bist_status_at_request();
    bist_status_at_done(4, 1'b1);
    bist_status_at_done(5, 1'b0);

    // functional again after a failing run
    traffic_after_bist();
  endtask

  // --------------------------------------------------------------------------
  // BIST faults between neighbouring rows
  // --------------------------------------------------------------------------

  typedef struct {
    bit coupling;
    int column;
    int aggressor;
    int victim;
    int fault_bit;
  } row_pair_fault_t;

  // A word-line short and an idempotent coupling fault, each from one row to
  // the next one up and to the next one down. March C- reads a row only
  // after the write of the row before it, so up (r0, w1) finds the ascending
  // pair and down (r0, w1) the descending one, both at the victim row. A
  // short disturbs every bit of the victim, so bit 0 is logged.
  task automatic bist_neighbour_faults();
    row_pair_fault_t faults [4];
    logic [17:0]     status;
    string           name;
    faults[0] = '{1'b0, 2, 10, 11, 0};
    faults[1] = '{1'b0, 2, 11, 10, 0};
    faults[2] = '{1'b1, 6, 10, 11, 5};
    faults[3] = '{1'b1, 6, 11, 10, 5};
    wait_quiet(600);
    foreach (faults[k]) begin
      name = faults[k].coupling ? $sformatf("rise of bit %0d forcing 1", faults[k].fault_bit) : "word-line short";
      name = $sformatf("%s from row %0d to row %0d of macro %0d", name, faults[k].aggressor, faults[k].victim,
                       faults[k].column);
      if (faults[k].coupling) begin
        wcb_macro_probe::coupling_column        = faults[k].column;
        wcb_macro_probe::coupling_aggressor_row = faults[k].aggressor;
        wcb_macro_probe::coupling_victim_row    = faults[k].victim;
        wcb_macro_probe::coupling_bit           = faults[k].fault_bit;
        wcb_macro_probe::coupling_value         = 1'b1;
        wcb_macro_probe::coupling_on            = 1'b1;
      end else begin
        wcb_macro_probe::short_column   = faults[k].column;
        wcb_macro_probe::short_from_row = faults[k].aggressor;
        wcb_macro_probe::short_to_row   = faults[k].victim;
        wcb_macro_probe::short_on       = 1'b1;
      end
      run_bist(status);
      wcb_macro_probe::coupling_on = 1'b0;
      wcb_macro_probe::short_on    = 1'b0;
      if (status[1:0] !== 2'b11 || status[5:3] !== 3'(faults[k].column) || status[11:6] !== 6'(faults[k].victim) ||
          status[17:12] !== 6'(faults[k].fault_bit))
        fail($sformatf("BIST_STATUS 0x%05h for a %s (done %b fail %b macro %0d row %0d bit %0d), expected macro %0d row %0d bit %0d",
                       status, name, status[0], status[1], status[5:3], status[11:6], status[17:12],
                       faults[k].column, faults[k].victim, faults[k].fault_bit));
    end
  endtask

  // --------------------------------------------------------------------------
  // BIST_STATUS around the clear of a result
  // --------------------------------------------------------------------------

  // Every run of these tests fails at macro 0, row 12, bit 5. Done may read
  // 1 only with that result, and with done at 0 the result fields read 0.
  function automatic void check_result_read(logic [17:0] status, string when);
    logic [15:0] fields;
    fields = {status[17:3], status[1]};
    if ($isunknown(status))
      fail($sformatf("BIST_STATUS %b %s", status, when));
    else if (status[0] && fields !== {6'd5, 6'd12, 3'd0, 1'b1})
      fail($sformatf("BIST_STATUS 0x%05h %s: done with fail %b macro %0d row %0d bit %0d, a result of no run",
                     status, when, status[1], status[5:3], status[11:6], status[17:12]));
    else if (!status[0] && fields !== '0)
      fail($sformatf("BIST_STATUS 0x%05h %s: result fields set while done reads 0", status, when));
  endfunction

  task automatic plant_row_12_fault(bit on);
    wcb_macro_probe::fault_column = 0;
    wcb_macro_probe::fault_row    = 12;
    wcb_macro_probe::fault_bit    = 5;
    wcb_macro_probe::fault_value  = 1'b1;
    wcb_macro_probe::fault_on     = on;
  endtask

  // RUN is written 1 and then 0 in one visit to BIST_CTRL, and the end of
  // the run is read from STATUS, which keeps the TAP cycles of each run few.
  task automatic bist_run_quick();
    logic [63:0] value;
    logic [31:0] data;
    longint      start;
    bit          running;
    excluded_from.push_back(edge_index - 30);
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 64'h1, value);
    tap_dr(1, 64'h0, value);
    start   = edge_index;
    running = 1'b0;
    forever begin
      axi_read(REG_STATUS, data);
      if (data[17])
        running = 1'b1;
      else if (running)
        break;
      if (edge_index - start > 6000) begin
        fail("BIST did not end");
        break;
      end
    end
    excluded_to.push_back(edge_index + 10);
  endtask

  // rst_n falls from just before the Capture-DR to about 85 ns ahead of it,
  // a span that covers the two tck edges at which the synchronized done
  // still shows a result that the core has cleared, with steps on both sides
  // of each tck edge. Steps below 3 clk periods place the capture ahead of
  // the clear at the third clk edge after the fall. The fall is placed 3/8
  // or 5/8 of a clk period after an edge, where the bench's snapshot and the
  // design agree on the edge that samples it.
  task automatic bist_status_at_reset();
    int          steps [8] = '{2, 3, 12, 34, 35, 50, 66, 67};
    logic [63:0] value;
    real         lead;
    plant_row_12_fault(1'b1);
    foreach (steps[k]) begin
      bist_run_quick();
      tap_instruction(IR_BIST_STATUS);
      @(tick);
      lead = steps[k] * period_ns - (k % 2 ? 3.0 : 1.0) * period_ns / 8.0;

      // Capture-DR is the third tck rising edge of the scan
      fork
        begin
          #(2.5 * TCK_PERIOD_NS - lead);
          core_reset_begin();
          wait_edges(RESET_CORE_CYCLES);
          core_reset_end();
        end
        tap_dr(18, 64'h0, value);
      join
      check_result_read(value[17:0], $sformatf("captured %0.4f ns after rst_n fell", lead));
      if (steps[k] < 3 && value[0] !== 1'b1)
        fail($sformatf("BIST_STATUS 0x%05h captured %0.4f ns after rst_n fell, before the clear, without done",
                       value[17:0], lead));

      tap_dr(18, 64'h0, value);
      check_result_read(value[17:0], $sformatf("on the read after the one captured %0.4f ns after rst_n fell", lead));
      if (value[0] !== 1'b0)
        fail($sformatf("BIST_STATUS 0x%05h with done on the second read after rst_n", value[17:0]));
    end
    plant_row_12_fault(1'b0);
  endtask

  // A new request clears the result too. The quickest read leaves Update-DR
  // of BIST_CTRL straight for the instruction scan of BIST_STATUS, with no
  // cycle or two cycles in Run-Test/Idle between, and every read until the
  // new run is done must keep the rule. That read comes twelve tck edges
  // after the write of RUN at the earliest, when the synchronized done has
  // long fallen.
  task automatic bist_status_at_request();
    logic [63:0] value;
    bit          tdo;
    int          reads;
    plant_row_12_fault(1'b1);
    for (int k = 0; k < 2; k++) begin
      bist_run_quick();
      tap_instruction(IR_BIST_CTRL);
      @(tick);
      #(k * 3.0 * period_ns / 8.0);
      excluded_from.push_back(edge_index - 30);

      // RUN = 1, written at the falling edge of tck in Update-DR
      tap_clock(1'b1, 1'b0, tdo, 1'b0);
      tap_clock(1'b0, 1'b0, tdo, 1'b0);
      tap_clock(1'b0, 1'b0, tdo, 1'b0);
      tap_clock(1'b1, 1'b1, tdo, 1'b1);
      tap_clock(1'b1, 1'b0, tdo, 1'b0);
      for (int i = 0; i < 2 * k; i++)
        tap_clock(1'b0, 1'b0, tdo, 1'b0);

      // instruction scan of BIST_STATUS, then its data scans
      tap_clock(1'b1, 1'b0, tdo, 1'b0);
      tap_clock(1'b1, 1'b0, tdo, 1'b0);
      tap_clock(1'b0, 1'b0, tdo, 1'b0);
      tap_clock(1'b0, 1'b0, tdo, 1'b0);
      for (int i = 0; i < 4; i++)
        tap_clock(i == 3, IR_BIST_STATUS[i], tdo, 1'b1);
      tap_clock(1'b1, 1'b0, tdo, 1'b0);
      reads = 0;
      do begin
        tap_dr(18, 64'h0, value);
        check_result_read(value[17:0], $sformatf("on read %0d after a new request, %0d cycles in Run-Test/Idle", reads, 2 * k));
        reads++;
      end while (value[0] !== 1'b1 && reads < 20);
      if (value[0] !== 1'b1)
        fail("BIST_STATUS without done after the new run");
      tap_bist_run(1'b0);
      excluded_to.push_back(edge_index + 10);
    end
    plant_row_12_fault(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // BIST_STATUS at the end of a run
  // --------------------------------------------------------------------------

  // tck rises since the clk edge that sets the core's done, seen as the rise
  // of fill_ready; the first is T0
  bit      done_tck_watch = 1'b0;
  int      done_tck_edges = 0;

  always @(posedge jtag_tck)
    if (done_tck_watch && fill_ready === 1'b1)
      done_tck_edges++;

  // Done passes two tck flops and must then be seen at four tck edges in a
  // row, so BIST_STATUS shows it only after T4: a Capture-DR at T4 reads all
  // zeros and one at T5 reads done with the result. tck runs in
  // Run-Test/Idle through the done edge, with T0 a quarter clk period after
  // it, or with the tck edge before T0 a quarter period ahead of it, which
  // puts T4 just short of five tck periods after done.
  task automatic bist_status_at_done(int capture_edge, bit edge_just_before);
    logic [63:0] value;
    logic [17:0] expected;
    longint      start;
    longint      done_expected;
    longint      idle_from;
    longint      tck_edges;
    bit          tdo;

    wcb_macro_probe::fault_column = 6;
    wcb_macro_probe::fault_row    = 45;
    wcb_macro_probe::fault_bit    = 29;
    wcb_macro_probe::fault_value  = 1'b1;
    wcb_macro_probe::fault_on     = 1'b1;
    expected = capture_edge >= 5 ? {6'd29, 6'd45, 3'd6, 1'b0, 1'b1, 1'b1} : 18'h0_0000;

    // RUN written 1 and then 0, and BIST_STATUS selected, all before done
    bist_start_seen = -1;
    bist_row0_writes.delete();
    march_writes.delete();
    march_log_on = 1'b1;
    excluded_from.push_back(edge_index - 30);
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 64'h1, value);
    tap_dr(1, 64'h0, value);
    tap_instruction(IR_BIST_STATUS);
    start = edge_index;
    while (bist_start_seen < 0 && edge_index - start < 2000)
      @(tick);

    if (bist_start_seen < 0)
      fail("no March C- write of row 0 seen on the eight macros");
    else begin
      // a tap_clock call raises tck half a tck period after it starts
      tck_edges     = longint'(TCK_PERIOD_NS / period_ns);
      done_expected = bist_start_seen + BIST_WRITE_TO_DONE;
      idle_from     = done_expected - tck_edges / 2 - 4 * tck_edges - longint'(edge_just_before);
      if (edge_index >= idle_from)
        fail($sformatf("BIST_STATUS selected at edge %0d, after the Run-Test/Idle start at edge %0d", edge_index, idle_from));
      while (edge_index < idle_from)
        @(tick);
      if (edge_just_before)
        #(period_ns / 2.0);
      done_tck_edges = 0;
      done_tck_watch = 1'b1;
      while (done_tck_edges < capture_edge - 2 && edge_index < done_expected + 400)
        tap_clock(1'b0, 1'b0, tdo, 1'b0);

      if (done_tck_edges < capture_edge - 2)
        fail($sformatf("fill_ready still low at edge %0d, 400 edges after the expected done edge", edge_index));
      else begin
        // Capture-DR is the third tck rising edge of the scan
        tap_dr(18, 64'h0, value);
        if (verbose)
          $display("%0d: BIST done at edge %0d, BIST_STATUS 0x%05h captured at T%0d", edge_index, bist_done_edge,
                   value[17:0], capture_edge);
        if (value[17:0] !== expected)
          fail($sformatf("BIST_STATUS 0x%05h captured at tck edge T%0d after the core's done, expected 0x%05h: done reads 1 from a capture at T5, with fail at macro 6, row 45, bit 29",
                         value[17:0], capture_edge, expected));
      end
      done_tck_watch = 1'b0;
      march_log_on   = 1'b0;
      check_bist_length();
      check_march_writes();
    end

    wcb_macro_probe::fault_on = 1'b0;
    march_log_on = 1'b0;
    bist_done_since_reset = 1'b1;
    excluded_to.push_back(edge_index + 10);
  endtask

  task automatic traffic_after_bist();
    background_on = 1'b1;
    wait_edges(200);
    background_on = 1'b0;
  endtask

  // the parts of bist_fault and resets above, on their own
  task automatic test_bist_neighbours();
    bist_neighbour_faults();
    traffic_after_bist();
  endtask

  task automatic test_bist_status();
    bist_status_at_reset();
    bist_status_at_request();
    traffic_after_bist();
  endtask

  // every register, and the drain rules that they set
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] status;
    logic [41:0] held[$];
    beat_t       beat;
    longint      start;
    int          drained;
    int          slverr_addresses [7] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h044, 12'h100, 12'hFFC};
    int          idle_limits [3] = '{5, 9, 23};
    int          close_id;
    int          close_offset;

    axi_ready_percent = 60;

    // reset values
    axi_expect(REG_CONTROL,    32'h1,    32'h0,              "CONTROL reset value");
    axi_expect(REG_HIGH_WATER, 32'h3F,   32'(entries - 4),   "HIGH_WATER reset value");
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'(IDLE_LIMIT_RESET), "IDLE_LIMIT reset value");
    axi_expect(REG_STATUS,     32'h7_003F, 32'h4_0000,       "STATUS after reset");
    for (int r = 0; r < 7; r++)
      axi_expect(12'h020 + 12'(4*r), 32'hFFFF_FFFF, 32'h0, "counter reset value");

    // read and write
    axi_write(REG_HIGH_WATER, 32'h15);
    axi_expect(REG_HIGH_WATER, 32'h3F, 32'h15, "HIGH_WATER written");
    axi_write(REG_IDLE_LIMIT, 32'hA5C3);
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'hA5C3, "IDLE_LIMIT written");
    axi_write(REG_HIGH_WATER, 32'h2A, 4'h0);
    axi_expect(REG_HIGH_WATER, 32'h3F, 32'h15, "HIGH_WATER after a write with no strobe");
    axi_write(REG_IDLE_LIMIT, 32'h0001, 4'h0);
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'hA5C3, "IDLE_LIMIT after a write with no strobe");
    axi_write(REG_CONTROL, 32'h1, 4'h0);
    axi_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after a write with no strobe");

    // outside the map
    foreach (slverr_addresses[k]) begin
      axi_write(12'(slverr_addresses[k]), 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      axi_read(12'(slverr_addresses[k]), data, RESP_SLVERR);
    end
    axi_expect(REG_HIGH_WATER, 32'h3F, 32'h15, "HIGH_WATER after writes outside the map");
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'hA5C3, "IDLE_LIMIT after writes outside the map");
    axi_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after writes outside the map");

    // read-only registers answer OKAY to a write and keep their values
    axi_write(REG_WCB_ID, 32'h0);
    axi_expect(REG_WCB_ID, 32'hFFFF_FFFF, {16'h0, 8'h01, 8'(entries)}, "WCB_ID after a write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_expect(REG_STATUS, 32'h7_3F3F, 32'h4_0000 | (32'(reference.credits) << 8), "STATUS after a write");
    for (int r = 0; r < 7; r++) begin
      axi_write(12'h020 + 12'(4*r), 32'h1234_5678);
      axi_expect(12'h020 + 12'(4*r), 32'hFFFF_FFFF, 32'h0, "counter after a write");
    end
    axi_expect(REG_COUNTER_CLEAR, 32'hFFFF_FFFF, 32'h0, "COUNTER_CLEAR");

    // address bits 1:0 are ignored
    axi_write(REG_HIGH_WATER | 12'h1, 32'h19);
    axi_expect(REG_HIGH_WATER | 12'h2, 32'h3F, 32'h19, "HIGH_WATER written at 0x009, read at 0x00A");
    axi_write(REG_IDLE_LIMIT | 12'h3, 32'h5A5A);
    axi_expect(REG_IDLE_LIMIT, 32'hFFFF, 32'h5A5A, "IDLE_LIMIT written at 0x00F");
    axi_expect(REG_WCB_ID | 12'h3, 32'hFFFF_FFFF, {16'h0, 8'h01, 8'(entries)}, "WCB_ID read at 0x003");
    axi_write(REG_HIGH_WATER, 32'h15);
    axi_write(REG_IDLE_LIMIT, 32'hA5C3);

    // elements with no byte enable are counted in MERGED and change nothing else
    drained = int'(beats_drained);
    for (int n = 0; n < 3; n++) begin
      beat = empty_beat();
      for (int i = 0; i < 4; i++)
        beat.lane[i] = make_lane(fresh_line(), (i + 2 * n) % 8, 8'h00);
      push_beat(beat);
    end
    wait_beats_sent();
    wait_edges(40);
    if (rfo_edges.size() != 0 || beats_drained != drained)
      fail($sformatf("elements with no byte enable gave %0d RFOs and %0d drain beats", rfo_edges.size(), beats_drained - drained));
    axi_expect(REG_MERGED, 32'hFFFF_FFFF, 32'd12, "MERGED after twelve elements with no byte enable");
    axi_expect(REG_ALLOCATED, 32'hFFFF_FFFF, 32'd0, "ALLOCATED after elements with no byte enable");
    axi_expect(REG_STATUS, 32'h3F, 32'h0, "STATUS entries in use after elements with no byte enable");

    // no drain rule met: partial owned lines stay
    axi_write(REG_HIGH_WATER, 32'h3F);
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    for (int k = 0; k < 3; k++)
      held.push_back(fresh_line());
    beat = empty_beat();
    for (int i = 0; i < 3; i++)
      beat.lane[i] = make_lane(held[i], i, 8'h0F);
    push_beat(beat);
    wait_beats_sent();
    wait_owned(held, 100);
    drained = int'(beats_drained);
    wait_edges(150);
    if (beats_drained != drained)
      fail("a partial line drained with no drain rule met");
    axi_read(REG_STATUS, status);
    if (status[5:0] !== 6'd3 || status[13:8] !== 6'(reference.credits))
      fail($sformatf("STATUS 0x%08h with three entries and %0d credits", status, reference.credits));

    // HIGH_WATER: four entries in use close the head, three do not
    axi_write(REG_HIGH_WATER, 32'd4);
    held.push_back(fresh_line());
    beat = empty_beat();
    beat.lane[0] = make_lane(held[3], 3, 8'h0F);
    push_beat(beat);
    wait_beats_sent();
    wait_edges(80);
    // The entry closed first stays in use until the edge after its close, so
    // the next head may meet the same level at that edge.
    if (beats_drained != drained + 1 && beats_drained != drained + 2)
      fail($sformatf("%0d lines drained at four entries in use with HIGH_WATER 4, expected 1 or 2", beats_drained - drained));
    axi_write(REG_HIGH_WATER, 32'd0);
    wait_edges(40);
    if (beats_drained != drained + 4)
      fail($sformatf("%0d lines drained with HIGH_WATER 0, expected 4", beats_drained - drained));
    axi_write(REG_HIGH_WATER, 32'h3F);

    // IDLE_LIMIT: a partial line drains after its idle time
    axi_write(REG_IDLE_LIMIT, 32'd50);
    held.delete();
    held.push_back(fresh_line());
    drained = int'(beats_drained);
    for (int k = 0; k < 6; k++) begin
      beat = empty_beat();
      beat.lane[0] = make_lane(held[0], k, 8'h01);
      push_beat(beat);
      push_idle(5);
    end
    wait_beats_sent();
    start = last_accept_edge;
    while (beats_drained == drained && edge_index - start < 200)
      @(tick);
    if (edge_index - start < 50 || edge_index - start > 50 + 16)
      fail($sformatf("line with IDLE_LIMIT 50 drained %0d cycles after its last element", edge_index - start));

    // the idle time counts from the edge at which the line became the head
    held.delete();
    held.push_back(fresh_line());
    held.push_back(fresh_line());
    l2_hold_line[held[0]] = 1'b1;
    beat = empty_beat();
    beat.lane[0] = make_lane(held[0], 0, 8'h01);
    beat.lane[1] = make_lane(held[1], 1, 8'h01);
    push_beat(beat);
    wait_beats_sent();
    wait_edges(100);
    drained = int'(beats_drained);
    l2_hold_line.delete();
    for (int k = 0; k < l2_requests.size(); k++)
      l2_requests[k].due = 0;
    while (beats_drained == drained && edge_index - last_accept_edge < 300)
      @(tick);
    start = edge_index;
    while (beats_drained == drained + 1 && edge_index - start < 200)
      @(tick);
    if (edge_index - start < 50 - 2 || edge_index - start > 50 + 8)
      fail($sformatf("second line drained %0d cycles after the first with IDLE_LIMIT 50, expected 50 from becoming the head",
                     edge_index - start));

    // lowering IDLE_LIMIT below the time already spent as head closes it at once
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    held.delete();
    held.push_back(fresh_line());
    beat = empty_beat();
    beat.lane[0] = make_lane(held[0], 4, 8'h01);
    push_beat(beat);
    wait_beats_sent();
    wait_owned(held, 100);
    wait_edges(120);
    drained = int'(beats_drained);
    axi_write(REG_IDLE_LIMIT, 32'd60);
    start = edge_index;
    while (beats_drained == drained && edge_index - start < 100)
      @(tick);
    if (edge_index - start > 16)
      fail($sformatf("head idle for 120 cycles drained %0d cycles after IDLE_LIMIT was lowered to 60", edge_index - start));

    axi_write(REG_IDLE_LIMIT, 32'd0);
    drained = int'(beats_drained);
    beat = empty_beat();
    beat.lane[0] = make_lane(fresh_line(), 2, 8'h01);
    push_beat(beat);
    wait_beats_sent();
    wait_edges(40);
    if (beats_drained != drained + 1)
      fail("owned line not drained at once with IDLE_LIMIT 0");

    // Close edge of an idle head. A head owned and closed at F+1 with
    // IDLE_LIMIT 0 gives the edges from a close to drain_req. A head owned
    // just after the lookup of its last element at M must then close at
    // M + IDLE_LIMIT, or one edge later, and never before.
    held.delete();
    held.push_back(fresh_line());
    l2_hold_line[held[0]] = 1'b1;
    beat = empty_beat();
    beat.lane[0] = make_lane(held[0], 5, 8'h01);
    push_beat(beat);
    wait_beats_sent();
    wait_rfo_of(held[0], 60, close_id);
    wait_edges(8);
    request_edge  = -1;
    request_armed = 1'b1;
    release_held_fill(held[0]);
    wait_edges(30);
    request_armed = 1'b0;
    close_offset  = int'(request_edge - id_fill_edge[close_id] - 1);
    if (request_edge < 0 || close_offset < 3)
      fail($sformatf("drain_req at edge %0d for a head closed at edge %0d", request_edge, id_fill_edge[close_id] + 1));
    wait_quiet(200);

    foreach (idle_limits[k]) begin
      longint merged_at;
      longint closed_at;
      axi_write(REG_IDLE_LIMIT, 32'(idle_limits[k]));
      held.delete();
      held.push_back(fresh_line());
      l2_hold_line[held[0]] = 1'b1;
      beat = empty_beat();
      beat.lane[0] = make_lane(held[0], 6, 8'h01);
      push_beat(beat);
      wait_beats_sent();
      wait_rfo_of(held[0], 60, close_id);
      wait_edges(k + 3);
      request_edge  = -1;
      request_armed = 1'b1;
      beat = empty_beat();
      beat.lane[0] = make_lane(held[0], 7, 8'h10);
      push_beat(beat);
      wait_edges(1);
      release_held_fill(held[0]);
      wait_beats_sent();
      merged_at = last_accept_edge + 1;
      while (request_edge < 0 && edge_index - merged_at < idle_limits[k] + 40)
        @(tick);
      request_armed = 1'b0;
      closed_at = request_edge - close_offset;
      if (request_edge < 0 || closed_at < merged_at + idle_limits[k] || closed_at > merged_at + idle_limits[k] + 1)
        fail($sformatf("head with IDLE_LIMIT %0d, last element looked up at edge %0d and owned at edge %0d, closed at edge %0d",
                       idle_limits[k], merged_at, id_fill_edge[close_id] + 1, closed_at));
      wait_quiet(200);
    end
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);

    // FLUSH drains every owned line while set
    held.delete();
    for (int k = 0; k < 4; k++)
      held.push_back(fresh_line());
    beat = empty_beat();
    for (int i = 0; i < 4; i++)
      beat.lane[i] = make_lane(held[i], 4 + i, 8'hF0);
    push_beat(beat);
    wait_beats_sent();
    wait_owned(held, 100);
    drained = int'(beats_drained);
    wait_edges(40);
    axi_write(REG_CONTROL, 32'h1);
    axi_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL written");
    wait_edges(40);
    if (beats_drained != drained + 4)
      fail($sformatf("%0d of 4 lines drained with FLUSH set", beats_drained - drained));
    axi_write(REG_CONTROL, 32'h0);

    // counters: whole and partial lines and split beats; partial lines must
    // drain on their own, or new lines would wait for free entries
    axi_write(REG_IDLE_LIMIT, 32'd8);
    for (int n = 0; n < 10; n++)
      push_full_line(fresh_line());
    for (int n = 0; n < 20; n++) begin
      beat = random_beat(30, 30, 30);
      if (n == 0)
        beat.lane[3] = make_lane(beat.lane[0].valid ? beat.lane[0].addr[47:6] : fresh_line(),
                                 beat.lane[0].valid ? int'(beat.lane[0].addr[5:3]) : 0, 8'h01);
      push_beat(beat);
    end
    wait_beats_sent();
    axi_write(REG_IDLE_LIMIT, 32'd0);
    wait_quiet(1500);
    wait_edges(10);
    check_counters("after traffic");
    read_stalls(data);
    if (data == 32'd0)
      fail("STALLS reads 0 after split beats");

    // COUNTER_CLEAR
    axi_write(REG_COUNTER_CLEAR, 32'h0);
    axi_expect(REG_MERGED, 32'hFFFF_FFFF, 32'(reference.merged), "MERGED after writing 0 to COUNTER_CLEAR");
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    reference.clear_counters();
    check_counters("after COUNTER_CLEAR");
    axi_expect(REG_STALLS, 32'hFFFF_FFFF, 32'h0, "STALLS after COUNTER_CLEAR");
    for (int n = 0; n < 4; n++)
      push_full_line(fresh_line());
    wait_beats_sent();
    wait_quiet(800);
    wait_edges(10);
    check_counters("after COUNTER_CLEAR and traffic");

    // FILL_ERROR: a fill for an entry that does not wait is dropped
    axi_expect(REG_STATUS, 32'h1_0000, 32'h0, "FILL_ERROR prior a stray fill");
    fill_error_id = entries - 2;
    wait_edges(20);
    axi_expect(REG_STATUS, 32'h1_0000, 32'h1_0000, "FILL_ERROR after a stray fill");
    for (int n = 0; n < 3; n++)
      push_full_line(fresh_line());
    wait_beats_sent();
    wait_quiet(500);
    axi_expect(REG_STATUS, 32'h1_0000, 32'h1_0000, "FILL_ERROR stays set");
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
    axi_write(REG_HIGH_WATER, 32'(entries - 4));
    axi_ready_percent = 100;
  endtask

  // --------------------------------------------------------------------------
  // Fill hazard
  // --------------------------------------------------------------------------

  int fill_hazard_trials        = 0;
  int fill_hazard_held          = 0;
  int fill_hazard_empty_columns = 0;
  int fill_hazard_whole         = 0;
  int fill_hazard_after_fill    = 0;

  typedef struct packed {
    int          id;
    logic [41:0] line;
    logic [63:0] initial_mask;
    longint      edge_at;
    bit          dropped;
  } hazard_fill_t;

  // Expected edges of one trial, from the acceptance edges of its beats and
  // the acceptance edge F of each fill. A beat is looked up at the edge after
  // its acceptance or after the lookup before it. A fill takes every column
  // of its entry that is not whole before the merges of F+1, holds the group
  // looked up at F+1 for one cycle if that group has a lane in such a column,
  // and stalls the lookup at F+2 with it. Its byte mask is the inverse of the
  // entry's mask before the merges of F+2, and it is written at F+3. A fill
  // for an entry that is not in Wait uses no column and writes nothing.
  task automatic fill_hazard_check(string name, hazard_fill_t fills [$], longint first_beat, int beats, int shift,
                                   output logic [63:0] merged_mask);
    longint       lookup [];
    longint       expected [];
    int           records [$];
    logic [63:0]  before_mask [2];
    logic [63:0]  after_mask [2];
    logic [63:0]  fill_mask [2];
    logic [7:0]   column_use [2];
    bit           decided [2];
    bit           held [2];
    longint       previous;
    bit           fill_seen [8];
    longint       last_in_column [8];
    string        group_text;

    merged_mask = '0;
    if (beat_records.size() < first_beat + beats) begin
      fail($sformatf("%s: %0d of %0d beats accepted", name, beat_records.size() - first_beat, beats));
      return;
    end
    if (beat_records[first_beat].accepted - fills[0].edge_at != shift) begin
      fail($sformatf("%s: first beat accepted at edge %0d and fill for entry %0d at edge %0d on an idle block, not %0d edges apart",
                     name, beat_records[first_beat].accepted, fills[0].id, fills[0].edge_at, shift));
      return;
    end
    if (fills.size() > 1 && fills[1].edge_at != fills[0].edge_at + 2) begin
      fail($sformatf("%s: fills accepted at edges %0d and %0d, not back to back", name, fills[0].edge_at, fills[1].edge_at));
      return;
    end

    foreach (latency_records[k])
      if (latency_records[k].beat >= first_beat && latency_records[k].beat < first_beat + beats)
        records.push_back(k);

    // lookup edges and the column use of each fill
    lookup = new[beats];
    foreach (fills[f]) begin
      before_mask[f] = fills[f].initial_mask;
      after_mask[f]  = fills[f].initial_mask;
      column_use[f]  = '0;
      decided[f]     = 1'b0;
      held[f]        = 1'b0;
    end
    previous = -1;
    for (int b = 0; b < beats; b++) begin
      longint at = beat_records[first_beat + b].accepted + 1;
      if (at <= previous)
        at = previous + 1;
      foreach (fills[f])
        if (at == fills[f].edge_at + 2 && held[f])
          at = fills[f].edge_at + 3;
      lookup[b] = at;
      previous  = at;
      foreach (fills[f]) begin
        if (!decided[f] && at > fills[f].edge_at) begin
          for (int c = 0; c < 8; c++)
            column_use[f][c] = !fills[f].dropped && ~&before_mask[f][8*c +: 8];
          decided[f] = 1'b1;
        end
        if (at == fills[f].edge_at + 1)
          foreach (records[r])
            if (latency_records[records[r]].beat == first_beat + b && column_use[f][latency_records[records[r]].column])
              held[f] = 1'b1;
      end
      foreach (records[r])
        foreach (fills[f])
          if (latency_records[records[r]].beat == first_beat + b && latency_records[records[r]].line == fills[f].line) begin
            logic [63:0] bits = 64'(latency_records[records[r]].be) << (8 * latency_records[records[r]].column);
            if (at <= fills[f].edge_at)
              before_mask[f] |= bits;
            if (at <= fills[f].edge_at + 1)
              after_mask[f] |= bits;
          end
    end
    foreach (fills[f]) begin
      if (!decided[f])
        for (int c = 0; c < 8; c++)
          column_use[f][c] = !fills[f].dropped && ~&before_mask[f][8*c +: 8];
      fill_mask[f] = fills[f].dropped ? '0 : ~after_mask[f];
      group_text = held[f] ? "group at F+1 held" : "group at F+1 not held";
      if (verbose)
        $display("%0d: %s, entry %0d, fill at edge %0d, column use %b, %s, byte mask %h", edge_index, name,
                 fills[f].id, fills[f].edge_at, column_use[f], group_text, fill_mask[f]);
      fill_hazard_trials++;
      fill_hazard_held += held[f];
      if (after_mask[f] == '1 && !fills[f].dropped)
        fill_hazard_whole++;
      for (int c = 0; c < 8; c++)
        if (column_use[f][c] && fill_mask[f][8*c +: 8] == 8'h00)
          fill_hazard_empty_columns++;
    end
    merged_mask = after_mask[0];

    // Every element is written once, at its edge, in program order per
    // column. A second fill back to back may add one cycle beyond the limit.
    expected = new[records.size()];
    for (int c = 0; c < 8; c++)
      last_in_column[c] = -1;
    foreach (records[r]) begin
      latency_record_t element = latency_records[records[r]];
      longint          at      = lookup[element.beat - first_beat];
      expected[r] = at + 2;
      foreach (fills[f]) begin
        if (at == fills[f].edge_at + 1 && held[f])
          expected[r]++;
        if (element.line == fills[f].line && at > fills[f].edge_at + 1 && !fills[f].dropped)
          fill_hazard_after_fill++;
      end
      if (element.written < 0)
        fail($sformatf("%s: element of line %h, column %0d, bytes %h, accepted at edge %0d, never written (fill at edge %0d)",
                       name, element.line, element.column, element.be, element.accepted, fills[0].edge_at));
      else if (element.written != expected[r])
        fail($sformatf("%s: element of line %h, column %0d, accepted at edge %0d, looked up at edge %0d, written at edge %0d, expected %0d (fill at edge %0d, column use %b, %s)",
                       name, element.line, element.column, element.accepted, at, element.written, expected[r],
                       fills[0].edge_at, column_use[0], held[0] ? "group at F+1 held" : "group at F+1 not held"));
      if (element.written >= 0 && element.written - element.accepted > MERGE_LATENCY_LIMIT + fills.size() - 1)
        fail($sformatf("%s: element accepted at edge %0d written at edge %0d behind %0d fills, over the limit of %0d cycles",
                       name, element.accepted, element.written, fills.size(), MERGE_LATENCY_LIMIT));
      if (element.written >= 0) begin
        if (element.written <= last_in_column[element.column])
          fail($sformatf("%s: element accepted at edge %0d in column %0d written at edge %0d, not after the older one written at edge %0d",
                         name, element.accepted, element.column, element.written, last_in_column[element.column]));
        last_in_column[element.column] = element.written;
      end
    end

    // The row's writes from F+1 on: the fill at F+3 in exactly the columns
    // with bytes left, with those bytes alone, and the elements of the entry.
    // A column that the fill takes with no byte left may get an empty write.
    foreach (fills[f]) begin
      logic [511:0] fill_line = id_fill_data[fills[f].id];
      for (int c = 0; c < 8; c++)
        fill_seen[c] = 1'b0;
      foreach (hazard_writes[k]) begin
        wcb_macro_probe::write_event_t w = hazard_writes[k];
        bit known = 1'b0;
        if (w.row != fills[f].id || w.cycle <= fills[f].edge_at || w.mask == '0)
          continue;
        if (w.cycle == fills[f].edge_at + 3 && w.mask == bytes_to_bits(fill_mask[f][8*w.column +: 8]) && !fill_seen[w.column]) begin
          logic [63:0] bits = bytes_to_bits(fill_mask[f][8*w.column +: 8]);
          fill_seen[w.column] = 1'b1;
          known = 1'b1;
          if (((w.data ^ fill_line[64*w.column +: 64]) & bits) != 0)
            fail($sformatf("%s: fill of entry %0d wrote data %h to column %0d, the fill carries %h", name, fills[f].id,
                           w.data & bits, w.column, fill_line[64*w.column +: 64] & bits));
        end
        foreach (records[r])
          if (!known && latency_records[records[r]].line == fills[f].line && latency_records[records[r]].column == w.column &&
              expected[r] == w.cycle && w.mask == bytes_to_bits(latency_records[records[r]].be) &&
              ((w.data ^ latency_records[records[r]].data) & w.mask) == 0)
            known = 1'b1;
        if (!known && w.cycle <= fills[f].edge_at + 8)
          fail($sformatf("%s: write to row %0d column %0d at edge %0d with mask %h is neither the fill (bytes %h at edge %0d) nor an element",
                         name, fills[f].id, w.column, w.cycle, w.mask, fill_mask[f][8*w.column +: 8], fills[f].edge_at + 3));
      end
      for (int c = 0; c < 8; c++)
        if (fill_mask[f][8*c +: 8] != 8'h00 && !fill_seen[c])
          fail($sformatf("%s: fill of entry %0d accepted at edge %0d did not write bytes %h of column %0d at edge %0d",
                         name, fills[f].id, fills[f].edge_at, fill_mask[f][8*c +: 8], c, fills[f].edge_at + 3));
    end
  endtask

  // Lane writes to the waiting entry between the fill's column decision at
  // F+1 and its macro write at F+3, with lanes to owned entries in the same
  // columns. Cases 0 to 5 run with their first beat looked up from F-3 to
  // F+2, with the waiting entry at the head and behind the owned ones. Cases
  // 5 and 6 send fills that L2 must not send: to an owned entry, and to a
  // new entry up to the edge that loads its RFO register. Cases 7 to 10 are
  // aligned to one edge each.
  task automatic test_fill_hazard();
    logic [31:0] status;
    axi_write(REG_IDLE_LIMIT, 32'hFFFF);
    axi_write(REG_HIGH_WATER, 32'h3F);
    l2_round_trip_min = 3;
    l2_round_trip_max = 3;

    for (int trial = 0; trial < 86; trial++) begin
      int          kind;
      int          shift;
      bit          head;
      int          order [8];
      int          c, d, e, g, h;
      logic [41:0] line;
      logic [41:0] other [2];
      logic [41:0] owned [$];
      logic [63:0] initial_mask;
      logic [7:0]  column_bytes [8];
      beat_t       beat;
      beat_t       plan [$];
      int          id;
      int          target;
      int          second_id;
      logic [41:0] second_line;
      logic [63:0] second_mask;
      logic [63:0] merged_mask;
      hazard_fill_t fills [$];
      int          held_before;
      int          empty_before;
      longint      first_beat;
      string       name;

      head = trial % 2;
      if (trial < 72) begin
        kind  = trial / 12;
        shift = (trial / 2) % 6 - 4;
      end else if (trial < 78) begin
        kind  = 6;
        shift = -(((trial - 72) / 2) % 3);
      end else begin
        kind  = 7 + (trial - 78) / 2;
        shift = (kind == 8) ? 1 : 0;
        if (kind == 10)
          head = 1'b1;
      end
      for (int k = 0; k < 8; k++)
        order[k] = k;
      for (int k = 7; k > 0; k--) begin
        int j = rng.range(0, k);
        int t = order[k];
        order[k] = order[j];
        order[j] = t;
      end
      c = order[0];
      d = order[1];
      e = order[2];
      g = order[3];
      h = order[4];
      name = $sformatf("fill hazard case %0d, first beat at F%0d", kind, shift);
      if (shift >= 0)
        name = $sformatf("fill hazard case %0d, first beat at F+%0d", kind, shift);
      if (head)
        name = {name, ", entry at the head"};
      else
        name = {name, ", entry behind the owned ones"};

      // bytes of the waiting entry before the trial
      for (int k = 0; k < 8; k++)
        column_bytes[k] = 8'h00;
      if (kind == 4) begin
        for (int k = 0; k < 8; k++)
          column_bytes[k] = 8'hFF;
        column_bytes[c] = 8'h0F;
        if (head)
          column_bytes[d] = 8'h00;
      end else begin
        column_bytes[c]        = 8'h0F;
        column_bytes[e]        = 8'h3C;
        column_bytes[g]        = 8'hFF;
        column_bytes[h]        = 8'hFF;
        column_bytes[order[5]] = 8'h81;
        column_bytes[order[7]] = random_be(0);
      end
      initial_mask = '0;
      for (int k = 0; k < 8; k++)
        initial_mask[8*k +: 8] = column_bytes[k];

      // the owned entries and the waiting one, its fill held
      wait_quiet(400);
      line     = fresh_line();
      other[0] = fresh_line();
      other[1] = fresh_line();
      l2_hold_line[line] = 1'b1;
      owned.delete();
      owned.push_back(other[0]);
      owned.push_back(other[1]);
      beat = empty_beat();
      beat.lane[0] = make_lane(other[0], rng.range(0, 7), 8'h01);
      beat.lane[1] = make_lane(other[1], rng.range(0, 7), 8'h01);
      if (beat.lane[1].addr[5:3] == beat.lane[0].addr[5:3])
        beat.lane[1] = make_lane(other[1], (int'(beat.lane[0].addr[5:3]) + 1) % 8, 8'h01);
      if (!head)
        push_beat(beat);
      for (int part = 0; part < 2; part++) begin
        beat_t words = empty_beat();
        int    lane = 0;
        for (int k = 4 * part; k < 4 * part + 4; k++)
          if (column_bytes[k] != 8'h00)
            words.lane[lane++] = make_lane(line, k, column_bytes[k]);
        if (lane > 0)
          push_beat(words);
      end
      if (head)
        push_beat(beat);
      wait_beats_sent();
      wait_owned(owned, 100);
      wait_rfo_of(line, 60, id);
      second_id   = -1;
      second_line = '0;
      second_mask = '0;
      if (kind == 9) begin
        second_line = fresh_line();
        l2_hold_line[second_line] = 1'b1;
        beat = empty_beat();
        beat.lane[0] = make_lane(second_line, e, 8'h0F);
        beat.lane[1] = make_lane(second_line, g, 8'hFF);
        second_mask = (64'hFF << (8 * g)) | (64'h0F << (8 * e));
        push_beat(beat);
        wait_beats_sent();
        wait_rfo_of(second_line, 60, second_id);
      end
      wait_edges(6);

      // beats around the fill; the last two cases fill the first owned
      // entry, or the entry that the first beat allocates next in the queue
      target = id;
      if (kind == 5) begin
        target       = id_of_line(other[0]);
        line         = other[0];
        initial_mask = '0;
      end else if (kind == 6) begin
        target       = (id_of_line(head ? other[1] : line) + 1) % entries;
        line         = fresh_line();
        initial_mask = '0;
        l2_hold_line[line] = 1'b1;
      end
      plan.delete();
      case (kind)
        // a lane of the entry writes the last bytes of a column
        0: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'hF0);
          beat.lane[1] = make_lane(other[0], g, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[1], c, random_be(30));
          beat.lane[1] = make_lane(line, e, 8'h03);
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(line, d, random_be(30));
          beat.lane[1] = make_lane(other[0], c, random_be(30));
          plan.push_back(beat);
        end
        // lanes looked up at F and after it write bytes that the fill fills
        1: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'h30);
          beat.lane[1] = make_lane(other[0], d, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'hC0);
          beat.lane[2] = make_lane(other[1], h, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[3] = make_lane(line, order[6], random_be(30));
          plan.push_back(beat);
        end
        // the first group is in whole columns alone, so the lookup after it
        // goes on and its lane writes bytes that the fill fills
        2: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, g, random_be(30));
          beat.lane[1] = make_lane(other[0], h, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'hF0);
          beat.lane[1] = make_lane(other[1], g, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], c, random_be(30));
          beat.lane[1] = make_lane(line, e, 8'hC3);
          plan.push_back(beat);
        end
        // one column shared with the owned entries on every edge
        3: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], c, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[1] = make_lane(line, c, 8'h30);
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[2] = make_lane(other[1], c, random_be(30));
          beat.lane[3] = make_lane(line, order[5], 8'h7E);
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'hC0);
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[3] = make_lane(other[0], c, random_be(30));
          plan.push_back(beat);
        end
        // the entry is whole after the lookup of the first beat
        4: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'hF0);
          if (head)
            beat.lane[1] = make_lane(line, d, 8'hFF);
          beat.lane[2] = make_lane(other[0], e, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[1], c, random_be(30));
          beat.lane[1] = make_lane(line, g, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], c, random_be(30));
          plan.push_back(beat);
        end
        // a fill for the owned entry, in the columns that it has left open
        5: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], c, random_be(30));
          beat.lane[1] = make_lane(other[1], g, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], d, random_be(30));
          beat.lane[1] = make_lane(other[1], c, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], c, random_be(30));
          plan.push_back(beat);
        end
        // the lane looked up at F+1 writes the last bytes of a column, and the
        // next beat is held at lookup behind it
        7: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'hF0);
          beat.lane[1] = make_lane(other[0], d, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[1], c, random_be(30));
          beat.lane[1] = make_lane(line, e, 8'h03);
          plan.push_back(beat);
        end
        // a lane looked up at F+2 in a used column is written after the fill
        8: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'h30);
          beat.lane[1] = make_lane(other[0], g, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[1], c, random_be(30));
          beat.lane[1] = make_lane(line, e, 8'hC3);
          plan.push_back(beat);
        end
        // Fills at F and F+2. Each holds a group whose lane completes one of
        // its used columns, and the last beat waits behind both.
        9: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'hF0);
          beat.lane[1] = make_lane(second_line, d, 8'h33);
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(second_line, e, 8'hF0);
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], c, random_be(30));
          beat.lane[1] = make_lane(other[1], e, random_be(30));
          plan.push_back(beat);
        end
        // The head closes at F+1 with IDLE_LIMIT = 0. The lane looked up at
        // that edge is held by the fill and lands at F+4, after the fill.
        10: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, 8'h30);
          beat.lane[1] = make_lane(other[0], d, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(fresh_line(), c, random_be(30));
          plan.push_back(beat);
        end
        // a fill for the new line's entry before it enters Wait
        default: begin
          beat = empty_beat();
          beat.lane[0] = make_lane(line, c, random_be(30));
          beat.lane[1] = make_lane(other[0], d, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(line, d, random_be(30));
          beat.lane[1] = make_lane(other[1], c, random_be(30));
          plan.push_back(beat);
          beat = empty_beat();
          beat.lane[0] = make_lane(other[0], c, random_be(30));
          plan.push_back(beat);
        end
      endcase

      // The fill is accepted two edges after its release, and a beat pushed
      // now is accepted two edges on as well.
      hazard_row        = target;
      hazard_second_row = second_id;
      hazard_writes.delete();
      if (kind == 10) begin
        axi_write(REG_IDLE_LIMIT, 32'h0);
        watch_line = line;
        watch_seen = 1'b0;
      end
      held_before  = fill_hazard_held;
      empty_before = fill_hazard_empty_columns;
      first_beat   = beat_records.size();
      if (shift < 0) begin
        foreach (plan[k])
          push_beat(plan[k]);
        wait_edges(-shift);
      end
      if (kind == 9)
        release_held_fill(second_line);
      if (kind == 5 || kind == 6)
        fill_error_id = target;
      else
        release_held_fill(line);
      if (shift >= 0) begin
        wait_edges(shift);
        foreach (plan[k])
          push_beat(plan[k]);
      end
      wait_beats_sent();
      wait_edges(12);
      fills.delete();
      if (kind == 5 || kind == 6)
        fills.push_back('{target, line, initial_mask, any_fill_accept_edge, 1'b1});
      else
        fills.push_back('{target, line, initial_mask, id_fill_edge[target], 1'b0});
      if (kind == 9)
        fills.push_back('{second_id, second_line, second_mask, id_fill_edge[second_id], 1'b0});
      fill_hazard_check(name, fills, first_beat, plan.size(), shift, merged_mask);
      hazard_row        = -1;
      hazard_second_row = -1;
      if (kind == 7 && (fill_hazard_held == held_before || fill_hazard_empty_columns == empty_before))
        fail($sformatf("%s: the lane looked up at F+1 neither was held nor completed a used column", name));
      if (kind == 9 && (fill_hazard_held - held_before != 2 || fill_hazard_empty_columns - empty_before < 2))
        fail($sformatf("%s: %0d of the two fills held a group and %0d used columns had no byte left, expected two of each",
                       name, fill_hazard_held - held_before, fill_hazard_empty_columns - empty_before));

      // The head closed at F+1 is read once the fill and the held lane have
      // landed, so its beat carries the fill's bytes (checked against the
      // reference model) and exactly the bytes merged by F+1.
      if (kind == 10) begin
        wait_quiet(400);
        axi_write(REG_IDLE_LIMIT, 32'hFFFF);
        if (!watch_seen)
          fail($sformatf("%s: line %h closed at edge %0d never drained", name, line, id_fill_edge[target] + 1));
        else if (watch_mask !== merged_mask)
          fail($sformatf("%s: line %h closed at edge %0d drained mask %h, expected %h", name, line,
                         id_fill_edge[target] + 1, watch_mask, merged_mask));
      end
      if (kind == 6 && (id_of_line(line) != target || rfo_edges[$] != beat_records[first_beat].accepted + 3))
        fail($sformatf("%s: line %h took entry %0d with its RFO sampled at edge %0d, the fill was aimed at entry %0d with the RFO at edge %0d",
                       name, line, id_of_line(line), rfo_edges[$], target, beat_records[first_beat].accepted + 3));
      l2_hold_line.delete();
      for (int k = 0; k < l2_requests.size(); k++)
        l2_requests[k].due = 0;

      // the drain beats show that every written byte survived the fill
      axi_write(REG_CONTROL, 32'h1);
      wait_quiet(400);
      axi_write(REG_CONTROL, 32'h0);
    end

    $display("fill hazard: %0d fills, %0d groups held at F+1, %0d columns taken with no byte left, %0d entries whole by F+2, %0d lanes of the entry after F+1",
             fill_hazard_trials, fill_hazard_held, fill_hazard_empty_columns, fill_hazard_whole, fill_hazard_after_fill);
    if (fill_hazard_held == 0 || fill_hazard_empty_columns == 0 || fill_hazard_whole == 0)
      fail("fill hazard: a case was not reached");
    axi_read(REG_STATUS, status);
    if (status[16] !== 1'b1)
      fail("FILL_ERROR not set after fills for an owned entry");
    check_counters("after the fill hazard");
    axi_write(REG_HIGH_WATER, 32'(entries - 4));
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
  endtask

  // constrained-random mix of all traffic
  task automatic test_random();
    int     phase_edges;
    longint stop;
    l2_round_trip_min = 2;
    l2_round_trip_max = 40;
    l2_grant_percent  = 70;
    l2_stray_grant_percent = 20;
    l2_done_min = 1;
    l2_done_max = 12;
    l2_initial_credits = 12;
    background_conflict = 30;
    background_on = 1'b1;
    axi_ready_percent = 70;
    stop = edge_index + 3000;
    while (edge_index < stop) begin
      int choice = rng.range(0, 99);
      phase_edges = rng.range(60, 200);
      background_percent = rng.range(30, 95);
      case (rng.range(0, 4))
        0: axi_write(REG_IDLE_LIMIT, 32'(rng.chance(50) ? rng.range(0, 8) : rng.range(20, 120)));
        1: axi_write(REG_HIGH_WATER, 32'(rng.chance(30) ? 0 : rng.range(2, entries)));
        2: axi_write(REG_CONTROL, 32'(rng.chance(40)));
        default: ;
      endcase
      if (choice < 25) begin
        // recalls of owned and recalled entries, judged by what the ports show
        for (int k = 0; k < 4; k++) begin
          int id = rng.range(0, entries - 1);
          if ((reference.id_state[id] == ID_OWNED && id_fill_edge[id] < edge_index - 2) || reference.id_state[id] == ID_REQUEST)
            recall_plans.push_back('{edge_index + 2 + k, id, 2});
        end
      end else if (choice < 30) begin
        l2_done_hold = 1'b1;
        wait_edges(rng.range(10, 40));
        l2_done_hold = 1'b0;
      end else if (choice < 33 && stop - edge_index > 600) begin
        background_on = 1'b0;
        core_reset(RESET_CORE_CYCLES + rng.range(0, 6));
        background_on = 1'b1;
      end else if (choice < 38)
        // an id above the entries can never be in Wait, so the fill is dropped
        fill_error_id = rng.range(entries, 63);
      wait_edges(phase_edges);
    end
    background_on = 1'b0;
    axi_ready_percent = 100;
    l2_stray_grant_percent = 0;
    axi_write(REG_HIGH_WATER, 32'(entries - 4));
    axi_write(REG_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : run
    for (int id = 0; id < 64; id++)
      id_fill_edge[id] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng       = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    reference = new(64);
    offer     = empty_beat();
    l2_defaults();
    case (test_name)
      "bist_pass", "bist_neighbours":        watchdog_edges = 26000;
      "bist_fault", "bist_status", "resets": watchdog_edges = 70000;
      default:                               watchdog_edges = 12000;
    endcase

    start_run();
    case (test_name)
      "hit_stream":      test_hit_stream();
      "conflicts":       test_conflicts();
      "ordering":        test_ordering();
      "recall":          test_recall();
      "resets":          test_resets();
      "bist_pass":       test_bist_pass();
      "bist_fault":      test_bist_fault();
      "axi":             test_axi();
      "workload":        test_workload();
      "random":          test_random();
      "long_round_trip": test_long_round_trip();
      "fill_hazard":     test_fill_hazard();
      "close_room":      test_close_room();
      "bist_neighbours": test_bist_neighbours();
      "bist_status":     test_bist_status();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
