// ----------------------------------------------------------------------------
// asd_top.sv -- top whose cw_last flop has no reset
// ----------------------------------------------------------------------------

// Every output but cw_last is reset. cw_last toggles on each accepted beat
// from an unknown start, so it stays unknown after both resets.
module asd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         sym_valid,
  input  logic         sym_last,
  input  logic [103:0] sym_data,
  output logic         sym_ready,
  output logic         cw_valid,
  output logic         cw_last,
  output logic [47:0]  cw_data,
  input  logic         cw_ready,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic ready_q;
  logic last_q;
  logic pready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (sym_valid && sym_ready)
      last_q <= ~last_q;
  end

  always_ff @(posedge pclk) begin
    if (!presetn)
      pready_q <= 1'b0;
    else
      pready_q <= psel & ~pready_q;
  end

  assign sym_ready = ready_q;
  assign cw_valid  = 1'b0;
  assign cw_last   = last_q;
  assign cw_data   = '0;
  assign prdata    = '0;
  assign pready    = pready_q;
  assign pslverr   = 1'b0;
  assign scan_out  = '0;

endmodule
