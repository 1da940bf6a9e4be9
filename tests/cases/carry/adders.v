// Adders, subtracters, counters and comparisons of width W, for the carry chain mapping and trim checks.
// Each output takes one $alu of its own: constant carry-in 0 or 1, constant or varying BI, signed and unsigned
// operands of other widths, the carry out used and unused.
module adders #(parameter W = 6) (
  input  [W-1:0] a,
  input  [W-1:0] b,
  input  [W-3:0] c,
  input          subtract,
  output [W-1:0] sum,
  output [W-1:0] difference,
  output [W-1:0] sum_plus_one,
  output [W-1:0] count,
  output [W-1:0] add_or_subtract,
  output [W:0]   wide_sum,
  output [W-1:0] mixed_sum,
  output         less,
  output         signed_at_least,
  output         equal_constant_below
);
  assign sum = a + b;
  assign difference = a - b;
  assign sum_plus_one = a + b + 1'b1;
  assign count = a + 1'b1;
  assign add_or_subtract = subtract ? a - b : a + b;
  assign wide_sum = {1'b0, a} + {1'b0, b};
  assign mixed_sum = $signed(a) + $signed(c);
  assign less = a < b;
  assign signed_at_least = $signed(a) >= $signed(b);
  assign equal_constant_below = a < 7'd37;
endmodule
