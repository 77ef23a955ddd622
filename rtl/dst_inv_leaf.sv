// ==============================================================================
// dst_inv_leaf.sv : inverse 4x4 DST with register transpose
// ==============================================================================

module dst_inv_leaf (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [13:0] in_side,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [13:0] out_side
);

  // First coefficient row in to first residual row out
  localparam int LATENCY = 6;

  localparam int SIDE_HANDLE_LSB = 8;
  localparam int SIDE_ROW_LSB    = 4;

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic       column_active;
  logic [1:0] column_row;
  logic       row_active;
  logic [1:0] row_index;
  logic [1:0] in_row;

  assign in_row = in_side[SIDE_ROW_LSB +: 2];

  logic       control_clk;
  logic [2:0] input_clk;
  logic       combine_clk;
  logic       column_clk;
  logic       row_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | in_valid | column_active | row_active | out_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_input_gate
    clock_gate u_input_gate (
      .clk         (clk),
      .enable      ((in_valid & (in_row == 2'(row))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (input_clk[row])
    );
  end

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      ((in_valid & (in_row == 2'd3)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // ============================================================================
  // Control
  // ============================================================================

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      column_active <= 1'b0;
      column_row    <= 2'd0;
      row_active    <= 1'b0;
      row_index     <= 2'd0;
      out_valid     <= 1'b0;
    end else begin
      if (in_valid & (in_row == 2'd3)) begin
        column_active <= 1'b1;
        column_row    <= 2'd0;
      end else begin
        column_active <= column_active & (column_row != 2'd3);
        column_row    <= column_row + 2'd1;
      end
      row_active <= column_active;
      row_index  <= column_row;
      out_valid  <= row_active;
    end
  end

  // ============================================================================
  // Coefficient rows 0 to 2
  // ============================================================================

  logic signed [15:0] coef_reg [3][4];

  for (genvar row = 0; row < 3; row++) begin : g_coef_reg
    logic signed [15:0] value [4];

    always_ff @(posedge input_clk[row]) begin
      for (int u = 0; u < 4; u++) begin
        value[u] <= in_data[16*u +: 16];
      end
    end

    assign coef_reg[row] = value;
  end

  // ============================================================================
  // Column butterfly, with row 3 taken from the input
  // ============================================================================

  // Column sums take the form 29 a + 55 b + 74 c, with a, b and c chosen per
  // output row from these five combinations of the column.
  logic signed [15:0] last_row  [4];
  logic signed [16:0] sum_02    [4];
  logic signed [16:0] sum_23    [4];
  logic signed [16:0] diff_03   [4];
  logic signed [15:0] odd       [4];
  logic signed [17:0] alternate [4];
  logic [3:0]         handle_column;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      last_row[u] = in_data[16*u +: 16];
    end
  end

  always_ff @(posedge combine_clk) begin
    for (int u = 0; u < 4; u++) begin
      sum_02[u]    <= 17'(coef_reg[0][u]) + 17'(coef_reg[2][u]);
      sum_23[u]    <= 17'(coef_reg[2][u]) + 17'(last_row[u]);
      diff_03[u]   <= 17'(coef_reg[0][u]) - 17'(last_row[u]);
      odd[u]       <= coef_reg[1][u];
      alternate[u] <= 18'(coef_reg[0][u]) - 18'(coef_reg[2][u]) + 18'(last_row[u]);
    end
    handle_column <= in_side[SIDE_HANDLE_LSB +: 4];
  end

  // ============================================================================
  // Partial sums, one intermediate row ahead
  // ============================================================================

  // The terms 29 a + 55 b of a row and its third operand c are registered
  // in the cycle before its column sum. Row 0 takes them straight from the
  // coefficient rows, rows 1 to 3 from the combinations.
  //   row 0: 29 (c0 + c2) + 55 (c2 + c3) + 74 c1
  //   row 1: 29 (-(c2 + c3)) + 55 (c0 - c3) + 74 c1
  //   row 2: 74 (c0 - c2 + c3)
  //   row 3: 29 (c0 - c3) + 55 (c0 + c2) + 74 (-c1)
  logic               partial_load;
  logic               partial_clk;
  logic signed [24:0] next_partial [4];
  logic signed [17:0] next_term    [4];

  assign partial_load = in_valid & (in_row == 2'd3);

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load | (column_active & (column_row != 2'd3)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      if (partial_load) begin
        next_partial[u] = 25'sd29 * (25'(coef_reg[0][u]) + 25'(coef_reg[2][u]))
                        + 25'sd55 * (25'(coef_reg[2][u]) + 25'(last_row[u]));
        next_term[u]    = 18'(coef_reg[1][u]);
      end else begin
        case (column_row)
          2'd0: begin
            next_partial[u] = 25'sd55 * 25'(diff_03[u]) - 25'sd29 * 25'(sum_23[u]);
            next_term[u]    = 18'(odd[u]);
          end
          2'd1: begin
            next_partial[u] = '0;
            next_term[u]    = alternate[u];
          end
          default: begin
            next_partial[u] = 25'sd29 * 25'(diff_03[u]) + 25'sd55 * 25'(sum_02[u]);
            next_term[u]    = -18'(odd[u]);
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
  // Column pass, one intermediate row a cycle
  // ============================================================================

  logic signed [26:0] column_sum  [4];
  logic signed [19:0] column_wide [4];
  logic signed [15:0] column_clip [4];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      column_sum[u]  = 27'(partial[u]) + 27'sd74 * 27'(term[u]) + 27'sd64;
      column_wide[u] = 20'(column_sum[u] >>> 7);
      if (column_wide[u] > 20'sd32767) begin
        column_clip[u] = 16'sd32767;
      end else if (column_wide[u] < -20'sd32768) begin
        column_clip[u] = -16'sd32768;
      end else begin
        column_clip[u] = 16'(column_wide[u]);
      end
    end
  end

  logic signed [15:0] middle_reg [4];
  logic [3:0]         handle_row;

  always_ff @(posedge column_clk) begin
    middle_reg <= column_clip;
    handle_row <= handle_column;
  end

  // ============================================================================
  // Row pass
  // ============================================================================

  logic signed [24:0] row_sum [4];

  always_comb begin
    row_sum[0] = 25'sd29 * middle_reg[0] + 25'sd74 * middle_reg[1] + 25'sd84 * middle_reg[2] + 25'sd55 * middle_reg[3];
    row_sum[1] = 25'sd55 * middle_reg[0] + 25'sd74 * middle_reg[1] - 25'sd29 * middle_reg[2] - 25'sd84 * middle_reg[3];
    row_sum[2] = 25'sd74 * middle_reg[0] - 25'sd74 * middle_reg[2] + 25'sd74 * middle_reg[3];
    row_sum[3] = 25'sd84 * middle_reg[0] - 25'sd74 * middle_reg[1] + 25'sd55 * middle_reg[2] - 25'sd29 * middle_reg[3];
  end

  always_ff @(posedge row_clk) begin
    for (int x = 0; x < 4; x++) begin
      out_data[16*x +: 16] <= 16'((row_sum[x] + 25'sd2048) >>> 12);
    end
    out_side <= {2'd0, handle_row, 2'd0, row_index, 2'd0, row_index == 2'd0, row_index == 2'd3};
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
  ) else $error("dst_inv_leaf: first residual row not %0d cycles after the first coefficient row", LATENCY);
`endif

endmodule
