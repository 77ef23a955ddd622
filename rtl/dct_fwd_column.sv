// ==============================================================================
// dct_fwd_column.sv : forward 8x8/16x16 DCT column pass
// ==============================================================================

module dct_fwd_column (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        tu_valid,
  input  logic        tu_large,
  input  logic [3:0]  tu_handle,
  input  logic [1:0]  tu_slot,
  output logic        tu_pop,

  output logic        read_request,
  output logic [3:0]  read_row,
  output logic [1:0]  read_group,
  output logic        read_large,
  output logic [1:0]  read_slot,
  input  logic        read_allowed,
  output logic        read_enable,
  input  logic [63:0] read_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [13:0] out_side
);

  localparam int FIFO_DEPTH = 3;

  // ============================================================================
  // Control state
  // ============================================================================

  logic       read_active;
  logic [3:0] read_handle;
  logic       pending;
  logic       consume;
  logic       fill_complete;
  logic       transfer;
  logic       compute_active;
  logic [3:0] compute_step;
  logic       compute_large;
  logic       issue;
  logic       stall;
  logic       second_valid;
  logic [1:0] fifo_count;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;

  // ============================================================================
  // Memory reads
  // ============================================================================

  // The macro keeps its read data until the next read, so a read waits until
  // the previous word has moved into the fill bank.
  logic read_last_row;
  logic read_last_group;

  assign read_last_row   = read_row == (read_large ? 4'd15 : 4'd7);
  assign read_last_group = read_group == (read_large ? 2'd3 : 2'd1);
  assign read_request    = read_active & (~pending | consume);
  assign read_enable     = read_request & read_allowed;
  assign tu_pop          = tu_valid & (~read_active | (read_enable & read_last_row & read_last_group));

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic        control_clk;
  logic        pending_clk;
  logic        fill_tag_clk;
  logic [7:0]  even_clk;
  logic [7:0]  odd_clk;
  logic        current_clk;
  logic        step_clk;
  logic        product_x_clk;
  logic        product_y_clk;
  logic        hold_clk;
  logic [FIFO_DEPTH-1:0] entry_clk;

  logic        control_x_active;
  logic        control_y_active;
  logic        second_load_hold;
  logic [3:0]  pending_row;
  logic        pending_large;
  logic        pending_pair;
  logic [2:0]  pending_index;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | tu_valid | read_active | pending | fill_complete | compute_active
                  | second_valid | (fifo_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  clock_gate u_fill_tag_gate (
    .clk         (clk),
    .enable      ((consume & (pending_row == 4'd0)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (fill_tag_clk)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : g_fill_gate
    clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((consume & (pending_index == 3'(slot))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (even_clk[slot])
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((consume & pending_pair & (pending_index == 3'(slot))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (odd_clk[slot])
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

  // Product registers are the multiplier outputs, and their operands follow
  // the current bank and the step registers, which move only while a group
  // is being computed.
  clock_gate u_product_x_gate (
    .clk         (clk),
    .enable      ((issue & control_x_active) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_x_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((second_valid & second_load_hold) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_product_y_gate (
    .clk         (clk),
    .enable      ((issue & control_y_active) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_y_clk)
  );

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry_gate
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((second_valid & (fifo_write == 2'(entry))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );
  end

  // ============================================================================
  // Read sequencing
  // ============================================================================

  logic pending_first_group;
  logic pending_last_group;
  logic [1:0] pending_group;
  logic [3:0] pending_handle;
  logic       pending_last_row;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      read_active <= 1'b0;
      read_row    <= 4'd0;
      read_group  <= 2'd0;
      pending     <= 1'b0;
    end else begin
      pending <= read_enable | (pending & ~consume);
      if (tu_pop) begin
        read_active <= 1'b1;
        read_large  <= tu_large;
        read_slot   <= tu_slot;
        read_handle <= tu_handle;
        read_row    <= 4'd0;
        read_group  <= 2'd0;
      end else if (read_enable) begin
        read_row <= read_last_row ? 4'd0 : read_row + 4'd1;
        if (read_last_row) begin
          read_group  <= read_group + 2'd1;
          read_active <= ~read_last_group;
        end
      end
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_row         <= read_row;
    pending_group       <= read_group;
    pending_large       <= read_large;
    pending_handle      <= read_handle;
    pending_first_group <= read_group == 2'd0;
    pending_last_group  <= read_last_group;
    pending_last_row    <= read_last_row;
  end

  // ============================================================================
  // Fill bank with the first butterfly
  // ============================================================================

  // Rows y < N/2 are stored; row y >= N/2 meets its partner i = N - 1 - y:
  // even[i] becomes e[i] + e[N-1-i] and odd[i] e[i] - e[N-1-i].
  // The partner N - 1 - y of a row in the second half is ~y[2:0] for both
  // sizes.
  logic pending_store;

  assign pending_store   = pending_large ? ~pending_row[3] : ~pending_row[2];
  assign pending_pair    = ~pending_store;
  assign pending_index   = pending_store ? pending_row[2:0] : ~pending_row[2:0];
  assign consume         = pending & (~fill_complete | transfer);

  logic signed [16:0] fill_even [8][4];
  logic signed [16:0] fill_odd  [8][4];
  logic signed [15:0] word      [4];
  logic signed [16:0] partner   [4];
  logic signed [16:0] pair_sum  [4];
  logic signed [16:0] pair_diff [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      word[lane]      = read_data[16*lane +: 16];
      partner[lane]   = fill_even[pending_index][lane];
      pair_sum[lane]  = pending_store ? 17'(word[lane]) : partner[lane] + 17'(word[lane]);
      pair_diff[lane] = partner[lane] - 17'(word[lane]);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_fill
    logic signed [16:0] even_value [4];
    logic signed [16:0] odd_value  [4];

    always_ff @(posedge even_clk[slot]) begin
      even_value <= pair_sum;
    end

    always_ff @(posedge odd_clk[slot]) begin
      odd_value <= pair_diff;
    end

    assign fill_even[slot] = even_value;
    assign fill_odd[slot]  = odd_value;
  end

  logic       fill_large;
  logic [3:0] fill_handle;
  logic [1:0] fill_group;
  logic       fill_first_group;
  logic       fill_last_group;

  always_ff @(posedge fill_tag_clk) begin
    fill_large       <= pending_large;
    fill_handle      <= pending_handle;
    fill_group       <= pending_group;
    fill_first_group <= pending_first_group;
    fill_last_group  <= pending_last_group;
  end

  // ============================================================================
  // Group transfer with the second and third butterflies
  // ============================================================================

  // An 8x8 group is taken as the even half of a 16-point column, so its
  // even samples enter directly as the second-stage sums.
  logic               compute_last;
  logic signed [17:0] second_sum [4][4];

  assign compute_last = compute_step == (compute_large ? 4'd15 : 4'd7);
  assign transfer     = fill_complete & (~compute_active | (compute_last & issue));

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int lane = 0; lane < 4; lane++) begin
        second_sum[j][lane] = fill_large ? 18'(fill_even[j][lane]) + 18'(fill_even[7 - j][lane])
                                         : 18'(fill_even[j][lane]);
      end
    end
  end

  logic signed [18:0] fill_even_sum [2][4];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int lane = 0; lane < 4; lane++) begin
        fill_even_sum[j][lane] = 19'(second_sum[j][lane]) + 19'(second_sum[3 - j][lane]);
      end
    end
  end

  logic signed [16:0] odd_term  [8][4];
  logic signed [17:0] even_odd  [4][4];
  logic signed [18:0] even_even [2][4];
  logic signed [18:0] even_sum  [2][4];
  logic [3:0]         compute_handle;
  logic [1:0]         compute_group;
  logic               compute_first_group;
  logic               compute_last_group;

  always_ff @(posedge current_clk) begin
    odd_term <= fill_odd;
    even_sum <= fill_even_sum;
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin
        even_odd[j][lane] <= 18'(fill_even[j][lane]) - 18'(fill_even[7 - j][lane]);
      end
      for (int j = 0; j < 2; j++) begin
        even_even[j][lane] <= 19'(second_sum[j][lane]) - 19'(second_sum[3 - j][lane]);
      end
    end
    compute_large       <= fill_large;
    compute_handle      <= fill_handle;
    compute_group       <= fill_group;
    compute_first_group <= fill_first_group;
    compute_last_group  <= fill_last_group;
  end

  // ============================================================================
  // Step schedule
  // ============================================================================

  // One coefficient row v = step leaves each cycle. A 16x16 odd row takes
  // two steps on unit X (its first four terms at step v - 1, the last four at
  // v), a row 2 mod 4 two steps on unit Y (terms 0-1 at v - 1, 2-3 at v), and
  // rows 0 mod 4 one step on unit Y. The first half waits in the hold
  // register. An 8x8 group uses one step a row: odd rows on X, even rows on
  // Y. Every multiplier has fixed constants and selects its operand; a
  // negated operand is complemented and its constant added back:
  // -k x = k (~x) + k.
  localparam int Y_CONSTANT [4][2] = '{'{89, 75}, '{50, 18}, '{83, 36}, '{64, 64}};
  localparam int X_CONSTANT [3][4] = '{'{90, 87, 80, 70}, '{57, 43, 25, 9}, '{89, 75, 50, 18}};

  localparam logic [1:0] Y_EVEN_ODD_LOW  = 2'd0;
  localparam logic [1:0] Y_EVEN_ODD_HIGH = 2'd1;
  localparam logic [1:0] Y_EVEN_EVEN     = 2'd2;
  localparam logic [1:0] Y_EVEN_SUM      = 2'd3;

  localparam logic [1:0] X_FIRST  = 2'd0;
  localparam logic [1:0] X_SECOND = 2'd1;
  localparam logic [1:0] X_EIGHT  = 2'd2;

  logic [3:0] next_step;
  logic       next_large;
  logic [2:0] odd_index  [8];
  logic [7:0] odd_negate;
  logic [1:0] eo_index   [4];
  logic [3:0] eo_negate;

  assign next_step  = transfer ? 4'd0 : compute_step + 4'd1;
  assign next_large = transfer ? fill_large : compute_large;

  dct_odd_table u_odd_table (
    .row    (next_step[3:1]),
    .index  (odd_index),
    .negate (odd_negate)
  );

  dct_eo_table u_eo_table (
    .row    (next_large ? next_step[3:2] : next_step[2:1]),
    .index  (eo_index),
    .negate (eo_negate)
  );

  logic        next_x_active;
  logic [1:0]  next_x_select;
  logic [2:0]  next_x_index  [4];
  logic [3:0]  next_x_negate;
  logic        next_y_active;
  logic [1:0]  next_y_select;
  logic [2:0]  next_y_index  [2];
  logic [1:0]  next_y_negate;
  logic [8:0]  next_x_offset;
  logic [8:0]  next_y_offset;
  logic        next_finish_x;

  always_comb begin
    next_x_active    = 1'b0;
    next_x_select    = X_FIRST;
    next_y_active    = 1'b0;
    next_y_select    = Y_EVEN_SUM;
    next_y_index     = '{3'd6, 3'd7};
    next_y_negate    = 2'b00;
    next_finish_x    = 1'b0;
    for (int m = 0; m < 4; m++) begin
      next_x_index[m]  = odd_index[m];
      next_x_negate[m] = odd_negate[m];
    end

    if (next_large) begin
      next_x_active = 1'b1;
      if (next_step[0]) begin
        // X second half of odd row v = step; Y first half of row step + 1
        next_x_select  = X_SECOND;
        next_finish_x  = 1'b1;
        for (int m = 0; m < 4; m++) begin
          next_x_index[m]  = odd_index[m + 4];
          next_x_negate[m] = odd_negate[m + 4];
        end
        if (next_step[1] == 1'b0) begin
          next_y_active  = 1'b1;
          next_y_select  = Y_EVEN_ODD_LOW;
          next_y_index   = '{{1'b0, eo_index[0]}, {1'b0, eo_index[1]}};
          next_y_negate  = eo_negate[1:0];
        end
      end else begin
        // X first half of odd row step + 1; Y finishes even row v = step
        next_y_active    = 1'b1;
        if (next_step[1]) begin
          next_y_select  = Y_EVEN_ODD_HIGH;
          next_y_index   = '{{1'b0, eo_index[2]}, {1'b0, eo_index[3]}};
          next_y_negate  = eo_negate[3:2];
        end else if (next_step[2]) begin
          // Rows 4 and 12: 83 EEO0 + 36 EEO1 and 36 EEO0 - 83 EEO1
          next_y_select = Y_EVEN_EVEN;
          next_y_index  = next_step[3] ? '{3'd5, 3'd4} : '{3'd4, 3'd5};
          next_y_negate = {1'b0, next_step[3]};
        end else begin
          // Rows 0 and 8: 64 (EEE0 + EEE1) and 64 (EEE0 - EEE1)
          next_y_negate = {next_step[3], 1'b0};
        end
      end
    end else begin
      if (next_step[0]) begin
        next_x_active = 1'b1;
        next_x_select = X_EIGHT;
        next_finish_x = 1'b1;
        for (int m = 0; m < 4; m++) begin
          next_x_index[m]  = {1'b0, eo_index[m]};
          next_x_negate[m] = eo_negate[m];
        end
      end else begin
        next_y_active = 1'b1;
        if (next_step[1]) begin
          next_y_select = Y_EVEN_EVEN;
          next_y_index  = next_step[2] ? '{3'd5, 3'd4} : '{3'd4, 3'd5};
          next_y_negate = {1'b0, next_step[2]};
        end else begin
          next_y_negate = {next_step[2], 1'b0};
        end
      end
    end

    next_x_offset = '0;
    for (int m = 0; m < 4; m++) begin
      next_x_offset = next_x_offset + (next_x_negate[m] ? 9'(X_CONSTANT[next_x_select][m]) : 9'd0);
    end
    next_y_offset = '0;
    for (int m = 0; m < 2; m++) begin
      next_y_offset = next_y_offset + (next_y_negate[m] ? 9'(Y_CONSTANT[next_y_select][m]) : 9'd0);
    end
  end

  // ============================================================================
  // Operand registers
  // ============================================================================

  // The operands of the next step are selected and complemented a cycle
  // ahead, so that the multipliers start from registers. A transfer always
  // starts at step 0, whose operands come straight from the fill bank: the
  // first four odd terms for X and the two sums for Y.
  logic signed [16:0] next_x_operand [4][4];
  logic signed [18:0] next_y_source  [4][8];
  logic signed [18:0] next_y_operand [4][2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin
        next_y_source[lane][j] = 19'(even_odd[j][lane]);
      end
      for (int j = 0; j < 2; j++) begin
        next_y_source[lane][4 + j] = even_even[j][lane];
        next_y_source[lane][6 + j] = even_sum[j][lane];
      end
      for (int m = 0; m < 4; m++) begin
        next_x_operand[lane][m] = transfer ? fill_odd[m][lane]
                                           : odd_term[next_x_index[m]][lane] ^ {17{next_x_negate[m]}};
      end
      for (int m = 0; m < 2; m++) begin
        next_y_operand[lane][m] = transfer ? fill_even_sum[m][lane]
                                           : next_y_source[lane][next_y_index[m]] ^ {19{next_y_negate[m]}};
      end
    end
  end

  logic       x_operand_clk;
  logic       y_operand_clk;

  clock_gate u_x_operand_gate (
    .clk         (clk),
    .enable      (((transfer | issue) & next_x_active) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (x_operand_clk)
  );

  clock_gate u_y_operand_gate (
    .clk         (clk),
    .enable      (((transfer | issue) & next_y_active) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (y_operand_clk)
  );

  logic signed [16:0] x_operand [4][4];
  logic signed [18:0] y_operand [4][2];

  always_ff @(posedge x_operand_clk) begin
    x_operand <= next_x_operand;
  end

  always_ff @(posedge y_operand_clk) begin
    y_operand <= next_y_operand;
  end

  // Each lane has its own copy of the constant sets, which fan out to every
  // partial product of the lane.
  logic        control_x_first  [4][2];
  logic        control_x_second [4][2];
  logic        control_y_low    [4][2];
  logic        control_y_high   [4][2];
  logic        control_y_even   [4][2];
  logic [8:0]  control_x_offset;
  logic [8:0]  control_y_offset;
  logic        control_finish_x;
  logic        control_with_hold;
  logic        control_load_hold;
  logic        control_hold_from_x;

  always_ff @(posedge step_clk) begin
    compute_step        <= next_step;
    control_x_active    <= next_x_active;
    control_y_active    <= next_y_active;
    control_x_first     <= '{4{'{2{next_x_select == X_FIRST}}}};
    control_x_second    <= '{4{'{2{next_x_select == X_SECOND}}}};
    control_y_low       <= '{4{'{2{next_y_select == Y_EVEN_ODD_LOW}}}};
    control_y_high      <= '{4{'{2{next_y_select == Y_EVEN_ODD_HIGH}}}};
    control_y_even      <= '{4{'{2{next_y_select == Y_EVEN_EVEN}}}};
    control_x_offset    <= next_x_offset;
    control_y_offset    <= next_y_offset;
    control_finish_x    <= next_finish_x;
    control_with_hold   <= (next_x_select == X_SECOND) | (next_y_select == Y_EVEN_ODD_HIGH);
    control_load_hold   <= (next_y_select == Y_EVEN_ODD_LOW) | (next_large & ~next_step[0]);
    control_hold_from_x <= next_large & ~next_step[0];
  end

  // ============================================================================
  // Stage 1: products
  // ============================================================================

  // Each unit keeps its sum in two halves, which stage 2 adds.
  logic signed [25:0] product_x_low  [4];
  logic signed [25:0] product_x_high [4];
  logic signed [26:0] product_y_low  [4];
  logic signed [26:0] product_y_high [4];
  logic signed [25:0] x_low          [4];
  logic signed [25:0] x_high         [4];
  logic signed [26:0] y_low          [4];
  logic signed [26:0] y_high         [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [25:0] x_products_low;
    logic signed [25:0] x_products_high;

    dct_odd_unit #(.WIDTH(17)) u_x_unit (
      .operand     (x_operand[lane]),
      .first       (control_x_first[lane]),
      .second      (control_x_second[lane]),
      .sum_low     (x_products_low),
      .sum_high    (x_products_high)
    );

    // 89 | 50 | 83 | 64 and 75 | 18 | 36 | 64 as rows of shifts, each row
    // choosing its shift by the constant set
    logic signed [26:0] y0;
    logic signed [26:0] y1;
    logic signed [26:0] y_products_low;
    logic signed [26:0] y_products_high;
    logic               low  [2];
    logic               high [2];
    logic               even [2];

    // Each half has its own copy of the set
    always_comb begin
      y0   = 27'(y_operand[lane][0]);
      y1   = 27'(y_operand[lane][1]);
      low  = control_y_low[lane];
      high = control_y_high[lane];
      even = control_y_even[lane];
      y_products_low  = (high[0] ? (y0 <<< 5) : (y0 <<< 6))
                      + ((low[0] | high[0] | even[0]) ? (y0 <<< 4) : 27'sd0)
                      + (low[0] ? (y0 <<< 3) : ((high[0] | even[0]) ? (y0 <<< 1) : 27'sd0))
                      + ((low[0] | even[0]) ? y0 : 27'sd0);
      y_products_high = (high[1] ? (y1 <<< 4) : (even[1] ? (y1 <<< 5) : (y1 <<< 6)))
                      + (low[1] ? (y1 <<< 3) : (high[1] ? (y1 <<< 1) : (even[1] ? (y1 <<< 2) : 27'sd0)))
                      + (low[1] ? ((y1 <<< 1) + y1) : 27'sd0);
    end

    assign x_low[lane]  = x_products_low;
    assign x_high[lane] = x_products_high + 26'(control_x_offset);
    assign y_low[lane]  = y_products_low + 27'(control_y_offset);
    assign y_high[lane] = y_products_high;
  end

  always_ff @(posedge product_x_clk) begin
    product_x_low  <= x_low;
    product_x_high <= x_high;
  end

  always_ff @(posedge product_y_clk) begin
    product_y_low  <= y_low;
    product_y_high <= y_high;
  end

  // Stage 2 tag
  logic        second_finish_x;
  logic        second_with_hold;
  logic        second_hold_from_x;
  logic        second_large;
  logic [3:0]  second_row;
  logic [1:0]  second_group;
  logic [3:0]  second_handle;
  logic        second_first;
  logic        second_last;

  always_ff @(posedge step_clk) begin
    if (issue) begin
      second_finish_x    <= control_finish_x;
      second_with_hold   <= control_with_hold;
      second_load_hold   <= control_load_hold;
      second_hold_from_x <= control_hold_from_x;
      second_large    <= compute_large;
      second_row      <= compute_step;
      second_group    <= compute_group;
      second_handle   <= compute_handle;
      second_first    <= compute_first_group & (compute_step == 4'd0);
      second_last     <= compute_last_group & compute_last;
    end
  end

  // ============================================================================
  // Stage 2: finish, round and shift by log2(N) + 6
  // ============================================================================

  logic signed [26:0] hold [4];
  logic signed [27:0] total [4];
  logic [63:0]        beat_data;
  logic [13:0]        beat_side;

  always_ff @(posedge hold_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      hold[lane] <= second_hold_from_x ? 27'(product_x_low[lane]) + 27'(product_x_high[lane])
                                       : product_y_low[lane] + product_y_high[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      total[lane] = (second_finish_x ? 28'(product_x_low[lane]) : 28'(product_y_low[lane]))
                  + (second_finish_x ? 28'(product_x_high[lane]) : 28'(product_y_high[lane]))
                  + (second_with_hold ? 28'(hold[lane]) : 28'sd0)
                  + (second_large ? 28'sd512 : 28'sd256);
      beat_data[16*lane +: 16] = second_large ? 16'(total[lane] >>> 10) : 16'(total[lane] >>> 9);
    end
    beat_side = {second_large ? 2'd2 : 2'd1, second_handle, second_row, second_group, second_first, second_last};
  end

  // ============================================================================
  // Output FIFO
  // ============================================================================

  // The issue stall is a register, so the FIFO holds the beat in stage 2 and
  // one more besides the one at the output.
  logic [63:0] entry_data [FIFO_DEPTH];
  logic [13:0] entry_side [FIFO_DEPTH];
  logic        pop;
  logic [1:0]  fifo_count_next;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic [63:0] data;
    logic [13:0] side;

    always_ff @(posedge entry_clk[entry]) begin
      data <= beat_data;
      side <= beat_side;
    end

    assign entry_data[entry] = data;
    assign entry_side[entry] = side;
  end

  assign out_valid       = fifo_count != 2'd0;
  assign out_data        = entry_data[fifo_read];
  assign out_side        = entry_side[fifo_read];
  assign pop             = out_valid & out_ready;
  assign fifo_count_next = fifo_count + 2'(second_valid) - 2'(pop);
  assign issue           = compute_active & ~stall;

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      fill_complete  <= 1'b0;
      compute_active <= 1'b0;
      second_valid   <= 1'b0;
      stall          <= 1'b0;
      fifo_count     <= 2'd0;
      fifo_write     <= 2'd0;
      fifo_read      <= 2'd0;
    end else begin
      fill_complete  <= (fill_complete & ~transfer) | (consume & pending_last_row);
      compute_active <= transfer | (compute_active & ~(compute_last & issue));
      second_valid   <= issue;
      stall          <= (3'(fifo_count_next) + 3'(issue)) > 3'(FIFO_DEPTH - 1);
      fifo_count     <= fifo_count_next;
      if (second_valid) begin
        fifo_write <= fifo_write == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_read + 2'd1;
      end
    end
  end

endmodule
