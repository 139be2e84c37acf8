  // ----------------------------------------------------------------------------
  // module.asd_top.90.miter.sv -- ring slots rewritten since reset
  // ----------------------------------------------------------------------------

  // Ring state codes
  localparam [1:0] STATE_FACTOR   = 2'd1;
  localparam [1:0] STATE_EVALUATE = 2'd2;

  // Shifts since reset, saturating at the ring length
  // The count starts full, because both copies of the ring start equal.
  reg [5:0] ring_written = 6'd60;
  wire      ring_shifted = gold_factor_shift_0 || gold_evaluate_0;

  always @(posedge clk) begin
    if (!rst_n) ring_written <= 6'd0;
    else if (ring_shifted && ring_written != 6'd60) ring_written <= ring_written + 6'd1;
  end

  // Slot i holds the word pushed 59 - i shifts ago, so it is common to both
  // copies once 60 - i shifts have passed since the reset.
  genvar slot;
  for (slot = 0; slot < 60; slot = slot + 1) begin : g_slot
    always @(*) begin
      if (cycle != 8'd0 && ring_written >= 6'd60 - slot)
        assert (gold_ring_0_639_0[10*slot +: 10] == gate_ring_0_639_0[10*slot +: 10]);
    end
  end

  // Ring reads only after a full pass 0
  always @(*) begin
    assert (ring_written <= 6'd60);
    if (cycle != 8'd0) begin
      assert (gold_factor_shift_0 == (gold_ring_state_1_0 == STATE_FACTOR));
      assert (gold_evaluate_0 == (gold_ring_state_1_0 == STATE_EVALUATE));
      if (gold_horner_load_0 || gold_horner_step_0) assert (gold_evaluate_0);
      if (gold_ring_pass_1_0 != 2'd0 || gold_ring_state_1_0 == STATE_EVALUATE) assert (ring_written == 6'd60);
      if (gold_ring_state_1_0 == STATE_FACTOR && gold_ring_pass_1_0 == 2'd0)
        assert (ring_written == 6'd60 || {1'b0, ring_written} >= gold_ring_count_6_0);
    end
  end
