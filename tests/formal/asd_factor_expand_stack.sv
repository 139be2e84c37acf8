// ----------------------------------------------------------------------------
// asd_factor_expand_stack.sv -- expansion unit with its backtrack stack
// ----------------------------------------------------------------------------

module asd_factor_expand_stack #(
  parameter int LANES = 18
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                restart,

  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic                beat_last,
  input  logic [1:0]          beat_zdeg,
  input  logic [2:0]          beat_row,
  input  logic [LANES*10-1:0] beat_data,

  output logic                series_valid,
  input  logic                series_ready,
  output logic [299:0]        series,
  output logic                finished,

  input  logic                shared_free,
  output logic                scan_start,
  output logic [39:0]         scan_coefficients,
  input  logic                scan_hit_valid,
  input  logic [9:0]          scan_hit_point,
  input  logic                scan_done,

  output logic                work0_read_enable,
  output logic [6:0]          work0_read_address,
  input  logic [63:0]         work0_read_data,
  output logic                work0_write_enable,
  output logic [6:0]          work0_write_address,
  output logic [63:0]         work0_write_data,
  output logic                work1_read_enable,
  output logic [6:0]          work1_read_address,
  input  logic [63:0]         work1_read_data,
  output logic                work1_write_enable,
  output logic [6:0]          work1_write_address,
  output logic [63:0]         work1_write_data
);

  logic        stack_enable;
  logic        stack_write;
  logic [7:0]  stack_address;
  logic [63:0] stack_write_data;
  logic [63:0] stack_read_data;

  asd_factor_expand #(.LANES(LANES)) u_expand (.*);

  asd_sram_sp_256x64 u_stack (
    .clk        (clk),
    .enable     (stack_enable),
    .write      (stack_write),
    .address    (stack_address),
    .write_data (stack_write_data),
    .read_data  (stack_read_data)
  );

endmodule
