// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v -- simulation model of the kit's clock gating cell
// ----------------------------------------------------------------------------

// For the unit benches only. The sign-off simulations take the cell from its
// Liberty view.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // latch open while the clock is low
  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
