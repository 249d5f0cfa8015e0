// ============================================================================
// iqc_clock_gate.sv : clock gate on the kit's gating cell
// ============================================================================
module iqc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The kit cell is instantiated so that synthesis keeps a glitch-free
  // latch-and-gate pair in place of an inferred latch.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
