// ==============================================================================
// dct_tp_tracker.sv : reserved and unread words of a transpose memory
// ==============================================================================

module dct_tp_tracker (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        active,

  input  logic [63:0] reserve_mask,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic        read_enable,
  input  logic [5:0]  read_address,

  output logic [63:0] reserved,
  output logic [63:0] written
);

  // A writer claims a word before its data is in flight and may write it
  // only then. A word is written once and read once, and the read releases
  // both marks, so every read returns the data of the latest write.
  logic        tracker_clk;
  logic [63:0] write_mark;
  logic [63:0] read_mark;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  assign write_mark = write_enable ? (64'd1 << write_address) : 64'd0;
  assign read_mark  = read_enable ? (64'd1 << read_address) : 64'd0;

  always_ff @(posedge tracker_clk) begin
    if (core_rst) begin
      reserved <= '0;
      written  <= '0;
    end else begin
      reserved <= (reserved | reserve_mask) & ~read_mark;
      written  <= (written | write_mark) & ~read_mark;
    end
  end

  // ============================================================================
  // Checks
  // ============================================================================

`ifndef SYNTHESIS
  // Checks arm once the synchronized reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || (core_rst === 1'b1);
  end

  no_unread_overwrite : assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0) write_enable |-> !written[write_address]
  ) else $error("dct_tp_tracker: word %0d overwritten before it was read", write_address);

  write_reserved : assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0) write_enable |-> reserved[write_address]
  ) else $error("dct_tp_tracker: word %0d written without a reservation", write_address);

  read_written : assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0) read_enable |-> written[read_address]
  ) else $error("dct_tp_tracker: word %0d read before it was written", read_address);

  reserve_free : assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0) (reserve_mask & reserved) == 64'd0
  ) else $error("dct_tp_tracker: reservation of a word already claimed");

  gate_open : assert property (
    @(posedge clk) disable iff (!reset_seen || core_rst !== 1'b0) (reserve_mask != 64'd0 || write_enable || read_enable) |-> active
  ) else $error("dct_tp_tracker: update while the tracker clock is gated");
`endif

endmodule
