`timescale 1ns / 1ps

module tb_resampler_spec;

  localparam int UNITS = 3;
  localparam int PITCH = 300;
  localparam int STAMP_LATENCY = 16;
  localparam int FIFO_WORDS = 8192;

  // case settings
  int swath_rows_value = 160;
  int stagger_value [UNITS];
  int drop_unit = -1;
  int drop_line = 0;
  int relock_line = 0;
  int hold_row = -1;
  int hold_lines = 0;
  int ready_percent = 70;
  int fill_value_setting = 1;
  int outer_owner = 0;
  int shift = 0;
  int seed = 1;
  longint max_cycles = 400000;
  string log_name = "spec.log";

  logic clk = 1'b0;
  logic reset = 1'b1;
  longint cycle = 0;
  logic [31:0] tbase;
  integer log_file;
  int error_count = 0;

  always #4.444 clk = !clk;

  initial begin
    int value;
    stagger_value[0] = 6;
    stagger_value[1] = 20;
    stagger_value[2] = 3;
    void'($value$plusargs("rows=%d", swath_rows_value));
    for (int u = 0; u < UNITS; u++)
      if ($value$plusargs($sformatf("stagger%0d=%%d", u), value))
        stagger_value[u] = value;
    void'($value$plusargs("drop_unit=%d", drop_unit));
    void'($value$plusargs("drop_line=%d", drop_line));
    void'($value$plusargs("relock_line=%d", relock_line));
    void'($value$plusargs("hold_row=%d", hold_row));
    void'($value$plusargs("hold_lines=%d", hold_lines));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("fill=%d", fill_value_setting));
    void'($value$plusargs("outer_owner=%d", outer_owner));
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("log=%s", log_name));
    void'($urandom(seed));
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("FATAL: cannot open %s", log_name);
      $finish;
    end
  end

  assign tbase = 32'(cycle);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 20)
      reset <= 1'b0;
  end

  // swath timing
  // line n of every beamlet is scanned at SCAN_START + n * PITCH and lies at y_line = n rows
  localparam longint SWATH_START = 100;
  localparam longint SCAN_START = 400;

  logic swath_start;
  assign swath_start = cycle == SWATH_START;

  // every pixel of a beamlet's line names its row and column, and stays clear of FILL_VALUE
  function automatic int level(int unit, int row, int column);
    return ((3 * row + 40 * unit + 7 * column) % 251 + 251) % 251 + 2;
  endfunction

  function automatic longint delivery(int unit, int line);
    return SCAN_START + longint'(PITCH) * (line + 1) + 40 * unit + 7;
  endfunction

  // configuration
  logic [23:0] swath_rows;
  logic [5:0]  stagger [UNITS];
  logic [7:0]  fill_value;
  logic        right_owns [UNITS - 1];

  always_comb begin
    swath_rows = 24'(swath_rows_value);
    fill_value = 8'(fill_value_setting);
    for (int u = 0; u < UNITS; u++)
      stagger[u] = 6'(stagger_value[u]);
    for (int s = 0; s < UNITS - 1; s++)
      right_owns[s] = stagger[s + 1] >= stagger[s];
  end

  // core broadcast, computed from the published tags and registered twice as in the core
  logic [7:0]  published [UNITS];
  logic        live [UNITS];
  logic [7:0]  next_row [UNITS];
  longint      completion;
  longint      floor_rows;
  longint      free_rows;
  longint      hold_until;
  logic [7:0]  limit_tag;
  logic        live_any;
  logic [7:0]  floor_stage [2];
  logic [7:0]  limit_stage [2];
  logic        any_stage [2];
  logic        fill_stage [2];
  logic        tick_stage [2];
  logic [39:0] y_stage [2];
  logic [39:0] y_position;
  logic        tick_now;

  function automatic bit ahead(logic [7:0] tag, longint rows);
    logic [7:0] difference;
    difference = tag - 8'(rows);
    return !difference[7] && difference != 8'd0;
  endfunction

  always_comb begin
    live_any = 1'b0;
    for (int u = 0; u < UNITS; u++)
      live_any = live_any || live[u];
    limit_tag = (free_rows + 64 < longint'(swath_rows)) ? 8'(free_rows + 64) : 8'(swath_rows);
  end

  always @(posedge clk) begin
    bit all_ahead;
    bit live_ahead;
    if (reset || swath_start) begin
      completion <= 0;
      floor_rows <= 0;
      free_rows <= 0;
      hold_until <= -1;
    end else begin
      all_ahead = 1'b1;
      live_ahead = 1'b1;
      for (int u = 0; u < UNITS; u++) begin
        all_ahead = all_ahead && ahead(published[u], completion);
        if (live[u])
          live_ahead = live_ahead && ahead(published[u], floor_rows);
      end
      if (all_ahead)
        completion <= completion + 1;
      if (!live_any)
        floor_rows <= completion;
      else if (live_ahead)
        floor_rows <= floor_rows + 1;

      // the free pointer follows completion, and stops for hold_lines line pitches at hold_row
      if (hold_row >= 0 && free_rows == hold_row && hold_until < 0)
        hold_until <= cycle + longint'(hold_lines) * PITCH;
      if (!(hold_row >= 0 && free_rows == hold_row && (hold_until < 0 || cycle < hold_until)))
        free_rows <= completion;
    end
  end

  assign tick_now = cycle >= SCAN_START && (cycle - SCAN_START) % PITCH == 150;
  assign y_position = (cycle >= SCAN_START) ? 40'(((cycle - SCAN_START) << 16) / PITCH) : 40'd0;

  always @(posedge clk) begin
    floor_stage[0] <= 8'(floor_rows);
    limit_stage[0] <= limit_tag;
    any_stage[0] <= live_any;
    fill_stage[0] <= cycle[7:0] == 8'd0;
    tick_stage[0] <= tick_now;
    if (tick_now)
      y_stage[0] <= y_position;
    floor_stage[1] <= floor_stage[0];
    limit_stage[1] <= limit_stage[0];
    any_stage[1] <= any_stage[0];
    fill_stage[1] <= fill_stage[0];
    tick_stage[1] <= tick_stage[0];
    y_stage[1] <= y_stage[0];
    if (reset) begin
      y_stage[0] <= 40'd0;
      y_stage[1] <= 40'd0;
    end
  end

  // seam stores, connected by the owner bit
  logic        halo_write [UNITS][2];
  logic [9:0]  halo_write_address [UNITS][2];
  logic [17:0] halo_write_data [UNITS][2];
  logic        halo_read [UNITS][2];
  logic [9:0]  halo_read_address [UNITS][2];
  logic [17:0] halo_read_data [UNITS][2];

  for (genvar s = 0; s < UNITS - 1; s++) begin : seam
    logic [17:0] read_data;

    seam_store store (
      .clk           (clk),
      .reset         (reset),
      .clear         (swath_start),
      .write_enable  (right_owns[s] ? halo_write[s][1] : halo_write[s + 1][0]),
      .write_address (right_owns[s] ? halo_write_address[s][1] : halo_write_address[s + 1][0]),
      .write_data    (right_owns[s] ? halo_write_data[s][1] : halo_write_data[s + 1][0]),
      .read_enable   (right_owns[s] ? halo_read[s + 1][0] : halo_read[s][1]),
      .read_address  (right_owns[s] ? halo_read_address[s + 1][0] : halo_read_address[s][1]),
      .read_data     (read_data)
    );

    assign halo_read_data[s][1] = read_data;
    assign halo_read_data[s + 1][0] = read_data;
  end

  // the swath edge on the left, and on the right the seam to an absent neighbour, whose store is never written
  logic [17:0] outer_read_data;

  seam_store outer_store (
    .clk           (clk),
    .reset         (reset),
    .clear         (swath_start),
    .write_enable  (1'b0),
    .write_address (10'd0),
    .write_data    (18'd0),
    .read_enable   (halo_read[UNITS - 1][1]),
    .read_address  (halo_read_address[UNITS - 1][1]),
    .read_data     (outer_read_data)
  );

  assign halo_read_data[0][0] = 18'd0;
  assign halo_read_data[UNITS - 1][1] = outer_read_data;

  // buffer ports with random ready
  logic        port_valid [UNITS][3];
  logic        port_ready [UNITS][3];
  logic [5:0]  port_slot [UNITS][3];
  logic [6:0]  port_column [UNITS][3];
  logic [7:0]  port_pixel [UNITS][3];
  logic        write_idle [UNITS];
  int          idle_wait [UNITS];
  longint      ready_unused [UNITS];

  always @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      bit accepted;
      accepted = 1'b0;
      for (int p = 0; p < 3; p++) begin
        accepted = accepted || (port_valid[u][p] && port_ready[u][p]);
        port_ready[u][p] <= !reset && ($urandom % 100) < ready_percent;
      end
      if (reset)
        ready_unused[u] <= 0;
      else if (port_ready[u][1] && !port_valid[u][1])
        ready_unused[u] <= ready_unused[u] + 1;
      if (reset)
        idle_wait[u] <= 0;
      else if (accepted)
        idle_wait[u] <= 3;
      else if (idle_wait[u] != 0)
        idle_wait[u] <= idle_wait[u] - 1;
    end
  end

  always_comb
    for (int u = 0; u < UNITS; u++)
      write_idle[u] = idle_wait[u] == 0;

  // resamplers
  logic        intake_reset [UNITS];
  logic [17:0] line_word [UNITS];
  logic        line_valid [UNITS];
  logic        header_taken [UNITS];
  logic        link_locked [UNITS];
  logic        link_lost [UNITS];
  logic        query_valid [UNITS];
  logic [15:0] query_stamp [UNITS];
  logic        query_ready [UNITS];
  logic        answer_valid [UNITS];
  logic [39:0] answer_y [UNITS];
  logic [25:0] answer_x [UNITS];
  logic        answer_invalid [UNITS];
  logic        flag_write [UNITS];
  logic [5:0]  flag_slot [UNITS];
  logic [2:0]  flags [UNITS];
  logic        seam_flag_write [UNITS][2];
  logic [5:0]  seam_flag_slot [UNITS][2];
  logic        seam_degraded [UNITS][2];
  logic        obs_line [UNITS];
  logic [31:0] obs_line_stamp [UNITS];
  logic [9:0]  obs_line_number [UNITS];
  logic        obs_line_crc_ok [UNITS];
  logic        obs_line_first [UNITS];
  logic        obs_row [UNITS];
  logic [23:0] obs_row_number [UNITS];
  logic        obs_row_fill [UNITS];
  logic        buffer_full [UNITS];
  logic        history_overflow [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : unit
    // Icarus misreads the genvar in port connections and in procedural code, so they use this copy.
    localparam int UNIT = u;
    localparam int LEFT = (UNIT == 0) ? 0 : UNIT - 1;
    localparam int RIGHT = (UNIT == UNITS - 1) ? UNIT : UNIT + 1;

    logic owner_left;
    logic owner_right;

    assign owner_left = UNIT > 0 && right_owns[UNIT > 0 ? UNIT - 1 : 0];
    assign owner_right = (UNIT < UNITS - 1) ? !right_owns[UNIT < UNITS - 1 ? UNIT : 0] : outer_owner != 0;

    resampler #(.INDEX(UNIT)) dut (
      .clk                      (clk),
      .reset                    (reset),
      .tbase                    (tbase),
      .sender_reset             (reset),
      .line_word                (line_word[UNIT]),
      .line_valid               (line_valid[UNIT]),
      .header_taken             (header_taken[UNIT]),
      .link_locked              (link_locked[UNIT]),
      .link_lost                (link_lost[UNIT]),
      .query_valid              (query_valid[UNIT]),
      .query_stamp              (query_stamp[UNIT]),
      .query_ready              (query_ready[UNIT]),
      .answer_valid             (answer_valid[UNIT]),
      .answer_y                 (answer_y[UNIT]),
      .answer_x                 (answer_x[UNIT]),
      .answer_invalid           (answer_invalid[UNIT]),
      .y_now                    (y_stage[1]),
      .y_now_fraction           (y_stage[1][15:0] != 16'd0),
      .line_tick                (tick_stage[1]),
      .fill_tick                (fill_stage[1]),
      .live_floor               (floor_stage[1]),
      .any_live                 (any_stage[1]),
      .start_limit              (limit_stage[1]),
      .stagger                  (stagger[UNIT]),
      .offset                   (10'd0),
      .gain                     (16'd16384),
      .pixel_slope              (10'd0),
      .seam_dx_limit            (10'd128),
      .fill_value               (fill_value),
      .swath_rows               (swath_rows),
      .map_write                (1'b0),
      .map_address              (4'd0),
      .map_data                 (8'd0),
      .owner_left               (owner_left),
      .owner_right              (owner_right),
      .swath_start              (swath_start),
      .swath_abort              (1'b0),
      .swath_pulse_next         (cycle + 1 == SWATH_START),
      .published                (published[UNIT]),
      .live                     (live[UNIT]),
      .next_row                 (next_row[UNIT]),
      .left_live                (UNIT > 0 && live[LEFT]),
      .left_next_row            (UNIT > 0 ? next_row[LEFT] : 8'd0),
      .right_live               (UNIT < UNITS - 1 && live[RIGHT]),
      .right_next_row           (UNIT < UNITS - 1 ? next_row[RIGHT] : 8'd0),
      .left_halo_write          (halo_write[UNIT][0]),
      .left_halo_write_address  (halo_write_address[UNIT][0]),
      .left_halo_write_data     (halo_write_data[UNIT][0]),
      .left_halo_read           (halo_read[UNIT][0]),
      .left_halo_read_address   (halo_read_address[UNIT][0]),
      .left_halo_read_data      (halo_read_data[UNIT][0]),
      .right_halo_write         (halo_write[UNIT][1]),
      .right_halo_write_address (halo_write_address[UNIT][1]),
      .right_halo_write_data    (halo_write_data[UNIT][1]),
      .right_halo_read          (halo_read[UNIT][1]),
      .right_halo_read_address  (halo_read_address[UNIT][1]),
      .right_halo_read_data     (halo_read_data[UNIT][1]),
      .own_write_valid          (port_valid[UNIT][1]),
      .own_write_slot           (port_slot[UNIT][1]),
      .own_write_column         (port_column[UNIT][1]),
      .own_write_pixel          (port_pixel[UNIT][1]),
      .own_write_ready          (port_ready[UNIT][1]),
      .left_write_valid         (port_valid[UNIT][0]),
      .left_write_slot          (port_slot[UNIT][0]),
      .left_write_column        (port_column[UNIT][0]),
      .left_write_pixel         (port_pixel[UNIT][0]),
      .left_write_ready         (port_ready[UNIT][0]),
      .right_write_valid        (port_valid[UNIT][2]),
      .right_write_slot         (port_slot[UNIT][2]),
      .right_write_column       (port_column[UNIT][2]),
      .right_write_pixel        (port_pixel[UNIT][2]),
      .right_write_ready        (port_ready[UNIT][2]),
      .write_idle               (write_idle[UNIT]),
      .flag_write               (flag_write[UNIT]),
      .flag_slot                (flag_slot[UNIT]),
      .flags                    (flags[UNIT]),
      .left_seam_flag_write     (seam_flag_write[UNIT][0]),
      .left_seam_flag_slot      (seam_flag_slot[UNIT][0]),
      .left_seam_degraded       (seam_degraded[UNIT][0]),
      .right_seam_flag_write    (seam_flag_write[UNIT][1]),
      .right_seam_flag_slot     (seam_flag_slot[UNIT][1]),
      .right_seam_degraded      (seam_degraded[UNIT][1]),
      .obs_line                 (obs_line[UNIT]),
      .obs_line_stamp           (obs_line_stamp[UNIT]),
      .obs_line_number          (obs_line_number[UNIT]),
      .obs_line_crc_ok          (obs_line_crc_ok[UNIT]),
      .obs_line_first           (obs_line_first[UNIT]),
      .obs_row                  (obs_row[UNIT]),
      .obs_row_number           (obs_row_number[UNIT]),
      .obs_row_fill             (obs_row_fill[UNIT]),
      .buffer_full              (buffer_full[UNIT]),
      .history_overflow         (history_overflow[UNIT])
    );

    // line FIFO, a whole line written at once
    logic [17:0] fifo [FIFO_WORDS];
    int          fifo_head;
    int          fifo_tail;
    int          line;

    logic send;

    assign intake_reset[UNIT] = dut.local_reset;

    line_sender_model sender (
      .clk          (clk),
      .reset        (reset),
      .fifo_empty   (fifo_head == fifo_tail),
      .fifo_word    (fifo[fifo_head % FIFO_WORDS]),
      .send         (send),
      .intake_reset (intake_reset[UNIT]),
      .header_taken (header_taken[UNIT]),
      .line_word    (line_word[UNIT]),
      .line_valid   (line_valid[UNIT])
    );

    // only a header may wait in the intake
    always @(posedge clk)
      if (dut.intake.word_valid && !dut.intake.fifo_read && dut.intake.kind != 2'b01) begin
        $fdisplay(log_file, "ERROR %0d unit %0d left a word of kind %0d", cycle, UNIT, dut.intake.kind);
        error_count++;
      end

    // lines drop_line to relock_line - 1 of the dropped unit are lost with the link
    function automatic bit delivered(int number);
      return !(UNIT == drop_unit && number >= drop_line && number < relock_line);
    endfunction

    always @(posedge clk) begin
      if (reset) begin
        fifo_head <= 0;
        fifo_tail <= 0;
        line <= 0;

        link_locked[UNIT] <= 1'b1;
        link_lost[UNIT] <= 1'b0;
      end else begin
        if (send)
          fifo_head <= fifo_head + 1;

        // link status around the drop
        if (UNIT == drop_unit && cycle == delivery(UNIT, drop_line) - PITCH + 20) begin
          link_locked[UNIT] <= 1'b0;
          link_lost[UNIT] <= 1'b1;
          $fdisplay(log_file, "LINK %0d %0d 0", cycle, UNIT);
        end
        if (UNIT == drop_unit && cycle == delivery(UNIT, relock_line) - 100) begin
          link_locked[UNIT] <= 1'b1;
          link_lost[UNIT] <= 1'b0;
          $fdisplay(log_file, "LINK %0d %0d 1", cycle, UNIT);
        end

        if (cycle == delivery(UNIT, line)) begin
          if (delivered(line) && line < swath_rows_value + 70) begin
            fifo[fifo_tail % FIFO_WORDS] <= {2'b01, 16'(SCAN_START + longint'(PITCH) * line + STAMP_LATENCY)};
            for (int c = 0; c < 128; c++)
              fifo[(fifo_tail + 1 + c) % FIFO_WORDS] <= {8'd0, 10'(4 * level(UNIT, line - stagger_value[UNIT], c))};
            fifo[(fifo_tail + 129) % FIFO_WORDS] <= {2'b10, 1'b1, UNIT == drop_unit && line == relock_line,
                                                     4'd0, 10'(line)};
            fifo_tail <= fifo_tail + 130;
            if (fifo_tail + 130 - fifo_head > FIFO_WORDS) begin
              $fdisplay(log_file, "ERROR %0d unit %0d FIFO overflow", cycle, UNIT);
              error_count++;
            end
          end
          line <= line + 1;
        end
      end
    end

    // position queries, one at a time, answered after a random delay
    int     answer_wait;
    bit     waiting;
    longint answer_line;

    always @(posedge clk) begin
      query_ready[UNIT] <= 1'b0;
      answer_valid[UNIT] <= 1'b0;
      if (reset) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        if (answer_wait == 0) begin
          answer_valid[UNIT] <= 1'b1;
          answer_y[UNIT] <= 40'(answer_line << 16);
          answer_x[UNIT] <= 26'(shift * 256);
          answer_invalid[UNIT] <= 1'b0;
          waiting <= 1'b0;
        end else begin
          answer_wait <= answer_wait - 1;
        end
      end else if (query_valid[UNIT] && !query_ready[UNIT]) begin
        longint stamp;
        stamp = cycle - longint'(16'(16'(cycle) - query_stamp[UNIT]));
        query_ready[UNIT] <= 1'b1;
        waiting <= 1'b1;
        answer_wait <= 2 + $urandom % 20;
        answer_line <= (stamp - SCAN_START - STAMP_LATENCY) / PITCH;
        if ((stamp - SCAN_START - STAMP_LATENCY) % PITCH != 0) begin
          $fdisplay(log_file, "ERROR %0d unit %0d query stamp %h is no line's stamp", cycle, UNIT, query_stamp[UNIT]);
          error_count++;
        end
      end
    end
  end

  // transfer log for the checker
  logic [7:0] limit_seen;
  logic [7:0] floor_seen;
  logic       any_seen;
  logic       live_seen [UNITS];
  logic [7:0] next_seen [UNITS];

  always @(posedge clk) begin
    if (!reset) begin
      if (tick_stage[1])
        $fdisplay(log_file, "T %0d %0d", cycle, y_stage[1]);
      if (fill_stage[1])
        $fdisplay(log_file, "K %0d", cycle);
      if (limit_stage[1] != limit_seen || floor_stage[1] != floor_seen || any_stage[1] != any_seen)
        $fdisplay(log_file, "C %0d %0d %0d %0d", cycle, limit_stage[1], floor_stage[1], any_stage[1]);
      limit_seen <= limit_stage[1];
      floor_seen <= floor_stage[1];
      any_seen <= any_stage[1];
      for (int u = 0; u < UNITS; u++) begin
        if (obs_row[u])
          $fdisplay(log_file, "R %0d %0d %0d %0d %0d", cycle, u, obs_row_number[u], obs_row_fill[u], published[u]);
        for (int p = 0; p < 3; p++)
          if (port_valid[u][p] && port_ready[u][p])
            $fdisplay(log_file, "W %0d %0d %0d %0d %0d %0d %0d", cycle, u, p, port_slot[u][p], port_column[u][p],
                      port_pixel[u][p], ready_unused[u]);
        if (flag_write[u])
          $fdisplay(log_file, "F %0d %0d %0d %0d", cycle, u, flag_slot[u], flags[u]);
        for (int s = 0; s < 2; s++) begin
          if (seam_flag_write[u][s])
            $fdisplay(log_file, "D %0d %0d %0d %0d %0d", cycle, u, s, seam_flag_slot[u][s], seam_degraded[u][s]);
          if (halo_write[u][s])
            $fdisplay(log_file, "H %0d %0d %0d %0d %0d", cycle, u, s, halo_write_address[u][s], halo_write_data[u][s]);
          if (halo_read[u][s])
            $fdisplay(log_file, "Q %0d %0d %0d %0d", cycle, u, s, halo_read_address[u][s]);
        end
        if (obs_line[u])
          $fdisplay(log_file, "L %0d %0d %0d %0d %0d", cycle, u, obs_line_number[u], obs_line_first[u],
                    obs_line_crc_ok[u]);
        if (buffer_full[u])
          $fdisplay(log_file, "B %0d %0d", cycle, u);
        if (live[u] !== live_seen[u] || next_row[u] !== next_seen[u])
          $fdisplay(log_file, "N %0d %0d %0d %0d", cycle, u, live[u], next_row[u]);
        live_seen[u] <= live[u];
        next_seen[u] <= next_row[u];
      end
    end
  end

  // end of the swath, or a time-out
  always @(posedge clk) begin
    bit done;
    done = !reset && cycle > SWATH_START + 10;
    for (int u = 0; u < UNITS; u++)
      done = done && longint'(completion) >= longint'(swath_rows);
    if (done || cycle >= max_cycles) begin
      if (done)
        $fdisplay(log_file, "END %0d %0d", cycle, error_count);
      else
        $fdisplay(log_file, "TIMEOUT %0d %0d", cycle, error_count);
      $fclose(log_file);
      $finish;
    end
  end

endmodule
