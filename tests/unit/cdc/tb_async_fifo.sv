`timescale 1ps/1ps

module tb_async_fifo;

  localparam int WIDTH = 32;
  localparam int DEPTH = 16;
`ifdef FIFO_OUTPUT_STAGE
  localparam bit OUTPUT_STAGE = 1'b1;
`else
  localparam bit OUTPUT_STAGE = 1'b0;
`endif

  `include "scoreboard.svh"

  // clocks and resets
  logic write_run = 1'b1, read_run = 1'b1;
  logic wr_clk, rd_clk;
  logic write_reset_request = 1'b1, read_reset_request = 1'b1;
  logic wr_rst, rd_rst;

  clock_source #(.PERIOD(8000.0)) write_clock (.run(write_run), .clk(wr_clk));
  clock_source #(.PERIOD(8889.0)) read_clock  (.run(read_run),  .clk(rd_clk));

  reset_sync write_reset (.clk(wr_clk), .rst_in(write_reset_request), .rst_out(wr_rst));
  reset_sync read_reset  (.clk(rd_clk), .rst_in(read_reset_request),  .rst_out(rd_rst));

  // device
  logic                     wr_en, rd_en, wr_full, rd_empty, rd_restart;
  logic [WIDTH-1:0]         wr_data, rd_data;
  logic [$clog2(DEPTH):0]   wr_level, rd_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_STAGE(OUTPUT_STAGE)) dut (.*);

  // traffic
  int write_percent = 70;
  int read_percent  = 80;
  logic [WIDTH-1:0] next_sequence = '0;
  logic [WIDTH-1:0] restart_sequence = '0;

  assign wr_data = next_sequence;

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full)
      next_sequence <= next_sequence + 1;
    if (dut.wr_clear)
      restart_sequence <= next_sequence;
    wr_en <= $urandom_range(99) < write_percent;
  end

  always @(posedge rd_clk)
    rd_en <= $urandom_range(99) < read_percent;

  // scoreboard
  logic [WIDTH-1:0] last_read;
  bit   read_restarted = 1'b1;
  int   order_errors = 0, stale_errors = 0, reads = 0, reads_since_mark = 0;
  int   level_errors = 0, unknown_errors = 0;

  always @(posedge rd_clk) begin
    if (rd_restart)
      read_restarted = 1'b1;
    if (rd_en && !rd_empty) begin
      if (read_restarted) begin
        if (rd_data !== restart_sequence) begin
          stale_errors++;
          if (stale_errors < 5)
            $display("  first word after restart %0d, expected %0d at %0t", rd_data, restart_sequence, $time);
        end
      end else if (rd_data !== last_read + 1) begin
        order_errors++;
        if (order_errors < 5)
          $display("  read %0d after %0d at %0t", rd_data, last_read, $time);
      end
      last_read      = rd_data;
      read_restarted = 1'b0;
      reads++;
      reads_since_mark++;
    end
    if (rd_level > DEPTH + 1 + OUTPUT_STAGE)
      level_errors++;
    if (!rd_rst && ($isunknown(rd_empty) || $isunknown(rd_level)))
      unknown_errors++;
  end

  always @(posedge wr_clk) begin
    if (wr_level > DEPTH)
      level_errors++;
    if (!wr_rst && ($isunknown(wr_full) || $isunknown(wr_level)))
      unknown_errors++;
  end

  // a port must refuse transfers while the far domain is in reset
  int write_open_errors = 0, read_open_errors = 0;
  int read_reset_age = 0, write_reset_age = 0;

  always @(posedge wr_clk) begin
    read_reset_age = rd_rst ? read_reset_age + 1 : 0;
    if (read_reset_age > 4 && !wr_full)
      write_open_errors++;
  end

  always @(posedge rd_clk) begin
    write_reset_age = wr_rst ? write_reset_age + 1 : 0;
    if (write_reset_age > 4 && (!rd_empty || !rd_restart))
      read_open_errors++;
    if (rd_restart && !rd_empty)
      read_open_errors++;
  end

  // scenario steps
  task automatic run_for(input real nanoseconds);
    #(nanoseconds * 1000.0);
  endtask

  task automatic expect_clean(input string what);
    check(order_errors == 0, {what, ": words in order"});
    check(stale_errors == 0, {what, ": nothing stale after restart"});
    check(write_open_errors == 0 && read_open_errors == 0, {what, ": ports closed during far reset"});
    check(level_errors == 0 && unknown_errors == 0, {what, ": levels in range and known"});
    check(reads_since_mark > 0, {what, ": traffic resumed"});
    order_errors = 0;
    stale_errors = 0;
    write_open_errors = 0;
    read_open_errors = 0;
    level_errors = 0;
    unknown_errors = 0;
    reads_since_mark = 0;
  endtask

  task automatic pulse_reset(input bit write_side, input real nanoseconds);
    if (write_side)
      write_reset_request = 1'b1;
    else
      read_reset_request = 1'b1;
    run_for(nanoseconds);
    if (write_side)
      write_reset_request = 1'b0;
    else
      read_reset_request = 1'b0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("swap")) begin
      write_clock.nominal = 8889.0;
      read_clock.nominal  = 8000.0;
    end

    // power up, resets released at different times
    run_for(200);
    read_reset_request = 1'b0;
    run_for(137);
    write_reset_request = 1'b0;
    run_for(20000);
    expect_clean("power-up and traffic");

    for (int round = 0; round < 4; round++) begin
      pulse_reset(1'b1, 5 + $urandom_range(200));
      run_for(8000 + $urandom_range(4000));
      expect_clean($sformatf("round %0d write reset alone", round));

      pulse_reset(1'b0, 5 + $urandom_range(200));
      run_for(8000 + $urandom_range(4000));
      expect_clean($sformatf("round %0d read reset alone", round));

      // write clock stops while its domain is held in reset
      write_reset_request = 1'b1;
      run_for(30);
      write_run = 1'b0;
      run_for(2000 + $urandom_range(1000));
      write_run = 1'b1;
      run_for(500);
      write_reset_request = 1'b0;
      run_for(8000);
      expect_clean($sformatf("round %0d write clock stopped in reset", round));

      read_reset_request = 1'b1;
      run_for(30);
      read_run = 1'b0;
      run_for(2000 + $urandom_range(1000));
      read_run = 1'b1;
      run_for(500);
      read_reset_request = 1'b0;
      run_for(8000);
      expect_clean($sformatf("round %0d read clock stopped in reset", round));

      // a second reset lands while the first restart is still in progress
      for (int gap = 0; gap < 12; gap++) begin
        pulse_reset(gap[0], 3 + $urandom_range(20));
        run_for(10 + 9 * gap);
        pulse_reset(!gap[0], 3 + $urandom_range(20));
        run_for(600 + $urandom_range(400));
      end
      run_for(6000);
      expect_clean($sformatf("round %0d overlapping resets", round));

      // both at once, released apart
      write_reset_request = 1'b1;
      read_reset_request  = 1'b1;
      run_for(100);
      write_reset_request = 1'b0;
      run_for($urandom_range(100));
      read_reset_request  = 1'b0;
      run_for(8000);
      expect_clean($sformatf("round %0d both resets", round));

      // full and empty phases
      write_percent = 95;
      read_percent  = 20;
      run_for(6000);
      write_percent = 20;
      read_percent  = 95;
      run_for(6000);
      write_percent = 70;
      read_percent  = 80;
      run_for(2000);
      expect_clean($sformatf("round %0d full and empty", round));
    end

    // drain: everything written since the last restart comes out
    write_percent = 0;
    run_for(3000);
    read_percent = 100;
    run_for(3000);
    check(rd_empty && last_read == next_sequence - 1, "drain: last word delivered");
    check(reads > 10000, $sformatf("enough traffic (%0d reads)", reads));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "async_fifo testbench failed");
    $finish;
  end

endmodule
