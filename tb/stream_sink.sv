// ==============================================================================
// stream_sink.sv : checking valid/ready sink with random stalls
// ==============================================================================

module stream_sink #(
  parameter int    WIDTH = 64,
  parameter string NAME  = "lvl"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] data
);

  // ============================================================================
  // Expected beats
  // ============================================================================

  // Each beat may carry a second accepted value (alternate)
  typedef struct {
    logic [WIDTH-1:0] primary;
    logic [WIDTH-1:0] alternate;
    bit               has_alternate;
    int               launch;
    int               cu;
    int               beat;
    bit               free;
  } expected_beat_t;

  expected_beat_t expected[$];

  // Beats of CUs that may report any tree, kept by launch and beat
  logic [WIDTH-1:0] captured [int];

  // Value sets still matching each launched CU, bit 0 primary, bit 1 alternate
  bit [1:0] launch_match [int];

  // Initial values sit in the declarations, which act before any process
  // starts, because the test sets the stalls at time 0
  int unsigned errors               = 0;
  int unsigned transfers            = 0;
  int unsigned stall_cycles         = 0;
  int unsigned mismatches           = 0;
  int unsigned printed              = 0;
  int unsigned cycle                = 0;
  int unsigned last_transfer_cycle  = 0;
  real         first_timed_ns       = 0.0;
  real         last_timed_ns        = 0.0;
  int unsigned first_transfer_cycle = 0;
  int unsigned largest_gap          = 0;
  int unsigned gap_sum              = 0;
  int unsigned gap_count            = 0;
  int unsigned timed_count          = 0;
  int unsigned timed_cycles[$];
  bit          timing_on            = 1'b0;

  localparam int PRINT_LIMIT = 6;

  // ============================================================================
  // Stall pattern
  // ============================================================================

  int unsigned stall_percent  = 0;
  int unsigned burst_permille = 0;
  int unsigned burst_length   = 0;
  int unsigned stall_left     = 0;
  bit          hold_off       = 1'b0;
  logic [31:0] random_state   = 32'h1234_5679;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic void set_stalls(input int unsigned percent, input int unsigned permille,
                                     input int unsigned length, input logic [31:0] seed);
    stall_percent  = percent;
    burst_permille = permille;
    burst_length   = length;
    random_state   = (seed == 0) ? 32'h1234_5679 : seed;
  endfunction

  // ============================================================================
  // Control from the test
  // ============================================================================

  function automatic void push(input logic [WIDTH-1:0] primary, input logic [WIDTH-1:0] alternate,
                               input bit has_alternate, input int launch,
                               input int cu, input int beat);
    expected_beat_t entry;
    entry.primary       = primary;
    entry.alternate     = alternate;
    entry.has_alternate = has_alternate;
    entry.launch        = launch;
    entry.cu            = cu;
    entry.beat          = beat;
    entry.free          = 1'b0;
    expected.push_back(entry);
    if (!launch_match.exists(launch)) begin
      launch_match[launch] = has_alternate ? 2'b11 : 2'b01;
    end
  endfunction

  // A beat that is kept for a later check instead of compared
  function automatic void push_free(input int launch, input int cu, input int beat);
    expected_beat_t entry;
    entry.primary       = '0;
    entry.alternate     = '0;
    entry.has_alternate = 1'b0;
    entry.launch        = launch;
    entry.cu            = cu;
    entry.beat          = beat;
    entry.free          = 1'b1;
    expected.push_back(entry);
  endfunction

  // Drops what is still expected, as the sinks do with a partial CU at a core reset
  function automatic void discard();
    expected.delete();
  endfunction

  function automatic string pending_cus();
    string text;
    text = "";
    foreach (expected[i]) begin
      if (i == 0 || expected[i].cu != expected[i - 1].cu) begin
        text = {text, $sformatf(" %0d", expected[i].cu)};
      end
    end
    return text;
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  function automatic bit [1:0] matched(input int launch);
    return launch_match.exists(launch) ? launch_match[launch] : 2'b00;
  endfunction

  function automatic void start_timing();
    timing_on   = 1'b1;
    timed_count = 0;
    largest_gap = 0;
    gap_sum     = 0;
    gap_count   = 0;
  endfunction

  // ============================================================================
  // Reset view
  // ============================================================================

  // The port reset is synchronized by two flops, so outputs must be quiet from
  // the third edge after rst_n falls through the second edge after it rises.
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
  // Ready
  // ============================================================================

  initial begin
    ready = 1'b0;
  end

  always @(posedge clk) begin
    logic next_ready;
    next_ready = 1'b1;
    if (hold_off) begin
      next_ready = 1'b0;
    end
    else if (stall_left != 0) begin
      stall_left = stall_left - 1;
      next_ready = 1'b0;
    end
    else if (burst_permille != 0 && (next_random() % 1000) < burst_permille) begin
      stall_left = 1 + (next_random() % burst_length);
      next_ready = 1'b0;
    end
    else if (stall_percent != 0 && (next_random() % 100) < stall_percent) begin
      next_ready = 1'b0;
    end
    ready <= next_ready;
  end

  // ============================================================================
  // Checks
  // ============================================================================

  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("[%.3f ns] ERROR %s: %s (rst_n low %0d, high %0d edges)", $realtime, NAME, message, low_edges, high_edges);
      printed++;
    end
  endfunction

  logic             previous_valid;
  logic             previous_ready;
  logic [WIDTH-1:0] previous_data;

  initial begin
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data  = '0;
  end

  always @(posedge clk) begin
    expected_beat_t entry;
    bit [1:0]       match;
    cycle = cycle + 1;
    update_reset_view();

    if (reset_seen) begin

      // no valid in reset
      if (quiet_required && valid) begin
        fail($sformatf("valid asserted while the core is in reset"));
      end

      // hold while stalled
      if (previous_valid && !previous_ready && rst_n && low_edges == 0) begin
        if (!valid) begin
          fail("valid withdrawn before the transfer");
        end
        else if (data !== previous_data) begin
          fail($sformatf("data changed while stalled, %h then %h", previous_data, data));
        end
      end

      if (valid && !ready) begin
        stall_cycles++;
      end

      // transfer
      if (valid && ready) begin
        transfers = transfers + 1;
        if (timing_on) begin
          if (timed_count != 0) begin
            if (cycle - last_transfer_cycle > largest_gap) begin
              largest_gap = cycle - last_transfer_cycle;
            end
            gap_sum   = gap_sum + (cycle - last_transfer_cycle);
            gap_count = gap_count + 1;
          end
          if (timed_count == 0) begin
            first_timed_ns = $realtime;
          end
          timed_cycles.push_back(cycle);
          last_timed_ns = $realtime;
          timed_count   = timed_count + 1;
        end
        if (transfers == 1) begin
          first_transfer_cycle = cycle;
        end
        last_transfer_cycle = cycle;

        if (expected.size() == 0) begin
          fail($sformatf("unexpected transfer %h with nothing expected", data));
        end
        else begin
          entry = expected.pop_front();
          if (entry.free) begin
            captured[64 * entry.launch + entry.beat] = data;
          end
          else begin
            match[0] = (data === entry.primary);
            match[1] = entry.has_alternate && (data === entry.alternate);
            if ((launch_match[entry.launch] & match) != 2'b00) begin
              launch_match[entry.launch] = launch_match[entry.launch] & match;
            end
            else begin
              mismatches = mismatches + 1;
              if (entry.has_alternate) begin
                fail($sformatf("CU %0d beat %0d expected %h or %h got %h", entry.cu, entry.beat,
                               entry.primary, entry.alternate, data));
              end
              else begin
                fail($sformatf("CU %0d beat %0d expected %h got %h", entry.cu, entry.beat,
                               entry.primary, data));
              end
            end
          end
        end
      end
    end

    previous_valid = valid;
    previous_ready = ready;
    previous_data  = data;
  end

endmodule
