// ==============================================================================
// cfg_regs.sv : configuration registers, lambda and rate table
// ==============================================================================

module cfg_regs (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [24:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [16:0] rsp_data,

  output logic [4:0]  ctrl,
  output logic [7:0]  gate_force,
  output logic [23:0] lambda,
  input  logic [23:0] rate_index,
  output logic [47:0] rate_value,

  input  logic        status_set_not_start,
  input  logic        busy,
  input  logic        cu_done
);

  // Register addresses
  localparam logic [7:0] CTRL      = 8'h00;
  localparam logic [7:0] GATE      = 8'h01;
  localparam logic [7:0] LAMBDA_LO = 8'h02;
  localparam logic [7:0] LAMBDA_HI = 8'h03;
  localparam logic [7:0] STATUS    = 8'h04;
  localparam logic [7:0] CU_COUNT  = 8'h05;

  logic        accept;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        rate_hit;
  logic [5:0]  rate_address;

  logic [15:0] lambda_low;
  logic        status_sticky;
  logic [15:0] cu_count;
  logic [11:0] rate_table [64];

  logic        mapped;
  logic [15:0] read_value;

  logic        ctrl_clk;
  logic        gate_clk;
  logic        lambda_low_clk;
  logic        lambda_clk;
  logic        status_clk;
  logic        count_clk;
  logic        response_clk;
  logic [63:0] rate_clk;

  // ============================================================================
  // Request
  // ============================================================================

  assign req_ready    = !core_rst && (!rsp_valid || rsp_ready);
  assign accept       = req_valid && req_ready;
  assign write        = accept && req_data[24];
  assign read         = accept && !req_data[24];
  assign address      = req_data[23:16];
  assign write_data   = req_data[15:0];
  assign rate_hit     = (address[7:6] == 2'b01);
  assign rate_address = address[5:0];

  // ============================================================================
  // Control registers
  // ============================================================================

  // CTRL
  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (core_rst || (write && (address == CTRL))),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (core_rst) begin
      ctrl <= 5'h1F;
    end
    else begin
      ctrl <= write_data[4:0];
    end
  end

  // GATE
  clock_gate u_gate_gate (
    .clk         (clk),
    .enable      (core_rst || (write && (address == GATE))),
    .test_enable (scan_en),
    .gated_clk   (gate_clk)
  );

  always_ff @(posedge gate_clk) begin
    if (core_rst) begin
      gate_force <= 8'h00;
    end
    else begin
      gate_force <= write_data[7:0];
    end
  end

  // STATUS bit 0, set wins over a clearing write
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (core_rst || status_set_not_start || (write && (address == STATUS))),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_rst) begin
      status_sticky <= 1'b0;
    end
    else begin
      status_sticky <= status_set_not_start || (status_sticky && !(write && (address == STATUS) && write_data[0]));
    end
  end

  // CU_COUNT
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (core_rst || cu_done),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      cu_count <= 16'd0;
    end
    else begin
      cu_count <= cu_count + 16'd1;
    end
  end

  // ============================================================================
  // Lambda and rate table
  // ============================================================================

  // These registers have no reset and keep their contents through a core
  // reset, so their gates are not forced on by it.
  clock_gate u_lambda_low_gate (
    .clk         (clk),
    .enable      (write && (address == LAMBDA_LO)),
    .test_enable (scan_en),
    .gated_clk   (lambda_low_clk)
  );

  always_ff @(posedge lambda_low_clk) begin
    lambda_low <= write_data;
  end

  // Both halves take effect with the high half
  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (write && (address == LAMBDA_HI)),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda <= {write_data[7:0], lambda_low};
  end

  // Rate table, one gate an entry
  for (genvar entry = 0; entry < 64; entry++) begin : g_rate
    clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (write && rate_hit && (rate_address == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (rate_clk[entry])
    );

    logic [11:0] stored;

    always_ff @(posedge rate_clk[entry]) begin
      stored <= write_data[11:0];
    end

    assign rate_table[entry] = stored;
  end

  // Live rate lookup, four lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign rate_value[12*lane +: 12] = rate_table[rate_index[6*lane +: 6]];
  end

  // ============================================================================
  // Read response
  // ============================================================================

  // Register read
  always_comb begin
    mapped     = 1'b1;
    read_value = 16'd0;
    if (rate_hit) begin
      read_value = {4'd0, rate_table[rate_address]};
    end
    else begin
      case (address)
        CTRL      : read_value = {11'd0, ctrl};
        GATE      : read_value = {8'd0, gate_force};
        LAMBDA_LO : read_value = lambda_low;
        LAMBDA_HI : read_value = {8'd0, lambda[23:16]};
        STATUS    : read_value = {14'd0, busy, status_sticky};
        CU_COUNT  : read_value = cu_count;
        default   : mapped = 1'b0;
      endcase
    end
  end

  // Response register, error with data 0 on an unmapped address
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (core_rst || req_valid || rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (core_rst) begin
      rsp_valid <= 1'b0;
      rsp_data  <= 17'd0;
    end
    else if (read) begin
      rsp_valid <= 1'b1;
      rsp_data  <= {!mapped, read_value};
    end
    else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

endmodule
