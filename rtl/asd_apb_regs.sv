// ----------------------------------------------------------------------------
// asd_apb_regs.sv -- APB register file and counter snapshot requests
// ----------------------------------------------------------------------------

module asd_apb_regs (
  input  logic         pclk,
  input  logic         rst_n,

  // APB slave
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // core state, already in pclk
  input  logic         core_in_reset,
  input  logic         config_pending,

  // configuration towards the core
  output logic [10:0]  config_value,
  output logic         config_update,

  // counter snapshot handshake, data held by the core
  output logic         snapshot_request,
  input  logic         snapshot_ack,
  input  logic [127:0] snapshot_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONFIG    = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_DECODED   = 12'h010;
  localparam logic [11:0] ADDR_FAILED    = 12'h014;
  localparam logic [11:0] ADDR_FRAMING   = 12'h018;
  localparam logic [11:0] ADDR_CORRECTED = 12'h01C;

  localparam logic [31:0] ID_VALUE       = 32'h4153_4401;

  localparam logic [7:0]  BUDGET_DEFAULT = 8'd160;
  localparam logic [1:0]  MULT_DEFAULT   = 2'd3;

  logic [7:0]  budget_q;
  logic [1:0]  mult_q;
  logic        second_q;

  logic        active_q;
  logic        write_config_q;
  logic        counter_wait_q;
  logic [1:0]  counter_select_q;
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        ack_sync;
  logic        is_counter;
  logic        is_config;
  logic        is_id;
  logic        is_status;
  logic        decode;
  logic        complete;
  logic [31:0] config_read;
  logic [31:0] status_read;
  logic [31:0] counter_read;

  asd_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (pclk),
    .data_in  (snapshot_ack),
    .data_out (ack_sync)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================
  // A transfer is decoded in its first cycle with psel, which is the setup
  // phase, or the access phase when presetn ended during the setup phase.
  assign decode     = psel & ~active_q;
  assign complete   = psel & penable & pready_q;

  assign is_id      = paddr == ADDR_ID;
  assign is_config  = paddr == ADDR_CONFIG;
  assign is_status  = paddr == ADDR_STATUS;
  assign is_counter = paddr == ADDR_DECODED
                    | paddr == ADDR_FAILED
                    | paddr == ADDR_FRAMING
                    | paddr == ADDR_CORRECTED;

  assign config_read = {19'd0, second_q, 2'd0, mult_q, budget_q};
  assign status_read = {30'd0, config_pending, core_in_reset};

  always_comb begin
    case (counter_select_q)
      2'd0:    counter_read = snapshot_data[31:0];
      2'd1:    counter_read = snapshot_data[63:32];
      2'd2:    counter_read = snapshot_data[95:64];
      default: counter_read = snapshot_data[127:96];
    endcase
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      active_q         <= 1'b0;
      write_config_q   <= 1'b0;
      counter_wait_q   <= 1'b0;
      counter_select_q <= 2'd0;
      request_q        <= 1'b0;
      pready_q         <= 1'b0;
      pslverr_q        <= 1'b0;
      prdata_q         <= '0;
    end else begin
      if (complete) begin
        active_q       <= 1'b0;
        pready_q       <= 1'b0;
        write_config_q <= 1'b0;
      end

      if (decode) begin
        active_q         <= 1'b1;
        counter_select_q <= paddr[3:2];
        write_config_q   <= pwrite & is_config;
        prdata_q         <= '0;
        pslverr_q        <= 1'b0;
        pready_q         <= 1'b1;
        if (pwrite) begin
          pslverr_q <= ~is_config;
        end else if (is_id) begin
          prdata_q <= ID_VALUE;
        end else if (is_config) begin
          prdata_q <= config_read;
        end else if (is_status) begin
          prdata_q <= status_read;
        end else if (is_counter & core_in_reset) begin
          pslverr_q <= 1'b1;
        end else if (is_counter) begin
          pready_q       <= 1'b0;
          counter_wait_q <= 1'b1;
        end else begin
          pslverr_q <= 1'b1;
        end
      end

      // snapshot handshake, a new request only after the last ack fell
      if (counter_wait_q & core_in_reset) begin
        counter_wait_q <= 1'b0;
        request_q      <= 1'b0;
        pready_q       <= 1'b1;
        pslverr_q      <= 1'b1;
        prdata_q       <= '0;
      end else if (counter_wait_q & request_q & ack_sync) begin
        counter_wait_q <= 1'b0;
        request_q      <= 1'b0;
        pready_q       <= 1'b1;
        prdata_q       <= counter_read;
      end else if (counter_wait_q & ~request_q & ~ack_sync) begin
        request_q <= 1'b1;
      end
    end
  end

  assign prdata           = prdata_q;
  assign pslverr          = pslverr_q;
  assign snapshot_request = request_q;

  // Forced low together with the reset of the flops behind it
  assign pready = pready_q & rst_n;

  // ==========================================================================
  // CONFIG register
  // ==========================================================================
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      budget_q      <= BUDGET_DEFAULT;
      mult_q        <= MULT_DEFAULT;
      second_q      <= 1'b1;
      config_update <= 1'b0;
    end else begin
      config_update <= complete & write_config_q;
      if (complete & write_config_q) begin
        budget_q <= pwdata[7:0];
        mult_q   <= pwdata[9:8];
        second_q <= pwdata[12];
      end
    end
  end

  // effective values sent to the core
  always_comb begin
    config_value[10] = second_q;
    config_value[9:8] = (mult_q == 2'd0) ? 2'd1 : mult_q;
    if (budget_q == 8'd0) begin
      config_value[7:0] = 8'd1;
    end else if (budget_q > BUDGET_DEFAULT) begin
      config_value[7:0] = BUDGET_DEFAULT;
    end else begin
      config_value[7:0] = budget_q;
    end
  end

endmodule
