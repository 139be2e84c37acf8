// ----------------------------------------------------------------------------
// factor_load.sv -- expansion loads hold 32 beats in the partition
// ----------------------------------------------------------------------------

module formal_check (
  input wire       clk,
  input wire       rst_n,
  input wire       poly_valid,
  input wire       poly_last,
  input wire [1:0] poly_kind,
  input wire       list_done
);

  wire       poly_ready;
  wire       in_full;
  wire [1:0] in_kind;
  wire       in_last;
  wire       beat_ready;
  wire       finished;

  design u_design (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (1'b0),
    .test_mode                 (1'b0),
    .poly_valid                (poly_valid),
    .poly_ready                (poly_ready),
    .poly_last                 (poly_last),
    .poly_kind                 (poly_kind),
    .box_u_candidate_list_done (list_done),
    .x_in_full                 (in_full),
    .x_in_kind                 (in_kind),
    .x_in_last                 (in_last),
    .x_beat_ready              (beat_ready),
    .x_expand_finished         (finished)
  );

  reg [1:0] cycle = 2'd0;
  reg       released_before = 1'b0;
  reg       finished_before = 1'b0;
  reg [5:0] rows_offered = 6'd0;
  reg [5:0] rows_loaded = 6'd0;

  wire offered = rst_n && poly_valid && poly_ready;
  wire loaded  = rst_n && in_full && in_kind == 2'd2 && beat_ready;

  // row beats taken from the read-out since a reset or its last beat, and
  // beats taken by the expansion since a reset or a restart
  always @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
    released_before <= list_done && rst_n;
    finished_before <= finished;
    if (!rst_n || (offered && poly_last)) begin
      rows_offered <= 6'd0;
    end else if (offered && poly_kind == 2'd2 && rows_offered != 6'd63) begin
      rows_offered <= rows_offered + 6'd1;
    end
    if (!rst_n || list_done) begin
      rows_loaded <= 6'd0;
    end else if (loaded && rows_loaded != 6'd63) begin
      rows_loaded <= rows_loaded + 6'd1;
    end
  end

  // The read-out marks the 32nd row beat as last (property-proof-readout_rows),
  // and the candidate unit raises list_done at the finish and for at most one
  // cycle after it (property-proof-candidate_pulse).
  always @(*) begin
    if (cycle < 2'd2) assume (!rst_n);
`ifndef CONTROL
    if (offered && poly_last) assume (poly_kind == 2'd2 && rows_offered == 6'd31);
`endif
    if (cycle >= 2'd2 && list_done) assume (finished || (released_before && finished_before));
    if (cycle >= 2'd2 && loaded && in_last) assert (rows_loaded >= 6'd31);
  end

endmodule
