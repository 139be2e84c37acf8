// ----------------------------------------------------------------------------
// asd_factor_candidate.sv -- series to candidate: BM, Chien, Forney, LRP values
// ----------------------------------------------------------------------------

module asd_factor_candidate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // series from the expansion
  input  logic         series_valid,
  output logic         series_ready,
  input  logic [299:0] series,
  input  logic         expand_finished,
  input  logic [299:0] locators,
  output logic         busy,
  output logic         list_done,

  // shared zero scan and inverse
  output logic         scan_start,
  output logic [159:0] scan_coefficients,
  input  logic         scan_hit_valid,
  input  logic [9:0]   scan_hit_position,
  input  logic [9:0]   scan_hit_point,
  input  logic [9:0]   scan_hit_odd,
  input  logic         scan_done,
  output logic [9:0]   inverse_value,
  input  logic [9:0]   inverse_result,

  // candidate beats
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [4:0]   out_index,
  output logic [9:0]   out_position,
  output logic [9:0]   out_value
);

  localparam int VECTOR   = 16;
  localparam int TERMS    = 30;
  localparam int LRPS     = 30;
  localparam int MAX_ERRS = 15;
  localparam int INV_WAIT = 6;

  typedef enum logic [4:0] {
    C_IDLE,
    C_BM,
    C_EVALUATOR,
    C_SCAN_START,
    C_SCAN,
    C_LRP_LOCATOR,
    C_LRP_EVALUATOR,
    C_LRP_DIVIDE,
    C_FORNEY_INVERT,
    C_FORNEY_EVALUATOR,
    C_FORNEY_PRODUCT,
    C_FORNEY_DENOMINATOR,
    C_FORNEY_DIVIDE,
    C_SEND_CORRECTIONS,
    C_SEND_VALUES,
    C_SEND_END,
    C_SEND_LIST,
    C_RELEASE
  } state_t;

  state_t state;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [9:0] sequence_term [TERMS];
  logic [9:0] lambda [VECTOR];
  logic [9:0] previous [VECTOR];
  logic [9:0] window [VECTOR];
  logic [9:0] product [VECTOR];
  logic [9:0] second [VECTOR];
  logic [9:0] root_odd [VECTOR];
  logic [9:0] root_position [MAX_ERRS];
  logic [9:0] evaluator [MAX_ERRS];
  logic [9:0] lrp_value [LRPS];

  logic [9:0] lane_a [VECTOR];
  logic [9:0] lane_b [VECTOR];
  logic [9:0] lane_product [VECTOR];

  logic [4:0] step;
  logic [1:0] phase;
  logic [4:0] length;
  logic [9:0] scale;
  logic [9:0] discrepancy;
  logic [9:0] discrepancy_sum;
  logic [4:0] roots;
  logic       reject;
  logic       batch;
  logic [1:0] candidates;
  logic [5:0] send_index;
  logic       pending;

  // lanes hold the points once the scan has started: window = X^-1 of a
  // root, previous = X of a root
  logic [9:0] lane_locator [VECTOR];

  for (genvar l = 0; l < VECTOR; l++) begin : g_locator
    if (l + VECTOR < LRPS) begin : g_two
      assign lane_locator[l] = batch ? locators[10*(l + VECTOR) +: 10] : locators[10*l +: 10];
    end else begin : g_one
      assign lane_locator[l] = batch ? 10'd0 : locators[10*l +: 10];
    end
  end

  // broadcast coefficients
  logic [9:0] lambda_pick;
  logic [9:0] evaluator_pick;
  logic [9:0] evaluator_down_pick;
  logic [9:0] locator_pick;

  assign lambda_pick         = lambda[step[3:0]];
  assign evaluator_pick      = (step < 5'(MAX_ERRS)) ? evaluator[step[3:0]] : 10'd0;
  assign evaluator_down_pick = (length - 5'd1 - step < 5'(MAX_ERRS)) ? evaluator[4'(length - 5'd1 - step)] : 10'd0;

  // locator of the next product step, fetched a cycle ahead
  always_ff @(posedge clk) begin
    if (state == C_FORNEY_PRODUCT && step < 5'(LRPS - 1)) begin
      locator_pick <= locators[10*(step + 5'd1) +: 10];
    end else begin
      locator_pick <= locators[9:0];
    end
  end

  always_comb begin
    discrepancy_sum = 10'd0;
    for (int l = 0; l < VECTOR; l++) begin
      discrepancy_sum = discrepancy_sum ^ product[l];
    end
  end

  // ==========================================================================
  // Lane multipliers
  // ==========================================================================

  for (genvar l = 0; l < VECTOR; l++) begin : g_lane
    always_comb begin
      lane_a[l] = lambda[l];
      lane_b[l] = window[l];
      case (state)
        C_BM: begin
          if (phase == 2'd1) begin
            lane_b[l] = scale;
          end else if (phase == 2'd2) begin
            lane_a[l] = (l == 0) ? 10'd0 : previous[l-1];
            lane_b[l] = discrepancy;
          end
        end
        C_LRP_LOCATOR: begin
          lane_a[l] = product[l];
          lane_b[l] = lane_locator[l];
        end
        C_LRP_EVALUATOR: begin
          lane_a[l] = second[l];
          lane_b[l] = lane_locator[l];
        end
        C_FORNEY_EVALUATOR: begin
          lane_a[l] = product[l];
          lane_b[l] = window[l];
        end
        C_FORNEY_PRODUCT: begin
          lane_a[l] = second[l];
          lane_b[l] = previous[l] ^ locator_pick;
        end
        C_FORNEY_DENOMINATOR: begin
          lane_a[l] = root_odd[l];
          lane_b[l] = second[l];
        end
        default: begin
        end
      endcase
    end

    asd_gf_mul u_lane (.a(lane_a[l]), .b(lane_b[l]), .product(lane_product[l]));
  end

  // ==========================================================================
  // Divider: shared inverse, then one multiply
  // ==========================================================================

  logic [4:0] divide_issue;
  logic       divide_issuing;
  logic [INV_WAIT-1:0] divide_valid_delay;
  logic [4:0] divide_index_delay [INV_WAIT];
  logic [9:0] divide_numerator;
  logic [9:0] divide_quotient;
  logic [9:0] quotient;
  logic [4:0] quotient_rank;
  logic       quotient_valid;
  logic [4:0] divide_return;
  logic       divide_return_valid;

  assign divide_return       = divide_index_delay[INV_WAIT-1];
  assign divide_return_valid = divide_valid_delay[INV_WAIT-1];

  always_comb begin
    case (state)
      C_LRP_DIVIDE:    inverse_value = product[divide_issue[3:0]];
      C_FORNEY_INVERT: inverse_value = window[divide_issue[3:0]];
      default:         inverse_value = second[divide_issue[3:0]];
    endcase
    case (state)
      C_LRP_DIVIDE:    divide_numerator = second[divide_return[3:0]];
      C_FORNEY_INVERT: divide_numerator = 10'h001;
      default:         divide_numerator = product[divide_return[3:0]];
    endcase
  end

  asd_gf_mul u_divide (.a(inverse_result), .b(divide_numerator), .product(divide_quotient));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid_delay <= '0;
    end else begin
      divide_valid_delay <= {divide_valid_delay[INV_WAIT-2:0], divide_issuing};
    end
    divide_index_delay[0] <= divide_issue;
    for (int d = 1; d < INV_WAIT; d++) begin
      divide_index_delay[d] <= divide_index_delay[d-1];
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic length_grows;
  logic [4:0] length_next;

  assign length_grows = (discrepancy != 10'd0) && ({length, 1'b0} <= {1'b0, step});
  assign length_next  = step + 5'd1 - length;

  // The series copy is free once the evaluator is done, so the next series
  // is taken early and held as pending; the expansion then goes on.
  assign series_ready      = !expand_finished && !pending &&
                             (state != C_BM) && (state != C_EVALUATOR) && (state != C_RELEASE) &&
                             (state != C_SEND_LIST);
  assign busy              = (state != C_IDLE) || pending;
  assign list_done         = (state == C_RELEASE);
  assign scan_coefficients = {lambda[15], lambda[14], lambda[13], lambda[12], lambda[11], lambda[10],
                              lambda[9], lambda[8], lambda[7], lambda[6], lambda[5], lambda[4],
                              lambda[3], lambda[2], lambda[1], lambda[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= C_IDLE;
      candidates     <= 2'd0;
      scan_start     <= 1'b0;
      divide_issuing <= 1'b0;
    end else begin
      scan_start <= 1'b0;

      case (state)
        C_IDLE: begin
          if (pending || series_valid) begin
            for (int l = 0; l < VECTOR; l++) begin
              lambda[l]   <= (l == 0) ? 10'h001 : 10'd0;
              previous[l] <= (l == 0) ? 10'h001 : 10'd0;
              window[l]   <= (l == 0) ? (pending ? sequence_term[0] : series[9:0]) : 10'd0;
            end
            scale  <= 10'h001;
            length <= 5'd0;
            step   <= 5'd0;
            phase  <= 2'd0;
            reject <= 1'b0;
            state  <= C_BM;
          end else if (expand_finished) begin
            state <= C_SEND_LIST;
          end
        end

        // Inversionless Berlekamp-Massey, three cycles a term. Lambda comes out
        // scaled by a nonzero constant, which cancels in every quotient below.
        C_BM: begin
          phase <= phase + 2'd1;
          if (phase == 2'd0) begin
            product <= lane_product;
          end else if (phase == 2'd1) begin
            discrepancy <= discrepancy_sum;
            product     <= lane_product;
          end else begin
            phase <= 2'd0;
            for (int l = 0; l < VECTOR; l++) begin
              lambda[l] <= product[l] ^ lane_product[l];
              if (length_grows) begin
                previous[l] <= lambda[l];
              end else begin
                previous[l] <= (l == 0) ? 10'd0 : previous[l-1];
              end
              window[l] <= (l == 0) ? ((step + 5'd1 < 5'(TERMS)) ? sequence_term[step + 5'd1] : 10'd0) :
                                      window[l-1];
            end
            if (length_grows) begin
              length <= length_next;
              scale  <= discrepancy;
            end
            step <= step + 5'd1;
            if (length_grows && length_next > 5'(MAX_ERRS)) begin
              state <= C_IDLE;
            end else if (step == 5'(TERMS - 1)) begin
              step <= 5'd0;
              for (int l = 0; l < VECTOR; l++) begin
                window[l] <= (l == 0) ? sequence_term[0] : 10'd0;
              end
              state <= C_EVALUATOR;
            end
          end
        end

        // W_n = sum_j lambda_j s_(n-j), n = 0..e-1, one a cycle
        C_EVALUATOR: begin
          product <= lane_product;
          for (int l = 0; l < VECTOR; l++) begin
            window[l] <= (l == 0) ? ((step + 5'd1 < 5'(TERMS)) ? sequence_term[step + 5'd1] : 10'd0) :
                                    window[l-1];
          end
          step <= step + 5'd1;
          if (step >= 5'd1 && step - 5'd1 < 5'(MAX_ERRS)) begin
            evaluator[4'(step - 5'd1)] <= discrepancy_sum;
          end
          if (step >= length) begin
            roots <= 5'd0;
            state <= C_SCAN_START;
          end
        end

        C_SCAN_START: begin
          if (length == 5'd0) begin
            batch <= 1'b0;
            step  <= 5'd0;
            for (int l = 0; l < VECTOR; l++) begin
              product[l] <= 10'd0;
            end
            state <= C_LRP_LOCATOR;
          end else begin
            scan_start <= 1'b1;
            state      <= C_SCAN;
          end
        end

        // roots land in lanes 0..e-1
        C_SCAN: begin
          if (scan_hit_valid) begin
            roots <= roots + 5'd1;
            if (roots < 5'(MAX_ERRS)) begin
              window[roots[3:0]]        <= scan_hit_point;
              root_odd[roots[3:0]]      <= scan_hit_odd;
              root_position[roots[3:0]] <= scan_hit_position;
            end
          end
          if (scan_done) begin
            if ((roots + (scan_hit_valid ? 5'd1 : 5'd0)) != length) begin
              state <= C_IDLE;
            end else begin
              batch <= 1'b0;
              step  <= 5'd0;
              for (int l = 0; l < VECTOR; l++) begin
                product[l] <= 10'd0;
              end
              state <= C_LRP_LOCATOR;
            end
          end
        end

        // Horner of the reversed locator at X, lambda_0 first
        C_LRP_LOCATOR: begin
          for (int l = 0; l < VECTOR; l++) begin
            product[l] <= lane_product[l] ^ lambda_pick;
          end
          step <= step + 5'd1;
          if (step == length) begin
            step <= 5'd0;
            for (int l = 0; l < VECTOR; l++) begin
              second[l] <= 10'd0;
            end
            state <= C_LRP_EVALUATOR;
          end
        end

        // Horner of the reversed evaluator at X, W_0 first
        C_LRP_EVALUATOR: begin
          if (step < length) begin
            for (int l = 0; l < VECTOR; l++) begin
              second[l] <= lane_product[l] ^ evaluator_pick;
            end
          end
          step <= step + 5'd1;
          if (step + 5'd1 >= length) begin
            divide_issue   <= 5'd0;
            divide_issuing <= 1'b1;
            state          <= C_LRP_DIVIDE;
          end
        end

        C_LRP_DIVIDE: begin
          if (divide_issuing) begin
            divide_issue <= divide_issue + 5'd1;
            if (divide_issue == 5'(VECTOR - 1)) begin
              divide_issuing <= 1'b0;
            end
            if (product[divide_issue[3:0]] == 10'd0 && (!batch || divide_issue < 5'(LRPS - VECTOR))) begin
              reject <= 1'b1;
            end
          end
          if (divide_return_valid) begin
            if (divide_return == 5'(VECTOR - 1)) begin
              if (reject) begin
                state <= C_IDLE;
              end else if (!batch) begin
                batch <= 1'b1;
                step  <= 5'd0;
                for (int l = 0; l < VECTOR; l++) begin
                  product[l] <= 10'd0;
                end
                state <= C_LRP_LOCATOR;
              end else if (length == 5'd0) begin
                send_index <= 6'd0;
                state      <= C_SEND_VALUES;
              end else begin
                divide_issue   <= 5'd0;
                divide_issuing <= 1'b1;
                state          <= C_FORNEY_INVERT;
              end
            end
          end
        end

        // X = 1 / X^-1 for every root
        C_FORNEY_INVERT: begin
          if (divide_issuing) begin
            divide_issue <= divide_issue + 5'd1;
            if (divide_issue + 5'd1 == length) begin
              divide_issuing <= 1'b0;
            end
          end
          if (divide_return_valid) begin
            previous[divide_return[3:0]] <= divide_quotient;
            if (divide_return + 5'd1 == length) begin
              step <= 5'd0;
              for (int l = 0; l < VECTOR; l++) begin
                product[l] <= 10'd0;
              end
              state <= C_FORNEY_EVALUATOR;
            end
          end
        end

        // W(X^-1), highest coefficient first
        C_FORNEY_EVALUATOR: begin
          for (int l = 0; l < VECTOR; l++) begin
            product[l] <= lane_product[l] ^ evaluator_down_pick;
          end
          step <= step + 5'd1;
          if (step + 5'd1 == length) begin
            step <= 5'd0;
            for (int l = 0; l < VECTOR; l++) begin
              second[l] <= 10'h001;
            end
            state <= C_FORNEY_PRODUCT;
          end
        end

        // P(X) = product over the LRPs of (X + X_j)
        C_FORNEY_PRODUCT: begin
          for (int l = 0; l < VECTOR; l++) begin
            second[l] <= lane_product[l];
          end
          step <= step + 5'd1;
          if (step == 5'(LRPS - 1)) begin
            state <= C_FORNEY_DENOMINATOR;
          end
        end

        // L'(X^-1) = X * (odd part of lambda at X^-1), so the factor X of the
        // numerator cancels: v = W(X^-1) / (odd part * P(X))
        C_FORNEY_DENOMINATOR: begin
          for (int l = 0; l < VECTOR; l++) begin
            second[l] <= lane_product[l];
          end
          divide_issue   <= 5'd0;
          divide_issuing <= 1'b1;
          state          <= C_FORNEY_DIVIDE;
        end

        C_FORNEY_DIVIDE: begin
          if (divide_issuing) begin
            divide_issue <= divide_issue + 5'd1;
            if (divide_issue + 5'd1 == length) begin
              divide_issuing <= 1'b0;
            end
          end
          if (divide_return_valid) begin
            root_odd[divide_return[3:0]] <= divide_quotient;
            if (divide_return + 5'd1 == length) begin
              send_index <= 6'd0;
              state      <= C_SEND_CORRECTIONS;
            end
          end
        end

        C_SEND_CORRECTIONS: begin
          if (out_ready) begin
            send_index <= send_index + 6'd1;
            if (send_index + 6'd1 == 6'(length)) begin
              send_index <= 6'd0;
              state      <= C_SEND_VALUES;
            end
          end
        end

        C_SEND_VALUES: begin
          if (out_ready) begin
            send_index <= send_index + 6'd1;
            if (send_index == 6'(LRPS - 1)) begin
              state <= C_SEND_END;
            end
          end
        end

        C_SEND_END: begin
          if (out_ready) begin
            candidates <= candidates + 2'd1;
            state      <= C_IDLE;
          end
        end

        C_SEND_LIST: begin
          if (out_ready) begin
            candidates <= 2'd0;
            state      <= C_RELEASE;
          end
        end

        C_RELEASE: begin
          if (!expand_finished) begin
            state <= C_IDLE;
          end
        end

        default: begin
          state <= C_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Series and LRP value banks
  // ==========================================================================

  logic sequence_load;
  logic sequence_clk;
  logic value_clk;

  assign sequence_load = series_valid && series_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (state == C_IDLE) begin
      pending <= 1'b0;
    end else if (sequence_load) begin
      pending <= 1'b1;
    end
  end

  asd_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (sequence_load) begin
      for (int k = 0; k < TERMS; k++) begin
        sequence_term[k] <= series[10*k +: 10];
      end
    end
  end

  // quotients are registered once so that the gated bank sees stable data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= (state == C_LRP_DIVIDE) && divide_return_valid &&
                        (!batch || divide_return < 5'(LRPS - VECTOR));
    end
    quotient      <= divide_quotient;
    quotient_rank <= batch ? divide_return + 5'(VECTOR) : divide_return;
  end

  asd_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (quotient_valid),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (quotient_valid) begin
      lrp_value[quotient_rank] <= quotient;
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  always_comb begin
    out_valid    = 1'b0;
    out_kind     = 2'd0;
    out_index    = 5'd0;
    out_position = 10'd0;
    out_value    = 10'd0;
    case (state)
      C_SEND_CORRECTIONS: begin
        out_valid    = 1'b1;
        out_kind     = 2'd0;
        out_position = root_position[send_index[3:0]];
        out_value    = root_odd[send_index[3:0]];
      end
      C_SEND_VALUES: begin
        out_valid = 1'b1;
        out_kind  = 2'd1;
        out_index = send_index[4:0];
        out_value = lrp_value[send_index[4:0]];
      end
      C_SEND_END: begin
        out_valid = 1'b1;
        out_kind  = 2'd2;
        out_value = {6'd0, length[3:0]};
      end
      C_SEND_LIST: begin
        out_valid = 1'b1;
        out_kind  = 2'd3;
        out_value = {8'd0, candidates};
      end
      default: begin
      end
    endcase
  end

endmodule
