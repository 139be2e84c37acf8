// ----------------------------------------------------------------------------
// asd_sequencer.sv -- stage of each buffer's codeword, starts in input order
// ----------------------------------------------------------------------------

module asd_sequencer (
  input  logic clk,
  input  logic rst_n,

  output logic rx_buffer,
  output logic rx_buffer_valid,
  input  logic rx_frame_done,
  input  logic rx_frame_error,

  output logic prepare_start,
  output logic prepare_buffer,
  input  logic prepare_busy,
  input  logic prepare_done,

  output logic interp_start,
  output logic interp_buffer,
  input  logic interp_busy,
  input  logic interp_done,

  output logic score_start,
  output logic score_buffer,
  input  logic score_busy,
  input  logic score_done,

  output logic tx_start,
  output logic tx_buffer,
  input  logic tx_busy,
  input  logic tx_done
);

  // Codes rise along the pipeline. A waiting code is one below its running code.
  typedef enum logic [3:0] {
    STAGE_FREE         = 4'd0,
    STAGE_RECEIVE      = 4'd1,
    STAGE_WAIT_PREPARE = 4'd2,
    STAGE_PREPARE      = 4'd3,
    STAGE_WAIT_INTERP  = 4'd4,
    STAGE_INTERP       = 4'd5,
    STAGE_WAIT_SCORE   = 4'd6,
    STAGE_SCORE        = 4'd7,
    STAGE_WAIT_TX      = 4'd8,
    STAGE_TX           = 4'd9
  } stage_t;

  stage_t stage [2];
  logic   older;

  // ==========================================================================
  // Start conditions
  // ==========================================================================

  // A buffer may start a stage when the other codeword is younger, absent, or
  // already beyond that stage.
  function automatic logic may_start(input stage_t own, input stage_t other,
                                     input logic own_is_older, input stage_t running);
    logic other_present;
    other_present = other != STAGE_FREE && other != STAGE_RECEIVE;
    return own == stage_t'(running - 4'd1) &&
           (own_is_older || !other_present || other > running);
  endfunction

  logic [1:0] can_prepare;
  logic [1:0] can_interp;
  logic [1:0] can_score;
  logic [1:0] can_tx;
  logic [1:0] running_prepare;
  logic [1:0] running_interp;
  logic [1:0] running_score;
  logic [1:0] running_tx;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic own_is_older;

    assign own_is_older = older == b[0];

    assign can_prepare[b] = may_start(stage[b], stage[1-b], own_is_older, STAGE_PREPARE);
    assign can_interp[b]  = may_start(stage[b], stage[1-b], own_is_older, STAGE_INTERP);
    assign can_score[b]   = may_start(stage[b], stage[1-b], own_is_older, STAGE_SCORE);
    assign can_tx[b]      = may_start(stage[b], stage[1-b], own_is_older, STAGE_TX);

    assign running_prepare[b] = stage[b] == STAGE_PREPARE;
    assign running_interp[b]  = stage[b] == STAGE_INTERP;
    assign running_score[b]   = stage[b] == STAGE_SCORE;
    assign running_tx[b]      = stage[b] == STAGE_TX;
  end

  logic go_prepare;
  logic go_interp;
  logic go_score;
  logic go_tx;
  logic pick_prepare;
  logic pick_interp;
  logic pick_score;
  logic pick_tx;

  assign go_prepare = |can_prepare && !(|running_prepare) && !prepare_busy;
  assign go_interp  = |can_interp && !(|running_interp) && !interp_busy;
  assign go_score   = |can_score && !(|running_score) && !score_busy;
  assign go_tx      = |can_tx && !(|running_tx) && !tx_busy;

  assign pick_prepare = can_prepare[1];
  assign pick_interp  = can_interp[1];
  assign pick_score   = can_score[1];
  assign pick_tx      = can_tx[1];

  // ==========================================================================
  // Receive allocation
  // ==========================================================================

  logic receiving;
  logic receive_buffer;
  logic allocate;
  logic allocate_buffer;

  assign receiving       = stage[0] == STAGE_RECEIVE || stage[1] == STAGE_RECEIVE;
  assign receive_buffer  = stage[1] == STAGE_RECEIVE;
  assign allocate        = !receiving && (stage[0] == STAGE_FREE || stage[1] == STAGE_FREE);
  assign allocate_buffer = stage[0] != STAGE_FREE;

  assign rx_buffer       = receive_buffer;
  assign rx_buffer_valid = receiving;

  // ==========================================================================
  // Stage state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[0] <= STAGE_FREE;
      stage[1] <= STAGE_FREE;
      older    <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (allocate && allocate_buffer == b[0]) begin
          stage[b] <= STAGE_RECEIVE;
        end
        if (rx_frame_done && receiving && receive_buffer == b[0]) begin
          stage[b] <= rx_frame_error ? STAGE_WAIT_TX : STAGE_WAIT_PREPARE;
        end
        if (go_prepare && pick_prepare == b[0]) begin
          stage[b] <= STAGE_PREPARE;
        end
        if (prepare_done && running_prepare[b]) begin
          stage[b] <= STAGE_WAIT_INTERP;
        end
        if (go_interp && pick_interp == b[0]) begin
          stage[b] <= STAGE_INTERP;
        end
        if (interp_done && running_interp[b]) begin
          stage[b] <= STAGE_WAIT_SCORE;
        end
        if (go_score && pick_score == b[0]) begin
          stage[b] <= STAGE_SCORE;
        end
        if (score_done && running_score[b]) begin
          stage[b] <= STAGE_WAIT_TX;
        end
        if (go_tx && pick_tx == b[0]) begin
          stage[b] <= STAGE_TX;
        end
        if (tx_done && running_tx[b]) begin
          stage[b] <= STAGE_FREE;
        end
      end

      // the closed frame is the older one unless the other buffer holds a codeword
      if (rx_frame_done && receiving) begin
        if (stage[!receive_buffer] == STAGE_FREE) begin
          older <= receive_buffer;
        end else begin
          older <= !receive_buffer;
        end
      end else if (tx_done) begin
        older <= !running_tx[1];
      end
    end
  end

  // ==========================================================================
  // Start pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_start <= 1'b0;
      interp_start  <= 1'b0;
      score_start   <= 1'b0;
      tx_start      <= 1'b0;
    end else begin
      prepare_start <= go_prepare;
      interp_start  <= go_interp;
      score_start   <= go_score;
      tx_start      <= go_tx;
    end
  end

  always_ff @(posedge clk) begin
    if (go_prepare) begin
      prepare_buffer <= pick_prepare;
    end
    if (go_interp) begin
      interp_buffer <= pick_interp;
    end
    if (go_score) begin
      score_buffer <= pick_score;
    end
    if (go_tx) begin
      tx_buffer <= pick_tx;
    end
  end

endmodule
