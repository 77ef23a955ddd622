// ==============================================================================
// quant_rate.sv : quantizer with table-based rate estimate
// ==============================================================================

module quant_rate (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,
  input  logic [5:0]  qp,

  input  logic        coef_valid,
  input  logic [63:0] coef_data,
  input  logic [13:0] coef_side,

  output logic        level_valid,
  output logic [63:0] level_data,
  output logic [13:0] level_side,

  output logic [23:0] rate_index,
  input  logic [47:0] rate_value,

  output logic        rate_valid,
  output logic [3:0]  rate_handle,
  output logic [19:0] rate_sum
);

  assign level_valid = 1'b0;
  assign level_data  = '0;
  assign level_side  = '0;
  assign rate_index  = '0;
  assign rate_valid  = 1'b0;
  assign rate_handle = '0;
  assign rate_sum    = '0;

endmodule
