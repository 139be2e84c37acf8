// ----------------------------------------------------------------------------
// asd_sram_2p_32x46.sv -- bank polynomial, one 32x46 two-port macro
// ----------------------------------------------------------------------------

module asd_sram_2p_32x46 (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [45:0]  read_data,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [45:0]  write_data
);

  logic [45:0] macro_data;

  // both ports on clk, bit mask unused
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

  // output register ahead of any logic
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
