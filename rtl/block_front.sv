// ==============================================================================
// block_front.sv : block residual and prediction write fork
// ==============================================================================

module block_front (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        unit_force,
  input  logic        busy,

  input  logic        pred_valid,
  output logic        pred_ready,
  input  logic [31:0] pred_data,
  input  logic [13:0] pred_side,

  input  logic        orig_valid,
  input  logic [63:0] orig_word,
  output logic        orig_pop,

  output logic        store_valid,
  input  logic        store_ready,

  output logic        residual_valid,
  input  logic        residual_ready,
  output logic [35:0] residual_data,
  output logic [13:0] residual_side
);

  logic            front_clk;
  logic            take;
  logic            pop;
  logic [31:0]     orig_half;
  logic [35:0]     difference;
  logic [1:0]      count;
  logic            write_pointer;
  logic            read_pointer;
  logic [1:0][49:0] entry;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | unit_force | core_rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // Join prediction, original and the pool write. Residuals wait in a
  // two-entry queue, so the forward transform's ready reaches no more than
  // the queue pointers.
  assign store_valid = busy & pred_valid & orig_valid & (count != 2'd2);
  assign take        = store_valid & store_ready;
  assign pred_ready  = take;
  assign orig_pop    = take & pred_side[2];
  assign orig_half   = pred_side[2] ? orig_word[63:32] : orig_word[31:0];
  assign pop         = residual_valid & residual_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      difference[9*lane +: 9] = {1'b0, orig_half[8*lane +: 8]} - {1'b0, pred_data[8*lane +: 8]};
    end
  end

  always_ff @(posedge front_clk) begin
    if (take) begin
      entry[write_pointer] <= {pred_side, difference};
    end
  end

  always_ff @(posedge front_clk) begin
    if (core_rst) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end
    else begin
      if (take) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, take} - {1'b0, pop};
    end
  end

  assign residual_valid = count != 2'd0;
  assign residual_data  = entry[read_pointer][35:0];
  assign residual_side  = entry[read_pointer][49:36];

endmodule
