// ==============================================================================
// block_feed.sv : block residual joined with prediction and original
// ==============================================================================

module block_feed (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 unit_force,
  input  logic                 busy,

  input  logic [15:0][10:0]    tu_info,
  input  logic [2:0][3:0][4:0] root_slots,

  input  logic                 block_issue,
  input  logic [3:0]           block_handle,
  input  logic                 block_root,
  input  logic [1:0]           block_candidate,
  input  logic                 pred_written,

  output logic                 feed_read,
  output logic [4:0]           feed_slot,
  output logic [2:0]           feed_word,
  input  logic [2:0][63:0]     rec_mem_read_data,

  input  logic                 orig_valid,
  input  logic [63:0]          orig_word,
  output logic                 orig_pop,

  input  logic                 residual_valid,
  output logic                 residual_ready,
  input  logic [63:0]          residual_data,
  input  logic [13:0]          residual_side,

  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [63:0]          beat_residual,
  output logic [31:0]          beat_pred,
  output logic [31:0]          beat_orig,
  output logic [13:0]          beat_side
);

  logic feed_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  // ============================================================================
  // Prediction read-back
  // ============================================================================

  // Words are read in the order the block front wrote them, and never ahead
  // of the writes. The address of the next read is prepared a cycle ahead.
  logic [7:0][7:0]  queue;
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [3:0]       queue_count;
  logic [4:0]       word;
  logic [6:0]       written_count;
  logic [6:0]       read_count;
  logic [7:0]       head_entry;
  logic             head_root;
  logic             head_done;
  logic [4:0]       next_slot;
  logic [2:0]       next_word;
  logic             load;
  logic             request_valid;
  logic [4:0]       request_slot;
  logic [2:0]       request_word;
  logic [1:0]       buffer_count;
  logic             inflight;
  logic [1:0]       inflight_memory;
  logic [1:0][63:0] buffer;
  logic             buffer_write_pointer;
  logic             buffer_read_pointer;
  logic             pred_pop;

  // Entry: root, candidate, slot
  assign head_entry = queue[queue_head];
  assign head_root  = head_entry[7];
  assign head_done  = head_root ? (word == 5'd31) : (word[2:0] == 3'd7);

  // Word j of a 16x16 TU is row j / 2, columns 8 (j mod 2) to 8 (j mod 2) + 7
  always_comb begin
    if (head_root) begin
      next_slot = root_slots[head_entry[6:5]][{word[4], word[0]}];
      next_word = word[3:1];
    end
    else begin
      next_slot = head_entry[4:0];
      next_word = word[2:0];
    end
  end

  assign feed_read = busy & request_valid & (written_count != read_count) &
                     ((3'(buffer_count) + 3'(inflight)) < 3'd2);
  assign load      = (queue_count != 4'd0) & (~request_valid | feed_read);
  assign feed_slot = request_slot;
  assign feed_word = request_word;

  always_ff @(posedge feed_clk) begin
    if (load) begin
      request_slot <= next_slot;
      request_word <= next_word;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (core_rst) begin
      queue_head           <= 3'd0;
      queue_tail           <= 3'd0;
      queue_count          <= 4'd0;
      word                 <= 5'd0;
      request_valid        <= 1'b0;
      written_count        <= 7'd0;
      read_count           <= 7'd0;
      buffer_count         <= 2'd0;
      inflight             <= 1'b0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
    end
    else begin
      if (block_issue) begin
        queue[queue_tail] <= {block_root, block_candidate, tu_info[block_handle][4:0]};
        queue_tail        <= queue_tail + 3'd1;
      end
      queue_count <= queue_count + {3'd0, block_issue} - {3'd0, load & head_done};
      if (load) begin
        request_valid <= 1'b1;
        if (head_done) begin
          queue_head <= queue_head + 3'd1;
          word       <= 5'd0;
        end
        else begin
          word <= word + 5'd1;
        end
      end
      else if (feed_read) begin
        request_valid <= 1'b0;
      end
      if (feed_read) begin
        read_count <= read_count + 7'd1;
      end
      if (pred_written) begin
        written_count <= written_count + 7'd1;
      end
      inflight <= feed_read;
      if (inflight) begin
        buffer[buffer_write_pointer] <= rec_mem_read_data[inflight_memory];
        buffer_write_pointer         <= ~buffer_write_pointer;
      end
      if (pred_pop) begin
        buffer_read_pointer <= ~buffer_read_pointer;
      end
      buffer_count <= buffer_count + {1'b0, inflight} - {1'b0, pred_pop};
    end
  end

  always_ff @(posedge feed_clk) begin
    if (feed_read) begin
      inflight_memory <= feed_slot[4:3];
    end
  end

  // ============================================================================
  // Join
  // ============================================================================

  logic        slot_free;
  logic        take;
  logic [63:0] pred_word;

  assign pred_word      = buffer[buffer_read_pointer];
  assign slot_free      = ~beat_valid | beat_ready;
  assign take           = busy & residual_valid & (buffer_count != 2'd0) & orig_valid & slot_free;
  assign residual_ready = take;
  assign pred_pop       = take & residual_side[2];
  assign orig_pop       = take & residual_side[2];

  always_ff @(posedge feed_clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end
    else if (take) begin
      beat_valid <= 1'b1;
    end
    else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (take) begin
      beat_residual <= residual_data;
      beat_pred     <= residual_side[2] ? pred_word[63:32] : pred_word[31:0];
      beat_orig     <= residual_side[2] ? orig_word[63:32] : orig_word[31:0];
      beat_side     <= residual_side;
    end
  end

endmodule
