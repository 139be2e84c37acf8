// ----------------------------------------------------------------------------
// asd_clock_gate.sv -- clock gate around the kit's integrated gating cell
// ----------------------------------------------------------------------------

module asd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Open while reset is asserted, so that gated registers see the reset edges
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
