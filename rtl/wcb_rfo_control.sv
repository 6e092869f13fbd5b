// ============================================================================
// wcb_rfo_control.sv    RFO issue, credits, drain ordering and recall
// ============================================================================

module wcb_rfo_control #(
  parameter int ENTRIES = 32,
  parameter int PENDING = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // allocation
  input  logic [4*ENTRIES-1:0]   alloc_select,
  input  logic [167:0]           lane_line,
  input  logic [3:0]             lane_closed_match,
  input  logic [3:0]             lane_drain_match,

  // open drain beats
  input  logic [3:0]             release_seq,
  input  logic [3:0]             drain_seq,
  input  logic [PENDING-1:0]     pending_valid,
  input  logic [42*PENDING-1:0]  pending_line,
  input  logic [4*PENDING-1:0]   pending_seq,
  input  logic                   done_pop,
  input  logic [3:0]             done_seq,

  // selection
  input  logic [ENTRIES-1:0]     state_request,
  input  logic [ENTRIES-1:0]     state_wait,
  input  logic [ENTRIES-1:0]     state_owned,
  input  logic [ENTRIES-1:0]     head_at_or_above,
  output logic [ENTRIES-1:0]     rfo_issue,
  input  logic [41:0]            rfo_tag,

  // RFO channel
  output logic                   rfo_valid,
  output logic [41:0]            rfo_line,
  output logic [5:0]             rfo_id,
  input  logic                   rfo_credit,
  output logic                   rfo_active,

  // recall channel
  input  logic                   rfo_recall_valid,
  input  logic [5:0]             rfo_recall_id,
  output logic                   rfo_recall_ack,
  output logic                   rfo_recall_drain,
  output logic [ENTRIES-1:0]     recall_onehot,
  output logic [ENTRIES-1:0]     recall_entry,
  output logic [5:0]             recall_id,
  input  logic                   recall_id_open,

  output logic [5:0]             st_credits,
  output logic                   ev_recall
);

  // --------------------------------------------------------------------------
  // Older drain beat of each lane's line
  // --------------------------------------------------------------------------

  // A line has at most one drain beat open, because a later entry of that
  // line cannot be owned before the beat is acknowledged. So at most one of
  // these matches, and the new entry waits for that beat's sequence number.
  logic [3:0] beat_match;
  logic [3:0] beat_seq [4];
  logic [3:0] beat_wait;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_match[i] = lane_closed_match[i] | lane_drain_match[i];
      beat_seq[i]   = (lane_closed_match[i] ? release_seq : 4'd0) |
                      (lane_drain_match[i] ? drain_seq : 4'd0);
      for (int k = 0; k < PENDING; k++) begin
        if (pending_valid[k] && pending_line[42*k +: 42] == lane_line[42*i +: 42]) begin
          beat_match[i] = 1'b1;
          beat_seq[i]   = beat_seq[i] | pending_seq[4*k +: 4];
        end
      end
      beat_wait[i] = beat_match[i] & ~(done_pop & (beat_seq[i] == done_seq));
    end
  end

  logic [ENTRIES-1:0] blocked;
  logic [3:0]         wait_seq [ENTRIES];
  logic [ENTRIES-1:0] allocated;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocated[e] = alloc_select[e] | alloc_select[ENTRIES+e] |
                     alloc_select[2*ENTRIES+e] | alloc_select[3*ENTRIES+e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocated[e]) begin
          blocked[e] <= (alloc_select[e] & beat_wait[0]) |
                        (alloc_select[ENTRIES+e] & beat_wait[1]) |
                        (alloc_select[2*ENTRIES+e] & beat_wait[2]) |
                        (alloc_select[3*ENTRIES+e] & beat_wait[3]);
        end else if (done_pop && wait_seq[e] == done_seq) begin
          blocked[e] <= 1'b0;
        end
      end
    end
  end

  // The sequence number only matters while the entry is blocked
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocated[e]) begin
        wait_seq[e] <= (alloc_select[e] ? beat_seq[0] : 4'd0) |
                       (alloc_select[ENTRIES+e] ? beat_seq[1] : 4'd0) |
                       (alloc_select[2*ENTRIES+e] ? beat_seq[2] : 4'd0) |
                       (alloc_select[3*ENTRIES+e] ? beat_seq[3] : 4'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest ready entry
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] upper_below;
  logic [ENTRIES-1:0] ready_below;
  logic [ENTRIES-1:0] pick;
  logic [5:0]         pick_id;
  logic               issue;
  logic [5:0]         credits;

  assign ready = state_request & ~blocked;
  assign upper = ready & head_at_or_above;

  // Bit k of a below vector is the OR of bits 0 to k-1 (log-depth prefix)
  always_comb begin
    upper_below = {upper[ENTRIES-2:0], 1'b0};
    ready_below = {ready[ENTRIES-2:0], 1'b0};
    for (int level = 0; level < 6; level++) begin
      upper_below = upper_below | (upper_below << (1 << level));
      ready_below = ready_below | (ready_below << (1 << level));
    end
    pick = (|upper) ? (upper & ~upper_below) : (ready & ~ready_below);

    pick_id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e])
        pick_id = pick_id | 6'(e);
    end
  end

  assign issue     = (|ready) & (credits != 6'd0);
  assign rfo_issue = pick & {ENTRIES{issue}};

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      rfo_active  <= 1'b0;
      credits     <= '0;
    end else begin
      credit_seen <= rfo_credit;
      rfo_active  <= 1'b1;
      if (rfo_active) begin
        if (credit_seen && !issue && credits != 6'd63)
          credits <= credits + 6'd1;
        else if (!credit_seen && issue)
          credits <= credits - 6'd1;
      end
    end
  end

  assign st_credits = credits;

  // --------------------------------------------------------------------------
  // RFO register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      rfo_valid <= 1'b0;
    else
      rfo_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rfo_line <= rfo_tag;
      rfo_id   <= pick_id;
    end
  end

  // --------------------------------------------------------------------------
  // Recall
  // --------------------------------------------------------------------------

  logic       recall_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_seen      <= 1'b0;
      rfo_recall_ack   <= 1'b0;
      rfo_recall_drain <= 1'b0;
      ev_recall        <= 1'b0;
    end else begin
      recall_seen      <= rfo_recall_valid;
      rfo_recall_ack   <= recall_seen;
      rfo_recall_drain <= recall_seen & (~(|(recall_onehot & (state_request | state_wait | state_owned))) |
                                         (recall_id_open & ~(|(recall_onehot & state_owned))));
      ev_recall        <= |recall_entry;
    end
  end

  always_ff @(posedge clk) begin
    recall_id <= rfo_recall_id;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      recall_onehot[e] = recall_seen & (recall_id == 6'(e));
  end

  assign recall_entry = recall_onehot & state_owned;

endmodule
