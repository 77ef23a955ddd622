// ==============================================================================
// leaf_delay.sv : leaf residual and prediction carried to reconstruction
// ==============================================================================

module leaf_delay #(
  parameter int DEPTH = 17
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        pred_valid,
  input  logic [31:0] pred_data,
  input  logic [13:0] pred_side,
  input  logic [31:0] orig_data,

  output logic        residual_valid,
  output logic [35:0] residual_data,
  output logic [13:0] residual_side,

  output logic        carry_valid,
  output logic [31:0] carry_pred,
  output logic [31:0] carry_orig
);

  // ============================================================================
  // Residual
  // ============================================================================

  logic residual_clk;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (pred_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      residual_valid <= 1'b0;
    end
    else begin
      residual_valid <= pred_valid;
    end
  end

  always_ff @(posedge residual_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      residual_data[9*lane +: 9] <= {1'b0, orig_data[8*lane +: 8]} - {1'b0, pred_data[8*lane +: 8]};
    end
    residual_side <= pred_side;
  end

  // ============================================================================
  // Carry line
  // ============================================================================

  // Stage 0 holds the beat beside its residual, the last stage meets the
  // inverse transform's output of the same beat.
  logic [DEPTH-1:0]       stage_valid;
  logic [DEPTH-1:0]       stage_clk;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic        stage_enable;
    logic [63:0] data;
    logic [63:0] data_in;

    if (s == 0) begin : g_head
      assign stage_enable = pred_valid | core_rst;
      assign data_in      = {orig_data, pred_data};
    end
    else begin : g_tail
      assign stage_enable = stage_valid[s-1] | core_rst;
      assign data_in      = g_stage[s-1].data;
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      data <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[DEPTH-2:0], pred_valid};
    end
  end

  assign carry_valid = stage_valid[DEPTH-1];
  assign carry_pred  = g_stage[DEPTH-1].data[31:0];
  assign carry_orig  = g_stage[DEPTH-1].data[63:32];

endmodule
