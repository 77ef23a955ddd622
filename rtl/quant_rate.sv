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

  localparam int LANES   = 4;
  localparam int LATENCY = 2;

  localparam logic [14:0] QUANT_SCALE [6] = '{15'd26214, 15'd23302, 15'd20560, 15'd18396, 15'd16384, 15'd14564};

  // Sideband fields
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
  logic       operand_clk;
  logic       level_clk;
  logic       index_clk;
  logic       sum_clk;
  logic       leaf_total_clk;
  logic       block_total_clk;
  logic       event_clk;

  logic       operand_valid;
  logic       index_valid;
  logic       sum_valid;
  logic       sum_block;
  logic       sum_first;
  logic       sum_last;
  logic [3:0] sum_handle;

  // Valid flags, open while any beat is in flight
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | coef_valid | operand_valid | level_valid | index_valid | sum_valid | rate_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Multiplier operands
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (coef_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (operand_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (level_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (index_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_leaf_total_gate (
    .clk         (clk),
    .enable      ((sum_valid & ~sum_block) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (leaf_total_clk)
  );

  clock_gate u_block_total_gate (
    .clk         (clk),
    .enable      ((sum_valid & sum_block) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (block_total_clk)
  );

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      ((sum_valid & sum_last) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // ============================================================================
  // Valid pipeline
  // ============================================================================

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      operand_valid <= 1'b0;
      level_valid   <= 1'b0;
      index_valid   <= 1'b0;
      sum_valid     <= 1'b0;
      rate_valid    <= 1'b0;
    end else begin
      operand_valid <= coef_valid;
      level_valid   <= operand_valid;
      index_valid   <= level_valid;
      sum_valid     <= index_valid;
      rate_valid    <= sum_valid & sum_last;
    end
  end

  // ============================================================================
  // Stage 1: operands
  // ============================================================================

  // Step parameters of the beat's size and qp
  logic [2:0]  log2_size;
  logic [3:0]  qp_period;
  logic [3:0]  step_shift;

  assign log2_size  = {1'b0, coef_side[SIDE_SIZE_MSB:SIDE_SIZE_LSB]} + 3'd2;
  assign qp_period  = 4'(qp / 6);
  assign step_shift = qp_period + 4'd4 - {1'b0, log2_size};

  // Every Q is even. Scaling Q / 2 up by 2^(10 - step) makes the final shift
  // 26 bits for every qp and size, so no shifter follows the multiplier.
  logic [23:0] step_scale;

  assign step_scale = 24'(QUANT_SCALE[qp % 6] >> 1) << (4'd10 - step_shift);

  logic signed [15:0] operand_coef [LANES];
  logic [23:0]        operand_scale;
  logic [13:0]        operand_side;

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_coef[lane] <= coef_data[16*lane +: 16];
    end
    operand_scale <= step_scale;
    operand_side  <= coef_side;
  end

  // ============================================================================
  // Stage 2: scale and round
  // ============================================================================

  // The sign goes into the offset: sign(c) * ((|c| * Q + f) >> b) equals
  // (c * Q + g) >>> b with g = f for c >= 0 and g = 2^b - 1 - f for c < 0.
  // Scaled as above, g becomes 171 * 2^17 or 341 * 2^17 - 1 for every qp and
  // size. The clamp at 32767 never acts, because |c| * Q + f stays below 2^30
  // and b is at least 17, so levels stay within 14 bits.
  localparam logic signed [40:0] ROUND_POSITIVE = 41'sd171 <<< 17;
  localparam logic signed [40:0] ROUND_NEGATIVE = (41'sd341 <<< 17) - 41'sd1;

  logic signed [24:0] scale;
  logic signed [40:0] scaled      [LANES];
  logic signed [14:0] level_value [LANES];

  assign scale = $signed({1'b0, operand_scale});

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled[lane]      = operand_coef[lane] * scale + (operand_coef[lane][15] ? ROUND_NEGATIVE : ROUND_POSITIVE);
      level_value[lane] = scaled[lane][40:26];
    end
  end

  always_ff @(posedge level_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      level_data[16*lane +: 16] <= 16'(level_value[lane]);
    end
    level_side <= operand_side;
  end

  // ============================================================================
  // Stage 3: rate table index
  // ============================================================================

  logic [14:0] magnitude [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] = level_data[16*lane + 15] ? 15'(-level_data[16*lane +: 15]) : level_data[16*lane +: 15];
    end
  end

  logic       index_block;
  logic       index_first;
  logic       index_last;
  logic [3:0] index_handle;

  always_ff @(posedge index_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rate_index[6*lane +: 6] <= (magnitude[lane] > 15'd63) ? 6'd63 : magnitude[lane][5:0];
    end
    index_block  <= level_side[SIDE_SIZE_MSB:SIDE_SIZE_LSB] != 2'd0;
    index_first  <= level_side[SIDE_FIRST];
    index_last   <= level_side[SIDE_LAST];
    index_handle <= level_side[SIDE_HANDLE_MSB:SIDE_HANDLE_LSB];
  end

  // ============================================================================
  // Stage 4: beat rate
  // ============================================================================

  logic [13:0] sum_rate;

  always_ff @(posedge sum_clk) begin
    sum_rate   <= 14'(rate_value[11:0]) + 14'(rate_value[23:12]) + 14'(rate_value[35:24]) + 14'(rate_value[47:36]);
    sum_block  <= index_block;
    sum_first  <= index_first;
    sum_last   <= index_last;
    sum_handle <= index_handle;
  end

  // ============================================================================
  // Stage 5: TU totals and event
  // ============================================================================

  // Beats of one path never interleave with another TU of the same path, so
  // one total a path is enough.
  logic [19:0] leaf_total;
  logic [19:0] block_total;
  logic        event_block;

  always_ff @(posedge leaf_total_clk) begin
    leaf_total <= (sum_first ? 20'd0 : leaf_total) + 20'(sum_rate);
  end

  always_ff @(posedge block_total_clk) begin
    block_total <= (sum_first ? 20'd0 : block_total) + 20'(sum_rate);
  end

  always_ff @(posedge event_clk) begin
    event_block <= sum_block;
    rate_handle <= sum_handle;
  end

  assign rate_sum = event_block ? block_total : leaf_total;

endmodule
