  // ----------------------------------------------------------------------------
  // expand_load.svh -- every load after the first holds 32 beats
  // ----------------------------------------------------------------------------

  // The read-out sends the 32 rows of Q and marks row 31 as the last, so the
  // beat marked last is at least the 32nd since a reset or a restart. The
  // first load after power-up is left free, because the stack then holds no
  // frame.
  reg [5:0] load_beats = 6'd0;
  reg       load_first = 1'b1;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      load_beats <= 6'd0;
    end else if (beat_valid && gold_beat_ready && load_beats != 6'd63) begin
      load_beats <= load_beats + 6'd1;
    end
    if (cycle >= 8'd2 && (!rst_n || restart)) load_first <= 1'b0;
  end

  always @(*) begin
    if (rst_n && !load_first && beat_valid && gold_beat_ready && beat_last) assume (load_beats >= 6'd31);
  end
