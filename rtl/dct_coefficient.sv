// ==============================================================================
// dct_coefficient.sv : HEVC 16-point DCT matrix entry lookup
// ==============================================================================

module dct_coefficient (
  input  logic [3:0]        row,
  input  logic [2:0]        column,
  output logic signed [7:0] value
);

  // Magnitudes of cos(j * pi / 32) in the HEVC integer matrix
  localparam logic [6:0] COSINE [17] = '{
    7'd64, 7'd90, 7'd89, 7'd87, 7'd83, 7'd80, 7'd75, 7'd70, 7'd64,
    7'd57, 7'd50, 7'd43, 7'd36, 7'd25, 7'd18, 7'd9,  7'd0
  };

  // Entry (u, x) is cos((2x + 1) u pi / 32); columns 8 to 15 follow by symmetry
  logic [6:0] angle;
  logic [6:0] folded;

  always_comb begin
    angle  = {1'b0, 6'(({2'd0, column, 1'b1}) * {2'd0, row})};
    folded = angle > 7'd32 ? 7'd64 - angle : angle;
    if (folded <= 7'd16) begin
      value = $signed({1'b0, COSINE[folded[4:0]]});
    end else begin
      value = -$signed({1'b0, COSINE[5'(7'd32 - folded)]});
    end
  end

endmodule
