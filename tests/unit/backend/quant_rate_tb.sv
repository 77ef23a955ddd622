// ==============================================================================
// quant_rate_tb.sv : self-checking bench of the quantizer and rate totals
// ==============================================================================

module quant_rate_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_BEATS  = 32768;
  localparam int MAX_EVENTS = 4096;

  localparam logic [23:0] SENTINEL = 24'hFFFFFF;

  // ============================================================================
  // Cases
  // ============================================================================

  logic [87:0]  stimulus [MAX_CYCLES];
  logic [103:0] levels   [MAX_BEATS];
  logic [47:0]  rates    [MAX_EVENTS];
  logic [11:0]  rate_table [128];
  logic [23:0]  switch     [1];

  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "quant_rate_tb: +cases=FOLDER is required");
    end
    $readmemh({folder, "/quant_stimulus.hex"}, stimulus);
    $readmemh({folder, "/quant_levels.hex"}, levels);
    $readmemh({folder, "/quant_rates.hex"}, rates);
    $readmemh({folder, "/quant_table.hex"}, rate_table);
    $readmemh({folder, "/quant_switch.hex"}, switch);
  end

  // ============================================================================
  // Device
  // ============================================================================

  logic        clk;
  logic        core_rst;
  logic        unit_force;
  logic [5:0]  qp;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic [13:0] coef_side;
  logic        level_valid;
  logic [63:0] level_data;
  logic [13:0] level_side;
  logic [23:0] rate_index;
  logic [47:0] rate_value;
  logic        rate_valid;
  logic [3:0]  rate_handle;
  logic [19:0] rate_sum;

  quant_rate dut (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (1'b0),
    .unit_force  (unit_force),
    .qp          (qp),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .coef_side   (coef_side),
    .level_valid (level_valid),
    .level_data  (level_data),
    .level_side  (level_side),
    .rate_index  (rate_index),
    .rate_value  (rate_value),
    .rate_valid  (rate_valid),
    .rate_handle (rate_handle),
    .rate_sum    (rate_sum)
  );

  // Rate table read in the same cycle; two tables alternate
  logic table_select;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rate_value[12*lane +: 12] = rate_table[{table_select, rate_index[6*lane +: 6]}];
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ============================================================================
  // Drive and check
  // ============================================================================

  int cycle;
  int beat_index;
  int event_index;
  int errors;

  initial begin
    cycle        = 0;
    beat_index   = 0;
    event_index  = 0;
    errors       = 0;
    core_rst     = 1'b1;
    coef_valid   = 1'b0;
    table_select = 1'b0;
    while (!stimulus[cycle][87] && cycle < MAX_CYCLES - 1) begin
      @(negedge clk);

      // Outputs of this cycle
      if (cycle >= 2) begin
        if (level_valid !== (levels[beat_index][103:80] == 24'(cycle))) begin
          $display("ERROR: cycle %0d: level_valid %b, expected beat %0d at cycle %0d", cycle, level_valid, beat_index, levels[beat_index][103:80]);
          errors++;
        end
        if (level_valid === 1'b1) begin
          if ({level_side, level_data} !== levels[beat_index][77:0]) begin
            $display("ERROR: cycle %0d: level beat %0d is %h %h, expected %h", cycle, beat_index, level_side, level_data, levels[beat_index][77:0]);
            errors++;
          end
          beat_index++;
        end
        if (rate_valid !== (rates[event_index][47:24] == 24'(cycle))) begin
          $display("ERROR: cycle %0d: rate_valid %b, expected event %0d at cycle %0d", cycle, rate_valid, event_index, rates[event_index][47:24]);
          errors++;
        end
        if (rate_valid === 1'b1) begin
          if ({rate_handle, rate_sum} !== rates[event_index][23:0]) begin
            $display("ERROR: cycle %0d: rate event %0d is %h %h, expected %h", cycle, event_index, rate_handle, rate_sum, rates[event_index][23:0]);
            errors++;
          end
          event_index++;
        end
      end

      // Inputs of this cycle
      unit_force   = stimulus[cycle][86];
      core_rst     = stimulus[cycle][85];
      coef_valid   = stimulus[cycle][84];
      qp           = stimulus[cycle][83:78];
      coef_side    = stimulus[cycle][77:64];
      coef_data    = stimulus[cycle][63:0];
      table_select = ((24'(cycle) / switch[0]) % 2) == 1;
      cycle++;
    end

    if (levels[beat_index][103:80] != SENTINEL) begin
      $display("ERROR: level beats from %0d never came", beat_index);
      errors++;
    end
    if (rates[event_index][47:24] != SENTINEL) begin
      $display("ERROR: rate events from %0d never came", event_index);
      errors++;
    end
    $display("quant_rate_tb: %0d cycles, %0d level beats, %0d rate events checked", cycle, beat_index, event_index);
    if (errors != 0) begin
      $fatal(1, "quant_rate_tb: FAIL, %0d errors", errors);
    end
    $display("quant_rate_tb: PASS");
    $finish;
  end

endmodule
