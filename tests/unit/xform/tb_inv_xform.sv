// ==============================================================================
// tb_inv_xform.sv : inverse transform unit bench, both paths
// ==============================================================================

module tb_inv_xform;

  localparam int LEAF_LATENCY = 6;
  localparam int MAX_WORDS    = 1 << 18;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // ============================================================================
  // Device under test
  // ============================================================================

  logic        leaf_in_valid;
  logic [63:0] leaf_in_data;
  logic [13:0] leaf_in_side;
  logic        leaf_out_valid;
  logic [63:0] leaf_out_data;
  logic [13:0] leaf_out_side;
  logic        block_in_valid;
  logic        block_credit;
  logic [63:0] block_in_data;
  logic [13:0] block_in_side;
  logic        block_out_valid;
  logic        block_out_ready;
  logic [63:0] block_out_data;
  logic [13:0] block_out_side;

  inv_xform dut (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .unit_force      (1'b0),
    .leaf_in_valid   (leaf_in_valid),
    .leaf_in_data    (leaf_in_data),
    .leaf_in_side    (leaf_in_side),
    .leaf_out_valid  (leaf_out_valid),
    .leaf_out_data   (leaf_out_data),
    .leaf_out_side   (leaf_out_side),
    .block_in_valid  (block_in_valid),
    .block_credit    (block_credit),
    .block_in_data   (block_in_data),
    .block_in_side   (block_in_side),
    .block_out_valid (block_out_valid),
    .block_out_ready (block_out_ready),
    .block_out_data  (block_out_data),
    .block_out_side  (block_out_side)
  );

  // ============================================================================
  // Vectors
  // ============================================================================

  logic [63:0] leaf_words  [MAX_WORDS];
  logic [63:0] block_words [MAX_WORDS];
  string       cases;
  string       block_set;
  int          stall_percent;
  int          gap_enable;
  int          block_enable;
  int          reset_at;
  int          resets;
  int          errors;
  int          cycle;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/xform";
    if (!$value$plusargs("set=%s", block_set)) block_set = "block";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("gaps=%d", gap_enable)) gap_enable = 1;
    if (!$value$plusargs("block=%d", block_enable)) block_enable = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    $readmemh({cases, "/inv_leaf.hex"}, leaf_words);
    $readmemh({cases, "/inv_", block_set, ".hex"}, block_words);
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int beats_of(input logic [1:0] size);
    return size == 2'd0 ? 4 : (size == 2'd1 ? 16 : 64);
  endfunction

  // ============================================================================
  // Leaf driver and checker
  // ============================================================================

  // Stimulus changes on the falling edge, so that no input moves in the same
  // time step as the gated clocks inside the device.
  logic [63:0] leaf_expect_data [$];
  logic [13:0] leaf_expect_side [$];
  int          leaf_in_cycle [$];
  int          leaf_checked;
  logic        leaf_done;

  initial begin
    int count;
    int word;
    leaf_in_valid = 1'b0;
    leaf_in_data  = '0;
    leaf_in_side  = '0;
    leaf_done     = 1'b0;
    wait (!core_rst);
    @(negedge clk);
    count = int'(leaf_words[0]);
    word  = 1;
    for (int tu = 0; tu < count; tu++) begin
      logic [63:0] header;
      header = leaf_words[word];
      word++;
      if (gap_enable != 0) begin
        repeat (int'(header[15:8])) begin
          leaf_in_valid = 1'b0;
          @(negedge clk);
        end
      end
      for (int row = 0; row < 4; row++) begin
        if (core_rst) begin
          // A reset drops the TU in flight; the next TU follows at once
          leaf_in_valid = 1'b0;
          wait (!core_rst);
          @(negedge clk);
          break;
        end
        leaf_in_valid = 1'b1;
        leaf_in_data  = leaf_words[word + row];
        leaf_in_side  = {2'd0, header[3:0], 4'(row), 2'd0, row == 0, row == 3};
        leaf_expect_data.push_back(leaf_words[word + 4 + row]);
        leaf_expect_side.push_back({2'd0, header[3:0], 4'(row), 2'd0, row == 0, row == 3});
        @(negedge clk);
      end
      word += 8;
    end
    leaf_in_valid = 1'b0;
    leaf_done     = 1'b1;
  end

  always @(posedge clk) begin
    if (!core_rst && leaf_in_valid) begin
      leaf_in_cycle.push_back(cycle);
    end
    if (!core_rst && leaf_out_valid) begin
      if (leaf_expect_data.size() == 0 || leaf_in_cycle.size() == 0) begin
        $display("leaf: unexpected beat at cycle %0d", cycle);
        errors++;
      end else begin
        logic [63:0] data;
        logic [13:0] side;
        int          due;
        data = leaf_expect_data.pop_front();
        side = leaf_expect_side.pop_front();
        due  = leaf_in_cycle.pop_front() + LEAF_LATENCY;
        if (leaf_out_data !== data || leaf_out_side !== side || cycle != due) begin
          if (errors < 20) begin
            $display("leaf mismatch at cycle %0d (due %0d): data %h side %h, expected %h %h",
                     cycle, due, leaf_out_data, leaf_out_side, data, side);
          end
          errors++;
        end
        leaf_checked++;
      end
    end
  end

  // ============================================================================
  // Block driver and checker
  // ============================================================================

  logic [63:0] block_expect_data [$];
  logic [13:0] block_expect_side [$];
  int          block_checked;
  logic        block_done;
  logic        block_taken;
  int          block_first_cycle;
  int          block_last_cycle;
  int          block_tu_starts;
  int          steady_first_cycle;
  int          steady_first_count;

  // The source holds the credits and its beats reach the device a fixed number
  // of cycles after the grant, as through the quantizer and dequantizer.
  localparam int CREDITS     = 8;
  localparam int GRANT_DELAY = 5;

  int          credits;
  logic        grant_valid [GRANT_DELAY];
  logic [63:0] grant_data  [GRANT_DELAY];
  logic [13:0] grant_side  [GRANT_DELAY];
  logic        grant;
  logic [63:0] grant_beat_data;
  logic [13:0] grant_beat_side;
  logic        source_valid;

  always @(posedge clk) begin
    if (core_rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + int'(block_credit) - int'(grant);
    end
    grant_valid[0] <= grant;
    grant_data[0]  <= grant_beat_data;
    grant_side[0]  <= grant_beat_side;
    for (int stage = 1; stage < GRANT_DELAY; stage++) begin
      grant_valid[stage] <= grant_valid[stage - 1] & ~core_rst;
      grant_data[stage]  <= grant_data[stage - 1];
      grant_side[stage]  <= grant_side[stage - 1];
    end
  end

  always @(negedge clk) begin
    block_in_valid = grant_valid[GRANT_DELAY - 1] & ~core_rst;
    block_in_data  = grant_data[GRANT_DELAY - 1];
    block_in_side  = grant_side[GRANT_DELAY - 1];
  end

  assign grant = source_valid & (credits > 0) & ~core_rst;

  always @(posedge clk) begin
    if (!core_rst && credits < 0) begin
      $display("credit count below zero at cycle %0d", cycle);
      errors++;
    end
  end

  always @(posedge clk) begin
    block_taken <= grant;
  end

  initial begin
    int count;
    int word;
    for (int stage = 0; stage < GRANT_DELAY; stage++) grant_valid[stage] = 1'b0;
    source_valid    = 1'b0;
    grant_beat_data = '0;
    grant_beat_side = '0;
    block_done      = 1'b0;
    wait (!core_rst);
    @(negedge clk);
    count = block_enable != 0 ? int'(block_words[0]) : 0;
    word  = 1;
    for (int tu = 0; tu < count; tu++) begin
      logic [63:0] header;
      logic [1:0]  size;
      logic        aborted;
      int          beats;
      int          groups;
      int          rows;
      header = block_words[word];
      size   = header[5:4];
      beats  = beats_of(size);
      groups = size == 2'd1 ? 2 : 4;
      rows   = beats / groups;
      word++;
      if (gap_enable != 0) begin
        repeat (int'(header[15:8])) begin
          source_valid = 1'b0;
          @(negedge clk);
        end
      end
      aborted = 1'b0;
      for (int beat = 0; beat < beats; beat++) begin
        int v;
        int k;
        v = beat % rows;
        k = beat / rows;
        if (core_rst) begin
          source_valid = 1'b0;
          wait (!core_rst);
          @(negedge clk);
          aborted = 1'b1;
          break;
        end
        source_valid    = 1'b1;
        grant_beat_data = block_words[word + beat];
        grant_beat_side = {size, header[3:0], 4'(v), 2'(k), beat == 0, beat == beats - 1};
        @(negedge clk);
        while (!block_taken && !core_rst) @(negedge clk);
        if (core_rst && !block_taken) beat--;
      end
      for (int beat = 0; beat < beats && !aborted; beat++) begin
        int y;
        int k;
        y = beat / groups;
        k = beat % groups;
        block_expect_data.push_back(block_words[word + beats + beat]);
        block_expect_side.push_back({size, header[3:0], 4'(y), 2'(k), beat == 0, beat == beats - 1});
      end
      word += 2 * beats;
    end
    source_valid = 1'b0;
    block_done   = 1'b1;
  end

  always @(negedge clk) begin
    block_out_ready = ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (!core_rst && block_out_valid && block_out_ready) begin
      if (block_expect_data.size() == 0) begin
        $display("block: unexpected beat at cycle %0d", cycle);
        errors++;
      end else begin
        logic [63:0] data;
        logic [13:0] side;
        data = block_expect_data.pop_front();
        side = block_expect_side.pop_front();
        if (block_out_data !== data || block_out_side !== side) begin
          if (errors < 20) begin
            $display("block mismatch at cycle %0d: data %h side %h, expected %h %h",
                     cycle, block_out_data, block_out_side, data, side);
          end
          errors++;
        end
        if (block_checked == 0) block_first_cycle = cycle;
        if (block_out_side[1]) begin
          block_tu_starts++;
          if (block_tu_starts == 2) begin
            steady_first_cycle = cycle;
            steady_first_count = block_checked;
          end
        end
        block_last_cycle = cycle;
        block_checked++;
      end
    end
  end

  // A reset drops every beat in flight
  always @(posedge clk) begin
    if (core_rst) begin
      leaf_expect_data.delete();
      leaf_expect_side.delete();
      leaf_in_cycle.delete();
      block_expect_data.delete();
      block_expect_side.delete();
      block_tu_starts = 0;
    end
  end

  // ============================================================================
  // Run control
  // ============================================================================

  initial begin
    errors = 0;
    cycle  = 0;
    leaf_checked  = 0;
    block_checked = 0;
    block_tu_starts = 0;
    repeat (10) @(posedge clk);
    core_rst <= 1'b0;
    resets = 0;
    if (reset_at > 0) begin
      fork
        begin
          for (int pulse = 1; pulse <= 3; pulse++) begin
            repeat (reset_at) @(negedge clk);
            core_rst = 1'b1;
            repeat (3) @(negedge clk);
            core_rst = 1'b0;
            resets++;
          end
        end
      join_none
    end
    fork
      begin
        wait (leaf_done && block_done && leaf_expect_data.size() == 0 && block_expect_data.size() == 0);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("timeout: %0d leaf and %0d block beats outstanding",
                 leaf_expect_data.size(), block_expect_data.size());
        errors++;
      end
    join_any
    $display("leaf beats checked %0d, block beats checked %0d, errors %0d, resets %0d", leaf_checked, block_checked, errors, resets);
    if (block_checked > 0) begin
      $display("block output beats per cycle %0.3f", real'(block_checked) / real'(block_last_cycle - block_first_cycle + 1));
    end
    if (block_tu_starts >= 2) begin
      $display("block output beats per cycle after the first TU %0.3f",
               real'(block_checked - steady_first_count) / real'(block_last_cycle - steady_first_cycle + 1));
    end
    if (errors != 0) begin
      $display("FAIL tb_inv_xform");
      $fatal(1, "tb_inv_xform failed");
    end
    $display("PASS tb_inv_xform");
    $finish;
  end

endmodule
