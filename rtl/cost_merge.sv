// ==============================================================================
// cost_merge.sv : TU costs, quadrant, tree and CU decisions
// ==============================================================================

module cost_merge (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              unit_force,
  input  logic              busy,

  input  logic              cu_start,
  input  logic [23:0]       lambda,
  input  logic [2:0]        enabled,
  input  logic [2:0][5:0]   modes,
  input  logic              depth1,
  input  logic              depth2,
  input  logic [15:0][10:0] tu_info,

  input  logic              rate_valid,
  input  logic [3:0]        rate_handle,
  input  logic [19:0]       rate_sum,
  input  logic              ssd_valid,
  input  logic [3:0]        ssd_handle,
  input  logic [23:0]       ssd_sum,

  output logic              release_valid,
  output logic [3:0]        release_handle,

  output logic              quad_valid,
  output logic [1:0]        quad_candidate,
  output logic              quad_split,

  output logic              root_lose,
  output logic [1:0]        root_lose_candidate,
  output logic [1:0]        root_best,

  output logic              decision_valid,
  input  logic              decision_ready,
  output logic [1:0]        decision_candidate,
  output logic              decision_split,
  output logic [3:0]        decision_quad_split,
  output logic [15:0]       decision_result
);

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic unit_clk;
  logic rate_clk;
  logic operand_clk;
  logic product_clk;
  logic operand_valid;
  logic product_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  // Multiplier inputs stay still between events
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (ssd_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // ============================================================================
  // Rate store
  // ============================================================================

  // The rate of a TU leaves the quantizer before its last reconstructed row,
  // so a TU's rate is always stored before its distortion arrives.
  logic [15:0][19:0] rate_store;

  always_ff @(posedge rate_clk) begin
    if (rate_valid) begin
      rate_store[rate_handle] <= rate_sum;
    end
  end

  // ============================================================================
  // Cost pipeline
  // ============================================================================

  logic [23:0]  lambda_cu;
  logic [3:0]   operand_handle;
  logic [23:0]  operand_ssd;
  logic [19:0]  operand_rate;
  logic [3:0]   product_handle;
  logic [23:0]  product_ssd;
  logic [33:10] product_low;
  logic [33:0]  product_high;
  logic         cost_valid;
  logic [3:0]   cost_handle;
  logic [33:0]  cost;

  // Lambda as it stands in the cycle of the CU start
  always_ff @(posedge unit_clk) begin
    if (cu_start) begin
      lambda_cu <= lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      cost_valid    <= 1'b0;
    end
    else begin
      operand_valid <= ssd_valid;
      product_valid <= operand_valid;
      cost_valid    <= product_valid;
    end
  end

  // Operands
  always_ff @(posedge operand_clk) begin
    operand_handle <= ssd_handle;
    operand_ssd    <= ssd_sum;
    operand_rate   <= rate_store[ssd_handle];
  end

  // Partial products
  always_ff @(posedge product_clk) begin
    product_handle <= operand_handle;
    product_ssd    <= operand_ssd;
    product_low    <= 24'((34'(lambda_cu) * 34'(operand_rate[9:0])) >> 10);
    product_high   <= lambda_cu * operand_rate[19:10];
  end

  // Cost; the distortion joins the product above the rounding bits, so
  // ((D << 12) + lambda x R + 2048) >> 12 is D + ((lambda x R + 2048) >> 12).
  // The low partial product's bits 9:0 meet only zeros there and never carry,
  // so they are dropped and the sum is taken from bit 10.
  always_ff @(posedge unit_clk) begin
    if (product_valid) begin
      cost_handle <= product_handle;
      cost        <= 34'(({10'd0, product_ssd, 2'd0} + {12'd0, product_low} + {2'd0, product_high} + 36'd2) >> 2);
    end
  end

  assign release_valid  = cost_valid;
  assign release_handle = cost_handle;

  // ============================================================================
  // Tree accumulation
  // ============================================================================

  logic [1:0]      cost_candidate;
  logic [1:0]      cost_size;
  logic [2:0][33:0] root_cost;
  logic [2:0]      root_have;
  logic [2:0][33:0] cost8;
  logic [2:0]      have8;
  logic [2:0][35:0] sum4;
  logic [2:0][2:0] count4;
  logic [2:0][37:0] tree_cost;
  logic [2:0][2:0] decided;
  logic [2:0][3:0] split_bits;
  logic            check_valid;
  logic [1:0]      check_candidate;
  logic            check_ready;
  logic            keep_leaves;
  logic [2:0]      leaves_cheaper;
  logic            kept_valid;
  logic [1:0]      kept_candidate;
  logic            kept_split;
  logic [35:0]     kept_cost;

  assign cost_candidate = tu_info[cost_handle][10:9];
  assign cost_size      = tu_info[cost_handle][8:7];

  assign check_ready = check_valid & have8[check_candidate] & (~depth2 | (count4[check_candidate] == 3'd4));
  // Compared beside each candidate's registers, then selected
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      leaves_cheaper[c] = sum4[c] < {2'd0, cost8[c]};
    end
  end

  assign keep_leaves = depth2 & leaves_cheaper[check_candidate];

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      root_have   <= '0;
      have8       <= '0;
      count4      <= '0;
      decided     <= '0;
      check_valid <= 1'b0;
      kept_valid  <= 1'b0;
    end
    else if (cu_start) begin
      root_have   <= '0;
      have8       <= '0;
      count4      <= '0;
      decided     <= '0;
      check_valid <= 1'b0;
      kept_valid  <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        sum4[c]      <= '0;
        tree_cost[c] <= '0;
      end
    end
    else begin
      check_valid     <= cost_valid & (cost_size != 2'd2);
      check_candidate <= cost_candidate;

      // TU cost into its tree
      if (cost_valid) begin
        case (cost_size)
          2'd2: begin
            root_cost[cost_candidate] <= cost;
            root_have[cost_candidate] <= 1'b1;
          end
          2'd1: begin
            cost8[cost_candidate] <= cost;
            have8[cost_candidate] <= 1'b1;
          end
          default: begin
            sum4[cost_candidate]   <= sum4[cost_candidate] + {2'd0, cost};
            count4[cost_candidate] <= count4[cost_candidate] + 3'd1;
          end
        endcase
      end

      // Quadrant decision; a tie keeps the 8x8 TU
      kept_valid <= check_ready;
      if (check_ready) begin
        kept_candidate          <= check_candidate;
        kept_split              <= keep_leaves;
        kept_cost               <= keep_leaves ? sum4[check_candidate] : {2'd0, cost8[check_candidate]};
        have8[check_candidate]  <= 1'b0;
        count4[check_candidate] <= 3'd0;
        sum4[check_candidate]   <= '0;
      end

      // Split tree
      if (kept_valid) begin
        tree_cost[kept_candidate]                               <= tree_cost[kept_candidate] + {2'd0, kept_cost};
        split_bits[kept_candidate][decided[kept_candidate][1:0]] <= kept_split;
        decided[kept_candidate]                                 <= decided[kept_candidate] + 3'd1;
      end
    end
  end

  assign quad_valid     = kept_valid;
  assign quad_candidate = kept_candidate;
  assign quad_split     = kept_split;

  // ============================================================================
  // Best 16x16 TU
  // ============================================================================

  // Each 16x16 cost meets the best so far as it arrives, and the loser on cost
  // or on the lower index is freed at once.
  logic        root_check;
  logic [1:0]  root_candidate;
  logic        root_found;
  logic [33:0] best_root_cost;
  logic        challenger_wins;

  assign challenger_wins = ~root_found | (root_cost[root_candidate] < best_root_cost) |
                           ((root_cost[root_candidate] == best_root_cost) & (root_candidate < root_best));

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      root_check  <= 1'b0;
      root_found  <= 1'b0;
      root_lose   <= 1'b0;
    end
    else if (cu_start) begin
      root_check  <= 1'b0;
      root_found  <= 1'b0;
      root_lose   <= 1'b0;
    end
    else begin
      root_check     <= cost_valid & (cost_size == 2'd2);
      root_candidate <= cost_candidate;
      root_lose      <= root_check & root_found;
      if (root_check) begin
        root_found <= 1'b1;
        if (challenger_wins) begin
          root_best           <= root_candidate;
          best_root_cost      <= root_cost[root_candidate];
          root_lose_candidate <= root_best;
        end
        else begin
          root_lose_candidate <= root_candidate;
        end
      end
    end
  end

  // ============================================================================
  // CU decision
  // ============================================================================

  typedef enum logic [1:0] {
    DECIDE_WAIT,
    DECIDE_TREES,
    DECIDE_OFFER,
    DECIDE_DONE
  } decide_state_t;

  decide_state_t decide_state;
  logic [1:0]    scan_candidate;
  logic [37:0]   best_cost;
  logic [1:0]    best_candidate;
  logic          best_split;
  logic [2:0]    trees_done;
  logic          scan_tree_better;
  logic          settled;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      trees_done[c] = ~enabled[c] | ~depth1 | (decided[c] == 3'd4);
    end
  end

  assign settled          = (root_have == enabled) & (trees_done == 3'b111) & ~root_check & ~root_lose &
                            ~check_valid & ~kept_valid;
  assign scan_tree_better = enabled[scan_candidate] & depth1 & (tree_cost[scan_candidate] < best_cost);

  // The decision waits in its done state until a CU starts, so sampled CU
  // fields of no CU can never look settled.
  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      decide_state   <= DECIDE_DONE;
      scan_candidate <= 2'd0;
    end
    else if (cu_start) begin
      decide_state   <= DECIDE_WAIT;
      scan_candidate <= 2'd0;
    end
    else begin
      case (decide_state)
        DECIDE_WAIT: begin
          scan_candidate <= 2'd0;
          best_cost      <= {4'd0, best_root_cost};
          best_candidate <= root_best;
          best_split     <= 1'b0;
          if (settled) begin
            decide_state <= DECIDE_TREES;
          end
        end

        // Split trees win only when strictly cheaper, the lower index first
        DECIDE_TREES: begin
          if (scan_tree_better) begin
            best_cost      <= tree_cost[scan_candidate];
            best_candidate <= scan_candidate;
            best_split     <= 1'b1;
          end
          if (scan_candidate == 2'd2) begin
            decide_state <= DECIDE_OFFER;
          end
          scan_candidate <= scan_candidate + 2'd1;
        end

        DECIDE_OFFER: begin
          if (decision_ready) begin
            decide_state <= DECIDE_DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign decision_valid      = busy & (decide_state == DECIDE_OFFER);
  assign decision_candidate  = best_candidate;
  assign decision_split      = best_split;
  assign decision_quad_split = best_split ? split_bits[best_candidate] : 4'd0;
  assign decision_result     = {3'd0, decision_quad_split, best_split, best_candidate, modes[best_candidate]};

endmodule
