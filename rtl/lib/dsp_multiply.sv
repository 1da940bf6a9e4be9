module dsp_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

`ifdef SYNTHESIS
  // the operand and product registers are those of the block, so that the placer cannot pull them apart
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic [35:0]        result;

  assign operand_a = 18'(a);
  assign operand_b = 18'(b);
  assign product = result[A_WIDTH+B_WIDTH-1:0];

  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_PIPELINE_CLK ("NONE"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .RESETMODE        ("SYNC"),
    .GSR              ("DISABLED")
  ) multiplier (
    .A17 (operand_a[17]), .A16 (operand_a[16]), .A15 (operand_a[15]), .A14 (operand_a[14]), .A13 (operand_a[13]),
    .A12 (operand_a[12]), .A11 (operand_a[11]), .A10 (operand_a[10]), .A9 (operand_a[9]), .A8 (operand_a[8]),
    .A7 (operand_a[7]), .A6 (operand_a[6]), .A5 (operand_a[5]), .A4 (operand_a[4]), .A3 (operand_a[3]),
    .A2 (operand_a[2]), .A1 (operand_a[1]), .A0 (operand_a[0]),
    .B17 (operand_b[17]), .B16 (operand_b[16]), .B15 (operand_b[15]), .B14 (operand_b[14]), .B13 (operand_b[13]),
    .B12 (operand_b[12]), .B11 (operand_b[11]), .B10 (operand_b[10]), .B9 (operand_b[9]), .B8 (operand_b[8]),
    .B7 (operand_b[7]), .B6 (operand_b[6]), .B5 (operand_b[5]), .B4 (operand_b[4]), .B3 (operand_b[3]),
    .B2 (operand_b[2]), .B1 (operand_b[1]), .B0 (operand_b[0]),
    .C17 (1'b0), .C16 (1'b0), .C15 (1'b0), .C14 (1'b0), .C13 (1'b0), .C12 (1'b0), .C11 (1'b0), .C10 (1'b0),
    .C9 (1'b0), .C8 (1'b0), .C7 (1'b0), .C6 (1'b0), .C5 (1'b0), .C4 (1'b0), .C3 (1'b0), .C2 (1'b0), .C1 (1'b0),
    .C0 (1'b0),
    .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (clk), .CE0 (1'b1), .RST0 (1'b0),
    .P35 (result[35]), .P34 (result[34]), .P33 (result[33]), .P32 (result[32]), .P31 (result[31]),
    .P30 (result[30]), .P29 (result[29]), .P28 (result[28]), .P27 (result[27]), .P26 (result[26]),
    .P25 (result[25]), .P24 (result[24]), .P23 (result[23]), .P22 (result[22]), .P21 (result[21]),
    .P20 (result[20]), .P19 (result[19]), .P18 (result[18]), .P17 (result[17]), .P16 (result[16]),
    .P15 (result[15]), .P14 (result[14]), .P13 (result[13]), .P12 (result[12]), .P11 (result[11]),
    .P10 (result[10]), .P9 (result[9]), .P8 (result[8]), .P7 (result[7]), .P6 (result[6]), .P5 (result[5]),
    .P4 (result[4]), .P3 (result[3]), .P2 (result[2]), .P1 (result[1]), .P0 (result[0])
  );
`else
  logic signed [A_WIDTH-1:0] operand_a;
  logic signed [B_WIDTH-1:0] operand_b;

  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
    product <= operand_a * operand_b;
  end
`endif

endmodule
