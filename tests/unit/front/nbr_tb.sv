// ==============================================================================
// nbr_tb.sv : neighbour store bench, CU sequences against the reference model
// ==============================================================================

`timescale 1ns / 1ps

module nbr_tb;

  // ============================================================================
  // Clock, reset and operations
  // ============================================================================

  logic clk = 1'b0;
  logic core_rst = 1'b1;

  always #0.5 clk = ~clk;

  localparam int OPS = 4000000;

  localparam logic [3:0] OP_CONTEXT = 4'd1;
  localparam logic [3:0] OP_START   = 4'd2;
  localparam logic [3:0] OP_BEAT    = 4'd3;
  localparam logic [3:0] OP_LEAF    = 4'd4;
  localparam logic [3:0] OP_BLOCK   = 4'd5;
  localparam logic [3:0] OP_QUAD    = 4'd6;
  localparam logic [3:0] OP_DECIDE  = 4'd7;
  localparam logic [3:0] OP_END     = 4'd15;

  logic [31:0] ops [OPS];
  int          pointer;
  int          passed;
  int          failed;
  int          seed;

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = ".";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < OPS; i++) begin
      ops[i] = {OP_END, 28'd0};
    end
    $readmemh({dir, "/nbr.hex"}, ops);
  end

  // ============================================================================
  // Store
  // ============================================================================

  logic              cu_valid;
  logic [3:0]        cu_zindex;
  logic [3:0]        cu_edges;
  logic [7:0]        cu_column;
  logic              front_ready;
  logic              cu_start;
  logic [2:0][5:0]   modes;
  logic              quad_valid;
  logic [1:0]        quad_candidate;
  logic              quad_split;
  logic              cu_decided;
  logic [1:0]        cu_candidate;
  logic              cu_split;
  logic              capture_valid;
  logic [31:0]       capture_data;
  logic [1:0]        capture_candidate;
  logic [1:0]        capture_size;
  logic [1:0]        capture_index;
  logic [3:0]        capture_row;
  logic [1:0]        capture_group;
  logic              leaf_done;
  logic [1:0]        leaf_done_candidate;
  logic              leaf_valid;
  logic [3:0]        leaf_handle;
  logic [1:0]        leaf_candidate;
  logic [1:0]        leaf_quadrant;
  logic [1:0]        leaf_index;
  logic              leaf_ref_valid;
  logic [5:0]        leaf_ref_mode;
  logic [3:0]        leaf_ref_handle;
  logic [7:0]        leaf_ref_corner;
  logic [63:0]       leaf_ref_top;
  logic [63:0]       leaf_ref_left;
  logic              leaf_ref_corner_avail;
  logic [1:0]        leaf_ref_top_avail;
  logic [1:0]        leaf_ref_left_avail;
  logic              block_valid;
  logic              block_ready;
  logic [3:0]        block_handle;
  logic [1:0]        block_size;
  logic [1:0]        block_candidate;
  logic [1:0]        block_quadrant;
  logic              block_ref_valid;
  logic              block_ref_ready;
  logic [1:0]        block_ref_size;
  logic [5:0]        block_ref_mode;
  logic [3:0]        block_ref_handle;
  logic [7:0]        block_ref_corner;
  logic [255:0]      block_ref_top;
  logic [255:0]      block_ref_left;
  logic              block_ref_corner_avail;
  logic [7:0]        block_ref_top_avail;
  logic [7:0]        block_ref_left_avail;

  nbr_store u_dut (.*, .scan_en(1'b0), .unit_force(1'b0));

  // ============================================================================
  // Reference builders and predictors behind the store
  // ============================================================================

  logic        leaf_ref_taken;
  logic        leaf_built_valid;
  logic        leaf_built_ready;
  logic [1:0]  leaf_built_size;
  logic [5:0]  leaf_built_mode;
  logic [3:0]  leaf_built_handle;
  logic [7:0]  leaf_built_corner;
  logic [63:0] leaf_built_top;
  logic [63:0] leaf_built_left;
  logic        leaf_pred_valid;
  logic [31:0] leaf_pred_data;
  logic [13:0] leaf_pred_side;

  ref_build #(.MAX_N(4)) u_leaf_ref (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .unit_force      (1'b0),
    .in_valid        (leaf_ref_valid),
    .in_ready        (leaf_ref_taken),
    .in_size         (2'd0),
    .in_mode         (leaf_ref_mode),
    .in_handle       (leaf_ref_handle),
    .in_corner       (leaf_ref_corner),
    .in_top          (leaf_ref_top),
    .in_left         (leaf_ref_left),
    .in_corner_avail (leaf_ref_corner_avail),
    .in_top_avail    (leaf_ref_top_avail),
    .in_left_avail   (leaf_ref_left_avail),
    .out_valid       (leaf_built_valid),
    .out_ready       (leaf_built_ready),
    .out_size        (leaf_built_size),
    .out_mode        (leaf_built_mode),
    .out_handle      (leaf_built_handle),
    .out_corner      (leaf_built_corner),
    .out_top         (leaf_built_top),
    .out_left        (leaf_built_left)
  );

  intra_pred #(.MAX_N(4)) u_leaf_pred (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (1'b0),
    .unit_force (1'b0),
    .ref_valid  (leaf_built_valid),
    .ref_ready  (leaf_built_ready),
    .ref_size   (leaf_built_size),
    .ref_mode   (leaf_built_mode),
    .ref_handle (leaf_built_handle),
    .ref_corner (leaf_built_corner),
    .ref_top    (leaf_built_top),
    .ref_left   (leaf_built_left),
    .pred_valid (leaf_pred_valid),
    .pred_ready (1'b1),
    .pred_data  (leaf_pred_data),
    .pred_side  (leaf_pred_side)
  );

  logic         block_built_valid;
  logic         block_built_ready;
  logic [1:0]   block_built_size;
  logic [5:0]   block_built_mode;
  logic [3:0]   block_built_handle;
  logic [7:0]   block_built_corner;
  logic [255:0] block_built_top;
  logic [255:0] block_built_left;
  logic         block_pred_valid;
  logic         block_pred_ready;
  logic [31:0]  block_pred_data;
  logic [13:0]  block_pred_side;

  ref_build #(.MAX_N(16)) u_block_ref (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .unit_force      (1'b0),
    .in_valid        (block_ref_valid),
    .in_ready        (block_ref_ready),
    .in_size         (block_ref_size),
    .in_mode         (block_ref_mode),
    .in_handle       (block_ref_handle),
    .in_corner       (block_ref_corner),
    .in_top          (block_ref_top),
    .in_left         (block_ref_left),
    .in_corner_avail (block_ref_corner_avail),
    .in_top_avail    (block_ref_top_avail),
    .in_left_avail   (block_ref_left_avail),
    .out_valid       (block_built_valid),
    .out_ready       (block_built_ready),
    .out_size        (block_built_size),
    .out_mode        (block_built_mode),
    .out_handle      (block_built_handle),
    .out_corner      (block_built_corner),
    .out_top         (block_built_top),
    .out_left        (block_built_left)
  );

  intra_pred #(.MAX_N(16)) u_block_pred (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (1'b0),
    .unit_force (1'b0),
    .ref_valid  (block_built_valid),
    .ref_ready  (block_built_ready),
    .ref_size   (block_built_size),
    .ref_mode   (block_built_mode),
    .ref_handle (block_built_handle),
    .ref_corner (block_built_corner),
    .ref_top    (block_built_top),
    .ref_left   (block_built_left),
    .pred_valid (block_pred_valid),
    .pred_ready (block_pred_ready),
    .pred_data  (block_pred_data),
    .pred_side  (block_pred_side)
  );

  // ============================================================================
  // Operation fetch and comparison
  // ============================================================================

  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] next_op();
    logic [31:0] word;
    word = ops[pointer];
    pointer++;
    return word;
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL: cycle %0d: %s", cycle, what);
    end
  endtask

  // Compare a gather with the expected words that follow the operation
  task automatic compare_gather(input int size, input logic [7:0] corner, input logic [255:0] top,
                                input logic [255:0] left, input logic corner_ok, input logic [7:0] top_ok,
                                input logic [7:0] left_ok, input string what);
    logic [31:0] word;
    logic [16:0] expected_ok;
    logic [16:0] actual_ok;
    bit          ok;
    int          units;
    units       = size / 2;
    word        = next_op();
    expected_ok = word[16:0];
    actual_ok   = {left_ok, top_ok, corner_ok};
    ok          = 1'b1;
    if (expected_ok[0] != actual_ok[0]) begin
      ok = 1'b0;
    end
    for (int u = 0; u < units; u++) begin
      if ((expected_ok[1 + u] != actual_ok[1 + u]) || (expected_ok[9 + u] != actual_ok[9 + u])) begin
        ok = 1'b0;
      end
    end
    check(ok, $sformatf("%s availability %h, expected %h", what, actual_ok, expected_ok));

    word = next_op();
    check((word[8] == 1'b1) || (word[7:0] == corner), $sformatf("%s corner %0d, expected %0d", what, corner, word[7:0]));
    for (int j = 0; j < 2 * size; j++) begin
      word = next_op();
      check((word[8] == 1'b1) || (word[7:0] == top[8 * j +: 8]),
            $sformatf("%s top[%0d] = %0d, expected %0d", what, j, top[8 * j +: 8], word[7:0]));
    end
    for (int j = 0; j < 2 * size; j++) begin
      word = next_op();
      check((word[8] == 1'b1) || (word[7:0] == left[8 * j +: 8]),
            $sformatf("%s left[%0d] = %0d, expected %0d", what, j, left[8 * j +: 8], word[7:0]));
    end
  endtask

  // ============================================================================
  // Predictions
  // ============================================================================

  // Expected samples of each TU in raster order, and for 4x4 TUs the cycle
  // in which the first beat must leave the predictor
  logic [7:0] leaf_expected [$];
  longint     leaf_due [$];
  logic [7:0] block_expected [$];
  int         block_sizes [$];
  int         leaf_beat;
  int         block_beat;
  int         leaf_tus;
  int         block_tus;

  task automatic take_prediction(input int size, input longint due);
    logic [31:0] word;
    for (int j = 0; j < size * size; j++) begin
      word = next_op();
      if (size == 4) begin
        leaf_expected.push_back(word[7:0]);
      end
      else begin
        block_expected.push_back(word[7:0]);
      end
    end
    if (size == 4) begin
      leaf_due.push_back(due);
    end
    else begin
      block_sizes.push_back(size);
    end
  endtask

  always @(posedge clk) begin
    if (!core_rst && leaf_pred_valid) begin
      bit ok;
      ok = (leaf_expected.size() >= 4);
      if (ok && (leaf_beat == 0)) begin
        check(cycle == leaf_due[0], $sformatf("4x4 TU %0d: first beat in cycle %0d, due in %0d", leaf_tus, cycle,
                                              leaf_due[0]));
        void'(leaf_due.pop_front());
      end
      for (int x = 0; x < 4 && ok; x++) begin
        logic [7:0] expected;
        expected = leaf_expected.pop_front();
        check(leaf_pred_data[8 * x +: 8] == expected,
              $sformatf("4x4 TU %0d row %0d: pred[%0d] = %0d, expected %0d", leaf_tus, leaf_beat, x,
                        leaf_pred_data[8 * x +: 8], expected));
      end
      check(ok, "4x4 beat without an expected TU");
      leaf_beat = (leaf_beat + 1) % 4;
      if (leaf_beat == 0) begin
        leaf_tus++;
      end
    end
  end

  always @(posedge clk) begin
    if (!core_rst && block_pred_valid && block_pred_ready) begin
      bit ok;
      ok = (block_expected.size() >= 4);
      for (int x = 0; x < 4 && ok; x++) begin
        logic [7:0] expected;
        expected = block_expected.pop_front();
        check(block_pred_data[8 * x +: 8] == expected,
              $sformatf("block TU %0d beat %0d: pred[%0d] = %0d, expected %0d", block_tus, block_beat, x,
                        block_pred_data[8 * x +: 8], expected));
      end
      check(ok, "block beat without an expected TU");
      block_beat++;
      if (ok && (block_beat == block_sizes[0] * block_sizes[0] / 4)) begin
        block_beat = 0;
        block_tus++;
        void'(block_sizes.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    block_pred_ready <= ($urandom % 4 != 0);
  end

  // ============================================================================
  // Leaf-done timing
  // ============================================================================

  // leaf_done must stand in the cycle of a 4x4 TU's row-2 beat, one ahead of
  // its last row
  always @(posedge clk) begin
    if (!core_rst && capture_valid && (capture_size == 2'd0) && (capture_row == 4'd2)) begin
      check(leaf_done && (leaf_done_candidate == capture_candidate), "leaf_done missing at row 2");
    end
    else if (!core_rst && leaf_done) begin
      check(1'b0, "leaf_done without a row-2 beat");
    end
  end

  // ============================================================================
  // Operation sequencer
  // ============================================================================

  logic [5:0] context_modes [3];
  int         cus;
  int         leaf_gathers;
  int         block_gathers;
  longint     start_wait;

  task automatic idle_inputs();
    cu_start      = 1'b0;
    quad_valid    = 1'b0;
    cu_decided    = 1'b0;
    capture_valid = 1'b0;
    leaf_valid    = 1'b0;
    block_valid   = 1'b0;
  endtask

  // A leaf gather: request in this cycle, references two cycles later
  task automatic leaf_gather(input logic [31:0] word);
    longint request_cycle;
    request_cycle  = cycle;
    leaf_valid     = 1'b1;
    leaf_candidate = word[9:8];
    leaf_quadrant  = word[5:4];
    leaf_index     = word[1:0];
    leaf_handle    = 4'(leaf_gathers);
    @(negedge clk);
    leaf_valid    = 1'b0;
    capture_valid = 1'b0;
    @(negedge clk);
    check(leaf_ref_valid, "leaf references not valid two cycles after the request");
    check(leaf_ref_mode == context_modes[word[9:8]], "leaf mode");
    check(leaf_ref_handle == 4'(leaf_gathers), "leaf handle");
    compare_gather(4, leaf_ref_corner, {192'd0, leaf_ref_top}, {192'd0, leaf_ref_left}, leaf_ref_corner_avail,
                   {6'd0, leaf_ref_top_avail}, {6'd0, leaf_ref_left_avail},
                   $sformatf("CU %0d leaf c%0d q%0d i%0d", cus, word[9:8], word[5:4], word[1:0]));
    // Request and last row of the previous TU in cycle t, first beat in t + 5
    take_prediction(4, request_cycle + 5);
    leaf_gathers++;
  endtask

  task automatic block_gather(input logic [31:0] word);
    int size;
    size            = (word[1:0] == 2'd2) ? 16 : 8;
    block_valid     = 1'b1;
    block_candidate = word[9:8];
    block_quadrant  = word[5:4];
    block_size      = word[1:0];
    block_handle    = 4'(block_gathers);
    #0.1;
    while (!block_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    block_valid = 1'b0;
    // The output may still hold the previous TU until the builder takes it
    while (!block_ref_valid || (block_ref_handle != 4'(block_gathers))) begin
      @(negedge clk);
    end
    #0.1;
    check(block_ref_size == word[1:0], "block size");
    check(block_ref_mode == context_modes[word[9:8]], "block mode");
    check(block_ref_handle == 4'(block_gathers), "block handle");
    compare_gather(size, block_ref_corner, block_ref_top, block_ref_left, block_ref_corner_avail,
                   block_ref_top_avail, block_ref_left_avail,
                   $sformatf("CU %0d block c%0d q%0d size %0d", cus, word[9:8], word[5:4], size));
    take_prediction(size, 0);
    block_gathers++;
  endtask

  // The first pass stops at operation abort_at, in the middle of a CU, for
  // the reset; 0 runs to the end
  int abort_at;

  task automatic run_ops();
    logic [31:0] word;
    word = next_op();
    while (word[31:28] != OP_END) begin
      if ((abort_at != 0) && (pointer >= abort_at)) begin
        return;
      end
      case (word[31:28])
        OP_CONTEXT: begin
          logic [31:0] second;
          second           = next_op();
          cu_zindex        = word[3:0];
          cu_edges         = word[7:4];
          cu_column        = word[15:8];
          context_modes[0] = word[21:16];
          context_modes[1] = second[5:0];
          context_modes[2] = second[11:6];
          cu_valid         = 1'b1;
          word             = next_op();
        end

        OP_START: begin
          start_wait = cycle;
          #0.1;
          while (!front_ready) begin
            @(negedge clk);
            #0.1;
          end
          cu_start = 1'b1;
          modes    = {context_modes[2], context_modes[1], context_modes[0]};
          @(negedge clk);
          cu_start = 1'b0;
          cu_valid = 1'b0;
          cus++;
          word = next_op();
        end

        OP_BEAT: begin
          logic [31:0] low;
          logic [31:0] high;
          logic [31:0] following;
          low               = next_op();
          high              = next_op();
          capture_valid     = 1'b1;
          capture_candidate = word[25:24];
          capture_size      = word[23:22];
          capture_index     = word[21:20];
          capture_row       = word[19:16];
          capture_group     = word[15:14];
          capture_data      = {high[15:0], low[15:0]};
          following         = next_op();
          if ((word[23:22] == 2'd0) && (word[19:16] == 4'd3) && (following[31:28] == OP_LEAF)) begin
            // The next 4x4 gather comes in the same cycle as this row, right
            // after leaf_done
            leaf_gather(following);
            word = next_op();
          end
          else begin
            @(negedge clk);
            capture_valid = 1'b0;
            // Block beats may come with gaps, 4x4 beats never do
            if ((word[23:22] != 2'd0) && ($urandom % 4 == 0)) begin
              @(negedge clk);
            end
            word = following;
          end
        end

        OP_LEAF: begin
          leaf_gather(word);
          word = next_op();
        end

        OP_BLOCK: begin
          block_gather(word);
          word = next_op();
        end

        OP_QUAD: begin
          quad_valid     = 1'b1;
          quad_candidate = word[5:4];
          quad_split     = word[0];
          @(negedge clk);
          quad_valid = 1'b0;
          word = next_op();
        end

        OP_DECIDE: begin
          cu_decided   = 1'b1;
          cu_candidate = word[5:4];
          cu_split     = word[0];
          @(negedge clk);
          cu_decided = 1'b0;
          word = next_op();
        end

        default: begin
          check(1'b0, $sformatf("unknown operation %h at %0d", word, pointer - 1));
          word = {OP_END, 28'd0};
        end
      endcase
    end
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  initial begin
    cycle           = 0;
    pointer         = 0;
    passed          = 0;
    failed          = 0;
    cus             = 0;
    leaf_gathers    = 0;
    block_gathers   = 0;
    cu_valid        = 1'b0;
    leaf_beat       = 0;
    block_beat      = 0;
    leaf_tus        = 0;
    block_tus       = 0;
    modes           = '0;
    idle_inputs();
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    // First pass cut by a core reset in mid-traffic
    abort_at = 60000 + ($urandom % 20000);
    run_ops();
    @(negedge clk);
    core_rst = 1'b1;
    @(negedge clk);
    idle_inputs();
    cu_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(!leaf_ref_valid && !block_ref_valid && !leaf_pred_valid && !block_pred_valid && !front_ready &&
          !leaf_done && !leaf_built_valid && !block_built_valid, "outputs valid in reset");
    core_rst = 1'b0;
    $display("nbr_tb: core reset after operation %0d of the first pass", pointer);

    // Nothing leaves the store or the predictors until new work comes
    leaf_expected.delete();
    leaf_due.delete();
    block_expected.delete();
    block_sizes.delete();
    leaf_beat     = 0;
    block_beat    = 0;
    leaf_tus      = 0;
    block_tus     = 0;
    leaf_gathers  = 0;
    block_gathers = 0;
    cus           = 0;
    repeat (8) begin
      @(negedge clk);
      check(!leaf_ref_valid && !block_ref_valid && !leaf_pred_valid && !block_pred_valid && !front_ready,
            "output valid after reset with no work");
    end

    // Second pass from the picture start, in full
    pointer  = 0;
    abort_at = 0;
    fork
      begin
        run_ops();
        wait ((leaf_expected.size() == 0) && (block_expected.size() == 0));
        repeat (4) @(posedge clk);
      end
      begin
        repeat (5000000) @(posedge clk);
        check(1'b0, "time-out");
      end
    join_any
    $display("nbr_tb: %0d CUs, %0d leaf gathers, %0d block gathers, %0d 4x4 and %0d block TUs predicted", cus,
             leaf_gathers, block_gathers, leaf_tus, block_tus);
    check(leaf_tus == leaf_gathers, "4x4 TUs predicted");
    check(block_tus == block_gathers, "block TUs predicted");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
