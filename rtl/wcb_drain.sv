// ============================================================================
// wcb_drain.sv    Head close, drain read, drain buffer and east output
// ============================================================================

module wcb_drain #(
  parameter int ENTRIES = 32,
  parameter int PENDING = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   bist_request,
  input  logic                   bist_active,
  input  logic                   cfg_flush,
  input  logic [15:0]            cfg_idle_limit,
  input  logic                   high_water_reached,

  // close candidate
  input  logic [ENTRIES-1:0]     close_onehot,
  input  logic [ENTRIES-1:0]     state_owned,
  input  logic [ENTRIES-1:0]     entry_full,
  input  logic [ENTRIES-1:0]     fill_apply,
  input  logic [ENTRIES-1:0]     recall_onehot,
  input  logic                   close_merged,
  output logic                   close_now,

  // release of the closed head
  input  logic [ENTRIES-1:0]     head_onehot,
  input  logic [5:0]             head_id,
  input  logic                   write_hold,
  input  logic                   head_pending,
  output logic                   release_now,

  // row read and copy
  output logic [ENTRIES-1:0]     drain_onehot,
  output logic                   read_enable,
  output logic [5:0]             read_row,
  input  logic [41:0]            copy_tag,
  input  logic [63:0]            copy_byte_valid,
  input  logic [511:0]           read_data,

  // open beats
  output logic [3:0]             release_seq,
  output logic [3:0]             drain_seq,
  output logic [PENDING-1:0]     pending_valid,
  output logic [42*PENDING-1:0]  pending_line,
  output logic [4*PENDING-1:0]   pending_seq,
  output logic                   done_pop,
  output logic [3:0]             done_seq,
  input  logic [5:0]             recall_id,
  output logic                   recall_id_open,

  // east port
  output logic                   drain_req,
  input  logic                   drain_grant,
  output logic                   drain_valid,
  output logic [41:0]            drain_line,
  output logic [511:0]           drain_data,
  output logic [63:0]            drain_mask,
  output logic                   drain_dest,
  input  logic                   drain_done,

  output logic                   empty,
  output logic                   ev_drain_l2,
  output logic                   ev_drain_l1
);

  // --------------------------------------------------------------------------
  // Idle time of the close candidate
  // --------------------------------------------------------------------------

  logic [15:0] idle_count;

  // The count goes up and is compared with the limit, so a new IDLE_LIMIT
  // takes effect at once, also on a head that has already waited.
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= '0;
    else if (close_now || close_merged)
      idle_count <= '0;
    else if (idle_count != 16'hffff)
      idle_count <= idle_count + 16'd1;
  end

  // --------------------------------------------------------------------------
  // Close
  // --------------------------------------------------------------------------

  logic closed_pending;
  logic candidate_owned;
  logic candidate_full;
  logic candidate_recalled;
  logic drain_rule;
  logic close_room;

  // An entry whose fill is applied at this edge counts as owned, so a fully
  // written line is owned and closed at the same edge.
  assign candidate_owned    = |(close_onehot & (state_owned | fill_apply));
  assign candidate_full     = |(close_onehot & entry_full);
  assign candidate_recalled = |(close_onehot & recall_onehot);
  assign drain_rule         = candidate_full | high_water_reached | (idle_count >= cfg_idle_limit) |
                              cfg_flush | bist_request;
  assign close_now          = candidate_owned & drain_rule & ~candidate_recalled & close_room &
                              (~closed_pending | release_now);

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  logic       read_issue;
  logic       copy_valid;
  logic       data_valid;
  logic [1:0] line_valid;
  logic       grant_seen;
  logic [2:0] in_flight;
  logic       room;
  logic [2:0] lines_after;

  assign in_flight = 3'(read_issue) + 3'(copy_valid) + 3'(data_valid) +
                     3'(line_valid[0]) + 3'(line_valid[1]);
  assign room      = (in_flight <= 3'd1) | ((in_flight == 3'd2) & grant_seen);

  // The head closes only if the drain side can take it at the next edge:
  // at most one line left there after this edge, or two with a grant taken
  // at this edge. A head that waits for room thus stays open to merges and
  // recalls.
  assign lines_after = in_flight + 3'(release_now) - 3'(grant_seen);
  assign close_room  = (lines_after <= 3'd1) | ((lines_after == 3'd2) & drain_grant & drain_req);

  // The row is freed only once no write to it is held in the group register,
  // so the drain read two edges later follows its last merge, and a new
  // line in the row is written after the read.
  assign release_now = closed_pending & ~(write_hold & head_pending) & room;

  always_ff @(posedge clk) begin
    if (!rst_n)
      closed_pending <= 1'b0;
    else if (close_now)
      closed_pending <= 1'b1;
    else if (release_now)
      closed_pending <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] read_onehot;
  logic [3:0]         read_seq;
  logic [41:0]        copy_line;
  logic [63:0]        copy_mask;
  logic [3:0]         copy_seq;
  logic [5:0]         copy_id;
  logic [41:0]        data_line;
  logic [63:0]        data_mask;
  logic [3:0]         data_seq;
  logic [5:0]         data_id;
  logic [3:0]         next_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      copy_valid <= 1'b0;
      data_valid <= 1'b0;
      next_seq   <= '0;
    end else begin
      read_issue <= release_now;
      copy_valid <= read_issue;
      data_valid <= copy_valid;
      if (release_now)
        next_seq <= next_seq + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      read_onehot <= head_onehot;
      read_row    <= head_id;
      read_seq    <= next_seq;
    end
  end

  // Tag and mask are copied one edge after the release, before a new line
  // written into the row at that edge can change them.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      copy_line <= copy_tag;
      copy_mask <= copy_byte_valid;
      copy_seq  <= read_seq;
      copy_id   <= read_row;
    end
    if (copy_valid) begin
      data_line <= copy_line;
      data_mask <= copy_mask;
      data_seq  <= copy_seq;
      data_id   <= copy_id;
    end
  end

  assign drain_onehot = read_onehot & {ENTRIES{read_issue}};
  assign read_enable  = read_issue;
  assign release_seq  = next_seq;
  assign drain_seq    = read_seq;

  // --------------------------------------------------------------------------
  // Drain buffer
  // --------------------------------------------------------------------------

  logic         write_slot;
  logic         read_slot;
  logic [41:0]  slot_line [2];
  logic [63:0]  slot_mask [2];
  logic [3:0]   slot_seq  [2];
  logic [5:0]   slot_id   [2];
  logic [511:0] slot_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      line_valid <= '0;
    end else begin
      if (data_valid)
        write_slot <= ~write_slot;
      if (grant_seen)
        read_slot <= ~read_slot;
      for (int s = 0; s < 2; s++) begin
        if (data_valid && write_slot == 1'(s))
          line_valid[s] <= 1'b1;
        else if (grant_seen && read_slot == 1'(s))
          line_valid[s] <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    wcb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (data_valid & (write_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [41:0]  line_q;
    logic [63:0]  mask_q;
    logic [3:0]   seq_q;
    logic [5:0]   id_q;
    logic [511:0] data_q;

    always_ff @(posedge slot_clk) begin
      line_q <= data_line;
      mask_q <= data_mask;
      seq_q  <= data_seq;
      id_q   <= data_id;
      data_q <= read_data;
    end

    assign slot_line[s] = line_q;
    assign slot_mask[s] = mask_q;
    assign slot_seq[s]  = seq_q;
    assign slot_id[s]   = id_q;
    assign slot_data[s] = data_q;
  end

  // --------------------------------------------------------------------------
  // Request and grant
  // --------------------------------------------------------------------------

  logic [3:0] sent_count;
  logic [1:0] waiting;

  // The request also covers a line whose row data sits at the macro outputs,
  // because it enters the buffer at the edge where that grant is sampled.
  assign waiting   = 2'(line_valid[0]) + 2'(line_valid[1]) + 2'(data_valid);
  assign drain_req = (waiting > 2'(grant_seen)) &
                     ((sent_count + 4'(grant_seen)) < 4'd8) & ~bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_seen <= 1'b0;
    else
      grant_seen <= drain_grant & drain_req;
  end

  // --------------------------------------------------------------------------
  // East output register
  // --------------------------------------------------------------------------

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= grant_seen;
  end

  wcb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant_seen),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drain_line <= slot_line[read_slot];
    drain_data <= slot_data[read_slot];
    drain_mask <= slot_mask[read_slot];
    drain_dest <= ~(&slot_mask[read_slot]);
  end

  assign ev_drain_l2 = drain_valid & ~drain_dest;
  assign ev_drain_l1 = drain_valid & drain_dest;

  // --------------------------------------------------------------------------
  // Beats awaiting drain_done
  // --------------------------------------------------------------------------

  logic [7:0]  sent_valid;
  logic [41:0] sent_line [8];
  logic [3:0]  sent_seq  [8];
  logic [5:0]  sent_id   [8];
  logic [2:0]  sent_write;
  logic [2:0]  sent_read;
  logic        done_seen;

  assign done_pop = done_seen & (sent_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen  <= 1'b0;
      sent_valid <= '0;
      sent_write <= '0;
      sent_read  <= '0;
      sent_count <= '0;
      done_seq   <= '0;
    end else begin
      done_seen <= drain_done;
      if (grant_seen)
        sent_write <= sent_write + 3'd1;
      if (done_pop) begin
        sent_read <= sent_read + 3'd1;
        done_seq  <= done_seq + 4'd1;
      end
      sent_count <= sent_count + 4'(grant_seen) - 4'(done_pop);
      for (int k = 0; k < 8; k++) begin
        if (grant_seen && sent_write == 3'(k))
          sent_valid[k] <= 1'b1;
        else if (done_pop && sent_read == 3'(k))
          sent_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (grant_seen && sent_write == 3'(k)) begin
        sent_line[k] <= slot_line[read_slot];
        sent_seq[k]  <= slot_seq[read_slot];
        sent_id[k]   <= slot_id[read_slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Open beats for RFO ordering
  // --------------------------------------------------------------------------

  always_comb begin
    pending_valid[0]      = copy_valid;
    pending_line[0 +: 42] = copy_line;
    pending_seq[0 +: 4]   = copy_seq;
    pending_valid[1]      = data_valid;
    pending_line[42 +: 42] = data_line;
    pending_seq[4 +: 4]   = data_seq;
    for (int s = 0; s < 2; s++) begin
      pending_valid[2+s]          = line_valid[s];
      pending_line[42*(2+s) +: 42] = slot_line[s];
      pending_seq[4*(2+s) +: 4]   = slot_seq[s];
    end
    for (int k = 0; k < 8; k++) begin
      pending_valid[4+k]          = sent_valid[k];
      pending_line[42*(4+k) +: 42] = sent_line[k];
      pending_seq[4*(4+k) +: 4]   = sent_seq[k];
    end
  end

  // beats still open from the recalled identifier
  always_comb begin
    recall_id_open = (read_issue & (read_row == recall_id)) |
                     (copy_valid & (copy_id == recall_id)) |
                     (data_valid & (data_id == recall_id));
    for (int s = 0; s < 2; s++)
      recall_id_open = recall_id_open | (line_valid[s] & (slot_id[s] == recall_id));
    for (int k = 0; k < 8; k++)
      recall_id_open = recall_id_open | (sent_valid[k] & (sent_id[k] == recall_id));
  end

  assign empty = ~closed_pending & ~read_issue & ~copy_valid & ~data_valid & ~(|line_valid);

endmodule
