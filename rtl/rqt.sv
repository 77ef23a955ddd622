// ==============================================================================
// rqt.sv : HEVC intra residual-quadtree search engine, top level
// ==============================================================================

module rqt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,

  input  logic        orig_valid,
  output logic        orig_ready,
  input  logic [63:0] orig_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_data,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [63:0] lvl_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ============================================================================
  // Resets
  // ============================================================================

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst;
  logic ring_rst;

  synchronizer u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  synchronizer u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ============================================================================
  // Original buffer
  // ============================================================================

  logic        orig_write_enable;
  logic [5:0]  orig_write_address;
  logic [63:0] orig_write_data;
  logic        orig_read_enable;
  logic [5:0]  orig_read_address;
  logic [63:0] orig_read_data;

  mem_regfile u_orig_buf (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (orig_read_enable),
    .read_address  (orig_read_address),
    .read_data     (orig_read_data),
    .write_enable  (orig_write_enable),
    .write_address (orig_write_address),
    .write_data    (orig_write_data)
  );

  // ============================================================================
  // Reconstruction pool
  // ============================================================================

  logic [2:0]       rec_mem_read_enable;
  logic [2:0][5:0]  rec_mem_read_address;
  logic [2:0][63:0] rec_mem_read_data;
  logic [2:0]       rec_mem_write_enable;
  logic [2:0][5:0]  rec_mem_write_address;
  logic [2:0][63:0] rec_mem_write_data;

  mem_regfile u_rec_mem0 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (rec_mem_read_enable[0]),
    .read_address  (rec_mem_read_address[0]),
    .read_data     (rec_mem_read_data[0]),
    .write_enable  (rec_mem_write_enable[0]),
    .write_address (rec_mem_write_address[0]),
    .write_data    (rec_mem_write_data[0])
  );

  mem_regfile u_rec_mem1 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (rec_mem_read_enable[1]),
    .read_address  (rec_mem_read_address[1]),
    .read_data     (rec_mem_read_data[1]),
    .write_enable  (rec_mem_write_enable[1]),
    .write_address (rec_mem_write_address[1]),
    .write_data    (rec_mem_write_data[1])
  );

  mem_regfile u_rec_mem2 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (rec_mem_read_enable[2]),
    .read_address  (rec_mem_read_address[2]),
    .read_data     (rec_mem_read_data[2]),
    .write_enable  (rec_mem_write_enable[2]),
    .write_address (rec_mem_write_address[2]),
    .write_data    (rec_mem_write_data[2])
  );

  // ============================================================================
  // Level pool
  // ============================================================================

  logic [2:0]       lvl_mem_enable;
  logic [2:0]       lvl_mem_write;
  logic [2:0][6:0]  lvl_mem_address;
  logic [2:0][63:0] lvl_mem_write_data;
  logic [2:0][63:0] lvl_mem_read_data;

  mem_level u_lvl_mem0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (lvl_mem_enable[0]),
    .write       (lvl_mem_write[0]),
    .address     (lvl_mem_address[0]),
    .write_data  (lvl_mem_write_data[0]),
    .read_data   (lvl_mem_read_data[0])
  );

  mem_level u_lvl_mem1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (lvl_mem_enable[1]),
    .write       (lvl_mem_write[1]),
    .address     (lvl_mem_address[1]),
    .write_data  (lvl_mem_write_data[1]),
    .read_data   (lvl_mem_read_data[1])
  );

  mem_level u_lvl_mem2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (lvl_mem_enable[2]),
    .write       (lvl_mem_write[2]),
    .address     (lvl_mem_address[2]),
    .write_data  (lvl_mem_write_data[2]),
    .read_data   (lvl_mem_read_data[2])
  );

endmodule
