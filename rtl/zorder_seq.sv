// ==============================================================================
// zorder_seq.sv : TU issue order, handles and slot pool
// ==============================================================================

module zorder_seq #(
  parameter int LEAF_LOOP_LIMIT = 26,
  parameter int LEAF_LEAD       = 5
) (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              unit_force,

  input  logic [4:0]        ctrl,

  input  logic              cu_valid,
  input  logic [17:0]       cu_modes,
  input  logic [5:0]        cu_qp,
  input  logic              front_ready,
  output logic              cu_start,
  output logic              cu_active,
  output logic              busy,
  output logic [5:0]        qp,
  output logic [2:0]        enabled,
  output logic [2:0][5:0]   modes,
  output logic              depth1,
  output logic              depth2,

  output logic              block_valid,
  input  logic              block_ready,
  output logic [3:0]        block_handle,
  output logic [1:0]        block_size,
  output logic [1:0]        block_candidate,
  output logic [1:0]        block_quadrant,

  output logic              leaf_valid,
  output logic [3:0]        leaf_handle,
  output logic [1:0]        leaf_candidate,
  output logic [1:0]        leaf_quadrant,
  output logic [1:0]        leaf_index,
  input  logic              leaf_done,
  input  logic [1:0]        leaf_done_candidate,
  input  logic              leaf_first,
  input  logic [1:0]        leaf_first_candidate,

  input  logic              quad_valid,
  input  logic [1:0]        quad_candidate,
  input  logic              quad_split,
  input  logic              root_lose,
  input  logic [1:0]        root_lose_candidate,
  input  logic [1:0]        root_best,
  input  logic              cu_decided,
  input  logic [1:0]        cu_candidate,
  input  logic              cu_split,
  input  logic              release_valid,
  input  logic [3:0]        release_handle,

  output logic [3:0][4:0]   winner_slots,
  input  logic              drain_release,

  output logic [15:0][10:0] tu_info,
  output logic [2:0][3:0][4:0] root_slots,

  input  logic [2:0]        pool_write,
  input  logic [2:0][4:0]   pool_write_slot
);

  // ============================================================================
  // Unit gate
  // ============================================================================

  logic drain_held;
  logic seq_clk;
  logic gate_enable;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
    end
    else begin
      busy <= cu_valid | cu_active | drain_held;
    end
  end

  assign gate_enable = busy | unit_force | core_rst;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  // ============================================================================
  // Find-first functions
  // ============================================================================

  function automatic logic [4:0] lowest24(input logic [23:0] bits);
    lowest24 = 5'd0;
    for (int i = 23; i >= 0; i--) begin
      if (bits[i]) begin
        lowest24 = 5'(i);
      end
    end
  endfunction

  function automatic logic [4:0] highest24(input logic [23:0] bits);
    highest24 = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (bits[i]) begin
        highest24 = 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [3:0] highest16(input logic [15:0] bits);
    highest16 = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (bits[i]) begin
        highest16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [23:0] onehot24(input logic [4:0] slot);
    onehot24 = 24'd1 << slot;
  endfunction

  // ============================================================================
  // CU start and configuration
  // ============================================================================

  logic [2:0] mode_usable;
  logic [2:0] start_enabled;

  assign mode_usable[0] = (cu_modes[5:0] <= 6'd34) & ctrl[2];
  assign mode_usable[1] = (cu_modes[11:6] <= 6'd34) & ctrl[3];
  assign mode_usable[2] = (cu_modes[17:12] <= 6'd34) & ctrl[4];

  // No usable candidate falls back to candidate 0 in DC
  assign start_enabled = (mode_usable == 3'b000) ? 3'b001 : mode_usable;

  assign cu_start = busy & cu_valid & ~cu_active & front_ready;

  always_ff @(posedge seq_clk) begin
    if (cu_start) begin
      qp       <= cu_qp;
      enabled  <= start_enabled;
      depth1   <= ctrl[0];
      depth2   <= ctrl[0] & ctrl[1];
      modes[0] <= (mode_usable == 3'b000) ? 6'd1 : cu_modes[5:0];
      modes[1] <= cu_modes[11:6];
      modes[2] <= cu_modes[17:12];
    end
  end

  // ============================================================================
  // Free lists
  // ============================================================================

  logic [15:0] handle_free;
  logic [23:0] slot_free;
  logic        slot_any;
  logic [4:0]  slot_low;
  logic [4:0]  slot_high;
  logic        handle_any;
  logic [3:0]  handle_low;
  logic [3:0]  handle_high;

  assign slot_any    = |slot_free;
  assign slot_low    = lowest24(slot_free);
  assign slot_high   = highest24(slot_free);
  assign handle_any  = |handle_free;
  assign handle_low  = lowest16(handle_free);
  assign handle_high = highest16(handle_free);

  // ============================================================================
  // Progress of each candidate
  // ============================================================================

  logic [2:0][2:0] decided;
  logic [2:0]      issued8;
  logic [2:0][2:0] leaf_next;
  logic [2:0]      leaf_wait;
  logic [2:0]      root_pending;

  logic [2:0][4:0]      slot8;
  logic [2:0][4:0]      slot4;
  logic [2:0][3:0][4:0] kept_slot;
  logic [3:0][4:0]      drain_slot;

  // ============================================================================
  // Leaf issue
  // ============================================================================

  logic [1:0] leaf_gap;
  logic [1:0] leaf_last;
  logic [2:0] leaf_eligible;
  logic [2:0] leaf_ready;
  logic [2:0] leaf_waiting;
  logic       leaf_take;
  logic [1:0] leaf_pick;
  logic       leaf_slot_take;

  // The neighbour store reports a 4x4 TU's edges one cycle ahead of its last
  // row, so the next leaf issues in the cycle after the report.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      leaf_waiting[c]  = leaf_wait[c];
      leaf_eligible[c] = cu_active & depth2 & enabled[c] & (decided[c] < 3'd4) & (leaf_next[c] < 3'd4) & ~leaf_waiting[c];
      leaf_ready[c]    = leaf_eligible[c] & ((leaf_next[c] != 3'd0) | slot_any);
    end
  end

  // Round robin from the candidate after the last one issued
  always_comb begin
    leaf_pick = 2'd0;
    leaf_take = 1'b0;
    for (int step = 2; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = 2'((32'(leaf_last) + 32'(step) + 1) % 3);
      if (leaf_ready[candidate]) begin
        leaf_pick = candidate;
        leaf_take = 1'b1;
      end
    end
    leaf_take = leaf_take & busy & (leaf_gap == 2'd0) & handle_any;
  end

  assign leaf_slot_take = leaf_take & (leaf_next[leaf_pick] == 3'd0);

  assign leaf_valid     = leaf_take;
  assign leaf_handle    = handle_high;
  assign leaf_candidate = leaf_pick;
  assign leaf_quadrant  = decided[leaf_pick][1:0];
  assign leaf_index     = leaf_next[leaf_pick][1:0];

  // ============================================================================
  // Block issue
  // ============================================================================

  typedef enum logic [1:0] {
    BLOCK_IDLE,
    BLOCK_ALLOC,
    BLOCK_OFFER
  } block_state_t;

  block_state_t block_state;
  logic [1:0]   target_candidate;
  logic         target_root;
  logic [2:0]   target_count;
  logic [2:0]   eight_pending;
  logic         block_want;
  logic         block_pick_root;
  logic [1:0]   block_pick;
  logic         block_slot_take;
  logic         block_handle_take;
  logic [2:0]   target_need;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      eight_pending[c] = depth1 & enabled[c] & (decided[c] < 3'd4) & ~issued8[c];
    end
  end

  always_comb begin
    block_pick      = 2'd0;
    block_pick_root = 1'b0;
    block_want      = 1'b0;
    if (root_pending != 3'b000) begin
      block_want      = 1'b1;
      block_pick_root = 1'b1;
      block_pick      = root_pending[0] ? 2'd0 : (root_pending[1] ? 2'd1 : 2'd2);
    end
    else if (eight_pending != 3'b000) begin
      block_want = 1'b1;
      block_pick = eight_pending[0] ? 2'd0 : (eight_pending[1] ? 2'd1 : 2'd2);
    end
    block_want = block_want & cu_active & busy;
  end

  assign target_need = target_root ? 3'd4 : 3'd1;

  // The leaf takes the highest free entry and the block the lowest, so both
  // allocate in one cycle unless a single entry is left, which the leaf gets.
  assign block_slot_take   = busy & (block_state == BLOCK_ALLOC) & (target_count != target_need) & slot_any &
                             ~(leaf_slot_take & (slot_low == slot_high));
  assign block_handle_take = busy & (block_state == BLOCK_ALLOC) & (target_count == target_need) & handle_any &
                             ~(leaf_take & (handle_low == handle_high));

  always_ff @(posedge seq_clk) begin
    if (core_rst) begin
      block_state      <= BLOCK_IDLE;
      target_candidate <= 2'd0;
      target_root      <= 1'b0;
      target_count     <= 3'd0;
      block_handle     <= 4'd0;
    end
    else if (cu_start) begin
      block_state <= BLOCK_IDLE;
    end
    else begin
      case (block_state)
        BLOCK_IDLE: begin
          if (block_want) begin
            block_state      <= BLOCK_ALLOC;
            target_candidate <= block_pick;
            target_root      <= block_pick_root;
            target_count     <= 3'd0;
          end
        end
        BLOCK_ALLOC: begin
          if (block_slot_take) begin
            target_count <= target_count + 3'd1;
          end
          if (block_handle_take) begin
            block_state  <= BLOCK_OFFER;
            block_handle <= handle_low;
          end
        end
        default: begin
          if (block_ready) begin
            block_state <= BLOCK_IDLE;
          end
        end
      endcase
    end
  end

  assign block_valid     = busy & (block_state == BLOCK_OFFER);
  assign block_size      = target_root ? 2'd2 : 2'd1;
  assign block_candidate = target_candidate;
  assign block_quadrant  = target_root ? 2'd0 : decided[target_candidate][1:0];

  // ============================================================================
  // Candidate state
  // ============================================================================

  logic       block_issued;
  logic [2:0] root_issued;

  assign block_issued = block_valid & block_ready;
  assign root_issued  = (block_issued & target_root) ? (3'b001 << target_candidate) : 3'b000;

  always_ff @(posedge seq_clk) begin
    if (core_rst) begin
      cu_active    <= 1'b0;
      decided      <= '0;
      issued8      <= '0;
      leaf_next    <= '0;
      leaf_wait    <= '0;
      root_pending <= '0;
      leaf_gap     <= 2'd0;
      leaf_last    <= 2'd2;
    end
    else if (cu_start) begin
      cu_active    <= 1'b1;
      decided      <= '0;
      issued8      <= '0;
      leaf_next    <= '0;
      leaf_wait    <= '0;
      root_pending <= start_enabled;
      leaf_gap     <= 2'd0;
      leaf_last    <= 2'd2;
    end
    else begin
      // Leaf issue spacing
      if (leaf_done) begin
        leaf_wait[leaf_done_candidate] <= 1'b0;
      end

      if (leaf_take) begin
        leaf_gap             <= 2'd3;
        leaf_last            <= leaf_pick;
        leaf_next[leaf_pick] <= leaf_next[leaf_pick] + 3'd1;
        leaf_wait[leaf_pick] <= 1'b1;
      end
      else if (leaf_gap != 2'd0) begin
        leaf_gap <= leaf_gap - 2'd1;
      end

      // Block issue
      root_pending <= root_pending & ~root_issued;
      if (block_issued && !target_root) begin
        issued8[target_candidate] <= 1'b1;
      end

      // Quadrant decision
      if (quad_valid) begin
        decided[quad_candidate]   <= decided[quad_candidate] + 3'd1;
        issued8[quad_candidate]   <= 1'b0;
        leaf_next[quad_candidate] <= 3'd0;
      end

      if (cu_decided) begin
        cu_active <= 1'b0;
      end
    end
  end

  // ============================================================================
  // Slot maps
  // ============================================================================

  always_ff @(posedge seq_clk) begin
    if (block_slot_take) begin
      if (target_root) begin
        root_slots[target_candidate][target_count[1:0]] <= slot_low;
      end
      else begin
        slot8[target_candidate] <= slot_low;
      end
    end
    if (leaf_slot_take) begin
      slot4[leaf_pick] <= slot_high;
    end
    if (quad_valid) begin
      kept_slot[quad_candidate][decided[quad_candidate][1:0]] <= quad_split ? slot4[quad_candidate] : slot8[quad_candidate];
    end
    if (cu_decided) begin
      drain_slot <= winner_slots;
    end
  end

  assign winner_slots = cu_split ? kept_slot[cu_candidate] : root_slots[cu_candidate];

  // ============================================================================
  // Slot pool
  // ============================================================================

  logic [23:0] slot_release;
  logic [23:0] slot_returned;
  logic [23:0] best_root_mask;

  // Slots of the best 16x16 TU so far, ready long before the CU decision
  always_ff @(posedge seq_clk) begin
    best_root_mask <= onehot24(root_slots[root_best][0]) | onehot24(root_slots[root_best][1]) |
                      onehot24(root_slots[root_best][2]) | onehot24(root_slots[root_best][3]);
  end
  logic [23:0] slot_claim;

  always_comb begin
    slot_release = 24'd0;

    // Loser of a quadrant
    if (quad_valid && depth2) begin
      slot_release = slot_release | onehot24(quad_split ? slot8[quad_candidate] : slot4[quad_candidate]);
    end

    // A 16x16 TU that lost to another
    if (root_lose) begin
      for (int q = 0; q < 4; q++) begin
        slot_release = slot_release | onehot24(root_slots[root_lose_candidate][q]);
      end
    end

    // Trees that lost the CU
    if (cu_decided) begin
      if (cu_split) begin
        slot_release = slot_release | best_root_mask;
      end
      if (depth1) begin
        for (int c = 0; c < 3; c++) begin
          if (enabled[c] && !(cu_split && (2'(c) == cu_candidate))) begin
            for (int q = 0; q < 4; q++) begin
              slot_release = slot_release | onehot24(kept_slot[c][q]);
            end
          end
        end
      end
    end

    // Winner after the drain has read it
    if (drain_release) begin
      for (int q = 0; q < 4; q++) begin
        slot_release = slot_release | onehot24(drain_slot[q]);
      end
    end
  end

  always_comb begin
    slot_claim = 24'd0;
    if (block_slot_take) begin
      slot_claim = slot_claim | onehot24(slot_low);
    end
    if (leaf_slot_take) begin
      slot_claim = slot_claim | onehot24(slot_high);
    end
  end

  // Released slots return to the pool one cycle later, which keeps the
  // decisions off the allocation path.
  always_ff @(posedge seq_clk) begin
    if (core_rst) begin
      slot_free     <= {24{1'b1}};
      slot_returned <= 24'd0;
      drain_held    <= 1'b0;
    end
    else begin
      slot_returned <= slot_release;
      slot_free     <= (slot_free | slot_returned) & ~slot_claim;
      if (cu_decided) begin
        drain_held <= 1'b1;
      end
      else if (drain_release) begin
        drain_held <= 1'b0;
      end
    end
  end

  // ============================================================================
  // Handles and TU table
  // ============================================================================

  logic [15:0] handle_release;
  logic [15:0] handle_claim;

  always_comb begin
    handle_release = 16'd0;
    handle_claim   = 16'd0;
    if (release_valid) begin
      handle_release[release_handle] = 1'b1;
    end
    if (block_handle_take) begin
      handle_claim[handle_low] = 1'b1;
    end
    if (leaf_take) begin
      handle_claim[handle_high] = 1'b1;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (core_rst) begin
      handle_free <= {16{1'b1}};
    end
    else begin
      handle_free <= (handle_free | handle_release) & ~handle_claim;
    end
  end

  // Entry: candidate, size, 4x4 index, slot
  always_ff @(posedge seq_clk) begin
    if (block_handle_take) begin
      tu_info[handle_low] <= {target_candidate, block_size, 2'd0,
                              target_root ? root_slots[target_candidate][0] : slot8[target_candidate]};
    end
    if (leaf_take) begin
      tu_info[handle_high] <= {leaf_pick, 2'd0, leaf_index,
                               (leaf_index == 2'd0) ? slot_high : slot4[leaf_pick]};
    end
  end

  // ============================================================================
  // Checks
  // ============================================================================

  logic [23:0] slot_protected;

  always_comb begin
    slot_protected = 24'd0;
    if (drain_held) begin
      for (int q = 0; q < 4; q++) begin
        slot_protected = slot_protected | onehot24(drain_slot[q]);
      end
    end
    for (int c = 0; c < 3; c++) begin
      for (int q = 0; q < 4; q++) begin
        if (cu_active && enabled[c] && (3'(q) < decided[c])) begin
          slot_protected = slot_protected | onehot24(kept_slot[c][q]);
        end
      end
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_write_check
    slot_write_owned : assert property (
      @(posedge clk) disable iff (core_rst)
      pool_write[w] |-> (!slot_free[pool_write_slot[w]] && !slot_protected[pool_write_slot[w]])
    ) else $error("zorder_seq: pool write %0d to slot %0d that no live TU owns", w, pool_write_slot[w]);
  end

  // Pool peak: slots held by live TUs and the drain, returning slots aside
  slot_peak : assert property (
    @(posedge clk) disable iff (core_rst)
    $countones(~(slot_free | slot_returned)) <= 23
  ) else $error("zorder_seq: %0d slots held, above the peak of 23", $countones(~(slot_free | slot_returned)));

  // Leaf loop: from a 4x4 TU's first predicted beat to the next 4x4 TU of the
  // same candidate being able to issue, plus that TU's lead from issue to its
  // first predicted beat
  logic [2:0][5:0] loop_count;
  logic [2:0]      loop_run;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      loop_run <= '0;
    end
    else begin
      for (int c = 0; c < 3; c++) begin
        if (leaf_first && (leaf_first_candidate == 2'(c)) && (leaf_next[c] < 3'd4)) begin
          loop_run[c]   <= 1'b1;
          loop_count[c] <= 6'd1;
        end
        else if (loop_run[c] && !leaf_waiting[c]) begin
          loop_run[c] <= 1'b0;
        end
        else if (loop_run[c]) begin
          loop_count[c] <= loop_count[c] + 6'd1;
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_loop_check
    leaf_loop_bound : assert property (
      @(posedge clk) disable iff (core_rst)
      (loop_run[c] && leaf_waiting[c]) |-> (loop_count[c] + 6'(LEAF_LEAD) < 6'(LEAF_LOOP_LIMIT))
    ) else $error("zorder_seq: leaf loop of candidate %0d exceeds %0d cycles", c, LEAF_LOOP_LIMIT);
  end

endmodule
