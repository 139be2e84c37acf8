// ----------------------------------------------------------------------------
// fakeregfile_32x46.v -- simulation model of the 32x46 two-port macro
// ----------------------------------------------------------------------------

// A read of the address being written in the same cycle returns the old word.
// The output holds between reads. The bit mask is taken as all ones.
module fakeregfile_32x46 (
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [4:0]   raddr_in,
  output reg  [45:0]  rdata_out,
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [4:0]   waddr_in,
  input  wire [45:0]  wdata_in,
  input  wire [45:0]  wmask_in
);

  reg [45:0] mem [0:31];

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= wdata_in;
  end

endmodule
