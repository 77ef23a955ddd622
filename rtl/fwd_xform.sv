// ==============================================================================
// fwd_xform.sv : forward 4x4 DST and 8x8/16x16 DCT
// ==============================================================================

module fwd_xform (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        leaf_in_valid,
  input  logic [35:0] leaf_in_data,
  input  logic [13:0] leaf_in_side,
  output logic        leaf_out_valid,
  output logic [63:0] leaf_out_data,
  output logic [13:0] leaf_out_side,

  input  logic        block_in_valid,
  output logic        block_in_ready,
  input  logic [35:0] block_in_data,
  input  logic [13:0] block_in_side,
  output logic        block_out_valid,
  input  logic        block_out_ready,
  output logic [63:0] block_out_data,
  output logic [13:0] block_out_side
);

  localparam int SIDE_SIZE_LSB   = 12;
  localparam int SIDE_HANDLE_LSB = 8;
  localparam int SIDE_ROW_LSB    = 4;
  localparam int SIDE_GROUP_LSB  = 2;
  localparam int SIDE_FIRST      = 1;

  localparam int QUEUE_DEPTH = 4;

  // ============================================================================
  // Leaf path
  // ============================================================================

  dst_fwd_leaf u_leaf (
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .unit_force (unit_force),
    .in_valid   (leaf_in_valid),
    .in_data    (leaf_in_data),
    .in_side    (leaf_in_side),
    .out_valid  (leaf_out_valid),
    .out_data   (leaf_out_data),
    .out_side   (leaf_out_side)
  );

  // ============================================================================
  // Transpose memory word addresses
  // ============================================================================

  // A 16x16 TU fills the memory. Row pass word m = 4y + k of a TU in slot s
  // goes to the 6-bit rotation of m by 2s, so that each TU writes in the
  // order in which the TU before it reads (for k: for y), and the row pass
  // of one TU follows close behind the column pass of the one before. An
  // 8x8 TU takes quarter s, in turn, with a fixed order.
  function automatic logic [5:0] word_address(input logic large_tu, input logic [1:0] slot,
                                              input logic [3:0] row, input logic [1:0] group);
    logic [5:0] raster;
    raster = {row, group};
    if (!large_tu) begin
      return {slot, row[2:0], group[0]};
    end
    case (slot)
      2'd1:    return {raster[3:0], raster[5:4]};
      2'd2:    return {raster[1:0], raster[5:2]};
      default: return raster;
    endcase
  endfunction

  // ============================================================================
  // Block path admission
  // ============================================================================

  // A row enters only when the previous owners of its words have read them.
  // Its words are claimed at once, so the row pass never waits at the write.
  // The check is made a cycle ahead for the three rows that can come next:
  // the next row of the current TU, and row 0 of a new 16x16 or 8x8 TU.
  // Claims are only ever added by admissions, which precede the next row
  // start by at least two cycles, so a check one cycle old is safe.
  logic        in_large;
  logic [3:0]  in_row;
  logic        in_row_start;
  logic        in_tu_start;
  logic [1:0]  in_slot;
  logic [1:0]  next_map;
  logic [1:0]  next_quarter;
  logic [1:0]  tu_slot;
  logic        tu_large;
  logic [3:0]  tu_row;
  logic [63:0] claim_mask;
  logic [63:0] reserved;
  logic [63:0] written;
  logic        queue_full;
  logic        free_next_row;
  logic        free_new_large;
  logic        free_new_small;
  logic        admit;
  logic        row_ready;
  logic        accept;

  assign in_large     = block_in_side[SIDE_SIZE_LSB +: 2] == 2'd2;
  assign in_row       = block_in_side[SIDE_ROW_LSB +: 4];
  assign in_row_start = block_in_side[SIDE_GROUP_LSB +: 2] == 2'd0;
  assign in_tu_start  = block_in_side[SIDE_FIRST];
  assign in_slot      = in_tu_start ? (in_large ? next_map : next_quarter) : tu_slot;

  function automatic logic [63:0] row_words(input logic large_tu, input logic [1:0] slot, input logic [3:0] row);
    logic [63:0] mask;
    mask = '0;
    for (int group = 0; group < 4; group++) begin
      if (large_tu || group < 2) begin
        mask[word_address(large_tu, slot, row, 2'(group))] = 1'b1;
      end
    end
    return mask;
  endfunction

  assign claim_mask = row_words(in_large, in_slot, in_row);
  assign admit      = ~in_row_start
                    | (in_tu_start ? ((in_large ? free_new_large : free_new_small) & ~queue_full) : free_next_row);

  // No beat is taken while the unit is in reset
  assign block_in_ready = row_ready & ~core_rst;
  assign accept         = block_in_valid & block_in_ready;

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic [2:0] queue_count;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic       queue_pop;
  logic       read_request;
  logic       write_valid;

  logic                   control_clk;
  logic [QUEUE_DEPTH-1:0] queue_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | block_in_valid | (queue_count != 3'd0) | (reserved != 64'd0)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_gate
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((accept & in_tu_start & (queue_write == 2'(entry))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );
  end

  // ============================================================================
  // Slots and TU queue
  // ============================================================================

  logic       entry_large  [QUEUE_DEPTH];
  logic [3:0] entry_handle [QUEUE_DEPTH];
  logic [1:0] entry_slot   [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic       large_tu;
    logic [3:0] handle;
    logic [1:0] slot;

    always_ff @(posedge queue_clk[entry]) begin
      large_tu <= in_large;
      handle   <= block_in_side[SIDE_HANDLE_LSB +: 4];
      slot     <= in_slot;
    end

    assign entry_large[entry]  = large_tu;
    assign entry_handle[entry] = handle;
    assign entry_slot[entry]   = slot;
  end

  assign queue_full = queue_count == 3'(QUEUE_DEPTH);

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      next_map       <= 2'd0;
      next_quarter   <= 2'd0;
      queue_count    <= 3'd0;
      queue_write    <= 2'd0;
      queue_read     <= 2'd0;
      free_next_row  <= 1'b0;
      free_new_large <= 1'b0;
      free_new_small <= 1'b0;
    end else begin
      free_next_row  <= (reserved & row_words(tu_large, tu_slot, tu_row + 4'd1)) == 64'd0;
      free_new_large <= (reserved & row_words(1'b1, next_map, 4'd0)) == 64'd0;
      free_new_small <= (reserved & row_words(1'b0, next_quarter, 4'd0)) == 64'd0;
      if (accept & in_row_start) begin
        tu_row <= in_row;
      end
      if (accept & in_tu_start) begin
        tu_slot     <= in_slot;
        tu_large    <= in_large;
        queue_write <= queue_write + 2'd1;
        if (in_large) begin
          next_map <= next_map == 2'd2 ? 2'd0 : next_map + 2'd1;
        end else begin
          next_quarter <= next_quarter + 2'd1;
        end
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(accept & in_tu_start) - 3'(queue_pop);
    end
  end

  // ============================================================================
  // Row pass
  // ============================================================================

  logic [63:0] write_data;
  logic [3:0]  write_row;
  logic [1:0]  write_group;
  logic        write_large;
  logic [1:0]  write_slot;
  logic [5:0]  write_address;

  dct_fwd_row u_row (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .unit_force  (unit_force),
    .in_valid    (block_in_valid & ~core_rst),
    .in_ready    (row_ready),
    .in_data     (block_in_data),
    .in_side     (block_in_side),
    .in_admit    (admit),
    .in_slot     (in_slot),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_row   (write_row),
    .write_group (write_group),
    .write_large (write_large),
    .write_slot  (write_slot)
  );

  assign write_address = word_address(write_large, write_slot, write_row, write_group);

  // ============================================================================
  // Transpose memory and word tracker
  // ============================================================================

  logic        read_enable;
  logic [3:0]  read_row;
  logic [1:0]  read_group;
  logic        read_large;
  logic [1:0]  read_slot;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  assign read_address = word_address(read_large, read_slot, read_row, read_group);

  mem_regfile u_fwd_tp (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  dct_tp_tracker u_tracker (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .active        (block_in_valid | write_valid | read_request),
    .reserve_mask  ((accept & in_row_start) ? claim_mask : 64'd0),
    .write_enable  (write_valid),
    .write_address (write_address),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .reserved      (reserved),
    .written       (written)
  );

  // ============================================================================
  // Column pass
  // ============================================================================

  logic column_valid;

  assign block_out_valid = column_valid & ~core_rst;

  dct_fwd_column u_column (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .unit_force   (unit_force),
    .tu_valid     (queue_count != 3'd0),
    .tu_large     (entry_large[queue_read]),
    .tu_handle    (entry_handle[queue_read]),
    .tu_slot      (entry_slot[queue_read]),
    .tu_pop       (queue_pop),
    .read_request (read_request),
    .read_row     (read_row),
    .read_group   (read_group),
    .read_large   (read_large),
    .read_slot    (read_slot),
    .read_allowed (written[read_address]),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .out_valid    (column_valid),
    .out_ready    (block_out_ready),
    .out_data     (block_out_data),
    .out_side     (block_out_side)
  );

endmodule
