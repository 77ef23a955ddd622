// ==============================================================================
// dct_odd_unit.sv : four shift-add constant multipliers, summed in pairs
// ==============================================================================

module dct_odd_unit #(
  parameter int WIDTH = 17
) (
  input  logic signed [WIDTH-1:0] operand [4],
  input  logic                    first  [2],
  input  logic                    second [2],
  output logic signed [WIDTH+8:0] sum_low,
  output logic signed [WIDTH+8:0] sum_high
);

  // Multiplier m scales by the m-th constant of the chosen set, given per
  // pair of multipliers (0: multipliers 0 and 1, 1: multipliers 2 and 3):
  //   first:   90 87 80 70   (16-point odd rows, first four terms)
  //   second:  57 43 25 9    (16-point odd rows, last four terms)
  //   neither: 89 75 50 18   (8-point odd rows)
  // Each constant is a sum of shifts, and the three constants of one
  // multiplier share the shifts they have in common.
  localparam int W = WIDTH + 9;

  logic signed [W-1:0] x [4];
  logic signed [W-1:0] product [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      x[m] = W'(operand[m]);
    end

    // 90 = 64+16+8+2, 57 = 32+16+8+1, 89 = 64+16+8+1
    product[0] = (x[0] <<< 4) + (x[0] <<< 3)
               + (second[0] ? (x[0] <<< 5) : (x[0] <<< 6))
               + (first[0] ? (x[0] <<< 1) : x[0]);

    // 87 = 64+16+8-1, 43 = 32+4+8-1, 75 = 64+4+8-1
    product[1] = (x[1] <<< 3) - x[1]
               + (second[0] ? (x[1] <<< 5) : (x[1] <<< 6))
               + (first[0] ? (x[1] <<< 4) : (x[1] <<< 2));

    // 80 = 16+64, 25 = 16+8+1, 50 = 16+32+2
    product[2] = (x[2] <<< 4)
               + (first[1] ? (x[2] <<< 6) : (second[1] ? (x[2] <<< 3) : (x[2] <<< 5)))
               + (first[1] ? W'(0) : (second[1] ? x[2] : (x[2] <<< 1)));

    // 70 = 64+4+2, 9 = 8+1, 18 = 16+2
    product[3] = (first[1] ? (x[3] <<< 6) : (second[1] ? (x[3] <<< 3) : (x[3] <<< 4)))
               + (first[1] ? (x[3] <<< 2) : (second[1] ? x[3] : W'(0)))
               + (second[1] ? W'(0) : (x[3] <<< 1));

    sum_low  = product[0] + product[1];
    sum_high = product[2] + product[3];
  end

endmodule
