`timescale 1ns / 1ps

module tb_pos_interp;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [71:0]  sample_data;
  logic         sample_empty;
  logic         sample_read;
  logic         pos_locked = 1'b0;
  logic [27:0]  y_origin = 28'h0123456;
  logic [17:0]  y_scale = 18'd262;
  logic [23:0]  x_origin = 24'hFF1234;
  logic [17:0]  x_scale = 18'd700;
  logic [15:0]  pos_latency = 16'd40;
  logic [31:0]  slew_rate = 32'h0004_5E7B;
  logic [31:0]  tbase = 32'hFFFF_0000;
  logic [15:0]  query_valid = '0;
  logic [255:0] query_stamp = '0;
  logic [15:0]  query_ready, answer_valid;
  logic [39:0]  answer_y, y_now;
  logic [25:0]  answer_x;
  logic         answer_invalid, position_invalid, line_tick;
  logic         obs_sample, obs_locked;
  logic [31:0]  obs_sample_stamp, obs_locked_stamp;
  logic         frame_load = 1'b0;
  logic         sample_crowded = 1'b0;
  logic [3:0]   obs_sample_counter;
  logic [27:0]  obs_sample_y;
  logic [23:0]  obs_sample_x;

  pos_interp dut (
    .proc_clk(clk), .proc_reset(reset),
    .sample_data(sample_data), .sample_empty(sample_empty), .sample_crowded(sample_crowded),
    .sample_read(sample_read), .pos_locked(pos_locked),
    .y_origin(y_origin), .y_scale(y_scale), .x_origin(x_origin), .x_scale(x_scale),
    .pos_latency(pos_latency), .slew_rate(slew_rate), .tbase(tbase), .frame_load(frame_load),
    .query_valid(query_valid), .query_stamp(query_stamp), .query_ready(query_ready),
    .answer_valid(answer_valid), .answer_y(answer_y), .answer_x(answer_x), .answer_invalid(answer_invalid),
    .y_now(y_now), .position_invalid(position_invalid), .line_tick(line_tick),
    .obs_sample(obs_sample), .obs_sample_stamp(obs_sample_stamp), .obs_sample_counter(obs_sample_counter),
    .obs_sample_y(obs_sample_y), .obs_sample_x(obs_sample_x),
    .obs_locked(obs_locked), .obs_locked_stamp(obs_locked_stamp)
  );

  // 112.5 MHz
  always #4.444 clk = ~clk;

  int log_file;
  int errors = 0;
  int cycle = 0;

  logic [31:0] rng = 32'h2545_F491;
  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // sample FIFO, first word fall-through, 512 samples deep
  localparam int FIFO_DEPTH = 512;
  logic [71:0] fifo [FIFO_DEPTH];
  logic        fifo_first [FIFO_DEPTH];
  logic [31:0] fifo_stamp [FIFO_DEPTH];
  int          fifo_head = 0;
  int          fifo_tail = 0;
  int          fifo_peak = 0;
  logic [31:0] pushed_stamp [4096];
  int          pushed_count = 0;
  int          observed_count = 0;

  assign sample_empty = fifo_head == fifo_tail;

  // the link's FIFO flags 448 samples or more, a cycle late
  always @(posedge clk) sample_crowded <= fifo_tail - fifo_head >= 448;
  assign sample_data  = fifo[fifo_head % FIFO_DEPTH];

  // stage model, one sample per 100 ns
  logic        stage_running = 1'b0;
  int          stage_phase = 0;
  logic [3:0]  stage_counter = 0;
  longint      stage_y = 0;
  longint      stage_x = 0;
  longint      stage_velocity = 38;
  int          vibration = 0;
  int          wide_values = 0;
  logic        restarted = 1'b1;
  logic        late_sample = 1'b0;
  int          section_pushed = 0;
  int          section_late = 0;

  always @(posedge clk) begin
    tbase <= tbase + 1;
    cycle <= cycle + 1;
    if (sample_read && !sample_empty) fifo_head <= fifo_head + 1;

    if (stage_running) begin
      stage_phase = stage_phase + 4;
      if (stage_phase >= 45) begin
        logic [27:0] y_word;
        logic [23:0] x_word;
        stage_phase = stage_phase - 45;
        stage_y = stage_y + stage_velocity + ($signed(random32()) % 3);
        stage_x = 600 * vibration * ((cycle / 97) % 2 == 0 ? 1 : -1) + ($signed(random32()) % 40);
        y_word = 28'(stage_y);
        x_word = 24'(stage_x);
        if (wide_values != 0) begin
          y_word = 28'(random32());
          x_word = 24'(random32());
        end
        if (restarted) $fdisplay(log_file, "R %0d", tbase);
        if (fifo_tail - fifo_head >= FIFO_DEPTH) begin
          errors++;
          $display("FAIL: sample FIFO overflow in cycle %0d, %0d samples waiting", cycle, fifo_tail - fifo_head);
        end
        fifo[fifo_tail % FIFO_DEPTH] <= {tbase[15:0], stage_counter, y_word, x_word};
        fifo_first[fifo_tail % FIFO_DEPTH] <= restarted;
        fifo_stamp[fifo_tail % FIFO_DEPTH] <= tbase;
        restarted = 1'b0;
        pushed_stamp[pushed_count % 4096] = tbase;
        pushed_count++;
        section_pushed++;
        fifo_tail <= fifo_tail + 1;
        stage_counter <= stage_counter + 1;
      end
    end else begin
      restarted = 1'b1;
    end

    // a sample stamped before the loss that arrives while the loss is worked out, so it is dropped
    if (late_sample) begin
      late_sample = 1'b0;
      fifo[fifo_tail % FIFO_DEPTH] <= {dut.loss_seen_t[15:0] - 16'd2, stage_counter, 28'(stage_y), 24'd0};
      fifo_first[fifo_tail % FIFO_DEPTH] <= 1'b0;
      fifo_tail <= fifo_tail + 1;
      section_late++;
    end

    if (obs_sample) begin
      $fdisplay(log_file, "S %0d %0d %0d %0d", obs_sample_stamp, obs_sample_y, obs_sample_x, cycle);
      if (obs_sample_stamp !== pushed_stamp[observed_count % 4096]) begin
        errors++;
        $display("FAIL: sample stamp %h, pushed at %h", obs_sample_stamp, pushed_stamp[observed_count % 4096]);
      end
      observed_count++;
    end
    if (obs_locked) $fdisplay(log_file, "L %0d", obs_locked_stamp);
  end

  // the first sample of a run at the head of the FIFO, which makes the run the current one for the lines taken
  int run_head_seen = -1;

  always @(posedge clk) begin
    if (!sample_empty && fifo_first[fifo_head % FIFO_DEPTH] && run_head_seen != fifo_head) begin
      $fdisplay(log_file, "U %0d %0d", fifo_stamp[fifo_head % FIFO_DEPTH], cycle);
      run_head_seen = fifo_head;
    end
    if (fifo_tail - fifo_head > fifo_peak) fifo_peak = fifo_tail - fifo_head;
  end

  final $display("sample FIFO held at most %0d of %0d samples", fifo_peak, FIFO_DEPTH);

  // run starts, relock waits, losses and dropped samples
  // A wait ends with the run start that it held, so its end is logged from the flags of the cycle before the start.
  int   section_peak = 0;
  int   section_crowded = 0;
  logic section_open = 1'b0;
  logic wait_crowded = 1'b0;
  logic lost_last = 1'b0;
  logic wait_last = 1'b0;
  int   run_starts = 0;

  always @(posedge clk) begin
    if (fifo_tail - fifo_head > section_peak) section_peak = fifo_tail - fifo_head;
    if (sample_crowded) section_crowded++;
    if (!reset) begin
      if (dut.starting) begin
        $fdisplay(log_file, "B %0d", cycle);
        run_starts++;
      end
      if (dut.relock_wait && sample_crowded) wait_crowded = 1'b1;
      if (dut.relock_wait && !wait_last) begin
        $fdisplay(log_file, "G 1 %0d %0d", cycle, fifo_tail - fifo_head);
        wait_crowded = 1'b0;
      end
      if (dut.relock_wait && dut.starting)
        $fdisplay(log_file, "G 0 %0d %0d %0d %0d %0d", cycle, fifo_tail - fifo_head, dut.lock_lost, dut.lock_twice,
                  wait_crowded);
      if (dut.cur_lost && !lost_last) $fdisplay(log_file, "O %0d %0d", cycle, fifo_tail - fifo_head);
      if (dut.convert_drop) $fdisplay(log_file, "D %0d %0d", dut.convert_t, cycle);
    end
    lost_last = dut.cur_lost && !reset;
    wait_last = dut.relock_wait && !reset;
  end

  // the section's FIFO peak, cycles with sample_crowded, samples pushed and late samples added
  task automatic section_close();
    if (section_open)
      $fdisplay(log_file, "M %0d %0d %0d %0d", section_peak, section_crowded, section_pushed, section_late);
    section_open = 1'b1;
    section_peak = 0;
    section_crowded = 0;
    section_pushed = 0;
    section_late = 0;
  endtask

  // control outputs are never unknown once the first reset has ended
  // The test is a reduction, because Icarus reports $isunknown of these wide concatenations as set while every bit
  // is known.
  logic reset_seen = 1'b0;
  int   unknown_reports = 0;

  always @(posedge clk) begin
    if (!reset && reset_seen &&
        ((^{sample_read, query_ready, answer_valid, line_tick, obs_sample, obs_locked}) === 1'bx ||
         (answer_valid != '0 && (^{answer_invalid, answer_y, answer_x}) === 1'bx) ||
         (line_tick && (^{position_invalid, y_now}) === 1'bx))) begin
      errors++;
      if (unknown_reports < 5)
        $display("FAIL: unknown control output or answer in cycle %0d: sample_read %b query_ready %h answer_valid %h",
                 cycle, sample_read, query_ready, answer_valid);
      unknown_reports++;
    end
    if (reset) reset_seen <= 1'b1;
  end

  // the history has no collision logic, so a used read must never meet the word being written
  always @(posedge clk)
    if (!reset && dut.write_enable && dut.read_address == dut.write_address &&
        ((dut.state == dut.SEARCH && dut.probing) || dut.state == dut.LOAD || dut.state == dut.LOSS)) begin
      errors++;
      $display("FAIL: history word %0d read while it is written", dut.write_address);
    end

  // each group's copies of the answer flags hold in every cycle the value of the flags that they stand for
  int answer_copy_cycles = 0;
  int answer_copy_writes = 0;

  for (genvar g = 0; g < 4; g++) begin : answer_copy_check
    always @(posedge clk) begin
      if ({dut.answer_group[g].placed_base, dut.answer_group[g].pair_base, dut.answer_group[g].placed_term,
           dut.answer_group[g].tail_term, dut.answer_group[g].write} !==
          {dut.answer_placed, dut.answer_pair || (dut.tail[2] && !dut.tail_recover),
           (dut.answer_placed && !dut.tail[2]) || (dut.tail[1] && dut.tail_recover),
           dut.tail[2] || (dut.sum_pair && !dut.tail[1]),
           dut.answer_placed || dut.answer_pair || dut.answer_none || dut.tail[2]}) begin
        errors++;
        $display("FAIL: answer flag copies of group %0d differ from the flags in cycle %0d", g, cycle);
      end
      if (g == 0) begin
        answer_copy_cycles++;
        if (dut.answer_group[0].write) answer_copy_writes++;
      end
    end
  end

  final $display("answer flag copies compared in %0d cycles, %0d of them writes", answer_copy_cycles,
                 answer_copy_writes);

  // line-pitch ticks: the time asked for, and whether the run had ended and its newest sample when the tick was
  // taken
  // A tick waits for the line being placed, which takes up to PLACE_LIMIT cycles when the line is searched in the
  // whole window, so the lines placed alone widen the allowed gap to a line pitch plus or minus that. A tick
  // whose own pair is searched widens it by its own placement, up to TICK_SPREAD in all.
  localparam int LINE_PITCH = 300;
  localparam int PLACE_LIMIT = 531;
  localparam int TICK_SPREAD = 2 * PLACE_LIMIT;
  int   tick_gap_min = 200;
  int   tick_gap_max = 400;
  int   tick_count = 0;
  int   last_tick_cycle = -1;
  int   tick_gap_errors = 0;
  logic y_now_seen = 1'b0;

  // A change of the frame settings without a reset, as at START: the first cycle
  // in which the unit's inputs hold the new settings. The unit takes no tick from the cycle after the change until
  // the window and the run state are in the new frame, at most about FRAME_RESUME cycles after it, and then serves
  // the tick that waits at once. So only around a change, and only that far, the gap check is relaxed: a gap that
  // overlaps the stall may reach a line pitch plus the stall, and the gap after a tick served in the stall's
  // aftermath (within FRAME_RESUME plus a placement of PLACE_LIMIT cycles of the change) may be as short as one cycle,
  // because the counter's next request keeps its own phase. Every other gap keeps tick_gap_min and tick_gap_max.
  localparam int FRAME_RESUME = 1650;
  int   frame_change = -1_000_000;
  // STARTs closer than a hold hold the ticks of all of them, from the first
  int   frame_burst = -1_000_000;
  int   gap_low, gap_high;

  // the time of a tick is taken with its job, because the next request can load tick_t before the answer
  logic [31:0] tick_times [$];
  logic [31:0] tick_newest [$];
  logic        tick_ended [$];
  int          tick_takes [$];
  logic [31:0] tick_time, tick_base;
  logic        tick_lost;
  int          tick_take_cycle;

  always @(posedge clk)
    if (!reset && dut.tick_take) begin
      tick_times.push_back(dut.tick_t);
      tick_newest.push_back(dut.cur_exists ? dut.cur_t_b : '0);
      tick_ended.push_back(dut.cur_ended);
      tick_takes.push_back(cycle);
    end

  always @(posedge clk) begin
    if (line_tick) begin
      tick_time = '1;
      tick_base = '1;
      tick_lost = 1'b0;
      tick_take_cycle = -1;
      if (tick_times.size() > 0) begin
        tick_time = tick_times[0];
        tick_base = tick_newest[0];
        tick_lost = tick_ended[0];
        tick_take_cycle = tick_takes[0];
        tick_times.delete(0);
        tick_newest.delete(0);
        tick_ended.delete(0);
        tick_takes.delete(0);
      end
      $fdisplay(log_file, "Y %0d %0d %0d %0d %0d %0d %0d %0d", tick_time, tick_lost, tick_base, y_now,
                position_invalid, $signed(pos_latency), cycle, tick_take_cycle);
      gap_low = tick_gap_min;
      gap_high = tick_gap_max;
      if (last_tick_cycle < frame_change + FRAME_RESUME && cycle > frame_burst)
        gap_high = LINE_PITCH + FRAME_RESUME + (frame_change - frame_burst);
      if (last_tick_cycle > frame_change && last_tick_cycle <= frame_change + FRAME_RESUME + PLACE_LIMIT)
        gap_low = 1;
      if (last_tick_cycle >= 0 && (cycle - last_tick_cycle < gap_low || cycle - last_tick_cycle > gap_high))
      begin
        tick_gap_errors++;
        $display("FAIL: line ticks %0d cycles apart in cycle %0d", cycle - last_tick_cycle, cycle);
      end
      last_tick_cycle = cycle;
      tick_count++;
    end
    if (reset) last_tick_cycle = -1;
  end

  // y_now changes only with line_tick
  logic [39:0] y_now_last;
  always @(posedge clk) begin
    if (!reset && !line_tick && y_now_seen && y_now !== y_now_last) begin
      errors++;
      $display("FAIL: y_now changed without line_tick");
    end
    y_now_last <= y_now;
    y_now_seen <= !reset;
  end

  // resampler agents: lines are queried some cycles after their stamp, answers come in order
  localparam int QUEUE = 64;
  logic [31:0] pending [16][QUEUE];
  int          pending_head [16];
  int          pending_tail [16];
  logic [31:0] outstanding [16][QUEUE];
  int          outstanding_head [16];
  int          outstanding_tail [16];
  int          answers = 0;
  int          order_errors = 0;
  int          added [16][QUEUE];
  int          asked [16][QUEUE];
  int          accepted [16][QUEUE];
  int          line_enable = 0;
  int          worst_latency = 0;
  int          probing = 0;
  int          take_cycle = -1;

  // the cycle in which the placement takes a line from the arrival queue
  always @(posedge clk) if (dut.head_take) take_cycle = cycle;

  initial
    for (int b = 0; b < 16; b++) begin
      pending_head[b] = 0; pending_tail[b] = 0;
      outstanding_head[b] = 0; outstanding_tail[b] = 0;
    end

  always @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (query_valid[b] && query_ready[b]) begin
        outstanding[b][outstanding_tail[b] % QUEUE] = pending[b][pending_head[b] % QUEUE];
        asked[b][outstanding_tail[b] % QUEUE] = added[b][pending_head[b] % QUEUE];
        accepted[b][outstanding_tail[b] % QUEUE] = cycle;
        outstanding_tail[b]++;
        pending_head[b]++;
      end
      if (answer_valid[b]) begin
        if (outstanding_head[b] == outstanding_tail[b]) begin
          order_errors++;
          $display("FAIL: answer for resampler %0d without a query", b);
        end else begin
          if (probing != 0)
            $fdisplay(log_file, "Q %0d %0d %0d %0d %0d %0d %0d %0d", b, outstanding[b][outstanding_head[b] % QUEUE],
                      $signed(pos_latency), answer_y, answer_x, answer_invalid, take_cycle, cycle);
          else
            $fdisplay(log_file, "A %0d %0d %0d %0d %0d %0d %0d %0d %0d", b,
                      outstanding[b][outstanding_head[b] % QUEUE], $signed(pos_latency), answer_y, answer_x,
                      answer_invalid, asked[b][outstanding_head[b] % QUEUE], cycle,
                      accepted[b][outstanding_head[b] % QUEUE]);
          if (line_enable == 3 && cycle - asked[b][outstanding_head[b] % QUEUE] > worst_latency)
            worst_latency = cycle - asked[b][outstanding_head[b] % QUEUE];
          outstanding_head[b]++;
          answers++;
        end
      end
    end
    if ($countones(answer_valid) > 1) begin
      order_errors++;
      $display("FAIL: two answers in one cycle");
    end
  end

  int saturate = 0;

  always @(negedge clk)
    for (int b = 0; b < 16; b++) begin
      if (saturate != 0 && pending_head[b] == pending_tail[b] && outstanding_head[b] == outstanding_tail[b])
        add_line(b, tbase - 20 - (random32() % (saturate == 2 ? 2400 : 60)));
      query_valid[b] = pending_head[b] != pending_tail[b];
      query_stamp[16*b +: 16] = pending[b][pending_head[b] % QUEUE][15:0];
    end

  task automatic add_line(input int b, input logic [31:0] stamp);
    pending[b][pending_tail[b] % QUEUE] = stamp;
    added[b][pending_tail[b] % QUEUE] = cycle;
    pending_tail[b]++;
  endtask

  // lines of the two sides, each side with its own phase; queries follow after 0 to 60 cycles
  int          side_phase [2];
  logic [31:0] line_stamp [16][8];
  int          line_due [16][8];
  int          line_slots [16];

  initial begin
    side_phase[0] = 0;
    side_phase[1] = 137;
    for (int b = 0; b < 16; b++) line_slots[b] = 0;
  end

  always @(posedge clk) begin
    if (line_enable != 0)
      for (int s = 0; s < 2; s++) begin
        side_phase[s]++;
        if (side_phase[s] >= (line_enable == 3 ? 286 : 300 + s)) begin
          side_phase[s] = 0;
          for (int b = 8 * s; b < 8 * s + 8; b++) begin
            line_stamp[b][line_slots[b] % 8] = tbase - (line_enable == 2 ? 0 : 2) -
                                               (line_enable == 3 ? random32() % 3 : 0);
            line_due[b][line_slots[b] % 8] = cycle + (line_enable == 3 ? 4 + random32() % 3 : random32() % 61);
            line_slots[b]++;
          end
        end
      end
    for (int b = 0; b < 16; b++)
      for (int k = 0; k < 8; k++)
        if (line_due[b][k] == cycle) add_line(b, line_stamp[b][k]);
  end

  initial
    for (int b = 0; b < 16; b++)
      for (int k = 0; k < 8; k++) line_due[b][k] = -1;

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_tick();
    do @(posedge clk); while (!line_tick);
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      idle++;
      for (int b = 0; b < 16; b++)
        if (pending_head[b] != pending_tail[b] || outstanding_head[b] != outstanding_tail[b]) idle = 0;
      // samples held while a run start waits for lines
      if (fifo_tail - fifo_head > 1) idle = 0;
    end
  endtask

  int start_answers, start_cycle;

  // one line at a time, so that its placement time is its own
  task automatic probe_ages(input int ages[], input int first_b);
    foreach (ages[k]) begin
      add_line((first_b + k) % 16, tbase - ages[k]);
      drain();
    end
  endtask

  int window_ages[] = '{100, 1000, 2000, 2700, 2800, 2830, 2845, 2860, 2875, 2900, 3000, 3276, 3277, 3278, 3400,
                        3700, 4000, 4095, 4096, 4097, 4500, 5000, 5600, 5700, 5715, 5730, 5750, 5751, 5761, 5762,
                        5800, 6000, 6553, 8191, 8192, 8193, 10000, 20000, 30000};
  int previous_ages[] = '{1600, 1900, 2200, 2500, 2800, 3000, 3277, 3500, 3800, 4095, 4500, 5500, 6000, 6500,
                          8000};
  int random_ages[];

  task automatic restart(input logic [31:0] slew);
    stage_running = 1'b0;
    wait_cycles(20);
    reset = 1'b1;
    pos_locked = 1'b0;
    slew_rate = slew;
    wait_cycles(3);
    if (observed_count != pushed_count || fifo_head != fifo_tail) begin
      errors++;
      $display("FAIL: %0d samples pushed, %0d taken before the reset", pushed_count, observed_count);
    end
    // a tick taken before the reset is never answered
    tick_times.delete();
    tick_newest.delete();
    tick_ended.delete();
    tick_takes.delete();
    section_close();
    reset = 1'b0;
    $fdisplay(log_file, "C %0d %0d %0d %0d %0d", $signed(y_origin), y_scale, $signed(x_origin), x_scale, slew_rate);
  endtask

  // outage of the position link: samples stop, the link is declared lost after four periods,
  // the stage moves on at another speed, and the link relocks
  task automatic outage(input int cycles, input longint step);
    stage_running = 1'b0;
    wait_cycles(48);
    pos_locked = 1'b0;
    coast(cycles, step);
    stage_running = 1'b1;
    wait_cycles(12);
    pos_locked = 1'b1;
  endtask

  // the lock drops at once while the last sample is still converting, as in a reset of the position domain
  task automatic outage_converting(input int cycles, input longint step);
    int count;
    count = pushed_count;
    while (pushed_count == count) @(posedge clk);
    stage_running = 1'b0;
    pos_locked = 1'b0;
    coast(cycles, step);
    stage_running = 1'b1;
    wait_cycles(12);
    pos_locked = 1'b1;
  endtask

  task automatic outage_late_sample(input int cycles, input longint step);
    stage_running = 1'b0;
    wait_cycles(48);
    pos_locked = 1'b0;
    do @(posedge clk); while (dut.state != dut.LOSS);
    late_sample = 1'b1;
    outage(cycles, step);
  endtask

  // a new run from reset, locked once the stage moves
  task automatic start_run(input logic [31:0] slew);
    restart(slew);
    stage_running = 1'b1;
    wait_cycles(30);
    pos_locked = 1'b1;
  endtask

  // the stage moves on while no sample is sent
  task automatic coast(input int cycles, input longint step);
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      stage_phase = stage_phase + 4;
      if (stage_phase >= 45) begin
        stage_phase = stage_phase - 45;
        stage_y = stage_y + step;
      end
    end
  endtask

  // lines of resamplers 0 to n - 1, stamped step cycles apart back from now
  task automatic add_batch(input int n, input int step);
    for (int b = 0; b < n; b++) add_line(b, tbase - step * b);
  endtask

  task automatic lose_link();
    stage_running = 1'b0;
    wait_cycles(48);
    pos_locked = 1'b0;
  endtask

  task automatic relock_after(input int cycles);
    coast(cycles, 45);
    stage_running = 1'b1;
    wait_cycles(12);
    pos_locked = 1'b1;
  endtask

  // the first sample of a run, after which the stage controller sends nothing
  task automatic single_sample();
    int count;
    count = pushed_count;
    stage_running = 1'b1;
    while (pushed_count == count) @(posedge clk);
    stage_running = 1'b0;
  endtask

  // a section of the relock wait after a reset, in the frame of the first section, so that a START changes it
  task automatic wait_section(input int number, input int latency, input logic frames);
    y_origin = 28'h0123456;
    y_scale = 18'd262;
    x_origin = 24'hFF1234;
    x_scale = 18'd700;
    restart(32'h0004_5E7B);
    $fdisplay(log_file, "V %0d", number);
    tick_gap_min = frames ? 1 : LINE_PITCH - TICK_SPREAD;
    tick_gap_max = frames ? LINE_PITCH + PLACE_LIMIT : LINE_PITCH + TICK_SPREAD;
    pos_latency = 16'(latency);
    stage_running = 1'b1;
    wait_cycles(30);
    pos_locked = 1'b1;
  endtask

  // The frame settings change while the unit runs, without a reset, as the register bank makes them active at
  // START. The change is logged with the first cycle in which the unit's inputs hold it. In the next cycle one
  // line of each resampler is added at the given ages, so that lines wait while the unit takes none, and the first
  // answer after the change shows when its jobs resume.
  task automatic change_frame(input logic [27:0] new_y_origin, input logic [17:0] new_y_scale,
                              input logic [23:0] new_x_origin, input logic [17:0] new_x_scale,
                              input logic [31:0] new_slew, input int ages[]);
    y_origin = new_y_origin;
    y_scale = new_y_scale;
    x_origin = new_x_origin;
    x_scale = new_x_scale;
    slew_rate = new_slew;
    frame_load = 1'b1;
    if (cycle + 1 - frame_change > 2745)
      frame_burst = cycle + 1;
    frame_change = cycle + 1;
    $fdisplay(log_file, "N %0d %0d %0d %0d %0d %0d", frame_change, $signed(y_origin), y_scale, $signed(x_origin),
              x_scale, slew_rate);
    @(posedge clk);
    frame_load <= 1'b0;
    foreach (ages[k]) add_line(k % 16, tbase - ages[k]);
  endtask

  // The link relocks at a change of the frame: the first sample of the new run is pushed, and frame_load is timed
  // so that the sample, committed 15 cycles after its push while the converter is free, would be committed offset
  // cycles after the change. A line 2,000 cycles old asked at the push is searched back into the run before, so
  // that it is still being placed at the change.
  task automatic relock_at_change(input int offset, input logic [27:0] new_y_origin, input logic [17:0] new_y_scale,
                                  input logic [23:0] new_x_origin, input logic [17:0] new_x_scale,
                                  input logic [31:0] new_slew, input int ages[]);
    int count;
    count = pushed_count;
    stage_running = 1'b1;
    while (pushed_count == count) @(negedge clk);
    pos_locked = 1'b1;
    add_line(15, tbase - 2000);
    repeat (13 - offset) @(negedge clk);
    change_frame(new_y_origin, new_y_scale, new_x_origin, new_x_scale, new_slew, ages);
  endtask

  task automatic add_lines(input int ages[]);
    foreach (ages[k]) add_line(k % 16, tbase - ages[k]);
  endtask

  // ages of the stamps of the lines added at a change; a line's time lies POS_LATENCY before its stamp
  int frame_ages_full[] = '{0, 5, 10, 15, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75};
  int frame_ages_relock[] = '{0, 200};
  int frame_ages_between[] = '{0, 10, 20, 30, 40, 50};
  int frame_ages_lost[] = '{0, 50, 100, 150, 200, 250, 300, 350, 400, 450, 500, 550, 600, 650, 700, 750};
  int frame_ages_edge[] = '{0, 10, 20, 30, 40, 50, 60, 70, 80, 90, 100, 110, 120, 130, 140, 150};

  int tick_latencies[] = '{1500, 2700, -14};
  int relock_leads[] = '{1000, 2000};
  int relock_ages[] = '{12000, 3000};
  int frame_ages_one[] = '{0};

  // the random sequence and stage phase at power-up, given back after the first section
  logic [31:0] rng_start;
  int          phase_start;

  // lines of every resampler for a while, then every answer
  task automatic lines_for(input int cycles);
    line_enable = 1;
    wait_cycles(cycles);
    line_enable = 0;
    drain();
  endtask

  initial begin
    log_file = $fopen("pos_interp_trace.txt", "w");
    repeat (5) @(posedge clk);

    // 20. lines before the first sample after reset, at POS_LATENCY 40, then a loss with lines waiting. This section
    //     of the relock wait comes first, while the registers that no reset clears are still unknown, and it leaves
    //     the random sequence, the stage and the tick gap bounds of the sections after it as they were.
    rng_start = rng;
    phase_start = stage_phase;
    restart(32'h0004_5E7B);
    $fdisplay(log_file, "V 20");
    tick_gap_min = LINE_PITCH - TICK_SPREAD;
    tick_gap_max = LINE_PITCH + TICK_SPREAD;
    pos_latency = 16'd40;
    wait_cycles(100);
    add_batch(4, 20);
    wait_cycles(200);
    stage_running = 1'b1;
    wait_cycles(30);
    pos_locked = 1'b1;
    wait_cycles(2000);
    stage_running = 1'b0;
    wait_cycles(48);
    add_batch(8, 20);
    pos_locked = 1'b0;
    relock_after(300);
    wait_cycles(2000);
    drain();
    rng = rng_start;
    stage_phase = phase_start;
    stage_y = 0;
    stage_counter = 0;
    tick_gap_min = 200;
    tick_gap_max = 400;

    restart(32'h0004_5E7B);

    // lock, then lines of both sides
    stage_running = 1'b1;
    wait_cycles(30);
    pos_locked = 1'b1;
    wait_cycles(400);
    line_enable = 1;
    vibration = 1;
    wait_cycles(4000);

    // queries ahead of the newest sample wait for it; the latency changes just after a tick, so that
    // every tick is logged with the latency of its request
    line_enable = 0;
    drain();
    wait_tick();
    pos_latency = 16'd0;
    line_enable = 2;
    wait_cycles(3000);
    line_enable = 0;
    drain();
    wait_tick();
    pos_latency = 16'd40;
    line_enable = 1;

    // loss during lines with a faster stage, recovery at the reset slew rate until settled
    wait_cycles(1000);
    stage_velocity = 45;
    outage(600, 45);
    wait_cycles(9000);
    outage_converting(600, 45);
    wait_cycles(6000);
    outage_late_sample(600, 45);
    wait_cycles(6000);
    line_enable = 0;
    drain();

    // fast slew rate, a backward jump during the outage, and a short outage
    start_run(32'h0100_0000);
    wait_cycles(400);
    line_enable = 1;
    wait_cycles(1500);
    outage(400, -2000);
    wait_cycles(3000);
    outage(10, 30);
    wait_cycles(2000);
    line_enable = 0;
    drain();

    // wide values reach the clamps of the differences
    wide_values = 1;
    lines_for(2500);
    wide_values = 0;

    // scales with the top bit set, which the converter adds apart from its multiplier
    y_scale = 18'h2_A5C3;
    x_scale = 18'h3_0F0F;
    start_run(32'h0004_5E7B);
    wait_cycles(400);
    lines_for(3000);
    y_scale = 18'd262;
    x_scale = 18'd700;

    // no recovery limit at all: a zero slew rate never settles
    start_run(32'h0000_0000);
    wait_cycles(400);
    line_enable = 1;
    wait_cycles(1000);
    outage(300, 50);
    wait_cycles(1500);

    // a loss inside that run, which is still recovering, extrapolates from placed positions
    outage(250, 44);
    wait_cycles(1500);
    line_enable = 0;
    drain();

    // throughput with every resampler querying back to back
    start_run(32'h0004_5E7B);
    wait_cycles(400);
    start_answers = answers;
    start_cycle = cycle;
    saturate = 1;
    wait_cycles(6000);
    $fdisplay(log_file, "T %0d %0d", answers - start_answers, cycle - start_cycle);
    saturate = 0;
    drain();

    // the same with lines up to the whole history old
    wait_cycles(3000);
    start_answers = answers;
    start_cycle = cycle;
    saturate = 2;
    wait_cycles(6000);
    $fdisplay(log_file, "T %0d %0d", answers - start_answers, cycle - start_cycle);
    saturate = 0;
    drain();

    // lines of sixteen beamlets every 286 cycles (+5 %), each queried as it arrives
    wait_tick();
    pos_latency = -16'sd14;
    start_answers = answers;
    start_cycle = cycle;
    line_enable = 3;
    wait_cycles(20000);
    line_enable = 0;
    drain();
    $fdisplay(log_file, "F %0d %0d %0d", answers - start_answers, cycle - start_cycle, worst_latency);

    // lines older than the window of a long run, around the ages where a guess of 80 or 91 times the age
    // overflows, and lines of the previous run older than the entries its search reaches
    start_run(32'h0004_5E7B);
    wait_cycles(6000);
    probing = 1;
    tick_gap_min = 1;
    tick_gap_max = LINE_PITCH + PLACE_LIMIT;
    probe_ages(window_ages, 0);
    random_ages = new[80];
    foreach (random_ages[k]) random_ages[k] = k < 40 ? 2800 + random32() % 1400 : 5400 + random32() % 1000;
    probe_ages(random_ages, 3);
    outage(600, 45);
    wait_cycles(1500);
    probe_ages(previous_ages, 5);
    probing = 0;

    // The frame settings change without a reset while lines go on at a POS_LATENCY of nine line pitches, so that
    // the lines placed after a change lie before it in time, between samples converted before it.
    start_run(32'h0004_5E7B);
    tick_gap_min = 1;
    tick_gap_max = LINE_PITCH + PLACE_LIMIT;
    wait_tick();
    pos_latency = 16'd2700;
    line_enable = 1;
    wait_cycles(4500);

    // 1. Y_ORIGIN alone, in a locked run whose window is full
    change_frame(-28'sd3_000_000, y_scale, x_origin, x_scale, slew_rate, frame_ages_full);
    wait_cycles(3500);

    // 2. Y_SCALE, X_ORIGIN and X_SCALE together, X_SCALE with its top bit set
    change_frame(y_origin, 18'd301, 24'h00_1000, 18'h2_0C00, slew_rate, frame_ages_full);
    wait_cycles(3500);

    // 3. a faster stage during a loss, and 178 samples after the relock SLEW_RATE, Y_SCALE and X_ORIGIN change,
    //    so that the run before the loss is taken again. A line whose time lies before the first sample of the
    //    current run is a line of the previous run, searched back through the current run, so at this latency the
    //    lines of the resamplers stop until their time lies after the relock, or those searches would swamp the
    //    unit. Two lines added at the change lie in the previous run, six added 400 cycles later in its
    //    extrapolation, and the lines of the resamplers from 710 cycles after the change in the recovery.
    line_enable = 0;
    outage(600, 52);
    wait_cycles(2000);
    change_frame(y_origin, 18'd250, 24'hFF_8000, x_scale, 32'h0010_0000, frame_ages_relock);
    wait_cycles(400);
    add_lines(frame_ages_between);
    wait_cycles(310);
    line_enable = 1;
    wait_cycles(6500);

    // 4. a change while the link is lost and the run has ended, so that the lines are extrapolated
    stage_running = 1'b0;
    wait_cycles(48);
    pos_locked = 1'b0;
    coast(3300, 45);
    change_frame(28'sd500_000, 18'd280, x_origin, 18'd650, slew_rate, frame_ages_lost);
    coast(2500, 45);

    // 5. a change in the same loss, and the link relocks 400 cycles later, while the window is rewritten; the
    //    lines of the resamplers stop again until their time lies after the relock
    line_enable = 0;
    change_frame(y_origin, 18'd262, 24'hFF_1234, 18'd700, 32'h0004_5E7B, frame_ages_lost);
    coast(400, 47);
    stage_running = 1'b1;
    wait_cycles(12);
    pos_locked = 1'b1;
    wait_cycles(2710);
    line_enable = 1;
    wait_cycles(4000);
    line_enable = 0;
    drain();

    // 6. the link is lost 45 cycles after a change in a run that relocked 170 samples before it, while the run
    //    before is taken again, and relocks 1,500 cycles later; lines lie in the extrapolation and the recovery
    start_run(32'h0004_5E7B);
    wait_cycles(3000);
    outage(600, 52);
    wait_cycles(1900);
    change_frame(28'sd1_500_000, 18'd270, x_origin, x_scale, slew_rate, frame_ages_relock);
    wait_cycles(44);
    stage_running = 1'b0;
    pos_locked = 1'b0;
    coast(1500, 45);
    stage_running = 1'b1;
    wait_cycles(12);
    pos_locked = 1'b1;
    wait_cycles(600);
    add_lines(frame_ages_lost);
    wait_cycles(2700);
    add_lines(frame_ages_lost);
    wait_cycles(1500);
    add_lines(frame_ages_lost);
    drain();

    // 7. the first run of a section loses its link with a sample still converting just after a change, so the
    //    loss waits for that sample's commit; lines lie in the extrapolation
    start_run(32'h0004_5E7B);
    wait_cycles(3500);
    change_frame(-28'sd2_000_000, 18'd290, x_origin, x_scale, slew_rate, frame_ages_full);
    outage_converting(3000, 45);
    wait_cycles(300);
    add_lines(frame_ages_lost);
    wait_cycles(1500);
    add_lines(frame_ages_lost);
    drain();

    // 8. a change 50 samples after a second relock at POS_LATENCY 2700; the run between the outages is still
    //    recovering when its link is lost, so that lines lie in its recovery, in the extrapolation after it and in
    //    the recovery of the current run, whose R0 comes from that extrapolation
    start_run(32'h0004_5E7B);
    wait_tick();
    pos_latency = 16'd2700;
    line_enable = 1;
    wait_cycles(4000);
    outage(600, 60);
    wait_cycles(4000);
    outage(600, 45);
    wait_cycles(560);
    change_frame(28'sd2_500_000, 18'd280, 24'hFF_9000, x_scale, slew_rate, frame_ages_full);
    wait_cycles(7000);
    line_enable = 0;
    drain();

    // 9. the link relocks at a change after a 1,600-cycle outage, at POS_LATENCY 2700 with sixteen resamplers
    //    asking at the line rate, so that the lines asked first after the change lie in the run before the relock
    start_run(32'h0004_5E7B);
    $fdisplay(log_file, "W");
    wait_tick();
    pos_latency = 16'd2700;
    line_enable = 3;
    wait_cycles(6000);
    stage_running = 1'b0;
    wait_cycles(48);
    pos_locked = 1'b0;
    coast(1550, 45);
    relock_at_change(0, -28'sd1_000_000, 18'd290, x_origin, x_scale, slew_rate, frame_ages_relock);
    wait_cycles(20000);
    line_enable = 0;
    drain();

    // 10. the first sample after a second outage is committed from 10 cycles before to 10 cycles after the
    //     change, one section each, with lines at POS_LATENCY 0; at an even offset the run before is still
    //     recovering, at an odd one it has settled
    for (int offset = -10; offset <= 10; offset++) begin
      start_run(32'h0010_0000);
      wait_tick();
      pos_latency = 16'd0;
      line_enable = 1;
      wait_cycles(2000);
      outage(600, offset % 2 == 0 ? 60 : 38);
      wait_cycles(offset % 2 == 0 ? 2500 : 3200);
      stage_running = 1'b0;
      wait_cycles(48);
      pos_locked = 1'b0;
      coast(600, 45);
      if (offset % 2 == 0)
        relock_at_change(offset, -28'sd3_000_000, y_scale, x_origin, x_scale, slew_rate, frame_ages_between);
      else
        relock_at_change(offset, 28'sd800_000, 18'd301, 24'h00_1000, x_scale, slew_rate, frame_ages_between);
      wait_cycles(3500);
      line_enable = 0;
      drain();
    end

    // 11. START in a long locked run at POS_LATENCY 2700 with sixteen resamplers asking at the line rate, so that
    //     the lines asked from just after the change lie close to 252 entries behind the newest sample and wait
    //     through the whole hold; the lines added at the change reach to just past 252 entries. The second change
    //     comes with a short loss of the link during the rewrite.
    start_run(32'h0004_5E7B);
    $fdisplay(log_file, "H");
    wait_tick();
    pos_latency = 16'd2700;
    line_enable = 3;
    wait_cycles(7000);
    change_frame(-28'sd2_500_000, 18'd275, 24'hFF_A000, 18'd720, slew_rate, frame_ages_edge);
    wait_cycles(8000);
    change_frame(28'sd1_200_000, 18'd262, 24'hFF_1234, 18'd700, slew_rate, frame_ages_edge);
    wait_cycles(250);
    outage(10, 45);
    wait_cycles(8000);
    line_enable = 0;
    drain();

    // 12. the link relocks 1,000 or 2,000 cycles before START at POS_LATENCY 2700 with sixteen resamplers asking
    //     at the line rate, and it is lost again about 150 cycles into the rewrite with samples back 120 cycles
    //     later, so that lines taken while the run before the first relock is kept wait through the second
    foreach (relock_leads[i]) begin
      start_run(32'h0004_5E7B);
      $fdisplay(log_file, "K");
      wait_tick();
      pos_latency = 16'd2700;
      line_enable = 3;
      wait_cycles(7000);
      outage(600, 45);
      wait_cycles(relock_leads[i]);
      change_frame(-28'sd2_500_000, 18'd275, 24'hFF_A000, 18'd720, slew_rate, frame_ages_edge);
      do @(posedge clk); while (!dut.rewriting);
      wait_cycles(102);
      outage(120, 45);
      wait_cycles(8000);
      line_enable = 0;
      drain();
    end

    // 13. y_now at POS_LATENCY +1500, +2700 and -14, a section each, with lines of every resampler: ticks before
    //     the first sample and with t_now before it, inside the run, across a short loss with t_now inside the
    //     ended run and a long one with t_now after it, between the runs and in the recovery after each relock
    foreach (tick_latencies[i]) begin
      restart(32'h0004_5E7B);
      pos_latency = 16'(tick_latencies[i]);
      tick_gap_min = LINE_PITCH - TICK_SPREAD;
      tick_gap_max = LINE_PITCH + TICK_SPREAD;
      wait_cycles(700);
      stage_running = 1'b1;
      wait_cycles(30);
      pos_locked = 1'b1;
      line_enable = 1;
      wait_cycles(5000);
      outage(600, 52);
      wait_cycles(6000);
      outage(3300, 38);
      wait_cycles(8000);
      line_enable = 0;
      drain();
    end

    // Relock wait, each section marked V with its number. A line taken while its run was kept must be placed by that
    // run, whatever runs start before its answer. Lines are at POS_LATENCY 2700 unless stated.

    // 14, 15. lines taken just after the loss of a run 12,000 or 3,000 cycles old, then a run of one sample that is
    //         lost 5 cycles after it starts, so that two runs start before the lines are placed
    foreach (relock_ages[i]) begin
      wait_section(14 + i, 2700, 1'b0);
      wait_cycles(relock_ages[i]);
      lose_link();
      wait_cycles(2);
      add_batch(12, 20);
      coast(10, 45);
      single_sample();
      wait_cycles(12);
      pos_locked = 1'b1;
      do @(posedge clk); while (!dut.starting);
      wait_cycles(5);
      pos_locked = 1'b0;
      relock_after(10);
      wait_cycles(4000);
      drain();
    end

    // 16. the stage stops 60 cycles after a relock, so that the new run is lost while it waits for the lines of the
    //     run before
    wait_section(16, 2700, 1'b0);
    wait_cycles(3000);
    lose_link();
    wait_cycles(2);
    add_batch(12, 20);
    relock_after(10);
    wait_cycles(60);
    lose_link();
    relock_after(300);
    wait_cycles(4000);
    drain();

    // 17. the stage stops 40 cycles after the new run starts, so that the run is lost while the samples held by its
    //     wait are still queued
    wait_section(17, 2700, 1'b0);
    wait_cycles(3000);
    lose_link();
    wait_cycles(2);
    add_batch(12, 20);
    relock_after(10);
    do @(posedge clk); while (!dut.starting);
    wait_cycles(40);
    add_batch(6, 20);
    lose_link();
    relock_after(300);
    wait_cycles(4000);
    drain();

    // 18, 19. lines taken just before the loss of the second run and during it, with and without a sample stamped
    //         before the loss that reaches the FIFO head while the loss is worked out
    for (int late = 1; late >= 0; late--) begin
      wait_section(19 - late, 2700, 1'b0);
      wait_cycles(4000);
      outage(600, 45);
      wait_cycles(1000);
      stage_running = 1'b0;
      wait_cycles(40);
      add_batch(8, 20);
      wait_cycles(8);
      pos_locked = 1'b0;
      do @(posedge clk); while (dut.state != dut.LOSS);
      late_sample = late;
      coast(600, 45);
      add_batch(12, 20);
      wait_cycles(30);
      stage_running = 1'b1;
      wait_cycles(12);
      pos_locked = 1'b1;
      wait_cycles(4000);
      drain();
    end

    // 21. one line taken from 1 cycle before to 5 cycles after the start of a run of one sample that follows a run
    //     12,000 cycles old, a section each, and the new run is lost 8 cycles after its start. The line is asked 53
    //     to 59 cycles after the old run's loss is taken, and the start follows the loss by a fixed count.
    for (int lead = 53; lead <= 59; lead++) begin
      int starts, loss_cycle;
      wait_section(21, 2700, 1'b0);
      wait_cycles(12000);
      lose_link();
      while (dut.state != dut.LOSS) @(posedge clk);
      loss_cycle = cycle;
      coast(10, 45);
      starts = run_starts;
      single_sample();
      wait_cycles(4);
      pos_locked = 1'b1;
      while (cycle < loss_cycle + lead) @(posedge clk);
      add_line(0, tbase - 10);
      while (run_starts == starts) @(posedge clk);
      wait_cycles(8);
      pos_locked = 1'b0;
      relock_after(10);
      wait_cycles(1500);
      drain();
    end

    // 22. START in a run 12,000 cycles old with sixteen resamplers at the line rate, and the link lost about 500 and
    //     980 cycles after it, each time for 120 cycles
    wait_section(22, 2700, 1'b1);
    line_enable = 3;
    wait_cycles(12000);
    change_frame(-28'sd2_500_000, 18'd275, 24'hFF_A000, 18'd720, slew_rate, frame_ages_one);
    wait_cycles(450);
    outage(120, 45);
    wait_cycles(300);
    outage(120, 45);
    wait_cycles(9000);
    line_enable = 0;
    drain();

    // 23. the link relocks 1,000 cycles before START, the stage stops 150 cycles after it for 120 cycles, and the new
    //     run is lost again 300 cycles after that relock, while it waits
    wait_section(23, 2700, 1'b1);
    line_enable = 3;
    wait_cycles(6000);
    outage(600, 45);
    wait_cycles(1000);
    change_frame(-28'sd2_500_000, 18'd275, 24'hFF_A000, 18'd720, slew_rate, frame_ages_one);
    wait_cycles(150);
    outage(120, 45);
    wait_cycles(300);
    outage(120, 45);
    wait_cycles(9000);
    line_enable = 0;
    drain();

    // 24. the link relocks 1,000 cycles before START and once more during the hold, at POS_LATENCY -14; the latency
    //     of the lines of the new run is reported
    wait_section(24, -14, 1'b1);
    line_enable = 3;
    wait_cycles(6000);
    outage(600, 45);
    wait_cycles(1000);
    change_frame(-28'sd2_500_000, 18'd275, 24'hFF_A000, 18'd720, slew_rate, frame_ages_one);
    wait_cycles(150);
    outage(120, 45);
    wait_cycles(9000);
    line_enable = 0;
    drain();

    // 25. as 23 without the second loss, and seven more STARTs 900 cycles apart while the relock waits, which fill the
    //     sample FIFO to sample_crowded
    wait_section(25, 2700, 1'b1);
    line_enable = 3;
    wait_cycles(6000);
    outage(600, 45);
    wait_cycles(1000);
    change_frame(-28'sd2_500_000, 18'd275, 24'hFF_A000, 18'd720, slew_rate, frame_ages_one);
    wait_cycles(150);
    outage(120, 45);
    wait_cycles(530);
    for (int k = 0; k < 7; k++) begin
      change_frame(28'(k * 1000), 18'd275, 24'hFF_A000, 18'd720, slew_rate, frame_ages_one);
      wait_cycles(900);
    end
    wait_cycles(14000);
    line_enable = 0;
    drain();

    // the stage stops, so that every sample pushed is committed before the last section closes
    stage_running = 1'b0;
    wait_cycles(40);
    section_close();
    $fdisplay(log_file, "E %0d %0d", errors + tick_gap_errors, order_errors);
    $fclose(log_file);
    $display("pos_interp trace: %0d answers, %0d samples", answers, observed_count);
    $finish;
  end

  // a stalled design must not hang the run
  // Lines that get no answer for 20,000 cycles end the run at once, so that the trace up to the stall is checked.
  int   last_answer_cycle = 0;
  logic lines_wait;

  always @(posedge clk) begin
    lines_wait = 1'b0;
    for (int b = 0; b < 16; b++)
      if (pending_head[b] != pending_tail[b] || outstanding_head[b] != outstanding_tail[b]) lines_wait = 1'b1;
    if (answer_valid != '0 || !lines_wait) last_answer_cycle = cycle;
    if (cycle - last_answer_cycle > 20000) begin
      $display("FAIL: no answer from cycle %0d to %0d while lines wait", last_answer_cycle, cycle);
      $fdisplay(log_file, "E 1 1");
      $fclose(log_file);
      $finish;
    end
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $fdisplay(log_file, "E 1 1");
    $fclose(log_file);
    $finish;
  end

endmodule
