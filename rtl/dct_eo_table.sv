// ==============================================================================
// dct_eo_table.sv : operand order of the 8-point odd part
// ==============================================================================

module dct_eo_table (
  input  logic [1:0] row,
  output logic [1:0] index  [4],
  output logic [3:0] negate
);

  // Matrix rows 2, 6, 10 and 14 restricted to columns 0 to 3 are signed
  // permutations of 89 75 50 18 (the odd rows of the 8-point matrix). Term t
  // takes the t-th constant, operand index[t] and sign negate[t].
  always_comb begin
    case (row)
      2'd0: begin index = '{2'd0, 2'd1, 2'd2, 2'd3}; negate = 4'b0000; end
      2'd1: begin index = '{2'd2, 2'd0, 2'd3, 2'd1}; negate = 4'b1101; end
      2'd2: begin index = '{2'd1, 2'd3, 2'd0, 2'd2}; negate = 4'b0001; end
      default: begin index = '{2'd3, 2'd2, 2'd1, 2'd0}; negate = 4'b0101; end
    endcase
  end

endmodule
