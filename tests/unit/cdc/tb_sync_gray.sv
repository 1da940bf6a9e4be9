`timescale 1ps/1ps

module tb_sync_gray;

`ifdef SYNC_GRAY_SPLIT
  localparam int WIDTH = 12;
`else
  localparam int WIDTH = 5;
`endif
  localparam int HISTORY = 256;

  `include "scoreboard.svh"

  logic src_run = 1'b1, dst_run = 1'b1;
  logic src_clk, dst_clk;
  logic src_reset_request = 1'b1, dst_reset_request = 1'b1;
  logic src_rst, dst_rst;

  clock_source #(.PERIOD(8889.0)) source_clock      (.run(src_run), .clk(src_clk));
  clock_source #(.PERIOD(8000.0)) destination_clock (.run(dst_run), .clk(dst_clk));

  reset_sync source_reset      (.clk(src_clk), .rst_in(src_reset_request), .rst_out(src_rst));
  reset_sync destination_reset (.clk(dst_clk), .rst_in(dst_reset_request), .rst_out(dst_rst));

  logic [WIDTH-1:0] src_value, dst_value;
  logic             dst_valid;
  logic             src_hold = 1'b0;

`ifdef SYNC_GRAY_SPLIT
  localparam bit SPLIT_DECODE = 1'b1;
`else
  localparam bit SPLIT_DECODE = 1'b0;
`endif
  sync_gray #(.WIDTH(WIDTH), .SPLIT_DECODE(SPLIT_DECODE)) dut (.*);

  // source counter, cleared asynchronously by its own reset, and loaded with
  // any value while src_hold is high
  int step_percent = 60;
  bit jump = 1'b0;

  always @(posedge src_clk or posedge src_rst)
    if (src_rst)
      src_value <= '0;
    else if (src_hold) begin
      if (jump)
        src_value <= $urandom;
    end else if ($urandom_range(99) < step_percent)
      src_value <= src_value + 1'b1;

  // every value the source held, with the time it was taken up
  logic [WIDTH-1:0] held_value [HISTORY];
  realtime          held_from  [HISTORY];
  int               held_count = 0;

  always @(src_value) begin
    held_value[held_count % HISTORY] = src_value;
    held_from[held_count % HISTORY]  = $realtime;
    held_count++;
  end

  // a value shown at time t was held at some moment in [t - window, t]
  function automatic bit recently_held(input logic [WIDTH-1:0] value, input realtime window);
    for (int k = held_count - 1; k >= 0 && k > held_count - HISTORY; k--) begin
      if (held_value[k % HISTORY] === value)
        return 1'b1;
      if (held_from[k % HISTORY] < $realtime - window)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  int bad_values = 0, backward_steps = 0, valid_cycles = 0;
  logic [WIDTH-1:0] previous;
  bit previous_valid = 1'b0;

  always @(posedge dst_clk) begin
    if (dst_valid) begin
      // four source and four destination cycles cover the crossing
      if (!recently_held(dst_value, 4 * 8889.0 * 1.05 + 4 * 8000.0 * 1.05)) begin
        bad_values++;
        if (bad_values < 5)
          $display("  value %0d not held by the source recently at %0t", dst_value, $time);
      end
      if (previous_valid && WIDTH'(dst_value - previous) >= (1 << (WIDTH - 1)))
        backward_steps++;
      valid_cycles++;
    end
    previous       = dst_value;
    previous_valid = dst_valid;
  end

  task automatic run_for(input real nanoseconds);
    #(nanoseconds * 1000.0);
  endtask

  task automatic expect_clean(input string what);
    check(bad_values == 0, {what, ": every value was held by the source"});
    check(backward_steps == 0, {what, ": no step backwards while valid"});
    check(valid_cycles > 100, {what, ": destination valid again"});
    bad_values     = 0;
    backward_steps = 0;
    valid_cycles   = 0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("swap")) begin
      source_clock.nominal      = 8000.0;
      destination_clock.nominal = 8889.0;
    end

    run_for(100);
    dst_reset_request = 1'b0;
    run_for(50);
    src_reset_request = 1'b0;
    run_for(10000);
    expect_clean("power-up");

    for (int round = 0; round < 6; round++) begin
      src_reset_request = 1'b1;
      run_for(5 + $urandom_range(100));
      src_reset_request = 1'b0;
      run_for(5000);
      expect_clean($sformatf("round %0d source reset alone", round));

      dst_reset_request = 1'b1;
      run_for(5 + $urandom_range(100));
      dst_reset_request = 1'b0;
      run_for(5000);
      expect_clean($sformatf("round %0d destination reset alone", round));

      src_reset_request = 1'b1;
      run_for(20);
      src_run = 1'b0;
      run_for(1000);
      src_run = 1'b1;
      run_for(300);
      src_reset_request = 1'b0;
      run_for(5000);
      expect_clean($sformatf("round %0d source clock stopped in reset", round));

      // loads of any value under src_hold, held for a few cycles or longer
      for (int k = 0; k < 10; k++) begin
        run_for(300 + $urandom_range(300));
        @(posedge src_clk);
        src_hold <= 1'b1;
        jump     <= 1'b1;
        repeat (1 + $urandom_range(k[0] ? 40 : 2)) @(posedge src_clk);
        jump     <= 1'b0;
        src_hold <= 1'b0;
      end
      run_for(5000);
      expect_clean($sformatf("round %0d loads under src_hold", round));

      for (int gap = 0; gap < 10; gap++) begin
        src_reset_request = 1'b1;
        dst_reset_request = gap[0];
        run_for(3 + $urandom_range(30));
        src_reset_request = 1'b0;
        run_for(7 * gap);
        dst_reset_request = 1'b0;
        run_for(200 + $urandom_range(300));
      end
      run_for(5000);
      expect_clean($sformatf("round %0d overlapping resets", round));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sync_gray testbench failed");
    $finish;
  end

endmodule
