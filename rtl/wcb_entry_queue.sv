// ============================================================================
// wcb_entry_queue.sv    Circular entry queue pointers and free count
// ============================================================================

module wcb_entry_queue #(
  parameter int ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [2:0]          alloc_count,
  input  logic                close_now,
  input  logic                release_now,
  input  logic [5:0]          cfg_high_water,

  output logic [ENTRIES-1:0]  tail_onehot,
  output logic [23:0]         tail_id,
  output logic [4:1]          free_at_least,
  output logic [ENTRIES-1:0]  head_onehot,
  output logic [ENTRIES-1:0]  head_at_or_above,
  output logic [5:0]          head_id,
  output logic [ENTRIES-1:0]  close_onehot,
  output logic                high_water_reached,
  output logic                empty,
  output logic [5:0]          occupancy
);

  // --------------------------------------------------------------------------
  // Free count as a thermometer
  // --------------------------------------------------------------------------

  // Bit k-1 is set while at least k entries are free. Allocation and release
  // only shift it, so the lookup reads the first four bits straight from flops.
  logic [ENTRIES-1:0] free_ge;
  logic [ENTRIES-1:0] free_ge_next;
  int                 source;

  always_comb begin
    for (int k = 1; k <= ENTRIES; k++) begin
      source = k + int'(alloc_count) - int'(release_now);
      if (source <= 0)
        free_ge_next[k-1] = 1'b1;
      else if (source > ENTRIES)
        free_ge_next[k-1] = 1'b0;
      else
        free_ge_next[k-1] = free_ge[source-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_ge <= '1;
    else
      free_ge <= free_ge_next;
  end

  assign free_at_least = free_ge[3:0];
  assign empty         = free_ge[ENTRIES-1];

  // Entries in use reach HIGH_WATER when fewer than ENTRIES-HIGH_WATER+1 are free
  always_comb begin
    high_water_reached = (cfg_high_water == 6'd0);
    for (int k = 1; k <= ENTRIES; k++) begin
      if (int'(cfg_high_water) == ENTRIES - k + 1)
        high_water_reached = ~free_ge[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Tail
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_onehot <= ENTRIES'(1);
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        tail_onehot[e] <= tail_onehot[(e + ENTRIES - int'(alloc_count)) % ENTRIES];
    end
  end

  always_comb begin
    tail_id = '0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (tail_onehot[e])
          tail_id[6*k +: 6] = tail_id[6*k +: 6] | 6'((e + k) % ENTRIES);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head and close pointer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_onehot      <= ENTRIES'(1);
      head_at_or_above <= '1;
      head_id          <= '0;
      close_onehot     <= ENTRIES'(1);
    end else begin
      if (release_now) begin
        head_onehot      <= {head_onehot[ENTRIES-2:0], head_onehot[ENTRIES-1]};
        head_at_or_above <= head_onehot[ENTRIES-1] ? '1 : head_at_or_above & ~head_onehot;
        head_id          <= (head_id == 6'(ENTRIES-1)) ? 6'd0 : head_id + 6'd1;
      end
      if (close_now)
        close_onehot <= {close_onehot[ENTRIES-2:0], close_onehot[ENTRIES-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy for status
  // --------------------------------------------------------------------------

  logic [2:0] alloc_seen;
  logic       release_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_seen   <= '0;
      release_seen <= 1'b0;
      occupancy    <= '0;
    end else begin
      alloc_seen   <= alloc_count;
      release_seen <= release_now;
      occupancy    <= occupancy + 6'(alloc_seen) - 6'(release_seen);
    end
  end

endmodule
