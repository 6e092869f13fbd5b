// ============================================================================
// wcb_fill.sv    East fill register and fill mask
// ============================================================================

module wcb_fill #(
  parameter int ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bist_active,

  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [5:0]          fill_id,
  input  logic [511:0]        fill_data,

  output logic [ENTRIES-1:0]  fill_onehot,
  input  logic [63:0]         fill_byte_valid,
  input  logic [ENTRIES-1:0]  state_wait,
  output logic [ENTRIES-1:0]  fill_apply,

  output logic [7:0]          column_use,
  output logic [5:0]          fill_waddr,
  output logic [511:0]        fill_wdata,
  output logic [511:0]        fill_wmask,

  output logic                ev_fill,
  output logic                st_fill_error
);

  // --------------------------------------------------------------------------
  // East input register
  // --------------------------------------------------------------------------

  logic         ready;
  logic         take;
  logic         held;
  logic [5:0]   held_id;
  logic [511:0] held_data;
  logic         data_clk;

  assign fill_ready = ready & ~bist_active;
  assign take       = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      held  <= 1'b0;
    end else begin
      ready <= ~take;
      held  <= take;
    end
  end

  wcb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_id   <= fill_id;
    held_data <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Entry check and fill mask
  // --------------------------------------------------------------------------

  logic in_wait;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      fill_onehot[e] = held & (held_id == 6'(e));
  end

  assign fill_apply = fill_onehot & state_wait;
  assign in_wait    = |fill_apply;

  always_comb begin
    for (int c = 0; c < 8; c++)
      column_use[c] = in_wait & ~(&fill_byte_valid[8*c +: 8]);
    for (int b = 0; b < 64; b++)
      fill_wmask[8*b +: 8] = {8{~fill_byte_valid[b]}};
  end

  assign fill_waddr = held_id;
  assign fill_wdata = held_data;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // A fill for an entry that is not waiting is dropped and only flagged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_fill_error <= 1'b0;
    end else if (held && !in_wait) begin
      st_fill_error <= 1'b1;
    end
  end

  assign ev_fill = held;

endmodule
