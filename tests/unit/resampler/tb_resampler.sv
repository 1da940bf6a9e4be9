`timescale 1ns / 1ps

// Replays a stimulus written by resampler_case.py into one to three resamplers (INDEX_A upward)
// and logs every output transfer for the checker.
module tb_resampler;

  parameter int INDEX_A = 0;
  parameter int UNITS = 1;
  parameter int MAX_CYCLES = 400000;

  localparam int WORDS = 130;
  localparam int LINES = 2048;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [31:0] tbase = 32'd0;
  longint cycle = 0;

  always #4.444 clk = !clk;

  // configuration, in the order of config.txt
  int   config_value [20];
  logic [23:0] swath_rows;
  logic [9:0]  pixel_slope;
  logic [9:0]  seam_dx_limit;
  logic [7:0]  fill_value;
  logic [5:0]  stagger [3];
  logic [9:0]  offset [3];
  logic [15:0] gain [3];
  logic        owner_left [3];
  logic        owner_right [3];
  int          ready_percent;
  int          answer_delay;
  int          start_cycle;
  int          second_start;
  int          outer_live;

  // per-unit stimulus
  logic [17:0] line_words [3][LINES][WORDS];
  longint      line_cycle [3][LINES];
  int          line_count [3];
  logic [39:0] position_y [3][LINES];
  logic [25:0] position_x [3][LINES];
  logic        position_invalid [3][LINES];
  longint      tick_cycle [4096];
  logic [39:0] tick_y [4096];
  int          tick_count;
  longint      status_cycle [3][64];
  logic        status_locked [3][64];
  logic        status_lost [3][64];
  int          status_count [3];

  // bad-column map bytes as the register bank's copy delivers them after each START
  longint      map_cycle [3][64];
  logic [3:0]  map_byte_address [3][64];
  logic [7:0]  map_byte [3][64];
  int          map_count [3];

  string case_dir;
  integer log_file;

  initial begin
    integer handle;
    integer code;
    string path;
    string tag;
    int u;
    longint at;
    int n;
    logic [39:0] y;
    logic [25:0] x;
    int inv;
    int locked;
    int lost;
    logic [17:0] word;
    int address;
    int data;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FATAL: no +case=");
      $finish;
    end

    path = {case_dir, "/config.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FATAL: cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < 20; i++)
      code = $fscanf(handle, "%d", config_value[i]);
    $fclose(handle);
    swath_rows = 24'(config_value[0]);
    pixel_slope = 10'(config_value[1]);
    seam_dx_limit = 10'(config_value[2]);
    fill_value = 8'(config_value[3]);
    for (int k = 0; k < 2; k++) begin
      stagger[k] = 6'(config_value[4 + 3*k]);
      offset[k] = 10'(config_value[5 + 3*k]);
      gain[k] = 16'(config_value[6 + 3*k]);
    end
    stagger[2] = 6'(config_value[16]);
    offset[2] = 10'(config_value[17]);
    gain[2] = 16'(config_value[18]);
    for (int k = 0; k < 3; k++) begin
      owner_left[k] = config_value[10][2*k];
      owner_right[k] = config_value[10][2*k + 1];
    end
    ready_percent = config_value[11];
    answer_delay = config_value[12];
    start_cycle = config_value[13];
    outer_live = config_value[14];
    second_start = config_value[19];

    tick_count = 0;
    for (int k = 0; k < 3; k++) begin
      line_count[k] = 0;
      status_count[k] = 0;
      map_count[k] = 0;
    end

    path = {case_dir, "/stimulus.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FATAL: cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      code = $fscanf(handle, "%s", tag);
      if (code != 1)
        break;
      if (tag == "L") begin
        code = $fscanf(handle, "%d %d", u, at);
        n = line_count[u];
        line_cycle[u][n] = at;
        for (int w = 0; w < WORDS; w++) begin
          code = $fscanf(handle, "%h", word);
          line_words[u][n][w] = word;
        end
        code = $fscanf(handle, "%h %h %d", y, x, inv);
        position_y[u][n] = y;
        position_x[u][n] = x;
        position_invalid[u][n] = inv[0];
        line_count[u] = n + 1;
      end else if (tag == "S") begin
        code = $fscanf(handle, "%d %d %d %d", u, at, locked, lost);
        n = status_count[u];
        status_cycle[u][n] = at;
        status_locked[u][n] = locked[0];
        status_lost[u][n] = lost[0];
        status_count[u] = n + 1;
      end else if (tag == "M") begin
        code = $fscanf(handle, "%d %d %d %d", u, at, address, data);
        n = map_count[u];
        map_cycle[u][n] = at;
        map_byte_address[u][n] = 4'(address);
        map_byte[u][n] = 8'(data);
        map_count[u] = n + 1;
      end else if (tag == "T") begin
        code = $fscanf(handle, "%d %h", at, y);
        tick_cycle[tick_count] = at;
        tick_y[tick_count] = y;
        tick_count = tick_count + 1;
      end else begin
        $display("FATAL: bad stimulus tag %s", tag);
        $finish;
      end
    end
    $fclose(handle);

    log_file = $fopen({case_dir, "/dut.log"}, "w");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tbase <= tbase + 32'd1;
    if (cycle == 20)
      reset <= 1'b0;
  end

  // broadcast position, once per line pitch from the stimulus
  logic [39:0] y_now = 40'd0;
  logic        line_tick = 1'b0;
  logic        fill_tick;
  int          next_tick = 0;

  always @(posedge clk) begin
    line_tick <= 1'b0;
    if (next_tick < tick_count && tick_cycle[next_tick] == cycle) begin
      line_tick <= 1'b1;
      y_now <= tick_y[next_tick];
      next_tick <= next_tick + 1;
    end
  end

  assign fill_tick = cycle[7:0] == 8'd0;

  logic        obs_row [3];
  logic [23:0] obs_row_number [3];

  // row progress: published rows are counted from obs_row, as the core counts them from the tags
  logic [7:0]  published [3];
  logic        live [3];
  logic [7:0]  next_row [3];
  longint      published_rows [3];
  longint      floor_rows;
  logic [7:0]  start_limit;
  logic [7:0]  live_floor;
  logic        any_live;
  logic        swath_start;
  longint      completion_rows;
  longint      limit_rows;
  logic        floor_passed;

  always @(posedge clk) begin
    if (reset || swath_start) begin
      for (int k = 0; k < 3; k++)
        published_rows[k] <= 0;
      floor_rows <= 0;
    end else begin
      for (int k = 0; k < UNITS; k++)
        if (obs_row[k])
          published_rows[k] <= longint'(obs_row_number[k]) + 1;
      if (!any_live)
        floor_rows <= completion_rows;
      else if (floor_passed)
        floor_rows <= floor_rows + 1;
    end
  end

  always_comb begin
    completion_rows = published_rows[0];
    any_live = 1'b0;
    floor_passed = 1'b1;
    for (int k = 0; k < UNITS; k++) begin
      if (published_rows[k] < completion_rows)
        completion_rows = published_rows[k];
      any_live = any_live || live[k];
      floor_passed = floor_passed && (!live[k] || published_rows[k] > floor_rows);
    end
    limit_rows = completion_rows + 64 < longint'(swath_rows) ? completion_rows + 64 : longint'(swath_rows);
    start_limit = 8'(limit_rows);
    live_floor = 8'(floor_rows);
  end

  // the tags must follow the counted rows
  always @(posedge clk)
    for (int k = 0; k < UNITS; k++)
      if (!reset && !swath_start && !obs_row[k] && published[k] != 8'(published_rows[k]))
        $display("ERROR: unit %0d published tag %0d, %0d rows published", k, published[k], published_rows[k]);

  assign swath_start = cycle == longint'(start_cycle) || (second_start != 0 && cycle == longint'(second_start));

  // a START is taken 17 cycles before its swath_start, and only once the swath before it is complete
  always @(posedge clk)
    if (second_start != 0 && cycle + 17 == longint'(second_start) && completion_rows < longint'(swath_rows))
      $display("ERROR: second START at cycle %0d while %0d of %0d rows are complete", cycle, completion_rows,
               swath_rows);

  // seam stores between neighbouring units and the outer stores
  logic        halo_write [3][2];
  logic [9:0]  halo_write_address [3][2];
  logic [17:0] halo_write_data [3][2];
  logic        halo_read [3][2];
  logic [9:0]  halo_read_address [3][2];
  logic [17:0] seam_read_data [2];
  logic [17:0] outer_read_data [2];

  for (genvar seam = 0; seam < UNITS - 1; seam++) begin : inner
    seam_store store (
      .clk           (clk),
      .reset         (reset),
      .clear         (swath_start),
      .write_enable  (halo_write[seam][1] || halo_write[seam + 1][0]),
      .write_address (halo_write[seam][1] ? halo_write_address[seam][1] : halo_write_address[seam + 1][0]),
      .write_data    (halo_write[seam][1] ? halo_write_data[seam][1] : halo_write_data[seam + 1][0]),
      .read_enable   (halo_read[seam][1] || halo_read[seam + 1][0]),
      .read_address  (halo_read[seam][1] ? halo_read_address[seam][1] : halo_read_address[seam + 1][0]),
      .read_data     (seam_read_data[seam])
    );
  end

  // outer neighbours never write a halo, so an outer store holds only its table
  for (genvar side = 0; side < 2; side++) begin : outer
    seam_store outer_store (
      .clk           (clk),
      .reset         (reset),
      .clear         (swath_start),
      .write_enable  (1'b0),
      .write_address (10'd0),
      .write_data    (18'd0),
      .read_enable   (halo_read[side == 0 ? 0 : UNITS - 1][side]),
      .read_address  (halo_read_address[side == 0 ? 0 : UNITS - 1][side]),
      .read_data     (outer_read_data[side])
    );
  end

  // buffer model: a queue per unit that drains one write per cycle, random ready
  logic [2:0] port_valid [3];
  logic [2:0] port_ready [3];
  logic [5:0] port_slot [3][3];
  logic [6:0] port_column [3][3];
  logic [7:0] port_pixel [3][3];
  logic       write_idle [3];
  int         queue_fill [3];

  // Two models run even for one unit, and a third only for three, so that the ready draws of the
  // one- and two-unit cases stay as they were.
  for (genvar k = 0; k < (UNITS > 2 ? UNITS : 2); k++) begin : buffer_model
    always @(posedge clk) begin
      if (reset) begin
        port_ready[k] <= 3'b000;
        queue_fill[k] <= 0;
      end else begin
        for (int p = 0; p < 3; p++)
          port_ready[k][p] <= ($urandom % 100) < ready_percent;
        queue_fill[k] <= queue_fill[k] + ((|(port_valid[k] & port_ready[k])) ? 1 : 0) - (queue_fill[k] != 0 ? 1 : 0);
      end
    end
    assign write_idle[k] = queue_fill[k] == 0;
  end

  // units
  logic intake_reset [3];
  logic [17:0] line_word [3];
  logic line_valid [3];
  logic header_taken [3];
  logic link_locked [3];
  logic link_lost [3];
  logic query_valid [3];
  logic [15:0] query_stamp [3];
  logic query_ready [3];
  logic answer_valid [3];
  logic [39:0] answer_y [3];
  logic [25:0] answer_x [3];
  logic answer_invalid [3];

  logic flag_write [3];
  logic [5:0] flag_slot [3];
  logic [2:0] flags [3];
  logic seam_flag_write [3][2];
  logic [5:0] seam_flag_slot [3][2];
  logic seam_degraded [3][2];
  logic obs_line [3];
  logic [31:0] obs_line_stamp [3];
  logic [9:0] obs_line_number [3];
  logic obs_line_crc_ok [3];
  logic obs_line_first [3];
  logic obs_row_fill [3];
  logic buffer_full [3];
  logic history_overflow [3];
  logic map_write [3];
  logic [3:0] map_address [3];
  logic [7:0] map_data [3];

  for (genvar k = 0; k < UNITS; k++) begin : unit
    localparam int INDEX = INDEX_A + k;

    logic        neighbour_left_live;
    logic [7:0]  neighbour_left_next;
    logic        neighbour_right_live;
    logic [7:0]  neighbour_right_next;
    logic [17:0] left_data;
    logic [17:0] right_data;

    if (k == 0) begin : left_outer
      assign neighbour_left_live = outer_live[0];
      assign neighbour_left_next = 8'd0;
      assign left_data = outer_read_data[0];
    end else begin : left_inner
      assign neighbour_left_live = live[k - 1];
      assign neighbour_left_next = next_row[k - 1];
      assign left_data = seam_read_data[k - 1];
    end
    if (k == UNITS - 1) begin : right_outer
      assign neighbour_right_live = outer_live[1];
      assign neighbour_right_next = 8'd0;
      assign right_data = outer_read_data[1];
    end else begin : right_inner
      assign neighbour_right_live = live[k + 1];
      assign neighbour_right_next = next_row[k + 1];
      assign right_data = seam_read_data[k];
    end

    resampler #(
      .INDEX (INDEX)
    ) dut (
      .clk                      (clk),
      .reset                    (reset),
      .tbase                    (tbase),
      .sender_reset             (reset),
      .line_word                (line_word[k]),
      .line_valid               (line_valid[k]),
      .header_taken             (header_taken[k]),
      .link_locked              (link_locked[k]),
      .link_lost                (link_lost[k]),
      .query_valid              (query_valid[k]),
      .query_stamp              (query_stamp[k]),
      .query_ready              (query_ready[k]),
      .answer_valid             (answer_valid[k]),
      .answer_y                 (answer_y[k]),
      .answer_x                 (answer_x[k]),
      .answer_invalid           (answer_invalid[k]),
      .y_now                    (y_now),
      .y_now_fraction           (y_now[15:0] != 16'd0),
      .line_tick                (line_tick),
      .fill_tick                (fill_tick),
      .live_floor               (live_floor),
      .any_live                 (any_live),
      .stagger                  (stagger[k]),
      .offset                   (offset[k]),
      .gain                     (gain[k]),
      .pixel_slope              (pixel_slope),
      .seam_dx_limit            (seam_dx_limit),
      .fill_value               (fill_value),
      .swath_rows               (swath_rows),
      .map_write                (map_write[k]),
      .map_address              (map_address[k]),
      .map_data                 (map_data[k]),
      .owner_left               (owner_left[k]),
      .owner_right              (owner_right[k]),
      .swath_start              (swath_start),
      .swath_abort              (1'b0),
      .swath_pulse_next         (cycle + 1 == longint'(start_cycle)
                                 || (second_start != 0 && cycle + 1 == longint'(second_start))),
      .start_limit              (start_limit),
      .published                (published[k]),
      .live                     (live[k]),
      .next_row                 (next_row[k]),
      .left_live                (neighbour_left_live),
      .left_next_row            (neighbour_left_next),
      .right_live               (neighbour_right_live),
      .right_next_row           (neighbour_right_next),
      .left_halo_write          (halo_write[k][0]),
      .left_halo_write_address  (halo_write_address[k][0]),
      .left_halo_write_data     (halo_write_data[k][0]),
      .left_halo_read           (halo_read[k][0]),
      .left_halo_read_address   (halo_read_address[k][0]),
      .left_halo_read_data      (left_data),
      .right_halo_write         (halo_write[k][1]),
      .right_halo_write_address (halo_write_address[k][1]),
      .right_halo_write_data    (halo_write_data[k][1]),
      .right_halo_read          (halo_read[k][1]),
      .right_halo_read_address  (halo_read_address[k][1]),
      .right_halo_read_data     (right_data),
      .own_write_valid          (port_valid[k][1]),
      .own_write_slot           (port_slot[k][1]),
      .own_write_column         (port_column[k][1]),
      .own_write_pixel          (port_pixel[k][1]),
      .own_write_ready          (port_ready[k][1]),
      .left_write_valid         (port_valid[k][0]),
      .left_write_slot          (port_slot[k][0]),
      .left_write_column        (port_column[k][0]),
      .left_write_pixel         (port_pixel[k][0]),
      .left_write_ready         (port_ready[k][0]),
      .right_write_valid        (port_valid[k][2]),
      .right_write_slot         (port_slot[k][2]),
      .right_write_column       (port_column[k][2]),
      .right_write_pixel        (port_pixel[k][2]),
      .right_write_ready        (port_ready[k][2]),
      .write_idle               (write_idle[k]),
      .flag_write               (flag_write[k]),
      .flag_slot                (flag_slot[k]),
      .flags                    (flags[k]),
      .left_seam_flag_write     (seam_flag_write[k][0]),
      .left_seam_flag_slot      (seam_flag_slot[k][0]),
      .left_seam_degraded       (seam_degraded[k][0]),
      .right_seam_flag_write    (seam_flag_write[k][1]),
      .right_seam_flag_slot     (seam_flag_slot[k][1]),
      .right_seam_degraded      (seam_degraded[k][1]),
      .obs_line                 (obs_line[k]),
      .obs_line_stamp           (obs_line_stamp[k]),
      .obs_line_number          (obs_line_number[k]),
      .obs_line_crc_ok          (obs_line_crc_ok[k]),
      .obs_line_first           (obs_line_first[k]),
      .obs_row                  (obs_row[k]),
      .obs_row_number           (obs_row_number[k]),
      .obs_row_fill             (obs_row_fill[k]),
      .buffer_full              (buffer_full[k]),
      .history_overflow         (history_overflow[k])
    );

    // map bytes from registers, as from the strip's lane of the copy
    int next_map = 0;

    initial map_write[k] = 1'b0;

    always @(posedge clk) begin
      map_write[k] <= 1'b0;
      if (next_map < map_count[k] && map_cycle[k][next_map] == cycle) begin
        map_write[k] <= 1'b1;
        map_address[k] <= map_byte_address[k][next_map];
        map_data[k] <= map_byte[k][next_map];
        next_map <= next_map + 1;
      end
    end

    // line FIFO
    logic [17:0] fifo [0:16383];
    int fifo_head;
    int fifo_tail;
    int next_line;
    int next_status;
    int answered;
    int answer_wait;
    logic waiting;

    logic send;

    assign intake_reset[k] = dut.local_reset;

    line_sender_model sender (
      .clk          (clk),
      .reset        (reset),
      .fifo_empty   (fifo_head == fifo_tail),
      .fifo_word    (fifo[fifo_head % 16384]),
      .send         (send),
      .intake_reset (intake_reset[k]),
      .header_taken (header_taken[k]),
      .line_word    (line_word[k]),
      .line_valid   (line_valid[k])
    );

    // only a header may wait in the intake
    always @(posedge clk)
      if (dut.intake.word_valid && !dut.intake.fifo_read && dut.intake.kind != 2'b01)
        $display("ERROR: unit %0d left a word of kind %0d at cycle %0d", k, dut.intake.kind, cycle);

    // a saturated case must not run past the model FIFO
    always @(posedge clk)
      if (fifo_tail - fifo_head > 16384)
        $display("ERROR: unit %0d line FIFO overrun at cycle %0d", k, cycle);

    always @(posedge clk) begin
      if (reset) begin
        fifo_head <= 0;
        fifo_tail <= 0;
        next_line <= 0;
        next_status <= 0;
        answered <= 0;
        waiting <= 1'b0;
        answer_wait <= 0;
        link_locked[k] <= 1'b1;
        link_lost[k] <= 1'b0;
        query_ready[k] <= 1'b0;
        answer_valid[k] <= 1'b0;
      end else begin
        if (send)
          fifo_head <= fifo_head + 1;
        if (next_line < line_count[k] && line_cycle[k][next_line] == cycle) begin
          for (int w = 0; w < WORDS; w++)
            fifo[(fifo_tail + w) % 16384] <= line_words[k][next_line][w];
          fifo_tail <= fifo_tail + WORDS;
          next_line <= next_line + 1;
        end
        if (next_status < status_count[k] && status_cycle[k][next_status] == cycle) begin
          link_locked[k] <= status_locked[k][next_status];
          link_lost[k] <= status_lost[k][next_status];
          next_status <= next_status + 1;
        end

        // one query at a time, answered after a fixed delay in line order
        query_ready[k] <= 1'b0;
        answer_valid[k] <= 1'b0;
        if (query_valid[k] && !query_ready[k] && !waiting) begin
          query_ready[k] <= 1'b1;
          waiting <= 1'b1;
          answer_wait <= answer_delay;
          if (query_stamp[k] != line_words[k][answered][0][15:0])
            $display("ERROR: unit %0d query stamp %h, expected %h", k, query_stamp[k], line_words[k][answered][0][15:0]);
        end else if (waiting) begin
          if (answer_wait == 0) begin
            answer_valid[k] <= 1'b1;
            answer_y[k] <= position_y[k][answered];
            answer_x[k] <= position_x[k][answered];
            answer_invalid[k] <= position_invalid[k][answered];
            answered <= answered + 1;
            waiting <= 1'b0;
          end else begin
            answer_wait <= answer_wait - 1;
          end
        end
      end
    end
  end

  // weight sets and take decisions of the last unit, for debugging only
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk)
    if (trace && !reset) begin
      if (unit[UNITS - 1].dut.set_write)
        $fdisplay(log_file, "SET %0d %0d %07h", cycle, UNITS - 1, unit[UNITS - 1].dut.set_data);
      if (unit[UNITS - 1].dut.take)
        $fdisplay(log_file, "TAKE %0d %0d %0d %0d %0d %0d %0d", cycle, UNITS - 1, unit[UNITS - 1].dut.p_tag,
                  unit[UNITS - 1].dut.p_found_left, unit[UNITS - 1].dut.p_found_right, unit[UNITS - 1].dut.p_offset_left,
                  unit[UNITS - 1].dut.p_offset_own);
    end

  // row decisions, for the fill pacing check
  logic decided [3];

  for (genvar k = 0; k < UNITS; k++) begin : decision
    always @(posedge clk) begin
      decided[k] <= unit[k].dut.row_valid;
      if (!reset && unit[k].dut.row_valid && !decided[k])
        $fdisplay(log_file, "RD %0d %0d %0d %0d", cycle, k, unit[k].dut.row_tag, unit[k].dut.row_fill);
    end
  end

  // reciprocal table reads, two for each normalised seam column
  for (genvar k = 0; k < UNITS; k++) begin : reciprocal
    always @(posedge clk)
      for (int s = 0; s < 2; s++)
        if (!reset && halo_read[k][s] && !halo_read_address[k][s][9])
          $fdisplay(log_file, "N %0d %0d %0d %0d", cycle, k, s, unit[k].dut.p_tag);
  end

  // log
  bit first_swath_done = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      if (swath_start)
        $fdisplay(log_file, "SS %0d", cycle);
      for (int k = 0; k < UNITS; k++) begin
        // a publish is logged ahead of a write accepted in the same cycle, which belongs to the next row
        if (obs_row[k])
          $fdisplay(log_file, "OR %0d %0d %0d %0d", cycle, k, obs_row_number[k], obs_row_fill[k]);
        for (int p = 0; p < 3; p++)
          if (port_valid[k][p] && port_ready[k][p])
            $fdisplay(log_file, "W %0d %0d %0d %0d %0d %0d", cycle, k, p, port_slot[k][p], port_column[k][p], port_pixel[k][p]);
        if (flag_write[k])
          $fdisplay(log_file, "F %0d %0d %0d %0d", cycle, k, flag_slot[k], flags[k]);
        for (int s = 0; s < 2; s++) begin
          if (seam_flag_write[k][s])
            $fdisplay(log_file, "D %0d %0d %0d %0d %0d", cycle, k, s, seam_flag_slot[k][s], seam_degraded[k][s]);
          if (halo_write[k][s])
            $fdisplay(log_file, "H %0d %0d %0d %0d %h", cycle, k, s, halo_write_address[k][s], halo_write_data[k][s]);
        end
        if (obs_line[k])
          $fdisplay(log_file, "OL %0d %0d %0d %0d %0d %0d", cycle, k, obs_line_stamp[k], obs_line_number[k], obs_line_crc_ok[k], obs_line_first[k]);
        if (buffer_full[k])
          $fdisplay(log_file, "BF %0d %0d", cycle, k);
        if (history_overflow[k])
          $fdisplay(log_file, "HO %0d %0d", cycle, k);
      end
      if (completion_rows >= longint'(swath_rows) && swath_rows != 0 && second_start != 0
          && cycle <= longint'(second_start)) begin
        if (!first_swath_done)
          $fdisplay(log_file, "SE %0d", cycle);
        first_swath_done <= 1'b1;
      end else if (completion_rows >= longint'(swath_rows) && swath_rows != 0) begin
        $fdisplay(log_file, "END %0d", cycle);
        $fclose(log_file);
        $finish;
      end
      if (cycle >= MAX_CYCLES) begin
        $fdisplay(log_file, "TIMEOUT %0d", cycle);
        $fclose(log_file);
        $finish;
      end
    end
  end

endmodule
