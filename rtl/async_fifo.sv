// ==============================================================================
// async_fifo.sv : four-entry clock-crossing FIFO, Gray pointers
// ==============================================================================

module async_fifo #(
  parameter int WIDTH = 25
) (
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_zero,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_zero,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic [2:0]       write_gray;
  logic [2:0]       write_binary;
  logic [2:0]       write_binary_next;
  logic [2:0]       read_gray_synced;
  logic             push;
  logic             write_pointer_clk;
  logic [3:0]       entry_clk;
  logic [WIDTH-1:0] entry [4];
  logic [2:0]       read_gray;
  logic [2:0]       read_binary;
  logic [2:0]       read_binary_next;
  logic [2:0]       write_gray_synced;
  logic             pop;
  logic             read_pointer_clk;

  // ============================================================================
  // Write side
  // ============================================================================

  // Pointer decode
  assign write_binary[2] = write_gray[2];
  assign write_binary[1] = write_gray[2] ^ write_gray[1];
  assign write_binary[0] = write_gray[2] ^ write_gray[1] ^ write_gray[0];
  assign write_binary_next = write_binary + 3'd1;

  // Full and push
  assign write_full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});
  assign push       = write_valid && !write_full && !write_clear;

  // Entries, one gate each
  for (genvar index = 0; index < 4; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (push && (write_binary[1:0] == 2'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // Write pointer
  clock_gate u_write_pointer_gate (
    .clk         (write_clk),
    .enable      (push || write_zero),
    .test_enable (test_enable),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (write_zero) begin
      write_gray <= 3'd0;
    end
    else begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  synchronizer #(.WIDTH(3)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // ============================================================================
  // Read side
  // ============================================================================

  // Pointer decode
  assign read_binary[2] = read_gray[2];
  assign read_binary[1] = read_gray[2] ^ read_gray[1];
  assign read_binary[0] = read_gray[2] ^ read_gray[1] ^ read_gray[0];
  assign read_binary_next = read_binary + 3'd1;

  // Entry held and pop
  assign read_valid = (read_gray != write_gray_synced) && !read_clear;
  assign read_data  = entry[read_binary[1:0]];
  assign pop        = read_valid && read_ready;

  // Read pointer
  clock_gate u_read_pointer_gate (
    .clk         (read_clk),
    .enable      (pop || read_zero),
    .test_enable (test_enable),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (read_zero) begin
      read_gray <= 3'd0;
    end
    else begin
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  synchronizer #(.WIDTH(3)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

endmodule
