// ==============================================================================
// dequant.sv : flat-list HEVC dequantizer with 16-bit clip
// ==============================================================================

module dequant (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,
  input  logic [5:0]  qp,

  input  logic        level_valid,
  input  logic [63:0] level_data,
  input  logic [13:0] level_side,

  output logic        coef_valid,
  output logic [63:0] coef_data,
  output logic [13:0] coef_side
);

  assign coef_valid = 1'b0;
  assign coef_data  = '0;
  assign coef_side  = '0;

endmodule
