// ----------------------------------------------------------------------------
// tb_score.sv -- scorer against vectors from tb_score.py
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_score;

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

  assign client_req[CLIENTS-1:0] = {1'b0, client_req_score, 2'b00, noise_req};
  assign client_we               = {1'b0, client_we_score, 3'b000};
  assign client_addr             = {9'd0, client_addr_score, 18'd0, noise_buffer, 8'd150};
  assign client_wdata            = {128'd0, client_wdata_score, 384'd0};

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

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  always @(negedge clk) begin
    noise_req = ($urandom % 100) < noise_percent;
  end

  // ==========================================================================
  // One case
  // ==========================================================================
  logic [127:0] image [256];
  logic [127:0] expect_words [137];
  logic [26:0]  beats [512];
  string        directory;
  int           worst_tail = 0;

  task automatic run_case(input int number, input bit buffer);
    int beat;
    int cycles;
    int list_time;
    int tail;
    bit accepted;
    logic [127:0] word;

    $readmemh($sformatf("%s/case%0d_buffer.hex", directory, number), image);
    $readmemh($sformatf("%s/case%0d_expect.hex", directory, number), expect_words);
    $readmemh($sformatf("%s/case%0d_cand.hex", directory, number), beats);
    for (int a = 0; a < 256; a++) begin
      if (buffer) u_buffer1.u_macro.mem[a] = image[a];
      else        u_buffer0.u_macro.mem[a] = image[a];
    end

    @(negedge clk);
    score_start  = 1'b1;
    score_buffer = buffer;
    @(negedge clk);
    score_start  = 1'b0;

    // Beats are held until taken, with random gaps. The handshake is judged
    // on the falling edge, ahead of the rising edge that completes it.
    beat = 0;
    list_time = 0;
    cycles = 0;
    accepted = 1'b0;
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
      if (accepted && cand_kind == 2'd3) list_time = $time;
    end
    cand_valid = 1'b0;

    cycles = 0;
    while (!score_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    check(score_done, $sformatf("case %0d: no score_done", number));
    tail = ($time - list_time) / (2 * CLK_HALF);
    if (tail > worst_tail) worst_tail = tail;
    @(negedge clk);
    check(!score_busy, $sformatf("case %0d: busy after done", number));

    for (int a = 0; a < 136; a++) begin
      word = buffer ? u_buffer1.u_macro.mem[a] : u_buffer0.u_macro.mem[a];
      check(word == expect_words[a],
            $sformatf("case %0d word %0d: %032h expected %032h", number, a, word, expect_words[a]));
    end
    word = buffer ? u_buffer1.u_macro.mem[167] : u_buffer0.u_macro.mem[167];
    check(word == expect_words[136],
          $sformatf("case %0d result %032h expected %032h", number, word, expect_words[136]));
    for (int a = 136; a < 167; a++) begin
      word = buffer ? u_buffer1.u_macro.mem[a] : u_buffer0.u_macro.mem[a];
      check(word == image[a], $sformatf("case %0d word %0d overwritten", number, a));
    end
    $display("case %0d buffer %0d: %0d cycles from end of list to done", number, buffer, tail);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int count;
    logic [31:0] count_word [1];
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    $readmemh($sformatf("%s/cases.txt", directory), count_word);
    count = count_word[0];
    check(count > 0 && !$isunknown(count_word[0]), $sformatf("no cases in %s", directory));
    if (errors != 0) begin
      $display("FAIL tb_score vectors missing");
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < count; c++) begin
      run_case(c, c[0]);
    end

    // the same cases with gaps, stalls and a competing reader
    gap_percent   = 40;
    noise_percent = 30;
    for (int c = 0; c < count; c++) begin
      noise_buffer = c[0];
      run_case(c, c[0]);
    end
    $display("FIGURE score_tail_cycles %0d", worst_tail);

    // reset while candidates are arriving, then a case right after it
    gap_percent   = 0;
    noise_percent = 0;
    fork
      run_case(1, 1'b0);
      begin
        repeat (30) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    cand_valid = 1'b0;
    @(negedge clk);
    check(!score_busy && !cand_ready && !client_req_score, "idle in reset");
    rst_n = 1'b1;
    run_case(5, 1'b1);

    if (errors == 0) $display("PASS tb_score %0d checks", checks);
    else             $display("FAIL tb_score %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL tb_score time-out");
    $finish;
  end

endmodule
