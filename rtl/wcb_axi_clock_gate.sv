// ============================================================================
// wcb_axi_clock_gate.sv    AXI clock gate on the core clock
// ============================================================================

module wcb_axi_clock_gate (
  input  logic clk,
  input  logic clk_phase,
  input  logic scan_mode,
  output logic axi_clk
);

  // The gate stays open in scan mode, so the AXI flops shift on scan_clk.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (clk_phase),
    .SE   (scan_mode),
    .GCLK (axi_clk)
  );

endmodule
