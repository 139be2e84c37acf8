// ----------------------------------------------------------------------------
// tb_top.sv -- integration smoke run of asd_top on one case
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_top;

  localparam int CLK_HALF  = 602;
  localparam int PCLK_HALF = 5000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  logic         sym_valid = 1'b0;
  logic         sym_last = 1'b0;
  logic [103:0] sym_data = '0;
  logic         sym_ready;
  logic         cw_valid;
  logic         cw_last;
  logic [47:0]  cw_data;
  logic         cw_ready = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [8:0]   scan_out;

  asd_top u_top (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .sym_valid (sym_valid), .sym_last (sym_last), .sym_data (sym_data), .sym_ready (sym_ready),
    .cw_valid (cw_valid), .cw_last (cw_last), .cw_data (cw_data), .cw_ready (cw_ready),
    .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr), .pwdata (pwdata),
    .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out (scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0t: %s", $time, what);
    end
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] value, output bit error);
    int waits = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready && waits < 200) begin
      waits++;
      @(negedge pclk);
    end
    value = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [111:0] in_lines [20000];
  logic [51:0]  out_lines [20000];
  logic [31:0]  cfg_line [64];
  int           cfg_count;
  int           config_wanted = -1;
  int           config_done = -1;
  string        prefix;
  int           out_count;
  int           received;
  longint       last_times [$];

  // Input stream with random gaps. The handshake is judged on the falling
  // edge ahead of the rising edge that completes it.
  // With one CONFIG line per frame, each frame waits before its first beat
  // until its line has reached the core.
  task automatic drive_input();
    int line;
    int frame;
    bit accepted;
    bit first;
    line = 0;
    frame = 0;
    first = 1'b1;
    accepted = 1'b0;
    forever begin
      @(negedge clk);
      if (accepted) begin
        if (sym_last) frame++;
        first = sym_last;
        line++;
        sym_valid = 1'b0;
      end
      if (in_lines[line][111] === 1'b1 || $isunknown(in_lines[line])) break;
      if (first && !sym_valid && frame > 0 && frame < cfg_count && config_done != frame) begin
        config_wanted = frame;
        while (config_done != frame) @(negedge clk);
      end
      if (!sym_valid && ($urandom % 100) < 90) begin
        sym_valid = 1'b1;
        sym_last  = in_lines[line][104];
        sym_data  = in_lines[line][103:0];
      end
      accepted = sym_valid && sym_ready;
    end
    sym_valid = 1'b0;
  endtask

  // no transfer while the logic behind a port is in reset
  always @(negedge clk) begin
    if (!u_top.reset_top_n) begin
      check(!sym_ready && !cw_valid, "stream handshake high in core reset");
    end
  end

  always @(negedge pclk) begin
    if (!u_top.apb_reset_n) begin
      check(!pready, "pready high in APB reset");
    end
  end

  // output stream
  bit monitor_on = 1'b1;
  int ready_percent = 100;

  // ready is drawn before the handshake is judged, in one process
  always @(negedge clk) begin
    cw_ready = ($urandom % 100) < ready_percent;
    if (cw_valid && cw_ready && monitor_on) begin
      check(received < out_count, "more output beats than expected");
      if (received < out_count) begin
        check({cw_last, cw_data} == {out_lines[received][48], out_lines[received][47:0]},
              $sformatf("output beat %0d: %013h expected %013h", received, {cw_last, cw_data},
                        {out_lines[received][48], out_lines[received][47:0]}));
      end
      if (cw_last) begin
        last_times.push_back($time);
        $display("codeword %0d ends at cycle %0d, status %02h", last_times.size() - 1,
                 $time / (2 * CLK_HALF), cw_data[47:40]);
      end
      received++;
    end
  end

  initial begin
    logic [31:0] value;
    bit error;
    longint limit;
    longint release_time;
    int decoded_expected;
    int failed_expected;
    int framing_expected;

    if (!$value$plusargs("case=%s", prefix)) prefix = "tests/cases/backtoback";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    $readmemh({prefix, "_in.hex"}, in_lines);
    $readmemh({prefix, "_out.hex"}, out_lines);
    // all ones marks the lines past the end of the file
    foreach (cfg_line[n]) cfg_line[n] = '1;
    cfg_line[0] = 32'h0000_13A0;
    $readmemh({prefix, "_cfg.hex"}, cfg_line);
    cfg_count = 1;
    while (cfg_count < 64 && cfg_line[cfg_count] != '1) cfg_count++;
    out_count = 0;
    while (out_lines[out_count][51] !== 1'b1 && !$isunknown(out_lines[out_count])) out_count++;
    check(out_count > 0, "no expected output");

    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    // the first frame waits until its CONFIG line has reached the core
    apb(1'b1, 12'h004, cfg_line[0], value, error);
    check(!error, "CONFIG write");
    value = 32'd2;
    while (value[1]) apb(1'b0, 12'h008, 32'd0, value, error);
    config_done = 0;

    // CONFIG lines of later frames, written between frames
    fork
      forever begin
        logic [31:0] config_value;
        bit config_error;
        while (config_wanted <= config_done) @(negedge pclk);
        apb(1'b1, 12'h004, cfg_line[config_wanted], config_value, config_error);
        check(!config_error, "CONFIG write between frames");
        config_value = 32'd2;
        while (config_value[1]) apb(1'b0, 12'h008, 32'd0, config_value, config_error);
        config_done = config_wanted;
      end
    join_none

    fork : input_process
      drive_input();
    join_none

    if ($test$plusargs("core_reset")) begin
      // core reset in mid-traffic, then the whole case again
      while (last_times.size() < 1) @(negedge clk);
      repeat (700) @(negedge clk);
      disable input_process;
      sym_valid  = 1'b0;
      monitor_on = 1'b0;
      rst_n      = 1'b0;
      apb(1'b0, 12'h010, 32'd0, value, error);
      apb(1'b0, 12'h010, 32'd0, value, error);
      check(error && value == 0, $sformatf("counter read in core reset: %0d err %0d", value, error));
      repeat (20) @(negedge clk);
      received = 0;
      last_times.delete();
      monitor_on = 1'b1;
      rst_n      = 1'b1;
      release_time = $time;
      fork : input_again
        drive_input();
      join_none
      while (!sym_ready) @(negedge clk);
      $display("FIGURE sym_ready_after_rst_n_cycles %0d", ($time - release_time) / (2 * CLK_HALF));
    end

    if ($test$plusargs("apb_reset")) begin
      // APB reset in mid-traffic, traffic must not notice
      while (last_times.size() < 1) @(negedge clk);
      repeat (500) @(negedge clk);
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      @(posedge u_top.apb_reset_n);
      apb(1'b0, 12'h004, 32'd0, value, error);
      check(value == 32'h0000_13A0 && !error, $sformatf("CONFIG after APB reset %08h", value));
    end

    limit = 0;
    while (received < out_count && limit < 200000) begin
      @(negedge clk);
      limit++;
    end
    check(received == out_count, $sformatf("%0d of %0d output beats", received, out_count));
    repeat (50) @(negedge clk);

    // counters against the statuses of the expected output
    decoded_expected = 0;
    failed_expected  = 0;
    framing_expected = 0;
    for (int n = 0; n < out_count; n++) begin
      if (out_lines[n][48]) begin
        if (out_lines[n][40]) failed_expected++;
        else                  decoded_expected++;
        if (out_lines[n][41]) framing_expected++;
      end
    end
    apb(1'b0, 12'h010, 32'd0, value, error);
    $display("DECODED %0d", value);
    check(value == decoded_expected && !error, $sformatf("DECODED %0d expected %0d", value, decoded_expected));
    apb(1'b0, 12'h014, 32'd0, value, error);
    $display("FAILED %0d", value);
    check(value == failed_expected && !error, $sformatf("FAILED %0d expected %0d", value, failed_expected));
    apb(1'b0, 12'h018, 32'd0, value, error);
    $display("FRAMING %0d", value);
    check(value == framing_expected && !error, $sformatf("FRAMING %0d expected %0d", value, framing_expected));
    apb(1'b0, 12'h01C, 32'd0, value, error);
    $display("CORRECTED %0d", value);
    if (last_times.size() > 2) begin
      $display("FIGURE cycles_per_codeword %0d",
               (last_times[last_times.size() - 1] - last_times[0]) / (2 * CLK_HALF) / (last_times.size() - 1));
    end

    if (errors == 0) $display("PASS tb_top %0d checks", checks);
    else             $display("FAIL tb_top %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
