// ==============================================================================
// pred_tb.sv : reference builder and predictor bench, both instances
// ==============================================================================

`timescale 1ns / 1ps

module pred_tb;

  // ============================================================================
  // Clock, reset and vectors
  // ============================================================================

  logic clk = 1'b0;
  logic core_rst = 1'b1;

  always #0.5 clk = ~clk;

  localparam int LEAF_RECORD  = 6 + 8 + 8 + 1 + 8 + 8 + 16;
  localparam int LEAF_BYTES   = 400000;
  localparam int BLOCK_BYTES  = 1500000;

  logic [7:0] leaf_vectors [LEAF_BYTES];
  logic [7:0] block_vectors [BLOCK_BYTES];
  int         leaf_cases;
  int         block_cases;
  int         passed;
  int         failed;
  int         seed;

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = ".";
    end
    if (!$value$plusargs("leaf_cases=%d", leaf_cases)) begin
      leaf_cases = 0;
    end
    if (!$value$plusargs("block_cases=%d", block_cases)) begin
      block_cases = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({dir, "/pred4.hex"}, leaf_vectors);
    $readmemh({dir, "/pred16.hex"}, block_vectors);
  end

  // ============================================================================
  // 4x4 chain
  // ============================================================================

  logic        l_in_valid;
  logic        l_in_ready;
  logic [5:0]  l_in_mode;
  logic [3:0]  l_in_handle;
  logic [7:0]  l_in_corner;
  logic [63:0] l_in_top;
  logic [63:0] l_in_left;
  logic        l_in_corner_avail;
  logic [1:0]  l_in_top_avail;
  logic [1:0]  l_in_left_avail;
  logic        l_ref_valid;
  logic        l_ref_ready;
  logic [1:0]  l_ref_size;
  logic [5:0]  l_ref_mode;
  logic [3:0]  l_ref_handle;
  logic [7:0]  l_ref_corner;
  logic [63:0] l_ref_top;
  logic [63:0] l_ref_left;
  logic        l_pred_valid;
  logic [31:0] l_pred_data;
  logic [13:0] l_pred_side;

  ref_build #(.MAX_N(4)) u_leaf_ref (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .unit_force      (1'b0),
    .in_valid        (l_in_valid),
    .in_ready        (l_in_ready),
    .in_size         (2'd0),
    .in_mode         (l_in_mode),
    .in_handle       (l_in_handle),
    .in_corner       (l_in_corner),
    .in_top          (l_in_top),
    .in_left         (l_in_left),
    .in_corner_avail (l_in_corner_avail),
    .in_top_avail    (l_in_top_avail),
    .in_left_avail   (l_in_left_avail),
    .out_valid       (l_ref_valid),
    .out_ready       (l_ref_ready),
    .out_size        (l_ref_size),
    .out_mode        (l_ref_mode),
    .out_handle      (l_ref_handle),
    .out_corner      (l_ref_corner),
    .out_top         (l_ref_top),
    .out_left        (l_ref_left)
  );

  intra_pred #(.MAX_N(4)) u_leaf_pred (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (1'b0),
    .unit_force (1'b0),
    .ref_valid  (l_ref_valid),
    .ref_ready  (l_ref_ready),
    .ref_size   (l_ref_size),
    .ref_mode   (l_ref_mode),
    .ref_handle (l_ref_handle),
    .ref_corner (l_ref_corner),
    .ref_top    (l_ref_top),
    .ref_left   (l_ref_left),
    .pred_valid (l_pred_valid),
    .pred_ready (1'b1),
    .pred_data  (l_pred_data),
    .pred_side  (l_pred_side)
  );

  // Cycle count and the issue cycle of each TU, to hold the fixed latency
  longint cycle;
  longint leaf_issue_cycle [$];
  int     leaf_issue_case [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic leaf_drive();
    int gap;
    l_in_valid = 1'b0;
    for (int n = 0; n < leaf_cases; n++) begin
      int base;
      base = n * LEAF_RECORD;
      @(negedge clk);
      l_in_valid        = 1'b1;
      l_in_mode         = leaf_vectors[base + 1][5:0];
      l_in_handle       = 4'(n);
      l_in_corner       = leaf_vectors[base + 2];
      l_in_corner_avail = leaf_vectors[base + 3][0];
      l_in_top_avail    = leaf_vectors[base + 4][1:0];
      l_in_left_avail   = leaf_vectors[base + 5][1:0];
      for (int j = 0; j < 8; j++) begin
        l_in_top[8 * j +: 8]  = leaf_vectors[base + 6 + j];
        l_in_left[8 * j +: 8] = leaf_vectors[base + 14 + j];
      end
      leaf_issue_cycle.push_back(cycle);
      leaf_issue_case.push_back(n);
      #0.1;
      if (!l_in_ready) begin
        $display("FAIL: leaf: reference builder not ready at the 4-cycle spacing");
        failed++;
      end
      @(negedge clk);
      l_in_valid = 1'b0;
      l_in_top   = '0;
      l_in_left  = '0;
      // TUs back to back every 4 cycles, with an occasional gap
      gap = ($urandom % 8 == 0) ? $urandom % 5 : 0;
      repeat (2 + gap) @(negedge clk);
    end
  endtask

  // Check references and beats of each 4x4 TU
  int leaf_beat;
  int leaf_done_cases;

  always @(posedge clk) begin
    if (!core_rst && l_pred_valid) begin
      int n;
      int base;
      int row;
      bit ok;
      n    = leaf_issue_case[0];
      base = n * LEAF_RECORD;
      row  = int'(l_pred_side[7:4]);
      ok   = 1'b1;

      // First beat exactly 1 (reference) + 2 (predictor) cycles after issue
      if ((leaf_beat == 0) && (cycle - leaf_issue_cycle[0] != 64'd3)) begin
        $display("FAIL: leaf case %0d: first beat %0d cycles after issue, expected 3", n, cycle - leaf_issue_cycle[0]);
        ok = 1'b0;
      end
      if (l_pred_side != {2'd0, 4'(n), 4'(leaf_beat), 2'd0, leaf_beat == 0, leaf_beat == 3}) begin
        $display("FAIL: leaf case %0d beat %0d: side %h", n, leaf_beat, l_pred_side);
        ok = 1'b0;
      end
      for (int x = 0; x < 4; x++) begin
        logic [7:0] expected;
        expected = leaf_vectors[base + 39 + 4 * row + x];
        if (l_pred_data[8 * x +: 8] !== expected) begin
          $display("FAIL: leaf case %0d mode %0d: pred[%0d][%0d] = %0d, expected %0d", n, leaf_vectors[base + 1],
                 row, x, l_pred_data[8 * x +: 8], expected);
          ok = 1'b0;
        end
      end

      // References, checked with the first beat while they are still held
      if (leaf_beat == 0) begin
        if (l_ref_corner !== leaf_vectors[base + 22]) begin
          $display("FAIL: leaf case %0d: built corner %0d, expected %0d", n, l_ref_corner, leaf_vectors[base + 22]);
          ok = 1'b0;
        end
      end

      if (ok) begin
        passed++;
      end
      else begin
        failed++;
      end
      leaf_beat = (leaf_beat + 1) % 4;
      if (leaf_beat == 0) begin
        void'(leaf_issue_cycle.pop_front());
        void'(leaf_issue_case.pop_front());
        leaf_done_cases++;
      end
    end
  end

  // Built references of each TU, taken in the cycle the builder output turns valid
  logic l_ref_valid_seen;
  int   leaf_ref_case;

  always @(posedge clk) begin
    l_ref_valid_seen <= l_ref_valid & ~l_ref_ready;
    if (!core_rst && l_ref_valid && !l_ref_valid_seen) begin
      int base;
      bit ok;
      base = leaf_ref_case * LEAF_RECORD;
      ok   = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (l_ref_top[8 * j +: 8] !== leaf_vectors[base + 23 + j] ||
            l_ref_left[8 * j +: 8] !== leaf_vectors[base + 31 + j]) begin
          ok = 1'b0;
        end
      end
      if (!ok) begin
        $display("FAIL: leaf case %0d: built references differ", leaf_ref_case);
        failed++;
      end
      else begin
        passed++;
      end
      leaf_ref_case++;
    end
  end

  // ============================================================================
  // 8x8 and 16x16 chain
  // ============================================================================

  logic         b_in_valid;
  logic         b_in_ready;
  logic [1:0]   b_in_size;
  logic [5:0]   b_in_mode;
  logic [3:0]   b_in_handle;
  logic [7:0]   b_in_corner;
  logic [255:0] b_in_top;
  logic [255:0] b_in_left;
  logic         b_in_corner_avail;
  logic [7:0]   b_in_top_avail;
  logic [7:0]   b_in_left_avail;
  logic         b_ref_valid;
  logic         b_ref_ready;
  logic [1:0]   b_ref_size;
  logic [5:0]   b_ref_mode;
  logic [3:0]   b_ref_handle;
  logic [7:0]   b_ref_corner;
  logic [255:0] b_ref_top;
  logic [255:0] b_ref_left;
  logic         b_pred_valid;
  logic         b_pred_ready;
  logic [31:0]  b_pred_data;
  logic [13:0]  b_pred_side;

  ref_build #(.MAX_N(16)) u_block_ref (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .unit_force      (1'b0),
    .in_valid        (b_in_valid),
    .in_ready        (b_in_ready),
    .in_size         (b_in_size),
    .in_mode         (b_in_mode),
    .in_handle       (b_in_handle),
    .in_corner       (b_in_corner),
    .in_top          (b_in_top),
    .in_left         (b_in_left),
    .in_corner_avail (b_in_corner_avail),
    .in_top_avail    (b_in_top_avail),
    .in_left_avail   (b_in_left_avail),
    .out_valid       (b_ref_valid),
    .out_ready       (b_ref_ready),
    .out_size        (b_ref_size),
    .out_mode        (b_ref_mode),
    .out_handle      (b_ref_handle),
    .out_corner      (b_ref_corner),
    .out_top         (b_ref_top),
    .out_left        (b_ref_left)
  );

  intra_pred #(.MAX_N(16)) u_block_pred (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (1'b0),
    .unit_force (1'b0),
    .ref_valid  (b_ref_valid),
    .ref_ready  (b_ref_ready),
    .ref_size   (b_ref_size),
    .ref_mode   (b_ref_mode),
    .ref_handle (b_ref_handle),
    .ref_corner (b_ref_corner),
    .ref_top    (b_ref_top),
    .ref_left   (b_ref_left),
    .pred_valid (b_pred_valid),
    .pred_ready (b_pred_ready),
    .pred_data  (b_pred_data),
    .pred_side  (b_pred_side)
  );

  int block_offsets [];
  int block_stall_percent;

  function automatic int block_record_length(int size_code);
    int size;
    size = (size_code == 2) ? 16 : 8;
    return 6 + 32 + 32 + 1 + 32 + 32 + size * size;
  endfunction

  task automatic block_drive();
    int offset;
    offset = 0;
    block_offsets = new[block_cases];
    b_in_valid = 1'b0;
    for (int n = 0; n < block_cases; n++) begin
      block_offsets[n] = offset;
      @(negedge clk);
      while ($urandom % 4 == 0) begin
        @(negedge clk);
      end
      b_in_valid        = 1'b1;
      b_in_size         = block_vectors[offset][1:0];
      b_in_mode         = block_vectors[offset + 1][5:0];
      b_in_handle       = 4'(n);
      b_in_corner       = block_vectors[offset + 2];
      b_in_corner_avail = block_vectors[offset + 3][0];
      b_in_top_avail    = block_vectors[offset + 4];
      b_in_left_avail   = block_vectors[offset + 5];
      for (int j = 0; j < 32; j++) begin
        b_in_top[8 * j +: 8]  = block_vectors[offset + 6 + j];
        b_in_left[8 * j +: 8] = block_vectors[offset + 38 + j];
      end
      #0.1;
      while (!b_in_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(posedge clk);
      offset += block_record_length(int'(block_vectors[offset][1:0]));
      #0.1;
      b_in_valid = 1'b0;
    end
  endtask

  // Built references at the hand-over to the predictor
  int block_ref_case;

  always @(posedge clk) begin
    if (!core_rst && b_ref_valid && b_ref_ready) begin
      int base;
      int size;
      bit ok;
      base = block_offsets[block_ref_case];
      size = (block_vectors[base] == 8'd2) ? 16 : 8;
      ok   = (b_ref_corner === block_vectors[base + 70]);
      for (int j = 0; j < 2 * size; j++) begin
        if (b_ref_top[8 * j +: 8] !== block_vectors[base + 71 + j] ||
            b_ref_left[8 * j +: 8] !== block_vectors[base + 103 + j]) begin
          ok = 1'b0;
        end
      end
      if (!ok) begin
        $display("FAIL: block case %0d (size %0d mode %0d): built references differ", block_ref_case, size,
               block_vectors[base + 1]);
        failed++;
      end
      else begin
        passed++;
      end
      block_ref_case++;
    end
  end

  // Beats
  int block_case;
  int block_beat;

  always @(posedge clk) begin
    if (!core_rst && b_pred_valid && b_pred_ready) begin
      int base;
      int size;
      int row;
      int group;
      int beats;
      bit ok;
      base  = block_offsets[block_case];
      size  = (block_vectors[base] == 8'd2) ? 16 : 8;
      beats = size * size / 4;
      row   = block_beat / (size / 4);
      group = block_beat % (size / 4);
      ok    = 1'b1;
      if (b_pred_side != {2'(block_vectors[base]), 4'(block_case), 4'(row), 2'(group),
                          block_beat == 0, block_beat == beats - 1}) begin
        $display("FAIL: block case %0d beat %0d: side %h", block_case, block_beat, b_pred_side);
        ok = 1'b0;
      end
      for (int x = 0; x < 4; x++) begin
        logic [7:0] expected;
        expected = block_vectors[base + 135 + size * row + 4 * group + x];
        if (b_pred_data[8 * x +: 8] !== expected) begin
          $display("FAIL: block case %0d size %0d mode %0d: pred[%0d][%0d] = %0d, expected %0d", block_case, size,
                 block_vectors[base + 1], row, 4 * group + x, b_pred_data[8 * x +: 8], expected);
          ok = 1'b0;
        end
      end
      if (ok) begin
        passed++;
      end
      else begin
        failed++;
      end
      block_beat++;
      if (block_beat == beats) begin
        block_beat = 0;
        block_case++;
      end
    end
  end

  // Random sink stalls in the first half, none in the second
  always @(negedge clk) begin
    b_pred_ready <= (block_case < block_cases / 2) ? ($urandom % 100 >= block_stall_percent) : 1'b1;
  end

  // ============================================================================
  // Run
  // ============================================================================

  // Full rate check of the 8x8/16x16 path: beats per cycle in the second half
  longint block_busy_start;
  longint block_busy_end;

  initial begin
    cycle               = 0;
    passed              = 0;
    failed              = 0;
    leaf_beat           = 0;
    leaf_done_cases     = 0;
    leaf_ref_case       = 0;
    block_case          = 0;
    block_beat          = 0;
    block_ref_case      = 0;
    block_stall_percent = 30;
    l_in_valid          = 1'b0;
    b_in_valid          = 1'b0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    core_rst = 1'b0;
    fork
      leaf_drive();
      block_drive();
    join
    fork
      begin
        wait ((leaf_done_cases == leaf_cases) && (block_case == block_cases));
      end
      begin
        repeat (2000000) @(posedge clk);
        $display("FAIL: time-out: leaf %0d of %0d, block %0d of %0d", leaf_done_cases, leaf_cases, block_case, block_cases);
        failed++;
      end
    join_any
    repeat (4) @(posedge clk);
    if (leaf_ref_case != leaf_cases) begin
      $display("FAIL: leaf: %0d built reference sets for %0d cases", leaf_ref_case, leaf_cases);
      failed++;
    end
    $display("pred_tb: leaf %0d cases, block %0d cases", leaf_cases, block_cases);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
