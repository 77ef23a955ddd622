// ==============================================================================
// recon_ssd_tb.sv : self-checking bench of reconstruction and SSD
// ==============================================================================

module recon_ssd_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_BEATS  = 32768;
  localparam int MAX_EVENTS = 4096;

  localparam logic [23:0] SENTINEL = 24'hFFFFFF;

  // ============================================================================
  // Cases
  // ============================================================================

  logic [147:0] stimulus [MAX_CYCLES];
  logic [71:0]  samples  [MAX_BEATS];
  logic [51:0]  totals   [MAX_EVENTS];

  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "recon_ssd_tb: +cases=FOLDER is required");
    end
    $readmemh({folder, "/recon_stimulus.hex"}, stimulus);
    $readmemh({folder, "/recon_samples.hex"}, samples);
    $readmemh({folder, "/recon_ssd.hex"}, totals);
  end

  // ============================================================================
  // Device
  // ============================================================================

  logic        clk;
  logic        core_rst;
  logic        unit_force;
  logic        beat_valid;
  logic [63:0] beat_residual;
  logic [31:0] beat_pred;
  logic [31:0] beat_orig;
  logic [13:0] beat_side;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic [13:0] rec_side;
  logic        ssd_valid;
  logic [3:0]  ssd_handle;
  logic [23:0] ssd_sum;

  recon_ssd dut (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .unit_force    (unit_force),
    .beat_valid    (beat_valid),
    .beat_residual (beat_residual),
    .beat_pred     (beat_pred),
    .beat_orig     (beat_orig),
    .beat_side     (beat_side),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_side      (rec_side),
    .ssd_valid     (ssd_valid),
    .ssd_handle    (ssd_handle),
    .ssd_sum       (ssd_sum)
  );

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
    cycle       = 0;
    beat_index  = 0;
    event_index = 0;
    errors      = 0;
    core_rst    = 1'b1;
    beat_valid  = 1'b0;
    while (!stimulus[cycle][145] && cycle < MAX_CYCLES - 1) begin
      @(negedge clk);

      // Outputs of this cycle
      if (cycle >= 2) begin
        if (rec_valid !== (samples[beat_index][71:48] == 24'(cycle))) begin
          $display("ERROR: cycle %0d: rec_valid %b, expected beat %0d at cycle %0d", cycle, rec_valid, beat_index, samples[beat_index][71:48]);
          errors++;
        end
        if (rec_valid === 1'b1) begin
          if ({rec_side, rec_data} !== samples[beat_index][45:0]) begin
            $display("ERROR: cycle %0d: beat %0d is %h %h, expected %h", cycle, beat_index, rec_side, rec_data, samples[beat_index][45:0]);
            errors++;
          end
          beat_index++;
        end
        if (ssd_valid !== (totals[event_index][51:28] == 24'(cycle))) begin
          $display("ERROR: cycle %0d: ssd_valid %b, expected event %0d at cycle %0d", cycle, ssd_valid, event_index, totals[event_index][51:28]);
          errors++;
        end
        if (ssd_valid === 1'b1) begin
          if ({ssd_handle, ssd_sum} !== totals[event_index][27:0]) begin
            $display("ERROR: cycle %0d: SSD event %0d is %h %h, expected %h", cycle, event_index, ssd_handle, ssd_sum, totals[event_index][27:0]);
            errors++;
          end
          event_index++;
        end
      end

      // Inputs of this cycle
      unit_force    = stimulus[cycle][144];
      core_rst      = stimulus[cycle][143];
      beat_valid    = stimulus[cycle][142];
      beat_side     = stimulus[cycle][141:128];
      beat_orig     = stimulus[cycle][127:96];
      beat_pred     = stimulus[cycle][95:64];
      beat_residual = stimulus[cycle][63:0];
      cycle++;
    end

    if (samples[beat_index][71:48] != SENTINEL) begin
      $display("ERROR: beats from %0d never came", beat_index);
      errors++;
    end
    if (totals[event_index][51:28] != SENTINEL) begin
      $display("ERROR: SSD events from %0d never came", event_index);
      errors++;
    end
    $display("recon_ssd_tb: %0d cycles, %0d beats, %0d SSD events checked", cycle, beat_index, event_index);
    if (errors != 0) begin
      $fatal(1, "recon_ssd_tb: FAIL, %0d errors", errors);
    end
    $display("recon_ssd_tb: PASS");
    $finish;
  end

endmodule
