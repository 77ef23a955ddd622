// ==============================================================================
// beat_merge.sv : leaf-first merge of two beat streams
// ==============================================================================

module beat_merge #(
  parameter int WIDTH = 78
) (
  input  logic             a_valid,
  input  logic [WIDTH-1:0] a_data,

  input  logic             b_valid,
  output logic             b_ready,
  input  logic [WIDTH-1:0] b_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Leaf beats never wait, so a block beat moves only in a cycle without one
  assign b_ready   = ~a_valid;
  assign out_valid = a_valid | b_valid;
  assign out_data  = a_valid ? a_data : b_data;

endmodule
