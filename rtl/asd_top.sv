// ----------------------------------------------------------------------------
// asd_top.sv -- soft-decision RS(544,514) decoder, top level
// ----------------------------------------------------------------------------

module asd_top #(
  parameter int LANES = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // symbol stream
  input  logic         sym_valid,
  input  logic         sym_last,
  input  logic [103:0] sym_data,
  output logic         sym_ready,

  // codeword stream
  output logic         cw_valid,
  output logic         cw_last,
  output logic [47:0]  cw_data,
  input  logic         cw_ready,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int CLIENTS        = 5;
  localparam int CLIENT_RX      = 0;
  localparam int CLIENT_PREPARE = 1;
  localparam int CLIENT_INTERP  = 2;
  localparam int CLIENT_SCORE   = 3;
  localparam int CLIENT_TX      = 4;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both ports are synchronized in their own domain. In test mode the port
  // drives the reset directly, because the synchronizer flops are kept out
  // of the scan chains.
  logic       core_reset_sync_n;
  logic       core_reset_n;
  logic       core_reset_stage_n;
  logic       core_reset_stretch_n;
  logic       reset_top_n;
  logic       reset_factor_n;
  logic [3:0] reset_bank_n;
  logic       core_in_reset_q;
  logic       apb_reset_sync_n;
  logic       apb_reset_n;

  asd_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_sync_n)
  );

  asd_test_mux u_core_reset_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (core_reset_sync_n),
    .value      (core_reset_n)
  );

  // The end flops take the stage and its input together, so that a port
  // pulse sampled by a single clk edge still holds every unit in reset for
  // two cycles. A reset of one cycle leaves a held exchange beat and a
  // running conversion behind it.
  assign core_reset_stretch_n = core_reset_n & core_reset_stage_n;

  // reset pipeline, one end flop per partition
  always_ff @(posedge clk) begin
    core_reset_stage_n <= core_reset_n;
    reset_top_n        <= core_reset_stretch_n;
    reset_factor_n     <= core_reset_stretch_n;
    reset_bank_n       <= {4{core_reset_stretch_n}};
    core_in_reset_q    <= ~core_reset_stage_n;
  end

  asd_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_reset_sync_n)
  );

  asd_test_mux u_apb_reset_bypass (
    .test_mode  (test_mode),
    .test_value (presetn),
    .func_value (apb_reset_sync_n),
    .value      (apb_reset_n)
  );

  // ==========================================================================
  // APB side and crossings
  // ==========================================================================
  logic         core_in_reset_pclk;
  logic         config_pending;
  logic [10:0]  config_value;
  logic         config_update;
  logic [10:0]  config_data;
  logic         config_valid;
  logic [31:0]  config_word;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic [127:0] snapshot_data;

  asd_sync #(.WIDTH(1)) u_core_in_reset_sync (
    .clk      (pclk),
    .data_in  (core_in_reset_q),
    .data_out (core_in_reset_pclk)
  );

  asd_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_reset_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .core_in_reset    (core_in_reset_pclk),
    .config_pending   (config_pending),
    .config_value     (config_value),
    .config_update    (config_update),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

  asd_config_cdc u_config_cdc (
    .pclk           (pclk),
    .apb_rst_n      (apb_reset_n),
    .config_value   (config_value),
    .config_update  (config_update),
    .config_pending (config_pending),
    .clk            (clk),
    .core_rst_n     (reset_top_n),
    .config_data    (config_data),
    .config_valid   (config_valid)
  );

  // CONFIG register layout for the receiver
  assign config_word = {19'd0, config_data[10], 2'd0, config_data[9:8], config_data[7:0]};

  // ==========================================================================
  // Received-word buffers
  // ==========================================================================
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

  asd_buffer_arb #(.CLIENTS(CLIENTS)) u_buffer_arb (
    .clk                (clk),
    .rst_n              (reset_top_n),
    .client_req         (client_req),
    .client_we          (client_we),
    .client_addr        (client_addr),
    .client_wdata       (client_wdata),
    .client_gnt         (client_gnt),
    .client_rvalid      (client_rvalid),
    .client_rdata       (client_rdata),
    .buffer0_enable     (buffer0_enable),
    .buffer0_write      (buffer0_write),
    .buffer0_address    (buffer0_address),
    .buffer0_write_data (buffer0_write_data),
    .buffer0_read_data  (buffer0_read_data),
    .buffer1_enable     (buffer1_enable),
    .buffer1_write      (buffer1_write),
    .buffer1_address    (buffer1_address),
    .buffer1_write_data (buffer1_write_data),
    .buffer1_read_data  (buffer1_read_data)
  );

  asd_sram_sp_256x128 u_buffer0 (
    .clk        (clk),
    .enable     (buffer0_enable),
    .write      (buffer0_write),
    .address    (buffer0_address),
    .write_data (buffer0_write_data),
    .read_data  (buffer0_read_data)
  );

  asd_sram_sp_256x128 u_buffer1 (
    .clk        (clk),
    .enable     (buffer1_enable),
    .write      (buffer1_write),
    .address    (buffer1_address),
    .write_data (buffer1_write_data),
    .read_data  (buffer1_read_data)
  );

  // ==========================================================================
  // Stage control
  // ==========================================================================
  logic rx_buffer;
  logic rx_buffer_valid;
  logic rx_frame_done;
  logic rx_frame_error;
  logic prepare_start;
  logic prepare_buffer;
  logic prepare_busy;
  logic prepare_done;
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

  asd_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (reset_top_n),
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

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic [299:0] syndromes;
  logic [479:0] lrp_list;
  logic         prepare_release;

  asd_rx u_rx (
    .clk             (clk),
    .rst_n           (reset_top_n),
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
    .buf_req         (client_req[CLIENT_RX]),
    .buf_we          (client_we[CLIENT_RX]),
    .buf_addr        (client_addr[9*CLIENT_RX +: 9]),
    .buf_wdata       (client_wdata[128*CLIENT_RX +: 128]),
    .buf_gnt         (client_gnt[CLIENT_RX]),
    .syndromes       (syndromes),
    .lrp_list        (lrp_list),
    .prepare_release (prepare_release)
  );

  // ==========================================================================
  // Prepare
  // ==========================================================================
  asd_reencode u_reencode (
    .clk             (clk),
    .rst_n           (reset_top_n),
    .scan_en         (scan_en),
    .prepare_start   (prepare_start),
    .prepare_buffer  (prepare_buffer),
    .prepare_busy    (prepare_busy),
    .prepare_done    (prepare_done),
    .prepare_release (prepare_release),
    .syndromes       (syndromes),
    .lrp_list        (lrp_list),
    .buf_req         (client_req[CLIENT_PREPARE]),
    .buf_we          (client_we[CLIENT_PREPARE]),
    .buf_addr        (client_addr[9*CLIENT_PREPARE +: 9]),
    .buf_wdata       (client_wdata[128*CLIENT_PREPARE +: 128]),
    .buf_gnt         (client_gnt[CLIENT_PREPARE]),
    .buf_rdata       (client_rdata[128*CLIENT_PREPARE +: 128]),
    .buf_rvalid      (client_rvalid[CLIENT_PREPARE])
  );

  // ==========================================================================
  // Interpolation
  // ==========================================================================
  logic                  poly_valid;
  logic                  poly_ready;
  logic                  poly_last;
  logic [1:0]            poly_kind;
  logic [1:0]            poly_zdeg;
  logic [2:0]            poly_row;
  logic [LANES*10-1:0]   poly_data;

  logic [3:0]            xo_valid;
  logic [39:0]           xo_discrepancy;
  logic [47:0]           xo_degree;
  logic [4*LANES*10-1:0] xo_coef;
  logic                  xi_valid;
  logic [1:0]            xi_op;
  logic [9:0]            xi_point_x;
  logic [9:0]            xi_point_y;
  logic [1:0]            xi_r;
  logic [1:0]            xi_s;
  logic [3:0]            xi_pivot;
  logic [9:0]            xi_pivot_discrepancy;
  logic [LANES*10-1:0]   xi_coef;

  asd_interp_ctrl #(.LANES(LANES)) u_interp_ctrl (
    .clk                  (clk),
    .rst_n                (reset_top_n),
    .scan_en              (scan_en),
    .interp_start         (interp_start),
    .interp_buffer        (interp_buffer),
    .interp_busy          (interp_busy),
    .interp_done          (interp_done),
    .buf_req              (client_req[CLIENT_INTERP]),
    .buf_we               (client_we[CLIENT_INTERP]),
    .buf_addr             (client_addr[9*CLIENT_INTERP +: 9]),
    .buf_wdata            (client_wdata[128*CLIENT_INTERP +: 128]),
    .buf_gnt              (client_gnt[CLIENT_INTERP]),
    .buf_rdata            (client_rdata[128*CLIENT_INTERP +: 128]),
    .buf_rvalid           (client_rvalid[CLIENT_INTERP]),
    .poly_valid           (poly_valid),
    .poly_ready           (poly_ready),
    .poly_last            (poly_last),
    .poly_kind            (poly_kind),
    .poly_zdeg            (poly_zdeg),
    .poly_row             (poly_row),
    .poly_data            (poly_data),
    .xo_valid             (xo_valid),
    .xo_discrepancy       (xo_discrepancy),
    .xo_degree            (xo_degree),
    .xo_coef              (xo_coef),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

  // ==========================================================================
  // Interpolation banks
  // ==========================================================================
  asd_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (reset_bank_n[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:0]),
    .scan_out             (),
    .xo_valid             (xo_valid[0]),
    .xo_discrepancy       (xo_discrepancy[9:0]),
    .xo_degree            (xo_degree[11:0]),
    .xo_coef              (xo_coef[0*LANES*10 +: LANES*10]),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot[0]),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

  asd_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (reset_bank_n[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:0]),
    .scan_out             (),
    .xo_valid             (xo_valid[1]),
    .xo_discrepancy       (xo_discrepancy[19:10]),
    .xo_degree            (xo_degree[23:12]),
    .xo_coef              (xo_coef[1*LANES*10 +: LANES*10]),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot[1]),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

  asd_bank u_bank2 (
    .clk                  (clk),
    .rst_n                (reset_bank_n[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:0]),
    .scan_out             (),
    .xo_valid             (xo_valid[2]),
    .xo_discrepancy       (xo_discrepancy[29:20]),
    .xo_degree            (xo_degree[35:24]),
    .xo_coef              (xo_coef[2*LANES*10 +: LANES*10]),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot[2]),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

  asd_bank u_bank3 (
    .clk                  (clk),
    .rst_n                (reset_bank_n[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:0]),
    .scan_out             (),
    .xo_valid             (xo_valid[3]),
    .xo_discrepancy       (xo_discrepancy[39:30]),
    .xo_degree            (xo_degree[47:36]),
    .xo_coef              (xo_coef[3*LANES*10 +: LANES*10]),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot[3]),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

  // ==========================================================================
  // Factorization
  // ==========================================================================
  logic       cand_valid;
  logic       cand_ready;
  logic [1:0] cand_kind;
  logic [4:0] cand_index;
  logic [9:0] cand_position;
  logic [9:0] cand_value;

  asd_factor u_factor (
    .clk           (clk),
    .rst_n         (reset_factor_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (),
    .poly_valid    (poly_valid),
    .poly_ready    (poly_ready),
    .poly_last     (poly_last),
    .poly_kind     (poly_kind),
    .poly_zdeg     (poly_zdeg),
    .poly_row      (poly_row),
    .poly_data     (poly_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_kind     (cand_kind),
    .cand_index    (cand_index),
    .cand_position (cand_position),
    .cand_value    (cand_value)
  );

  // ==========================================================================
  // Score and send
  // ==========================================================================
  logic       event_decoded;
  logic       event_failed;
  logic       event_framing;
  logic       event_corrected;
  logic [9:0] corrected_amount;

  asd_score u_score (
    .clk           (clk),
    .rst_n         (reset_top_n),
    .scan_en       (scan_en),
    .score_start   (score_start),
    .score_buffer  (score_buffer),
    .score_busy    (score_busy),
    .score_done    (score_done),
    .buf_req       (client_req[CLIENT_SCORE]),
    .buf_we        (client_we[CLIENT_SCORE]),
    .buf_addr      (client_addr[9*CLIENT_SCORE +: 9]),
    .buf_wdata     (client_wdata[128*CLIENT_SCORE +: 128]),
    .buf_gnt       (client_gnt[CLIENT_SCORE]),
    .buf_rvalid    (client_rvalid[CLIENT_SCORE]),
    .buf_rdata     (client_rdata[128*CLIENT_SCORE +: 128]),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_kind     (cand_kind),
    .cand_index    (cand_index),
    .cand_position (cand_position),
    .cand_value    (cand_value)
  );

  asd_tx u_tx (
    .clk              (clk),
    .rst_n            (reset_top_n),
    .scan_en          (scan_en),
    .tx_start         (tx_start),
    .tx_buffer        (tx_buffer),
    .tx_busy          (tx_busy),
    .tx_done          (tx_done),
    .buf_req          (client_req[CLIENT_TX]),
    .buf_we           (client_we[CLIENT_TX]),
    .buf_addr         (client_addr[9*CLIENT_TX +: 9]),
    .buf_wdata        (client_wdata[128*CLIENT_TX +: 128]),
    .buf_gnt          (client_gnt[CLIENT_TX]),
    .buf_rvalid       (client_rvalid[CLIENT_TX]),
    .buf_rdata        (client_rdata[128*CLIENT_TX +: 128]),
    .cw_valid         (cw_valid),
    .cw_last          (cw_last),
    .cw_data          (cw_data),
    .cw_ready         (cw_ready),
    .event_decoded    (event_decoded),
    .event_failed     (event_failed),
    .event_framing    (event_framing),
    .event_corrected  (event_corrected),
    .corrected_amount (corrected_amount)
  );

  asd_counters u_counters (
    .clk              (clk),
    .rst_n            (reset_top_n),
    .scan_en          (scan_en),
    .event_decoded    (event_decoded),
    .event_failed     (event_failed),
    .event_framing    (event_framing),
    .event_corrected  (event_corrected),
    .corrected_amount (corrected_amount),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

endmodule
