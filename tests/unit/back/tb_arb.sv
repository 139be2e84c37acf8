// ----------------------------------------------------------------------------
// tb_arb.sv -- buffer arbiter priority, routing and read latency
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_arb;

  localparam int CLK_HALF = 602;
  localparam int CLIENTS  = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CLK_HALF) clk = ~clk;

  logic [CLIENTS-1:0]     client_req = '0;
  logic [CLIENTS-1:0]     client_we = '0;
  logic [CLIENTS*9-1:0]   client_addr = '0;
  logic [CLIENTS*128-1:0] client_wdata = '0;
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

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  function automatic logic [127:0] pattern(input int buffer, input int address);
    return {32'(buffer), 32'(address), 32'hA5A5_0000 ^ 32'(address), 32'(address * 7)};
  endfunction

  // ==========================================================================
  // Random traffic against a reference memory
  // ==========================================================================
  logic [127:0] reference [2][256];
  logic [127:0] expected_data [CLIENTS][3];
  bit           expected_valid [CLIENTS][3];
  int           grants [CLIENTS];

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        reference[b][a] = pattern(b, a);
        if (b == 1) u_buffer1.u_macro.mem[a] = reference[b][a];
        else        u_buffer0.u_macro.mem[a] = reference[b][a];
      end
    end

    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);

      // read returns two cycles after the grant
      for (int c = 0; c < CLIENTS; c++) begin
        check(client_rvalid[c] == expected_valid[c][2],
              $sformatf("client %0d: rvalid %0d expected %0d", c, client_rvalid[c], expected_valid[c][2]));
        if (expected_valid[c][2]) begin
          check(client_rdata[128*c +: 128] == expected_data[c][2],
                $sformatf("client %0d: read %032h expected %032h", c, client_rdata[128*c +: 128], expected_data[c][2]));
        end
        expected_valid[c][2] = expected_valid[c][1];
        expected_data[c][2]  = expected_data[c][1];
        expected_valid[c][1] = 1'b0;
      end

      // new requests
      for (int c = 0; c < CLIENTS; c++) begin
        client_req[c]            = ($urandom % 100) < 45;
        client_we[c]             = ($urandom % 100) < 30;
        client_addr[9*c +: 9]    = {1'($urandom), 8'($urandom % 8)};
        client_wdata[128*c +: 128] = {$urandom, $urandom, $urandom, $urandom};
      end
      #1;

      // one grant per buffer, to the lowest requesting index
      for (int b = 0; b < 2; b++) begin
        int winner;
        winner = -1;
        for (int c = CLIENTS - 1; c >= 0; c--) begin
          if (client_req[c] && client_addr[9*c+8] == b) winner = c;
        end
        for (int c = 0; c < CLIENTS; c++) begin
          if (client_addr[9*c+8] == b) begin
            check(client_gnt[c] == (c == winner),
                  $sformatf("buffer %0d client %0d grant %0d, winner %0d", b, c, client_gnt[c], winner));
          end
        end
        if (winner >= 0) begin
          grants[winner]++;
          if (client_we[winner]) begin
            reference[b][client_addr[9*winner +: 8]] = client_wdata[128*winner +: 128];
          end else begin
            expected_valid[winner][1] = 1'b1;
            expected_data[winner][1]  = reference[b][client_addr[9*winner +: 8]];
          end
        end
      end
    end

    // reset blocks every grant at once
    @(negedge clk);
    client_req = '1;
    rst_n = 1'b0;
    #1;
    check(client_gnt == '0 && !buffer0_enable && !buffer1_enable, "grant in reset");
    @(negedge clk);
    check(client_rvalid == '0, "read return in reset");
    client_req = '0;

    for (int c = 0; c < CLIENTS; c++) begin
      check(grants[c] > 100, $sformatf("client %0d granted only %0d times", c, grants[c]));
    end
    if (errors == 0) $display("PASS tb_arb %0d checks", checks);
    else             $display("FAIL tb_arb %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
