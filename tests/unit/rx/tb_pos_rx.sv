`timescale 1ns / 1ps

module tb_pos_rx;

  localparam int MAX_BITS    = 20000;
  localparam int MAX_SAMPLES = 400;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        word_valid = 1'b0;
  logic [7:0]  word = '0;
  logic [15:0] tbase = '0;
  logic        sample_room = 1'b1;
  logic        sample_write;
  logic [71:0] sample_data;
  logic        locked, overflow;
  logic [31:0] sample_count, error_count, loss_count;

  pos_rx dut (
    .proc_clk(clk), .clear(reset), .word_valid(word_valid), .word(word), .tbase(tbase),
    .sample_room(sample_room), .sample_write(sample_write), .sample_data(sample_data),
    .locked(locked), .overflow(overflow),
    .sample_count(sample_count), .error_count(error_count), .loss_count(loss_count)
  );

  always #4.444 clk = ~clk;
  always @(posedge clk) tbase <= tbase + 16'd1;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  logic [31:0] rng = 32'hC0FF_EE11;
  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // two-lane serializer model
  logic        lane0 [MAX_BITS];
  logic        lane1 [MAX_BITS];
  int          length;
  int          sent;
  logic [3:0]  next_counter;
  logic [71:0] sent_word [MAX_SAMPLES];
  int          sent_end [MAX_SAMPLES];
  logic        sent_good [MAX_SAMPLES];

  task automatic put_sample(input int corrupt);
    logic [79:0] s;
    logic [15:0] crc;
    s[79:72] = 8'hB5;
    s[71:68] = next_counter;
    s[67:40] = 28'(random32());
    s[39:16] = 24'(random32());
    crc = 16'hFFFF;
    for (int i = 79; i >= 16; i--)
      crc = (crc[15] ^ s[i]) ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    s[15:0] = crc;
    if (corrupt == 1) s[50] = !s[50];
    if (corrupt == 2) s[75] = !s[75];
    sent_word[sent] = {16'h0, s[71:16]};
    sent_good[sent] = corrupt == 0;
    sent_end[sent] = length + 39;
    sent++;
    next_counter++;
    for (int i = 0; i < 40; i++) begin
      lane0[length] = s[79 - i];
      lane1[length] = s[39 - i];
      length++;
    end
  endtask

  task automatic put_samples(input int n);
    for (int i = 0; i < n; i++) put_sample(0);
  endtask

  task automatic put_random(input int n);
    for (int i = 0; i < n; i++) begin
      lane0[length] = random32() & 1;
      lane1[length] = random32() & 1;
      length++;
    end
  endtask

  task automatic new_stream();
    length = 0;
    sent = 0;
    next_counter = 4'(random32());
  endtask

  // capture
  logic [71:0] got [MAX_SAMPLES];
  int          got_count;
  int          overflows;

  always @(posedge clk) begin
    if (sample_write && got_count < MAX_SAMPLES) got[got_count++] = sample_data;
    if (overflow) overflows++;
  end

  int not_ready_from, not_ready_to;
  int reset_delay;
  // words come at most one per cycle; with gaps on, a word is left out of about one cycle in
  // eight, near the rate of 100 M words per second against 112.5 MHz
  bit gaps;
  int word_cycle [MAX_BITS / 4 + 2];

  // word of bits p to p + 3 of both lanes, in the order that the capture gathers them
  function automatic logic [7:0] word_at(input int p);
    logic [7:0] result;
    for (int i = 0; i < 4; i++) begin
      result[7 - 4 * (i / 2) - i % 2] = p + i < length ? lane1[p + i] : 1'b0;
      result[5 - 4 * (i / 2) - i % 2] = p + i < length ? lane0[p + i] : 1'b0;
    end
    return result;
  endfunction

  task automatic run_stream();
    reset = 1'b1;
    got_count = 0;
    overflows = 0;
    word_valid = 1'b0;
    repeat (3 + reset_delay) @(negedge clk);
    reset = 1'b0;
    for (int p = 0; p < length + 8; p += 4) begin
      @(negedge clk);
      while (gaps && random32() % 8 == 0) begin
        word_valid = 1'b0;
        @(negedge clk);
      end
      word_valid = 1'b1;
      word = word_at(p);
      word_cycle[p / 4] = int'(tbase);
      sample_room = !(p >= not_ready_from && p < not_ready_to);
    end
    @(negedge clk);
    word_valid = 1'b0;
    repeat (30) @(negedge clk);
    not_ready_from = -1;
    not_ready_to = -1;
  endtask

  // captured samples must be a run of sent samples with a constant stamp latency
  int matched [MAX_SAMPLES];
  int latency_first;
  bit latency_ok;

  task automatic match_samples(output int mismatches);
    int search;
    mismatches = 0;
    search = 0;
    latency_ok = 1;
    for (int k = 0; k < got_count; k++) begin
      int j;
      j = -1;
      for (int s = search; s < sent; s++)
        if (sent_good[s] && got[k][55:0] == sent_word[s][55:0]) begin
          j = s;
          break;
        end
      matched[k] = j;
      if (j < 0) begin
        mismatches++;
        continue;
      end
      search = j + 1;
      if (k == 0) latency_first = int'(got[k][71:56]) - word_cycle[sent_end[j] / 4];
      else if (int'(got[k][71:56]) - word_cycle[sent_end[j] / 4] != latency_first) latency_ok = 0;
    end
  endtask

  int mismatches;
  int worst_lock;

  initial begin
    not_ready_from = -1;
    not_ready_to = -1;
    reset_delay = 0;

    for (int pass = 0; pass < 2; pass++) begin
      gaps = pass == 1;
      $display("words %s", gaps ? "with gaps" : "in every cycle");

      // every bit offset
      worst_lock = 0;
      for (int o = 0; o < 40; o++) begin
        bit consecutive;
        new_stream();
        put_random(o);
        put_samples(60);
        reset_delay = random32() % 20;
        run_stream();
        match_samples(mismatches);
        consecutive = 1;
        for (int k = 1; k < got_count; k++)
          if (matched[k] != matched[k - 1] + 1) consecutive = 0;
        check(mismatches == 0 && got_count > 0 && consecutive && matched[got_count - 1] == 59,
              $sformatf("offset %0d: %0d samples, %0d mismatches", o, got_count, mismatches));
        check(latency_ok && latency_first >= 0 && latency_first <= 4,
              $sformatf("offset %0d: stamp latency %0d", o, latency_first));
        check(sample_count == 32'(got_count) && error_count == 0 && loss_count == 0,
              $sformatf("offset %0d: counters %0d %0d %0d", o, sample_count, error_count, loss_count));
        if (got_count > 0 && matched[0] > worst_lock) worst_lock = matched[0];
      end
      check(worst_lock <= 43, $sformatf("lock within 43 sample periods, worst %0d", worst_lock));
      $display("bit offsets: first sample written at most %0d sample periods after the first", worst_lock);

      // bad samples and a counter gap inside lock
      new_stream();
      put_samples(50);
      put_sample(1);
      put_samples(3);
      put_sample(2);
      put_sample(1);
      put_sample(1);
      put_samples(3);
      next_counter++;
      put_samples(10);
      reset_delay = 0;
      run_stream();
      match_samples(mismatches);
      check(mismatches == 0 && loss_count == 0 && error_count == 4 + 1,
            $sformatf("bad samples: mismatches %0d losses %0d errors %0d", mismatches, loss_count, error_count));
      check(got_count > 0 && matched[got_count - 1] == sent - 1 && got_count == sent - matched[0] - 4,
            $sformatf("bad samples: %0d written", got_count));

      // dropped bursts, relock at another offset
      worst_lock = 0;
      for (int b = 0; b < 10; b++) begin
        int resume;
        int relock;
        new_stream();
        put_samples(50);
        put_random(200 + random32() % 800);
        resume = sent;
        put_samples(60);
        reset_delay = random32() % 20;
        run_stream();
        match_samples(mismatches);
        relock = -1;
        for (int k = 0; k < got_count; k++)
          if (matched[k] >= resume) begin
            relock = matched[k] - resume;
            for (int i = k + 1; i < got_count; i++)
              if (matched[i] != matched[i - 1] + 1) relock = 1000;
            break;
          end
        check(mismatches == 0 && loss_count == 1 && locked && relock >= 1 && relock <= 43,
              $sformatf("burst %0d: mismatches %0d losses %0d relock %0d", b, mismatches, loss_count, relock));
        if (relock > worst_lock) worst_lock = relock;
      end
      $display("dropped bursts: relock within %0d sample periods", worst_lock);

      // four missing samples lose the link, three do not
      for (int n = 3; n <= 4; n++) begin
        new_stream();
        put_samples(50);
        for (int i = 0; i < n; i++) put_sample(1);
        put_samples(50);
        reset_delay = 0;
        run_stream();
        check(loss_count == 32'(n - 3) && locked, $sformatf("%0d bad samples: losses %0d", n, loss_count));
      end

      // sample FIFO without room
      new_stream();
      put_samples(60);
      not_ready_from = sent_end[50] + 20;
      not_ready_to = sent_end[52] + 20;
      reset_delay = 0;
      run_stream();
      match_samples(mismatches);
      check(mismatches == 0 && overflows == 2 && sample_count == 32'(got_count + 2),
            $sformatf("overflow: %0d overflows, %0d written, %0d counted", overflows, got_count, sample_count));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
