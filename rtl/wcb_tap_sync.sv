// ============================================================================
// wcb_tap_sync.sv    Two-stage synchronizer with TAP reset
// ============================================================================

module wcb_tap_sync #(
  parameter int WIDTH = 1
) (
  input  logic             tck,
  input  logic             trst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      first_stage <= {WIDTH{1'b0}};
      sync_out    <= {WIDTH{1'b0}};
    end else begin
      first_stage <= async_in;
      sync_out    <= first_stage;
    end
  end

endmodule
