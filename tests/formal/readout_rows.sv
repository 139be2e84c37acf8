// ----------------------------------------------------------------------------
// readout_rows.sv -- read-out marks the 32nd row beat as last
// ----------------------------------------------------------------------------

module readout_rows (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         buffer,
  input  logic         buf_gnt,
  input  logic [127:0] buf_rdata,
  input  logic         buf_rvalid,
  input  logic [179:0] row_data,
  input  logic         poly_ready
);

  logic       poly_valid;
  logic       poly_last;
  logic [1:0] poly_kind;

  asd_interp_ctrl_readout u_readout (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .buffer     (buffer),
    .done       (),
    .buf_req    (),
    .buf_addr   (),
    .buf_gnt    (buf_gnt),
    .buf_rdata  (buf_rdata),
    .buf_rvalid (buf_rvalid),
    .read_valid (),
    .read_row   (),
    .row_data   (row_data),
    .poly_valid (poly_valid),
    .poly_ready (poly_ready),
    .poly_last  (poly_last),
    .poly_kind  (poly_kind),
    .poly_zdeg  (),
    .poly_row   (),
    .poly_data  ()
  );

  // row beats taken since a reset or the last beat
  reg [1:0] cycle = 2'd0;
  reg [5:0] rows_taken = 6'd0;
  wire      taken = rst_n && poly_valid && poly_ready;

  always @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
    if (!rst_n || (taken && poly_last)) begin
      rows_taken <= 6'd0;
    end else if (taken && poly_kind == 2'd2 && rows_taken != 6'd63) begin
      rows_taken <= rows_taken + 6'd1;
    end
  end

  always @(*) begin
    if (cycle < 2'd2) assume (!rst_n);
`ifdef CONTROL
    if (cycle >= 2'd2 && taken && poly_last) assert (poly_kind == 2'd2 && rows_taken == 6'd30);
`else
    if (cycle >= 2'd2 && taken && poly_last) assert (poly_kind == 2'd2 && rows_taken == 6'd31);
`endif
  end

endmodule
