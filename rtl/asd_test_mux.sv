// ----------------------------------------------------------------------------
// asd_test_mux.sv -- test-mode bypass built from the kit's cells
// ----------------------------------------------------------------------------

module asd_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic value
);

  // The select is built from cells rather than left to synthesis, which
  // adds a consensus term. Through that term the bypassed input reaches the
  // output with test_mode held at 0, and its crossing is no longer blocked.
  logic func_select;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (func_select),
    .B2 (func_value),
    .Y  (value)
  );

endmodule
