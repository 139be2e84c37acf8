// ----------------------------------------------------------------------------
// asd_factor.sv -- factorization partition top
// ----------------------------------------------------------------------------

module asd_factor #(
  parameter int LANES = 18
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic                 poly_valid,
  output logic                 poly_ready,
  input  logic                 poly_last,
  input  logic [1:0]           poly_kind,
  input  logic [1:0]           poly_zdeg,
  input  logic [2:0]           poly_row,
  input  logic [LANES*10-1:0]  poly_data,

  output logic                 cand_valid,
  input  logic                 cand_ready,
  output logic [1:0]           cand_kind,
  output logic [4:0]           cand_index,
  output logic [9:0]           cand_position,
  output logic [9:0]           cand_value
);

  localparam int LRPS          = 30;
  localparam int LOCATOR_BEATS = (LRPS + LANES - 1) / LANES;

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                in_full;
  logic                in_last;
  logic [1:0]          in_kind;
  logic [1:0]          in_zdeg;
  logic [2:0]          in_row;
  logic [LANES*10-1:0] in_data;
  logic                in_take;
  logic                in_consume;
  logic                list_busy;
  logic                list_done;
  logic                beat_ready;

  assign in_take    = poly_valid && poly_ready;
  assign in_consume = in_full && (in_kind != 2'd2 || beat_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_full    <= 1'b0;
      list_busy  <= 1'b0;
      poly_ready <= 1'b0;
    end else begin
      if (in_take) begin
        in_full <= 1'b1;
      end else if (in_consume) begin
        in_full <= 1'b0;
      end
      if (in_take && poly_last) begin
        list_busy <= 1'b1;
      end else if (list_done) begin
        list_busy <= 1'b0;
      end
      poly_ready <= !in_take && !(in_full && !in_consume) && !list_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      in_last <= poly_last;
      in_kind <= poly_kind;
      in_zdeg <= poly_zdeg;
      in_row  <= poly_row;
      in_data <= poly_data;
    end
  end

  // ==========================================================================
  // LRP locators
  // ==========================================================================

  logic [9:0]   locator [LRPS];
  logic [299:0] locators;
  logic [1:0]   locator_beat;
  logic         locator_write;
  logic         locator_clk;

  assign locator_write = in_full && (in_kind == 2'd1);

  asd_clock_gate u_locator_gate (
    .clk       (clk),
    .enable    (locator_write),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (locator_clk)
  );

  // counted on entry, so the index is stable while the gated bank writes
  always_ff @(posedge clk) begin
    if (!rst_n || list_done) begin
      locator_beat <= 2'd0;
    end else if (in_take && poly_kind == 2'd1) begin
      locator_beat <= locator_beat + 2'd1;
    end
  end

  always_ff @(posedge locator_clk) begin
    if (locator_write) begin
      for (int n = 0; n < LOCATOR_BEATS; n++) begin
        for (int l = 0; l < LANES; l++) begin
          if (n * LANES + l < LRPS && 2'(n + 1) == locator_beat) begin
            locator[n * LANES + l] <= in_data[10*l +: 10];
          end
        end
      end
    end
  end

  for (genvar r = 0; r < LRPS; r++) begin : g_locators
    assign locators[10*r +: 10] = locator[r];
  end

  // ==========================================================================
  // Expansion and candidate units
  // ==========================================================================

  logic         series_valid;
  logic         series_ready;
  logic [299:0] series;
  logic         expand_finished;
  logic         candidate_busy;

  logic         expand_scan_start;
  logic [39:0]  expand_scan_coefficients;
  logic         candidate_scan_start;
  logic [159:0] candidate_scan_coefficients;
  logic [9:0]   candidate_inverse_value;

  logic         scan_start;
  logic [9:0]   scan_limit;
  logic [159:0] scan_coefficients;
  logic         scan_hit_valid;
  logic [9:0]   scan_hit_position;
  logic [9:0]   scan_hit_point;
  logic [9:0]   scan_hit_odd;
  logic         scan_done;

  logic [9:0]   inverse_input;
  logic [9:0]   inverse_output;
  logic [9:0]   inverse_result;

  logic         out_valid;
  logic         out_ready;
  logic [1:0]   out_kind;
  logic [4:0]   out_index;
  logic [9:0]   out_position;
  logic [9:0]   out_value;

  logic         work0_read_enable;
  logic [6:0]   work0_read_address;
  logic [63:0]  work0_read_data;
  logic         work0_write_enable;
  logic [6:0]   work0_write_address;
  logic [63:0]  work0_write_data;
  logic         work1_read_enable;
  logic [6:0]   work1_read_address;
  logic [63:0]  work1_read_data;
  logic         work1_write_enable;
  logic [6:0]   work1_write_address;
  logic [63:0]  work1_write_data;
  logic         stack_enable;
  logic         stack_write;
  logic [7:0]   stack_address;
  logic [63:0]  stack_write_data;
  logic [63:0]  stack_read_data;

  asd_factor_expand #(
    .LANES (LANES)
  ) u_expand (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .restart             (list_done),
    .beat_valid          (in_full && in_kind == 2'd2),
    .beat_ready          (beat_ready),
    .beat_last           (in_last),
    .beat_zdeg           (in_zdeg),
    .beat_row            (in_row),
    .beat_data           (in_data),
    .series_valid        (series_valid),
    .series_ready        (series_ready),
    .series              (series),
    .finished            (expand_finished),
    .shared_free         (!candidate_busy),
    .scan_start          (expand_scan_start),
    .scan_coefficients   (expand_scan_coefficients),
    .scan_hit_valid      (scan_hit_valid),
    .scan_hit_point      (scan_hit_point),
    .scan_done           (scan_done),
    .work0_read_enable   (work0_read_enable),
    .work0_read_address  (work0_read_address),
    .work0_read_data     (work0_read_data),
    .work0_write_enable  (work0_write_enable),
    .work0_write_address (work0_write_address),
    .work0_write_data    (work0_write_data),
    .work1_read_enable   (work1_read_enable),
    .work1_read_address  (work1_read_address),
    .work1_read_data     (work1_read_data),
    .work1_write_enable  (work1_write_enable),
    .work1_write_address (work1_write_address),
    .work1_write_data    (work1_write_data),
    .stack_enable        (stack_enable),
    .stack_write         (stack_write),
    .stack_address       (stack_address),
    .stack_write_data    (stack_write_data),
    .stack_read_data     (stack_read_data)
  );

  asd_factor_candidate u_candidate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .series_valid      (series_valid),
    .series_ready      (series_ready),
    .series            (series),
    .expand_finished   (expand_finished),
    .locators          (locators),
    .busy              (candidate_busy),
    .list_done         (list_done),
    .scan_start        (candidate_scan_start),
    .scan_coefficients (candidate_scan_coefficients),
    .scan_hit_valid    (scan_hit_valid),
    .scan_hit_position (scan_hit_position),
    .scan_hit_point    (scan_hit_point),
    .scan_hit_odd      (scan_hit_odd),
    .scan_done         (scan_done),
    .inverse_value     (candidate_inverse_value),
    .inverse_result    (inverse_result),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_kind          (out_kind),
    .out_index         (out_index),
    .out_position      (out_position),
    .out_value         (out_value)
  );

  // ==========================================================================
  // Shared zero scan, inverse
  // ==========================================================================

  // The candidate unit owns the scan while busy; the expansion waits for it.
  assign scan_start        = candidate_busy ? candidate_scan_start : expand_scan_start;
  assign scan_limit        = candidate_busy ? 10'd543 : 10'd1022;
  assign scan_coefficients = candidate_busy ? candidate_scan_coefficients :
                                              {120'd0, expand_scan_coefficients};

  asd_factor_chien u_chien (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (scan_start),
    .limit        (scan_limit),
    .coefficients (scan_coefficients),
    .hit_valid    (scan_hit_valid),
    .hit_position (scan_hit_position),
    .hit_point    (scan_hit_point),
    .hit_odd      (scan_hit_odd),
    .done         (scan_done)
  );

  // registered on both sides of the inverse, six cycles in all
  always_ff @(posedge clk) begin
    inverse_input  <= candidate_inverse_value;
    inverse_result <= inverse_output;
  end

  asd_gf_inv u_inverse (
    .clk     (clk),
    .value   (inverse_input),
    .inverse (inverse_output)
  );

  // ==========================================================================
  // Output register with skid entry
  // ==========================================================================

  logic       skid_valid;
  logic [1:0] skid_kind;
  logic [4:0] skid_index;
  logic [9:0] skid_position;
  logic [9:0] skid_value;
  logic       out_push;
  logic       main_free;

  assign out_ready = !skid_valid;
  assign out_push  = out_valid && out_ready;
  assign main_free = !cand_valid || cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      cand_valid <= skid_valid || out_push;
      skid_valid <= 1'b0;
    end else if (out_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      cand_kind     <= skid_valid ? skid_kind : out_kind;
      cand_index    <= skid_valid ? skid_index : out_index;
      cand_position <= skid_valid ? skid_position : out_position;
      cand_value    <= skid_valid ? skid_value : out_value;
    end else if (out_push) begin
      skid_kind     <= out_kind;
      skid_index    <= out_index;
      skid_position <= out_position;
      skid_value    <= out_value;
    end
  end

  // ==========================================================================
  // Working polynomial and backtrack stack
  // ==========================================================================

  asd_sram_2p_128x64 u_work0 (
    .clk           (clk),
    .read_enable   (work0_read_enable),
    .read_address  (work0_read_address),
    .read_data     (work0_read_data),
    .write_enable  (work0_write_enable),
    .write_address (work0_write_address),
    .write_data    (work0_write_data)
  );

  asd_sram_2p_128x64 u_work1 (
    .clk           (clk),
    .read_enable   (work1_read_enable),
    .read_address  (work1_read_address),
    .read_data     (work1_read_data),
    .write_enable  (work1_write_enable),
    .write_address (work1_write_address),
    .write_data    (work1_write_data)
  );

  asd_sram_sp_256x64 u_stack (
    .clk        (clk),
    .enable     (stack_enable),
    .write      (stack_write),
    .address    (stack_address),
    .write_data (stack_write_data),
    .read_data  (stack_read_data)
  );

endmodule
