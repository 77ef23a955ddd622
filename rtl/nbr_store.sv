// ==============================================================================
// nbr_store.sv : neighbour store, edge registers and reference gather
// ==============================================================================

module nbr_store (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              unit_force,

  input  logic              cu_valid,
  input  logic [3:0]        cu_zindex,
  input  logic [3:0]        cu_edges,
  input  logic [7:0]        cu_column,
  output logic              front_ready,
  input  logic              cu_start,
  input  logic [2:0][5:0]   modes,

  input  logic              quad_valid,
  input  logic [1:0]        quad_candidate,
  input  logic              quad_split,
  input  logic              cu_decided,
  input  logic [1:0]        cu_candidate,
  input  logic              cu_split,

  input  logic              capture_valid,
  input  logic [31:0]       capture_data,
  input  logic [1:0]        capture_candidate,
  input  logic [1:0]        capture_size,
  input  logic [1:0]        capture_index,
  input  logic [3:0]        capture_row,
  input  logic [1:0]        capture_group,
  output logic              leaf_done,
  output logic [1:0]        leaf_done_candidate,

  input  logic              leaf_valid,
  input  logic [3:0]        leaf_handle,
  input  logic [1:0]        leaf_candidate,
  input  logic [1:0]        leaf_quadrant,
  input  logic [1:0]        leaf_index,
  output logic              leaf_ref_valid,
  output logic [5:0]        leaf_ref_mode,
  output logic [3:0]        leaf_ref_handle,
  output logic [7:0]        leaf_ref_corner,
  output logic [63:0]       leaf_ref_top,
  output logic [63:0]       leaf_ref_left,
  output logic              leaf_ref_corner_avail,
  output logic [1:0]        leaf_ref_top_avail,
  output logic [1:0]        leaf_ref_left_avail,

  input  logic              block_valid,
  output logic              block_ready,
  input  logic [3:0]        block_handle,
  input  logic [1:0]        block_size,
  input  logic [1:0]        block_candidate,
  input  logic [1:0]        block_quadrant,
  output logic              block_ref_valid,
  input  logic              block_ref_ready,
  output logic [1:0]        block_ref_size,
  output logic [5:0]        block_ref_mode,
  output logic [3:0]        block_ref_handle,
  output logic [7:0]        block_ref_corner,
  output logic [255:0]      block_ref_top,
  output logic [255:0]      block_ref_left,
  output logic              block_ref_corner_avail,
  output logic [7:0]        block_ref_top_avail,
  output logic [7:0]        block_ref_left_avail
);

  localparam int GATHER_LATENCY = 2;
  localparam int LEAF_DONE_LEAD = 1;

  assign front_ready            = 1'b0;
  assign leaf_done              = 1'b0;
  assign leaf_done_candidate    = 2'd0;
  assign leaf_ref_valid         = 1'b0;
  assign leaf_ref_mode          = '0;
  assign leaf_ref_handle        = '0;
  assign leaf_ref_corner        = '0;
  assign leaf_ref_top           = '0;
  assign leaf_ref_left          = '0;
  assign leaf_ref_corner_avail  = 1'b0;
  assign leaf_ref_top_avail     = '0;
  assign leaf_ref_left_avail    = '0;
  assign block_ready            = 1'b0;
  assign block_ref_valid        = 1'b0;
  assign block_ref_size         = '0;
  assign block_ref_mode         = '0;
  assign block_ref_handle       = '0;
  assign block_ref_corner       = '0;
  assign block_ref_top          = '0;
  assign block_ref_left         = '0;
  assign block_ref_corner_avail = 1'b0;
  assign block_ref_top_avail    = '0;
  assign block_ref_left_avail   = '0;

endmodule
