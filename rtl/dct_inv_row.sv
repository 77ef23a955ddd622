// ==============================================================================
// dct_inv_row.sv : inverse 8x8/16x16 DCT row stage
// ==============================================================================

module dct_inv_row (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        tu_valid,
  input  logic        tu_large,
  input  logic [3:0]  tu_handle,
  input  logic [2:0]  tu_slot,
  output logic        tu_pop,

  output logic        read_request,
  output logic [3:0]  read_row,
  output logic [1:0]  read_group,
  output logic        read_large,
  output logic [2:0]  read_slot,
  input  logic        read_allowed,
  output logic        read_enable,
  input  logic [63:0] read_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [13:0] out_side
);

  // Odd and 8-point odd constants in table order
  localparam int ODD_CONSTANT [8] = '{90, 87, 80, 70, 57, 43, 25, 9};
  localparam int EO_CONSTANT  [4] = '{89, 75, 50, 18};

  localparam int FIFO_DEPTH = 2;
  localparam int DELAY      = 4;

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
  logic       issue;
  logic       advance;
  logic       stall;
  logic [DELAY-1:0] stage_valid;
  logic [1:0] fifo_count;
  logic       fifo_write;
  logic       fifo_read;

  assign advance = ~stall;
  assign issue   = compute_active & advance;

  // ============================================================================
  // Memory reads, raster order
  // ============================================================================

  // The macro keeps its read data until the next read, so a read waits until
  // the previous word has moved into the fill registers.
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

  logic [1:0] pending_group;
  logic       pending_last_group;

  logic       control_clk;
  logic       pending_clk;
  logic       fill_tag_clk;
  logic [3:0] fill_clk;
  logic       current_clk;
  logic       control_step_clk;
  logic       product_clk;
  logic [DELAY-1:0] tag_clk;
  logic [11:0] slot_clk;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [11:0] slot_write;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | tu_valid | read_active | pending | fill_complete | compute_active
                  | (stage_valid != '0) | (fifo_count != 2'd0)),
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
    .enable      ((consume & (pending_group == 2'd0)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (fill_tag_clk)
  );

  for (genvar group = 0; group < 4; group++) begin : g_fill_gate
    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      ((consume & (pending_group == 2'(group))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[group])
    );
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (transfer | core_rst),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_control_step_gate (
    .clk         (clk),
    .enable      (transfer | issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_step_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_tag_gate
    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((advance & (stage == 0 ? compute_active : stage_valid[stage - 1])) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[stage])
    );
  end

  for (genvar half = 0; half < 12; half++) begin : g_slot_gate
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[half] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[half])
    );
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry_gate
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((advance & stage_valid[DELAY - 1] & (fifo_write == 1'(entry))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );
  end

  // ============================================================================
  // Read sequencing
  // ============================================================================

  logic [3:0] pending_row;
  logic       pending_large;
  logic [3:0] pending_handle;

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
        read_group <= read_last_group ? 2'd0 : read_group + 2'd1;
        if (read_last_group) begin
          read_row    <= read_row + 4'd1;
          read_active <= ~read_last_row;
        end
      end
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_row        <= read_row;
    pending_group      <= read_group;
    pending_large      <= read_large;
    pending_handle     <= read_handle;
    pending_last_group <= read_last_group;
  end

  // ============================================================================
  // Fill registers, one word a column group
  // ============================================================================

  logic [63:0] fill_word [4];

  for (genvar group = 0; group < 4; group++) begin : g_fill
    logic [63:0] value;

    always_ff @(posedge fill_clk[group]) begin
      value <= read_data;
    end

    assign fill_word[group] = value;
  end

  logic       fill_large;
  logic [3:0] fill_handle;
  logic [3:0] fill_row;
  logic       fill_first;
  logic       fill_last;

  always_ff @(posedge fill_tag_clk) begin
    fill_large  <= pending_large;
    fill_handle <= pending_handle;
    fill_row    <= pending_row;
    fill_first  <= pending_row == 4'd0;
    fill_last   <= pending_row == (pending_large ? 4'd15 : 4'd7);
  end

  assign consume = pending & (~fill_complete | transfer);

  // ============================================================================
  // Row transfer
  // ============================================================================

  // An 8x8 row is taken as the even-indexed half of a 16-point row: its
  // coefficient u sits at 16-point index 2u.
  function automatic logic signed [15:0] coefficient(input int u);
    return fill_word[u / 4][16 * (u % 4) +: 16];
  endfunction

  logic [1:0] compute_phase;
  logic       compute_large;
  logic       compute_last;

  assign compute_last = compute_phase == (compute_large ? 2'd3 : 2'd1);
  assign transfer     = fill_complete & (~compute_active | (compute_last & issue));

  logic signed [15:0] fill_odd  [8];
  logic signed [15:0] fill_eo   [4];
  logic signed [15:0] fill_ee   [4];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      fill_odd[j] = coefficient(2 * j + 1);
    end
    for (int j = 0; j < 4; j++) begin
      fill_eo[j] = fill_large ? coefficient(4 * j + 2) : coefficient(2 * j + 1);
      fill_ee[j] = fill_large ? coefficient(4 * j) : coefficient(2 * j);
    end
  end

  logic signed [15:0] odd_term  [8];
  logic signed [15:0] eo_term   [4];
  logic signed [15:0] ee_term   [4];
  logic [3:0]         compute_handle;
  logic [3:0]         compute_row;
  logic               compute_first;
  logic               compute_final;
  logic               compute_parity;

  always_ff @(posedge current_clk) begin
    odd_term       <= fill_odd;
    eo_term        <= fill_eo;
    ee_term        <= fill_ee;
    compute_large  <= fill_large;
    compute_handle <= fill_handle;
    compute_row    <= fill_row;
    compute_first  <= fill_first;
    compute_final  <= fill_last;
    compute_parity <= ~compute_parity & ~core_rst;
  end

  // ============================================================================
  // Output pairs
  // ============================================================================

  // Unit u makes outputs x = 2c + u and 15 - x (8x8: x = 2c + u and 7 - x).
  // For 16x16, a = E[x] + O[x] and b = E[x] - O[x], with E[x] = EE[x'] plus or
  // minus EO[x'] (x' = x or 7 - x). For 8x8, a = EE[x'] + EO[x'] and
  // b = EE[x'] - EO[x']. Sum A collects EE (and EO for 16x16), sum B collects
  // O (EO for 8x8). A negated operand is complemented and its constant added
  // back: -k x = k (~x) + k.
  // The operand order of the next cycle is decoded a cycle ahead.
  logic [1:0] next_phase;
  logic       next_large;
  logic [2:0] unit_output [2];
  logic [1:0] unit_inner  [2];
  logic       unit_flip   [2];
  logic [2:0] odd_index   [2][8];
  logic [7:0] odd_negate  [2];
  logic [1:0] eo_index    [2][4];
  logic [3:0] eo_negate   [2];

  assign next_phase = transfer ? 2'd0 : compute_phase + 2'd1;
  assign next_large = transfer ? fill_large : compute_large;

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit_table
    assign unit_output[unit] = next_large ? {next_phase, 1'(unit)} : {1'b0, next_phase[0], 1'(unit)};
    assign unit_inner[unit]  = unit_output[unit][2] ? ~unit_output[unit][1:0] : unit_output[unit][1:0];
    assign unit_flip[unit]   = unit_output[unit][2];

    dct_odd_table u_odd_table (
      .row    (unit_output[unit]),
      .index  (odd_index[unit]),
      .negate (odd_negate[unit])
    );

    dct_eo_table u_eo_table (
      .row    (unit_inner[unit]),
      .index  (eo_index[unit]),
      .negate (eo_negate[unit])
    );
  end

  // EE[x'] = 64 ee0 + s 64 ee2 + 83 a + 36 b, with (a, b) = (ee1, ee3),
  // (-ee3, ee1), (ee3, -ee1), (-ee1, -ee3) for x' = 0 to 3
  logic [3:0] next_eo_negate  [2];
  logic       next_ee_swap    [2];
  logic [1:0] next_ee_negate  [2];
  logic [8:0] next_odd_offset [2];
  logic [8:0] next_eo_offset  [2];
  logic [8:0] next_ee_offset  [2];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      next_eo_negate[unit] = eo_negate[unit] ^ {4{next_large & unit_flip[unit]}};
      next_ee_swap[unit]   = unit_inner[unit][0] ^ unit_inner[unit][1];
      case (unit_inner[unit])
        2'd0:    next_ee_negate[unit] = 2'b00;
        2'd1:    next_ee_negate[unit] = 2'b01;
        2'd2:    next_ee_negate[unit] = 2'b10;
        default: next_ee_negate[unit] = 2'b11;
      endcase
      next_odd_offset[unit] = '0;
      for (int t = 0; t < 8; t++) begin
        next_odd_offset[unit] = next_odd_offset[unit] + (odd_negate[unit][t] ? 9'(ODD_CONSTANT[t]) : 9'd0);
      end
      next_eo_offset[unit] = '0;
      for (int t = 0; t < 4; t++) begin
        next_eo_offset[unit] = next_eo_offset[unit] + (next_eo_negate[unit][t] ? 9'(EO_CONSTANT[t]) : 9'd0);
      end
      // A swapped ee2 enters complemented, and 64 is added back
      next_ee_offset[unit] = (next_ee_negate[unit][0] ? 9'd83 : 9'd0) + (next_ee_negate[unit][1] ? 9'd36 : 9'd0)
                           + (next_ee_swap[unit] ? 9'd64 : 9'd0);
    end
  end

  // ============================================================================
  // Operand registers
  // ============================================================================

  // The operands of the next cycle are selected and complemented a cycle
  // ahead, so that the multipliers start from registers. At a transfer they
  // come from the fill registers.
  logic signed [15:0] source_odd [8];
  logic signed [15:0] source_eo  [4];
  logic signed [15:0] source_ee  [4];
  logic signed [15:0] next_odd_operand [2][8];
  logic signed [15:0] next_eo_operand  [2][4];
  logic signed [15:0] next_ee_operand  [2][3];

  always_comb begin
    source_odd = transfer ? fill_odd : odd_term;
    source_eo  = transfer ? fill_eo : eo_term;
    source_ee  = transfer ? fill_ee : ee_term;
    for (int unit = 0; unit < 2; unit++) begin
      for (int t = 0; t < 8; t++) begin
        next_odd_operand[unit][t] = source_odd[odd_index[unit][t]] ^ {16{odd_negate[unit][t]}};
      end
      for (int t = 0; t < 4; t++) begin
        next_eo_operand[unit][t] = source_eo[eo_index[unit][t]] ^ {16{next_eo_negate[unit][t]}};
      end
      next_ee_operand[unit][0] = (next_ee_swap[unit] ? source_ee[3] : source_ee[1]) ^ {16{next_ee_negate[unit][0]}};
      next_ee_operand[unit][1] = (next_ee_swap[unit] ? source_ee[1] : source_ee[3]) ^ {16{next_ee_negate[unit][1]}};
      next_ee_operand[unit][2] = source_ee[2] ^ {16{next_ee_swap[unit]}};
    end
  end

  logic odd_operand_clk;

  // The odd operands idle on 8x8 rows
  clock_gate u_odd_operand_gate (
    .clk         (clk),
    .enable      (((transfer | issue) & next_large) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (odd_operand_clk)
  );

  logic signed [15:0] odd_operand [2][8];
  logic signed [15:0] eo_operand  [2][4];
  logic signed [15:0] ee_operand  [2][3];

  always_ff @(posedge odd_operand_clk) begin
    odd_operand <= next_odd_operand;
  end

  always_ff @(posedge control_step_clk) begin
    eo_operand <= next_eo_operand;
    ee_operand <= next_ee_operand;
  end

  logic [8:0] control_odd_offset [2];
  logic [8:0] control_eo_offset  [2];
  logic [8:0] control_ee_offset  [2];

  always_ff @(posedge control_step_clk) begin
    control_odd_offset <= next_odd_offset;
    control_eo_offset  <= next_eo_offset;
    control_ee_offset  <= next_ee_offset;
  end

  // ============================================================================
  // Stage 1: products of two output pairs a cycle
  // ============================================================================

  // Each unit keeps four partial sums: EE, EO and the two halves of O.
  // Stage 2 forms sum A (EE + EO for 16x16, EE for 8x8) and sum B (O for
  // 16x16, EO for 8x8) from them.
  logic signed [26:0] odd_low_sum  [2];
  logic signed [26:0] odd_high_sum [2];
  logic signed [26:0] eo_sum       [2];
  logic signed [26:0] ee_sum       [2];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      odd_low_sum[unit] = 27'(control_odd_offset[unit]);
      for (int t = 0; t < 4; t++) begin
        odd_low_sum[unit] = odd_low_sum[unit] + 27'(ODD_CONSTANT[t]) * 27'(odd_operand[unit][t]);
      end

      odd_high_sum[unit] = '0;
      for (int t = 4; t < 8; t++) begin
        odd_high_sum[unit] = odd_high_sum[unit] + 27'(ODD_CONSTANT[t]) * 27'(odd_operand[unit][t]);
      end

      eo_sum[unit] = 27'(control_eo_offset[unit]);
      for (int t = 0; t < 4; t++) begin
        eo_sum[unit] = eo_sum[unit] + 27'(EO_CONSTANT[t]) * 27'(eo_operand[unit][t]);
      end

      ee_sum[unit] = (27'(ee_term[0]) <<< 6) + (27'(ee_operand[unit][2]) <<< 6)
                   + 27'sd83 * 27'(ee_operand[unit][0]) + 27'sd36 * 27'(ee_operand[unit][1])
                   + 27'(control_ee_offset[unit]);
    end
  end

  logic odd_product_clk;

  clock_gate u_odd_product_gate (
    .clk         (clk),
    .enable      ((issue & compute_large) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (odd_product_clk)
  );

  logic signed [26:0] odd_low_product  [2];
  logic signed [26:0] odd_high_product [2];
  logic signed [26:0] eo_product       [2];
  logic signed [26:0] ee_product       [2];

  always_ff @(posedge odd_product_clk) begin
    odd_low_product  <= odd_low_sum;
    odd_high_product <= odd_high_sum;
  end

  always_ff @(posedge product_clk) begin
    eo_product <= eo_sum;
    ee_product <= ee_sum;
  end

  // ============================================================================
  // Tag pipeline: stage 2 writes the beat slots, stage 4 emits
  // ============================================================================

  // Results of cycle c fill lanes of a front beat (0 or 1) and of the
  // mirrored back beat (3 or 2; beat 1 for 8x8). Beat c leaves four cycles
  // after cycle c issued, when every lane of it is present. Beats 0 and 3
  // (8x8: 0 and 1) have one slot per row parity, because the next row writes
  // them before this row's last beat leaves.
  logic [1:0] tag_phase  [DELAY];
  logic       tag_large  [DELAY];
  logic       tag_parity [DELAY];
  logic [3:0] tag_handle [DELAY];
  logic [3:0] tag_row    [DELAY];
  logic       tag_first  [DELAY];
  logic       tag_final  [DELAY];
  logic [13:0] tag_word  [DELAY];

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_tag
    logic [13:0] value;

    always_ff @(posedge tag_clk[stage]) begin
      if (stage == 0) begin
        value <= {compute_phase, compute_large, compute_parity, compute_handle, compute_row, compute_first,
                  compute_final};
      end else begin
        value <= tag_word[stage - 1];
      end
    end

    assign tag_word[stage] = value;
    assign {tag_phase[stage], tag_large[stage], tag_parity[stage], tag_handle[stage], tag_row[stage],
            tag_first[stage], tag_final[stage]} = value;
  end

  // Slot halves: slot s lanes 0-1 is half 2s, lanes 2-3 half 2s + 1.
  // Slots: 0 and 1 beat 0 by parity, 2 beat 1, 3 beat 2, 4 and 5 the last
  // beat by parity.
  localparam int SLOT_FRONT_EVEN = 0;
  localparam int SLOT_MIDDLE     = 2;
  localparam int SLOT_LATE       = 3;
  localparam int SLOT_BACK_EVEN  = 4;

  logic [2:0]  front_slot;
  logic [2:0]  back_slot;
  logic        front_half;
  logic [31:0] front_value;
  logic [31:0] back_value;
  logic signed [26:0] odd_total [2];
  logic signed [26:0] eo_signed [2];
  logic signed [26:0] result_a  [2];
  logic signed [26:0] result_b  [2];

  always_comb begin
    front_slot = (tag_large[0] & tag_phase[0][1]) ? 3'(SLOT_MIDDLE) : 3'(SLOT_FRONT_EVEN) + 3'(tag_parity[0]);
    back_slot  = (tag_large[0] & tag_phase[0][1]) ? 3'(SLOT_LATE) : 3'(SLOT_BACK_EVEN) + 3'(tag_parity[0]);
    front_half = tag_phase[0][0];
    for (int unit = 0; unit < 2; unit++) begin
      odd_total[unit]   = tag_large[0] ? odd_low_product[unit] + odd_high_product[unit] : 27'sd0;
      eo_signed[unit]   = tag_large[0] ? eo_product[unit] : -eo_product[unit];
      result_a[unit]    = (ee_product[unit] + eo_product[unit] + odd_total[unit] + 27'sd2048) >>> 12;
      result_b[unit]    = (ee_product[unit] + eo_signed[unit] - odd_total[unit] + 27'sd2048) >>> 12;
    end
    // Front lanes 2h and 2h + 1 take a of units 0 and 1; back lanes 3 - 2h
    // and 2 - 2h take b of units 0 and 1.
    front_value = {16'(result_a[1]), 16'(result_a[0])};
    back_value  = {16'(result_b[0]), 16'(result_b[1])};
    for (int half = 0; half < 12; half++) begin
      slot_write[half] = advance & stage_valid[0]
                       & (((3'(half / 2) == front_slot) & ((half % 2) == int'(front_half)))
                          | ((3'(half / 2) == back_slot) & ((half % 2) == (front_half ? 0 : 1))));
    end
  end

  logic [31:0] slot_value [12];

  for (genvar half = 0; half < 12; half++) begin : g_slot
    logic [31:0] value;

    always_ff @(posedge slot_clk[half]) begin
      value <= (3'(half / 2) == front_slot) ? front_value : back_value;
    end

    assign slot_value[half] = value;
  end

  // ============================================================================
  // Emission and output FIFO
  // ============================================================================

  logic [2:0]  emit_slot;
  logic [63:0] beat_data;
  logic [13:0] beat_side;
  logic        beat_last_phase;

  always_comb begin
    case (tag_phase[DELAY - 1])
      2'd0:    emit_slot = 3'(SLOT_FRONT_EVEN) + 3'(tag_parity[DELAY - 1]);
      2'd1:    emit_slot = tag_large[DELAY - 1] ? 3'(SLOT_MIDDLE) : 3'(SLOT_BACK_EVEN) + 3'(tag_parity[DELAY - 1]);
      2'd2:    emit_slot = 3'(SLOT_LATE);
      default: emit_slot = 3'(SLOT_BACK_EVEN) + 3'(tag_parity[DELAY - 1]);
    endcase
    beat_data       = {slot_value[2 * emit_slot + 1], slot_value[2 * emit_slot]};
    beat_last_phase = tag_phase[DELAY - 1] == (tag_large[DELAY - 1] ? 2'd3 : 2'd1);
    beat_side       = {tag_large[DELAY - 1] ? 2'd2 : 2'd1, tag_handle[DELAY - 1], tag_row[DELAY - 1],
                       tag_phase[DELAY - 1], tag_first[DELAY - 1] & (tag_phase[DELAY - 1] == 2'd0),
                       tag_final[DELAY - 1] & beat_last_phase};
  end

  logic [63:0] entry_data [FIFO_DEPTH];
  logic [13:0] entry_side [FIFO_DEPTH];
  logic        pop;
  logic        push;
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

  // The whole compute pipeline holds on a registered stall, taken when the
  // FIFO will be full at the start of the next cycle.
  assign out_valid       = fifo_count != 2'd0;
  assign out_data        = entry_data[fifo_read];
  assign out_side        = entry_side[fifo_read];
  assign pop             = out_valid & out_ready;
  assign push            = advance & stage_valid[DELAY - 1];
  assign fifo_count_next = fifo_count + 2'(push) - 2'(pop);

  // ============================================================================
  // Control
  // ============================================================================

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      fill_complete  <= 1'b0;
      compute_active <= 1'b0;
      compute_phase  <= 2'd0;
      stage_valid    <= '0;
      stall          <= 1'b0;
      fifo_count     <= 2'd0;
      fifo_write     <= 1'b0;
      fifo_read      <= 1'b0;
    end else begin
      fill_complete <= (fill_complete & ~transfer) | (consume & pending_last_group);
      if (transfer) begin
        compute_active <= 1'b1;
        compute_phase  <= 2'd0;
      end else if (issue) begin
        compute_active <= ~compute_last;
        compute_phase  <= compute_phase + 2'd1;
      end
      if (advance) begin
        stage_valid <= {stage_valid[DELAY-2:0], compute_active};
      end
      stall      <= fifo_count_next == 2'(FIFO_DEPTH);
      fifo_count <= fifo_count_next;
      fifo_write <= fifo_write ^ push;
      fifo_read  <= fifo_read ^ pop;
    end
  end

endmodule
