// ==============================================================================
// hold_release_monitor.sv : result delays after a hold of every sink
// ==============================================================================

module hold_release_monitor (
  input logic       clk,
  input logic       res_valid,
  input logic       res_ready,
  input logic [2:0] held
);

  int unsigned limit          = 512;
  int unsigned edges          = 0;
  int unsigned results        = 0;
  int unsigned holds          = 0;
  int unsigned measured       = 0;
  int unsigned failures       = 0;
  bit          holding        = 1'b0;
  bit          watching       = 1'b0;
  int unsigned hold_edge      = 0;
  int unsigned release_edge   = 0;
  int unsigned release_result = 0;
  int unsigned first_delay    = 0;

  initial begin
    void'($value$plusargs("hold_release_limit=%d", limit));
    $display("HOLD RELEASE limit %0d cycles", limit);
  end

  function automatic void report(input int unsigned second_delay);
    string text;
    text = $sformatf("at cycle %0d after %0d results: first result %0d and second result %0d cycles after the release, limit %0d",
                     release_edge, release_result, first_delay, second_delay, limit);
    measured++;
    if (second_delay > limit) begin
      failures++;
      $error("HOLD RELEASE FAIL %s", text);
    end
    else begin
      $display("HOLD RELEASE %s", text);
    end
  endfunction

  always @(posedge clk) begin
    edges++;

    // result transfers behind a release
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
      if (watching && results == release_result + 1) begin
        first_delay = edges - release_edge;
      end
      if (watching && results == release_result + 2) begin
        report(edges - release_edge);
        watching = 1'b0;
      end
    end

    // The bench lowers the hold flags at a falling edge, so the last edge
    // before the first one that sees them low is the release cycle.
    if (held === 3'b111 && !holding) begin
      holding   = 1'b1;
      hold_edge = edges;
      holds++;
      if (watching) begin
        failures++;
        $error("HOLD RELEASE FAIL at cycle %0d after %0d results: every sink held again at cycle %0d before the second result, limit %0d",
               release_edge, release_result, edges, limit);
        watching = 1'b0;
      end
    end
    else if (held !== 3'b111 && holding) begin
      holding        = 1'b0;
      watching       = 1'b1;
      release_edge   = edges - 1;
      release_result = results;
      first_delay    = 0;
    end
  end

  // end of run
  final begin
    if (holding) begin
      failures++;
      $error("HOLD RELEASE FAIL run ended in a hold of every sink begun at cycle %0d", hold_edge);
    end
    if (watching) begin
      failures++;
      $error("HOLD RELEASE FAIL at cycle %0d after %0d results: run ended %0d cycles after the release with %0d results behind it, limit %0d",
             release_edge, release_result, edges - release_edge, results - release_result, limit);
    end
    $display("HOLD RELEASE end of run: holds %0d, measured %0d, failed %0d", holds, measured, failures);
  end

endmodule

bind rqt_tb hold_release_monitor u_hold_release (
  .clk       (clk),
  .res_valid (dut.res_valid),
  .res_ready (dut.res_ready),
  .held      ({u_rec.hold_off, u_lvl.hold_off, u_res.hold_off})
);
