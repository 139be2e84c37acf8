// ----------------------------------------------------------------------------
// coef_fresh.v -- xo_coef reloaded from a row read since reset
// ----------------------------------------------------------------------------

// fresh is high from a cycle in which a read row is at stage 4 until the next
// reset edge. xo_coef holds that row, or a later one, while it is high.
module formal_coef_fresh (
  input  wire clk,
  input  wire rst_n,
  input  wire row_valid,
  output wire fresh
);

  reg held = 1'b0;

  always @(posedge clk) begin
    held <= rst_n && fresh;
  end

  assign fresh = row_valid || held;

endmodule
