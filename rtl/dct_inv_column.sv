// ==============================================================================
// dct_inv_column.sv : inverse 8x8/16x16 DCT column stage
// ==============================================================================

module dct_inv_column (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [13:0] in_side,
  output logic        in_pop,

  output logic        claim_request,
  output logic [3:0]  claim_row_first,
  output logic [3:0]  claim_row_second,
  output logic [1:0]  claim_group,
  output logic        claim_large,
  output logic [2:0]  claim_slot,
  input  logic        claim_free,

  output logic        tu_push,
  output logic        tu_large,
  output logic [3:0]  tu_handle,
  output logic [2:0]  tu_slot,
  input  logic        tu_full,

  output logic        write_valid,
  output logic [63:0] write_data,
  output logic [3:0]  write_row,
  output logic [1:0]  write_group,
  output logic        write_large,
  output logic [2:0]  write_slot
);

  localparam int SIDE_SIZE_LSB   = 12;
  localparam int SIDE_HANDLE_LSB = 8;
  localparam int SIDE_ROW_LSB    = 4;
  localparam int SIDE_GROUP_LSB  = 2;

  // Output pairs (i, 15 - i) of a 16x16 column in write order. The order
  // makes the write sequence of one TU, composed with the raster reads of the
  // row stage, a map of period 6 (see the word addresses in inv_xform).
  localparam logic [2:0] PAIR_ORDER [8] = '{3'd0, 3'd3, 3'd5, 3'd6, 3'd7, 3'd4, 3'd2, 3'd1};

  // ============================================================================
  // Input acceptance
  // ============================================================================

  // An 8x8 group is taken as the even-indexed half of a 16-point column:
  // coefficient v goes to slot v when odd and to slot 2v when even.
  logic       fill_complete;
  logic       transfer;
  logic       in_large;
  logic [3:0] in_row;
  logic [3:0] in_slot;
  logic       in_last;

  assign in_large = in_side[SIDE_SIZE_LSB +: 2] == 2'd2;
  assign in_row   = in_side[SIDE_ROW_LSB +: 4];
  assign in_slot  = (in_large | in_row[0]) ? in_row : {in_row[2:0], 1'b0};
  assign in_last  = in_row == (in_large ? 4'd15 : 4'd7);
  assign in_pop   = in_valid & (~fill_complete | transfer);

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic compute_active;
  logic issue;
  logic second_valid;
  logic second_finish;
  logic pending_second;

  logic        control_clk;
  logic        fill_tag_clk;
  logic [15:0] fill_clk;
  logic        current_clk;
  logic        step_clk;
  logic        product_clk;
  logic        result_clk;
  logic        write_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | in_valid | fill_complete | compute_active | second_valid
                  | pending_second | write_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_fill_tag_gate (
    .clk         (clk),
    .enable      ((in_pop & (in_row == 4'd0)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (fill_tag_clk)
  );

  for (genvar slot = 0; slot < 16; slot++) begin : g_fill_gate
    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      ((in_pop & (in_slot == 4'(slot))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[slot])
    );
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (transfer | core_rst),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (transfer | issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  logic control_active;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((issue & control_active) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((second_valid & second_finish) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((second_valid & second_finish) | pending_second | core_rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // ============================================================================
  // Fill bank
  // ============================================================================

  logic signed [15:0] fill [16][4];

  for (genvar slot = 0; slot < 16; slot++) begin : g_fill
    logic signed [15:0] value [4];

    always_ff @(posedge fill_clk[slot]) begin
      for (int lane = 0; lane < 4; lane++) begin
        value[lane] <= in_data[16*lane +: 16];
      end
    end

    assign fill[slot] = value;
  end

  logic       fill_large;
  logic [3:0] fill_handle;
  logic [1:0] fill_group;
  logic       fill_first_group;

  always_ff @(posedge fill_tag_clk) begin
    fill_large       <= in_large;
    fill_handle      <= in_side[SIDE_HANDLE_LSB +: 4];
    fill_group       <= in_side[SIDE_GROUP_LSB +: 2];
    fill_first_group <= in_side[SIDE_GROUP_LSB +: 2] == 2'd0;
  end

  // ============================================================================
  // Group transfer, TU slot and TU queue
  // ============================================================================

  // A 16x16 TU takes the next of six address maps, an 8x8 TU the next
  // quarter of the memory.
  logic [3:0] compute_step;
  logic       compute_large;
  logic       compute_last;
  logic [2:0] next_map;
  logic [1:0] next_quarter;
  logic [2:0] tu_slot_held;
  logic [2:0] fill_slot;
  logic       group_ready;

  assign compute_last = compute_step == (compute_large ? 4'd15 : 4'd7);
  assign fill_slot    = fill_first_group ? (fill_large ? next_map : {1'b0, next_quarter}) : tu_slot_held;
  assign group_ready  = fill_complete & (~compute_active | compute_last) & ~(fill_first_group & tu_full);
  assign transfer     = group_ready & (~compute_active | issue);
  assign tu_push      = transfer & fill_first_group;
  assign tu_large     = fill_large;
  assign tu_handle    = fill_handle;
  assign tu_slot      = fill_slot;

  logic signed [15:0] coef [16][4];
  logic [1:0]         compute_group;
  logic [2:0]         compute_slot;

  always_ff @(posedge current_clk) begin
    coef          <= fill;
    compute_large <= fill_large;
    compute_group <= fill_group;
    compute_slot  <= fill_slot;
  end

  // ============================================================================
  // Step schedule
  // ============================================================================

  // The next step is decoded from the group that is ready to move in,
  // without the claim check: the step registers load only on a transfer or
  // an issue, and an issue with a ready group is a transfer.

  // Pair q of outputs (i, N - 1 - i) takes steps 2q and 2q + 1. For 16x16,
  // unit X sums the odd coefficients for O[i] and unit Y the even ones for
  // E[i], four terms a step; the second step adds its products to those of
  // the first, which wait in the product registers. For 8x8 both units take all their terms in the second step,
  // so that every pair finishes on an odd step and the two writes of one
  // pair never meet those of the next.
  logic [2:0] pair_index;
  logic       pair_start;

  assign pair_start       = ~compute_step[0];
  assign pair_index       = compute_large ? PAIR_ORDER[compute_step[3:1]] : compute_step[3:1];
  assign claim_request    = compute_active & pair_start;
  assign claim_row_first  = {1'b0, pair_index};
  assign claim_row_second = (compute_large ? 4'd15 : 4'd7) - {1'b0, pair_index};
  assign claim_group      = compute_group;
  assign claim_large      = compute_large;
  assign claim_slot       = compute_slot;
  assign issue            = compute_active & (~pair_start | claim_free);

  logic [3:0] next_step;
  logic       next_large;
  logic       next_phase;
  logic       next_high;
  logic [2:0] next_output;
  logic [1:0] next_inner;
  logic       next_flip;

  always_comb begin
    next_step   = group_ready ? 4'd0 : compute_step + 4'd1;
    next_large  = group_ready ? fill_large : compute_large;
    next_phase  = next_step[0];
    next_high   = next_large & next_phase;
    next_output = next_large ? PAIR_ORDER[next_step[3:1]] : next_step[3:1];
    next_inner  = next_output[2] ? ~next_output[1:0] : next_output[1:0];
    next_flip   = next_output[2];
  end

  // Unit X: O[i] from the odd coefficients, odd matrix row i (8x8: 8-point
  // odd part, row i). Unit Y: E[i], first the terms of d0, d8, d4 and d12
  // (64, 64, 83, 36), then those of d2, d6, d10 and d14 (89, 75, 50, 18,
  // 8-point odd row i or 7 - i negated). Each multiplier has fixed constants
  // and selects its operand; a negated operand is complemented and its
  // constant added back: -k x = k (~x) + k.
  localparam int X_CONSTANT [3][4] = '{'{90, 87, 80, 70}, '{57, 43, 25, 9}, '{89, 75, 50, 18}};
  localparam int Y_CONSTANT [2][4] = '{'{64, 64, 83, 36}, '{89, 75, 50, 18}};

  localparam logic [1:0] X_FIRST  = 2'd0;
  localparam logic [1:0] X_SECOND = 2'd1;
  localparam logic [1:0] X_EIGHT  = 2'd2;

  logic [2:0] odd_index  [8];
  logic [7:0] odd_negate;
  logic [1:0] eo_index   [4];
  logic [3:0] eo_negate;

  dct_odd_table u_odd_table (
    .row    (next_output),
    .index  (odd_index),
    .negate (odd_negate)
  );

  dct_eo_table u_eo_table (
    .row    (next_large ? next_inner : next_output[1:0]),
    .index  (eo_index),
    .negate (eo_negate)
  );

  logic [1:0] next_x_select;
  logic [2:0] next_x_index  [4];
  logic [3:0] next_x_negate;
  logic [1:0] next_y_index  [4];
  logic [3:0] next_y_negate;
  logic [8:0] next_x_offset;
  logic [8:0] next_y_offset;
  logic       near_swap;

  always_comb begin
    next_x_select = next_large ? (next_phase ? X_SECOND : X_FIRST) : X_EIGHT;
    for (int m = 0; m < 4; m++) begin
      if (!next_large) begin
        next_x_index[m]  = {1'b0, eo_index[m]};
        next_x_negate[m] = eo_negate[m];
      end else if (next_phase) begin
        next_x_index[m]  = odd_index[m + 4];
        next_x_negate[m] = odd_negate[m + 4];
      end else begin
        next_x_index[m]  = odd_index[m];
        next_x_negate[m] = odd_negate[m];
      end
    end

    // First step of E[i]: 83 takes d4 for i = 0, 3, 4, 7 and d12 otherwise,
    // 36 the other one; the signs follow rows 4, 8 and 12 of the matrix.
    near_swap = next_output[0] ^ next_output[1];
    if (next_high) begin
      for (int m = 0; m < 4; m++) begin
        next_y_index[m]  = eo_index[m];
        next_y_negate[m] = eo_negate[m] ^ next_flip;
      end
    end else begin
      next_y_index  = '{2'd0, 2'd0, {1'b0, near_swap}, {1'b0, ~near_swap}};
      next_y_negate = {next_output[1] ^ next_output[2],
                       next_output[0] ^ next_output[2],
                       near_swap,
                       1'b0};
    end

    next_x_offset = '0;
    next_y_offset = '0;
    for (int m = 0; m < 4; m++) begin
      next_x_offset = next_x_offset + (next_x_negate[m] ? 9'(X_CONSTANT[next_x_select][m]) : 9'd0);
      next_y_offset = next_y_offset + (next_y_negate[m] ? 9'(Y_CONSTANT[next_high][m]) : 9'd0);
    end
  end

  // ============================================================================
  // Operand registers
  // ============================================================================

  // The operands of the next step are selected and complemented a cycle
  // ahead, so that the multipliers start from registers. A new group always
  // starts at step 0 of pair 0, whose operands come straight from the fill
  // bank: d1, d3, d5 and d7 for X, d0, d8, d4 and d12 for Y.
  logic signed [15:0] next_x_operand [4][4];
  logic signed [15:0] next_y_operand [4][4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int m = 0; m < 4; m++) begin
        next_x_operand[lane][m] = coef[{next_x_index[m], 1'b1}][lane] ^ {16{next_x_negate[m]}};
      end
      if (next_high) begin
        for (int m = 0; m < 4; m++) begin
          next_y_operand[lane][m] = coef[{next_y_index[m], 2'b10}][lane] ^ {16{next_y_negate[m]}};
        end
      end else begin
        next_y_operand[lane][0] = coef[0][lane];
        next_y_operand[lane][1] = coef[8][lane] ^ {16{next_y_negate[1]}};
        next_y_operand[lane][2] = (next_y_index[2][0] ? coef[12][lane] : coef[4][lane]) ^ {16{next_y_negate[2]}};
        next_y_operand[lane][3] = (next_y_index[3][0] ? coef[12][lane] : coef[4][lane]) ^ {16{next_y_negate[3]}};
      end
      if (group_ready) begin
        for (int m = 0; m < 4; m++) begin
          next_x_operand[lane][m] = fill[2 * m + 1][lane];
        end
        next_y_operand[lane] = '{fill[0][lane], fill[8][lane], fill[4][lane], fill[12][lane]};
      end
    end
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (((transfer | issue) & (next_large | next_phase)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  logic signed [15:0] x_operand [4][4];
  logic signed [15:0] y_operand [4][4];

  always_ff @(posedge operand_clk) begin
    x_operand <= next_x_operand;
    y_operand <= next_y_operand;
  end

  // Each lane has its own copy of the constant sets, which fan out to every
  // partial product of the lane.
  logic        control_phase;
  logic        control_high       [4][2];
  logic        control_accumulate [4][2];
  logic        control_x_first    [4][2];
  logic        control_x_second   [4][2];
  logic [8:0]  control_x_offset;
  logic [8:0]  control_y_offset;

  always_ff @(posedge step_clk) begin
    compute_step     <= next_step;
    control_phase    <= next_phase;
    control_high       <= '{4{'{2{next_high}}}};
    control_accumulate <= '{4{'{2{next_high}}}};
    control_active   <= next_large | next_phase;
    control_x_first    <= '{4{'{2{next_x_select == X_FIRST}}}};
    control_x_second   <= '{4{'{2{next_x_select == X_SECOND}}}};
    control_x_offset <= next_x_offset;
    control_y_offset <= next_y_offset;
  end

  // ============================================================================
  // Stage 1: products
  // ============================================================================

  // Each unit keeps its sum in two halves, which stage 2 adds.
  logic signed [24:0] product_x_low  [4];
  logic signed [24:0] product_x_high [4];
  logic signed [24:0] product_y_low  [4];
  logic signed [24:0] product_y_high [4];
  logic signed [24:0] x_low          [4];
  logic signed [24:0] x_high         [4];
  logic signed [24:0] y_low          [4];
  logic signed [24:0] y_high         [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [24:0] x_products_low;
    logic signed [24:0] x_products_high;

    dct_odd_unit #(.WIDTH(16)) u_x_unit (
      .operand     (x_operand[lane]),
      .first       (control_x_first[lane]),
      .second      (control_x_second[lane]),
      .sum_low     (x_products_low),
      .sum_high    (x_products_high)
    );

    // 64 | 89, 64 | 75, 83 | 50 and 36 | 18 as rows of shifts
    logic signed [24:0] y [4];
    logic signed [24:0] y_products_low;
    logic signed [24:0] y_products_high;
    logic               low_high;
    logic               high_high;
    logic               x_add;
    logic               y_add;

    // Each half has its own copy of the constant set, and each unit its own
    // copy of the second-step flag
    always_comb begin
      low_high  = control_high[lane][0];
      high_high = control_high[lane][1];
      x_add     = control_accumulate[lane][0];
      y_add     = control_accumulate[lane][1];
      for (int m = 0; m < 4; m++) begin
        y[m] = 25'(y_operand[lane][m]);
      end
      y_products_low  = (y[0] <<< 6) + (low_high ? (y[0] <<< 4) + (y[0] <<< 3) + y[0] : 25'sd0)
                      + (y[1] <<< 6) + (low_high ? (y[1] <<< 3) + (y[1] <<< 1) + y[1] : 25'sd0);
      y_products_high = (high_high ? (y[2] <<< 5) : (y[2] <<< 6)) + (y[2] <<< 4) + (y[2] <<< 1)
                      + (high_high ? 25'sd0 : y[2])
                      + (high_high ? (y[3] <<< 4) : (y[3] <<< 5))
                      + (high_high ? (y[3] <<< 1) : (y[3] <<< 2));
    end

    // The second step of a 16x16 pair adds to the first
    assign x_low[lane]  = x_products_low + (x_add ? product_x_low[lane] : 25'sd0);
    assign x_high[lane] = x_products_high + 25'(control_x_offset) + (x_add ? product_x_high[lane] : 25'sd0);
    assign y_low[lane]  = y_products_low + (y_add ? product_y_low[lane] : 25'sd0);
    assign y_high[lane] = y_products_high + 25'(control_y_offset) + (y_add ? product_y_high[lane] : 25'sd0);
  end

  always_ff @(posedge product_clk) begin
    product_x_low  <= x_low;
    product_x_high <= x_high;
    product_y_low  <= y_low;
    product_y_high <= y_high;
  end

  logic [3:0] second_row_first;
  logic [3:0] second_row_second;
  logic [1:0] second_group;
  logic       second_large;
  logic [2:0] second_slot;

  always_ff @(posedge step_clk) begin
    if (issue) begin
      second_finish     <= control_phase;
      second_row_first  <= {1'b0, pair_index};
      second_row_second <= (compute_large ? 4'd15 : 4'd7) - {1'b0, pair_index};
      second_group      <= compute_group;
      second_large      <= compute_large;
      second_slot       <= compute_slot;
    end
  end

  // ============================================================================
  // Stage 2: butterfly, round, shift by 7 and clip
  // ============================================================================

  function automatic logic [15:0] clip_16(input logic signed [27:0] value);
    logic signed [20:0] shifted;
    shifted = 21'((value + 28'sd64) >>> 7);
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -21'sd32768) begin
      return 16'h8000;
    end
    return 16'(shifted);
  endfunction

  logic signed [27:0] odd_total  [4];
  logic signed [27:0] even_total [4];
  logic [63:0]        first_word;
  logic [63:0]        second_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      odd_total[lane]  = 28'(product_x_low[lane]) + 28'(product_x_high[lane]);
      even_total[lane] = 28'(product_y_low[lane]) + 28'(product_y_high[lane]);
      first_word[16*lane +: 16]  = clip_16(even_total[lane] + odd_total[lane]);
      second_word[16*lane +: 16] = clip_16(even_total[lane] - odd_total[lane]);
    end
  end

  // The second output of a pair is written one cycle after the first
  logic [63:0] held_word;
  logic [3:0]  held_row;

  always_ff @(posedge result_clk) begin
    held_word <= second_word;
    held_row  <= second_row_second;
  end

  always_ff @(posedge write_clk) begin
    if (pending_second) begin
      write_data <= held_word;
      write_row  <= held_row;
    end else begin
      write_data  <= first_word;
      write_row   <= second_row_first;
      write_group <= second_group;
      write_large <= second_large;
      write_slot  <= second_slot;
    end
  end

  // ============================================================================
  // Control
  // ============================================================================

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      fill_complete  <= 1'b0;
      compute_active <= 1'b0;
      second_valid   <= 1'b0;
      pending_second <= 1'b0;
      write_valid    <= 1'b0;
      next_map       <= 3'd0;
      next_quarter   <= 2'd0;
    end else begin
      fill_complete  <= (fill_complete & ~transfer) | (in_pop & in_last);
      compute_active <= transfer | (compute_active & ~(compute_last & issue));
      second_valid   <= issue;
      pending_second <= second_valid & second_finish;
      write_valid    <= (second_valid & second_finish) | pending_second;
      if (tu_push) begin
        tu_slot_held <= fill_slot;
        if (fill_large) begin
          next_map <= next_map == 3'd5 ? 3'd0 : next_map + 3'd1;
        end else begin
          next_quarter <= next_quarter + 2'd1;
        end
      end
    end
  end

endmodule
