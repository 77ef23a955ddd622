// ==============================================================================
// pool_access.sv : slot addressing of the reconstruction and level pools
// ==============================================================================

module pool_access (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 unit_force,
  input  logic                 busy,

  input  logic [15:0][10:0]    tu_info,
  input  logic [2:0][3:0][4:0] root_slots,

  input  logic                 pred_valid,
  output logic                 pred_ready,
  input  logic [31:0]          pred_data,
  input  logic [13:2]          pred_side,
  output logic                 pred_written,

  input  logic                 level_valid,
  input  logic [63:0]          level_data,
  input  logic [13:2]          level_side,

  input  logic                 rec_valid,
  input  logic [31:0]          rec_data,
  input  logic [13:2]          rec_side,

  input  logic                 feed_read,
  input  logic [4:0]           feed_slot,
  input  logic [2:0]           feed_word,

  input  logic                 drain_lvl_valid,
  input  logic [1:0]           drain_lvl_memory,
  input  logic [6:0]           drain_lvl_address,
  output logic                 drain_lvl_grant,
  input  logic                 drain_rec_valid,
  input  logic [1:0]           drain_rec_memory,
  input  logic [5:0]           drain_rec_address,
  output logic                 drain_rec_grant,

  output logic [2:0]           rec_mem_read_enable,
  output logic [2:0][5:0]      rec_mem_read_address,
  output logic [2:0]           rec_mem_write_enable,
  output logic [2:0][5:0]      rec_mem_write_address,
  output logic [2:0][63:0]     rec_mem_write_data,

  output logic [2:0]           lvl_mem_enable,
  output logic [2:0]           lvl_mem_write,
  output logic [2:0][6:0]      lvl_mem_address,
  output logic [2:0][63:0]     lvl_mem_write_data,

  output logic [2:0]           pool_write,
  output logic [2:0][4:0]      pool_write_slot
);

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic unit_clk;
  logic level_clk;
  logic rec_clk;
  logic level_pending;
  logic rec_pending;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (rec_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  // ============================================================================
  // Slot of a beat
  // ============================================================================

  // Side: size 13:12, handle 11:8, row 7:4, group 3:2, first 1, last 0
  function automatic logic [4:0] beat_slot(input logic [1:0] size,
                                           input logic [3:0] handle,
                                           input logic [1:0] quadrant,
                                           input logic [15:0][10:0] info,
                                           input logic [2:0][3:0][4:0] roots);
    if (size == 2'd2) begin
      beat_slot = roots[info[handle][10:9]][quadrant];
    end
    else begin
      beat_slot = info[handle][4:0];
    end
  endfunction

  // ============================================================================
  // Level writes
  // ============================================================================

  logic [4:0]  level_slot;
  logic [3:0]  level_word;
  logic [1:0]  level_index;
  logic [4:0]  level_write_slot;
  logic [3:0]  level_write_word;
  logic [63:0] level_write_data;

  assign level_index = tu_info[level_side[11:8]][6:5];
  assign level_slot  = beat_slot(level_side[13:12], level_side[11:8], {level_side[7], level_side[3]}, tu_info, root_slots);

  // Word 4 i + v of a 4x4 TU, 2 v + k of a quadrant
  always_comb begin
    if (level_side[13:12] == 2'd0) begin
      level_word = {level_index, level_side[5:4]};
    end
    else begin
      level_word = {level_side[6:4], level_side[2]};
    end
  end

  always_ff @(posedge level_clk) begin
    if (level_valid) begin
      level_write_slot <= level_slot;
      level_write_word <= level_word;
      level_write_data <= level_data;
    end
  end

  // ============================================================================
  // Reconstruction writes
  // ============================================================================

  logic [4:0]  rec_slot;
  logic [2:0]  rec_word;
  logic        rec_half;
  logic [1:0]  rec_index;
  logic [31:0] leaf_low;
  logic [31:0] block_low;
  logic [4:0]  rec_write_slot;
  logic [2:0]  rec_write_word;
  logic [63:0] rec_write_data;
  logic        rec_leaf;

  assign rec_index = tu_info[rec_side[11:8]][6:5];
  assign rec_slot  = beat_slot(rec_side[13:12], rec_side[11:8], {rec_side[7], rec_side[3]}, tu_info, root_slots);
  assign rec_leaf  = rec_side[13:12] == 2'd0;

  // Word 2 i + r / 2 of a 4x4 TU, row y of a quadrant
  always_comb begin
    if (rec_leaf) begin
      rec_word = {rec_index, rec_side[5]};
      rec_half = rec_side[4];
    end
    else begin
      rec_word = rec_side[6:4];
      rec_half = rec_side[2];
    end
  end

  // Block beats of one word can be split by leaf beats, so each path keeps
  // its own low half.
  always_ff @(posedge rec_clk) begin
    if (rec_valid && !rec_half) begin
      if (rec_leaf) begin
        leaf_low <= rec_data;
      end
      else begin
        block_low <= rec_data;
      end
    end
    if (rec_valid && rec_half) begin
      rec_write_slot <= rec_slot;
      rec_write_word <= rec_word;
      rec_write_data <= {rec_data, rec_leaf ? leaf_low : block_low};
    end
  end

  // ============================================================================
  // Prediction writes
  // ============================================================================

  logic [4:0]  pred_slot;
  logic [31:0] pred_low;
  logic        pred_pending;
  logic [4:0]  pred_write_slot;
  logic [2:0]  pred_write_word;
  logic [63:0] pred_write_data;
  logic        pred_take;
  logic        pred_go;

  assign pred_slot  = beat_slot(pred_side[13:12], pred_side[11:8], {pred_side[7], pred_side[3]}, tu_info, root_slots);
  assign pred_ready = busy & (~pred_pending | ~pred_side[2]);
  assign pred_take  = pred_valid & pred_ready;

  // A reconstruction write to the same memory goes first
  assign pred_go = pred_pending & ~(rec_pending & (rec_write_slot[4:3] == pred_write_slot[4:3]));

  always_ff @(posedge unit_clk) begin
    if (pred_take && !pred_side[2]) begin
      pred_low <= pred_data;
    end
    if (pred_take && pred_side[2]) begin
      pred_write_slot <= pred_slot;
      pred_write_word <= pred_side[6:4];
      pred_write_data <= {pred_data, pred_low};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      pred_pending  <= 1'b0;
      level_pending <= 1'b0;
      rec_pending   <= 1'b0;
    end
    else begin
      level_pending <= level_valid;
      rec_pending   <= rec_valid & rec_half;
      if (pred_take && pred_side[2]) begin
        pred_pending <= 1'b1;
      end
      else if (pred_go) begin
        pred_pending <= 1'b0;
      end
    end
  end

  assign pred_written = pred_go;

  // ============================================================================
  // Memory ports
  // ============================================================================

  logic [2:0] feed_hit;
  logic [2:0] drain_rec_hit;
  logic [2:0] drain_lvl_hit;
  logic [2:0] level_hit;
  logic [2:0] rec_hit;
  logic [2:0] pred_hit;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      feed_hit[m]      = feed_read & (feed_slot[4:3] == 2'(m));
      drain_rec_hit[m] = drain_rec_valid & (drain_rec_memory == 2'(m));
      drain_lvl_hit[m] = drain_lvl_valid & (drain_lvl_memory == 2'(m));
      level_hit[m]     = level_pending & (level_write_slot[4:3] == 2'(m));
      rec_hit[m]       = rec_pending & (rec_write_slot[4:3] == 2'(m));
      pred_hit[m]      = pred_go & (pred_write_slot[4:3] == 2'(m));

      // Reads: block feeder before the drain
      rec_mem_read_enable[m]  = feed_hit[m] | drain_rec_hit[m];
      rec_mem_read_address[m] = feed_hit[m] ? {feed_slot[2:0], feed_word} : drain_rec_address;

      // Writes: reconstruction before prediction
      rec_mem_write_enable[m]  = rec_hit[m] | pred_hit[m];
      rec_mem_write_address[m] = rec_hit[m] ? {rec_write_slot[2:0], rec_write_word} : {pred_write_slot[2:0], pred_write_word};
      rec_mem_write_data[m]    = rec_hit[m] ? rec_write_data : pred_write_data;

      // Levels: a quantizer write wins and the drain retries
      lvl_mem_enable[m]     = level_hit[m] | drain_lvl_hit[m];
      lvl_mem_write[m]      = level_hit[m];
      lvl_mem_address[m]    = level_hit[m] ? {level_write_slot[2:0], level_write_word} : drain_lvl_address;
      lvl_mem_write_data[m] = level_write_data;
    end
  end

  assign drain_rec_grant = drain_rec_valid & ~feed_hit[drain_rec_memory];
  assign drain_lvl_grant = drain_lvl_valid & ~level_hit[drain_lvl_memory];

  // ============================================================================
  // Written slots
  // ============================================================================

  assign pool_write         = {pred_go, rec_pending, level_pending};
  assign pool_write_slot[0] = level_write_slot;
  assign pool_write_slot[1] = rec_write_slot;
  assign pool_write_slot[2] = pred_write_slot;

endmodule
