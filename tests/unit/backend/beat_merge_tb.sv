// ==============================================================================
// beat_merge_tb.sv : self-checking bench of the leaf-first merge
// ==============================================================================

module beat_merge_tb;

  localparam int WIDTH  = 78;
  localparam int CYCLES = 20000;

  logic             clk;
  logic             a_valid;
  logic [WIDTH-1:0] a_data;
  logic             b_valid;
  logic             b_ready;
  logic [WIDTH-1:0] b_data;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  beat_merge dut (
    .a_valid   (a_valid),
    .a_data    (a_data),
    .b_valid   (b_valid),
    .b_ready   (b_ready),
    .b_data    (b_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ============================================================================
  // Sources
  // ============================================================================

  // Beat payloads carry their source and sequence number
  function automatic logic [WIDTH-1:0] payload(input logic source, input logic [12:0] number);
    return {source, number, $urandom, $urandom};
  endfunction

  int a_sent;
  int b_sent;
  int b_held;
  int a_seen;
  int b_seen;
  int errors;
  int phase;

  logic [WIDTH-1:0] a_expected [$];
  logic [WIDTH-1:0] b_expected [$];

  initial begin
    void'($urandom(7));
    a_sent  = 0;
    b_sent  = 0;
    b_held  = 0;
    a_seen  = 0;
    b_seen  = 0;
    errors  = 0;
    a_valid = 1'b0;
    b_valid = 1'b0;
    a_data  = '0;
    b_data  = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Leaf beats come in runs of four, like a 4x4 TU; the density varies by phase
      phase = (cycle / 2000) % 4;
      if (a_sent % 4 != 0) begin
        a_valid = 1'b1;
      end else begin
        a_valid = ($urandom_range(0, 99) < 5 + 10 * phase);
      end
      if (a_valid) begin
        a_data = payload(1'b0, 13'(a_sent));
        a_expected.push_back(a_data);
        a_sent++;
      end else begin
        a_data = payload(1'b0, 13'd8191);
      end

      // Block beats hold until taken
      if (!b_valid || b_held == 0) begin
        b_valid = ($urandom_range(0, 99) < 20 + 20 * phase);
        if (b_valid) begin
          b_data = payload(1'b1, 13'(b_sent));
          b_expected.push_back(b_data);
          b_sent++;
        end
      end

      #1;

      // Output of this cycle
      if (b_ready !== ~a_valid) begin
        $display("ERROR: cycle %0d: b_ready %b with a_valid %b", cycle, b_ready, a_valid);
        errors++;
      end
      if (out_valid !== (a_valid | b_valid)) begin
        $display("ERROR: cycle %0d: out_valid %b", cycle, out_valid);
        errors++;
      end
      if (a_valid) begin
        if (out_data !== a_expected[0]) begin
          $display("ERROR: cycle %0d: leaf beat %0d delayed or changed", cycle, a_seen);
          errors++;
        end
        void'(a_expected.pop_front());
        a_seen++;
      end else if (b_valid) begin
        if (out_data !== b_expected[0]) begin
          $display("ERROR: cycle %0d: block beat %0d out of order or changed", cycle, b_seen);
          errors++;
        end
        void'(b_expected.pop_front());
        b_seen++;
      end

      // A block beat is taken when valid and ready
      b_held = (b_valid && !b_ready) ? 1 : 0;
    end

    if (b_held != 0) begin
      b_sent--;
    end
    if (a_seen != a_sent || b_seen != b_sent) begin
      $display("ERROR: %0d of %0d leaf and %0d of %0d block beats left", a_seen, a_sent, b_seen, b_sent);
      errors++;
    end
    $display("beat_merge_tb: %0d cycles, %0d leaf and %0d block beats checked", CYCLES, a_seen, b_seen);
    if (errors != 0) begin
      $fatal(1, "beat_merge_tb: FAIL, %0d errors", errors);
    end
    $display("beat_merge_tb: PASS");
    $finish;
  end

endmodule
