// ==============================================================================
// ref_build.sv : reference substitution and [1 2 1] smoothing
// ==============================================================================

module ref_build #(
  parameter int MAX_N = 16
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 unit_force,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [1:0]           in_size,
  input  logic [5:0]           in_mode,
  input  logic [3:0]           in_handle,
  input  logic [7:0]           in_corner,
  input  logic [16*MAX_N-1:0]  in_top,
  input  logic [16*MAX_N-1:0]  in_left,
  input  logic                 in_corner_avail,
  input  logic [MAX_N/2-1:0]   in_top_avail,
  input  logic [MAX_N/2-1:0]   in_left_avail,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [1:0]           out_size,
  output logic [5:0]           out_mode,
  output logic [3:0]           out_handle,
  output logic [7:0]           out_corner,
  output logic [16*MAX_N-1:0]  out_top,
  output logic [16*MAX_N-1:0]  out_left
);

  localparam int LATENCY = (MAX_N == 4) ? 1 : 2;

  assign in_ready   = 1'b0;
  assign out_valid  = 1'b0;
  assign out_size   = '0;
  assign out_mode   = '0;
  assign out_handle = '0;
  assign out_corner = '0;
  assign out_top    = '0;
  assign out_left   = '0;

endmodule
