// ----------------------------------------------------------------------------
// asd_pivot_premux.sv -- row select for one mirrored bank column
// ----------------------------------------------------------------------------

module asd_pivot_premux #(
  parameter int WIDTH = 160
) (
  input  logic [WIDTH-1:0] north,
  input  logic [WIDTH-1:0] south,
  input  logic             select_south,
  output logic [WIDTH-1:0] row
);

  assign row = select_south ? south : north;

endmodule
