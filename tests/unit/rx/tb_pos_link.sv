`timescale 1ns / 1ps

module tb_pos_link;

  logic        pos_clk = 1'b0;
  logic        proc_clk = 1'b0;
  logic        pos_reset = 1'b1;
  logic        proc_reset = 1'b1;
  logic [3:0]  pos_bits = '0;
  logic [15:0] tbase = '0;
  logic        sample_read;
  logic [71:0] sample_data;
  logic        sample_empty;
  logic        locked, sample_overflow;
  logic [1:0]  stat_addr = '0;
  logic [31:0] stat_data;

  pos_link dut (
    .pos_clk(pos_clk), .pos_reset(pos_reset), .pos_bits(pos_bits),
    .proc_clk(proc_clk), .proc_reset(proc_reset), .tbase(tbase),
    .sample_read(sample_read), .sample_data(sample_data), .sample_empty(sample_empty),
    .locked(locked), .sample_overflow(sample_overflow), .sample_crowded(),
    .stat_addr(stat_addr), .stat_data(stat_data)
  );

  always #2.500 pos_clk = ~pos_clk;
  always #4.447 proc_clk = ~proc_clk;
  always @(posedge proc_clk) tbase <= tbase + 1;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // sample n carries counter n, Y and X derived from n; a dropped sample is sent with a bad CRC
  function automatic logic [79:0] sample_bits(input int n, input bit bad);
    logic [79:0] s;
    logic [15:0] crc;
    s[79:72] = 8'hB5;
    s[71:68] = 4'(n);
    s[67:40] = 28'(n * 1237 + 5);
    s[39:16] = 24'(n * 71 - 9000);
    crc = 16'hFFFF;
    for (int i = 79; i >= 16; i--)
      crc = (crc[15] ^ s[i]) ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    s[15:0] = bad ? ~crc : crc;
    return s;
  endfunction

  int          drop_from = -1;
  int          drop_to = -1;
  longint      pair_count = 0;
  logic [15:0] sent_tbase [4096];

  always @(negedge pos_clk) begin
    int          n, k;
    logic [79:0] s;
    n = int'((pair_count + 7) / 20);
    k = int'((pair_count + 7) % 20);
    s = sample_bits(n, n >= drop_from && n < drop_to);
    pos_bits = {s[39 - 2 * k], s[38 - 2 * k], s[79 - 2 * k], s[78 - 2 * k]};
    if (k == 19) sent_tbase[n % 4096] = tbase;
    pair_count++;
  end

  int overflow_pulses = 0;
  always @(posedge proc_clk) if (sample_overflow) overflow_pulses++;

  bit resumed = 0;

  // proc side reader
  int   taken = 0;
  int   last = -1;
  int   order_errors = 0;
  int   content_errors = 0;
  int   latency;
  int   latency_low = 1000;
  int   latency_high = -1000;
  logic read_enable = 1'b1;

  assign sample_read = read_enable && !sample_empty;

  always @(posedge proc_clk)
    if (sample_read) begin
      int          n;
      logic [79:0] expected;
      n = last + 1;
      expected = sample_bits(n, 0);
      while (sample_data[55:0] != expected[71:16] && n < last + 200) begin
        n++;
        expected = sample_bits(n, 0);
      end
      if (n >= last + 200) content_errors++;
      else begin
        if (last >= 0 && n != last + 1 && !(n - 1 >= drop_from && n - 1 < drop_to + 50) && !resumed) order_errors++;
        latency = int'($signed(16'(sample_data[71:56] - sent_tbase[n % 4096])));
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
        last = n;
        resumed = 0;
      end
      taken++;
    end

  task automatic stat_read(input logic [1:0] address, output logic [31:0] value);
    @(negedge pos_clk);
    stat_addr = address;
    repeat (2) @(negedge pos_clk);
    value = stat_data;
  endtask

  int taken_before;

  initial begin
    logic [31:0] value;
    repeat (5) @(negedge proc_clk);
    proc_reset = 1'b0;
    repeat (3) @(negedge pos_clk);
    pos_reset = 1'b0;

    // lock within the 40-offset hunt
    repeat (2000) @(negedge pos_clk);
    check(locked && taken > 40 && content_errors == 0 && order_errors == 0,
          $sformatf("locked %0d, %0d samples, content %0d, order %0d", locked, taken, content_errors, order_errors));
    stat_read(2'd0, value);
    check(value >= 32'(taken) && value <= 32'(taken) + 2, $sformatf("good samples %0d, %0d taken", value, taken));

    // a burst of bad samples loses the link, which relocks
    drop_from = int'((pair_count + 7) / 20) + 5;
    drop_to = drop_from + 6;
    repeat (400) @(negedge pos_clk);
    check(!locked, "lost after four bad samples");
    repeat (2000) @(negedge pos_clk);
    check(locked && content_errors == 0, $sformatf("relocked %0d, content %0d", locked, content_errors));
    stat_read(2'd2, value);
    check(value == 1, $sformatf("losses %0d", value));
    stat_read(2'd1, value);
    check(value >= 4 && value <= 6, $sformatf("bad or missed %0d", value));

    // position reset alone, a counter read in the first cycle after it
    @(negedge pos_clk);
    stat_addr = 2'd0;
    pos_reset = 1'b1;
    repeat (30) @(negedge pos_clk);
    pos_reset = 1'b0;
    @(posedge pos_clk);
    #0.1 check(stat_data == 0, $sformatf("counter read in the first cycle after the position reset: %0d", stat_data));
    #1 check(!locked, "lock cleared by the position reset");
    resumed = 1;
    repeat (2000) @(negedge pos_clk);
    check(locked && content_errors == 0 && order_errors == 0, "relocked after the position reset");

    // proc reset alone, a read in the first cycle after it; the framer hunts again
    taken_before = taken;
    @(negedge proc_clk);
    stat_addr = 2'd0;
    proc_reset = 1'b1;
    repeat (20) @(negedge proc_clk);
    proc_reset = 1'b0;
    #0.1 check(sample_empty && !locked, "sample FIFO empty and lock clear in the first cycle after the proc reset");
    @(posedge proc_clk);
    #0.1 check(stat_data == 0, $sformatf("counter read in the first cycle after the proc reset: %0d", stat_data));
    resumed = 1;
    repeat (2000) @(negedge pos_clk);
    check(locked && taken > taken_before + 40 && content_errors == 0 && order_errors == 0,
          $sformatf("samples after the proc reset %0d, content %0d, order %0d", taken - taken_before, content_errors, order_errors));

    // a stalled reader overflows the sample FIFO
    read_enable = 1'b0;
    repeat (12000) @(negedge pos_clk);
    read_enable = 1'b1;
    resumed = 1;
    repeat (200) @(negedge pos_clk);
    check(overflow_pulses > 0 && content_errors == 0, $sformatf("%0d overflow events", overflow_pulses));

    check(latency_high - latency_low <= 2, $sformatf("sample stamps %0d to %0d cycles", latency_low, latency_high));
    $display("sample stamp latency %0d to %0d proc_clk cycles", latency_low, latency_high);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
