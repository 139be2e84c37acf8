// ----------------------------------------------------------------------------
// candidate_release.sv -- list_done only at the expansion's finish
// ----------------------------------------------------------------------------

module candidate_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         series_valid,
  input  logic [299:0] series,
  input  logic         expand_finished,
  input  logic [299:0] locators,
  input  logic         scan_hit_valid,
  input  logic [9:0]   scan_hit_position,
  input  logic [9:0]   scan_hit_point,
  input  logic [9:0]   scan_hit_odd,
  input  logic         scan_done,
  input  logic [9:0]   inverse_result,
  input  logic         out_ready
);

  logic list_done;

  asd_factor_candidate u_candidate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .series_valid      (series_valid),
    .series_ready      (),
    .series            (series),
    .expand_finished   (expand_finished),
    .locators          (locators),
    .busy              (),
    .list_done         (list_done),
    .scan_start        (),
    .scan_coefficients (),
    .scan_hit_valid    (scan_hit_valid),
    .scan_hit_position (scan_hit_position),
    .scan_hit_point    (scan_hit_point),
    .scan_hit_odd      (scan_hit_odd),
    .scan_done         (scan_done),
    .inverse_value     (),
    .inverse_result    (inverse_result),
    .out_valid         (),
    .out_ready         (out_ready),
    .out_kind          (),
    .out_index         (),
    .out_position      (),
    .out_value         ()
  );

  // history
  reg [1:0] cycle = 2'd0;
  reg       finished_before = 1'b0;
  reg       released_before = 1'b0;
  reg       rst_n_before = 1'b0;
  always @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
    finished_before <= expand_finished;
    released_before <= list_done && rst_n;
    rst_n_before    <= rst_n;
  end

  // The expansion stays finished until a restart or a reset, proved by
  // make property-proof-expand_finish.
  always @(*) begin
    if (cycle < 2'd2) assume (!rst_n);
`ifndef CONTROL
    if (cycle >= 2'd1 && finished_before && !released_before && rst_n_before) assume (expand_finished);
`endif
    if (cycle >= 2'd2 && list_done) assert (expand_finished || released_before);
  end

endmodule
