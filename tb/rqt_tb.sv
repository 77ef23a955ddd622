// ==============================================================================
// rqt_tb.sv : self-checking top-level testbench of rqt
// ==============================================================================
//
// Run (+test=)     Vectors    Design review findings and rules covered
// workload         workload   R2 FIGURE cu_cycles against 1,024; R3 sustained back-to-back TUs
// partial          partial    R10 one candidate, depth 2 off, descriptors paced to the CU rate
// idle             idle       R4 all 64 RATE entries written and read back; quiet interval; a read and a
//                             write of one register in consecutive slots; the request FIFO filled and
//                             a ring reset with requests in it, both with clk stopped
// stalls +seed=N   stalls     random stalls on all five ports; seed 1 also holds each sink alone,
//                             then res, lvl, rec and all three for 2,500 cycles in traffic; after the
//                             hold of all three the result behind the held CU is offered within 4
//                             cycles of the point at which the interface specification, section 2.6,
//                             allows its decision
// edges            edges      R1 candidate 1 root wins; R3 first root wins; R6 QP 51, 21-bit lambda;
//                             4x4 TUs whose squared error passes 2^18 before their last row; no
//                             candidate left under each of the eight candidate enable patterns
// core_reset       resets     R7 resume at a picture start and mid-row with STATUS bit 0; STATUS
//                             bit 1 with a descriptor in either queue entry waiting for its samples;
//                             CUs after a core reset run under CTRL's reset value, not the old one;
//                             a CU offered during a core reset; CTRL and lambda changed between a
//                             descriptor and its samples; a result waiting at the second core reset
//                             with the result sink ready from its edge 3
// ring_reset       stalls     ring reset alone in traffic, ring accesses in its first cycles after
// ring_window      none       R5 reads before rst_n falls, writes after it rises, short and double
//                             pulses, core reset with the ring held in reset; writes and reads around
//                             the fall of ring_rst_n, writes just after its rise
// ring_traffic     ring_traffic R6 lambda races across CU starts; ring accesses in traffic; RATE writes
//                             while a CU is costed, checked against every tree of the CU
// every run        -          descriptors and original transfers within three CUs of the results;
//                             data ports 0, not unknown, while the synchronized core reset is asserted

module rqt_tb;

  // ============================================================================
  // Limits
  // ============================================================================

  localparam int MAX_OPS      = 4096;
  localparam int MAX_CUS      = 512;
  localparam int STUCK_CYCLES = 60000;

  // Long sink holds: more than two CU intervals of the workload (865 cycles)
  localparam int LONG_HOLD_CYCLES = 2500;
  localparam int CATCH_UP_CYCLES  = 12000;

  // The CU behind a held one may be decided once the held CU's result, 61st
  // level and 61st reconstruction transfers are taken (Feodosia-RQT interface
  // specification, section 2.6), and the drain then offers that CU's result
  // within 4 cycles: refill read, queue write, slot release, decision
  // (Feodosia-RQT specification, section 3.7).
  localparam int DRAIN_OFFER_CYCLES = 4;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.217;

  localparam logic [7:0] CTRL      = 8'h00;
  localparam logic [7:0] GATE      = 8'h01;
  localparam logic [7:0] LAMBDA_LO = 8'h02;
  localparam logic [7:0] LAMBDA_HI = 8'h03;
  localparam logic [7:0] STATUS    = 8'h04;
  localparam logic [7:0] CU_COUNT  = 8'h05;
  localparam logic [7:0] RATE      = 8'h40;

  localparam logic [3:0] OP_CU         = 4'h1;
  localparam logic [3:0] OP_WRITE      = 4'h2;
  localparam logic [3:0] OP_READ       = 4'h3;
  localparam logic [3:0] OP_SYNC       = 4'h4;
  localparam logic [3:0] OP_CORE_RESET = 4'h5;
  localparam logic [3:0] OP_RING_RESET = 4'h6;
  localparam logic [3:0] OP_WAIT       = 4'h7;
  localparam logic [3:0] OP_RACE       = 4'h8;
  localparam logic [3:0] OP_ALTERNATE  = 4'h9;
  localparam logic [3:0] OP_HOLD       = 4'hA;
  localparam logic [3:0] OP_RATE_RACE  = 4'hB;
  localparam logic [3:0] OP_TREES      = 4'hC;
  localparam logic [3:0] OP_END        = 4'hF;

  // ============================================================================
  // Clocks, resets, ports
  // ============================================================================

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;

  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] desc_data;
  logic        orig_valid;
  logic        orig_ready;
  logic [63:0] orig_data;
  logic        res_valid;
  logic        res_ready;
  logic [15:0] res_data;
  logic        lvl_valid;
  logic        lvl_ready;
  logic [63:0] lvl_data;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  // Held by the test to stop clk low, so that the request FIFO fills
  bit clk_stopped = 1'b0;

  initial begin
    clk        = 1'b0;
    ring_clk   = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 16'h0000;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ns = $itor($rtoi(period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);

      // A time precision coarser than the half period rounds the delay to 0,
      // and the clock would then toggle at time 0 without end
      if ($realtime == 0.0) begin
        $display("ERROR clock: a half period of %.3f ns rounds to 0; the bench needs a 1ns/1ps timescale",
                 clk_low_ns);
        $display("BENCH FAIL");
        $finish;
      end

      wait (!clk_stopped);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges walk across clk
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ============================================================================
  // Design and bench units
  // ============================================================================

  rqt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .orig_valid     (orig_valid),
    .orig_ready     (orig_ready),
    .orig_data      (orig_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  stream_source #(.WIDTH(32), .NAME("desc")) u_desc (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (desc_valid),
    .ready (desc_ready),
    .data  (desc_data)
  );

  stream_source #(.WIDTH(64), .NAME("orig")) u_orig (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (orig_valid),
    .ready (orig_ready),
    .data  (orig_data)
  );

  stream_sink #(.WIDTH(16), .NAME("res")) u_res (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (res_valid),
    .ready (res_ready),
    .data  (res_data)
  );

  stream_sink #(.WIDTH(64), .NAME("lvl")) u_lvl (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (lvl_valid),
    .ready (lvl_ready),
    .data  (lvl_data)
  );

  stream_sink #(.WIDTH(32), .NAME("rec")) u_rec (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (rec_valid),
    .ready (rec_ready),
    .data  (rec_data)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ============================================================================
  // Vectors
  // ============================================================================

  logic [31:0] size_words [2];
  logic [31:0] op_words   [MAX_OPS];
  logic [31:0] desc_words [MAX_CUS];
  logic [63:0] orig_words [MAX_CUS * 32];
  logic [15:0] res_words  [MAX_CUS];
  logic [63:0] lvl_words  [MAX_CUS * 64];
  logic [31:0] rec_words  [MAX_CUS * 64];

  string test_name;
  string vector_set;
  string case_folder;
  int    op_count;
  int    cu_count;
  int    seed;
  int    pace_override;

  function automatic bit load_vectors(input string name);
    string prefix;
    prefix = {case_folder, "/", name};
    size_words[0] = 32'hFFFF_FFFF;
    size_words[1] = 32'hFFFF_FFFF;
    $readmemh({prefix, "_size.hex"}, size_words);
    op_count = size_words[0];
    cu_count = size_words[1];
    if (op_count <= 0 || op_count > MAX_OPS || cu_count < 0 || cu_count > MAX_CUS) begin
      $display("ERROR vectors: %s_size.hex missing or out of range (%0d operations, %0d CUs)", prefix,
               op_count, cu_count);
      return 1'b0;
    end
    $readmemh({prefix, "_ops.hex"}, op_words, 0, op_count - 1);
    if (cu_count > 0) begin
      $readmemh({prefix, "_desc.hex"}, desc_words, 0, cu_count - 1);
      $readmemh({prefix, "_orig.hex"}, orig_words, 0, cu_count * 32 - 1);
      $readmemh({prefix, "_res.hex"},  res_words,  0, cu_count - 1);
      $readmemh({prefix, "_lvl.hex"},  lvl_words,  0, cu_count * 64 - 1);
      $readmemh({prefix, "_rec.hex"},  rec_words,  0, cu_count * 64 - 1);
    end
    if (op_words[op_count - 1][31:28] != OP_END) begin
      $display("ERROR vectors: %s_ops.hex does not end with END", prefix);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ============================================================================
  // Bookkeeping
  // ============================================================================

  // Initial values sit in the declarations, which act before any process
  // starts, because the run sets some of these variables at time 0
  int unsigned errors              = 0;
  int unsigned cycle               = 0;
  int unsigned launches            = 0;
  int unsigned results_at_reset    = 0;
  int unsigned levels_at_reset     = 0;
  int unsigned recons_at_reset     = 0;
  int unsigned descs_at_reset      = 0;
  int unsigned origs_at_reset      = 0;
  int unsigned most_ahead          = 0;
  int unsigned launches_at_reset   = 0;
  int unsigned races               = 0;
  int unsigned core_resets         = 0;
  int unsigned ring_resets         = 0;
  int unsigned long_holds          = 0;
  real         window_start_ns     = 0.0;
  real         window_end_ns       = 0.0;
  bit          chatter_enable      = 1'b0;
  bit          chatter_busy        = 1'b0;
  bit          lambda_stress       = 1'b0;
  bit          chatter_wanted      = 1'b0;
  int unsigned lambda_rewrites     = 0;
  int unsigned status_checks       = 0;
  int unsigned count_checks        = 0;
  int unsigned read_bursts         = 0;
  bit          ring_reset_busy     = 1'b0;
  int unsigned last_rise_ring_edge = 0;
  int          launch_cu [$];
  bit          launch_has_alternate [$];
  int          tree_first [int];
  int          tree_count [int];

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Stamps from the one cycle counter, all read at the falling edge after a
  // rising one: the edge at which each res, lvl and rec transfer was taken, and
  // the first edge after which each result was offered. Result n is the n-th
  // result transfer of the run, counted from 0.
  int unsigned res_taken_cycle [int];
  int unsigned lvl_taken_cycle [int];
  int unsigned rec_taken_cycle [int];
  int unsigned res_offer_cycle [int];
  int unsigned res_stamped = 0;
  int unsigned lvl_stamped = 0;
  int unsigned rec_stamped = 0;

  // Result whose offer a hold of every sink waits for, -1 when none
  int          offer_awaited = -1;

  always @(negedge clk) begin
    while (res_stamped < u_res.transfers) begin
      res_taken_cycle[res_stamped] = cycle;
      res_stamped++;
    end
    while (lvl_stamped < u_lvl.transfers) begin
      lvl_taken_cycle[lvl_stamped] = cycle;
      lvl_stamped++;
    end
    while (rec_stamped < u_rec.transfers) begin
      rec_taken_cycle[rec_stamped] = cycle;
      rec_stamped++;
    end
    if (res_valid === 1'b1 && !res_offer_cycle.exists(u_res.transfers)) begin
      res_offer_cycle[u_res.transfers] = cycle;
    end
  end

  // The engine holds at most two CUs that are not decided, and decides a CU
  // only after the result before it is taken
  always @(posedge clk) begin
    int unsigned results;
    if (rst_n) begin
      results = u_res.transfers - results_at_reset;
      if (u_desc.transfers - descs_at_reset > results + 3) begin
        fail($sformatf("%0d descriptors taken with %0d results sent since the reset, more than three ahead",
                       u_desc.transfers - descs_at_reset, results));
      end
      if (u_orig.transfers - origs_at_reset > 32 * (results + 3)) begin
        fail($sformatf("%0d original transfers taken with %0d results sent since the reset, more than three CUs ahead",
                       u_orig.transfers - origs_at_reset, results));
      end
      if (u_desc.transfers - descs_at_reset > results + most_ahead) begin
        most_ahead = u_desc.transfers - descs_at_reset - results;
      end
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("[%.3f ns] ERROR %s", $realtime, message);
  endfunction

  // ============================================================================
  // Data ports in core reset
  // ============================================================================

  // From the third clk edge after rst_n falls, when the synchronized reset
  // is first asserted, through the second edge after it rises, the readies
  // and valids of the data ports must be 0. An unknown value fails too, so
  // that the power-on state of the four-state simulator shows at power-up.
  int unsigned reset_low_edges  = 0;
  int unsigned reset_high_edges = 0;
  int unsigned reset_last_low   = 0;
  int unsigned quiet_misses     = 0;

  always @(posedge clk) begin
    logic [4:0] handshake;
    bit         quiet;
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end
    else begin
      if (reset_low_edges != 0) begin
        reset_last_low = reset_low_edges;
      end
      reset_low_edges = 0;
      reset_high_edges++;
    end
    quiet = (reset_low_edges >= 3) ||
            (reset_high_edges != 0 && reset_high_edges <= 2 && reset_last_low >= 3);
    handshake = {desc_ready, orig_ready, res_valid, lvl_valid, rec_valid};
    if (quiet && handshake !== 5'b00000) begin
      quiet_misses++;
      if (quiet_misses <= 8) begin
        fail($sformatf("core reset: desc_ready orig_ready res_valid lvl_valid rec_valid = %b at edge %0d %s rst_n %s, not 0",
                       handshake, rst_n ? reset_high_edges : reset_low_edges, rst_n ? "after" : "since",
                       rst_n ? "rose" : "fell"));
      end
    end
  end

  function automatic int unsigned results_since_reset();
    return u_res.transfers - results_at_reset;
  endfunction

  function automatic int unsigned descs_since_reset();
    return u_desc.transfers - descs_at_reset;
  endfunction

  function automatic bit outputs_pending();
    return (u_res.pending() != 0) || (u_lvl.pending() != 0) || (u_rec.pending() != 0) ||
           (u_desc.pending() != 0) || (u_orig.pending() != 0);
  endfunction

  function automatic logic [15:0] field_mask(input logic [7:0] address);
    case (address)
      CTRL      : return 16'h001F;
      GATE      : return 16'h00FF;
      LAMBDA_HI : return 16'h00FF;
      STATUS    : return 16'h0003;
      default   : return 16'hFFFF;
    endcase
  endfunction

  // ============================================================================
  // CU hand-over
  // ============================================================================

  // A CU with an alternate may match either record, the same one in all
  // three streams. A CU with trees may report any of them; its beats are
  // kept and checked at the end of the run.
  function automatic void hand_cu(input int index, input int pace, input int alternate, input int trees = 0);
    int launch;
    bit two;
    launch = launches;
    launches++;
    if (trees > 0) begin
      tree_first[launch] = index + 1;
      tree_count[launch] = trees;
      launch_cu.push_back(index);
      launch_has_alternate.push_back(1'b0);
      u_desc.push_paced(desc_words[index], pace);
      for (int b = 0; b < 32; b++) begin
        u_orig.push(orig_words[32 * index + b]);
      end
      u_res.push_free(launch, index, 0);
      for (int b = 0; b < 64; b++) begin
        u_lvl.push_free(launch, index, b);
        u_rec.push_free(launch, index, b);
      end
      return;
    end
    two = (alternate >= 0);
    if (!two) begin
      alternate = index;
    end
    launch_cu.push_back(index);
    launch_has_alternate.push_back(two);
    u_desc.push_paced(desc_words[index], pace);
    for (int b = 0; b < 32; b++) begin
      u_orig.push(orig_words[32 * index + b]);
    end
    u_res.push(res_words[index], res_words[alternate], two, launch, index, 0);
    for (int b = 0; b < 64; b++) begin
      u_lvl.push(lvl_words[64 * index + b], lvl_words[64 * alternate + b], two, launch, index, b);
      u_rec.push(rec_words[64 * index + b], rec_words[64 * alternate + b], two, launch, index, b);
    end
  endfunction

  // Waits until every CU handed over has left completely
  task automatic sync_outputs(input string where);
    int unsigned last_progress;
    int unsigned last_total;
    last_progress = cycle;
    last_total    = u_res.transfers + u_lvl.transfers + u_rec.transfers;
    while (outputs_pending()) begin
      @(posedge clk);
      if (u_res.transfers + u_lvl.transfers + u_rec.transfers != last_total) begin
        last_total    = u_res.transfers + u_lvl.transfers + u_rec.transfers;
        last_progress = cycle;
      end
      if (cycle - last_progress > STUCK_CYCLES) begin
        fail($sformatf("watchdog: no output for %0d cycles at %s; still expected %0d results, %0d level and %0d reconstruction transfers, %0d descriptors and %0d original transfers unsent",
                       STUCK_CYCLES, where, u_res.pending(), u_lvl.pending(), u_rec.pending(),
                       u_desc.pending(), u_orig.pending()));
        port_state();
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
    check_beat_counts(where);
  endtask

  function automatic void port_state();
    $display("ports: desc valid %0d ready %0d (%0d taken), orig valid %0d ready %0d (%0d taken), res valid %0d, lvl valid %0d, rec valid %0d",
             desc_valid, desc_ready, u_desc.transfers, orig_valid, orig_ready, u_orig.transfers, res_valid,
             lvl_valid, rec_valid);
  endfunction

  function automatic void check_beat_counts(input string where);
    int unsigned results;
    int unsigned levels;
    int unsigned recons;
    results = u_res.transfers - results_at_reset;
    levels  = u_lvl.transfers - levels_at_reset;
    recons  = u_rec.transfers - recons_at_reset;
    if (levels != 64 * results || recons != 64 * results) begin
      fail($sformatf("%s: %0d results with %0d level and %0d reconstruction transfers, not 64 each",
                     where, results, levels, recons));
    end
  endfunction

  // ============================================================================
  // Ring operations
  // ============================================================================

  // Reads and writes of the vectors wait until the core reset window is over
  task automatic wait_ring_window();
    while (!rst_n || u_ring.current_edge() < last_rise_ring_edge + 10) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read_checked(input logic [7:0] address, input bit expect_error,
                                   input logic [15:0] expect_data, input string where);
    int          id;
    bit          lost;
    bit          error;
    logic [15:0] data;
    id = u_ring.read_register(address);
    u_ring.wait_read(id, lost, error, data);
    if (lost) begin
      fail($sformatf("%s: read of %02h got no response", where, address));
    end
    else if (error != expect_error) begin
      fail($sformatf("%s: read of %02h gave %s, expected %s", where, address,
                     error ? "an error" : "data", expect_error ? "an error" : "data"));
    end
    else if (!error && data !== expect_data) begin
      fail($sformatf("%s: read of %02h returned %h, expected %h", where, address, data, expect_data));
    end
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // rst_n falls and rises a fraction of a period after a clk edge, as an
  // asynchronous source would drive it. With hold_result, the result sink is
  // held until a result is offered, and is ready again from edge 3 of the
  // reset, the first edge of the synchronized reset, at which the result must
  // not be taken.
  task automatic core_reset_pulse(input int low_cycles, input int early_cu = -1, input bit hold_result = 1'b0);
    int unsigned waited;
    if (hold_result) begin
      u_res.hold_off = 1'b1;
      waited         = 0;
      while (res_valid !== 1'b1 && waited < STUCK_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      if (res_valid !== 1'b1) begin
        fail($sformatf("core reset %0d: no result offered in %0d cycles with the result sink held", core_resets + 1,
                       waited));
      end
    end
    @(posedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b0;
    core_resets++;
    if (hold_result) begin
      @(posedge clk);
      #(0.5 * period_ns);
      u_res.hold_off = 1'b0;
      repeat (2) @(posedge clk);
      if (u_res.ready !== 1'b1) begin
        fail($sformatf("core reset %0d: the result sink was not ready at edge 3 of the reset", core_resets));
      end
      $display("[%.3f ns] core reset %0d: a result waited at the fall of rst_n and the result sink was ready at edge 3",
               $realtime, core_resets);
      repeat (2) @(posedge clk);
    end
    else begin
      repeat (5) @(posedge clk);
    end

    // sources and sinks drop the partial CUs once the reset has acted
    $display("[%.3f ns] core reset after %0d results; results of CUs%s and levels of CUs%s dropped", $realtime,
             results_since_reset(), u_res.pending_cus(), u_lvl.pending_cus());
    u_desc.discard();
    u_orig.discard();
    u_res.discard();
    u_lvl.discard();
    u_rec.discard();
    results_at_reset = u_res.transfers;
    launches_at_reset = launches;
    levels_at_reset  = u_lvl.transfers;
    recons_at_reset  = u_rec.transfers;
    descs_at_reset   = u_desc.transfers;
    origs_at_reset   = u_orig.transfers;

    // the next CU offered while rst_n is still low, taken only after it
    if (early_cu >= 0) begin
      hand_cu(early_cu, 0, -1);
      $display("[%.3f ns] CU %0d offered %0d cycles before rst_n rises", $realtime, early_cu, low_cycles - 5);
    end
    if (low_cycles > 5) begin
      repeat (low_cycles - 5) @(posedge clk);
    end
    #(0.37 * period_ns);
    rst_n               = 1'b1;
    last_rise_ring_edge = u_ring.current_edge();
  endtask

  // With probe set and a low period of six ring cycles or more, a GATE write
  // and a packet for another node are sent while the synchronized reset is
  // asserted; both must be ignored.
  task automatic ring_reset_pulse(input int low_cycles, input bit probe);
    bit          gate_known;
    logic [15:0] gate_value;
    int          id;
    bit          lost;
    bit          error;
    logic [15:0] data;
    gate_known = u_ring.shadow_is_known(GATE);
    gate_value = u_ring.shadow_of(GATE);
    @(posedge ring_clk);
    #(0.43 * RING_PERIOD_NS);
    ring_rst_n = 1'b0;
    ring_resets++;
    if (probe && low_cycles >= 6) begin
      repeat (3) @(posedge ring_clk);
      #(1.0);
      u_ring.write_register(GATE, gate_value ^ 16'h00FF);
      u_ring.pass_packet({1'b0, 1'b0, 6'd3, 8'h21, 16'h4321});
      repeat (low_cycles - 3) @(posedge ring_clk);
    end
    else begin
      repeat (low_cycles) @(posedge ring_clk);
    end
    #(0.61 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    if (probe && low_cycles >= 6 && gate_known) begin
      reads_after_ring_reset();
      id = u_ring.read_register(GATE);
      u_ring.wait_read(id, lost, error, data);
      if (lost || error || (data & 16'h00FF) != (gate_value & 16'h00FF)) begin
        fail($sformatf("ring reset: GATE reads %h after a write sent in reset, expected %h kept", data,
                       gate_value));
      end
      u_ring.set_shadow(GATE, gate_value);
    end
    else begin
      reads_after_ring_reset();
    end
  endtask

  // First ring accesses after a ring reset: reads taken at edges 1 to 4 and
  // 7 after the rise. Edge 1 is ignored, edges 2 to 6 may be refused, edge 7
  // is served; once one read is served every later one must be.
  task automatic reads_after_ring_reset();
    int          ids [5];
    bit          lost [5];
    bit          error [5];
    logic [15:0] data;
    string       outcome [5];
    int          taken [5];
    taken[0] = 1;
    taken[1] = 2;
    taken[2] = 3;
    taken[3] = 4;
    taken[4] = 7;
    ids[0] = u_ring.read_register(CTRL);
    ids[1] = u_ring.read_register(LAMBDA_LO);
    ids[2] = u_ring.read_register(RATE + 8'd5);
    ids[3] = u_ring.read_register(GATE);
    u_ring.empty_slots(2);
    ids[4] = u_ring.read_register(LAMBDA_HI);
    for (int i = 0; i < 5; i++) begin
      u_ring.wait_read(ids[i], lost[i], error[i], data);
      outcome[i] = lost[i] ? "lost" : (error[i] ? "error" : "data");
    end
    $display("[%.3f ns] ring reset: reads taken at edges 1, 2, 3, 4 and 7 after the rise: %s %s %s %s %s",
             $realtime, outcome[0], outcome[1], outcome[2], outcome[3], outcome[4]);
    if (!lost[0]) begin
      fail("ring reset: a read taken at edge 1 after the rise was not ignored");
    end
    if (lost[4] || error[4]) begin
      fail($sformatf("ring reset: the read taken at edge 7 after the rise was not served (%s)", outcome[4]));
    end
    for (int i = 2; i < 5; i++) begin
      if (!lost[i - 1] && !error[i - 1] && (lost[i] || error[i])) begin
        fail($sformatf("ring reset: read taken at edge %0d served, the one at edge %0d not", taken[i - 1],
                       taken[i]));
      end
    end
  endtask

  // ============================================================================
  // Operations
  // ============================================================================

  task automatic run_operations();
    logic [31:0] op;
    int          index;
    int          pace;
    int          alternate;
    bit          race_pending;
    logic [23:0] race_lambda;
    bit          rate_pending;
    logic [5:0]  rate_entry;
    logic [11:0] rate_value;
    int          trees;
    int          early;
    race_pending = 1'b0;
    race_lambda  = 24'h0;
    rate_pending = 1'b0;
    rate_entry   = 6'd0;
    rate_value   = 12'd0;
    for (int n = 0; n < op_count; n++) begin
      op = op_words[n];
      case (op[31:28])

        OP_CU: begin
          index = op[15:0];
          pace  = op[27:16];
          alternate = -1;
          trees     = 0;
          if (n + 1 < op_count && op_words[n + 1][31:28] == OP_ALTERNATE) begin
            alternate = op_words[n + 1][15:0];
          end
          if (n + 1 < op_count && op_words[n + 1][31:28] == OP_TREES) begin
            trees = op_words[n + 1][23:16];
            if (op_words[n + 1][15:0] != index + 1 || index + trees >= cu_count) begin
              fail($sformatf("operation %0d: tree records of CU %0d out of place", n + 1, index));
              finish_run();
            end
          end
          if (index >= cu_count || alternate >= cu_count) begin
            fail($sformatf("operation %0d names CU %0d or %0d of %0d", n, index, alternate, cu_count));
            finish_run();
          end
          if (pace != 0 && pace_override != 0) begin
            pace = pace_override;
          end
          hand_cu(index, pace, alternate, trees);
          chatter_enable = chatter_wanted;
          if (race_pending) begin
            race_pending = 1'b0;
            lambda_race(race_lambda, n);
          end
          if (rate_pending) begin
            rate_pending = 1'b0;
            rate_race(rate_entry, rate_value, n);
          end
        end

        OP_RATE_RACE: begin
          rate_pending = 1'b1;
          rate_entry   = op[21:16];
          rate_value   = op[11:0];
        end

        OP_TREES: begin
        end

        OP_RACE: begin
          race_pending = 1'b1;
          race_lambda  = op[23:0];
          races++;
        end

        OP_ALTERNATE: begin
        end

        // The original source stops offering while held, so the descriptors
        // handed over meanwhile wait for their samples
        OP_HOLD: begin
          u_orig.enable = !op[0];
        end

        OP_WRITE: begin
          quiet_ring();
          wait_ring_window();
          u_ring.write_register(op[23:16], op[15:0]);
        end

        OP_READ: begin
          quiet_ring();
          wait_ring_window();
          ring_read_checked(op[23:16], op[24], op[15:0], $sformatf("operation %0d", n));
        end

        OP_SYNC: begin
          sync_outputs($sformatf("SYNC operation %0d", n));
        end

        OP_CORE_RESET: begin
          wait_results(op[15:0], n);
          quiet_ring();
          early = -1;
          if (op[24]) begin
            if (n + 1 >= op_count || op_words[n + 1][31:28] != OP_CU || op_words[n + 1][15:0] >= cu_count ||
                op[23:16] < 8'd6) begin
              fail($sformatf("operation %0d: a CU offered in reset needs a CU next and 6 or more cycles low", n));
              finish_run();
            end
            early = op_words[n + 1][15:0];
          end
          core_reset_pulse(op[23:16], early, core_resets == 1);
          if (early >= 0) begin
            n++;
          end
        end

        OP_RING_RESET: begin
          quiet_ring();
          ring_reset_busy = 1'b1;
          ring_reset_pulse(op[23:16], 1'b1);
          ring_reset_busy = 1'b0;
        end

        OP_WAIT: begin
          window_start_ns = $realtime;
          repeat (op[23:0]) @(posedge clk);
          window_end_ns = $realtime;
        end

        OP_END: begin
          chatter_enable = 1'b0;
          wait (!chatter_busy);
          sync_outputs("END");
          return;
        end

        default: begin
          fail($sformatf("operation %0d has unknown code %h", n, op[31:28]));
        end
      endcase
    end
  endtask

  // Lambda changes around the start of the CU just handed over: after the
  // result of the CU before it and a random delay of up to a CU, both halves
  // are written and confirmed before the next CU is handed over.
  task automatic lambda_race(input logic [23:0] value, input int n);
    int unsigned delay;
    wait_results(launches - 1 - launches_at_reset, n);
    delay = chatter_next() % 1000;
    repeat (delay) @(posedge clk);
    quiet_ring();
    u_ring.write_register(LAMBDA_LO, value[15:0]);
    u_ring.write_register(LAMBDA_HI, {8'h00, value[23:16]});
    ring_read_checked(LAMBDA_HI, 1'b0, {8'h00, value[23:16]}, $sformatf("race at operation %0d", n));
    $display("[%.3f ns] lambda %0d written %0d cycles after the result before CU %0d", $realtime, value, delay,
             launch_cu[launches - 1]);
  endtask

  // One RATE entry changes while the CU just handed over is costed: after the
  // result of the CU before it and a random delay of up to a CU
  task automatic rate_race(input logic [5:0] entry, input logic [11:0] value, input int n);
    int unsigned delay;
    wait_results(launches - 1 - launches_at_reset, n);
    delay = chatter_next() % 1000;
    repeat (delay) @(posedge clk);
    quiet_ring();
    u_ring.write_register(RATE + 8'(entry), {4'h0, value});
    ring_read_checked(RATE + 8'(entry), 1'b0, {4'h0, value}, $sformatf("RATE race at operation %0d", n));
    $display("[%.3f ns] RATE[%0d] = %0d written %0d cycles after the result before CU %0d", $realtime, entry,
             value, delay, launch_cu[launches - 1]);
  endtask

  // The result of a CU with trees names one of its tree records, and its
  // levels and reconstruction must be that record's
  function automatic void check_trees();
    foreach (tree_first[launch]) begin
      int found;
      found = -1;
      if (!u_res.captured.exists(64 * launch) || !u_lvl.captured.exists(64 * launch + 63) ||
          !u_rec.captured.exists(64 * launch + 63)) begin
        fail($sformatf("CU %0d with trees: not every transfer received", tree_first[launch] - 1));
        continue;
      end
      for (int r = tree_first[launch]; r < tree_first[launch] + tree_count[launch]; r++) begin
        if (res_words[r] === u_res.captured[64 * launch]) begin
          found = r;
        end
      end
      if (found < 0) begin
        fail($sformatf("CU %0d: result %h is none of its %0d trees", tree_first[launch] - 1,
                       u_res.captured[64 * launch], tree_count[launch]));
        continue;
      end
      for (int b = 0; b < 64; b++) begin
        if (u_lvl.captured[64 * launch + b] !== lvl_words[64 * found + b] ||
            u_rec.captured[64 * launch + b] !== rec_words[64 * found + b]) begin
          fail($sformatf("CU %0d: beat %0d of the levels or reconstruction is not that of the reported tree %h",
                         tree_first[launch] - 1, b, res_words[found]));
          break;
        end
      end
      $display("CU %0d costed while RATE changed: tree %h, %s", tree_first[launch] - 1, res_words[found],
               (res_words[found] === res_words[tree_first[launch] - 1]) ? "that of the RATE before" :
               "not that of the RATE before");
    end
  endfunction

  task automatic wait_results(input int unsigned count, input int n);
    int unsigned last_progress;
    int unsigned last_total;
    last_progress = cycle;
    last_total    = 0;
    while (results_since_reset() < count) begin
      @(posedge clk);
      if (u_res.transfers + u_lvl.transfers + u_rec.transfers != last_total) begin
        last_total    = u_res.transfers + u_lvl.transfers + u_rec.transfers;
        last_progress = cycle;
      end
      if (cycle - last_progress > STUCK_CYCLES) begin
        fail($sformatf("watchdog: operation %0d waits for %0d results, has %0d", n, count,
                       results_since_reset()));
        port_state();
        finish_run();
      end
    end
  endtask

  // Stops the background ring traffic until the next CU operation
  task automatic quiet_ring();
    if (chatter_enable || chatter_busy || ring_reset_busy) begin
      chatter_enable = 1'b0;
      wait (!chatter_busy && !ring_reset_busy);
      u_ring.drain();
    end
  endtask

  // ============================================================================
  // Background ring traffic
  // ============================================================================

  logic [31:0] chatter_random;

  function automatic logic [31:0] chatter_next();
    logic [31:0] x;
    x = chatter_random;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    chatter_random = x;
    return x;
  endfunction

  // STATUS bit 1 must be 1 if a CU was accepted and not yet answered over the
  // whole read, and 0 if nothing was in the engine over the whole read
  task automatic check_status_read();
    int          id;
    bit          lost;
    bit          error;
    logic [15:0] data;
    int unsigned descs_before;
    int unsigned results_before;
    bit          idle_before;
    descs_before   = descs_since_reset();
    results_before = results_since_reset();
    idle_before    = !outputs_pending();
    id = u_ring.read_register(STATUS);
    u_ring.wait_read(id, lost, error, data);
    if (lost || error) begin
      return;
    end
    status_checks++;
    if (data[15:2] != 14'd0) begin
      fail($sformatf("STATUS %h: bits 15 to 2 not 0", data));
    end
    if (data[0]) begin
      fail($sformatf("STATUS %h: bit 0 set with every descriptor since the reset a picture start", data));
    end
    if (results_since_reset() < descs_before && !data[1]) begin
      fail($sformatf("STATUS %h: bit 1 clear with CU %0d accepted and its result not sent", data,
                     results_since_reset()));
    end
    if (idle_before && !outputs_pending() && descs_since_reset() == descs_before && data[1]) begin
      fail($sformatf("STATUS %h: bit 1 set with no CU in the engine", data));
    end
  endtask

  // CU_COUNT lies between the results sent before and after the read
  task automatic check_count_read();
    int          id;
    bit          lost;
    bit          error;
    logic [15:0] data;
    int unsigned count_before;
    count_before = results_since_reset();
    id = u_ring.read_register(CU_COUNT);
    u_ring.wait_read(id, lost, error, data);
    if (lost || error) begin
      return;
    end
    count_checks++;
    if (data < count_before[15:0] || data > results_since_reset()) begin
      fail($sformatf("CU_COUNT read %0d, results sent %0d before the read and %0d after", data, count_before,
                     results_since_reset()));
    end
  endtask

  // A garbage low half is staged and then replaced before the high half
  // commits, around CU starts; no CU may see a half-written lambda.
  task automatic lambda_rewrite();
    logic [15:0] low;
    logic [15:0] high;
    if (!u_ring.shadow_is_known(LAMBDA_LO) || !u_ring.shadow_is_known(LAMBDA_HI)) begin
      return;
    end
    low  = u_ring.shadow_of(LAMBDA_LO);
    high = u_ring.shadow_of(LAMBDA_HI);
    u_ring.write_register(LAMBDA_LO, low ^ 16'h5A5A);
    u_ring.empty_slots(chatter_next() % 24);
    u_ring.write_register(LAMBDA_LO, low);
    if (chatter_next() % 2 == 0) begin
      u_ring.empty_slots(chatter_next() % 6);
    end
    u_ring.write_register(LAMBDA_HI, high);
    lambda_rewrites++;
  endtask

  // Six reads back to back: those that find four reads waiting are refused
  // at once, in their own slots
  function automatic void read_burst();
    logic [5:0] first;
    first = 6'(chatter_next());
    for (int i = 0; i < 6; i++) begin
      void'(u_ring.read_register_burst(8'(RATE + 8'(first + 6'(i))), 1'b1));
    end
    read_bursts++;
  endfunction

  function automatic void chatter_packet();
    logic [31:0] r;
    logic [5:0]  node;
    r    = chatter_next();
    node = 6'd1 + 6'(r[5:0] % 63);
    case (r[10:8])
      3'd0    : u_ring.pass_packet({r[11], 1'b0, node, 8'(chatter_next()), 16'(chatter_next())});
      3'd1    : u_ring.pass_packet({r[11], 1'b1, 6'(r[17:12]), 8'hC0 | 8'(r[21:18]), 16'(chatter_next())});
      3'd2    : void'(u_ring.read_register(8'(RATE + r[21:16])));
      3'd3    : void'(u_ring.read_register(8'(r[17:16])));
      3'd4    : u_ring.write_register(GATE, 16'(chatter_next()));
      3'd5    : void'(u_ring.read_register(8'h06 + 8'(r[20:16])));
      3'd6    : begin
        case (r[23:22])
          2'd0    : u_ring.write_register(CU_COUNT, 16'(chatter_next()));
          2'd1    : u_ring.write_register(STATUS, 16'(chatter_next()) & 16'hFFFE);
          2'd2    : u_ring.write_register(8'h80 | 8'(chatter_next() & 32'h7F), 16'(chatter_next()));
          default : u_ring.write_register(8'h06 + 8'(r[21:16] % 58), 16'(chatter_next()));
        endcase
      end
      default : u_ring.empty_slots(1 + r[14:12]);
    endcase
  endfunction

  initial begin
    chatter_random = 32'h2545_F491;
    forever begin
      @(posedge ring_clk);
      if (chatter_enable && !ring_reset_busy) begin
        chatter_busy = 1'b1;
        while (chatter_enable && !ring_reset_busy) begin
          case (chatter_next() % 16)
            0       : check_status_read();
            1       : check_count_read();
            2       : if (lambda_stress) lambda_rewrite();
            3       : read_burst();
            default : chatter_packet();
          endcase
          while (u_ring.queued() > 2) begin
            @(posedge ring_clk);
          end
          @(posedge ring_clk);
        end
        u_ring.drain();
        chatter_busy = 1'b0;
      end
    end
  end

  // Ring resets injected in traffic at given result counts
  task automatic inject_ring_resets();
    int unsigned points [3];
    points[0] = 3;
    points[1] = 9;
    points[2] = 16;
    wait (launches != 0);
    for (int i = 0; i < 3; i++) begin
      while (results_since_reset() < points[i]) begin
        @(posedge clk);
        if (!outputs_pending()) begin
          fail($sformatf("ring reset %0d: traffic ended before result %0d", i, points[i]));
          return;
        end
      end
      ring_reset_busy = 1'b1;
      wait (!chatter_busy || !chatter_enable);
      while (u_ring.queued() != 0) begin
        @(posedge ring_clk);
      end
      ring_reset_pulse(3 + 2 * i + (i / 2), 1'b1);
      ring_reset_busy = 1'b0;
    end
  endtask

  // ============================================================================
  // Independent output streams
  // ============================================================================

  // With one sink held, the other two streams must still deliver the CU
  task automatic hold_one_sink(input int which, input int unsigned target);
    int unsigned start;
    string       names [3];
    names[0] = "res";
    names[1] = "lvl";
    names[2] = "rec";
    start = cycle;
    case (which)
      0       : u_res.hold_off = 1'b1;
      1       : u_lvl.hold_off = 1'b1;
      default : u_rec.hold_off = 1'b1;
    endcase
    while (cycle - start < 30000) begin
      @(posedge clk);
      if ((which == 0 || u_res.transfers >= target) &&
          (which == 1 || u_lvl.transfers >= 64 * target) &&
          (which == 2 || u_rec.transfers >= 64 * target)) begin
        break;
      end
    end
    if (cycle - start >= 30000) begin
      fail($sformatf("with %s held, the other streams stopped before CU %0d was complete (res %0d, lvl %0d, rec %0d)",
                     names[which], target - 1, u_res.transfers, u_lvl.transfers, u_rec.transfers));
    end
    u_res.hold_off = 1'b0;
    u_lvl.hold_off = 1'b0;
    u_rec.hold_off = 1'b0;
  endtask

  // CUs begun on the furthest stream
  function automatic int unsigned cus_begun();
    int unsigned most;
    most = u_res.transfers;
    if ((u_lvl.transfers + 63) / 64 > most) most = (u_lvl.transfers + 63) / 64;
    if ((u_rec.transfers + 63) / 64 > most) most = (u_rec.transfers + 63) / 64;
    return most;
  endfunction

  // Sinks held for more than two CU times while descriptors and samples keep
  // coming. The drain keeps one decided CU and the next CU is decided behind
  // it, so the CU after that must wait for slots rather than overfill the
  // pool. Each held stream must have a transfer waiting when it is released,
  // and every stream must then catch up with the CUs that any stream began.
  // After a hold of every sink the result behind the held CU is watched for
  // until it is offered, and the offer is judged against interface section 2.6.
  task automatic long_hold(input bit [2:0] held, input string label);
    int unsigned release_cycle;
    int unsigned descs_before;
    int unsigned results_before;
    int unsigned levels_before;
    int unsigned recons_before;
    int unsigned results_at_release;
    int unsigned levels_at_release;
    int unsigned recons_at_release;
    int unsigned target;
    int          result_delay [2];
    string       delay_text [2];
    bit          on_boundary;
    bit          result_due;
    int unsigned behind;
    int unsigned point;
    int unsigned offer;
    string       behind_name;
    string       point_text;
    string       boundary_text;
    if (u_desc.pending() < 2 || u_orig.pending() < 64) begin
      fail($sformatf("hold of %s: traffic ends before the hold (%0d descriptors and %0d original transfers unsent)",
                     label, u_desc.pending(), u_orig.pending()));
      return;
    end
    descs_before   = u_desc.transfers;
    results_before = u_res.transfers;
    levels_before  = u_lvl.transfers;
    recons_before  = u_rec.transfers;
    u_res.hold_off = held[0];
    u_lvl.hold_off = held[1];
    u_rec.hold_off = held[2];
    on_boundary    = levels_before == 64 * results_before && recons_before == 64 * results_before;
    boundary_text  = on_boundary ? "on" : "off";
    repeat (LONG_HOLD_CYCLES) @(posedge clk);
    @(negedge clk);

    // With every sink held a result waits unless the held CU's result was taken
    // before the hold: then more than three of that CU's level or
    // reconstruction words are still to go, and by the interface specification,
    // section 2.6, no CU is decided until they are in the output queues
    result_due = held[0] &&
                 (held != 3'b111 || (u_lvl.transfers + 3 >= 64 * u_res.transfers &&
                                     u_rec.transfers + 3 >= 64 * u_res.transfers));
    if ((result_due && !res_valid) || (held[1] && !lvl_valid) || (held[2] && !rec_valid)) begin
      fail($sformatf("hold of %s: after %0d cycles a held stream has no transfer waiting (res %0d, lvl %0d, rec %0d valid)",
                     label, LONG_HOLD_CYCLES, res_valid, lvl_valid, rec_valid));
    end

    // release, then every stream through the CU after the furthest one begun
    u_res.hold_off = 1'b0;
    u_lvl.hold_off = 1'b0;
    u_rec.hold_off = 1'b0;
    release_cycle      = cycle;
    results_at_release = u_res.transfers;
    levels_at_release  = u_lvl.transfers;
    recons_at_release  = u_rec.transfers;
    behind             = u_res.transfers + ((res_valid === 1'b1) ? 1 : 0);
    if (held == 3'b111) begin
      offer_awaited = behind;
    end
    target             = cus_begun() + 1;
    if (target > launches) begin
      target = launches;
    end
    result_delay[0] = -1;
    result_delay[1] = -1;
    while (u_res.transfers < target || u_lvl.transfers < 64 * target || u_rec.transfers < 64 * target) begin
      @(posedge clk);
      for (int i = 0; i < 2; i++) begin
        if (result_delay[i] < 0 && u_res.transfers > results_at_release + i) begin
          result_delay[i] = cycle - release_cycle;
        end
      end
      if (cycle - release_cycle > CATCH_UP_CYCLES) begin
        fail($sformatf("hold of %s: %0d cycles after the release the streams are not through CU %0d (res %0d, lvl %0d, rec %0d)",
                       label, CATCH_UP_CYCLES, target - 1, u_res.transfers, u_lvl.transfers, u_rec.transfers));
        port_state();
        return;
      end
    end
    for (int i = 0; i < 2; i++) begin
      delay_text[i] = (result_delay[i] < 0) ? "none" : $sformatf("%0d", result_delay[i]);
    end
    $display("[%.3f ns] hold of %s for %0d cycles: %0d descriptors taken, res %0d, lvl %0d, rec %0d transfers during it; first two results %s and %s cycles after the release; every stream through CU %0d after %0d cycles",
             $realtime, label, LONG_HOLD_CYCLES, u_desc.transfers - descs_before, results_at_release - results_before,
             levels_at_release - levels_before, recons_at_release - recons_before, delay_text[0], delay_text[1],
             target - 1, cycle - release_cycle);

    // With every sink held, the CU behind the held one must have gone on to
    // its search during the hold, so that its result is offered within the
    // drain's latency of the point at which section 2.6 allows its decision:
    // the latest of the held CU's result, 61st level and 61st reconstruction
    // transfers taken. The result sink's readiness after that does not count.
    if (held == 3'b111) begin
      behind_name = (behind < launch_cu.size()) ? $sformatf("result %0d (CU %0d)", behind, launch_cu[behind])
                                                : $sformatf("result %0d", behind);
      while (!res_offer_cycle.exists(behind)) begin
        @(negedge clk);
        if (cycle - release_cycle > STUCK_CYCLES) begin
          fail($sformatf("hold of %s: %s, behind the held CU, not offered %0d cycles after the release at cycle %0d",
                         label, behind_name, STUCK_CYCLES, release_cycle));
          offer_awaited = -1;
          port_state();
          return;
        end
      end
      offer_awaited = -1;
      offer         = res_offer_cycle[behind];
      if (behind == 0 || !res_taken_cycle.exists(behind - 1) ||
          !lvl_taken_cycle.exists(64 * behind - 4) || !rec_taken_cycle.exists(64 * behind - 4)) begin
        fail($sformatf("hold of %s: %s offered at cycle %0d, before the held CU's result, 61st level and 61st reconstruction transfers were all taken (res %0d, lvl %0d, rec %0d transfers)",
                       label, behind_name, offer, u_res.transfers, u_lvl.transfers, u_rec.transfers));
      end
      else begin
        point = res_taken_cycle[behind - 1];
        if (lvl_taken_cycle[64 * behind - 4] > point) point = lvl_taken_cycle[64 * behind - 4];
        if (rec_taken_cycle[64 * behind - 4] > point) point = rec_taken_cycle[64 * behind - 4];
        point_text = $sformatf("point %0d (result taken %0d, level 61 %0d, reconstruction 61 %0d)", point,
                               res_taken_cycle[behind - 1], lvl_taken_cycle[64 * behind - 4],
                               rec_taken_cycle[64 * behind - 4]);
        $display("[%.3f ns] hold of %s: release at cycle %0d, began %s a CU boundary; %s: %s, offered at cycle %0d, %0d cycles after the point, bound %0d",
                 $realtime, label, release_cycle, boundary_text, behind_name, point_text, offer,
                 $signed(offer - point), DRAIN_OFFER_CYCLES);
        if (offer <= point) begin
          fail($sformatf("hold of %s: %s offered at cycle %0d, not after the %s, before which section 2.6 forbids its decision",
                         label, behind_name, offer, point_text));
        end
        else if (offer - point > DRAIN_OFFER_CYCLES) begin
          fail($sformatf("hold of %s: %s offered at cycle %0d, %0d cycles after the %s, more than the drain's latency of %0d cycles",
                         label, behind_name, offer, offer - point, point_text, DRAIN_OFFER_CYCLES));
        end
      end
    end
    long_holds++;
  endtask

  task automatic stream_independence();
    wait (launches != 0);
    hold_one_sink(0, 1);
    hold_one_sink(1, 2);
    hold_one_sink(2, 3);
    long_hold(3'b001, "res");
    long_hold(3'b010, "lvl");
    long_hold(3'b100, "rec");
    long_hold(3'b111, "res, lvl and rec");
  endtask

  // ============================================================================
  // Ring order and a full request FIFO
  // ============================================================================

  // A read and then a write of one register in consecutive slots: the read
  // returns the value before the write, a read after both the new value
  task automatic ring_order_case();
    int          ids [2];
    bit          lost;
    bit          error;
    logic [15:0] data [2];
    wait_ring_window();
    u_ring.write_register(RATE + 8'd20, 16'h0123);
    ring_read_checked(RATE + 8'd20, 1'b0, 16'h0123, "order setup");
    ids[0] = u_ring.read_register(RATE + 8'd20);
    u_ring.write_register(RATE + 8'd20, 16'h0456);
    ids[1] = u_ring.read_register(RATE + 8'd20);
    for (int i = 0; i < 2; i++) begin
      u_ring.wait_read(ids[i], lost, error, data[i]);
      if (lost || error) begin
        fail($sformatf("ring order: read %0d got %s", i, lost ? "no response" : "an error"));
      end
    end
    if (data[0] !== 16'h0123 || data[1] !== 16'h0456) begin
      fail($sformatf("ring order: read, write, read of one register gave %h and %h, expected 0123 and 0456",
                     data[0], data[1]));
    end
    $display("[%.3f ns] ring order: read, write, read in consecutive slots gave %h then %h", $realtime,
             data[0], data[1]);
  endtask

  // With clk stopped the request FIFO fills after four requests: a fifth
  // and sixth write are dropped and a read is refused in its turn
  task automatic fifo_full_case();
    logic [15:0] old_value [6];
    logic [15:0] restore [6];
    int          id;
    bit          lost;
    bit          error;
    logic [15:0] data;
    wait_ring_window();
    u_ring.drain();
    for (int i = 0; i < 6; i++) begin
      restore[i] = u_ring.shadow_of(RATE + 8'(10 + i));
    end
    for (int i = 0; i < 6; i++) begin
      old_value[i] = 16'h0100 + 16'(i);
      u_ring.write_register(RATE + 8'(10 + i), old_value[i]);
    end
    ring_read_checked(RATE + 8'd15, 1'b0, old_value[5], "FIFO full setup");

    @(negedge clk);
    clk_stopped = 1'b1;
    u_ring.core_stalled = 1'b1;
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      u_ring.write_register(RATE + 8'(10 + i), 16'h0A00 + 16'(i));
    end
    id = u_ring.read_register(RATE + 8'd10);
    u_ring.wait_read(id, lost, error, data);
    if (lost || !error) begin
      fail($sformatf("FIFO full: a read behind four requests got %s, not an error response",
                     lost ? "no response" : "data"));
    end
    clk_stopped = 1'b0;
    repeat (4) @(posedge ring_clk);
    u_ring.core_stalled = 1'b0;

    for (int i = 0; i < 6; i++) begin
      ring_read_checked(RATE + 8'(10 + i), 1'b0, (i < 4) ? 16'h0A00 + 16'(i) : old_value[i],
                        $sformatf("FIFO full, write %0d", i + 1));
    end
    $display("[%.3f ns] FIFO full: read refused with %s; writes 1 to 4 applied, 5 and 6 dropped as expected if no error above",
             $realtime, lost ? "no response" : (error ? "an error response" : "data"));
    for (int i = 0; i < 6; i++) begin
      u_ring.write_register(RATE + 8'(10 + i), restore[i]);
    end
    ring_read_checked(RATE + 8'd15, 1'b0, restore[5], "FIFO full restore");
  endtask

  // A ring reset with two writes and a read in the request FIFO, clk
  // stopped: all three are dropped, and the read gets no response
  task automatic fifo_ring_reset_case();
    int          id;
    bit          lost;
    bit          error;
    logic [15:0] data;
    logic [15:0] old_value [2];
    wait_ring_window();
    u_ring.drain();
    for (int i = 0; i < 2; i++) begin
      old_value[i] = 16'h0200 + 16'(i);
      u_ring.write_register(RATE + 8'(16 + i), old_value[i]);
    end
    ring_read_checked(RATE + 8'd17, 1'b0, old_value[1], "FIFO ring reset setup");
    @(negedge clk);
    clk_stopped = 1'b1;
    u_ring.core_stalled = 1'b1;
    repeat (3) @(posedge ring_clk);
    u_ring.write_register(RATE + 8'd16, 16'h0B16);
    u_ring.write_register(RATE + 8'd17, 16'h0B17);
    id = u_ring.read_register(RATE + 8'd16);
    repeat (6) @(posedge ring_clk);
    #(0.43 * RING_PERIOD_NS);
    ring_rst_n = 1'b0;
    ring_resets++;
    repeat (4) @(posedge ring_clk);
    #(0.61 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    clk_stopped = 1'b0;
    u_ring.core_stalled = 1'b0;
    u_ring.wait_read(id, lost, error, data);
    if (!lost) begin
      fail($sformatf("ring reset with requests in the FIFO: the read got %s, expected no response",
                     error ? "an error response" : "data"));
    end
    repeat (30) @(posedge ring_clk);
    ring_read_checked(RATE + 8'd16, 1'b0, old_value[0], "ring reset with requests in the FIFO, first write");
    ring_read_checked(RATE + 8'd17, 1'b0, old_value[1], "ring reset with requests in the FIFO, second write");
    $display("[%.3f ns] ring reset with requests in the FIFO: read %s, writes dropped as expected if no error above",
             $realtime, lost ? "unanswered" : "answered");
  endtask

  // ============================================================================
  // Ring window (R5)
  // ============================================================================

  // Known values in registers that a core reset keeps (RATE, lambda) and in
  // registers that it clears (CTRL, GATE)
  task automatic window_setup();
    wait_ring_window();
    u_ring.write_register(LAMBDA_LO, 16'h2345);
    u_ring.write_register(LAMBDA_HI, 16'h0001);
    for (int n = 0; n < 8; n++) begin
      u_ring.write_register(RATE + 8'(n), 16'(16 * n + 3));
    end
    u_ring.write_register(CTRL, 16'h000B);
    u_ring.write_register(GATE, 16'h005A);
    ring_read_checked(GATE, 1'b0, 16'h005A, "window setup");
    ring_read_checked(CTRL, 1'b0, 16'h000B, "window setup");
  endtask

  // Reads driven two, one and zero ring cycles before rst_n falls; writes
  // driven in the first three ring cycles after it rises; then the register
  // contents. Applied writes must be a suffix in time of the writes sent.
  task automatic window_case(input int step, input real fall_phase, input int low_cycles,
                             input bit stale_writes, input real second_pulse_ns);
    int          before_ids [3];
    int          probe_ids  [12];
    bit          lost;
    bit          error;
    logic [15:0] data;
    logic [7:0]  write_address [3];
    logic [15:0] old_value     [3];
    logic [15:0] new_value     [3];
    bit          applied       [3];
    int unsigned fall_edge;

    // register targets of the writes after the rise: two kept, one cleared
    wait_ring_window();
    write_address[0] = RATE + 8'(2 + step % 4);
    write_address[1] = LAMBDA_LO;
    write_address[2] = CTRL;
    if (!u_ring.shadow_is_known(write_address[0]) || !u_ring.shadow_is_known(LAMBDA_LO)) begin
      fail($sformatf("window case %0d: register contents unknown before the case", step));
    end
    old_value[0] = u_ring.shadow_of(write_address[0]);
    old_value[1] = u_ring.shadow_of(LAMBDA_LO);
    old_value[2] = 16'h001F;
    new_value[0] = 16'h0800 | 16'(step);
    new_value[1] = 16'hC000 | 16'(step);
    new_value[2] = 16'h0001 + 16'(step % 8) * 2;

    // reads before the fall, and stale writes to cleared registers
    u_ring.drain();
    @(posedge ring_clk);
    #(1.0);
    if (stale_writes) begin
      u_ring.write_register(GATE, 16'h00C3);
      u_ring.write_register(CTRL, 16'h0006);
    end
    before_ids[0] = u_ring.read_register(RATE + 8'd1);
    before_ids[1] = u_ring.read_register(LAMBDA_HI);
    before_ids[2] = u_ring.read_register(CTRL);
    while (u_ring.queued() != 0) begin
      @(posedge ring_clk);
      #(0.1);
    end
    fall_edge = u_ring.current_edge();
    #(fall_phase - 0.1);
    rst_n = 1'b0;
    core_resets++;

    // rst_n low, then risen a fraction of a clk period after an edge; a
    // second pulse may follow while the first handshake completes
    repeat (low_cycles) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    if (second_pulse_ns > 0.0) begin
      #(second_pulse_ns);
      rst_n = 1'b0;
      core_resets++;
      repeat (low_cycles) @(posedge clk);
      #(0.37 * period_ns);
      rst_n = 1'b1;
    end
    last_rise_ring_edge = u_ring.current_edge();

    // writes in the first three ring cycles after the rise, then probe reads
    for (int i = 0; i < 3; i++) begin
      u_ring.write_register(write_address[i], new_value[i]);
    end
    for (int i = 0; i < 12; i++) begin
      probe_ids[i] = u_ring.read_register(RATE + 8'd0);
    end

    // one response for each read
    for (int i = 0; i < 3; i++) begin
      u_ring.wait_read(before_ids[i], lost, error, data);
      if (lost) begin
        fail($sformatf("window case %0d: read %0d ring cycles before rst_n fell got no response", step,
                       2 - i));
      end
    end
    for (int i = 0; i < 12; i++) begin
      u_ring.wait_read(probe_ids[i], lost, error, data);
      if (lost) begin
        fail($sformatf("window case %0d: read in ring cycle %0d after the rise got no response", step,
                       4 + i));
      end
    end
    u_ring.drain();

    // contents after the window
    for (int i = 0; i < 3; i++) begin
      int          id;
      id = u_ring.read_register(write_address[i]);
      u_ring.wait_read(id, lost, error, data);
      if (lost || error) begin
        fail($sformatf("window case %0d: read-back of %02h failed", step, write_address[i]));
        applied[i] = 1'b0;
      end
      else if (((data ^ new_value[i]) & field_mask(write_address[i]) & 16'h0FFF) == 0 &&
               ((data ^ new_value[i]) & field_mask(write_address[i])) == 0) begin
        applied[i] = 1'b1;
      end
      else if (((data ^ old_value[i]) & field_mask(write_address[i])) == 0) begin
        applied[i] = 1'b0;
      end
      else begin
        fail($sformatf("window case %0d: %02h reads %h, neither the value before (%h) nor the write (%h)",
                       step, write_address[i], data, old_value[i], new_value[i]));
        applied[i] = 1'b0;
      end
      u_ring.set_shadow(write_address[i], data);
    end
    if (applied[0]) begin
      fail($sformatf("window case %0d: write taken at edge 1 after the rise applied", step));
    end
    for (int i = 1; i < 3; i++) begin
      if (applied[i - 1] && !applied[i]) begin
        fail($sformatf("window case %0d: write in ring cycle %0d after the rise applied, the one after it dropped",
                       step, i));
      end
    end
    $display("[%.3f ns] window case %0d: reads at ring edges %0d %0d %0d, rst_n falls %.2f ns after edge %0d and is low %0d cycles, writes after the rise applied %0d%0d%0d",
             $realtime, step, u_ring.read_edge[before_ids[0]], u_ring.read_edge[before_ids[1]],
             u_ring.read_edge[before_ids[2]], fall_phase, fall_edge, low_cycles, applied[0], applied[1],
             applied[2]);

    // cleared registers, with no stale write replayed
    ring_read_checked(GATE, 1'b0, 16'h0000, $sformatf("window case %0d GATE", step));
    ring_read_checked(STATUS, 1'b0, 16'h0000, $sformatf("window case %0d STATUS", step));
    ring_read_checked(CU_COUNT, 1'b0, 16'h0000, $sformatf("window case %0d CU_COUNT", step));

    // back to the known state
    u_ring.write_register(CTRL, 16'h000B);
    u_ring.write_register(GATE, 16'h005A);
    u_ring.write_register(write_address[0], old_value[0]);
    u_ring.write_register(LAMBDA_LO, old_value[1]);
    ring_read_checked(CTRL, 1'b0, 16'h000B, $sformatf("window case %0d restore", step));
  endtask

  // A core reset while the ring is held in reset: the data ports must open
  // without the crossing handshake, and the ring must work once released
  task automatic ring_held_case();
    int unsigned rise_cycle;
    wait_ring_window();
    u_ring.drain();
    @(posedge ring_clk);
    #(2.3);
    ring_rst_n = 1'b0;
    ring_resets++;
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b0;
    core_resets++;
    repeat (20) @(posedge clk);
    #(0.37 * period_ns);
    rst_n               = 1'b1;
    last_rise_ring_edge = u_ring.current_edge();
    rise_cycle          = cycle;
    while (!(desc_ready && orig_ready) && cycle - rise_cycle < 16) begin
      @(posedge clk);
    end
    if (!(desc_ready && orig_ready)) begin
      fail("ring held in reset: desc_ready and orig_ready still 0 16 cycles after rst_n rose");
    end
    $display("[%.3f ns] ring held in reset: data ports ready %0d cycles after rst_n rose", $realtime,
             cycle - rise_cycle);
    repeat (6) @(posedge ring_clk);
    #(6.1);
    ring_rst_n = 1'b1;
    reads_after_ring_reset();
    wait_ring_window();
    ring_read_checked(CTRL, 1'b0, 16'h001F, "ring held case CTRL");
    ring_read_checked(GATE, 1'b0, 16'h0000, "ring held case GATE");
    u_ring.write_register(CTRL, 16'h000B);
    u_ring.write_register(GATE, 16'h005A);
    ring_read_checked(CTRL, 1'b0, 16'h000B, "ring held case restore");
  endtask

  // Writes taken at edges -2 to 2 around the fall of ring_rst_n, and at
  // edges 0, 1 and 6 after its rise. Up to edge 0 of the fall they are
  // applied, from edge 2 ignored; edges 0 and 1 after the rise are ignored
  // and edge 6 is served.
  task automatic ring_fall_writes();
    logic [15:0] old_value [8];
    logic [15:0] new_value [8];
    logic [7:0]  address   [8];
    bit          applied   [8];
    int          id;
    bit          lost;
    bit          error;
    logic [15:0] data;
    wait_ring_window();
    u_ring.drain();
    for (int i = 0; i < 8; i++) begin
      address[i]   = RATE + 8'(24 + i);
      old_value[i] = 16'h0300 + 16'(i);
      new_value[i] = 16'h0C00 + 16'(i);
      u_ring.write_register(address[i], old_value[i]);
    end
    ring_read_checked(address[7], 1'b0, old_value[7], "ring fall setup");

    // fall: slot i is taken at edge i - 2
    @(posedge ring_clk);
    #(1.0);
    for (int i = 0; i < 5; i++) begin
      u_ring.write_register(address[i], new_value[i]);
    end
    repeat (3) @(posedge ring_clk);
    #(0.43 * RING_PERIOD_NS);
    ring_rst_n = 1'b0;
    ring_resets++;

    // rise: taken at edges 0, 1 and 6 after it
    repeat (2) @(posedge ring_clk);
    #(0.3 * RING_PERIOD_NS);
    u_ring.write_register(address[5], new_value[5]);
    u_ring.write_register(address[6], new_value[6]);
    u_ring.empty_slots(4);
    u_ring.write_register(address[7], new_value[7]);
    @(posedge ring_clk);
    #(0.61 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);

    for (int i = 0; i < 8; i++) begin
      id = u_ring.read_register(address[i]);
      u_ring.wait_read(id, lost, error, data);
      applied[i] = !lost && !error && data === new_value[i];
      if (lost || error || (data !== new_value[i] && data !== old_value[i])) begin
        fail($sformatf("ring fall: read-back of %02h failed or gave %h", address[i], data));
      end
      u_ring.set_shadow(address[i], data);
    end
    $display("[%.3f ns] ring fall: writes taken at edges -2 -1 0 1 2 of the fall applied %0d%0d%0d%0d%0d, at edges 0 1 6 of the rise %0d%0d%0d",
             $realtime, applied[0], applied[1], applied[2], applied[3], applied[4], applied[5], applied[6],
             applied[7]);
    if (!applied[0] || !applied[1] || !applied[2]) begin
      fail("ring fall: a write taken at edge 0 of the fall or earlier was not applied");
    end
    if (applied[4]) begin
      fail("ring fall: a write taken at edge 2 of the fall was applied");
    end
    if (applied[5] || applied[6]) begin
      fail("ring rise: a write taken at edge 0 or 1 after the rise was applied");
    end
    if (!applied[7]) begin
      fail("ring rise: a write taken at edge 6 after the rise was not applied");
    end
  endtask

  // Reads taken at edges -5 to -2 before the fall of ring_rst_n: a response
  // leaves by edge 2 with data, or not at all
  task automatic ring_fall_reads();
    int          ids [4];
    bit          lost [4];
    bit          error [4];
    logic [15:0] data [4];
    int unsigned fall_edge;
    string       outcome;
    wait_ring_window();
    u_ring.drain();
    @(posedge ring_clk);
    #(1.0);
    fall_edge = u_ring.current_edge() + 7;
    for (int i = 0; i < 4; i++) begin
      ids[i] = u_ring.read_register(RATE + 8'd24);
    end
    repeat (6) @(posedge ring_clk);
    #(0.43 * RING_PERIOD_NS);
    ring_rst_n = 1'b0;
    ring_resets++;
    repeat (4) @(posedge ring_clk);
    #(0.61 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    outcome = "";
    for (int i = 0; i < 4; i++) begin
      u_ring.wait_read(ids[i], lost[i], error[i], data[i]);
      if (lost[i]) begin
        outcome = {outcome, " lost"};
      end
      else begin
        outcome = {outcome, $sformatf(" %s at edge %0d", error[i] ? "error" : "data",
                                      int'(u_ring.read_leave[ids[i]]) - int'(fall_edge))};
        if (error[i] || data[i] !== 16'h0C00 || u_ring.read_leave[ids[i]] > fall_edge + 2) begin
          fail($sformatf("ring fall: read taken at edge %0d answered with %s %h at edge %0d", i - 5,
                         error[i] ? "an error" : "data", data[i], int'(u_ring.read_leave[ids[i]]) - int'(fall_edge)));
        end
      end
    end
    if (lost[0]) begin
      fail("ring fall: the read taken at edge -5, whose response leaves by edge 0, got no response");
    end
    $display("[%.3f ns] ring fall: reads taken at edges -5 to -2:%s", $realtime, outcome);
    repeat (30) @(posedge ring_clk);
  endtask

  task automatic run_ring_window();
    window_setup();
    window_case(0, 0.9, 40, 1'b0, 0.0);
    window_case(1, 4.3, 40, 1'b1, 0.0);
    window_case(2, 8.7, 120, 1'b1, 0.0);
    window_case(3, 2.1, 13, 1'b0, 0.0);

    // eight-cycle pulses, inside one ring cycle and across a ring edge
    window_case(4, 0.5, 8, 1'b1, 0.0);
    window_case(5, 6.2, 8, 1'b1, 0.0);
    window_case(6, 9.6, 8, 1'b1, 0.0);

    // a second pulse while the handshake of the first completes
    window_case(7, 1.7, 8, 1'b1, 14.3);
    window_case(8, 5.3, 4, 1'b1, 31.9);

    ring_held_case();
    ring_fall_writes();
    ring_fall_reads();
  endtask

  // ============================================================================
  // Coverage of the findings in the vectors
  // ============================================================================

  // No candidate of the descriptor has a mode of 34 or less and its enable set
  function automatic bit no_candidate(input logic [31:0] descriptor, input logic [4:0] ctrl_value);
    for (int c = 0; c < 3; c++) begin
      if (descriptor[6 * c +: 6] <= 6'd34 && ctrl_value[2 + c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CUs left with no candidate, by the CTRL in force: bit e of the result is
  // set by such a CU under candidate enables e. A CU after a core reset with
  // no CTRL write since, which the CTRL before the reset would leave with no
  // candidate and the reset value would not, sets bit 8.
  function automatic logic [8:0] fallback_coverage();
    logic [8:0]  seen;
    logic [4:0]  ctrl_now;
    logic [4:0]  ctrl_before;
    bit          unwritten;
    logic [31:0] descriptor;
    seen        = '0;
    ctrl_now    = 5'h1F;
    ctrl_before = 5'h1F;
    unwritten   = 1'b0;
    for (int n = 0; n < op_count; n++) begin
      case (op_words[n][31:28])
        OP_WRITE: begin
          if (op_words[n][23:16] == CTRL) begin
            ctrl_now  = op_words[n][4:0];
            unwritten = 1'b0;
          end
        end
        OP_CORE_RESET: begin
          ctrl_before = ctrl_now;
          ctrl_now    = 5'h1F;
          unwritten   = 1'b1;
        end
        OP_CU: begin
          if (op_words[n][15:0] < cu_count) begin
            descriptor = desc_words[op_words[n][15:0]];
            if (no_candidate(descriptor, ctrl_now)) begin
              seen[ctrl_now[4:2]] = 1'b1;
            end
            if (unwritten && no_candidate(descriptor, ctrl_before) && !no_candidate(descriptor, ctrl_now)) begin
              seen[8] = 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
    return seen;
  endfunction

  // The runs that cover R1, R3 and R6 must hold the CUs that show them
  function automatic void check_vector_coverage();
    bit        candidate1_root;
    bit        candidate0_root;
    bit        qp0;
    bit        qp51;
    bit [34:0] modes;
    int        race_ops;
    bit [3:0]  edge_flags;
    bit        interior;
    bit        full_lambda;
    logic [8:0] fallback;
    fallback        = fallback_coverage();
    edge_flags      = 4'b0000;
    interior        = 1'b0;
    full_lambda     = 1'b0;
    candidate1_root = 1'b0;
    candidate0_root = 1'b0;
    qp0             = 1'b0;
    qp51            = 1'b0;
    modes           = '0;
    for (int i = 0; i < cu_count; i++) begin
      if (res_words[i][8] == 1'b0 && res_words[i][7:6] == 2'd1) candidate1_root = 1'b1;
      if (res_words[i][8] == 1'b0 && res_words[i][7:6] == 2'd0) candidate0_root = 1'b1;
      if (desc_words[i][23:18] == 6'd0) qp0 = 1'b1;
      if (desc_words[i][23:18] >= 6'd51) qp51 = 1'b1;
      edge_flags = edge_flags | desc_words[i][31:28];
      if (desc_words[i][31:28] == 4'b0000) interior = 1'b1;
      for (int c = 0; c < 3; c++) begin
        if (desc_words[i][6 * c +: 6] <= 6'd34) modes[desc_words[i][6 * c +: 6]] = 1'b1;
      end
    end
    if (test_name == "ring_traffic") begin
      race_ops = 0;
      for (int n = 0; n < op_count; n++) begin
        if (op_words[n][31:28] == OP_RACE) race_ops++;
      end
      if (race_ops == 0) begin
        fail({"vectors: no lambda race operation, so no CU is checked against an old and a new lambda ",
              "(R6); only rewrites of the same lambda around CU starts run"});
      end
    end
    for (int n = 0; n < op_count; n++) begin
      if (op_words[n][31:28] == OP_WRITE && op_words[n][23:16] == LAMBDA_HI && op_words[n][7:4] != 4'h0) begin
        full_lambda = 1'b1;
      end
    end
    if (test_name == "edges") begin
      if (edge_flags != 4'b1111 || !interior) begin
        fail($sformatf("vectors: edge flags seen %b, interior CU %0d; every picture edge and the interior needed",
                       edge_flags, interior));
      end
      if (!full_lambda)     fail("vectors: no lambda of 21 bits or more written (R6)");
      if (!candidate1_root) fail("vectors: no CU in which the root of candidate 1 wins (R1)");
      if (!candidate0_root) fail("vectors: no CU in which the first root wins (R3)");
      if (!qp0 || !qp51)    fail("vectors: QP 0 or QP 51 missing (R6)");
      if (modes != '1)      fail($sformatf("vectors: candidate modes cover %b, not all 35", modes));
      if (fallback[7:0] != 8'hFF) begin
        fail($sformatf("vectors: CUs left with no candidate under candidate enables %b (bit e for enables e), not all eight",
                       fallback[7:0]));
      end
    end
    if (test_name == "core_reset" && !fallback[8]) begin
      fail({"vectors: no CU after a core reset that the CTRL before the reset would leave with no candidate, ",
            "with no CTRL write between"});
    end
  endfunction

  // ============================================================================
  // Run
  // ============================================================================

  real global_limit_ns;

  initial begin : main
    bit loaded;

    // the clock process reads the period at time 0, perhaps after this one
    wait (period_ns > 0.0);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("pace=%d", pace_override)) begin
      pace_override = 0;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end

    case (test_name)
      "workload"     : vector_set = "workload";
      "partial"      : vector_set = "partial";
      "idle"         : vector_set = "idle";
      "stalls"       : vector_set = "stalls";
      "edges"        : vector_set = "edges";
      "core_reset"   : vector_set = "resets";
      "ring_reset"   : vector_set = "stalls";
      "ring_traffic" : vector_set = "ring_traffic";
      "ring_window"  : vector_set = "";
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    void'($value$plusargs("vectors=%s", vector_set));

    loaded = 1'b1;
    if (vector_set != "") begin
      loaded = load_vectors(vector_set);
      $display("vectors %s: %0d operations, %0d CUs", vector_set, op_count, cu_count);
    end
    $display("run test=%s seed=%0d vectors=%s clk %.3f ns ring_clk %.1f ns", test_name, seed,
             vector_set == "" ? "none" : vector_set, period_ns, RING_PERIOD_NS);
    if (!loaded) begin
      errors++;
      finish_run();
    end
    check_vector_coverage();

    // ports stall only in the runs that ask for it
    case (test_name)
      "stalls": begin
        case (seed % 3)
          1: begin
            u_desc.set_gaps(30, 4, 200, seed * 11 + 1);
            u_orig.set_gaps(30, 4, 200, seed * 13 + 2);
            u_res.set_stalls(40, 3, 400, seed * 17 + 3);
            u_lvl.set_stalls(30, 4, 300, seed * 19 + 4);
            u_rec.set_stalls(30, 4, 300, seed * 23 + 5);
          end
          2: begin
            u_desc.set_gaps(60, 8, 900, seed * 11 + 1);
            u_orig.set_gaps(10, 2, 60, seed * 13 + 2);
            u_res.set_stalls(5, 2, 3000, seed * 17 + 3);
            u_lvl.set_stalls(70, 0, 1, seed * 19 + 4);
            u_rec.set_stalls(5, 1, 2500, seed * 23 + 5);
          end
          default: begin
            u_desc.set_gaps(5, 1, 50, seed * 11 + 1);
            u_orig.set_gaps(50, 6, 400, seed * 13 + 2);
            u_res.set_stalls(80, 0, 1, seed * 17 + 3);
            u_lvl.set_stalls(10, 1, 5000, seed * 19 + 4);
            u_rec.set_stalls(90, 0, 1, seed * 23 + 5);
          end
        endcase
      end
      "ring_reset": begin
        u_res.set_stalls(20, 2, 100, seed * 17 + 3);
        u_lvl.set_stalls(20, 2, 100, seed * 19 + 4);
        u_rec.set_stalls(20, 2, 100, seed * 23 + 5);
      end
      default: begin
      end
    endcase
    u_desc.enable = 1'b1;
    u_orig.enable = 1'b1;

    // The data ports do not wait for the crossing handshake; 8 ring cycles
    // bound their return loosely
    u_desc.ready_bound = $rtoi(8.0 * RING_PERIOD_NS / period_ns) + 4;
    u_orig.ready_bound = u_desc.ready_bound;
    lambda_stress  = (test_name == "ring_traffic");
    chatter_wanted = (test_name == "ring_traffic" || test_name == "ring_reset");

    // both resets from time 0, released at odd phases
    global_limit_ns = 200_000.0 + 6_000.0 * cu_count;
    repeat (6) @(posedge ring_clk);
    #(2.9);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.41 * period_ns);
    rst_n               = 1'b1;
    last_rise_ring_edge = u_ring.current_edge();

    // timing of results
    if (test_name == "workload" || test_name == "partial") begin
      u_res.start_timing();
    end

    case (test_name)
      "ring_window": begin
        run_ring_window();
      end
      "ring_reset": begin
        fork
          run_operations();
          inject_ring_resets();
        join
      end
      "idle": begin
        run_operations();
        ring_order_case();
        fifo_full_case();
        fifo_ring_reset_case();
      end
      "stalls": begin
        if (seed % 3 == 1) begin
          fork
            run_operations();
            stream_independence();
          join
        end
        else begin
          run_operations();
        end
      end
      default: begin
        run_operations();
      end
    endcase

    finish_run();
  end

  // ============================================================================
  // Watchdog
  // ============================================================================

  initial begin
    #(1.0);
    wait (global_limit_ns > 0.0);
    #(global_limit_ns);
    fail($sformatf("watchdog: run still going after %.0f ns", global_limit_ns));
    finish_run();
  end

  // ============================================================================
  // End of run
  // ============================================================================

  // Per CU: cycles from its descriptor transfer to its result, and from the
  // result before
  function automatic void print_cu_timing();
    string latency_line;
    string interval_line;
    latency_line  = "";
    interval_line = "";
    for (int i = 0; i < u_res.timed_cycles.size() && i < u_desc.transfer_cycles.size(); i++) begin
      latency_line = {latency_line, $sformatf(" %0d", u_res.timed_cycles[i] - u_desc.transfer_cycles[i])};
      if (i != 0) begin
        interval_line = {interval_line, $sformatf(" %0d", u_res.timed_cycles[i] - u_res.timed_cycles[i - 1])};
      end
    end
    $display("descriptor to result, each CU:%s", latency_line);
    $display("result to result, each CU:%s", interval_line);
  endfunction

  task automatic finish_run();
    int unsigned total_errors;

    if (offer_awaited >= 0) begin
      fail($sformatf("hold of every sink: the run ended before result %0d, behind the held CU, was offered",
                     offer_awaited));
    end

    // results of every launched CU agree on one value set across streams
    for (int launch = 0; launch < launch_cu.size(); launch++) begin
      if (launch_has_alternate[launch] &&
          (u_res.matched(launch) & u_lvl.matched(launch) & u_rec.matched(launch)) == 2'b00) begin
        fail($sformatf("CU %0d: result, levels and reconstruction match different lambda values",
                       launch_cu[launch]));
      end
    end
    u_ring.final_check();
    check_trees();
    if (test_name == "ring_traffic" && tree_first.size() == 0) begin
      fail("vectors: no CU costed while RATE changes");
    end
    $display("descriptors ahead of results: at most %0d", most_ahead);
    if (test_name == "stalls" && seed % 3 == 1 && most_ahead != 3) begin
      fail($sformatf("stalls: descriptors ran at most %0d ahead of the results, so the limit of three was not reached",
                     most_ahead));
    end
    if (test_name == "stalls" && seed % 3 == 1 && long_holds != 4) begin
      fail($sformatf("stalls: %0d of the 4 long sink holds completed", long_holds));
    end

    // figures
    $display("results %0d, level transfers %0d, reconstruction transfers %0d, CUs handed over %0d",
             u_res.transfers, u_lvl.transfers, u_rec.transfers, launches);
    $display("ring: %0d reads, %0d writes, %0d responses (%0d errors, %0d at once), %0d packets passed, %0d read bursts, drive to response %0d to %0d ring cycles",
             u_ring.read_total, u_ring.write_total, u_ring.response_total, u_ring.error_response_total,
             u_ring.immediate_error_total, u_ring.passed_total, read_bursts, u_ring.latency_min,
             u_ring.latency_max);
    $display("resets: %0d core, %0d ring; first desc_ready %0d cycles after rst_n rose", core_resets,
             ring_resets, u_desc.ready_latency);
    $display("stalls: desc %0d, orig %0d gap cycles; res %0d, lvl %0d, rec %0d cycles valid and not ready",
             u_desc.gap_cycles, u_orig.gap_cycles, u_res.stall_cycles, u_lvl.stall_cycles, u_rec.stall_cycles);
    if (chatter_wanted) begin
      $display("ring traffic: %0d lambda rewrites, %0d lambda races, %0d STATUS and %0d CU_COUNT reads checked",
               lambda_rewrites, races, status_checks, count_checks);
    end
    if (u_res.timed_count > 1) begin
      window_start_ns = u_res.first_timed_ns;
      window_end_ns   = u_res.last_timed_ns;
    end
    if (window_end_ns > window_start_ns) begin
      $display("FIGURE window_start_ns %0d", $rtoi(window_start_ns));
      $display("FIGURE window_end_ns %0d", $rtoi(window_end_ns));
    end
    if (u_res.gap_count != 0) begin
      $display("result interval: largest %0d cycles, mean %.1f over %0d intervals; first result %0d cycles after the first descriptor",
               u_res.largest_gap, $itor(u_res.gap_sum) / $itor(u_res.gap_count), u_res.gap_count,
               u_res.first_transfer_cycle - u_desc.first_transfer_cycle);
      print_cu_timing();
      if (test_name == "workload") begin
        $display("FIGURE cu_cycles %0d", u_res.largest_gap);
      end
      else begin
        $display("FIGURE %s_cu_cycles %0d", test_name, u_res.largest_gap);
      end
    end

    total_errors = errors + u_ring.errors + u_desc.errors + u_orig.errors + u_res.errors + u_lvl.errors +
                   u_rec.errors;
    $display("errors: bench %0d, ring %0d, desc %0d, orig %0d, res %0d (%0d mismatches), lvl %0d (%0d), rec %0d (%0d)",
             errors, u_ring.errors, u_desc.errors, u_orig.errors, u_res.errors, u_res.mismatches,
             u_lvl.errors, u_lvl.mismatches, u_rec.errors, u_rec.mismatches);
    if (total_errors == 0 && (test_name == "ring_window" || u_res.transfers != 0 || cu_count == 0)) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
