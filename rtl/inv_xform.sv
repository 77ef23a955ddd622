// ==============================================================================
// inv_xform.sv : inverse 4x4 DST and 8x8/16x16 DCT
// ==============================================================================

module inv_xform #(
  parameter int BLOCK_CREDITS = 8
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        leaf_in_valid,
  input  logic [63:0] leaf_in_data,
  input  logic [13:0] leaf_in_side,
  output logic        leaf_out_valid,
  output logic [63:0] leaf_out_data,
  output logic [13:0] leaf_out_side,

  input  logic        block_in_valid,
  input  logic [63:0] block_in_data,
  input  logic [13:0] block_in_side,
  output logic        block_credit,
  output logic        block_out_valid,
  input  logic        block_out_ready,
  output logic [63:0] block_out_data,
  output logic [13:0] block_out_side
);

  localparam int INDEX_BITS  = $clog2(BLOCK_CREDITS);
  localparam int QUEUE_DEPTH = 4;

  // ============================================================================
  // Leaf path
  // ============================================================================

  dst_inv_leaf u_leaf (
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

  // The column stage writes a 16x16 group in output pairs (i, 15 - i) with
  // i = 0, 3, 5, 6, 7, 4, 2, 1, and the row stage reads in raster order. With
  // the raster index m = 4y + k, TU map s sends m to the map below, which is
  // linear in the bits of m and repeats after six TUs; each TU then writes in
  // the order in which the TU before it reads. An 8x8 TU takes quarter s.
  function automatic logic [5:0] word_address(input logic large_tu, input logic [2:0] slot,
                                              input logic [3:0] row, input logic [1:0] group);
    logic [5:0] m;
    m = {row, group};
    if (!large_tu) begin
      return {slot[1:0], row[2:0], group[0]};
    end
    case (slot)
      3'd1:    return {m[1], m[0], m[2] ^ m[3] ^ m[4] ^ m[5], m[2] ^ m[3], m[2] ^ m[4], m[5]};
      3'd2:    return {m[2] ^ m[4], m[5], m[0] ^ m[1] ^ m[4] ^ m[5], m[4] ^ m[5], m[0] ^ m[2] ^ m[3], m[1]};
      3'd3:    return {m[0] ^ m[2] ^ m[3], m[1], m[0] ^ m[1] ^ m[2] ^ m[4] ^ m[5], m[0] ^ m[1], m[4], m[2] ^ m[4]};
      3'd4:    return {m[4], m[2] ^ m[4], m[0] ^ m[1] ^ m[3] ^ m[4] ^ m[5], m[2] ^ m[4] ^ m[5], m[0], m[0] ^ m[2] ^ m[3]};
      3'd5:    return {m[0], m[0] ^ m[2] ^ m[3], m[0] ^ m[1] ^ m[3], m[0] ^ m[1] ^ m[2] ^ m[3], m[5], m[4]};
      default: return m;
    endcase
  endfunction

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic [INDEX_BITS:0]   buffer_count;
  logic [INDEX_BITS-1:0] buffer_write;
  logic [INDEX_BITS-1:0] buffer_read;
  logic                  buffer_pop;
  logic [2:0]            queue_count;
  logic [1:0]            queue_write;
  logic [1:0]            queue_read;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  claim_request;
  logic                  write_valid;
  logic                  read_request;

  logic                     control_clk;
  logic [BLOCK_CREDITS-1:0] buffer_clk;
  logic [QUEUE_DEPTH-1:0]   queue_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | block_in_valid | (buffer_count != '0) | block_credit | (queue_count != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  for (genvar entry = 0; entry < BLOCK_CREDITS; entry++) begin : g_buffer_gate
    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      ((block_in_valid & (buffer_write == INDEX_BITS'(entry))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[entry])
    );
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_gate
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((queue_push & (queue_write == 2'(entry))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );
  end

  // ============================================================================
  // Input buffer
  // ============================================================================

  // The source sends a beat only with a credit, so the buffer never
  // overflows; each freed entry returns one credit a cycle later.
  logic [63:0] buffer_data [BLOCK_CREDITS];
  logic [13:0] buffer_side [BLOCK_CREDITS];

  for (genvar entry = 0; entry < BLOCK_CREDITS; entry++) begin : g_buffer
    logic [63:0] data;
    logic [13:0] side;

    always_ff @(posedge buffer_clk[entry]) begin
      data <= block_in_data;
      side <= block_in_side;
    end

    assign buffer_data[entry] = data;
    assign buffer_side[entry] = side;
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
      block_credit <= 1'b0;
    end else begin
      buffer_count <= buffer_count + (INDEX_BITS + 1)'(block_in_valid) - (INDEX_BITS + 1)'(buffer_pop);
      if (block_in_valid) begin
        buffer_write <= buffer_write == INDEX_BITS'(BLOCK_CREDITS - 1) ? '0 : buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read == INDEX_BITS'(BLOCK_CREDITS - 1) ? '0 : buffer_read + 1'b1;
      end
      block_credit <= buffer_pop;
    end
  end

  // ============================================================================
  // Column stage
  // ============================================================================

  logic [3:0]  claim_row_first;
  logic [3:0]  claim_row_second;
  logic [1:0]  claim_group;
  logic        claim_large;
  logic [2:0]  claim_slot;
  logic [5:0]  claim_address_first;
  logic [5:0]  claim_address_second;
  logic        claim_free;
  logic        tu_large;
  logic [3:0]  tu_handle;
  logic [2:0]  tu_slot;
  logic [63:0] write_data;
  logic [3:0]  write_row;
  logic [1:0]  write_group;
  logic        write_large;
  logic [2:0]  write_slot;
  logic [5:0]  write_address;
  logic [63:0] reserved;
  logic [63:0] written;

  dct_inv_column u_column (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .unit_force       (unit_force),
    .in_valid         (buffer_count != '0),
    .in_data          (buffer_data[buffer_read]),
    .in_side          (buffer_side[buffer_read]),
    .in_pop           (buffer_pop),
    .claim_request    (claim_request),
    .claim_row_first  (claim_row_first),
    .claim_row_second (claim_row_second),
    .claim_group      (claim_group),
    .claim_large      (claim_large),
    .claim_slot       (claim_slot),
    .claim_free       (claim_free),
    .tu_push          (queue_push),
    .tu_large         (tu_large),
    .tu_handle        (tu_handle),
    .tu_slot          (tu_slot),
    .tu_full          (queue_count == 3'(QUEUE_DEPTH)),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_row        (write_row),
    .write_group      (write_group),
    .write_large      (write_large),
    .write_slot       (write_slot)
  );

  // Both words of an output pair are claimed before the pair is computed
  assign claim_address_first  = word_address(claim_large, claim_slot, claim_row_first, claim_group);
  assign claim_address_second = word_address(claim_large, claim_slot, claim_row_second, claim_group);
  assign claim_free           = ~reserved[claim_address_first] & ~reserved[claim_address_second];
  assign write_address        = word_address(write_large, write_slot, write_row, write_group);

  // ============================================================================
  // TU queue
  // ============================================================================

  logic       entry_large  [QUEUE_DEPTH];
  logic [3:0] entry_handle [QUEUE_DEPTH];
  logic [2:0] entry_slot   [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic       large_tu;
    logic [3:0] handle;
    logic [2:0] slot;

    always_ff @(posedge queue_clk[entry]) begin
      large_tu <= tu_large;
      handle   <= tu_handle;
      slot     <= tu_slot;
    end

    assign entry_large[entry]  = large_tu;
    assign entry_handle[entry] = handle;
    assign entry_slot[entry]   = slot;
  end

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      queue_write <= queue_write + 2'(queue_push);
      queue_read  <= queue_read + 2'(queue_pop);
    end
  end

  // ============================================================================
  // Transpose memory and word tracker
  // ============================================================================

  logic        read_enable;
  logic [3:0]  read_row;
  logic [1:0]  read_group;
  logic        read_large;
  logic [2:0]  read_slot;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  assign read_address = word_address(read_large, read_slot, read_row, read_group);

  mem_regfile u_inv_tp (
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
    .active        (claim_request | write_valid | read_request),
    .reserve_mask  ((claim_request & claim_free) ? ((64'd1 << claim_address_first) | (64'd1 << claim_address_second))
                                                 : 64'd0),
    .write_enable  (write_valid),
    .write_address (write_address),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .reserved      (reserved),
    .written       (written)
  );

  // ============================================================================
  // Row stage
  // ============================================================================

  logic row_valid;

  assign block_out_valid = row_valid & ~core_rst;

  dct_inv_row u_row (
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
    .out_valid    (row_valid),
    .out_ready    (block_out_ready),
    .out_data     (block_out_data),
    .out_side     (block_out_side)
  );

  // ============================================================================
  // Checks
  // ============================================================================

`ifndef SYNTHESIS
  // Checks arm once the synchronized reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || (core_rst === 1'b1);
  end

  credit_overflow : assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0) block_in_valid |-> (buffer_count < (INDEX_BITS + 1)'(BLOCK_CREDITS) || buffer_pop)
  ) else $error("inv_xform: block beat without a credit");
`endif

endmodule
