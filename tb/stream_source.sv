// ==============================================================================
// stream_source.sv : valid/ready source with random gaps
// ==============================================================================

module stream_source #(
  parameter int    WIDTH = 64,
  parameter string NAME  = "orig"
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] queue[$];
  int unsigned      pace_queue[$];

  // Initial values sit in the declarations, which act before any process
  // starts, because the test sets enable, bound and gaps at time 0
  int unsigned errors               = 0;
  int unsigned transfers            = 0;
  int unsigned gap_cycles           = 0;
  int unsigned cycle                = 0;
  int unsigned ready_latency        = 0;
  int unsigned ready_bound          = 0;
  bit          waiting_ready        = 1'b0;
  int unsigned first_transfer_cycle = 0;
  int unsigned transfer_cycles[$];
  int unsigned last_transfer_cycle  = 0;
  bit          enable               = 1'b0;

  // ============================================================================
  // Gap pattern
  // ============================================================================

  int unsigned gap_percent    = 0;
  int unsigned burst_permille = 0;
  int unsigned burst_length   = 0;
  int unsigned gap_left       = 0;
  logic [31:0] random_state   = 32'h0BAD_5EED;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic void set_gaps(input int unsigned percent, input int unsigned permille,
                                   input int unsigned length, input logic [31:0] seed);
    gap_percent    = percent;
    burst_permille = permille;
    burst_length   = length;
    random_state   = (seed == 0) ? 32'h0BAD_5EED : seed;
  endfunction

  // ============================================================================
  // Control from the test
  // ============================================================================

  function automatic void push(input logic [WIDTH-1:0] word);
    queue.push_back(word);
    pace_queue.push_back(0);
  endfunction

  // The beat is not offered earlier than pace cycles after the previous transfer
  function automatic void push_paced(input logic [WIDTH-1:0] word, input int unsigned pace);
    queue.push_back(word);
    pace_queue.push_back(pace);
  endfunction

  // Drops every beat not yet taken, as at a core reset
  function automatic void discard();
    queue.delete();
    pace_queue.delete();
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  // ============================================================================
  // Reset view
  // ============================================================================

  int unsigned low_edges      = 0;
  int unsigned high_edges     = 0;
  int unsigned last_low_run   = 0;
  bit          reset_seen     = 1'b0;
  bit          quiet_required = 1'b0;

  function automatic void update_reset_view();
    if (!rst_n) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
      if (low_edges >= 3) begin
        reset_seen = 1'b1;
      end
    end
    else begin
      if (low_edges != 0) begin
        last_low_run = low_edges;
      end
      low_edges  = 0;
      high_edges = high_edges + 1;
    end
    quiet_required = (low_edges >= 3) ||
                     (reset_seen && high_edges != 0 && high_edges <= 2 && last_low_run >= 3);
  endfunction

  // ============================================================================
  // Drive
  // ============================================================================

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  always @(posedge clk) begin
    bit offer;
    cycle = cycle + 1;
    update_reset_view();

    // no ready in reset
    if (reset_seen && quiet_required && ready) begin
      errors++;
      $display("[%.3f ns] ERROR %s: ready asserted while the core is in reset (rst_n low %0d, high %0d edges)", $realtime, NAME, low_edges, high_edges);
    end

    // edges from the end of reset to the first ready
    if (reset_seen && high_edges == 1) begin
      waiting_ready = 1'b1;
    end
    if (waiting_ready && ready) begin
      ready_latency = high_edges;
      waiting_ready = 1'b0;
    end
    if (waiting_ready && ready_bound != 0 && high_edges == ready_bound) begin
      errors++;
      $display("[%.3f ns] ERROR %s: ready still 0 %0d cycles after rst_n rose", $realtime, NAME, high_edges);
    end

    // transfer
    if (valid && ready) begin
      if (queue.size() != 0) begin
        void'(queue.pop_front());
        void'(pace_queue.pop_front());
      end
      else begin
        errors++;
        $display("[%.3f ns] ERROR %s: transfer of a beat already discarded", $realtime, NAME);
      end
      transfers           = transfers + 1;
      last_transfer_cycle = cycle;
      if (transfers == 1) begin
        first_transfer_cycle = cycle;
      end
      if (transfer_cycles.size() < 4096) begin
        transfer_cycles.push_back(cycle);
      end
    end

    // next offer; a beat once offered stays until taken
    offer = 1'b0;
    if (queue.size() != 0 && enable) begin
      if (valid && !ready) begin
        offer = 1'b1;
      end
      else if (transfers != 0 && cycle + 1 < last_transfer_cycle + pace_queue[0]) begin
        offer = 1'b0;
      end
      else if (gap_left != 0) begin
        gap_left = gap_left - 1;
      end
      else if (burst_permille != 0 && (next_random() % 1000) < burst_permille) begin
        gap_left = next_random() % burst_length;
      end
      else if (gap_percent != 0 && (next_random() % 100) < gap_percent) begin
        offer = 1'b0;
      end
      else begin
        offer = 1'b1;
      end
    end
    if (queue.size() != 0 && enable && !offer) begin
      gap_cycles++;
    end
    valid <= offer;
    if (offer) begin
      data <= queue[0];
    end
  end

endmodule
