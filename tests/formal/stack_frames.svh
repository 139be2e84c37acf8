  // ----------------------------------------------------------------------------
  // stack_frames.svh -- helper assertions on the frame stack and the store
  // ----------------------------------------------------------------------------

  // ==========================================================================
  // Frames
  // ==========================================================================

  wire [6:0] rows0 = gold_frame_rows_0_6_0;
  wire [6:0] rows1 = gold_frame_rows_1_6_0;
  wire [7:0] gold_base0 = gold_frame_base_0_7_0;
  wire [7:0] gold_base1 = gold_frame_base_1_7_0;
  wire [7:0] gate_base0 = gate_frame_base_0_7_0;
  wire [7:0] gate_base1 = gate_frame_base_1_7_0;

  // A slot is live while the count holds it or while it is restored.
  wire live0 = frames != 2'd0 || (state == S_RESTORE && !restore_slot);
  wire live1 = frames[1] || (state == S_RESTORE && restore_slot);

  // rows of a slot that its own save has written
  wire [6:0] claimed0 = (state == S_SAVE && !save_slot) ? save_written : rows0;
  wire [6:0] claimed1 = (state == S_SAVE && save_slot) ? save_written : rows1;

  // offsets of the watched rows from each base
  wire [7:0] gold_offset0 = watch_gold - gold_base0;
  wire [7:0] gold_offset1 = watch_gold - gold_base1;
  wire [7:0] gate_offset0 = watch_gate - gate_base0;
  wire [7:0] gate_offset1 = watch_gate - gate_base1;

  wire current0 = watch_armed && watch_save && watch_current && !watch_slot;
  wire current1 = watch_armed && watch_save && watch_current && watch_slot;

  wire [6:0] copy_rows  = gold_copy_rows_6_0;
  wire [6:0] copy_issue = gold_copy_issue_6_0;
  wire       issuing    = gold_copy_issuing_0;
  wire [1:0] copy_delay = gold_copy_valid_delay_1_0;
  wire [6:0] index0     = gold_copy_index_delay_0_13_0[6:0];
  wire [6:0] index1     = gold_copy_index_delay_0_13_0[13:7];

  always @(*) begin
    if (cycle >= 8'd2) begin
      assert (state <= S_FINISHED);

      // levels, so that every pass reads one row or more
      assert (gold_level_4_0 <= 5'd30);
      if (state == S_PASS || state == 5'd9 || state == 5'd11 || state == 5'd12 || state == 5'd13) begin
        assert (gold_level_4_0 <= 5'd29);
      end
      if (state == 5'd11 || state == 5'd12 || state == 5'd13) assert (gold_level_4_0 < 5'd29);
      if (live0) assert (gold_frame_level_0_4_0 <= 5'd30);
      if (live1) assert (gold_frame_level_1_4_0 <= 5'd30);
      if (state == S_LOAD || state == S_PREPARE || state == S_FINISHED) assert (frames == 2'd0);

      // the frame placed later sits above the other in each copy
      if (live0 && live1) begin
        assert (gold_base1 == gold_base0 + {1'b0, rows0} || gold_base0 == gold_base1 + {1'b0, rows1});
        assert (gate_base1 == gate_base0 + {1'b0, rows0 | 7'd16} || gate_base0 == gate_base1 + {1'b0, rows1 | 7'd16});
      end

      // copies in progress
      if (issuing) assert (state == S_SAVE || state == S_RESTORE);
      if (copy_delay != 2'b00) assert (state == S_SAVE || state == S_RESTORE || state == S_LOAD);
      if (state == S_SAVE || state == S_RESTORE) begin
        assert (copy_issue <= copy_rows);
        assert (issuing == (copy_issue != copy_rows));
      end
      if (state == S_SAVE) begin
        assert (gold_copy_base_7_0 == (save_slot ? gold_base1 : gold_base0));
        assert (gate_copy_base_7_0 == (save_slot ? gate_base1 : gate_base0));
        assert (copy_rows == (save_slot ? rows1 : rows0));
        assert (copy_issue == save_written + {6'd0, copy_delay[1]} + {6'd0, copy_delay[0]});
        if (copy_delay[1]) assert (index1 == save_written);
        if (copy_delay[0]) assert (index0 == save_written + {6'd0, copy_delay[1]});
      end
      if (state == S_RESTORE) begin
        assert (gold_copy_base_7_0 == (restore_slot ? gold_base1 : gold_base0));
        assert (gate_copy_base_7_0 == (restore_slot ? gate_base1 : gate_base0));
        assert (copy_rows == (restore_slot ? rows1 : rows0));
      end

      // A live slot holds the watched row at its index, or no row of the
      // slot holds it.
      if (live0) begin
        if (current0) begin
          assert (watch_index < claimed0 && watch_gold_live && watch_gate_live);
          assert (watch_gold == gold_base0 + {1'b0, watch_index} && watch_gate == gate_base0 + {1'b0, watch_index});
        end else begin
          if (watch_armed && gold_offset0 < {1'b0, claimed0}) assert (!watch_gold_live);
          if (watch_armed && gate_offset0 < {1'b0, claimed0}) assert (!watch_gate_live);
        end
      end
      if (live1) begin
        if (current1) begin
          assert (watch_index < claimed1 && watch_gold_live && watch_gate_live);
          assert (watch_gold == gold_base1 + {1'b0, watch_index} && watch_gate == gate_base1 + {1'b0, watch_index});
        end else begin
          if (watch_armed && gold_offset1 < {1'b0, claimed1}) assert (!watch_gold_live);
          if (watch_armed && gate_offset1 < {1'b0, claimed1}) assert (!watch_gate_live);
        end
      end

      // restore reads
      if (state == S_RESTORE && issuing) assert (gold_hit == gate_hit);
    end
  end

  // ==========================================================================
  // Coefficient store
  // ==========================================================================

  // A stint runs from the reset or restart that enters S_LOAD. Its rows are
  // written from row 0 up, and fresh holds until its first save.
  wire      stint_start = !rst_n || (restart && state != S_LOAD);
  reg [9:0] stint_rows  = 10'd0;
  reg [5:0] stint_beats = 6'd0;
  reg       fresh       = 1'b1;

  always @(posedge clk) begin
    if (stint_start) begin
      stint_rows  <= 10'd0;
      stint_beats <= 6'd0;
      fresh       <= 1'b1;
    end else begin
      if (gold_x_pack_write && stint_rows != 10'h3ff) stint_rows <= stint_rows + 10'd1;
      if (beat_valid && gold_beat_ready && stint_beats != 6'd63) stint_beats <= stint_beats + 6'd1;
      if (save_counted) fresh <= 1'b0;
    end
  end

  wire [7:0] convert_address = {6'd0, gold_convert_component_1_0} * 8'd36 + {2'd0, gold_convert_group_5_0};
  wire       converting = gold_convert_reading_0 || gold_convert_active_0 || gold_convert_tag_valid_1_0 != 2'b00 ||
                          gold_convert_start_0;

  // The first edge of a reset can start a conversion that the second ends.
  reg [1:0] reset_age = 2'b00;
  always @(posedge clk) reset_age <= {reset_age[0], !rst_n};
  wire reset_tail = reset_age == 2'b01;

  // passes in flight, each counted once from its start to its last row
  wire [2:0] passes_held = {2'd0, gold_read_active_0} + {2'd0, gold_convert_active_0 || gold_convert_start_0} +
                           {2'd0, gold_read_valid_delay_1_0[0] && gold_read_last_delay_1_0[0]} +
                           {2'd0, gold_read_valid_delay_1_0[1] && gold_read_last_delay_1_0[1]} +
                           {2'd0, gold_convert_out_valid_0 && gold_convert_out_last_0} +
                           {2'd0, gold_shifted_valid_0 && gold_shifted_last_0} + {2'd0, gold_pass_end_0};

  always @(*) begin
    if (cycle >= 8'd2 && !reset_tail) begin
      assert ({1'b0, gold_in_flight_1_0} + {2'd0, gold_pass_start_0} == passes_held);
      assert (!(gold_convert_out_valid_0 && gold_read_valid_delay_1_0[1]));
      if (gold_read_active_0) assert (gold_read_row_6_0 < gold_pass_rows_6_0);
    end
  end

  always @(*) begin
    if (cycle >= 8'd2 && !reset_tail && !(state == S_PASS || state == 5'd11 || state == 5'd12 || state == 5'd13)) begin
      assert (gold_in_flight_1_0 == 2'd0 && !gold_pass_start_0 && !gold_pass_end_0);
      assert (!gold_read_active_0 && gold_read_valid_delay_1_0 == 2'b00);
      assert (!gold_shifted_valid_0 && !gold_convert_out_valid_0 && !converting);
    end
  end

  always @(*) begin
    if (cycle >= 8'd2) begin
      // store rows against the beats taken
      if (state == S_LOAD) begin
        if (stint_rows != 10'h3ff) assert (gold_pack_group_7_0 == stint_rows[7:0]);
        assert (load_beats <= stint_beats);
        if (stint_beats != 6'd63) assert ({stint_rows, 2'b00} + {7'd0, gold_pack_count_4_0} == 12'd18 * {6'd0, stint_beats});
        else assert (stint_rows >= 10'd144);
        if (!load_first && gold_load_last_seen_0) assert (stint_beats >= 6'd32);
      end
      if (fresh && !load_first && state != S_LOAD) assert (stint_rows >= 10'd144);
      if (state == S_LOAD || state == S_PREPARE) assert (fresh && !gold_inverse_key_valid_0);

      // watched store rows
      if (watch_armed && watch_clean) assert (watch_gold == watch_gate && watch_gold_live == watch_gate_live);
      if (load_first && fresh && watch_armed) assert (watch_clean);
      if (fresh && watch_armed && !watch_clean) begin
        if ({2'd0, watch_gold} < stint_rows) assert (!watch_gold_live);
        if ({2'd0, watch_gate} < stint_rows) assert (!watch_gate_live);
      end

      // conversion within the level 0 pass of a stint, apart from the cycle
      // after a reset starts
      if (!reset_tail) begin
        if (converting) begin
          assert (state == S_PASS && frames == 2'd0 && fresh && !gold_inverse_key_valid_0);
          assert (!gold_read_active_0 && gold_read_valid_delay_1_0 == 2'b00);
        end
        if (gold_convert_start_0) begin
          assert (gold_pass_start_0 && gold_in_flight_1_0 == 2'd0 && !gold_convert_active_0 && !gold_convert_reading_0);
          assert (gold_convert_tag_valid_1_0 == 2'b00 && !gold_convert_out_valid_0 && !gold_shifted_valid_0 && !gold_pass_end_0);
        end else if (converting) begin
          assert (gold_in_flight_1_0 == 2'd1 && !gold_pass_start_0);
        end
        if (gold_convert_reading_0) assert (gold_convert_active_0);
        if (gold_convert_active_0) begin
          assert (gold_convert_emitted_6_0 < gold_convert_rows_6_0);
          assert (gold_convert_rows_6_0 == 7'd31 || gold_convert_rows_6_0 == 7'd61 || gold_convert_rows_6_0 == 7'd91);
          assert (!(gold_convert_out_valid_0 && gold_convert_out_last_0) && !(gold_shifted_valid_0 && gold_shifted_last_0));
          assert (!gold_pass_end_0);
        end else if (gold_convert_tag_valid_1_0 != 2'b00) begin
          assert ((gold_convert_out_valid_0 && gold_convert_out_last_0) || (gold_shifted_valid_0 && gold_shifted_last_0));
        end
        assert (gold_top_lane_4_0 <= 5'd17);
        assert (!gold_degree_valid_3_0[0] || gold_degree_0_7_0 <= 8'd143);
        assert (!gold_degree_valid_3_0[1] || gold_degree_1_7_0 <= 8'd143);
        assert (!gold_degree_valid_3_0[2] || gold_degree_2_7_0 <= 8'd143);
        assert (!gold_degree_valid_3_0[3] || gold_degree_3_7_0 <= 8'd143);
        if (gold_convert_reading_0) begin
          assert (gold_convert_group_5_0 <= 6'd35);
          assert (load_first || {2'd0, convert_address} < stint_rows);
          assert (gold_hit == gate_hit);
        end
      end
    end
  end
