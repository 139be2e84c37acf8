// ----------------------------------------------------------------------------
// tb_tx.sv -- transmitter beats, backpressure, events and reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_tx;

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

  logic         tx_start = 1'b0;
  logic         tx_buffer = 1'b0;
  logic         tx_busy;
  logic         tx_done;
  logic         cw_valid;
  logic         cw_last;
  logic [47:0]  cw_data;
  logic         cw_ready = 1'b0;
  logic         event_decoded;
  logic         event_failed;
  logic         event_framing;
  logic         event_corrected;
  logic [9:0]   corrected_amount;

  // interfering client with higher priority
  logic         noise_req = 1'b0;
  logic         noise_buffer = 1'b0;
  int           noise_percent = 0;
  int           ready_percent = 100;

  assign client_req[3:0]            = {3'b000, noise_req};
  assign client_we[3:0]             = 4'b0000;
  assign client_addr[35:0]          = {27'd0, noise_buffer, 8'd20};
  assign client_wdata[511:0]        = '0;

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
  // Expected stream and monitor
  // ==========================================================================
  logic [48:0] expected [$];
  int          decoded_events = 0;
  int          failed_events = 0;
  int          framing_events = 0;
  int          corrected_total = 0;
  int          done_pulses = 0;
  logic        held_valid = 1'b0;
  logic [48:0] held_beat;

  task automatic load_codeword(input bit buffer, input logic [7:0] status, input logic [9:0] changed);
    logic [127:0] word;
    logic [39:0]  symbols;
    for (int b = 0; b < 136; b++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      word[127:104] = '0;
      if (buffer) u_buffer1.u_macro.mem[b] = word;
      else        u_buffer0.u_macro.mem[b] = word;
      symbols = {word[87:78], word[61:52], word[35:26], word[9:0]};
      if (!status[0]) expected.push_back({b == 135, status, symbols});
    end
    word = {110'd0, changed, status};
    word[127:18] = {$urandom, $urandom, $urandom, $urandom};
    if (buffer) u_buffer1.u_macro.mem[167] = word;
    else        u_buffer0.u_macro.mem[167] = word;
    if (status[0]) expected.push_back({1'b1, status, 40'd0});
  endtask

  // Drive and then sample on the falling edge, so that the sampled pair is
  // the one the next rising edge will see
  always @(negedge clk) begin
    cw_ready  = ($urandom % 100) < ready_percent;
    noise_req = ($urandom % 100) < noise_percent;
    if (rst_n) begin
      if (held_valid) begin
        check(cw_valid && {cw_last, cw_data} == held_beat, $sformatf("beat changed while cw_ready was low: %013h now %0d %013h", held_beat, cw_valid, {cw_last, cw_data}));
      end
      if (cw_valid && cw_ready) begin
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected beat %012h", cw_data));
        end else begin
          check({cw_last, cw_data} == expected[0],
                $sformatf("beat %013h expected %013h", {cw_last, cw_data}, expected[0]));
          void'(expected.pop_front());
        end
      end
      held_valid = cw_valid && !cw_ready;
      held_beat  = {cw_last, cw_data};
      if (event_decoded)   decoded_events++;
      if (event_failed)    failed_events++;
      if (event_framing)   framing_events++;
      if (event_corrected) corrected_total += corrected_amount;
      if (tx_done)         done_pulses++;
    end else begin
      held_valid = 1'b0;
    end
  end

  task automatic send(input bit buffer);
    @(negedge clk);
    while (tx_busy) @(negedge clk);
    tx_start  = 1'b1;
    tx_buffer = buffer;
    @(negedge clk);
    tx_start  = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int cycles = 0;
    @(negedge clk);
    while ((tx_busy || expected.size() != 0) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(!tx_busy && expected.size() == 0, $sformatf("codeword not finished, %0d beats left", expected.size()));
    repeat (3) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int cycles;
    int start_time;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // full rate, decoded word from buffer 0
    noise_buffer = 1'b0;
    load_codeword(1'b0, 8'h54, 10'd19);
    start_time = $time;
    send(1'b0);
    wait_idle(2000);
    cycles = ($time - start_time) / (2 * CLK_HALF);
    check(cycles <= 150, $sformatf("136 beats took %0d cycles at full rate", cycles));
    check(decoded_events == 1 && failed_events == 0 && corrected_total == 19,
          $sformatf("events after decode: %0d %0d %0d", decoded_events, failed_events, corrected_total));

    // failure record and framing record from buffer 1
    load_codeword(1'b1, 8'h01, 10'd0);
    send(1'b1);
    wait_idle(200);
    load_codeword(1'b1, 8'h03, 10'd0);
    send(1'b1);
    wait_idle(200);
    check(failed_events == 2 && framing_events == 1 && decoded_events == 1,
          $sformatf("events after failures: %0d %0d %0d", failed_events, framing_events, decoded_events));

    // backpressure and a competing client on the same buffer
    ready_percent = 40;
    noise_percent = 50;
    noise_buffer  = 1'b1;
    load_codeword(1'b1, 8'h38, 10'd33);
    send(1'b1);
    wait_idle(20000);
    load_codeword(1'b0, 8'h0C, 10'd2);
    send(1'b0);
    wait_idle(20000);
    ready_percent = 0;
    load_codeword(1'b0, 8'h14, 10'd9);
    send(1'b0);
    repeat (300) @(negedge clk);
    check(expected.size() == 136 && tx_busy, "stalled stream must hold every beat");
    ready_percent = 70;
    wait_idle(20000);
    check(decoded_events == 4 && corrected_total == 19 + 33 + 2 + 9 && done_pulses == 6,
          $sformatf("events after backpressure: %0d %0d done %0d", decoded_events, corrected_total, done_pulses));

    // reset in the middle of a codeword
    noise_percent = 0;
    ready_percent = 100;
    load_codeword(1'b1, 8'h24, 10'd4);
    send(1'b1);
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!cw_valid, "cw_valid low in the first cycle of reset");
    expected.delete();
    repeat (4) @(negedge clk);
    check(!cw_valid && !tx_busy, "idle in reset");

    // start in the first cycle after the reset ends
    load_codeword(1'b1, 8'h10, 10'd1);
    rst_n     = 1'b1;
    tx_start  = 1'b1;
    tx_buffer = 1'b1;
    @(negedge clk);
    tx_start  = 1'b0;
    wait_idle(2000);
    check(decoded_events == 5 && corrected_total == 19 + 33 + 2 + 9 + 1,
          $sformatf("events after reset: %0d %0d", decoded_events, corrected_total));

    if (errors == 0) $display("PASS tb_tx %0d checks", checks);
    else             $display("FAIL tb_tx %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #(500_000_000);
    $display("FAIL tb_tx time-out");
    $finish;
  end

endmodule
