// ==============================================================================
// block_front.sv : block residual and prediction write fork
// ==============================================================================

module block_front (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,
  input  logic        busy,

  input  logic        pred_valid,
  output logic        pred_ready,
  input  logic [31:0] pred_data,
  input  logic [13:0] pred_side,

  input  logic        orig_valid,
  input  logic [63:0] orig_word,
  output logic        orig_pop,

  output logic        store_valid,
  input  logic        store_ready,

  output logic        residual_valid,
  input  logic        residual_ready,
  output logic [35:0] residual_data,
  output logic [13:0] residual_side
);

  logic front_clk;
  logic slot_free;
  logic take;
  logic [31:0] orig_half;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // Join prediction, original and the pool write
  assign slot_free   = ~residual_valid | residual_ready;
  assign store_valid = busy & pred_valid & orig_valid & slot_free;
  assign take        = store_valid & store_ready;
  assign pred_ready  = take;
  assign orig_pop    = take & pred_side[2];
  assign orig_half   = pred_side[2] ? orig_word[63:32] : orig_word[31:0];

  always_ff @(posedge front_clk) begin
    if (core_rst) begin
      residual_valid <= 1'b0;
    end
    else if (take) begin
      residual_valid <= 1'b1;
    end
    else if (residual_ready) begin
      residual_valid <= 1'b0;
    end
  end

  always_ff @(posedge front_clk) begin
    if (take) begin
      for (int lane = 0; lane < 4; lane++) begin
        residual_data[9*lane +: 9] <= {1'b0, orig_half[8*lane +: 8]} - {1'b0, pred_data[8*lane +: 8]};
      end
      residual_side <= pred_side;
    end
  end

endmodule
