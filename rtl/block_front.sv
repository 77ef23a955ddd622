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

  logic        front_clk;
  logic        take;
  logic [31:0] orig_half;
  logic [35:0] difference;
  logic        skid_valid;
  logic [35:0] skid_data;
  logic [13:0] skid_side;
  logic        main_open;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // Join prediction, original and the pool write. A skid entry behind the
  // output keeps the forward transform's ready off the join.
  assign store_valid = busy & pred_valid & orig_valid & ~skid_valid;
  assign take        = store_valid & store_ready;
  assign pred_ready  = take;
  assign orig_pop    = take & pred_side[2];
  assign orig_half   = pred_side[2] ? orig_word[63:32] : orig_word[31:0];
  assign main_open   = ~residual_valid | residual_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      difference[9*lane +: 9] = {1'b0, orig_half[8*lane +: 8]} - {1'b0, pred_data[8*lane +: 8]};
    end
  end

  always_ff @(posedge front_clk) begin
    if (core_rst) begin
      residual_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end
    else if (main_open) begin
      residual_valid <= skid_valid | take;
      skid_valid     <= 1'b0;
    end
    else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge front_clk) begin
    if (main_open && skid_valid) begin
      residual_data <= skid_data;
      residual_side <= skid_side;
    end
    else if (main_open && take) begin
      residual_data <= difference;
      residual_side <= pred_side;
    end
    if (!main_open && take) begin
      skid_data <= difference;
      skid_side <= pred_side;
    end
  end

endmodule
