// ----------------------------------------------------------------------------
// asd_score_eval.sv -- candidate symbol and cost of one position
// ----------------------------------------------------------------------------

module asd_score_eval (
  input  logic         clk,
  input  logic         rst_n,

  // beat granted this cycle, its buffer word returns two cycles later
  input  logic         launch,
  input  logic         launch_lrp,
  input  logic [1:0]   launch_symbol,
  input  logic [7:0]   launch_word,
  input  logic [9:0]   launch_value,
  input  logic [1:0]   launch_lane,
  input  logic [127:0] read_data,

  // store entry, four cycles after the grant
  output logic         entry_valid,
  output logic [1:0]   entry_lane,
  output logic [20:0]  entry,

  // cost, five cycles after the grant
  output logic         cost_valid,
  output logic [6:0]   cost_increment,
  output logic         changed,

  output logic         busy
);

  localparam logic [9:0] LAST_POSITION = 10'd543;

  // request stages
  logic        r1_valid;
  logic        r1_lrp;
  logic [1:0]  r1_symbol;
  logic [7:0]  r1_word;
  logic [9:0]  r1_value;
  logic [1:0]  r1_lane;
  logic        r2_valid;
  logic        r2_lrp;
  logic [1:0]  r2_symbol;
  logic [7:0]  r2_word;
  logic [9:0]  r2_value;
  logic [1:0]  r2_lane;

  // field stage
  logic [25:0] received;
  logic [9:0]  stream_index;
  logic        e1_valid;
  logic        e1_lrp;
  logic [9:0]  e1_hard;
  logic [9:0]  e1_second;
  logic [5:0]  e1_reliability;
  logic [9:0]  e1_reliable_symbol;
  logic        e1_equal_hard;
  logic        e1_equal_second;
  logic [9:0]  e1_difference;
  logic [9:0]  e1_inverse;
  logic [7:0]  e1_word;
  logic [1:0]  e1_symbol;
  logic [1:0]  e1_lane;

  // symbol stage
  logic [9:0]  product;
  logic [9:0]  lrp_symbol;
  logic        e2_valid;
  logic [9:0]  e2_hard;
  logic [9:0]  e2_second;
  logic [5:0]  e2_reliability;
  logic [9:0]  e2_candidate;
  logic [7:0]  e2_word;
  logic [1:0]  e2_symbol;
  logic [1:0]  e2_lane;
  logic        e2_changed;

  // cost stage
  logic        e3_valid;
  logic [6:0]  e3_increment;
  logic        e3_changed;

  // ==========================================================================
  // Read latency
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= launch;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_lrp    <= launch_lrp;
    r1_symbol <= launch_symbol;
    r1_word   <= launch_word;
    r1_value  <= launch_value;
    r1_lane   <= launch_lane;
    r2_lrp    <= r1_lrp;
    r2_symbol <= r1_symbol;
    r2_word   <= r1_word;
    r2_value  <= r1_value;
    r2_lane   <= r1_lane;
  end

  // ==========================================================================
  // Fields of the received word or LRP record
  // ==========================================================================
  always_comb begin
    case (r2_symbol)
      2'd0:    received = read_data[25:0];
      2'd1:    received = read_data[51:26];
      2'd2:    received = read_data[77:52];
      default: received = read_data[103:78];
    endcase
  end

  assign stream_index = LAST_POSITION - read_data[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_lrp             <= r2_lrp;
    e1_lane            <= r2_lane;
    e1_reliable_symbol <= received[9:0] ^ r2_value;
    e1_equal_hard      <= r2_value == read_data[45:36];
    e1_equal_second    <= r2_value == read_data[55:46];
    e1_difference      <= r2_value ^ read_data[45:36];
    e1_inverse         <= read_data[65:56];
    if (r2_lrp) begin
      e1_hard        <= read_data[19:10];
      e1_second      <= read_data[29:20];
      e1_reliability <= read_data[35:30];
      e1_word        <= stream_index[9:2];
      e1_symbol      <= stream_index[1:0];
    end else begin
      e1_hard        <= received[9:0];
      e1_second      <= received[19:10];
      e1_reliability <= received[25:20];
      e1_word        <= r2_word;
      e1_symbol      <= r2_symbol;
    end
  end

  // ==========================================================================
  // Candidate symbol
  // ==========================================================================
  asd_gf_mul u_error_value (
    .a       (e1_difference),
    .b       (e1_inverse),
    .product (product)
  );

  always_comb begin
    if (e1_equal_hard) begin
      lrp_symbol = e1_hard;
    end else if (e1_equal_second) begin
      lrp_symbol = e1_second;
    end else begin
      lrp_symbol = e1_hard ^ product;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_hard        <= e1_hard;
    e2_second      <= e1_second;
    e2_reliability <= e1_reliability;
    e2_candidate   <= e1_lrp ? lrp_symbol : e1_reliable_symbol;
    e2_word        <= e1_word;
    e2_symbol      <= e1_symbol;
    e2_lane        <= e1_lane;
  end

  assign e2_changed = e2_candidate != e2_hard;

  assign entry_valid = e2_valid;
  assign entry_lane  = e2_lane;
  assign entry       = {e2_changed, e2_word, e2_symbol, e2_candidate};

  // ==========================================================================
  // Cost
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid     <= 1'b0;
      e3_increment <= '0;
      e3_changed   <= 1'b0;
    end else begin
      e3_valid   <= e2_valid;
      e3_changed <= e2_valid & e2_changed;
      if (!e2_valid | !e2_changed) begin
        e3_increment <= 7'd0;
      end else if (e2_candidate == e2_second) begin
        e3_increment <= {1'b0, e2_reliability};
      end else begin
        e3_increment <= 7'd64;
      end
    end
  end

  assign cost_valid     = e3_valid;
  assign cost_increment = e3_increment;
  assign changed        = e3_changed;

  assign busy = r1_valid | r2_valid | e1_valid | e2_valid | e3_valid;

endmodule
