// ==============================================================================
// reset_bridge.sv : four-phase reset handshake across the ring crossing
// ==============================================================================

module reset_bridge (
  input  logic clk,
  input  logic core_rst,
  input  logic ring_clk,
  input  logic ring_rst,
  output logic core_clear,
  output logic core_zero,
  output logic ring_clear,
  output logic ring_zero
);

  logic       core_pending;
  logic       core_request;
  logic       core_clear_handshake;
  logic [2:0] core_settle;
  logic       core_acknowledge;
  logic       core_start;
  logic       core_hold;
  logic       ring_request_seen;
  logic       ring_acknowledge_seen;

  logic ring_pending;
  logic ring_request;
  logic ring_acknowledge;
  logic ring_start;
  logic ring_hold;
  logic core_request_seen;
  logic core_acknowledge_seen;

  // ============================================================================
  // Core domain
  // ============================================================================

  // Core reset request
  // A reset that arrives while the previous handshake is still returning to
  // zero is kept pending, so a pulse of any length starts its own handshake.
  // The request rises in the reset whatever its old value once the ring
  // acknowledge is seen low, which the ring reset forces, so the loop
  // through both domains leaves an unknown start.
  assign core_start = (core_rst || core_pending) && !ring_acknowledge_seen;
  assign core_hold  = core_request && !(ring_acknowledge_seen && !core_rst);

  always_ff @(posedge clk) begin
    core_pending <= core_rst || (core_pending && !core_request);
    core_request <= core_start || core_hold;
  end

  // Ring reset acknowledge
  // The core reset holds the acknowledge low, so a ring handshake that meets
  // it waits for the core to leave reset. The acknowledge never rises
  // without the ring request seen.
  always_ff @(posedge clk) begin
    core_acknowledge <= ring_request_seen && !core_rst;
  end

  synchronizer u_ring_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (ring_request_seen)
  );

  synchronizer u_ring_acknowledge_sync (
    .clk (clk),
    .d   (ring_acknowledge),
    .q   (ring_acknowledge_seen)
  );

  // Core side state
  // Pointers return to zero only while the other side is known to be cleared.
  assign core_clear_handshake = core_rst || core_pending || core_request || ring_acknowledge_seen
                                || ring_request_seen || core_acknowledge;
  assign core_zero            = (core_request && ring_acknowledge_seen) || ring_request_seen;

  // Core clear settling
  // The ring write pointer returns to zero on the ring edge that drops the
  // ring request, and its synchronizer may show the zero up to two core
  // cycles after the request's own, one for the path difference and one for a
  // late resolving first stage. The core side stays cleared three cycles
  // longer, so it never compares its zeroed read pointer with the old one.
  always_ff @(posedge clk) begin
    core_settle <= {core_settle[1:0], core_clear_handshake};
  end

  assign core_clear = core_clear_handshake || (core_settle != 3'd0);

  // ============================================================================
  // Ring domain
  // ============================================================================

  // Ring reset request
  assign ring_start = (ring_rst || ring_pending) && !core_acknowledge_seen;
  assign ring_hold  = ring_request && !(core_acknowledge_seen && !ring_rst);

  always_ff @(posedge ring_clk) begin
    ring_pending <= ring_rst || (ring_pending && !ring_request);
    ring_request <= ring_start || ring_hold;
  end

  // Core reset acknowledge
  always_ff @(posedge ring_clk) begin
    ring_acknowledge <= core_request_seen && !ring_rst;
  end

  synchronizer u_core_request_sync (
    .clk (ring_clk),
    .d   (core_request),
    .q   (core_request_seen)
  );

  synchronizer u_core_acknowledge_sync (
    .clk (ring_clk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_seen)
  );

  // Ring side state
  // A core pointer's zero reaches the ring at most one core cycle after the
  // core request falls, well inside the ring cycle that the acknowledge adds.
  assign ring_clear = ring_rst || ring_pending || ring_request || core_acknowledge_seen
                      || core_request_seen || ring_acknowledge;
  assign ring_zero  = (ring_request && core_acknowledge_seen) || core_request_seen;

endmodule
