// ==============================================================================
// recon_ssd.sv : reconstruction clip and per-TU squared error
// ==============================================================================

module recon_ssd (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        beat_valid,
  input  logic [63:0] beat_residual,
  input  logic [31:0] beat_pred,
  input  logic [31:0] beat_orig,
  input  logic [13:0] beat_side,

  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic [13:0] rec_side,

  output logic        ssd_valid,
  output logic [3:0]  ssd_handle,
  output logic [23:0] ssd_sum
);

  assign rec_valid  = 1'b0;
  assign rec_data   = '0;
  assign rec_side   = '0;
  assign ssd_valid  = 1'b0;
  assign ssd_handle = '0;
  assign ssd_sum    = '0;

endmodule
