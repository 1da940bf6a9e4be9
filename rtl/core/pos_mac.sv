module pos_mac (
    input  logic               clk,
    input  logic [1:0]         op,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [37:0] sum,
    output logic [50:0]        limbs
);

  localparam logic [1:0] NONE = 2'd0, LOAD = 2'd1, SHIFT = 2'd3;

  // Operands are taken in the cycle of the request and the sum is ready three cycles later.
  // A shift moves the finished 17-bit limb out before the next diagonal of partial products.
  logic signed [35:0] product;

  dsp_multiply #(.A_WIDTH(18), .B_WIDTH(18)) multiplier (.clk(clk), .a(a), .b(b), .product(product));

  // the operation is decoded beside the product register, so the sum's enable and base select are flip-flops
  logic [1:0] op_held;
  logic       active, cleared, shifted;

  always_ff @(posedge clk) begin
    op_held <= op;
    active  <= op_held != NONE;
    cleared <= op_held == LOAD;
    shifted <= op_held == SHIFT;
  end

  logic signed [37:0] base;
  assign base = shifted ? sum >>> 17 : cleared ? '0 : sum;

  always_ff @(posedge clk) begin
    if (active)
      sum <= base + {{2{product[35]}}, product};
    if (shifted)
      limbs <= {sum[16:0], limbs[50:17]};
  end

endmodule
