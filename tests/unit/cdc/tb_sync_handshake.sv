`timescale 1ps/1ps

module tb_sync_handshake;

  localparam int TIMEOUT = 64;

  `include "scoreboard.svh"

  logic src_run = 1'b1, dst_run = 1'b1;
  logic src_clk, dst_clk;
  logic src_reset_request = 1'b1, dst_reset_request = 1'b1;
  logic src_rst, dst_rst;

  clock_source #(.PERIOD(8889.0)) source_clock      (.run(src_run), .clk(src_clk));
  clock_source #(.PERIOD(8000.0)) destination_clock (.run(dst_run), .clk(dst_clk));

  reset_sync source_reset      (.clk(src_clk), .rst_in(src_reset_request), .rst_out(src_rst));
  reset_sync destination_reset (.clk(dst_clk), .rst_in(dst_reset_request), .rst_out(dst_rst));

  logic        src_valid, src_ready, src_write, src_done, src_error, src_timeout;
  logic [3:0]  src_address;
  logic [31:0] src_write_data, src_read_data;
  logic        dst_request, dst_write, dst_response;
  logic [3:0]  dst_address;
  logic [31:0] dst_write_data, dst_read_data;

  logic dst_busy;

  sync_handshake #(.ADDRESS_WIDTH(4), .DATA_WIDTH(32), .TIMEOUT(TIMEOUT)) dut (.*);

  // far register file, answering after a random delay
  logic [31:0] registers [16];
  int          answer_in = -1;

  always @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_response <= 1'b0;
      answer_in    = -1;
    end else begin
      dst_response <= 1'b0;
      if (answer_in == 0) begin
        dst_response  <= 1'b1;
        dst_read_data <= registers[dst_address];
        if (dst_write)
          registers[dst_address] = dst_write_data;
      end
      if (answer_in >= 0)
        answer_in = answer_in - 1;
      if (dst_request)
        answer_in = $urandom_range(3);
    end

  // requester, with a record of the access in flight
  bit          enable = 1'b0;
  bit          issue_now = 1'b0;
  bit          outstanding = 1'b0;
  bit          executed = 1'b0;
  logic        pending_write;
  logic [3:0]  pending_address;
  logic [31:0] pending_data, expected_read;
  bit          aborted = 1'b0, far_cleared = 1'b0;
  logic        aborted_write;
  logic [3:0]  aborted_address;
  logic [31:0] aborted_data;
  int          completions = 0, errors = 0, timeouts = 0, wait_cycles = 0;
  int          wrong_data = 0, stale = 0, double = 0, lost = 0, slow = 0;

  always @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      src_valid   <= 1'b0;
      if (outstanding) begin
        // the access in flight may still run at the far end until it is cleared
        aborted         = 1'b1;
        far_cleared     = 1'b0;
        aborted_write   = pending_write;
        aborted_address = pending_address;
        aborted_data    = pending_data;
      end
      outstanding = 1'b0;
    end else begin
      if (src_valid && src_ready) begin
        src_valid       <= 1'b0;
        outstanding     = 1'b1;
        executed        = 1'b0;
        pending_write   = src_write;
        pending_address = src_address;
        pending_data    = src_write_data;
        wait_cycles     = 0;
      end else if (!src_valid && !outstanding && (issue_now || (enable && $urandom_range(3) == 0))) begin
        issue_now      = 1'b0;
        src_valid      <= 1'b1;
        src_write      <= $urandom_range(1);
        src_address    <= $urandom_range(15);
        src_write_data <= $urandom;
      end
      if (outstanding)
        wait_cycles++;
      if (src_done) begin
        completions++;
        if (src_error)
          errors++;
        if (src_timeout)
          timeouts++;
        if (!src_error && !executed)
          lost++;
        if (!src_error && !pending_write && src_read_data !== expected_read)
          wrong_data++;
        if (!src_timeout && wait_cycles > TIMEOUT + 8)
          slow++;
        outstanding = 1'b0;
      end
    end

  // every execution at the far end belongs to the access in flight
  function automatic bit same_access(input logic write, input logic [3:0] address, input logic [31:0] data);
    return dst_write === write && dst_address === address && (!write || dst_write_data === data);
  endfunction

  // the strobe seen at an edge was decided at the previous one, so the clear
  // is noted after the check
  always @(posedge dst_clk) begin
    if (dst_request) begin
      if (outstanding && same_access(pending_write, pending_address, pending_data)) begin
        if (executed)
          double++;
        executed      = 1'b1;
        expected_read = registers[dst_address];
      end else if (aborted && !far_cleared && same_access(aborted_write, aborted_address, aborted_data))
        aborted = 1'b0;
      else begin
        stale++;
        $display("  far end executed an access that is not in flight at %0t", $time);
      end
    end
    if (dut.dst_clear)
      far_cleared = 1'b1;
  end

  task automatic run_for(input real nanoseconds);
    #(nanoseconds * 1000.0);
  endtask

  task automatic expect_clean(input string what, input bit want_errors);
    check(wrong_data == 0 && lost == 0, {what, ": read data correct, successes executed"});
    check(stale == 0 && double == 0, {what, ": nothing stale or repeated at the far end"});
    check(slow == 0, {what, ": every access finished within the timeout"});
    check(completions > 0 && (want_errors || errors == 0),
          $sformatf("%s: %0d accesses, %0d errors, %0d timeouts", what, completions, errors, timeouts));
    completions = 0;
    errors      = 0;
    timeouts    = 0;
    wrong_data  = 0;
    lost        = 0;
    stale       = 0;
    double      = 0;
    slow        = 0;
  endtask

  // accesses from the cycle after a reset ends: refusals are allowed until
  // the crossing is open, then the first accepted access must be right
  task automatic first_after_reset(input string what);
    int refused = 0;
    bit done_ok = 1'b0;
    enable = 1'b0;
    for (int k = 0; k < 40 && !done_ok; k++) begin
      while (src_valid || outstanding)
        @(posedge src_clk);
      issue_now = 1'b1;
      @(posedge src_clk);
      while (issue_now || src_valid || outstanding)
        @(posedge src_clk);
      if (errors > refused)
        refused++;
      else
        done_ok = 1'b1;
    end
    check(done_ok && refused < 10, $sformatf("%s: %0d refused before the first success", what, refused));
    expect_clean(what, 1'b1);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("swap")) begin
      source_clock.nominal      = 8000.0;
      destination_clock.nominal = 8889.0;
    end
    for (int i = 0; i < 16; i++)
      registers[i] = i;

    run_for(100);
    dst_reset_request = 1'b0;
    run_for(40);
    src_reset_request = 1'b0;
    run_for(300);
    enable = 1'b1;
    run_for(20000);
    expect_clean("power-up traffic", 1'b0);

    for (int round = 0; round < 5; round++) begin
      // resets in mid-traffic abort the access in flight
      for (int k = 0; k < 8; k++) begin
        run_for(300 + $urandom_range(700));
        if (k[0])
          src_reset_request = 1'b1;
        else
          dst_reset_request = 1'b1;
        run_for(3 + $urandom_range(80));
        src_reset_request = 1'b0;
        dst_reset_request = 1'b0;
      end
      run_for(3000);
      expect_clean($sformatf("round %0d mid-traffic resets", round), 1'b1);

      // far domain in reset: accesses are refused, never hung
      dst_reset_request = 1'b1;
      run_for(2000);
      check(errors > 0 && stale == 0 && slow == 0, $sformatf("round %0d far reset: %0d refused", round, errors));
      enable = 1'b0;
      run_for(200);
      expect_clean($sformatf("round %0d far reset", round), 1'b1);
      dst_reset_request = 1'b0;
      @(negedge dst_rst);
      first_after_reset($sformatf("round %0d first access after far reset", round));

      src_reset_request = 1'b1;
      run_for(200);
      src_reset_request = 1'b0;
      @(negedge src_rst);
      first_after_reset($sformatf("round %0d first access after own reset", round));

      // far clock stops: the access times out, then the far domain is held
      // in reset until its clock runs again, as the clock monitor does
      enable = 1'b1;
      run_for(1000);
      expect_clean($sformatf("round %0d traffic before far clock stops", round), 1'b0);
      wait (outstanding && dut.src_state == dut.WAIT && !dut.request_seen && !dut.active);
      dst_run     = 1'b0;
      completions = 0;
      errors      = 0;
      timeouts    = 0;
      run_for(TIMEOUT * 9.0 + 1000);
      check(timeouts > 0 && errors == completions && slow == 0,
            $sformatf("round %0d far clock stopped: %0d timeouts, %0d refused, none hung", round, timeouts, errors - timeouts));
      dst_reset_request = 1'b1;
      run_for(100);
      dst_run = 1'b1;
      run_for(500);
      enable = 1'b0;
      run_for(200);
      expect_clean($sformatf("round %0d far clock stopped", round), 1'b1);
      dst_reset_request = 1'b0;
      @(negedge dst_rst);
      first_after_reset($sformatf("round %0d first access after far clock returns", round));

      enable = 1'b1;
      run_for(10000);
      expect_clean($sformatf("round %0d steady traffic", round), 1'b0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sync_handshake testbench failed");
    $finish;
  end

endmodule
