module reset_copy (
    input  logic clk,
    input  logic reset_in,
    output logic reset_out
);

  // The copy is kept apart in synthesis, so the placer can put it beside the unit that it resets. It asserts
  // with its source and releases one cycle later.
  logic local_reset;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) local_reset <= 1'b1;
    else local_reset <= 1'b0;

  assign reset_out = local_reset;

endmodule
