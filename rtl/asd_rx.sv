// ----------------------------------------------------------------------------
// asd_rx.sv -- symbol stream framing and writes into the free buffer
// ----------------------------------------------------------------------------

module asd_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sym_valid,
  input  logic         sym_last,
  input  logic [103:0] sym_data,
  output logic         sym_ready,

  input  logic [31:0]  config_word,
  input  logic         config_valid,

  input  logic         rx_buffer,
  input  logic         rx_buffer_valid,
  output logic         rx_frame_done,
  output logic         rx_frame_error,

  output logic         buf_req,
  output logic         buf_we,
  output logic [8:0]   buf_addr,
  output logic [127:0] buf_wdata,
  input  logic         buf_gnt,

  output logic [299:0] syndromes,
  output logic [479:0] lrp_list,
  input  logic         prepare_release
);

  localparam logic [7:0] LAST_BEAT    = 8'd135;
  localparam logic [7:0] CONTEXT_WORD = 8'd166;
  localparam logic [7:0] RESULT_WORD  = 8'd167;

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_WAIT,
    CLOSE_CONTEXT,
    CLOSE_RESULT,
    CLOSE_DONE,
    CLOSE_SETTLE
  } close_state_t;

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  logic [7:0] config_budget;
  logic [1:0] config_multiplicity;
  logic       config_second;
  logic       config_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_seen <= 1'b0;
    end else if (config_valid) begin
      config_seen <= 1'b1;
    end
  end

  // 0 acts as 1 and anything above 160 as 160
  always_ff @(posedge clk) begin
    if (config_valid) begin
      if (config_word[7:0] == 8'd0) begin
        config_budget <= 8'd1;
      end else if (config_word[7:0] > 8'd160) begin
        config_budget <= 8'd160;
      end else begin
        config_budget <= config_word[7:0];
      end
      config_multiplicity <= (config_word[9:8] == 2'd0) ? 2'd1 : config_word[9:8];
      config_second       <= config_word[12];
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic         ready;
  logic         accept;
  logic [7:0]   beat_count;
  logic         dropping;
  logic         holding;
  logic         close_now;
  logic         close_good;
  logic         close_long;
  close_state_t close_state;
  close_state_t close_next;

  assign sym_ready = ready & rst_n;
  assign accept    = sym_valid & sym_ready;

  assign close_now  = accept && !dropping && (sym_last || beat_count == LAST_BEAT);
  assign close_good = sym_last && beat_count == LAST_BEAT;
  assign close_long = !sym_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accept && !dropping) begin
      beat_count <= close_now ? 8'd0 : beat_count + 8'd1;
    end
  end

  // after a long frame, drop beats up to and including the next sym_last
  logic dropping_next;
  logic holding_next;

  assign dropping_next = close_now ? close_long : (dropping && !(accept && sym_last));
  assign holding_next  = (close_now && close_good) || (holding && !prepare_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      holding  <= 1'b0;
    end else begin
      dropping <= dropping_next;
      holding  <= holding_next;
    end
  end

  // The allocation from the sequencer changes one cycle after rx_frame_done,
  // so ready stays low through the settle state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= config_seen && !holding_next &&
               (dropping_next || (close_next == CLOSE_IDLE && rx_buffer_valid));
    end
  end

  // ==========================================================================
  // Frame context
  // ==========================================================================

  logic        write_buffer;
  logic [10:0] frame_context;
  logic        frame_error;

  always_ff @(posedge clk) begin
    if (accept && !dropping && beat_count == 8'd0) begin
      write_buffer  <= rx_buffer;
      frame_context <= {config_second, config_multiplicity, config_budget};
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      frame_error <= !close_good;
    end
  end

  // ==========================================================================
  // Beat stage
  // ==========================================================================

  logic         beat_valid;
  logic         beat_first;
  logic [7:0]   beat_index;
  logic [103:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept && !dropping;
    end
  end

  logic beat_clk;

  asd_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept && !dropping),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // the gate opens on accepted beats only
  always_ff @(posedge beat_clk) begin
    beat_first <= beat_count == 8'd0;
    beat_index <= beat_count;
    beat_data  <= sym_data;
  end

  // ==========================================================================
  // Close sequence
  // ==========================================================================

  always_comb begin
    close_next = close_state;
    case (close_state)
      CLOSE_IDLE:    close_next = close_now ? CLOSE_WAIT : CLOSE_IDLE;
      CLOSE_WAIT:    close_next = CLOSE_CONTEXT;
      CLOSE_CONTEXT: close_next = frame_error ? CLOSE_RESULT : CLOSE_DONE;
      CLOSE_RESULT:  close_next = CLOSE_DONE;
      CLOSE_DONE:    close_next = CLOSE_SETTLE;
      default:       close_next = CLOSE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
    end else begin
      close_state <= close_next;
    end
  end

  assign rx_frame_done  = close_state == CLOSE_DONE;
  assign rx_frame_error = frame_error;

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  logic [127:0] context_data;
  logic [127:0] result_data;

  assign context_data = {116'd0, frame_error, frame_context};
  assign result_data  = {120'd0, 8'h03};

  always_comb begin
    buf_req   = 1'b0;
    buf_addr  = {write_buffer, beat_index};
    buf_wdata = {24'd0, beat_data};
    if (beat_valid) begin
      buf_req = 1'b1;
    end else if (close_state == CLOSE_CONTEXT) begin
      buf_req   = 1'b1;
      buf_addr  = {write_buffer, CONTEXT_WORD};
      buf_wdata = context_data;
    end else if (close_state == CLOSE_RESULT) begin
      buf_req   = 1'b1;
      buf_addr  = {write_buffer, RESULT_WORD};
      buf_wdata = result_data;
    end
  end

  assign buf_we = 1'b1;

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

  // the receiver is first in priority and never waits for its buffer
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A) begin
      assert (!buf_req || buf_gnt);
    end
  end

  // ==========================================================================
  // Syndromes and least reliable positions
  // ==========================================================================

  logic [39:0] beat_hard;
  logic [23:0] beat_rel;

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    assign beat_hard[10*s +: 10] = beat_data[26*s +: 10];
    assign beat_rel[6*s +: 6]    = beat_data[26*s+20 +: 6];
  end

  asd_syndrome u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_hard  (beat_hard),
    .syndromes  (syndromes)
  );

  asd_lrp_select u_lrp_select (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_index (beat_index),
    .beat_rel   (beat_rel),
    .lrp_list   (lrp_list)
  );

endmodule
