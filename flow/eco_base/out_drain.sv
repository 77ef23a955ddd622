// ==============================================================================
// out_drain.sv : result, levels and reconstruction of the winner
// ==============================================================================

module out_drain (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             unit_force,

  input  logic             decision_valid,
  output logic             decision_ready,
  input  logic [15:0]      decision_result,
  input  logic             decision_split,
  input  logic [3:0]       decision_quad_split,
  input  logic [3:0][4:0]  winner_slots,
  output logic             drain_release,
  output logic             busy,

  output logic             lvl_read_valid,
  output logic [1:0]       lvl_read_memory,
  output logic [6:0]       lvl_read_address,
  input  logic             lvl_read_grant,
  input  logic [2:0][63:0] lvl_read_data,

  output logic             rec_read_valid,
  output logic [1:0]       rec_read_memory,
  output logic [5:0]       rec_read_address,
  input  logic             rec_read_grant,
  input  logic [2:0][63:0] rec_read_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [15:0]      res_data,

  output logic             lvl_valid,
  input  logic             lvl_ready,
  output logic [63:0]      lvl_data,

  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [31:0]      rec_data,

  output logic             result_sent
);

  // ============================================================================
  // Unit gate
  // ============================================================================

  logic drain_clk;
  logic active;
  logic reading;
  logic [1:0] lvl_count;
  logic [1:0] rec_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
    end
    else begin
      active <= decision_valid | reading | res_valid | (lvl_count != 2'd0) | (rec_count != 2'd0);
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  assign busy = active;

  // ============================================================================
  // Decision
  // ============================================================================

  logic            decision_take;
  logic            split;
  logic [3:0]      quad_split;
  logic [3:0][4:0] slots;

  assign decision_ready = active & ~reading & ~res_valid;
  assign decision_take  = decision_valid & decision_ready;

  always_ff @(posedge drain_clk) begin
    if (decision_take) begin
      res_data   <= decision_result;
      split      <= decision_split;
      quad_split <= decision_quad_split;
      slots      <= winner_slots;
    end
  end

  assign result_sent = res_valid & res_ready;

  // ============================================================================
  // Read addresses
  // ============================================================================

  logic [6:0] lvl_beat;
  logic [6:0] rec_beat;
  logic [1:0] lvl_quadrant;
  logic [3:0] lvl_word;
  logic [4:0] lvl_slot;
  logic [1:0] rec_quadrant;
  logic [2:0] rec_word;
  logic       rec_half;
  logic [4:0] rec_slot;

  // Levels leave in TU z-order, raster within each TU
  always_comb begin
    if (split) begin
      lvl_quadrant = lvl_beat[5:4];
      lvl_word     = lvl_beat[3:0];
    end
    else begin
      lvl_quadrant = {lvl_beat[5], lvl_beat[1]};
      lvl_word     = {lvl_beat[4:2], lvl_beat[0]};
    end
  end

  assign lvl_slot         = slots[lvl_quadrant];
  assign lvl_read_memory  = lvl_slot[4:3];
  assign lvl_read_address = {lvl_slot[2:0], lvl_word};

  // Reconstruction leaves in CU raster order
  assign rec_quadrant = {rec_beat[5], rec_beat[1]};

  always_comb begin
    if (split && quad_split[rec_quadrant]) begin
      rec_word = {rec_beat[4], rec_beat[0], rec_beat[3]};
      rec_half = rec_beat[2];
    end
    else begin
      rec_word = rec_beat[4:2];
      rec_half = rec_beat[0];
    end
  end

  assign rec_slot         = slots[rec_quadrant];
  assign rec_read_memory  = rec_slot[4:3];
  assign rec_read_address = {rec_slot[2:0], rec_word};

  // ============================================================================
  // Reads
  // ============================================================================

  logic       lvl_inflight;
  logic       rec_inflight;
  logic [1:0] lvl_inflight_memory;
  logic [1:0] rec_inflight_memory;
  logic       rec_inflight_half;
  logic       lvl_issue;
  logic       rec_issue;

  assign lvl_read_valid = reading & ~lvl_beat[6] & ({1'b0, lvl_count} + {2'd0, lvl_inflight} < 3'd3);
  assign rec_read_valid = reading & ~rec_beat[6] & ({1'b0, rec_count} + {2'd0, rec_inflight} < 3'd3);
  assign lvl_issue      = lvl_read_valid & lvl_read_grant;
  assign rec_issue      = rec_read_valid & rec_read_grant;

  always_ff @(posedge drain_clk) begin
    if (core_rst) begin
      reading       <= 1'b0;
      lvl_beat      <= 7'd0;
      rec_beat      <= 7'd0;
      lvl_inflight  <= 1'b0;
      rec_inflight  <= 1'b0;
      res_valid     <= 1'b0;
      drain_release <= 1'b0;
    end
    else begin
      lvl_inflight  <= lvl_issue;
      rec_inflight  <= rec_issue;
      drain_release <= 1'b0;
      if (decision_take) begin
        reading   <= 1'b1;
        res_valid <= 1'b1;
        lvl_beat  <= 7'd0;
        rec_beat  <= 7'd0;
      end
      else begin
        if (res_valid && res_ready) begin
          res_valid <= 1'b0;
        end
        if (lvl_issue) begin
          lvl_beat <= lvl_beat + 7'd1;
        end
        if (rec_issue) begin
          rec_beat <= rec_beat + 7'd1;
        end
        // Slots go back once the last words are captured
        if (reading && lvl_beat[6] && rec_beat[6] && !lvl_inflight && !rec_inflight) begin
          reading       <= 1'b0;
          drain_release <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (lvl_issue) begin
      lvl_inflight_memory <= lvl_read_memory;
    end
    if (rec_issue) begin
      rec_inflight_memory <= rec_read_memory;
      rec_inflight_half   <= rec_half;
    end
  end

  // ============================================================================
  // Output queues
  // ============================================================================

  logic [2:0][63:0] lvl_queue;
  logic [1:0]       lvl_write_pointer;
  logic [1:0]       lvl_read_pointer;
  logic [2:0][31:0] rec_queue;
  logic [1:0]       rec_write_pointer;
  logic [1:0]       rec_read_pointer;
  logic             lvl_pop;
  logic             rec_pop;
  logic [63:0]      rec_word_data;

  assign lvl_pop       = lvl_valid & lvl_ready;
  assign rec_pop       = rec_valid & rec_ready;
  assign rec_word_data = rec_read_data[rec_inflight_memory];

  always_ff @(posedge drain_clk) begin
    if (lvl_inflight) begin
      lvl_queue[lvl_write_pointer] <= lvl_read_data[lvl_inflight_memory];
    end
    if (rec_inflight) begin
      rec_queue[rec_write_pointer] <= rec_inflight_half ? rec_word_data[63:32] : rec_word_data[31:0];
    end
  end

  always_ff @(posedge drain_clk) begin
    if (core_rst) begin
      lvl_count         <= 2'd0;
      lvl_write_pointer <= 2'd0;
      lvl_read_pointer  <= 2'd0;
      rec_count         <= 2'd0;
      rec_write_pointer <= 2'd0;
      rec_read_pointer  <= 2'd0;
    end
    else begin
      if (lvl_inflight) begin
        lvl_write_pointer <= (lvl_write_pointer == 2'd2) ? 2'd0 : lvl_write_pointer + 2'd1;
      end
      if (lvl_pop) begin
        lvl_read_pointer <= (lvl_read_pointer == 2'd2) ? 2'd0 : lvl_read_pointer + 2'd1;
      end
      lvl_count <= lvl_count + {1'b0, lvl_inflight} - {1'b0, lvl_pop};

      if (rec_inflight) begin
        rec_write_pointer <= (rec_write_pointer == 2'd2) ? 2'd0 : rec_write_pointer + 2'd1;
      end
      if (rec_pop) begin
        rec_read_pointer <= (rec_read_pointer == 2'd2) ? 2'd0 : rec_read_pointer + 2'd1;
      end
      rec_count <= rec_count + {1'b0, rec_inflight} - {1'b0, rec_pop};
    end
  end

  assign lvl_valid = lvl_count != 2'd0;
  assign lvl_data  = lvl_queue[lvl_read_pointer];
  assign rec_valid = rec_count != 2'd0;
  assign rec_data  = rec_queue[rec_read_pointer];

endmodule
