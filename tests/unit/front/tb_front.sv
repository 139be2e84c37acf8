// ----------------------------------------------------------------------------
// tb_front.sv -- receive and prepare stages against a buffer model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_front;

  localparam int MAX_BEATS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Options
  // ==========================================================================

  string input_path;
  string log_path;
  int    config_value;
  int    config_delay;
  int    gap_percent;
  int    interp_cycles;
  int    reset_beat;
  int    reset_cycle = -1;
  int    seed;
  int    log_file;

  initial begin
    if (!$value$plusargs("input=%s", input_path)) input_path = "stimulus.hex";
    if (!$value$plusargs("log=%s", log_path)) log_path = "front.log";
    if (!$value$plusargs("config=%h", config_value)) config_value = 32'h0000_13A0;
    if (!$value$plusargs("config_delay=%d", config_delay)) config_delay = 20;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("interp=%d", interp_cycles)) interp_cycles = 40;
    if (!$value$plusargs("reset_beat=%d", reset_beat)) reset_beat = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    log_file = $fopen(log_path, "w");
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         sym_valid;
  logic         sym_last;
  logic [103:0] sym_data;
  logic         sym_ready;
  logic [31:0]  config_word;
  logic         config_valid;

  logic rx_buffer;
  logic rx_buffer_valid;
  logic rx_frame_done;
  logic rx_frame_error;
  logic prepare_start;
  logic prepare_buffer;
  logic prepare_busy;
  logic prepare_done;
  logic prepare_release;
  logic interp_start;
  logic interp_buffer;
  logic interp_busy;
  logic interp_done;
  logic score_start;
  logic score_buffer;
  logic score_busy;
  logic score_done;
  logic tx_start;
  logic tx_buffer;
  logic tx_busy;
  logic tx_done;

  logic [299:0] syndromes;
  logic [479:0] lrp_list;

  logic         rx_req;
  logic         rx_we;
  logic [8:0]   rx_addr;
  logic [127:0] rx_wdata;
  logic         rx_gnt;
  logic         pr_req;
  logic         pr_we;
  logic [8:0]   pr_addr;
  logic [127:0] pr_wdata;
  logic         pr_gnt;
  logic [127:0] pr_rdata;
  logic         pr_rvalid;

  asd_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_buffer       (rx_buffer),
    .rx_buffer_valid (rx_buffer_valid),
    .rx_frame_done   (rx_frame_done),
    .rx_frame_error  (rx_frame_error),
    .prepare_start   (prepare_start),
    .prepare_buffer  (prepare_buffer),
    .prepare_busy    (prepare_busy),
    .prepare_done    (prepare_done),
    .interp_start    (interp_start),
    .interp_buffer   (interp_buffer),
    .interp_busy     (interp_busy),
    .interp_done     (interp_done),
    .score_start     (score_start),
    .score_buffer    (score_buffer),
    .score_busy      (score_busy),
    .score_done      (score_done),
    .tx_start        (tx_start),
    .tx_buffer       (tx_buffer),
    .tx_busy         (tx_busy),
    .tx_done         (tx_done)
  );

  asd_rx u_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_last        (sym_last),
    .sym_data        (sym_data),
    .sym_ready       (sym_ready),
    .config_word     (config_word),
    .config_valid    (config_valid),
    .rx_buffer       (rx_buffer),
    .rx_buffer_valid (rx_buffer_valid),
    .rx_frame_done   (rx_frame_done),
    .rx_frame_error  (rx_frame_error),
    .buf_req         (rx_req),
    .buf_we          (rx_we),
    .buf_addr        (rx_addr),
    .buf_wdata       (rx_wdata),
    .buf_gnt         (rx_gnt),
    .syndromes       (syndromes),
    .lrp_list        (lrp_list),
    .prepare_release (prepare_release)
  );

  asd_reencode u_reencode (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .prepare_start   (prepare_start),
    .prepare_buffer  (prepare_buffer),
    .prepare_busy    (prepare_busy),
    .prepare_done    (prepare_done),
    .prepare_release (prepare_release),
    .syndromes       (syndromes),
    .lrp_list        (lrp_list),
    .buf_req         (pr_req),
    .buf_we          (pr_we),
    .buf_addr        (pr_addr),
    .buf_wdata       (pr_wdata),
    .buf_gnt         (pr_gnt),
    .buf_rdata       (pr_rdata),
    .buf_rvalid      (pr_rvalid)
  );

  // ==========================================================================
  // Buffer model, receiver first
  // ==========================================================================

  logic [127:0] memory [2][256];
  logic [127:0] read_stage [2];
  logic         read_valid [2];

  assign rx_gnt = rx_req;
  assign pr_gnt = pr_req && !(rx_req && rx_addr[8] == pr_addr[8]);

  always_ff @(posedge clk) begin
    if (rx_req && rx_we) begin
      memory[rx_addr[8]][rx_addr[7:0]] <= rx_wdata;
    end
    if (pr_gnt && pr_we) begin
      memory[pr_addr[8]][pr_addr[7:0]] <= pr_wdata;
    end
    read_valid[0] <= pr_gnt && !pr_we;
    read_stage[0] <= memory[pr_addr[8]][pr_addr[7:0]];
    read_valid[1] <= read_valid[0];
    read_stage[1] <= read_stage[0];
  end

  assign pr_rdata  = read_stage[1];
  assign pr_rvalid = read_valid[1];

  // ==========================================================================
  // Later stages, modelled by delays
  // ==========================================================================

  int  interp_left;
  int  score_left;
  int  tx_left;
  logic busy_interp;
  logic busy_score;
  logic busy_tx;

  always_ff @(posedge clk) begin
    interp_done <= 1'b0;
    score_done  <= 1'b0;
    tx_done     <= 1'b0;
    if (!rst_n) begin
      busy_interp <= 1'b0;
      busy_score  <= 1'b0;
      busy_tx     <= 1'b0;
    end else begin
      if (interp_start) begin
        busy_interp <= 1'b1;
        interp_left <= interp_cycles;
      end else if (busy_interp) begin
        interp_left <= interp_left - 1;
        if (interp_left == 1) begin
          busy_interp <= 1'b0;
          interp_done <= 1'b1;
        end
      end
      if (score_start) begin
        busy_score <= 1'b1;
        score_left <= 8;
      end else if (busy_score) begin
        score_left <= score_left - 1;
        if (score_left == 1) begin
          busy_score <= 1'b0;
          score_done <= 1'b1;
        end
      end
      if (tx_start) begin
        busy_tx <= 1'b1;
        tx_left <= 16;
        $fdisplay(log_file, "TX %0d %0d %032h %032h", cycle, tx_buffer,
                  memory[tx_buffer][166], memory[tx_buffer][167]);
      end else if (busy_tx) begin
        tx_left <= tx_left - 1;
        if (tx_left == 1) begin
          busy_tx <= 1'b0;
          tx_done <= 1'b1;
        end
      end
    end
  end

  assign interp_busy = busy_interp;
  assign score_busy  = busy_score;
  assign tx_busy     = busy_tx;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    config_valid <= rst_n && cycle == reset_release + config_delay;
    config_word  <= config_value;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [111:0] stimulus [MAX_BEATS];
  int           position;
  int           reset_release;

  initial begin
    for (int i = 0; i < MAX_BEATS; i++) begin
      stimulus[i] = {1'b1, 111'd0};
    end
    $readmemh(input_path, stimulus);
    reset_release = 5;
  end

  // core reset in mid-frame, once, when beat reset_beat is next to send
  always_ff @(posedge clk) begin
    if (cycle == 4) begin
      rst_n <= 1'b1;
    end
    if (reset_cycle < 0 && reset_beat >= 0 && position == reset_beat && cycle > 4) begin
      rst_n       <= 1'b0;
      reset_cycle <= cycle;
      $fdisplay(log_file, "RESET %0d %0d", cycle, position);
    end
    if (reset_cycle >= 0 && cycle == reset_cycle + 3) begin
      rst_n         <= 1'b1;
      reset_release <= reset_cycle + 4;
    end
  end

  logic offer;

  always_ff @(posedge clk) begin
    if (cycle == 0) begin
      position <= 0;
      offer    <= 1'b0;
    end else begin
      if (sym_valid && sym_ready) begin
        position <= position + 1;
        offer <= ($urandom_range(99) >= gap_percent);
      end else if (!offer) begin
        offer <= ($urandom_range(99) >= gap_percent);
      end
    end
  end

  assign sym_valid = offer && !stimulus[position][111];
  assign sym_last  = stimulus[position][104];
  assign sym_data  = stimulus[position][103:0];

  // ==========================================================================
  // Checks and log
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && sym_ready && !u_rx.config_seen) begin
      $fdisplay(log_file, "ERROR %0d sym_ready before configuration", cycle);
    end
    if (!rst_n && sym_ready) begin
      $fdisplay(log_file, "ERROR %0d sym_ready in reset", cycle);
    end
    if (u_rx.close_now) begin
      $fdisplay(log_file, "LAST %0d", cycle);
    end
    if (rx_frame_done) begin
      $fdisplay(log_file, "FRAME %0d %0d %0d", cycle, rx_buffer, rx_frame_error);
    end
    if (prepare_start) begin
      $fdisplay(log_file, "START %0d %0d %075h %0120h", cycle, prepare_buffer, syndromes, lrp_list);
    end
    if (prepare_release) begin
      $fdisplay(log_file, "RELEASE %0d", cycle);
    end
    if (prepare_done) begin
      $fwrite(log_file, "DONE %0d %0d", cycle, u_reencode.buffer_index);
      for (int w = 136; w <= 166; w++) begin
        $fwrite(log_file, " %032h", memory[u_reencode.buffer_index][w]);
      end
      $fwrite(log_file, "\n");
    end
  end

  // finish after the stream has ended and the pipeline is empty
  int idle_cycles;

  always_ff @(posedge clk) begin
    if (stimulus[position][111] && !prepare_busy && !interp_busy && !score_busy && !tx_busy &&
        !rx_buffer_valid_busy()) begin
      idle_cycles <= idle_cycles + 1;
    end else begin
      idle_cycles <= 0;
    end
    if (idle_cycles == 200 || cycle == 2000000) begin
      $fdisplay(log_file, "END %0d %0d", cycle, position);
      $fclose(log_file);
      $finish;
    end
  end

  function automatic logic rx_buffer_valid_busy();
    return u_rx.close_state != 0;
  endfunction

endmodule
