// ----------------------------------------------------------------------------
// convert_hold.sv -- conversion row count held while it runs
// ----------------------------------------------------------------------------

module formal_check (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         restart,
  input wire         beat_valid,
  input wire         beat_last,
  input wire [1:0]   beat_zdeg,
  input wire [2:0]   beat_row,
  input wire [179:0] beat_data,
  input wire         series_ready,
  input wire         shared_free,
  input wire         scan_hit_valid,
  input wire [9:0]   scan_hit_point,
  input wire         scan_done,
  input wire [63:0]  work0_read_data,
  input wire [63:0]  work1_read_data,
  input wire [63:0]  stack_read_data
);

  localparam [4:0] S_LOAD         = 5'd0;
  localparam [4:0] S_PREPARE      = 5'd1;
  localparam [4:0] S_PASS         = 5'd2;
  localparam [4:0] S_AHEAD        = 5'd11;
  localparam [4:0] S_AHEAD_POWERS = 5'd12;
  localparam [4:0] S_AHEAD_START  = 5'd13;
  localparam [4:0] S_FINISHED     = 5'd16;

  wire       finished;
  wire [4:0] state;
  wire       top_valid;
  wire       inverse_key_valid;
  wire       pass_start;
  wire [1:0] in_flight;
  wire       read_active;
  wire [1:0] read_valid_delay;
  wire [1:0] read_last_delay;
  wire       convert_start;
  wire       convert_active;
  wire [6:0] convert_rows;
  wire       convert_out_valid;
  wire       convert_out_last;
  wire       shifted_valid;
  wire       shifted_last;
  wire       pass_end;
  wire [1:0] zero_multiplicity;

  design u_design (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .restart             (restart),
    .beat_valid          (beat_valid),
    .beat_last           (beat_last),
    .beat_zdeg           (beat_zdeg),
    .beat_row            (beat_row),
    .beat_data           (beat_data),
    .series_ready        (series_ready),
    .finished            (finished),
    .shared_free         (shared_free),
    .scan_hit_valid      (scan_hit_valid),
    .scan_hit_point      (scan_hit_point),
    .scan_done           (scan_done),
    .work0_read_data     (work0_read_data),
    .work1_read_data     (work1_read_data),
    .stack_read_data     (stack_read_data),
    .x_state             (state),
    .x_top_valid         (top_valid),
    .x_inverse_key_valid (inverse_key_valid),
    .x_pass_start        (pass_start),
    .x_in_flight         (in_flight),
    .x_read_active       (read_active),
    .x_read_valid_delay  (read_valid_delay),
    .x_read_last_delay   (read_last_delay),
    .x_convert_start     (convert_start),
    .x_convert_active    (convert_active),
    .x_convert_rows      (convert_rows),
    .x_convert_out_valid (convert_out_valid),
    .x_convert_out_last  (convert_out_last),
    .x_shifted_valid     (shifted_valid),
    .x_shifted_last      (shifted_last),
    .x_pass_end          (pass_end),
    .x_zero_multiplicity (zero_multiplicity)
  );

  // history
  reg [7:0] cycle = 8'd0;
  reg [1:0] reset_history = 2'b00;
  reg       restart_before = 1'b0;
  always @(posedge clk) begin
    if (cycle != 8'hff) cycle <= cycle + 8'd1;
    reset_history  <= {reset_history[0], rst_n};
    restart_before <= restart && rst_n;
  end

  // The first cycle of a reset is left out, because the reset branch of the
  // conversion loads convert_start into convert_active.
  wire settled = cycle >= 8'd2 && reset_history != 2'b10;

  // passes in flight
  wire running    = state == S_PASS || state == S_AHEAD || state == S_AHEAD_POWERS || state == S_AHEAD_START;
  wire converting = convert_start || convert_active;

  // Each pass is counted once, at the stage that holds its last row: the
  // read or the conversion, the two read delays, the converted row, the
  // shifted row and pass_end. in_flight counts a pass from the cycle after
  // pass_start, so the two sums agree.
  wire [2:0] passes = 3'(read_active)
                    + 3'(read_valid_delay[0] && read_last_delay[0])
                    + 3'(read_valid_delay[1] && read_last_delay[1])
                    + 3'(converting)
                    + 3'(convert_out_valid && convert_out_last)
                    + 3'(shifted_valid && shifted_last)
                    + 3'(pass_end);

  always @(*) begin
    // inputs
    if (cycle < 8'd2) assume (!rst_n);
    assume (!scan_en);

    // Resets last two cycles or more, proved at the top by make reset-path-proof
    if (cycle >= 8'd2) assume (!(reset_history == 2'b10 && rst_n));

    // Restart comes only with finished or right after a restart, proved on the
    // candidate unit by make property-proof-candidate_release
`ifndef CONTROL
    if (cycle >= 8'd2 && restart) assume (finished || restart_before);
`endif

    if (settled) begin
      // pass pipeline
`ifndef CONTROL
      assert (state <= S_FINISHED);
      assert (3'(in_flight) + 3'(pass_start) == passes);
      if (!running) assert (in_flight == 2'd0 && !pass_start && !converting && !read_active &&
                            read_valid_delay == 2'b00 && !convert_out_valid && !shifted_valid && !pass_end);
      if (state == S_LOAD || state == S_PREPARE) assert (!inverse_key_valid);
      if (converting || convert_out_valid) assert (state == S_PASS && !inverse_key_valid && !read_active &&
                                                   read_valid_delay == 2'b00);
      if (converting) assert (!top_valid);
      if (convert_start) assert (!convert_active && pass_start);
      if (read_valid_delay[0] && !read_last_delay[0]) assert (read_active);
      if (read_valid_delay[1] && !read_last_delay[1]) assert (read_valid_delay[0]);
      if (convert_out_valid && !convert_out_last) assert (convert_active);
      if (shifted_valid && !shifted_last) assert (convert_out_valid || read_valid_delay[1] || convert_active);
`endif

      // row count of the running conversion
      if (convert_active) assert (convert_rows == 7'd1 + 7'd30 * 7'(zero_multiplicity));
    end
  end

endmodule
