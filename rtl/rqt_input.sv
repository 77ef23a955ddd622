// ==============================================================================
// rqt_input.sv : descriptor queue and original double buffer fill
// ==============================================================================

module rqt_input (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,

  input  logic        orig_valid,
  output logic        orig_ready,
  input  logic [63:0] orig_data,

  output logic        orig_write_enable,
  output logic [5:0]  orig_write_address,
  output logic [63:0] orig_write_data,

  output logic        cu_valid,
  input  logic        cu_start,
  input  logic        cu_done,
  output logic [17:0] cu_modes,
  output logic [5:0]  cu_qp,
  output logic [3:0]  cu_zindex,
  output logic [3:0]  cu_edges,
  output logic [7:0]  cu_column,
  output logic        cu_half,

  output logic        picture_start_error,
  output logic        pending
);

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic       entry_gate_enable [2];
  logic       entry_clk [2];
  logic       fill_gate_enable;
  logic       fill_clk;
  logic [1:0] entry_full;

  // Entries open on an offered descriptor, the fill on offered samples
  for (genvar e = 0; e < 2; e++) begin : g_entry_gate
    assign entry_gate_enable[e] = (desc_valid & ~entry_full[e]) | core_rst | unit_force;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_gate_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );
  end

  assign fill_gate_enable = orig_valid | core_rst | unit_force;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // ============================================================================
  // Descriptor queue
  // ============================================================================

  logic        write_pointer;
  logic        head_pointer;
  logic        desc_accept;
  logic [5:0]  desc_qp;
  logic [1:0]  desc_cx;
  logic        first_desc;
  logic [5:0]  ctu_column;
  logic [5:0]  next_column;
  logic        picture_start;
  logic        started;
  logic [39:0] head_fields;

  assign desc_ready  = ~entry_full[write_pointer] & ~core_rst;
  assign desc_accept = desc_valid & desc_ready;

  // Clamp and column
  assign desc_qp       = (desc_data[23:18] > 6'd51) ? 6'd51 : desc_data[23:18];
  assign desc_cx       = {desc_data[26], desc_data[24]};
  assign picture_start = (desc_data[27:24] == 4'd0) & desc_data[28] & desc_data[29];

  always_comb begin
    next_column = ctu_column;
    if (first_desc) begin
      next_column = 6'd0;
    end
    else if (desc_data[27:24] == 4'd0) begin
      if (desc_data[28]) begin
        next_column = 6'd0;
      end
      else begin
        next_column = ctu_column + 6'd1;
      end
    end
  end

  // Entry registers
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [39:0] fields;

    always_ff @(posedge entry_clk[e]) begin
      if (desc_accept && (write_pointer == e)) begin
        fields <= {desc_data[31:24], next_column, desc_cx, desc_qp, desc_data[17:0]};
      end
    end
  end

  assign head_fields = head_pointer ? g_entry[1].fields : g_entry[0].fields;

  // Queue control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_full          <= 2'b00;
      write_pointer       <= 1'b0;
      head_pointer        <= 1'b0;
      first_desc          <= 1'b1;
      ctu_column          <= 6'd0;
      started             <= 1'b0;
      picture_start_error <= 1'b0;
    end
    else begin
      picture_start_error <= desc_accept & first_desc & ~picture_start;
      if (desc_accept) begin
        entry_full[write_pointer] <= 1'b1;
        write_pointer             <= ~write_pointer;
        first_desc                <= 1'b0;
        ctu_column                <= next_column;
      end
      if (cu_start) begin
        started <= 1'b1;
      end
      if (cu_done) begin
        entry_full[head_pointer] <= 1'b0;
        head_pointer             <= ~head_pointer;
        started                  <= 1'b0;
      end
    end
  end

  // ============================================================================
  // Original fill
  // ============================================================================

  logic        fill_half;
  logic [4:0]  fill_beat;
  logic [1:0]  half_full;
  logic        head_half;
  logic [63:0] staged_data;
  logic        staged_last;
  logic        orig_accept;
  logic        orig_staged;

  // The transfer is registered first and counted when its word is written, so
  // the port sees only a register behind it. The word that completes a half
  // closes the port for one cycle before the half is marked full.
  assign staged_last = orig_staged & (fill_beat == 5'd31);
  assign orig_ready  = ~half_full[fill_half] & ~staged_last & ~core_rst;
  assign orig_accept = orig_valid & orig_ready;

  always_ff @(posedge fill_clk) begin
    if (orig_accept) begin
      staged_data <= orig_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      orig_staged <= 1'b0;
      fill_half   <= 1'b0;
      fill_beat   <= 5'd0;
      half_full   <= 2'b00;
      head_half   <= 1'b0;
    end
    else begin
      orig_staged <= orig_accept;
      if (orig_staged) begin
        fill_beat <= fill_beat + 5'd1;
        if (fill_beat == 5'd31) begin
          half_full[fill_half] <= 1'b1;
          fill_half            <= ~fill_half;
        end
      end
      if (cu_done) begin
        half_full[head_half] <= 1'b0;
        head_half            <= ~head_half;
      end
    end
  end

  // Word 32 h + b
  assign orig_write_enable  = orig_staged;
  assign orig_write_address = {fill_half, fill_beat};
  assign orig_write_data    = staged_data;

  // ============================================================================
  // CU offer
  // ============================================================================

  assign cu_valid  = entry_full[head_pointer] & half_full[head_half] & ~started;
  assign cu_modes  = head_fields[17:0];
  assign cu_qp     = head_fields[23:18];
  assign cu_column = head_fields[31:24];
  assign cu_zindex = head_fields[35:32];
  assign cu_edges  = head_fields[39:36];
  assign cu_half   = head_half;

  assign pending = (entry_full != 2'b00) | (fill_beat != 5'd0) | (half_full != 2'b00);

endmodule
