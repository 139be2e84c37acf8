// ----------------------------------------------------------------------------
// AO22x1_ASAP7_75t_R.v -- simulation model of the kit's AND-OR cell
// ----------------------------------------------------------------------------

// For the unit benches and the four-state reset check only. The sign-off
// simulations take the cell from its Liberty view.
module AO22x1_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
