// ============================================================================
// wcb_reset_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module wcb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset are synchronized, since no flop of the block has
  // an asynchronous reset. In scan mode the reset input drives the tree.
  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
