// ============================================================================
// wcb_lane_input.sv    West lane registers and two-beat skid buffer
// ============================================================================

module wcb_lane_input (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           bist_request,
  input  logic           bist_active,

  input  logic [3:0]     elem_valid,
  output logic [3:0]     elem_ready,
  input  logic [191:0]   elem_addr,
  input  logic [255:0]   elem_data,
  input  logic [31:0]    elem_be,

  input  logic           advance,
  output logic           head_valid,
  output logic [3:0]     lane_active,
  output logic [3:0]     lane_count,
  output logic [167:0]   lane_line,
  output logic [31:0]    lane_column,
  output logic [255:0]   lane_data,
  output logic [31:0]    lane_be,
  output logic [15:0]    lane_leader,
  output logic           empty
);

  // --------------------------------------------------------------------------
  // Beat decode at the west edge
  // --------------------------------------------------------------------------

  logic [3:0]   in_valid;
  logic [3:0]   in_nonnull;
  logic [7:0]   in_group;
  logic [1:0]   in_last;
  logic [15:0]  in_leader;
  logic [167:0] in_line;
  logic [31:0]  in_column;
  logic [2:0]   column_index [4];
  logic [3:0]  same_column [4];
  logic [3:0]  same_line [4];
  logic [1:0]  group_of [4];
  logic [1:0]  running;
  logic        conflict;
  logic        earlier;

  always_comb begin
    in_valid = elem_valid;
    for (int i = 0; i < 4; i++) begin
      in_line[42*i +: 42] = elem_addr[48*i+6 +: 42];
      column_index[i]     = elem_addr[48*i+3 +: 3];
      in_nonnull[i]       = elem_valid[i] & (|elem_be[8*i +: 8]);
      in_column[8*i +: 8] = 8'd1 << column_index[i];
    end

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same_column[i][j] = (column_index[i] == column_index[j]);
        same_line[i][j]   = (elem_addr[48*i+6 +: 42] == elem_addr[48*j+6 +: 42]);
      end
    end

    // Column groups in lane order. A lane opens a new group when an earlier
    // lane of the running group already uses its column.
    running     = 2'd0;
    group_of[0] = 2'd0;
    for (int i = 1; i < 4; i++) begin
      conflict = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (in_nonnull[j] && group_of[j] == running && same_column[i][j])
          conflict = 1'b1;
      end
      group_of[i] = conflict ? running + 2'd1 : running;
      if (in_nonnull[i])
        running = group_of[i];
    end

    for (int i = 0; i < 4; i++) begin
      if (!in_nonnull[i])
        group_of[i] = 2'd0;
      in_group[2*i +: 2] = group_of[i];
    end
    in_last = running;

    // Lowest lane of the same group on the same line leads the allocation
    in_leader = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j <= i; j++) begin
        earlier = 1'b0;
        for (int k = 0; k < j; k++) begin
          if (in_nonnull[k] && group_of[k] == group_of[i] && same_line[i][k])
            earlier = 1'b1;
        end
        in_leader[4*i+j] = in_nonnull[i] & in_nonnull[j] &
                                 (group_of[j] == group_of[i]) & same_line[i][j] & ~earlier;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid control
  // --------------------------------------------------------------------------

  logic        ready;
  logic        spare_valid;
  logic [1:0]  current;
  logic        take;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic        spare_load;
  logic        spare_valid_next;
  logic [3:0]   head_lanes;
  logic [3:0]   head_nonnull;
  logic [7:0]   head_group;
  logic [1:0]   head_last;
  logic [15:0]  head_leader;
  logic [167:0] head_line;
  logic [31:0]  head_column;
  logic [31:0]  head_be;
  logic [255:0] head_data;
  logic [3:0]   spare_lanes;
  logic [3:0]   spare_nonnull;
  logic [7:0]   spare_group;
  logic [1:0]   spare_last;
  logic [15:0]  spare_leader;
  logic [167:0] spare_line;
  logic [31:0]  spare_column;
  logic [31:0]  spare_be;
  logic [255:0] spare_data;

  assign take       = ready & (|elem_valid);
  assign pop        = advance & (current == head_last);
  assign head_free  = ~head_valid | pop;
  assign head_load  = head_free & (spare_valid | take);
  assign spare_load = take & ~(head_free & ~spare_valid);

  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free)
      spare_valid_next = 1'b0;
    if (spare_load)
      spare_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      current     <= 2'd0;
    end else begin
      ready       <= ~spare_valid_next & ~bist_request & ~bist_active;
      spare_valid <= spare_valid_next;
      if (head_free)
        head_valid <= spare_valid | take;
      if (head_load)
        current <= 2'd0;
      else if (advance)
        current <= current + 2'd1;
    end
  end

  assign elem_ready = {4{ready}};

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  // The loads follow from the lookup of this cycle, so they are register
  // enables: a clock gate here would be clocked ahead of the registers by its
  // own subtree and cut the lookup loop short by that much.
  always_ff @(posedge clk) begin
    if (head_load && spare_valid) begin
      head_lanes   <= spare_lanes;
      head_nonnull <= spare_nonnull;
      head_group   <= spare_group;
      head_last    <= spare_last;
      head_leader  <= spare_leader;
      head_line    <= spare_line;
      head_column  <= spare_column;
      head_be      <= spare_be;
      head_data    <= spare_data;
    end else if (head_load) begin
      head_lanes   <= in_valid;
      head_nonnull <= in_nonnull;
      head_group   <= in_group;
      head_last    <= in_last;
      head_leader  <= in_leader;
      head_line    <= in_line;
      head_column  <= in_column;
      head_be      <= elem_be;
      head_data    <= elem_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_lanes   <= in_valid;
      spare_nonnull <= in_nonnull;
      spare_group   <= in_group;
      spare_last    <= in_last;
      spare_leader  <= in_leader;
      spare_line    <= in_line;
      spare_column  <= in_column;
      spare_be      <= elem_be;
      spare_data    <= elem_data;
    end
  end

  // --------------------------------------------------------------------------
  // Current group
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_active[i] = head_valid & head_nonnull[i] & (head_group[2*i +: 2] == current);
      lane_count[i]  = head_valid & head_lanes[i] & (head_group[2*i +: 2] == current);
    end
  end

  assign lane_line   = head_line;
  assign lane_column = head_column;
  assign lane_data   = head_data;
  assign lane_be     = head_be;
  assign lane_leader = head_leader;
  assign empty       = ~head_valid & ~spare_valid;

endmodule
