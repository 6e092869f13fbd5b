// ============================================================================
// wcb_sync.sv    Two-stage level synchronizer
// ============================================================================

module wcb_sync #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= {WIDTH{RESET_VALUE}};
      sync_out    <= {WIDTH{RESET_VALUE}};
    end else begin
      first_stage <= async_in;
      sync_out    <= first_stage;
    end
  end

endmodule
