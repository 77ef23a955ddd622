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

  localparam int LANES   = 4;
  localparam int LATENCY = 1;

  localparam int SIDE_SIZE_MSB   = 13;
  localparam int SIDE_SIZE_LSB   = 12;
  localparam int SIDE_HANDLE_MSB = 11;
  localparam int SIDE_HANDLE_LSB = 8;
  localparam int SIDE_FIRST      = 1;
  localparam int SIDE_LAST       = 0;

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic       control_clk;
  logic       rec_clk;
  logic       error_clk;
  logic       square_clk;
  logic       leaf_total_clk;
  logic       block_total_clk;
  logic       event_clk;

  logic       error_valid;
  logic       square_valid;
  logic       square_block;
  logic       square_first;
  logic       square_last;
  logic [3:0] square_handle;

  // Valid flags, open while any beat is in flight
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | beat_valid | rec_valid | error_valid | square_valid | ssd_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (beat_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  // Multiplier operands
  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (rec_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (error_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clock_gate u_leaf_total_gate (
    .clk         (clk),
    .enable      ((square_valid & ~square_block) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (leaf_total_clk)
  );

  clock_gate u_block_total_gate (
    .clk         (clk),
    .enable      ((square_valid & square_block) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (block_total_clk)
  );

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      ((square_valid & square_last) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // ============================================================================
  // Valid pipeline
  // ============================================================================

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      rec_valid    <= 1'b0;
      error_valid  <= 1'b0;
      square_valid <= 1'b0;
      ssd_valid    <= 1'b0;
    end else begin
      rec_valid    <= beat_valid;
      error_valid  <= rec_valid;
      square_valid <= error_valid;
      ssd_valid    <= square_valid & square_last;
    end
  end

  // ============================================================================
  // Stage 1: reconstruction
  // ============================================================================

  logic signed [16:0] sum [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane] = 17'(signed'(beat_residual[16*lane +: 16])) + $signed({9'd0, beat_pred[8*lane +: 8]});
    end
  end

  logic [31:0] rec_orig;

  always_ff @(posedge rec_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum[lane] < 17'sd0) begin
        rec_data[8*lane +: 8] <= 8'd0;
      end else if (sum[lane] > 17'sd255) begin
        rec_data[8*lane +: 8] <= 8'd255;
      end else begin
        rec_data[8*lane +: 8] <= sum[lane][7:0];
      end
    end
    rec_side <= beat_side;
    rec_orig <= beat_orig;
  end

  // ============================================================================
  // Stage 2: errors
  // ============================================================================

  logic signed [8:0] error [LANES];
  logic              error_block;
  logic              error_first;
  logic              error_last;
  logic [3:0]        error_handle;

  always_ff @(posedge error_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      error[lane] <= $signed({1'b0, rec_orig[8*lane +: 8]}) - $signed({1'b0, rec_data[8*lane +: 8]});
    end
    error_block  <= rec_side[SIDE_SIZE_MSB:SIDE_SIZE_LSB] != 2'd0;
    error_first  <= rec_side[SIDE_FIRST];
    error_last   <= rec_side[SIDE_LAST];
    error_handle <= rec_side[SIDE_HANDLE_MSB:SIDE_HANDLE_LSB];
  end

  // ============================================================================
  // Stage 3: beat squared error
  // ============================================================================

  logic signed [17:0] square [LANES];
  logic        [17:0] square_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      square[lane] = error[lane] * error[lane];
    end
  end

  always_ff @(posedge square_clk) begin
    square_sum    <= square[0] + square[1] + square[2] + square[3];
    square_block  <= error_block;
    square_first  <= error_first;
    square_last   <= error_last;
    square_handle <= error_handle;
  end

  // ============================================================================
  // Stage 4: TU totals and event
  // ============================================================================

  // Beats of one path never interleave with another TU of the same path, so
  // one total a path is enough.
  logic [23:0] leaf_total;
  logic [23:0] block_total;
  logic        event_block;

  always_ff @(posedge leaf_total_clk) begin
    leaf_total <= (square_first ? 24'd0 : leaf_total) + 24'(square_sum);
  end

  always_ff @(posedge block_total_clk) begin
    block_total <= (square_first ? 24'd0 : block_total) + 24'(square_sum);
  end

  always_ff @(posedge event_clk) begin
    event_block <= square_block;
    ssd_handle  <= square_handle;
  end

  assign ssd_sum = event_block ? block_total : leaf_total;

endmodule
