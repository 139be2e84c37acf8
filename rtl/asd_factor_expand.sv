// ----------------------------------------------------------------------------
// asd_factor_expand.sv -- Roth-Ruckenstein expansion of the reversed polynomial
// ----------------------------------------------------------------------------

module asd_factor_expand #(
  parameter int LANES = 18
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                restart,

  // coefficient beats
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic                beat_last,
  input  logic [1:0]          beat_zdeg,
  input  logic [2:0]          beat_row,
  input  logic [LANES*10-1:0] beat_data,

  // series to the candidate unit
  output logic                series_valid,
  input  logic                series_ready,
  output logic [299:0]        series,
  output logic                finished,

  // zero scan shared with the candidate unit
  input  logic                shared_free,
  output logic                scan_start,
  output logic [39:0]         scan_coefficients,
  input  logic                scan_hit_valid,
  input  logic [9:0]          scan_hit_point,
  input  logic                scan_done,

  // working polynomial
  output logic                work0_read_enable,
  output logic [6:0]          work0_read_address,
  input  logic [63:0]         work0_read_data,
  output logic                work0_write_enable,
  output logic [6:0]          work0_write_address,
  output logic [63:0]         work0_write_data,
  output logic                work1_read_enable,
  output logic [6:0]          work1_read_address,
  input  logic [63:0]         work1_read_data,
  output logic                work1_write_enable,
  output logic [6:0]          work1_write_address,
  output logic [63:0]         work1_write_data,

  // backtrack stack, also the coefficient store while loading
  output logic                stack_enable,
  output logic                stack_write,
  output logic [7:0]          stack_address,
  output logic [63:0]         stack_write_data,
  input  logic [63:0]         stack_read_data
);

  localparam int GROUPS = 2 * LANES;
  localparam int PACK   = LANES + 3;
  localparam int FRAMES = 2;

  typedef enum logic [4:0] {
    S_LOAD,
    S_PREPARE,
    S_PASS,
    S_ROOT,
    S_INVERT,
    S_SEARCH,
    S_PUSH,
    S_SAVE,
    S_CHOSEN,
    S_POWERS,
    S_EMIT,
    S_AHEAD,
    S_AHEAD_POWERS,
    S_AHEAD_START,
    S_BACKTRACK,
    S_RESTORE,
    S_FINISHED
  } state_t;

  state_t state;

  // level control
  logic [9:0] gamma_cube;
  logic       ahead_ok;
  logic [4:0] level;
  logic [9:0] chosen_root;
  logic [1:0] chosen_multiplicity;

  function automatic logic [9:0] square(logic [9:0] value);
    logic [18:0] wide;
    wide = '0;
    for (int i = 0; i < 10; i++) begin
      wide[2*i] = value[i];
    end
    for (int k = 18; k >= 10; k--) begin
      wide[k-10] = wide[k-10] ^ wide[k];
      wide[k-7]  = wide[k-7] ^ wide[k];
    end
    return wide[9:0];
  endfunction

  // x^512, nine squarings
  function automatic logic [9:0] square_root(logic [9:0] value);
    logic [9:0] result;
    result = value;
    for (int n = 0; n < 9; n++) begin
      result = square(result);
    end
    return result;
  endfunction

  // ==========================================================================
  // Coefficient store load
  // ==========================================================================

  // Store row b*GROUPS + g holds x-degrees 4g..4g+3 of component b.
  logic [9:0] pack_buffer [PACK];
  logic [4:0] pack_count;
  logic [7:0] pack_group;
  logic       pack_write;
  logic [4:0] pack_after_write;
  logic       beat_take;
  logic       load_last_seen;
  logic [7:0] degree [4];
  logic [3:0] degree_valid;
  logic       beat_nonzero;
  logic [4:0] beat_top_lane;
  logic       top_valid;
  logic [1:0] top_zdeg;
  logic [2:0] top_row;
  logic [4:0] top_lane;

  assign pack_write       = (state == S_LOAD) && (pack_count >= 5'd4);
  assign pack_after_write = pack_write ? pack_count - 5'd4 : pack_count;
  assign beat_ready       = (state == S_LOAD) && !load_last_seen && (pack_after_write < 5'd4);
  assign beat_take        = beat_valid && beat_ready;

  always_comb begin
    beat_nonzero  = 1'b0;
    beat_top_lane = 5'd0;
    for (int l = 0; l < LANES; l++) begin
      if (beat_data[10*l +: 10] != 10'd0) begin
        beat_nonzero  = 1'b1;
        beat_top_lane = 5'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != S_LOAD) begin
      pack_count     <= 5'd0;
      pack_group     <= 8'd0;
      load_last_seen <= 1'b0;
    end else begin
      pack_count <= pack_after_write + (beat_take ? 5'(LANES) : 5'd0);
      if (pack_write) begin
        pack_group <= pack_group + 8'd1;
      end
      if (beat_take && beat_last) begin
        load_last_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [9:0] packed_next [PACK];
    for (int p = 0; p < PACK; p++) begin
      packed_next[p] = pack_buffer[p];
    end
    if (pack_write) begin
      for (int p = 0; p < PACK; p++) begin
        packed_next[p] = (p + 4 < PACK) ? pack_buffer[p + 4] : 10'd0;
      end
    end
    if (beat_take) begin
      for (int l = 0; l < LANES; l++) begin
        packed_next[32'(pack_after_write) + l] = beat_data[10*l +: 10];
      end
    end
    pack_buffer <= packed_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_FINISHED) begin
      degree_valid <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        degree[b] <= 8'd0;
      end
    end else if (top_valid) begin
      degree_valid[top_zdeg] <= 1'b1;
      degree[top_zdeg]       <= 8'(LANES * 32'(top_row)) + 8'(top_lane);
    end
  end

  // top nonzero lane, registered ahead of the degree update
  always_ff @(posedge clk) begin
    if (!rst_n || state != S_LOAD) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= beat_take && beat_nonzero;
    end
    top_zdeg <= beat_zdeg;
    top_row  <= beat_row;
    top_lane <= beat_top_lane;
  end

  // ==========================================================================
  // Reversal: top degree and multiplicity of the zero root
  // ==========================================================================

  logic [7:0] top_degree;
  logic [1:0] zero_multiplicity;
  logic       zero_is_root;

  always_comb begin
    top_degree = 8'd0;
    for (int b = 0; b < 4; b++) begin
      if (degree_valid[b] && degree[b] > top_degree) begin
        top_degree = degree[b];
      end
    end
    zero_multiplicity = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (degree_valid[b] && degree[b] == top_degree) begin
        zero_multiplicity = 2'(b);
      end
    end
    zero_is_root = (degree_valid != 4'd0) && (zero_multiplicity != 2'd0);
  end

  // ==========================================================================
  // Reversed rows read back from the store
  // ==========================================================================

  // Four reads fetch one group of every component; the finished block gives
  // up to four rows x = 4g+3..4g, one a cycle, while the next block is read.
  logic         convert_start;
  logic         convert_active;
  logic         convert_reading;
  logic [5:0]   convert_group;
  logic [1:0]   convert_component;
  logic [1:0]   convert_tag [2];
  logic [1:0]   convert_tag_valid;
  logic         convert_tag_final [2];
  logic [119:0] convert_gather;
  logic [159:0] convert_block;
  logic         convert_block_valid;
  logic         convert_block_final;
  logic         convert_block_first;
  logic [1:0]   convert_position;
  logic         convert_exhausted;
  logic [6:0]   convert_rows;
  logic [6:0]   convert_emitted;
  logic         convert_emit;
  logic         convert_arrive;
  logic         convert_out_valid;
  logic [39:0]  convert_out_row;
  logic         convert_out_last;
  logic [39:0]  convert_row_pick;

  assign convert_arrive = convert_tag_valid[1] && (convert_tag[1] == 2'd3);
  assign convert_emit   = convert_active && (convert_block_valid || convert_exhausted);

  always_comb begin
    convert_row_pick = 40'd0;
    for (int b = 0; b < 4; b++) begin
      convert_row_pick[10*b +: 10] = convert_block[40*b + 10*convert_position +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || convert_start) begin
      convert_active      <= convert_start;
      convert_reading     <= convert_start;
      convert_group       <= top_degree[7:2];
      convert_component   <= 2'd0;
      convert_tag_valid   <= 2'b00;
      convert_block_valid <= 1'b0;
      convert_block_first <= 1'b1;
      convert_exhausted   <= 1'b0;
      convert_emitted     <= 7'd0;
      convert_rows        <= 7'd1 + 7'd30 * 7'(zero_multiplicity);
    end else begin
      if (convert_reading) begin
        convert_component <= convert_component + 2'd1;
        if (convert_component == 2'd3) begin
          convert_group <= convert_group - 6'd1;
          if (convert_group == 6'd0) begin
            convert_reading <= 1'b0;
          end
        end
      end
      convert_tag_valid <= {convert_tag_valid[0], convert_reading};

      if (convert_arrive) begin
        convert_block_valid <= 1'b1;
      end else if (convert_emit && convert_position == 2'd0) begin
        convert_block_valid <= 1'b0;
      end

      if (convert_arrive) begin
        convert_block_first <= 1'b0;
      end

      if (convert_emit) begin
        convert_emitted <= convert_emitted + 7'd1;
        if (convert_position == 2'd0 && convert_block_final) begin
          convert_exhausted <= 1'b1;
        end
        if (convert_emitted + 7'd1 == convert_rows) begin
          convert_active  <= 1'b0;
          convert_reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    convert_tag[0]       <= convert_component;
    convert_tag[1]       <= convert_tag[0];
    convert_tag_final[0] <= (convert_group == 6'd0);
    convert_tag_final[1] <= convert_tag_final[0];
    if (convert_tag_valid[1]) begin
      case (convert_tag[1])
        2'd0:    convert_gather[39:0]   <= stack_read_data[39:0];
        2'd1:    convert_gather[79:40]  <= stack_read_data[39:0];
        2'd2:    convert_gather[119:80] <= stack_read_data[39:0];
        default: convert_gather         <= convert_gather;
      endcase
    end
    if (convert_arrive) begin
      convert_block       <= {stack_read_data[39:0], convert_gather};
      convert_block_final <= convert_tag_final[1];
    end
    if (convert_arrive) begin
      convert_position <= convert_block_first ? top_degree[1:0] : 2'd3;
    end else if (convert_emit) begin
      convert_position <= convert_position - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_out_valid <= 1'b0;
    end else begin
      convert_out_valid <= convert_emit;
    end
    convert_out_row  <= convert_block_valid ? convert_row_pick : 40'd0;
    convert_out_last <= (convert_emitted + 7'd1 == convert_rows);
  end

  // ==========================================================================
  // Coefficient shift pass
  // ==========================================================================

  logic [9:0]  gamma1;
  logic [9:0]  gamma2;
  logic [9:0]  gamma3;
  logic [29:0] issue_gamma;
  logic [29:0] gamma_delay [2];
  logic [1:0]  issue_multiplicity;
  logic [1:0]  multiplicity_delay [3];
  logic        shifted_target;
  logic        root_captured;
  logic [1:0]  in_flight;
  logic        pass_start;
  logic        read_launch;
  logic        ahead_launch;
  logic        pass_from_store;
  logic        read_active;
  logic [6:0]  read_row;
  logic [6:0]  pass_rows;
  logic        source;
  logic [1:0]  read_valid_delay;
  logic [1:0]  read_last_delay;
  logic [1:0]  read_source_delay;
  logic        source_valid;
  logic [39:0] source_row;
  logic        source_last;
  logic [39:0] taylor_row;
  logic        shifted_valid;
  logic        shifted_last;
  logic [39:0] shifted_row;
  logic [39:10] history1;
  logic [39:20] history2;
  logic [39:30] history3;
  logic [39:0] out_row;
  logic        out_nonzero;
  logic        found;
  logic [6:0]  out_index;
  logic [6:0]  write_row;
  logic [1:0]  valuation;
  logic        write_valid;
  logic [6:0]  write_address;
  logic [39:0] write_data;
  logic        write_target;
  logic        pass_end;
  logic [39:0] root_poly;
  logic [6:0]  available;

  // source rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active      <= 1'b0;
      read_row         <= 7'd0;
      read_valid_delay <= 2'b00;
    end else begin
      if (read_launch) begin
        read_active <= 1'b1;
        read_row    <= 7'd0;
      end else if (read_active) begin
        read_row <= read_row + 7'd1;
        if (read_row + 7'd1 == pass_rows) begin
          read_active <= 1'b0;
        end
      end
      read_valid_delay <= {read_valid_delay[0], read_active};
    end
  end

  // Gamma and the multiplicity travel with the rows, so that the next pass
  // can follow the last read of the current one without a gap.
  always_ff @(posedge clk) begin
    read_last_delay   <= {read_last_delay[0], read_row + 7'd1 == pass_rows};
    read_source_delay <= {read_source_delay[0], source};
    if (state == S_PREPARE) begin
      issue_gamma        <= 30'd0;
      issue_multiplicity <= zero_multiplicity;
    end else if (state == S_POWERS) begin
      issue_gamma        <= {gamma_cube, square(gamma1), gamma1};
      issue_multiplicity <= chosen_multiplicity;
    end else if (ahead_launch) begin
      issue_gamma        <= {gamma3, gamma2, gamma1};
      issue_multiplicity <= chosen_multiplicity;
    end
    gamma_delay[0]        <= issue_gamma;
    gamma_delay[1]        <= gamma_delay[0];
    multiplicity_delay[0] <= issue_multiplicity;
    multiplicity_delay[1] <= multiplicity_delay[0];
    multiplicity_delay[2] <= multiplicity_delay[1];
  end

  assign source_valid = convert_out_valid || read_valid_delay[1];
  assign source_last  = convert_out_valid ? convert_out_last : read_last_delay[1];
  assign source_row   = convert_out_valid ? convert_out_row :
                        (read_source_delay[1] ? work1_read_data[39:0] : work0_read_data[39:0]);

  // Taylor stage
  asd_factor_taylor u_taylor (
    .row     (source_row),
    .gamma1  (gamma_delay[1][9:0]),
    .gamma2  (gamma_delay[1][19:10]),
    .gamma3  (gamma_delay[1][29:20]),
    .shifted (taylor_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_last  <= 1'b0;
    end else begin
      shifted_valid <= source_valid;
      shifted_last  <= source_valid && source_last;
    end
    shifted_row    <= taylor_row;
    shifted_target <= !convert_out_valid && !read_source_delay[1];
  end

  // multiply by t^c and divide by the lowest power of t
  assign out_row     = {history3[39:30], history2[29:20], history1[19:10], shifted_row[9:0]};
  assign out_nonzero = (out_row != 40'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || (shifted_valid && shifted_last)) begin
      history1  <= '0;
      history2  <= '0;
      history3  <= '0;
      found     <= 1'b0;
      out_index <= 7'd0;
      write_row <= 7'd0;
      valuation <= 2'd0;
    end else if (shifted_valid) begin
      history1  <= shifted_row[39:10];
      history2  <= history1[39:20];
      history3  <= history2[39:30];
      out_index <= out_index + 7'd1;
      if (found || out_nonzero) begin
        write_row <= write_row + 7'd1;
      end
      if (!found && out_nonzero) begin
        found     <= 1'b1;
        valuation <= out_index[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shifted_valid && !found && out_nonzero) begin
      root_poly <= out_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      root_captured <= 1'b0;
    end else if (shifted_valid && !found && out_nonzero) begin
      root_captured <= 1'b1;
    end else if (state == S_PASS && root_captured && ahead_ok && !pass_start) begin
      root_captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + (pass_start ? 2'd1 : 2'd0) - (pass_end ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      pass_end    <= 1'b0;
    end else begin
      write_valid <= shifted_valid && (found || out_nonzero);
      pass_end    <= shifted_valid && shifted_last;
    end
    write_address <= write_row;
    write_data    <= out_row;
    write_target  <= shifted_target;
  end

  // ==========================================================================
  // Root polynomial
  // ==========================================================================

  logic [9:0] root_c0;
  logic [9:0] root_c1;
  logic [9:0] root_c2;
  logic [9:0] root_c3;
  logic [1:0] root_degree;
  logic [9:0] inverse_key;
  logic       inverse_key_valid;
  logic [9:0] inverse_cached;
  logic [3:0] inverse_step;
  logic [9:0] inverse_power;
  logic [9:0] inverse_next;
  logic [9:0] linear_root;
  logic [9:0] root_divisor;
  logic [9:0] root_numerator;
  logic [9:0] root_quotient;
  logic       root_direct;
  logic       root_square;
  logic       root_cube;
  logic [9:0] c1_c3;
  logic [9:0] c0_c3;
  logic [9:0] c1_c2;
  logic [1:0] root_multiplicity;

  assign root_c0 = root_poly[9:0];
  assign root_c1 = root_poly[19:10];
  assign root_c2 = root_poly[29:20];
  assign root_c3 = root_poly[39:30];

  always_comb begin
    if (root_c3 != 10'd0) begin
      root_degree = 2'd3;
    end else if (root_c2 != 10'd0) begin
      root_degree = 2'd2;
    end else if (root_c1 != 10'd0) begin
      root_degree = 2'd1;
    end else begin
      root_degree = 2'd0;
    end
  end

  // Solved without a search: c1 z + c0 (linear); c2 z^2 + c0, the square of
  // a double root, whose only root is sqrt(c0 / c2); and c3 (z + g)^3, a triple
  // root, where c1 c3 = c2^2 and c0 c3 = c1 c2 and g = c2 / c3.
  asd_gf_mul u_c1_c3 (.a(root_c1), .b(root_c3), .product(c1_c3));
  asd_gf_mul u_c0_c3 (.a(root_c0), .b(root_c3), .product(c0_c3));
  asd_gf_mul u_c1_c2 (.a(root_c1), .b(root_c2), .product(c1_c2));

  assign root_square       = (root_degree == 2'd2) && (root_c1 == 10'd0);
  assign root_cube         = (root_degree == 2'd3) && (c1_c3 == square(root_c2)) && (c0_c3 == c1_c2);
  assign root_direct       = (root_degree == 2'd1) || root_square || root_cube;
  assign root_divisor      = root_cube ? root_c3 : (root_square ? root_c2 : root_c1);
  assign root_numerator    = root_cube ? root_c2 : root_c0;
  assign root_multiplicity = root_cube ? 2'd3 : (root_square ? 2'd2 : 2'd1);

  asd_gf_mul u_root_quotient (.a(root_numerator), .b(inverse_cached), .product(root_quotient));

  assign linear_root = root_square ? square_root(root_quotient) : root_quotient;

  // d^-1 = d^1022 for the divisor d: eight steps of x -> x^2 * d reach d^511,
  // then one square
  asd_gf_mul u_inverse_step (.a(square(inverse_power)), .b(root_divisor), .product(inverse_next));

  // search results, kept in ascending order
  logic [9:0] found_root [3];
  logic [1:0] found_count;
  logic       search_started;

  function automatic logic [1:0] rank_of(logic [9:0] value, logic [9:0] roots [3], logic [1:0] count);
    logic [1:0] rank;
    rank = 2'd0;
    for (int r = 0; r < 3; r++) begin
      if (2'(r) < count && roots[r] < value) begin
        rank = rank + 2'd1;
      end
    end
    return rank;
  endfunction

  assign scan_coefficients = root_poly;

  // ==========================================================================
  // Series, frames and control
  // ==========================================================================



  // next level solved during the current pass: a direct root with the cached
  // inverse, and a level that still needs a pass
  assign ahead_ok = (level < 5'd29) && root_direct && inverse_key_valid &&
                    (inverse_key == root_divisor);

  // The next pass reads right behind the last read of the current one. Its
  // rows are already written, because the root takes longer than the write
  // pipeline (read at s + m + 8 or later, written by the end of s + r + m + 4).
  assign ahead_launch = (state == S_AHEAD_START) &&
                        (!read_active || (read_row + 7'd1 == pass_rows));
  assign read_launch  = (state == S_POWERS) || ahead_launch;

  asd_gf_mul u_gamma_cube (.a(square(gamma1)), .b(gamma1), .product(gamma_cube));


  logic [4:0] frame_level [FRAMES];
  logic [9:0] frame_next [FRAMES];
  logic [9:0] frame_after [FRAMES];
  logic [1:0] frame_remaining [FRAMES];
  logic [1:0] frame_multiplicity [FRAMES];
  logic [7:0] frame_base [FRAMES];
  logic [6:0] frame_rows [FRAMES];
  logic [1:0] frame_count;
  logic       frame_top;
  logic       frame_push;
  logic [7:0] frame_free;

  logic [6:0] copy_rows;
  logic [6:0] copy_issue;
  logic       copy_issuing;
  logic [1:0] copy_valid_delay;
  logic [6:0] copy_index_delay [2];
  logic [7:0] copy_base;
  logic       copy_busy;
  logic       save_write;
  logic       restore_write;

  logic [1:0] push_multiplicity;
  logic [6:0] next_rows;
  logic [6:0] save_rows;

  assign frame_top         = (frame_count == 2'd2);
  assign frame_push        = frame_count[0];
  assign frame_free        = (frame_count == 2'd0) ? 8'd0 :
                             frame_base[frame_top] + 8'(frame_rows[frame_top]);
  assign push_multiplicity = root_degree - found_count + 2'd1;
  assign next_rows         = 7'd1 + 7'(chosen_multiplicity) * (7'd30 - 7'(level));
  assign save_rows         = (level == 5'd30) ? 7'd0 :
                             7'd1 + 7'(push_multiplicity) * (7'd30 - 7'(level));
  assign copy_busy         = copy_issuing || (copy_valid_delay != 2'b00);

  assign series_valid = (state == S_EMIT);
  assign finished     = (state == S_FINISHED);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state             <= S_LOAD;
      level             <= 5'd0;
      frame_count       <= 2'd0;
      inverse_key_valid <= 1'b0;
      pass_start        <= 1'b0;
      pass_from_store   <= 1'b0;
      convert_start     <= 1'b0;
      scan_start        <= 1'b0;
      search_started    <= 1'b0;
      source            <= 1'b0;
      copy_issuing      <= 1'b0;
    end else begin
      pass_start    <= 1'b0;
      convert_start <= 1'b0;
      scan_start    <= 1'b0;

      case (state)
        S_LOAD: begin
          if (load_last_seen && pack_count == 5'd0 && !top_valid) begin
            state <= S_PREPARE;
          end
        end

        S_PREPARE: begin
          if (zero_is_root) begin
            gamma1            <= 10'd0;
            gamma2            <= 10'd0;
            gamma3            <= 10'd0;
            pass_rows         <= 7'd1 + 7'd30 * 7'(zero_multiplicity);
            pass_from_store   <= 1'b1;
            pass_start        <= 1'b1;
            convert_start     <= 1'b1;
            source            <= 1'b1;
            level             <= 5'd0;
            state             <= S_PASS;
          end else begin
            state <= S_FINISHED;
          end
        end

        S_PASS: begin
          if (root_captured && ahead_ok && !pass_start) begin
            chosen_root         <= linear_root;
            chosen_multiplicity <= root_multiplicity;
            state               <= S_AHEAD;
          end else if (pass_end && in_flight == 2'd1 && !pass_start) begin
            level     <= level + 5'd1;
            source    <= !source;
            available <= pass_rows - 7'(valuation);
            state     <= S_ROOT;
          end
        end

        S_ROOT: begin
          if (root_degree == 2'd0) begin
            state <= S_BACKTRACK;
          end else if (root_direct) begin
            if (inverse_key_valid && inverse_key == root_divisor) begin
              chosen_root         <= linear_root;
              chosen_multiplicity <= root_multiplicity;
              state               <= S_CHOSEN;
            end else begin
              inverse_power <= root_divisor;
              inverse_step  <= 4'd0;
              state         <= S_INVERT;
            end
          end else begin
            found_count    <= (root_c0 == 10'd0) ? 2'd1 : 2'd0;
            found_root[0]  <= 10'd0;
            search_started <= 1'b0;
            state          <= S_SEARCH;
          end
        end

        S_INVERT: begin
          inverse_step  <= inverse_step + 4'd1;
          inverse_power <= inverse_next;
          if (inverse_step == 4'd7) begin
            inverse_cached    <= square(inverse_next);
            inverse_key       <= root_divisor;
            inverse_key_valid <= 1'b1;
            state             <= S_ROOT;
          end
        end

        S_SEARCH: begin
          if (!search_started) begin
            if (shared_free) begin
              scan_start     <= 1'b1;
              search_started <= 1'b1;
            end
          end else begin
            if (scan_hit_valid) begin
              logic [1:0] rank;
              rank = rank_of(scan_hit_point, found_root, found_count);
              for (int r = 0; r < 3; r++) begin
                if (2'(r) == rank) begin
                  found_root[r] <= scan_hit_point;
                end else if (2'(r) > rank) begin
                  found_root[r] <= found_root[r-1];
                end
              end
              found_count <= found_count + 2'd1;
            end
            if (scan_done) begin
              state <= S_PUSH;
            end
          end
        end

        S_PUSH: begin
          if (found_count == 2'd0) begin
            state <= S_BACKTRACK;
          end else begin
            chosen_root         <= found_root[0];
            chosen_multiplicity <= push_multiplicity;
            if (found_count == 2'd1) begin
              state <= S_CHOSEN;
            end else begin
              frame_level[frame_push]        <= level;
              frame_next[frame_push]         <= found_root[1];
              frame_after[frame_push]        <= found_root[2];
              frame_remaining[frame_push]    <= found_count - 2'd1;
              frame_multiplicity[frame_push] <= push_multiplicity;
              frame_base[frame_push]         <= frame_free;
              frame_rows[frame_push]         <= save_rows;
              frame_count                    <= frame_count + 2'd1;
              copy_rows                      <= save_rows;
              copy_base                      <= frame_free;
              copy_issue                     <= 7'd0;
              copy_issuing                   <= (save_rows != 7'd0);
              state                          <= S_SAVE;
            end
          end
        end

        S_SAVE: begin
          if (copy_issuing) begin
            copy_issue <= copy_issue + 7'd1;
            if (copy_issue + 7'd1 == copy_rows) begin
              copy_issuing <= 1'b0;
            end
          end else if (!copy_busy) begin
            state <= S_CHOSEN;
          end
        end

        S_CHOSEN: begin
          if (level == 5'd30) begin
            state <= S_EMIT;
          end else begin
            gamma1 <= chosen_root;
            state  <= S_POWERS;
          end
        end

        S_POWERS: begin
          pass_rows         <= next_rows;
          pass_from_store   <= 1'b0;
          pass_start        <= 1'b1;
          state             <= S_PASS;
        end

        S_AHEAD: begin
          gamma1                      <= chosen_root;
          state                       <= S_AHEAD_POWERS;
        end

        S_AHEAD_POWERS: begin
          gamma2 <= square(gamma1);
          gamma3 <= gamma_cube;
          state  <= S_AHEAD_START;
        end

        S_AHEAD_START: begin
          if (ahead_launch) begin
            available  <= pass_rows - 7'(valuation);
            pass_rows  <= 7'd1 + 7'(chosen_multiplicity) * (7'd29 - 7'(level));
            level      <= level + 5'd1;
            source     <= !source;
            pass_start <= 1'b1;
            state      <= S_PASS;
          end
        end

        S_EMIT: begin
          if (series_ready) begin
            state <= S_BACKTRACK;
          end
        end

        S_BACKTRACK: begin
          if (frame_count == 2'd0) begin
            state <= S_FINISHED;
          end else begin
            chosen_root         <= frame_next[frame_top];
            chosen_multiplicity <= frame_multiplicity[frame_top];
            level               <= frame_level[frame_top];
            copy_rows           <= frame_rows[frame_top];
            copy_base           <= frame_base[frame_top];
            copy_issue          <= 7'd0;
            copy_issuing        <= (frame_rows[frame_top] != 7'd0);
            available           <= frame_rows[frame_top];
            source              <= 1'b0;
            if (frame_remaining[frame_top] == 2'd1) begin
              frame_count <= frame_count - 2'd1;
            end else begin
              frame_remaining[frame_top] <= 2'd1;
              frame_next[frame_top]      <= frame_after[frame_top];
            end
            state <= S_RESTORE;
          end
        end

        S_RESTORE: begin
          if (copy_issuing) begin
            copy_issue <= copy_issue + 7'd1;
            if (copy_issue + 7'd1 == copy_rows) begin
              copy_issuing <= 1'b0;
            end
          end else if (!copy_busy) begin
            state <= S_CHOSEN;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Series bank
  // ==========================================================================

  logic       series_write;
  logic [4:0] series_slot;
  logic       series_clk;

  assign series_write = (state == S_CHOSEN) || (state == S_AHEAD);
  assign series_slot  = (state == S_AHEAD) ? level : level - 5'd1;

  asd_clock_gate u_series_gate (
    .clk       (clk),
    .enable    (series_write),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (series_clk)
  );

  // One enable per slot. A variable part-select write comes back from
  // synthesis as a shifted mask that simulators resolve differently.
  always_ff @(posedge series_clk) begin
    for (int s = 0; s < 30; s++) begin
      if (series_write && series_slot == 5'(s)) begin
        series[10*s +: 10] <= chosen_root;
      end
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  logic [7:0] convert_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_delay <= 2'b00;
    end else begin
      copy_valid_delay <= {copy_valid_delay[0], copy_issuing};
    end
    copy_index_delay[0] <= copy_issue;
    copy_index_delay[1] <= copy_index_delay[0];
  end

  assign save_write      = (state == S_SAVE) && copy_valid_delay[1];
  assign restore_write   = (state == S_RESTORE) && copy_valid_delay[1];
  assign convert_address = 8'(convert_component) * 8'(GROUPS) + 8'(convert_group);

  always_comb begin
    stack_enable     = pack_write || convert_reading || save_write ||
                       ((state == S_RESTORE) && copy_issuing);
    stack_write      = pack_write || save_write;
    stack_write_data = '0;
    if (pack_write) begin
      stack_address    = pack_group;
      stack_write_data = {24'd0, pack_buffer[3], pack_buffer[2], pack_buffer[1], pack_buffer[0]};
    end else if (convert_reading) begin
      stack_address = convert_address;
    end else if (save_write) begin
      stack_address    = copy_base + 8'(copy_index_delay[1]);
      stack_write_data = {24'd0, source ? work1_read_data[39:0] : work0_read_data[39:0]};
    end else begin
      stack_address = copy_base + 8'(copy_issue);
    end
  end

  always_comb begin
    work0_read_enable   = (read_active || (state == S_SAVE && copy_issuing)) && !source;
    work1_read_enable   = (read_active || (state == S_SAVE && copy_issuing)) && source;
    work0_read_address  = read_active ? read_row : copy_issue;
    work1_read_address  = read_active ? read_row : copy_issue;

    work0_write_enable  = (write_valid && !write_target) || restore_write;
    work0_write_address = restore_write ? copy_index_delay[1] : write_address;
    work0_write_data    = {24'd0, restore_write ? stack_read_data[39:0] : write_data};
    work1_write_enable  = write_valid && write_target;
    work1_write_address = write_address;
    work1_write_data    = {24'd0, write_data};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are armed by a reset held for twelve cycles. The reset pipeline
  // can hold a short random pulse at power-up, and a 16-bit pattern is set
  // rather than all ones, so that neither a random nor an all-ones start
  // arms them before the logic driving this unit has been reset.
  logic [11:0] reset_history;
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[10:0], rst_n};
    if (reset_history == 12'd0) begin
      checks_armed <= 16'hA55A;
    end
  end

  // Truncation bound: a pass reads 1 + mu * (30 - k) rows of P_k, where mu is
  // the multiplicity of the chosen root, and never more rows than were written.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A) begin
      if (pass_start && !pass_from_store) begin
        assert (pass_rows <= available && pass_rows != 7'd0)
          else $error("expand: pass of %0d rows exceeds the %0d rows held", pass_rows, available);
      end
      if (shifted_valid && out_index == 7'd0) begin
        assert (shifted_row[9:0] == 10'd0)
          else $error("expand: shifted polynomial does not vanish at the root");
      end
      if (shifted_valid && shifted_last) begin
        assert (found || out_nonzero)
          else $error("expand: shifted polynomial is zero");
      end
      if (shifted_valid && !found && out_nonzero) begin
        assert (out_index != 7'd0 && out_index <= 7'(multiplicity_delay[2]))
          else $error("expand: valuation %0d above multiplicity %0d", out_index, multiplicity_delay[2]);
      end
      if (state == S_PUSH && found_count >= 2'd2) begin
        assert (frame_count < 2'(FRAMES))
          else $error("expand: backtrack frames exhausted");
      end
      if (work0_read_enable && work0_write_enable) begin
        assert (work0_read_address != work0_write_address)
          else $error("expand: same-row read and write on work0");
      end
      if (work1_read_enable && work1_write_enable) begin
        assert (work1_read_address != work1_write_address)
          else $error("expand: same-row read and write on work1");
      end
    end
  end

endmodule
