// ----------------------------------------------------------------------------
// asd_config_cdc.sv -- configuration handshake from pclk to clk
// ----------------------------------------------------------------------------

module asd_config_cdc (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [10:0] config_value,
  input  logic        config_update,
  output logic        config_pending,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [10:0] config_data,
  output logic        config_valid
);

  localparam logic [10:0] CONFIG_DEFAULT = {1'b1, 2'd3, 8'd160};

  logic        pending_q;
  logic        request_q;
  logic [10:0] hold_q;
  logic        ack_sync;
  logic        valid_sync;
  logic        start;

  logic        request_sync;
  logic        ack_q;

  // ==========================================================================
  // APB side
  // ==========================================================================
  asd_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (pclk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  // The core asks for a value whenever it has none and no transfer is in
  // flight, after its reset and even after a reset too short to be seen in
  // pclk.
  asd_sync #(.WIDTH(1)) u_valid_sync (
    .clk      (pclk),
    .data_in  (config_valid),
    .data_out (valid_sync)
  );

  // A reset of either side leaves a transfer to send. A new transfer starts
  // only after the previous acknowledge has fallen, so the held word never
  // changes while the core may still sample it.
  assign start = pending_q & ~request_q & ~ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pending_q <= 1'b1;
      request_q <= 1'b0;
    end else begin
      if (config_update | (~valid_sync & ~request_q & ~ack_sync)) begin
        pending_q <= 1'b1;
      end else if (start) begin
        pending_q <= 1'b0;
      end

      if (start) begin
        request_q <= 1'b1;
      end else if (ack_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  // held word, loaded only while the handshake is idle
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_q <= config_value;
    end
  end

  // A write is pending from the cycle after its access phase, in which
  // config_update is high and pending_q not yet set.
  assign config_pending = config_update | pending_q | request_q;

  // ==========================================================================
  // Core side
  // ==========================================================================
  asd_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack_q        <= 1'b0;
      config_valid <= 1'b0;
      config_data  <= CONFIG_DEFAULT;
    end else begin
      ack_q <= request_sync;
      if (request_sync & ~ack_q) begin
        config_valid <= 1'b1;
        config_data  <= hold_q;
      end
    end
  end

endmodule
