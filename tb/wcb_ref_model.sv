// ============================================================================
// wcb_ref_model.sv    Reference model of the write-combining buffer
// ============================================================================

package wcb_ref_model;

  import wcb_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct {
    longint      index;
    longint      accepted;
    longint      beat;
    int          column;
    logic [7:0]  be;
    logic [63:0] data;
  } element_t;

  typedef struct {
    longint      index;
    logic [41:0] line;
  } order_t;

  // one entry as seen from its drain beat, for the free-entry estimate
  typedef struct {
    longint first_beat;
    longint freed;
  } segment_t;

  typedef enum int {
    ID_FREE,
    ID_WAIT,
    ID_OWNED,
    ID_REQUEST
  } id_state_t;

  // one line held by one entry identifier, from its RFO to its drain_done
  typedef struct {
    int          id;
    logic [41:0] line;
    longint      rfo_edge;
    longint      fill_edge;
    longint      beat_edge;
    longint      ack_edge;
  } tenure_t;

  class line_state;
    element_t     pending[$];
    logic [511:0] fill_data;
    bit           filled;
    int           created;
    int           beats;
    int           acked;

    function new();
      fill_data = '0;
      filled    = 1'b0;
      created   = 0;
      beats     = 0;
      acked     = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  // Elements are kept per line in program order. A drain beat takes the
  // oldest pending elements of its line, as many as give exactly its mask and
  // data, and must be the line holding the oldest pending element overall.
  class wcb_reference;
    int           entries;
    line_state    lines[logic [41:0]];
    order_t       order[$];
    longint       next_index;
    id_state_t    id_state[64];
    logic [41:0]  id_line[64];
    int           id_ordinal[64];
    longint       id_give_up_edge[64];
    tenure_t      tenures[$];
    int           credits;
    int           ready_slack;
    longint       last_done_edge[logic [41:0]];
    logic [41:0]  open_beats[$];
    segment_t     segments[$];
    longint       merged;
    longint       allocated;
    longint       fills;
    longint       drains_l2;
    longint       drains_l1;
    longint       recalls;
    longint       elements_drained;

    function new(int entries);
      this.entries = entries;
      ready_slack  = 4;
      next_index   = 0;
      elements_drained = 0;
      clear_counters();
      reset(0);
    endfunction

    function void clear_counters();
      merged    = 0;
      allocated = 0;
      fills     = 0;
      drains_l2 = 0;
      drains_l1 = 0;
      recalls   = 0;
    endfunction

    // core reset: every pending element and every L2 transfer is lost
    function void reset(longint edge_index);
      foreach (lines[line])
        if (lines[line].pending.size() > 0)
          segments.push_back('{lines[line].pending[0].beat, edge_index});
      lines.delete();
      order.delete();
      open_beats.delete();
      last_done_edge.delete();
      tenures.delete();
      for (int id = 0; id < 64; id++) begin
        id_state[id]        = ID_FREE;
        id_line[id]         = '0;
        id_ordinal[id]      = 0;
        id_give_up_edge[id] = -1;
      end
      credits = 0;
    endfunction

    function line_state line_of(logic [41:0] line);
      if (!lines.exists(line))
        lines[line] = new();
      return lines[line];
    endfunction

    function void retire(logic [41:0] line);
      line_state state;
      if (!lines.exists(line))
        return;
      state = lines[line];
      if (state.pending.size() == 0 && state.created == state.beats && state.beats == state.acked)
        lines.delete(line);
    endfunction

    function int pending_elements();
      int count = 0;
      foreach (lines[line])
        count += lines[line].pending.size();
      return count;
    endfunction

    function int open_lines();
      int count = 0;
      foreach (lines[line])
        if (lines[line].pending.size() > 0)
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Elements
    // ------------------------------------------------------------------------

    function void accept(longint edge_index, longint beat, logic [47:0] addr, logic [63:0] data, logic [7:0] be);
      element_t  element;
      line_state state;
      merged++;
      if (be == 0)
        return;
      element.index    = next_index++;
      element.accepted = edge_index;
      element.beat     = beat;
      element.column   = int'(addr[5:3]);
      element.be       = be;
      element.data     = data;
      state = line_of(addr[47:6]);
      state.pending.push_back(element);
      order.push_back('{element.index, addr[47:6]});
    endfunction

    function longint oldest_pending();
      while (order.size() > 0) begin
        logic [41:0] line = order[0].line;
        if (lines.exists(line) && lines[line].pending.size() > 0 && lines[line].pending[0].index <= order[0].index)
          return order[0].index;
        void'(order.pop_front());
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Drain beat
    // ------------------------------------------------------------------------

    function string drain(longint edge_index, logic [41:0] line, logic [511:0] data, logic [63:0] mask, bit dest);
      line_state    state;
      logic [63:0]  sum_mask;
      logic [511:0] sum_data;
      logic [511:0] expected;
      logic [511:0] best_expected;
      int           best;
      int           mask_match;
      longint       oldest;
      string        text;

      if (!lines.exists(line) || lines[line].pending.size() == 0)
        return $sformatf("drain beat for line %h, which holds no pending element", line);
      state = lines[line];

      oldest = oldest_pending();
      if (state.pending[0].index != oldest)
        return $sformatf("drain beat for line %h out of allocation order: its oldest element is %0d, the oldest pending element is %0d",
                         line, state.pending[0].index, oldest);

      if (!state.filled)
        return $sformatf("drain beat for line %h, which has no fill since its allocation or recall", line);

      if (dest !== (mask == '1 ? 1'b0 : 1'b1))
        return $sformatf("drain beat for line %h has destination %0d with mask %h", line, dest, mask);

      sum_mask   = '0;
      sum_data   = '0;
      best       = -1;
      mask_match = -1;
      best_expected = '0;
      for (int j = 0; j < state.pending.size(); j++) begin
        element_t element = state.pending[j];
        if (element.accepted > edge_index - 3)
          break;
        for (int b = 0; b < 8; b++)
          if (element.be[b]) begin
            sum_mask[element.column*8 + b]           = 1'b1;
            sum_data[(element.column*8 + b)*8 +: 8] = element.data[8*b +: 8];
          end
        if ((sum_mask & ~mask) != 0)
          break;
        if (sum_mask == mask) begin
          for (int b = 0; b < 64; b++)
            expected[8*b +: 8] = mask[b] ? sum_data[8*b +: 8] : state.fill_data[8*b +: 8];
          mask_match = j;
          best_expected = expected;
          if (expected === data)
            best = j;
        end
      end

      if (best < 0) begin
        if (mask_match < 0)
          return $sformatf("drain beat for line %h: mask %h matches no run of its %0d pending elements (first accepted at edge %0d, running mask %h)",
                           line, mask, state.pending.size(), state.pending[0].accepted, sum_mask);
        text = "";
        for (int b = 0; b < 64; b++)
          if (best_expected[8*b +: 8] !== data[8*b +: 8]) begin
            text = $sformatf("byte %0d expected %h (%s) seen %h", b, best_expected[8*b +: 8],
                             mask[b] ? "element" : "fill", data[8*b +: 8]);
            break;
          end
        return $sformatf("drain beat for line %h: mask %h, data mismatch, %s", line, mask, text);
      end

      // The row is released for reuse at the latest one edge before its read,
      // and the beat reaches the output register two edges after the read.
      segments.push_back('{state.pending[0].beat, edge_index - 3});
      for (int j = 0; j <= best; j++)
        void'(state.pending.pop_front());
      elements_drained += best + 1;
      state.filled = 1'b0;
      state.beats++;
      if (state.beats > state.created)
        return $sformatf("drain beat for line %h without an RFO for its entry", line);
      open_beats.push_back(line);
      foreach (tenures[t])
        if (tenures[t].line == line && tenures[t].beat_edge < 0) begin
          tenures[t].beat_edge = edge_index;
          break;
        end
      if (dest)
        drains_l1++;
      else
        drains_l2++;
      return "";
    endfunction

    function string done(longint edge_index);
      logic [41:0] line;
      if (open_beats.size() == 0)
        return "drain_done with no open drain beat";
      line = open_beats.pop_front();
      foreach (tenures[t])
        if (tenures[t].line == line && tenures[t].beat_edge >= 0 && tenures[t].ack_edge < 0) begin
          tenures[t].ack_edge = edge_index;
          break;
        end
      // acknowledged tenures are kept a while for the recall answers in flight
      while (tenures.size() > 0 && tenures[0].ack_edge >= 0 && tenures[0].ack_edge < edge_index - 16)
        void'(tenures.pop_front());
      last_done_edge[line] = edge_index;
      if (lines.exists(line)) begin
        lines[line].acked++;
        retire(line);
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // RFO, credits, fill and recall
    // ------------------------------------------------------------------------

    function void credit();
      credits++;
    endfunction

    function string rfo(longint edge_index, int id, logic [41:0] line);
      line_state state;
      string     text;
      if (id >= entries)
        return $sformatf("RFO id %0d outside the %0d entries", id, entries);
      if (credits <= 0)
        return $sformatf("RFO id %0d line %h without a credit", id, line);
      credits--;
      if (id_state[id] == ID_WAIT)
        return $sformatf("second RFO in flight for entry %0d (line %h, first for %h)", id, line, id_line[id]);
      if (id_state[id] == ID_REQUEST) begin
        if (id_line[id] != line)
          return $sformatf("RFO id %0d line %h while the recalled entry holds line %h", id, line, id_line[id]);
        id_state[id] = ID_WAIT;
        if (edge_index <= id_give_up_edge[id])
          return $sformatf("new RFO of recalled entry %0d at edge %0d, before Q+3 (acknowledge at %0d)",
                           id, edge_index, id_give_up_edge[id]);
        return "";
      end
      if (!lines.exists(line) || lines[line].pending.size() == 0)
        return $sformatf("RFO id %0d for line %h, which holds no pending element", id, line);
      state = lines[line];
      if (state.created != state.acked)
        return $sformatf("RFO id %0d for line %h while %0d older drain beats of the line are not acknowledged",
                         id, line, state.created - state.acked);
      text = older_ready_line(edge_index, line);
      if (text != "")
        return text;
      state.created++;
      allocated++;
      id_state[id]   = ID_WAIT;
      id_line[id]    = line;
      id_ordinal[id] = state.created;
      tenures.push_back('{id, line, edge_index, -1, -1, -1});
      return "";
    endfunction

    // Oldest entry first: a line whose pending elements have no RFO and no
    // open drain beat holds an entry allocated from its oldest pending
    // element, so no entry allocated from a later beat may request ahead of
    // it. A line freed by drain_done is given a few edges to become ready.
    function string older_ready_line(longint edge_index, logic [41:0] line);
      longint beat = lines[line].pending[0].beat;
      foreach (lines[other]) begin
        line_state state = lines[other];
        if (other == line || state.pending.size() == 0 || state.created != state.acked ||
            state.pending[0].beat >= beat)
          continue;
        if (last_done_edge.exists(other) && edge_index <= last_done_edge[other] + ready_slack)
          continue;
        return $sformatf("RFO for line %h (first element in beat %0d) ahead of line %h (first element in beat %0d), which has waited %s",
                         line, beat, other, state.pending[0].beat,
                         last_done_edge.exists(other) ? $sformatf("since drain_done at edge %0d", last_done_edge[other]) :
                                                        "for no drain beat");
      end
      return "";
    endfunction

    function bit fill_legal(int id);
      return id < 64 && id_state[id] == ID_WAIT;
    endfunction

    function void fill(longint edge_index, int id, logic [511:0] data);
      line_state state;
      fills++;
      id_state[id] = ID_OWNED;
      for (int t = tenures.size() - 1; t >= 0; t--)
        if (tenures[t].id == id) begin
          tenures[t].fill_edge = edge_index;
          break;
        end
      state = line_of(id_line[id]);
      state.fill_data = data;
      state.filled    = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Recall answer
    // ------------------------------------------------------------------------

    // A recall sampled at edge q is judged on the entry's state before q+1,
    // which the bench sees only through its ports: the tenure of the latest
    // RFO taken before q, its fill, its drain beat at the output register
    // (at least five edges after the close) and its drain_done, and a newer
    // RFO of the same identifier. The answers that some state allowed by
    // these observations gives are returned, and give_up tells whether an
    // answer of 0 can only come from an owned entry.
    function void recall_outcomes(int id, longint q, output bit allow_zero, output bit allow_one, output bit give_up);
      int  latest;
      bit  newer;
      bit  open_beat;
      bit  owned_possible;
      bit  closed_possible;
      bit  free_possible;
      bit  reused_possible;
      latest    = -1;
      newer     = 1'b0;
      open_beat = 1'b0;
      foreach (tenures[t])
        if (tenures[t].id == id) begin
          if (tenures[t].rfo_edge <= q - 1)
            latest = t;
          else if (tenures[t].rfo_edge <= q + 1)
            newer = 1'b1;
        end
      foreach (tenures[t])
        if (tenures[t].id == id && tenures[t].rfo_edge <= q - 1 && t != latest &&
            (tenures[t].ack_edge < 0 || tenures[t].ack_edge > q))
          open_beat = 1'b1;
      allow_zero = 1'b0;
      allow_one  = 1'b0;
      give_up    = 1'b0;

      // no RFO taken yet with this identifier: Free, or a new line in Request or Wait
      if (latest < 0) begin
        allow_zero = 1'b1;
        allow_one  = !newer;
        return;
      end

      // recalled and not filled again: Request or Wait for the same line
      if (id_state[id] == ID_REQUEST || (id_state[id] == ID_WAIT && id_line[id] == tenures[latest].line &&
                                         id_give_up_edge[id] >= 0 && tenures[latest].fill_edge < id_give_up_edge[id])) begin
        allow_zero = !open_beat;
        allow_one  = open_beat;
        return;
      end

      if (tenures[latest].fill_edge < 0 || tenures[latest].fill_edge > q - 1) begin
        // not filled before q: L2 must not recall it, so any answer is taken
        allow_zero = 1'b1;
        allow_one  = 1'b1;
        return;
      end
      if (tenures[latest].ack_edge < 0 || tenures[latest].ack_edge > q)
        open_beat = 1'b1;
      owned_possible  = !newer && !(tenures[latest].beat_edge >= 0 && tenures[latest].beat_edge <= q + 5);
      closed_possible = !newer && (tenures[latest].ack_edge < 0 || tenures[latest].ack_edge > q);
      free_possible   = !newer && tenures[latest].fill_edge <= q - 2;
      reused_possible = tenures[latest].fill_edge <= q - 3;
      allow_zero = owned_possible || (reused_possible && !open_beat);
      allow_one  = closed_possible || free_possible || (reused_possible && open_beat);
      give_up    = owned_possible && !(reused_possible && !open_beat);
    endfunction

    // An owned entry gives up ownership and its filled bytes at q+1, and
    // requests its line again with its written bytes kept.
    function void recall_give_up(int id, longint answer_edge);
      recalls++;
      id_state[id]        = ID_REQUEST;
      id_give_up_edge[id] = answer_edge;
      if (lines.exists(id_line[id]))
        lines[id_line[id]].filled = 1'b0;
    endfunction

  endclass

endpackage
