// ----------------------------------------------------------------------------
// tb_model.sv -- score and send against reference model dumps
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_model;

  localparam int CLK_HALF = 602;
  localparam int CLIENTS  = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CLK_HALF) clk = ~clk;

  logic [CLIENTS-1:0]     client_req;
  logic [CLIENTS-1:0]     client_we;
  logic [CLIENTS*9-1:0]   client_addr;
  logic [CLIENTS*128-1:0] client_wdata;
  logic [CLIENTS-1:0]     client_gnt;
  logic [CLIENTS-1:0]     client_rvalid;
  logic [CLIENTS*128-1:0] client_rdata;

  logic         buffer0_enable;
  logic         buffer0_write;
  logic [7:0]   buffer0_address;
  logic [127:0] buffer0_write_data;
  logic [127:0] buffer0_read_data;
  logic         buffer1_enable;
  logic         buffer1_write;
  logic [7:0]   buffer1_address;
  logic [127:0] buffer1_write_data;
  logic [127:0] buffer1_read_data;

  logic         score_start = 1'b0;
  logic         score_buffer = 1'b0;
  logic         score_busy;
  logic         score_done;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [1:0]   cand_kind = '0;
  logic [4:0]   cand_index = '0;
  logic [9:0]   cand_position = '0;
  logic [9:0]   cand_value = '0;

  // interfering reader with higher priority
  logic         noise_req = 1'b0;
  logic         noise_buffer = 1'b0;
  int           noise_percent = 0;
  int           gap_percent = 0;

  assign client_req[3:0]    = {client_req_score, 2'b00, noise_req};
  assign client_we[3:0]     = {client_we_score, 3'b000};
  assign client_addr[35:0]  = {client_addr_score, 18'd0, noise_buffer, 8'd150};
  assign client_wdata[511:0] = {client_wdata_score, 384'd0};

  logic         client_req_score;
  logic         client_we_score;
  logic [8:0]   client_addr_score;
  logic [127:0] client_wdata_score;

  asd_buffer_arb #(.CLIENTS(CLIENTS)) u_arb (
    .clk (clk), .rst_n (rst_n),
    .client_req (client_req), .client_we (client_we), .client_addr (client_addr),
    .client_wdata (client_wdata), .client_gnt (client_gnt), .client_rvalid (client_rvalid),
    .client_rdata (client_rdata),
    .buffer0_enable (buffer0_enable), .buffer0_write (buffer0_write),
    .buffer0_address (buffer0_address), .buffer0_write_data (buffer0_write_data),
    .buffer0_read_data (buffer0_read_data),
    .buffer1_enable (buffer1_enable), .buffer1_write (buffer1_write),
    .buffer1_address (buffer1_address), .buffer1_write_data (buffer1_write_data),
    .buffer1_read_data (buffer1_read_data)
  );

  asd_sram_sp_256x128 u_buffer0 (
    .clk (clk), .enable (buffer0_enable), .write (buffer0_write), .address (buffer0_address),
    .write_data (buffer0_write_data), .read_data (buffer0_read_data)
  );

  asd_sram_sp_256x128 u_buffer1 (
    .clk (clk), .enable (buffer1_enable), .write (buffer1_write), .address (buffer1_address),
    .write_data (buffer1_write_data), .read_data (buffer1_read_data)
  );

  asd_score u_score (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .score_start (score_start), .score_buffer (score_buffer),
    .score_busy (score_busy), .score_done (score_done),
    .buf_req (client_req_score), .buf_we (client_we_score), .buf_addr (client_addr_score),
    .buf_wdata (client_wdata_score), .buf_gnt (client_gnt[3]),
    .buf_rvalid (client_rvalid[3]), .buf_rdata (client_rdata[511:384]),
    .cand_valid (cand_valid), .cand_ready (cand_ready), .cand_kind (cand_kind),
    .cand_index (cand_index), .cand_position (cand_position), .cand_value (cand_value)
  );

  logic         tx_start = 1'b0;
  logic         tx_buffer = 1'b0;
  logic         tx_busy;
  logic         tx_done;
  logic         cw_valid;
  logic         cw_last;
  logic [47:0]  cw_data;
  logic         cw_ready = 1'b1;
  logic         event_decoded;
  logic         event_failed;
  logic         event_framing;
  logic         event_corrected;
  logic [9:0]   corrected_amount;

  asd_tx u_tx (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .tx_start (tx_start), .tx_buffer (tx_buffer), .tx_busy (tx_busy), .tx_done (tx_done),
    .buf_req (client_req[4]), .buf_we (client_we[4]), .buf_addr (client_addr[44:36]),
    .buf_wdata (client_wdata[639:512]), .buf_gnt (client_gnt[4]),
    .buf_rvalid (client_rvalid[4]), .buf_rdata (client_rdata[639:512]),
    .cw_valid (cw_valid), .cw_last (cw_last), .cw_data (cw_data), .cw_ready (cw_ready),
    .event_decoded (event_decoded), .event_failed (event_failed), .event_framing (event_framing),
    .event_corrected (event_corrected), .corrected_amount (corrected_amount)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Frames, scored and sent with overlap
  // ==========================================================================
  string        directory;
  int           frames;
  bit           scored [64];
  bit           sent [64];
  int           ready_percent = 100;
  logic [48:0]  expect_beats [64][137];
  int           expect_count [64];

  always @(negedge clk) begin
    noise_req = ($urandom % 100) < noise_percent;
  end

  task automatic load_expect(input int frame);
    logic [48:0] lines [138];
    $readmemh($sformatf("%s/frame%0d_expect.hex", directory, frame), lines);
    expect_count[frame] = 0;
    while (lines[expect_count[frame]] != 49'h1ffffffffffff) begin
      expect_beats[frame][expect_count[frame]] = lines[expect_count[frame]];
      expect_count[frame]++;
    end
  endtask

  task automatic score_frame(input int frame);
    logic [127:0] image [256];
    logic [26:0]  beats [512];
    bit           buffer;
    bit           accepted;
    int           beat;
    int           cycles;

    buffer = frame[0];
    $readmemh($sformatf("%s/frame%0d_buffer.hex", directory, frame), image);
    $readmemh($sformatf("%s/frame%0d_cand.hex", directory, frame), beats);
    for (int a = 0; a < 256; a++) begin
      if (buffer) u_buffer1.u_macro.mem[a] = image[a];
      else        u_buffer0.u_macro.mem[a] = image[a];
    end

    @(negedge clk);
    score_start  = 1'b1;
    score_buffer = buffer;
    @(negedge clk);
    score_start  = 1'b0;

    beat = 0;
    accepted = 1'b0;
    cycles = 0;
    while (cycles < 20000) begin
      @(negedge clk);
      cycles++;
      if (accepted) begin
        beat++;
        cand_valid = 1'b0;
      end
      if (beats[beat] == 27'h7ffffff) break;
      if (!cand_valid && ($urandom % 100) >= gap_percent) begin
        cand_valid    = 1'b1;
        cand_kind     = beats[beat][26:25];
        cand_index    = beats[beat][24:20];
        cand_position = beats[beat][19:10];
        cand_value    = beats[beat][9:0];
      end
      accepted = cand_valid && cand_ready;
    end
    cand_valid = 1'b0;
    cycles = 0;
    while (!score_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    check(score_done, $sformatf("frame %0d: no score_done", frame));
    scored[frame] = 1'b1;
  endtask

  task automatic send_frame(input int frame);
    int beat;
    int cycles;
    while (!scored[frame]) @(negedge clk);
    @(negedge clk);
    tx_start  = 1'b1;
    tx_buffer = frame[0];
    @(negedge clk);
    tx_start  = 1'b0;
    beat = 0;
    cycles = 0;
    // ready is drawn and the handshake judged in one process
    while (beat < expect_count[frame] && cycles < 20000) begin
      cw_ready = ($urandom % 100) < ready_percent;
      if (cw_valid && cw_ready) begin
        check({cw_last, cw_data} == expect_beats[frame][beat],
              $sformatf("frame %0d beat %0d: %013h expected %013h", frame, beat, {cw_last, cw_data},
                        expect_beats[frame][beat]));
        beat++;
      end
      @(negedge clk);
      cycles++;
    end
    check(beat == expect_count[frame], $sformatf("frame %0d: %0d of %0d beats", frame, beat, expect_count[frame]));
    while (tx_busy) @(negedge clk);
    sent[frame] = 1'b1;
  endtask

  task automatic run_all();
    for (int f = 0; f < frames; f++) begin
      scored[f] = 1'b0;
      sent[f]   = 1'b0;
      load_expect(f);
    end
    fork
      begin
        for (int f = 0; f < frames; f++) begin
          if (f >= 2) begin
            while (!sent[f - 2]) @(negedge clk);
          end
          score_frame(f);
        end
      end
      begin
        for (int f = 0; f < frames; f++) begin
          send_frame(f);
        end
      end
    join
  endtask

  initial begin
    logic [31:0] count_word [1];
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    $readmemh($sformatf("%s/frames.txt", directory), count_word);
    frames = count_word[0];
    check(frames > 0 && frames <= 64 && !$isunknown(count_word[0]), $sformatf("no frames in %s", directory));
    if (errors != 0) begin
      $display("FAIL tb_model vectors missing");
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_all();

    // again with gaps, backpressure and a competing reader
    gap_percent   = 30;
    ready_percent = 60;
    noise_percent = 20;
    run_all();

    if (errors == 0) $display("PASS tb_model %0d checks over %0d frames", checks, frames);
    else             $display("FAIL tb_model %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL tb_model time-out");
    $finish;
  end

endmodule
