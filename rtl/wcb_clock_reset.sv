// ============================================================================
// wcb_clock_reset.sv    AXI clock and reset synchronizers
// ============================================================================

module wcb_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_phase,
  input  logic axi_rst_n,
  input  logic scan_mode,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_core_rst_n,
  output logic axi_own_rst_n
);

  // AXI clock
  wcb_axi_clock_gate u_axi_clock_gate (
    .clk       (clk),
    .clk_phase (clk_phase),
    .scan_mode (scan_mode),
    .axi_clk   (axi_clk)
  );

  // core reset
  wcb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // core reset seen by the AXI slave
  wcb_reset_sync u_axi_core_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_core_rst_n)
  );

  // AXI reset
  wcb_reset_sync u_axi_own_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_own_rst_n)
  );

endmodule
