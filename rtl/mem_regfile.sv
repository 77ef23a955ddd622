// ==============================================================================
// mem_regfile.sv : two-port 64 x 64 register file macro
// ==============================================================================

module mem_regfile (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Port gates
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Macro
  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro leaves a read of the word being written undefined, so the users
  // order their accesses to keep the two ports on different words.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable) begin
      same_word_access : assert (read_address != write_address)
        else $error("mem_regfile: read and write of word %0d in one cycle", read_address);
    end
  end

endmodule
