// ----------------------------------------------------------------------------
// asd_buffer_arb.sv -- fixed-priority access to the two received-word buffers
// ----------------------------------------------------------------------------

module asd_buffer_arb #(
  parameter int CLIENTS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // clients, index 0 has the highest priority
  input  logic [CLIENTS-1:0]     client_req,
  input  logic [CLIENTS-1:0]     client_we,
  input  logic [CLIENTS*9-1:0]   client_addr,
  input  logic [CLIENTS*128-1:0] client_wdata,
  output logic [CLIENTS-1:0]     client_gnt,
  output logic [CLIENTS-1:0]     client_rvalid,
  output logic [CLIENTS*128-1:0] client_rdata,

  // buffer 0
  output logic                   buffer0_enable,
  output logic                   buffer0_write,
  output logic [7:0]             buffer0_address,
  output logic [127:0]           buffer0_write_data,
  input  logic [127:0]           buffer0_read_data,

  // buffer 1
  output logic                   buffer1_enable,
  output logic                   buffer1_write,
  output logic [7:0]             buffer1_address,
  output logic [127:0]           buffer1_write_data,
  input  logic [127:0]           buffer1_read_data
);

  logic [CLIENTS-1:0] want0;
  logic [CLIENTS-1:0] want1;
  logic [CLIENTS-1:0] grant0;
  logic [CLIENTS-1:0] grant1;
  logic [CLIENTS-1:0] read_stage1;
  logic [CLIENTS-1:0] read_stage2;
  logic [CLIENTS-1:0] select_stage1;
  logic [CLIENTS-1:0] select_stage2;

  // requests per buffer
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      want0[c] = rst_n & client_req[c] & ~client_addr[9*c+8];
      want1[c] = rst_n & client_req[c] & client_addr[9*c+8];
    end
  end

  // priority grant per buffer
  always_comb begin
    logic taken0;
    logic taken1;
    taken0 = 1'b0;
    taken1 = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      grant0[c] = want0[c] & ~taken0;
      grant1[c] = want1[c] & ~taken1;
      taken0 = taken0 | want0[c];
      taken1 = taken1 | want1[c];
    end
  end

  assign client_gnt = grant0 | grant1;

  // macro inputs, one-hot select of the winner
  always_comb begin
    buffer0_enable     = |grant0;
    buffer1_enable     = |grant1;
    buffer0_write      = 1'b0;
    buffer1_write      = 1'b0;
    buffer0_address    = '0;
    buffer1_address    = '0;
    buffer0_write_data = '0;
    buffer1_write_data = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      buffer0_write      = buffer0_write | (grant0[c] & client_we[c]);
      buffer1_write      = buffer1_write | (grant1[c] & client_we[c]);
      buffer0_address    = buffer0_address | ({8{grant0[c]}} & client_addr[9*c +: 8]);
      buffer1_address    = buffer1_address | ({8{grant1[c]}} & client_addr[9*c +: 8]);
      buffer0_write_data = buffer0_write_data | ({128{grant0[c]}} & client_wdata[128*c +: 128]);
      buffer1_write_data = buffer1_write_data | ({128{grant1[c]}} & client_wdata[128*c +: 128]);
    end
  end

  // read return, macro cycle then wrapper register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      read_stage1 <= client_gnt & ~client_we;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    select_stage1 <= grant1;
    select_stage2 <= select_stage1;
  end

  assign client_rvalid = read_stage2;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      client_rdata[128*c +: 128] = select_stage2[c] ? buffer1_read_data : buffer0_read_data;
    end
  end

endmodule
