// ==============================================================================
// ref_build.sv : reference substitution and [1 2 1] smoothing
// ==============================================================================

module ref_build #(
  parameter int MAX_N = 16
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 unit_force,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [1:0]           in_size,
  input  logic [5:0]           in_mode,
  input  logic [3:0]           in_handle,
  input  logic [7:0]           in_corner,
  input  logic [16*MAX_N-1:0]  in_top,
  input  logic [16*MAX_N-1:0]  in_left,
  input  logic                 in_corner_avail,
  input  logic [MAX_N/2-1:0]   in_top_avail,
  input  logic [MAX_N/2-1:0]   in_left_avail,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [1:0]           out_size,
  output logic [5:0]           out_mode,
  output logic [3:0]           out_handle,
  output logic [7:0]           out_corner,
  output logic [16*MAX_N-1:0]  out_top,
  output logic [16*MAX_N-1:0]  out_left
);

  // ============================================================================
  // Parameters
  // ============================================================================

  // Units of four samples in substitution order: the left column from the
  // bottom up, the corner, then the top row from the left.
  localparam int LATENCY = 1;
  localparam int SIDE    = MAX_N / 2;
  localparam int UNITS   = 2 * SIDE + 1;
  localparam int CORNER  = SIDE;
  localparam int SAMPLES = 2 * MAX_N;

  // ============================================================================
  // Unit gate
  // ============================================================================

  logic unit_clk;
  logic load;

  assign in_ready = ~out_valid | out_ready;
  assign load     = in_valid & in_ready;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_force | core_rst | in_valid | out_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ============================================================================
  // Availability of each unit
  // ============================================================================

  // Units beyond 2N of an 8x8 TU in the 16x16 frame never take part
  logic [SIDE-1:0]  side_present;
  logic [UNITS-1:0] available;

  always_comb begin
    for (int u = 0; u < SIDE; u++) begin
      side_present[u] = (MAX_N == 4) | (in_size == 2'd2) | (u < SIDE / 2);
    end
    for (int u = 0; u < SIDE; u++) begin
      available[SIDE - 1 - u]  = in_left_avail[u] & side_present[u];
      available[CORNER + 1 + u] = in_top_avail[u] & side_present[u];
    end
    available[CORNER] = in_corner_avail;
  end

  // ============================================================================
  // Substitution
  // ============================================================================

  // First and last sample of each unit in substitution order
  logic [7:0] unit_first [UNITS];
  logic [7:0] unit_last  [UNITS];

  always_comb begin
    for (int u = 0; u < SIDE; u++) begin
      unit_first[SIDE - 1 - u]  = in_left[8 * (4 * u + 3) +: 8];
      unit_last[SIDE - 1 - u]   = in_left[8 * (4 * u) +: 8];
      unit_first[CORNER + 1 + u] = in_top[8 * (4 * u) +: 8];
      unit_last[CORNER + 1 + u]  = in_top[8 * (4 * u + 3) +: 8];
    end
    unit_first[CORNER] = in_corner;
    unit_last[CORNER]  = in_corner;
  end

  // An unavailable unit copies the last sample of the nearest available unit
  // before it, or else the first sample of the first available unit. Every
  // choice is a one-hot AND-OR over the units, so the depth grows with the
  // logarithm of the unit count.
  logic [7:0] fill [UNITS];

  always_comb begin
    logic [UNITS-1:0] seen_before;
    logic [UNITS-1:0] first_pick;
    logic [7:0]       first_value;
    logic             seen;
    seen = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      seen_before[u] = seen;
      seen           = seen | available[u];
    end
    first_pick  = available & ~seen_before;
    first_value = (available == '0) ? 8'd128 : 8'd0;
    for (int v = 0; v < UNITS; v++) begin
      first_value = first_value | ({8{first_pick[v]}} & unit_first[v]);
    end

    for (int u = 0; u < UNITS; u++) begin
      logic [7:0] nearest;
      nearest = 8'd0;
      for (int v = 0; v < u; v++) begin
        logic later_found;
        later_found = 1'b0;
        for (int w = v + 1; w < u; w++) begin
          later_found = later_found | available[w];
        end
        nearest = nearest | ({8{available[v] & ~later_found}} & unit_last[v]);
      end
      fill[u] = seen_before[u] ? nearest : first_value;
    end
  end

  // Substituted line, index 0 at p[-1][2N-1]
  localparam int LINE = 2 * SAMPLES + 1;

  logic [7:0] line [LINE];

  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      line[SAMPLES - 1 - j] = available[SIDE - 1 - j / 4] ? in_left[8 * j +: 8] : fill[SIDE - 1 - j / 4];
      line[SAMPLES + 1 + j] = available[CORNER + 1 + j / 4] ? in_top[8 * j +: 8] : fill[CORNER + 1 + j / 4];
    end
    line[SAMPLES] = available[CORNER] ? in_corner : fill[CORNER];
  end

  // ============================================================================
  // Smoothing
  // ============================================================================

  // The filter never applies to 4x4 TUs nor to DC, and applies when the mode
  // is further than 7 (8x8) or 1 (16x16) from both 10 and 26.
  logic       smooth;
  logic [5:0] from_vertical;
  logic [5:0] from_horizontal;
  logic [5:0] distance;

  assign from_vertical   = (in_mode > 6'd26) ? in_mode - 6'd26 : 6'd26 - in_mode;
  assign from_horizontal = (in_mode > 6'd10) ? in_mode - 6'd10 : 6'd10 - in_mode;
  assign distance        = (from_vertical < from_horizontal) ? from_vertical : from_horizontal;

  if (MAX_N == 4) begin : g_no_smooth
    assign smooth = 1'b0;
  end
  else begin : g_smooth
    assign smooth = (in_mode != 6'd1) & ((in_size == 2'd2) ? (distance > 6'd1) : (distance > 6'd7));
  end

  logic [7:0] result [LINE];

  always_comb begin
    for (int i = 0; i < LINE; i++) begin
      result[i] = line[i];
    end
    if (MAX_N != 4) begin
      for (int i = 1; i < LINE - 1; i++) begin
        logic [9:0] sum;
        logic       line_end;
        sum      = (10'(line[i - 1]) + (10'(line[i]) << 1) + 10'(line[i + 1]) + 10'd2) >> 2;
        line_end = (in_size != 2'd2) & ((i == SAMPLES / 2) | (i == SAMPLES + SAMPLES / 2));
        if (smooth & ~line_end) begin
          result[i] = sum[7:0];
        end
      end
    end
  end

  // ============================================================================
  // Output register
  // ============================================================================

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (unit_clk),
    .enable      (load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_size   <= in_size;
    out_mode   <= in_mode;
    out_handle <= in_handle;
    out_corner <= result[SAMPLES];
    for (int j = 0; j < SAMPLES; j++) begin
      out_left[8 * j +: 8] <= result[SAMPLES - 1 - j];
      out_top[8 * j +: 8]  <= result[SAMPLES + 1 + j];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end
    else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

endmodule
