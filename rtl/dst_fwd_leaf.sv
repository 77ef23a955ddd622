// ==============================================================================
// dst_fwd_leaf.sv : forward 4x4 DST with register transpose
// ==============================================================================

module dst_fwd_leaf (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        in_valid,
  input  logic [35:0] in_data,
  input  logic [13:0] in_side,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [13:0] out_side
);

  // First residual row in to first coefficient row out
  localparam int LATENCY = 6;

  localparam int SIDE_HANDLE_LSB = 8;
  localparam int SIDE_ROW_LSB    = 4;

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic       rows_complete;
  logic       column_active;
  logic [1:0] column_row;
  logic [1:0] in_row;

  assign in_row = in_side[SIDE_ROW_LSB +: 2];

  logic       control_clk;
  logic [3:0] row_clk;
  logic       combine_clk;
  logic       column_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | in_valid | rows_complete | column_active | out_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  for (genvar row = 0; row < 4; row++) begin : g_row_gate
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((in_valid & (in_row == 2'(row))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );
  end

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (rows_complete | core_rst),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // ============================================================================
  // Control
  // ============================================================================

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      rows_complete <= 1'b0;
      column_active <= 1'b0;
      column_row    <= 2'd0;
      out_valid     <= 1'b0;
    end else begin
      rows_complete <= in_valid & (in_row == 2'd3);
      out_valid     <= column_active;
      if (rows_complete) begin
        column_active <= 1'b1;
        column_row    <= 2'd0;
      end else begin
        column_active <= column_active & (column_row != 2'd3);
        column_row    <= column_row + 2'd1;
      end
    end
  end

  // ============================================================================
  // Row pass, straight from the residual register
  // ============================================================================

  logic signed [8:0]  residual [4];
  logic signed [17:0] row_sum  [4];
  logic signed [15:0] row_coef [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      residual[x] = in_data[9*x +: 9];
    end
    row_sum[0] = 18'sd29 * residual[0] + 18'sd55 * residual[1] + 18'sd74 * residual[2] + 18'sd84 * residual[3];
    row_sum[1] = 18'sd74 * residual[0] + 18'sd74 * residual[1] - 18'sd74 * residual[3];
    row_sum[2] = 18'sd84 * residual[0] - 18'sd29 * residual[1] - 18'sd74 * residual[2] + 18'sd55 * residual[3];
    row_sum[3] = 18'sd55 * residual[0] - 18'sd84 * residual[1] + 18'sd74 * residual[2] - 18'sd29 * residual[3];
    for (int u = 0; u < 4; u++) begin
      row_coef[u] = 16'((row_sum[u] + 18'sd1) >>> 1);
    end
  end

  // Row registers, one gate per row
  logic signed [15:0] row_reg [4][4];
  logic [3:0]         handle_rows;

  for (genvar row = 0; row < 4; row++) begin : g_row_reg
    logic signed [15:0] value [4];

    always_ff @(posedge row_clk[row]) begin
      value <= row_coef;
    end

    assign row_reg[row] = value;
  end

  always_ff @(posedge row_clk[3]) begin
    handle_rows <= in_side[SIDE_HANDLE_LSB +: 4];
  end

  // ============================================================================
  // Column butterfly
  // ============================================================================

  // Column sums take the form 29 a + 55 b + 74 c, with a, b and c chosen per
  // output row from these five combinations of the column.
  logic signed [16:0] sum_03     [4];
  logic signed [16:0] sum_13     [4];
  logic signed [16:0] diff_01    [4];
  logic signed [15:0] middle     [4];
  logic signed [17:0] alternate  [4];
  logic [3:0]         handle_column;

  always_ff @(posedge combine_clk) begin
    for (int u = 0; u < 4; u++) begin
      sum_03[u]    <= 17'(row_reg[0][u]) + 17'(row_reg[3][u]);
      sum_13[u]    <= 17'(row_reg[1][u]) + 17'(row_reg[3][u]);
      diff_01[u]   <= 17'(row_reg[0][u]) - 17'(row_reg[1][u]);
      middle[u]    <= row_reg[2][u];
      alternate[u] <= 18'(row_reg[0][u]) + 18'(row_reg[1][u]) - 18'(row_reg[3][u]);
    end
    handle_column <= handle_rows;
  end

  // ============================================================================
  // Partial sums, one coefficient row ahead
  // ============================================================================

  // The terms 29 a + 55 b of a row and its third operand c are registered
  // in the cycle before its column sum. Row 0 takes them straight from the
  // row registers, rows 1 to 3 from the combinations.
  //   row 0: 29 (r0 + r3) + 55 (r1 + r3) + 74 r2
  //   row 1: 74 (r0 + r1 - r3)
  //   row 2: 29 (r0 - r1) + 55 (r0 + r3) + 74 (-r2)
  //   row 3: 29 (-(r1 + r3)) + 55 (r0 - r1) + 74 r2
  logic               partial_clk;
  logic signed [24:0] next_partial [4];
  logic signed [17:0] next_term    [4];

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (rows_complete | (column_active & (column_row != 2'd3)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (rows_complete) begin
        next_partial[u] = 25'sd29 * (25'(row_reg[0][u]) + 25'(row_reg[3][u]))
                        + 25'sd55 * (25'(row_reg[1][u]) + 25'(row_reg[3][u]));
        next_term[u]    = 18'(row_reg[2][u]);
      end else begin
        case (column_row)
          2'd0: begin
            next_partial[u] = '0;
            next_term[u]    = alternate[u];
          end
          2'd1: begin
            next_partial[u] = 25'sd29 * 25'(diff_01[u]) + 25'sd55 * 25'(sum_03[u]);
            next_term[u]    = -18'(middle[u]);
          end
          default: begin
            next_partial[u] = 25'sd55 * 25'(diff_01[u]) - 25'sd29 * 25'(sum_13[u]);
            next_term[u]    = 18'(middle[u]);
          end
        endcase
      end
    end
  end

  logic signed [24:0] partial [4];
  logic signed [17:0] term    [4];

  always_ff @(posedge partial_clk) begin
    partial <= next_partial;
    term    <= next_term;
  end

  // ============================================================================
  // Column pass, one coefficient row a cycle
  // ============================================================================

  logic signed [26:0] column_sum [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      column_sum[u] = 27'(partial[u]) + 27'sd74 * 27'(term[u]) + 27'sd128;
    end
  end

  always_ff @(posedge column_clk) begin
    for (int u = 0; u < 4; u++) begin
      out_data[16*u +: 16] <= 16'(column_sum[u] >>> 8);
    end
    out_side <= {2'd0, handle_column, 2'd0, column_row, 2'd0, column_row == 2'd0, column_row == 2'd3};
  end

  // ============================================================================
  // Checks
  // ============================================================================

`ifndef SYNTHESIS
  // Checks arm once the synchronized reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || (core_rst === 1'b1);
  end

  logic [LATENCY-1:0] first_delay;

  always_ff @(posedge clk) begin
    first_delay <= core_rst ? '0 : {first_delay[LATENCY-2:0], in_valid & (in_row == 2'd0)};
  end

  fixed_latency : assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0) first_delay[LATENCY-1] |-> (out_valid & out_side[1])
  ) else $error("dst_fwd_leaf: first coefficient row not %0d cycles after the first residual row", LATENCY);
`endif

endmodule
