// ==============================================================================
// ring_master.sv : rest of the register ring, with protocol checks
// ==============================================================================

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // ============================================================================
  // Register map
  // ============================================================================

  localparam logic [7:0] CTRL      = 8'h00;
  localparam logic [7:0] GATE      = 8'h01;
  localparam logic [7:0] LAMBDA_LO = 8'h02;
  localparam logic [7:0] LAMBDA_HI = 8'h03;
  localparam logic [7:0] STATUS    = 8'h04;
  localparam logic [7:0] CU_COUNT  = 8'h05;
  localparam logic [7:0] RATE      = 8'h40;

  localparam int HISTORY        = 256;
  localparam int MAX_OPEN_READS = 4;
  localparam int MAX_READS      = 16384;

  // Reads near a reset may take longer than the crossing bound
  localparam int RESET_LATENCY_LIMIT = 48;
  localparam int GIVE_UP_LATENCY     = 80;

  function automatic bit mapped(input logic [7:0] address);
    return (address <= CU_COUNT) || (address >= RATE && address < RATE + 8'd64);
  endfunction

  function automatic logic [15:0] field_mask(input logic [7:0] address);
    case (address)
      CTRL      : return 16'h001F;
      GATE      : return 16'h00FF;
      LAMBDA_LO : return 16'hFFFF;
      LAMBDA_HI : return 16'h00FF;
      STATUS    : return 16'h0003;
      default   : return 16'hFFFF;
    endcase
  endfunction

  // ============================================================================
  // State
  // ============================================================================

  typedef struct {
    bit          valid;
    logic [31:0] packet;
    int          read_id;
  } slot_t;

  slot_t send_queue[$];

  int unsigned edge_index;
  int unsigned errors;
  int unsigned printed;
  localparam int PRINT_LIMIT = 12;

  // driven slots, by edge
  bit          history_valid     [HISTORY];
  logic [31:0] history_packet    [HISTORY];
  bit          history_uncertain [HISTORY];

  // reads
  int          read_total;
  logic [7:0]  read_address    [MAX_READS];
  int unsigned read_edge       [MAX_READS];
  int          read_responses  [MAX_READS];
  bit          read_error      [MAX_READS];
  logic [15:0] read_data       [MAX_READS];
  bit          read_may_lose   [MAX_READS];
  bit          read_given_up   [MAX_READS];
  bit          read_known      [MAX_READS];
  logic [15:0] read_expected   [MAX_READS];
  int unsigned read_latency    [MAX_READS];
  int          outstanding[$];

  // writes
  int          write_total;
  logic [7:0]  write_log_address [$];
  int unsigned write_log_edge    [$];

  // register values as the ring has written them
  bit          shadow_known [256];
  logic [15:0] shadow_value [256];

  // statistics
  int unsigned passed_total;
  int unsigned response_total;
  int unsigned error_response_total;
  int unsigned latency_min;
  int unsigned latency_max;

  // ============================================================================
  // Reset views
  // ============================================================================

  // Ring reset, sampled at each ring edge
  int unsigned ring_low_edges;
  int unsigned ring_high_edges;
  int unsigned ring_last_low_run;
  bit          ring_reset_seen;
  bit          ring_quiet_required;
  int unsigned ring_fall_edge;

  // Core reset periods in ring edges: first edge that sampled rst_n low, first
  // edge that sampled it high again (0 while still low)
  int unsigned core_fall_edges[$];
  int unsigned core_rise_edges[$];
  bit          core_low;
  bit          core_fall_pending;

  // Ring cycles after the rise of rst_n in which reads may still be refused
  localparam int CORE_WINDOW_AFTER = 8;

  // Writes this many ring cycles before a reset may still be in a FIFO
  localparam int FIFO_REACH = 20;

  // ============================================================================
  // Control from the test
  // ============================================================================

  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("[%.3f ns] ERROR ring: %s", $realtime, message);
      printed++;
    end
  endfunction

  function automatic void write_register(input logic [7:0] address, input logic [15:0] data);
    slot_t slot;
    slot.valid   = 1'b1;
    slot.packet  = {1'b1, 1'b0, 6'd0, address, data};
    slot.read_id = -1;
    send_queue.push_back(slot);
  endfunction

  function automatic int read_register(input logic [7:0] address);
    slot_t slot;
    int    id;
    id = read_total;
    read_total++;
    read_address[id]   = address;
    read_edge[id]      = 0;
    read_responses[id] = 0;
    read_error[id]     = 1'b0;
    read_data[id]      = 16'h0000;
    read_may_lose[id]  = 1'b0;
    read_given_up[id]  = 1'b0;
    read_known[id]     = 1'b0;
    read_latency[id]   = 0;
    slot.valid   = 1'b1;
    slot.packet  = {1'b0, 1'b0, 6'd0, address, 16'h0000};
    slot.read_id = id;
    send_queue.push_back(slot);
    return id;
  endfunction

  // A packet for another node, or a response travelling round the ring
  function automatic void pass_packet(input logic [31:0] packet);
    slot_t slot;
    slot.valid   = 1'b1;
    slot.packet  = packet;
    slot.read_id = -1;
    send_queue.push_back(slot);
  endfunction

  function automatic void empty_slots(input int count);
    slot_t slot;
    slot.valid   = 1'b0;
    slot.packet  = 32'h0;
    slot.read_id = -1;
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(slot);
    end
  endfunction

  // Reads still waiting for a response that can still come
  function automatic int open_reads();
    int count;
    count = 0;
    foreach (outstanding[i]) begin
      if (edge_index < read_edge[outstanding[i]] + 40) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int queued();
    return send_queue.size();
  endfunction

  function automatic int unsigned current_edge();
    return edge_index;
  endfunction

  function automatic void forget(input logic [7:0] address);
    shadow_known[address] = 1'b0;
  endfunction

  function automatic void set_shadow(input logic [7:0] address, input logic [15:0] value);
    shadow_known[address] = 1'b1;
    shadow_value[address] = value & field_mask(address);
  endfunction

  function automatic bit shadow_is_known(input logic [7:0] address);
    return shadow_known[address];
  endfunction

  function automatic logic [15:0] shadow_of(input logic [7:0] address);
    return shadow_value[address];
  endfunction

  // Waits for the response of one read; lost is 1 if none came
  task automatic wait_read(input int id, output bit lost, output bit error, output logic [15:0] data);
    while (read_responses[id] == 0 && (read_edge[id] == 0 || edge_index <= read_edge[id] + GIVE_UP_LATENCY)) begin
      @(posedge ring_clk);
    end
    lost  = (read_responses[id] == 0);
    error = read_error[id];
    data  = read_data[id];
  endtask

  // Waits until every queued slot is sent and every read answered or given up
  task automatic drain();
    while (send_queue.size() != 0) begin
      @(posedge ring_clk);
    end
    repeat (2) @(posedge ring_clk);
    for (int i = 0; i < read_total; i++) begin
      while (read_responses[i] == 0 && edge_index <= read_edge[i] + GIVE_UP_LATENCY) begin
        @(posedge ring_clk);
      end
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // ============================================================================
  // Reset windows
  // ============================================================================

  // A read may get an error response when its request entered no later than
  // the eighth ring cycle after rst_n rose and it was answered after rst_n fell.
  function automatic bit core_window_covers(input int unsigned request_edge, input int unsigned answer_cycle);
    for (int w = 0; w < core_fall_edges.size(); w++) begin
      if (answer_cycle >= core_fall_edges[w] &&
          (core_rise_edges[w] == 0 || request_edge + 1 <= core_rise_edges[w] + CORE_WINDOW_AFTER)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reads driven from just before rst_n fell through the window get no value check
  function automatic bit near_core_reset(input int unsigned request_edge);
    for (int w = 0; w < core_fall_edges.size(); w++) begin
      if (request_edge + 2 >= core_fall_edges[w] &&
          (core_rise_edges[w] == 0 || request_edge + 1 <= core_rise_edges[w] + CORE_WINDOW_AFTER)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_window_open();
    return core_low ||
           (core_rise_edges.size() != 0 && edge_index + 1 <= core_rise_edges[$] + CORE_WINDOW_AFTER);
  endfunction

  function automatic void forget_recent_writes(input int unsigned since_edge);
    for (int i = 0; i < write_log_edge.size(); i++) begin
      if (write_log_edge[i] + FIFO_REACH >= since_edge) begin
        shadow_known[write_log_address[i]] = 1'b0;
      end
    end
  endfunction

  // ============================================================================
  // Ring edge
  // ============================================================================

  initial begin
    ring_in_valid        = 1'b0;
    ring_in_data         = 32'h0;
    edge_index           = 0;
    errors               = 0;
    printed              = 0;
    read_total           = 0;
    write_total          = 0;
    passed_total         = 0;
    response_total       = 0;
    error_response_total = 0;
    latency_min          = 1000;
    latency_max          = 0;
    ring_low_edges       = 0;
    ring_high_edges      = 0;
    ring_last_low_run    = 0;
    ring_reset_seen      = 1'b0;
    ring_quiet_required  = 1'b0;
    ring_fall_edge       = 0;
    core_low             = 1'b0;
    core_fall_pending    = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i]     = 1'b0;
      history_packet[i]    = 32'h0;
      history_uncertain[i] = 1'b1;
    end
    for (int a = 0; a < 256; a++) begin
      shadow_known[a] = 1'b0;
      shadow_value[a] = 16'h0;
    end
  end

  always @(negedge rst_n) begin
    core_fall_pending = 1'b1;
  end

  always @(posedge ring_clk) begin
    slot_t       slot;
    int          input_index;
    bit          input_valid;
    logic [31:0] input_packet;
    bit          input_uncertain;
    logic [31:0] passed;
    bit          uncertain;

    edge_index = edge_index + 1;

    // ring reset view
    if (!ring_rst_n) begin
      if (ring_low_edges == 0) begin
        ring_fall_edge = edge_index;
        forget_recent_writes(edge_index);
        foreach (outstanding[i]) begin
          read_may_lose[outstanding[i]] = 1'b1;
        end
      end
      ring_low_edges  = ring_low_edges + 1;
      ring_high_edges = 0;
      if (ring_low_edges >= 4) begin
        ring_reset_seen = 1'b1;

        // the reset has acted, so open reads will get no response
        outstanding.delete();
      end
    end
    else begin
      if (ring_low_edges != 0) begin
        ring_last_low_run = ring_low_edges;
      end
      ring_low_edges  = 0;
      ring_high_edges = ring_high_edges + 1;
    end
    ring_quiet_required = (ring_low_edges >= 4) ||
                          (ring_reset_seen && ring_high_edges != 0 && ring_high_edges <= 2 &&
                           ring_last_low_run >= 4);

    // core reset view: reset registers restart, recent writes are uncertain;
    // a pulse between two ring edges counts as falling and rising at the next
    if ((!rst_n || core_fall_pending) && !core_low) begin
      core_low = 1'b1;
      core_fall_edges.push_back(edge_index);
      core_rise_edges.push_back(0);
      forget_recent_writes(edge_index);
      shadow_known[CTRL] = 1'b1;
      shadow_value[CTRL] = 16'h001F;
      shadow_known[GATE] = 1'b1;
      shadow_value[GATE] = 16'h0000;
    end
    core_fall_pending = 1'b0;
    if (rst_n && core_low) begin
      core_low = 1'b0;
      core_rise_edges[core_rise_edges.size() - 1] = edge_index;
    end

    // reads that a ring reset may have dropped are given up after a while,
    // so that a later read of the same address is not matched to them
    for (int i = outstanding.size() - 1; i >= 0; i--) begin
      if (read_may_lose[outstanding[i]] && edge_index > read_edge[outstanding[i]] + RESET_LATENCY_LIMIT) begin
        outstanding.delete(i);
      end
      else if (edge_index > read_edge[outstanding[i]] + GIVE_UP_LATENCY) begin
        fail($sformatf("read of %02h driven at ring edge %0d got no response in %0d ring cycles",
                       read_address[outstanding[i]], read_edge[outstanding[i]], GIVE_UP_LATENCY));
        read_given_up[outstanding[i]] = 1'b1;
        outstanding.delete(i);
      end
    end

    // output of the cycle before, made from the slot driven two edges ago
    if (edge_index >= 3 && ring_reset_seen) begin
      input_index     = (edge_index - 2) % HISTORY;
      input_valid     = history_valid[input_index];
      input_packet    = history_packet[input_index];
      input_uncertain = history_uncertain[input_index];
      passed          = input_packet;
      if (!input_packet[30]) begin
        passed[29:24] = input_packet[29:24] - 6'd1;
      end

      if (ring_quiet_required) begin
        if (ring_out_valid) begin
          fail($sformatf("ring_out_valid while the ring node is in reset, packet %h", ring_out_data));
        end
      end
      else if (input_uncertain) begin
        // around a ring reset the slot may be passed, dropped or used
        if (ring_out_valid && !(input_valid && ring_out_data === passed && (input_packet[30] ||
            input_packet[29:24] != 0))) begin
          take_response(edge_index - 1, 1'b1);
        end
        else if (ring_out_valid) begin
          passed_total++;
        end
      end
      else if (input_valid && (input_packet[30] || input_packet[29:24] != 0)) begin
        if (!ring_out_valid) begin
          fail($sformatf("packet %h for another node was not passed on", input_packet));
        end
        else if (ring_out_data !== passed) begin
          fail($sformatf("packet %h passed on as %h, expected %h", input_packet, ring_out_data, passed));
        end
        else begin
          passed_total++;
        end
      end
      else if (input_valid) begin
        if (ring_out_valid) begin
          fail($sformatf("slot of consumed request %h carries %h", input_packet, ring_out_data));
        end
      end
      else if (ring_out_valid) begin
        take_response(edge_index - 1, 1'b0);
      end
    end

    // next slot; a read waits while four are open, as the response FIFO
    // holds four packets
    uncertain = (ring_low_edges != 0) || (ring_reset_seen && ring_high_edges < 3);
    if (send_queue.size() != 0 && !(send_queue[0].read_id >= 0 && open_reads() >= MAX_OPEN_READS)) begin
      slot = send_queue.pop_front();
    end
    else begin
      slot.valid   = 1'b0;
      slot.packet  = 32'h0;
      slot.read_id = -1;
    end
    history_valid[edge_index % HISTORY]     = slot.valid;
    history_packet[edge_index % HISTORY]    = slot.packet;
    history_uncertain[edge_index % HISTORY] = uncertain;
    ring_in_valid <= slot.valid;
    ring_in_data  <= slot.valid ? slot.packet : 32'h0;

    if (slot.valid && !slot.packet[30] && slot.packet[29:24] == 0) begin
      if (slot.packet[31]) begin
        note_write(slot.packet[23:16], slot.packet[15:0], uncertain);
      end
      else begin
        read_edge[slot.read_id]     = edge_index;
        read_may_lose[slot.read_id] = uncertain;
        read_known[slot.read_id]    = shadow_known[slot.packet[23:16]];
        read_expected[slot.read_id] = shadow_value[slot.packet[23:16]];
        outstanding.push_back(slot.read_id);
      end
    end
  end

  // ============================================================================
  // Writes
  // ============================================================================

  function automatic void note_write(input logic [7:0] address, input logic [15:0] data, input bit uncertain);
    write_total++;
    write_log_address.push_back(address);
    write_log_edge.push_back(edge_index);
    if (write_log_edge.size() > 64) begin
      void'(write_log_address.pop_front());
      void'(write_log_edge.pop_front());
    end
    if (!mapped(address) || address == CU_COUNT || address == STATUS) begin
      return;
    end
    if (uncertain || core_window_open()) begin
      shadow_known[address] = 1'b0;
    end
    else begin
      shadow_known[address] = 1'b1;
      shadow_value[address] = data & field_mask(address) & ((address >= RATE) ? 16'h0FFF : 16'hFFFF);
    end
  endfunction

  // ============================================================================
  // Responses
  // ============================================================================

  function automatic void take_response(input int unsigned cycle, input bit near_ring_reset);
    logic [7:0]  address;
    logic [15:0] data;
    bit          error;
    int          id;
    int          position;
    int unsigned latency;
    int unsigned full_slots;
    bit          windowed;

    address = ring_out_data[23:16];
    data    = ring_out_data[15:0];
    error   = ring_out_data[31];

    if (!ring_out_data[30] || ring_out_data[29:24] != 0) begin
      fail($sformatf("slot filled with %h, which is no response", ring_out_data));
      return;
    end

    // oldest read of that address still open
    position = -1;
    for (int i = 0; i < outstanding.size(); i++) begin
      if (read_address[outstanding[i]] == address) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("response %h matches no open read", ring_out_data));
      return;
    end
    id = outstanding[position];
    outstanding.delete(position);
    read_responses[id]++;
    read_error[id] = error;
    read_data[id]  = data;

    // a data response shows that every earlier write has been applied
    if (!error) begin
      for (int i = write_log_edge.size() - 1; i >= 0; i--) begin
        if (write_log_edge[i] < read_edge[id]) begin
          write_log_edge.delete(i);
          write_log_address.delete(i);
        end
      end
    end
    response_total++;
    if (error) begin
      error_response_total++;
    end

    // latency, extended by the slots the ring kept full
    latency    = cycle - read_edge[id];
    full_slots = 0;
    for (int unsigned e = read_edge[id] + 1; e < cycle && e < read_edge[id] + HISTORY; e++) begin
      if (history_valid[e % HISTORY]) begin
        full_slots++;
      end
    end
    read_latency[id] = latency;
    windowed = core_window_covers(read_edge[id], cycle) || read_may_lose[id] || near_ring_reset;
    if (!windowed) begin
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < 4 || latency > 12 + full_slots) begin
        fail($sformatf("read of %02h answered after %0d ring cycles (%0d slots full), outside 4 to 12",
                       address, latency, full_slots));
      end
    end
    else if (latency > RESET_LATENCY_LIMIT + full_slots) begin
      fail($sformatf("read of %02h near a reset answered after %0d ring cycles", address, latency));
    end

    // error or data
    if (error) begin
      if (data != 16'h0000) begin
        fail($sformatf("error response %h carries data", ring_out_data));
      end
      if (mapped(address) && !core_window_covers(read_edge[id], cycle)) begin
        fail($sformatf("read of %02h driven at ring edge %0d got an error response outside the reset window",
                       address, read_edge[id]));
      end
    end
    else if (!mapped(address)) begin
      fail($sformatf("read of unmapped address %02h got data %h, not an error", address, data));
    end
    else if (read_known[id] && !near_core_reset(read_edge[id]) &&
             (data & field_mask(address)) !== read_expected[id]) begin
      fail($sformatf("read of %02h returned %h, expected %h (mask %h)", address, data,
                     read_expected[id], field_mask(address)));
    end
  endfunction

  // ============================================================================
  // End of run
  // ============================================================================

  function automatic void final_check();
    for (int i = 0; i < read_total; i++) begin
      if (read_responses[i] == 0 && !read_may_lose[i] && !read_given_up[i] &&
          edge_index > read_edge[i] + GIVE_UP_LATENCY) begin
        fail($sformatf("read %0d of %02h driven at ring edge %0d got no response", i, read_address[i],
                       read_edge[i]));
      end
    end
  endfunction

endmodule
