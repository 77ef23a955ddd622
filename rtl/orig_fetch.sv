// ==============================================================================
// orig_fetch.sv : original buffer reads for both paths
// ==============================================================================

module orig_fetch #(
  parameter int LEAF_LEAD = 5
) (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              unit_force,
  input  logic              busy,

  input  logic              cu_half,

  input  logic              leaf_issue,
  input  logic [1:0]        leaf_candidate,
  input  logic [1:0]        leaf_quadrant,
  input  logic [1:0]        leaf_index,
  output logic [31:0]       leaf_orig,

  input  logic              block_issue,
  input  logic              block_root,
  input  logic [1:0]        block_quadrant,

  output logic              front_valid,
  output logic [63:0]       front_word,
  input  logic              front_pop,

  output logic              recon_valid,
  output logic [63:0]       recon_word,
  input  logic              recon_pop,

  output logic              read_enable,
  output logic [5:0]        read_address,
  input  logic [63:0]       read_data
);

  // ============================================================================
  // Unit gate
  // ============================================================================

  logic fetch_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  // ============================================================================
  // Leaf reads
  // ============================================================================

  // The leaf path never stalls, so its four row reads are timed to land in the
  // cycles of its four predicted beats, a fixed LEAF_LEAD after the issue.
  // A word holds the rows of 4x4 TUs 0 and 1 (or 2 and 3) of a quadrant, so
  // the even TU keeps the upper halves for the odd TU of its candidate, which
  // then reads nothing.
  logic [LEAF_LEAD-2:0]      lead_valid;
  logic [LEAF_LEAD-2:0][5:0] lead_position;
  logic [1:0]                burst_rows;
  logic [5:0]                burst_position;
  logic [1:0]                burst_row;
  logic                      leaf_row;
  logic                      leaf_read;
  logic [5:0]                read_position;
  logic [1:0]                read_row;
  logic                      row_valid;
  logic                      row_odd;
  logic [31:0]               odd_row;
  logic [1:0]                row_candidate;
  logic [1:0]                row_index;
  logic                      upper_clk;
  logic [2:0][3:0][31:0]     upper_rows;

  always_ff @(posedge fetch_clk) begin
    if (core_rst) begin
      lead_valid <= '0;
      burst_rows <= 2'd0;
      row_valid  <= 1'b0;
    end
    else begin
      lead_valid[0]    <= leaf_issue;
      lead_position[0] <= {leaf_candidate, leaf_quadrant, leaf_index};
      for (int s = 1; s < LEAF_LEAD - 1; s++) begin
        lead_valid[s]    <= lead_valid[s-1];
        lead_position[s] <= lead_position[s-1];
      end
      if (lead_valid[LEAF_LEAD-2]) begin
        burst_rows     <= 2'd3;
        burst_position <= lead_position[LEAF_LEAD-2];
        burst_row      <= 2'd1;
      end
      else if (burst_rows != 2'd0) begin
        burst_rows <= burst_rows - 2'd1;
        burst_row  <= burst_row + 2'd1;
      end
      row_valid <= leaf_row;
    end
  end

  assign leaf_row      = lead_valid[LEAF_LEAD-2] | (burst_rows != 2'd0);
  assign read_position = lead_valid[LEAF_LEAD-2] ? lead_position[LEAF_LEAD-2] : burst_position;
  assign read_row      = lead_valid[LEAF_LEAD-2] ? 2'd0 : burst_row;
  assign leaf_read     = leaf_row & ~read_position[0];

  always_ff @(posedge fetch_clk) begin
    if (leaf_row) begin
      row_odd       <= read_position[0];
      row_candidate <= read_position[5:4];
      row_index     <= read_row;
      odd_row       <= upper_rows[read_position[5:4]][read_row];
    end
  end

  // Upper halves kept for the odd TU
  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      ((row_valid & ~row_odd) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (row_valid && !row_odd) begin
      upper_rows[row_candidate][row_index] <= read_data[63:32];
    end
  end

  assign leaf_orig = row_odd ? odd_row : read_data[31:0];

  // ============================================================================
  // Block word streams
  // ============================================================================

  // Both streams walk the block TUs in issue order: quadrant words of an 8x8
  // TU, all 32 words of a 16x16 TU.
  logic [1:0][7:0][2:0] queue;
  logic [1:0][2:0]      queue_head;
  logic [1:0][2:0]      queue_tail;
  logic [1:0][3:0]      queue_count;
  logic [1:0][4:0]      stream_word;
  logic [1:0][1:0]      stream_count;
  logic [1:0]           stream_inflight;
  logic [1:0]           stream_want;
  logic [1:0][5:0]      stream_address;
  logic [1:0]           stream_read;
  logic [1:0]           stream_pop;
  logic [1:0][1:0][63:0] stream_buffer;
  logic [1:0]           stream_write_pointer;
  logic [1:0]           stream_read_pointer;
  logic [1:0][2:0]      head_entry;
  logic [1:0]           head_root;
  logic [1:0]           head_done;

  assign stream_pop = {recon_pop, front_pop};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_entry[s]     = queue[s][queue_head[s]];
      head_root[s]      = head_entry[s][2];
      head_done[s]      = head_root[s] ? (stream_word[s] == 5'd31) : (stream_word[s][2:0] == 3'd7);
      stream_want[s]    = (queue_count[s] != 4'd0) & ((3'(stream_count[s]) + 3'(stream_inflight[s])) < 3'd2);
      // Word 32 h + 2 y + x / 8
      if (head_root[s]) begin
        stream_address[s] = {cu_half, stream_word[s]};
      end
      else begin
        stream_address[s] = {cu_half, head_entry[s][1], stream_word[s][2:0], head_entry[s][0]};
      end
    end
  end

  // Leaf first, then the reconstruction feeder, then the front
  assign stream_read[1] = busy & stream_want[1] & ~leaf_read;
  assign stream_read[0] = busy & stream_want[0] & ~leaf_read & ~stream_want[1];

  assign read_enable  = leaf_read | stream_read[0] | stream_read[1];
  assign read_address = leaf_read ? {cu_half, read_position[3], read_position[1], read_row, read_position[2]} :
                        stream_read[1] ? stream_address[1] : stream_address[0];

  always_ff @(posedge fetch_clk) begin
    if (core_rst) begin
      queue_head           <= '0;
      queue_tail           <= '0;
      queue_count          <= '0;
      stream_word          <= '0;
      stream_count         <= '0;
      stream_inflight      <= '0;
      stream_write_pointer <= '0;
      stream_read_pointer  <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        stream_inflight[s] <= stream_read[s];
        if (block_issue) begin
          queue[s][queue_tail[s]] <= {block_root, block_quadrant};
          queue_tail[s]           <= queue_tail[s] + 3'd1;
        end
        queue_count[s] <= queue_count[s] + {3'd0, block_issue} - {3'd0, stream_read[s] & head_done[s]};
        if (stream_read[s]) begin
          if (head_done[s]) begin
            queue_head[s]  <= queue_head[s] + 3'd1;
            stream_word[s] <= 5'd0;
          end
          else begin
            stream_word[s] <= stream_word[s] + 5'd1;
          end
        end
        if (stream_inflight[s]) begin
          stream_buffer[s][stream_write_pointer[s]] <= read_data;
          stream_write_pointer[s]                   <= ~stream_write_pointer[s];
        end
        if (stream_pop[s]) begin
          stream_read_pointer[s] <= ~stream_read_pointer[s];
        end
        stream_count[s] <= stream_count[s] + {1'b0, stream_inflight[s]} - {1'b0, stream_pop[s]};
      end
    end
  end

  assign front_valid = stream_count[0] != 2'd0;
  assign front_word  = stream_buffer[0][stream_read_pointer[0]];
  assign recon_valid = stream_count[1] != 2'd0;
  assign recon_word  = stream_buffer[1][stream_read_pointer[1]];

endmodule
