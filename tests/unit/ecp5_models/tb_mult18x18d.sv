`timescale 1ps/1ps

module tb_mult18x18d;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  logic        clk = 1'b0;
  logic        enable = 1'b1;
  logic        clear = 1'b0;
  logic        signed_a = 1'b1;
  logic        signed_b = 1'b1;
  logic [17:0] a = '0;
  logic [17:0] b = '0;
  logic [35:0] direct;
  logic [35:0] registered;

  always #4444 clk = !clk;

  // index 0 is the unregistered multiply, index 1 the registered one; the C, cascade and spare clock pins are
  // left open
  logic [35:0] product [2];

  assign direct = product[0];
  assign registered = product[1];

  /* verilator lint_off PINMISSING */
  for (genvar m = 0; m < 2; m++) begin : multiplier
    MULT18X18D #(
      .REG_INPUTA_CLK (m == 1 ? "CLK0" : "NONE"),
      .REG_INPUTB_CLK (m == 1 ? "CLK0" : "NONE"),
      .REG_OUTPUT_CLK (m == 1 ? "CLK0" : "NONE"),
      .GSR            ("DISABLED")
    ) block (
      .A17 (a[17]), .A16 (a[16]), .A15 (a[15]), .A14 (a[14]), .A13 (a[13]), .A12 (a[12]), .A11 (a[11]),
      .A10 (a[10]), .A9 (a[9]), .A8 (a[8]), .A7 (a[7]), .A6 (a[6]), .A5 (a[5]), .A4 (a[4]), .A3 (a[3]),
      .A2 (a[2]), .A1 (a[1]), .A0 (a[0]),
      .B17 (b[17]), .B16 (b[16]), .B15 (b[15]), .B14 (b[14]), .B13 (b[13]), .B12 (b[12]), .B11 (b[11]),
      .B10 (b[10]), .B9 (b[9]), .B8 (b[8]), .B7 (b[7]), .B6 (b[6]), .B5 (b[5]), .B4 (b[4]), .B3 (b[3]),
      .B2 (b[2]), .B1 (b[1]), .B0 (b[0]),
      .SIGNEDA (signed_a), .SIGNEDB (signed_b), .SOURCEA (1'b0), .SOURCEB (1'b0),
      .CLK0 (clk), .CE0 (enable), .RST0 (clear),
      .P35 (product[m][35]), .P34 (product[m][34]), .P33 (product[m][33]), .P32 (product[m][32]),
      .P31 (product[m][31]), .P30 (product[m][30]), .P29 (product[m][29]), .P28 (product[m][28]),
      .P27 (product[m][27]), .P26 (product[m][26]), .P25 (product[m][25]), .P24 (product[m][24]),
      .P23 (product[m][23]), .P22 (product[m][22]), .P21 (product[m][21]), .P20 (product[m][20]),
      .P19 (product[m][19]), .P18 (product[m][18]), .P17 (product[m][17]), .P16 (product[m][16]),
      .P15 (product[m][15]), .P14 (product[m][14]), .P13 (product[m][13]), .P12 (product[m][12]),
      .P11 (product[m][11]), .P10 (product[m][10]), .P9 (product[m][9]), .P8 (product[m][8]),
      .P7 (product[m][7]), .P6 (product[m][6]), .P5 (product[m][5]), .P4 (product[m][4]), .P3 (product[m][3]),
      .P2 (product[m][2]), .P1 (product[m][1]), .P0 (product[m][0])
    );
  end
  /* verilator lint_on PINMISSING */

  function automatic logic [35:0] multiply(input logic [17:0] x, input logic [17:0] y, input bit sx, input bit sy);
    return 36'($signed({sx & x[17], x}) * $signed({sy & y[17], y}));
  endfunction

  // reference of the registered mode: operands, then product, each held while CE0 is low and cleared by RST0
  logic [17:0] held_a, held_b;
  bit          held_signed_a, held_signed_b;
  logic [35:0] expected;
  int          loaded = 0;

  always @(posedge clk) begin
    if (clear) begin
      held_a <= '0;
      held_b <= '0;
      held_signed_a <= 1'b0;
      held_signed_b <= 1'b0;
      expected <= '0;
      loaded <= 2;
    end else if (enable) begin
      held_a <= a;
      held_b <= b;
      held_signed_a <= signed_a;
      held_signed_b <= signed_b;
      expected <= multiply(held_a, held_b, held_signed_a, held_signed_b);
      loaded <= loaded + 1;
    end
  end

  // operands at the extremes as well as random ones
  function automatic logic [17:0] operand();
    case ($urandom() % 8)
      0: return 18'h20000;
      1: return 18'h1FFFF;
      2: return 18'h3FFFF;
      3: return 18'h00000;
      default: return 18'($urandom());
    endcase
  endfunction

  task automatic run(input int cycles, input int enable_rate, input int clear_rate, input bit vary_sign);
    repeat (cycles) begin
      @(negedge clk);
      if (loaded >= 2)
        check(registered === expected, $sformatf("registered product %h, expected %h", registered, expected));
      check(direct === multiply(a, b, signed_a, signed_b), $sformatf("direct product %h of %h and %h", direct, a, b));
      a = operand();
      b = operand();
      enable = enable_rate == 0 || $urandom() % enable_rate != 0;
      clear = clear_rate != 0 && $urandom() % clear_rate == 0;
      if (clear)
        enable = 1'b1;
      if (vary_sign) begin
        signed_a = $urandom() % 2 == 0;
        signed_b = $urandom() % 2 == 0;
      end
      #1;
      check(direct === multiply(a, b, signed_a, signed_b), "direct product follows its operands");
    end
  endtask

  initial begin
    // the product of the operands presented in cycle t leaves in cycle t + 2
    run(2000, 0, 0, 1'b0);
    run(2000, 0, 0, 1'b1);
    // CE0 holds every register, RST0 clears them
    run(4000, 4, 0, 1'b1);
    run(4000, 4, 16, 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "MULT18X18D testbench failed");
    $finish;
  end

endmodule
