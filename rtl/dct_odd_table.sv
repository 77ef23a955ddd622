// ==============================================================================
// dct_odd_table.sv : operand order of the 16-point odd part
// ==============================================================================

module dct_odd_table (
  input  logic [2:0] row,
  output logic [2:0] index  [8],
  output logic [7:0] negate
);

  // The odd rows of the 16-point matrix are signed permutations of
  // 90 87 80 70 57 43 25 9. For odd row o (matrix row 2o + 1), term t takes
  // the t-th constant, operand index[t] and sign negate[t]. The odd
  // submatrix is symmetric, so the same order serves the inverse.
  always_comb begin
    case (row)
      3'd0: begin index = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7}; negate = 8'b00000000; end
      3'd1: begin index = '{3'd5, 3'd0, 3'd4, 3'd6, 3'd1, 3'd3, 3'd7, 3'd2}; negate = 8'b01101101; end
      3'd2: begin index = '{3'd6, 3'd3, 3'd0, 3'd2, 3'd5, 3'd7, 3'd4, 3'd1}; negate = 8'b01001010; end
      3'd3: begin index = '{3'd4, 3'd2, 3'd6, 3'd0, 3'd7, 3'd1, 3'd5, 3'd3}; negate = 8'b00110110; end
      3'd4: begin index = '{3'd3, 3'd5, 3'd1, 3'd7, 3'd0, 3'd6, 3'd2, 3'd4}; negate = 8'b11000110; end
      3'd5: begin index = '{3'd1, 3'd4, 3'd7, 3'd5, 3'd2, 3'd0, 3'd3, 3'd6}; negate = 8'b00000111; end
      3'd6: begin index = '{3'd2, 3'd7, 3'd3, 3'd1, 3'd6, 3'd4, 3'd0, 3'd5}; negate = 8'b00011100; end
      default: begin index = '{3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}; negate = 8'b01010101; end
    endcase
  end

endmodule
