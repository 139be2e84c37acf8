// ----------------------------------------------------------------------------
// expand_finish.sv -- expansion stays finished until a restart
// ----------------------------------------------------------------------------

module expand_finish (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [1:0]   beat_zdeg,
  input  logic [2:0]   beat_row,
  input  logic [179:0] beat_data,
  input  logic         series_ready,
  input  logic         shared_free,
  input  logic         scan_hit_valid,
  input  logic [9:0]   scan_hit_point,
  input  logic         scan_done,
  input  logic [63:0]  work0_read_data,
  input  logic [63:0]  work1_read_data,
  input  logic [63:0]  stack_read_data
);

  logic finished;

  asd_factor_expand u_expand (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .restart             (restart),
    .beat_valid          (beat_valid),
    .beat_ready          (),
    .beat_last           (beat_last),
    .beat_zdeg           (beat_zdeg),
    .beat_row            (beat_row),
    .beat_data           (beat_data),
    .series_valid        (),
    .series_ready        (series_ready),
    .series              (),
    .finished            (finished),
    .shared_free         (shared_free),
    .scan_start          (),
    .scan_coefficients   (),
    .scan_hit_valid      (scan_hit_valid),
    .scan_hit_point      (scan_hit_point),
    .scan_done           (scan_done),
    .work0_read_enable   (),
    .work0_read_address  (),
    .work0_read_data     (work0_read_data),
    .work0_write_enable  (),
    .work0_write_address (),
    .work0_write_data    (),
    .work1_read_enable   (),
    .work1_read_address  (),
    .work1_read_data     (work1_read_data),
    .work1_write_enable  (),
    .work1_write_address (),
    .work1_write_data    (),
    .stack_enable        (),
    .stack_write         (),
    .stack_address       (),
    .stack_write_data    (),
    .stack_read_data     (stack_read_data)
  );

  // history
  reg [1:0] cycle = 2'd0;
  reg       finished_before = 1'b0;
  reg       restart_before = 1'b0;
  reg       rst_n_before = 1'b0;
  always @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
    finished_before <= finished;
    restart_before  <= restart;
    rst_n_before    <= rst_n;
  end

  always @(*) begin
    if (cycle < 2'd2) assume (!rst_n);
`ifdef CONTROL
    if (cycle >= 2'd2 && finished_before && rst_n_before) assert (finished);
`else
    if (cycle >= 2'd2 && finished_before && !restart_before && rst_n_before) assert (finished);
`endif
  end

endmodule
