`timescale 1ns / 1ps

module tb_link_rx_side;

  localparam logic [9:0] SYNC = 10'h305;
  localparam logic [9:0] IDLE = 10'h0FA;
  localparam int WORDS = 60000;

  logic            rx_clk = 1'b0;
  logic            proc_clk = 1'b0;
  logic            rx_reset = 1'b1;
  logic            proc_reset = 1'b1;
  logic            intake_reset = 1'b1;
  logic [31:0]     rx_bits = '0;
  logic [15:0]     tbase = '0;
  logic [7:0]      intake_resets;
  logic [8*18-1:0] line_word;
  logic [7:0]      line_valid;
  logic [7:0]      header_taken;
  logic [7:0]      locked, lost;
  logic [2:0]      scan_link;
  logic [19:0]     scan_counts;

  link_rx_side dut (
    .rx_clk(rx_clk), .rx_reset(rx_reset), .rx_bits(rx_bits),
    .proc_clk(proc_clk), .proc_reset(proc_reset), .tbase(tbase),
    .intake_reset(intake_resets), .line_word(line_word), .line_valid(line_valid), .header_taken(header_taken),
    .locked(locked), .lost(lost),
    .scan_link(scan_link), .scan_counts(scan_counts)
  );

  // the counter unit reads this side as the left one, and the right side stays in reset
  logic        count_read = 1'b0;
  logic [6:0]  count_addr = '0;
  logic [31:0] count_data;
  logic        overflow_event;
  logic [5:0]  both_links;

  counter_unit counters (
    .proc_clk(proc_clk), .proc_reset(proc_reset),
    .rx_clk({rx_clk, rx_clk}), .rx_reset({1'b1, rx_reset}),
    .scan_link(both_links), .scan_counts({20'd0, scan_counts}),
    .link_locked({8'd0, locked}), .link_lost({8'd0, lost}),
    .count_read(count_read), .count_addr(count_addr), .count_data(count_data),
    .overflow_event(overflow_event)
  );

  assign scan_link = both_links[2:0];

  localparam logic [2:0] STATUS = 3'd0;
  localparam logic [2:0] LINES = 3'd1;
  localparam logic [2:0] CRC_ERRORS = 3'd2;
  localparam logic [2:0] OVERFLOWS = 3'd6;

  // line events of each receiver, the reference for the counts
  int line_events [8];

  logic [3:0] rx_offset [8];
  logic [7:0] fifo_empty;

  for (genvar b = 0; b < 8; b++) begin : reference
    initial line_events[b] = 0;
    always @(posedge rx_clk)
      if (dut.beamlet[b].receiver.line_event) line_events[b]++;
    assign rx_offset[b] = dut.beamlet[b].receiver.offset;
    assign fifo_empty[b] = dut.beamlet[b].fifo_empty;
  end

  // the two clocks drift against each other
  always #4.000 rx_clk = ~rx_clk;
  always #4.447 proc_clk = ~proc_clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  logic [31:0] rng = 32'h0BAD_F00D;
  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [9:0] w);
    for (int i = 9; i >= 0; i--)
      crc = (crc[15] ^ w[i]) ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  // word streams: every pixel is a function of beamlet, line number and column
  function automatic logic [9:0] pixel(input int b, input logic [9:0] number, input int c);
    return 10'((b * 97 + int'(number) * 31 + c * 7) ^ (c << 3));
  endfunction

  logic [9:0] words [8][WORDS];
  int         offset_bits [8];

  initial begin
    for (int b = 0; b < 8; b++) begin
      int w;
      logic [9:0] number;
      w = 0;
      number = 10'(b * 100);
      offset_bits[b] = random32() % 10;
      while (w + 140 < WORDS) begin
        logic [15:0] crc;
        words[b][w++] = SYNC;
        words[b][w++] = number;
        crc = crc_word(16'hFFFF, number);
        for (int c = 0; c < 128; c++) begin
          words[b][w] = pixel(b, number, c);
          crc = crc_word(crc, words[b][w]);
          w++;
        end
        words[b][w++] = {2'b00, crc[15:8]};
        words[b][w++] = {2'b00, crc[7:0]};
        words[b][w++] = IDLE;
        if (random32() % 3 == 0) words[b][w++] = IDLE;
        number++;
      end
      while (w < WORDS) words[b][w++] = IDLE;
    end
  end

  // serializers, four bits per rx_clk cycle, each beamlet at its own bit offset
  // the time base when the last bit of each SYNC leaves, per beamlet and line number
  longint      bit_count = 0;
  logic [15:0] sent_tbase [8][1024];

  always @(negedge rx_clk) begin
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 4; i++) begin
        longint position;
        int     w;
        position = bit_count + 4 * 40 + i - offset_bits[b];
        w = (position / 10) % WORDS;
        rx_bits[4 * b + 3 - i] = words[b][w][9 - position % 10];
        if (position % 10 == 9 && words[b][w] == SYNC) sent_tbase[b][words[b][(w + 1) % WORDS]] = tbase;
      end
    bit_count += 4;
  end

  always @(posedge proc_clk) tbase <= tbase + 1;

  // proc side: a resampler intake per beamlet takes the words, and the words that it takes are parsed
  int          word_index [8];
  logic [9:0]  line_pixels [8][128];
  logic [15:0] line_stamp [8];
  int          lines_read [8];
  int          lines_first [8];
  int          format_errors = 0;
  int          lines_cut [8];
  int          latency;
  int          latency_low = 1000;
  int          latency_high = -1000;
  int          content_errors = 0;
  int          protocol_errors = 0;
  logic        read_enable = 1'b1;
  logic [7:0]  fifo_read;
  logic [17:0] fifo_data [8];

  assign intake_resets = {8{intake_reset}};

  for (genvar b = 0; b < 8; b++) begin : reader
    logic        query_valid;
    logic [15:0] query_stamp;
    logic [2:0]  answer_delay = '0;
    logic        answer_valid;

    // one query at a time, answered a few cycles after it is taken; a slow reader holds every header
    // through the history protection
    always @(posedge proc_clk)
      if (intake_reset) begin
        answer_delay <= '0;
        answer_valid <= 1'b0;
      end else begin
        answer_valid <= answer_delay == 3'd1;
        if (answer_delay != 3'd0) answer_delay <= answer_delay - 3'd1;
        else if (query_valid) answer_delay <= 3'(1 + random32() % 6);
      end

    resampler_intake intake (
      .clk(proc_clk), .reset(intake_reset), .tbase({16'd0, tbase}), .offset(10'd0), .gain(16'h4000),
      .link_ok(1'b1), .swath_start(1'b0),
      .sender_reset(proc_reset), .line_word(line_word[18 * b +: 18]), .line_valid(line_valid[b]),
      .header_taken(header_taken[b]),
      .query_valid(query_valid), .query_stamp(query_stamp), .query_ready(answer_delay == 3'd0),
      .answer_valid(answer_valid), .answer_y('0), .answer_x('0), .answer_invalid(1'b0),
      .history_write(), .history_address(), .history_data(),
      .line_slot(3'd0), .line_y(), .line_dx8(), .line_clamped(), .line_bad(), .line_position_invalid(),
      .line_done(), .history_start(), .history_valid(), .history_restart(),
      .protect_valid(!read_enable), .protect_base(intake.line_head - 8'd20), .history_overflow(),
      .obs_line(), .obs_line_stamp(), .obs_line_number(), .obs_line_crc_ok(), .obs_line_first()
    );

    assign fifo_read[b] = intake.word_valid && intake.fifo_read;
    assign fifo_data[b] = intake.fifo_data;

    // only a header may wait in the intake, and nothing arrives while it waits
    always @(posedge proc_clk)
      if (intake.word_valid && !intake.fifo_read && intake.kind != 2'b01 ||
          intake.arrived && intake.waiting && !intake.reset && !intake.sender_reset_seen) begin
        protocol_errors++;
        if (protocol_errors <= 5)
          $display("FAIL: beamlet %0d intake left a word of kind %0d or took a word while a header waited", b,
                   intake.kind);
      end
  end

  initial
    for (int b = 0; b < 8; b++) begin
      word_index[b] = -1;
      lines_read[b] = 0;
      lines_first[b] = 0;
      lines_cut[b] = 0;
    end

  always @(posedge proc_clk)
    if (!intake_reset)
      for (int b = 0; b < 8; b++)
        if (fifo_read[b]) begin
          logic [17:0] word;
          word = fifo_data[b];
          if (word[17:16] == 2'b01) begin
            if (word_index[b] >= 0) lines_cut[b]++;
            word_index[b] = 0;
            line_stamp[b] = word[15:0];
          end else if (word_index[b] < 0) begin
            format_errors++;
          end else if (word[17:16] == 2'b00) begin
            if (word_index[b] >= 128) format_errors++;
            else line_pixels[b][word_index[b]] = word[9:0];
            word_index[b]++;
          end else begin
            if (word_index[b] != 128 || !word[15]) format_errors++;
            for (int c = 0; c < 128; c++)
              if (line_pixels[b][c] !== pixel(b, word[9:0], c)) content_errors++;
            if (word[14]) lines_first[b]++;
            latency = int'($signed(16'(line_stamp[b] - sent_tbase[b][word[9:0]])));
            if (latency < latency_low) latency_low = latency;
            if (latency > latency_high) latency_high = latency;
            lines_read[b]++;
            word_index[b] = -1;
          end
        end

  // a restarting FIFO or intake drops an unfinished line
  always @(posedge proc_clk)
    if (proc_reset || intake_reset)
      for (int b = 0; b < 8; b++) word_index[b] = -1;

  task automatic rx_cycles(input int n);
    repeat (n) @(posedge rx_clk);
  endtask

  task automatic read_count(input logic [2:0] group, input int b, output logic [31:0] value);
    @(negedge proc_clk);
    count_read = 1'b1;
    count_addr = {group, 4'(b)};
    @(negedge proc_clk);
    count_read = 1'b0;
    @(negedge proc_clk);
    value = count_data;
  endtask

  // a count trails its events by at most one scan, under two lines
  task automatic check_lines(input int b, input int since, input string when);
    logic [31:0] value;
    int events;
    read_count(LINES, b, value);
    events = line_events[b] - since;
    check(int'(value) <= events && int'(value) >= events - 2,
          $sformatf("beamlet %0d %s: line count %0d, %0d line events", b, when, value, events));
  endtask

  int overflow_pulses = 0;
  always @(posedge proc_clk) overflow_pulses += int'(overflow_event);

  int lines_before [8];
  int release_gaps [3] = '{1, 3, 300};


  int events_before [8];
  int total;

  initial begin
    logic [31:0] value;
    rx_cycles(5);
    proc_reset = 1'b0;
    @(negedge proc_clk);
    intake_reset = 1'b0;
    rx_cycles(3);
    rx_reset = 1'b0;

    // every beamlet locks and delivers whole lines
    rx_cycles(12000);
    check(locked == 8'hFF && lost == 8'h00, $sformatf("locked %b lost %b", locked, lost));
    total = 0;
    for (int b = 0; b < 8; b++) total += lines_read[b];
    check(total > 8 * 25 && format_errors == 0 && content_errors == 0,
          $sformatf("lines %0d, format errors %0d, content errors %0d", total, format_errors, content_errors));
    for (int b = 0; b < 8; b++) begin
      check_lines(b, 0, "in traffic");
      read_count(STATUS, b, value);
      check(value[1:0] == 2'b01 && value[11:8] == rx_offset[b] && value[31:12] == 0 && value[7:2] == 0,
            $sformatf("beamlet %0d status %h, offset %0d", b, value, rx_offset[b]));
      check(lines_first[b] == 1, $sformatf("beamlet %0d first-after-lock on %0d lines", b, lines_first[b]));
    end
    read_count(CRC_ERRORS, 3, value);
    check(value == 0, "no CRC errors");

    // receive reset alone in mid-traffic, a counter read in the first proc_clk cycle after it
    // keeps the count of before the reset, and no event is lost or counted twice after it
    // the reset comes while the narrow counters stand away from zero, so that a restart of
    // the narrow counters alone would show
    while (line_events[0] % 16 < 5 || line_events[0] % 16 > 11) rx_cycles(100);
    for (int b = 0; b < 8; b++) lines_before[b] = lines_read[b];
    @(negedge rx_clk);
    rx_reset = 1'b1;
    rx_cycles(50);
    for (int b = 0; b < 8; b++) events_before[b] = line_events[b];
    @(negedge rx_clk);
    rx_reset = 1'b0;
    @(negedge proc_clk);
    count_read = 1'b1;
    count_addr = {LINES, 4'd5};
    @(negedge proc_clk);
    count_read = 1'b0;
    @(negedge proc_clk);
    check(int'(count_data) <= events_before[5] && int'(count_data) >= events_before[5] - 2,
          $sformatf("line count %0d in the first cycle after the receive reset, %0d events before it",
                    count_data, events_before[5]));
    rx_cycles(3);
    check(locked == 8'h00, $sformatf("locked after a receive reset %b", locked));
    rx_cycles(12000);
    check(locked == 8'hFF && format_errors == 0 && content_errors == 0,
          $sformatf("after the receive reset: locked %b, format %0d, content %0d", locked, format_errors, content_errors));
    for (int b = 0; b < 8; b++) begin
      check(lines_read[b] > lines_before[b] + 20 && lines_first[b] == 2,
            $sformatf("beamlet %0d after the receive reset: %0d lines, %0d first flags", b,
                      lines_read[b] - lines_before[b], lines_first[b]));
      check_lines(b, 0, "after the receive reset");
    end

    // proc reset alone in mid-traffic, a FIFO read and a count read in the first cycle after it;
    // the counts start again at zero from the first scan after the reset
    for (int b = 0; b < 8; b++) lines_before[b] = lines_read[b];
    @(negedge proc_clk);
    proc_reset = 1'b1;
    intake_reset = 1'b1;
    repeat (400) @(negedge proc_clk);
    proc_reset = 1'b0;
    count_read = 1'b1;
    count_addr = {LINES, 4'd1};
    for (int b = 0; b < 8; b++) events_before[b] = line_events[b];
    #0.1 check(line_valid == 8'h00 && fifo_empty == 8'hFF,
               $sformatf("words sent in the first cycle after the proc reset: %b", line_valid));
    @(negedge proc_clk);
    count_read = 1'b0;
    intake_reset = 1'b0;
    @(negedge proc_clk);
    check(count_data == 0, $sformatf("line count %0d in the first cycle after the proc reset", count_data));
    rx_cycles(12000);
    check(locked == 8'hFF && format_errors == 0 && content_errors == 0,
          $sformatf("after the proc reset: locked %b, format %0d, content %0d", locked, format_errors, content_errors));
    for (int b = 0; b < 8; b++) begin
      check(lines_read[b] > lines_before[b] + 20, $sformatf("beamlet %0d lines after the proc reset", b));
      read_count(LINES, b, value);
      check(int'(value) <= line_events[b] - events_before[b] && int'(value) >= line_events[b] - events_before[b] - 4,
            $sformatf("beamlet %0d: line count %0d after the proc reset, %0d events since", b, value,
                      line_events[b] - events_before[b]));
      read_count(OVERFLOWS, b, value);
      check(value == 0, $sformatf("beamlet %0d lines counted as overflows over the proc reset: %0d", b, value));
    end

    // both ends reset in mid-traffic and released apart, in either order: no word is lost or taken twice and
    // the lines go on
    for (int order = 0; order < 2; order++)
      foreach (release_gaps[i]) begin
        for (int b = 0; b < 8; b++) lines_before[b] = lines_read[b];
        @(negedge proc_clk);
        proc_reset = 1'b1;
        intake_reset = 1'b1;
        repeat (400) @(negedge proc_clk);
        if (order == 0) proc_reset = 1'b0;
        else intake_reset = 1'b0;
        repeat (release_gaps[i]) @(negedge proc_clk);
        proc_reset = 1'b0;
        intake_reset = 1'b0;
        rx_cycles(5000);
        for (int b = 0; b < 8; b++)
          check(lines_read[b] > lines_before[b] + 10 && format_errors == 0 && content_errors == 0
                && protocol_errors == 0,
                $sformatf("beamlet %0d, %s released %0d cycles first: %0d lines, format %0d, content %0d, protocol %0d",
                          b, order == 0 ? "side" : "intake", release_gaps[i], lines_read[b] - lines_before[b],
                          format_errors, content_errors, protocol_errors));
      end

    // a slow reader fills the FIFOs, lines are dropped whole and counted
    read_enable = 1'b0;
    rx_cycles(12000);
    read_enable = 1'b1;
    rx_cycles(2000);
    read_count(OVERFLOWS, 2, value);
    check(value > 3 && format_errors == 0 && content_errors == 0,
          $sformatf("overflow: %0d lines counted, format %0d, content %0d", value, format_errors, content_errors));
    check(protocol_errors == 0, $sformatf("%0d words left or taken while a header waited", protocol_errors));

    check(overflow_pulses > 0, $sformatf("%0d overflow events in proc_clk", overflow_pulses));
    for (int b = 0; b < 8; b++)
      check(lines_cut[b] <= 1, $sformatf("beamlet %0d: %0d lines cut short, one receive reset", b, lines_cut[b]));
    check(latency_high - latency_low <= 2,
          $sformatf("line stamps %0d to %0d proc_clk cycles after the SYNC", latency_low, latency_high));
    $display("line stamp latency %0d to %0d proc_clk cycles", latency_low, latency_high);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
