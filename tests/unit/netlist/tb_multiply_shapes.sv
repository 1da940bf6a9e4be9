`timescale 1ps / 1ps

module tb_multiply_shapes;

  localparam int CYCLES = 20000;

  logic               clk = 1'b0;
  logic signed [17:0] a = '0;
  logic signed [17:0] b = '0;

  logic signed [24:0] along_rtl, along_netlist;
  logic signed [27:0] correction_rtl, correction_netlist;
  logic signed [35:0] full_rtl, full_netlist;

  multiply_shapes rtl (
    .clk, .a, .b, .along_product (along_rtl), .correction_product (correction_rtl), .full_product (full_rtl)
  );

  multiply_shapes_netlist netlist (
    .clk, .a, .b, .along_product (along_netlist), .correction_product (correction_netlist),
    .full_product (full_netlist)
  );

  always #4444 clk = !clk;

  // every pair of the extremes of each width, then random operands
  localparam logic [6*18-1:0] EXTREMES = {18'h3E000, 18'h01FFF, 18'h20000, 18'h1FFFF, 18'h3FFFF, 18'h00000};

  int cycles = 0;
  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (cycles > 2) begin
      if (along_rtl === along_netlist && correction_rtl === correction_netlist && full_rtl === full_netlist &&
          !$isunknown({along_rtl, correction_rtl, full_rtl}))
        passed++;
      else begin
        failed++;
        if (failed <= 10)
          $display("FAIL at %0t: along %h / %h, correction %h / %h, full %h / %h (RTL / netlist)", $time,
                   along_rtl, along_netlist, correction_rtl, correction_netlist, full_rtl, full_netlist);
      end
    end
    if (cycles < 36) begin
      a <= EXTREMES[18 * (cycles % 6) +: 18];
      b <= EXTREMES[18 * (cycles / 6) +: 18];
    end else begin
      a <= 18'($urandom);
      b <= 18'($urandom);
    end
    cycles++;
    if (cycles == CYCLES) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

endmodule
