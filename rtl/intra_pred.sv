// ==============================================================================
// intra_pred.sv : planar, DC and angular intra predictor
// ==============================================================================

module intra_pred #(
  parameter int MAX_N = 16
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 unit_force,

  input  logic                 ref_valid,
  output logic                 ref_ready,
  input  logic [1:0]           ref_size,
  input  logic [5:0]           ref_mode,
  input  logic [3:0]           ref_handle,
  input  logic [7:0]           ref_corner,
  input  logic [16*MAX_N-1:0]  ref_top,
  input  logic [16*MAX_N-1:0]  ref_left,

  output logic                 pred_valid,
  input  logic                 pred_ready,
  output logic [31:0]          pred_data,
  output logic [13:0]          pred_side
);

  localparam int LATENCY = (MAX_N == 4) ? 2 : 3;

  assign ref_ready  = 1'b0;
  assign pred_valid = 1'b0;
  assign pred_data  = '0;
  assign pred_side  = '0;

endmodule
