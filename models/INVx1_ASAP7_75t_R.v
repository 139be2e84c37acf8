// ----------------------------------------------------------------------------
// INVx1_ASAP7_75t_R.v -- simulation model of the kit's inverter
// ----------------------------------------------------------------------------

// For the unit benches and the four-state reset check only. The sign-off
// simulations take the cell from its Liberty view.
module INVx1_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
