// ----------------------------------------------------------------------------
// discrepancy_fresh.v -- discrepancy restarted by a pass since reset or clear
// ----------------------------------------------------------------------------

// fresh is high once a first row of a pass has loaded the discrepancy after
// the last reset or clear, and falls on a stale row that the design does not
// accumulate.
module formal_discrepancy_fresh (
  input  wire clk,
  input  wire rst_n,
  input  wire clear,
  input  wire accumulate_active,
  input  wire accumulate_first,
  input  wire stale,
  output reg  fresh
);

  initial fresh = 1'b0;

  always @(posedge clk) begin
    fresh <= rst_n && !clear && !stale && (fresh || (accumulate_active && accumulate_first));
  end

endmodule
