module multiply_shapes (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [24:0] along_product,
  output logic signed [27:0] correction_product,
  output logic signed [35:0] full_product
);

  // the resampler's two shapes and the full width
  dsp_multiply #(.A_WIDTH(14), .B_WIDTH(11)) along (
    .clk, .a (a[13:0]), .b (b[10:0]), .product (along_product)
  );

  dsp_multiply #(.A_WIDTH(11), .B_WIDTH(17)) correction (
    .clk, .a (a[10:0]), .b (b[16:0]), .product (correction_product)
  );

  dsp_multiply full (
    .clk, .a, .b, .product (full_product)
  );

endmodule
