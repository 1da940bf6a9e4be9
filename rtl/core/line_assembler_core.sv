module line_assembler_core (
  input  logic         proc_clk,
  input  logic         proc_reset,
  input  logic [1:0]   rx_clk,
  input  logic [1:0]   rx_reset,
  input  logic [63:0]  rx_bits,
  input  logic         pos_clk,
  input  logic         pos_reset,
  input  logic [3:0]   pos_bits,
  input  logic [1:0]   tx_clk,
  input  logic [1:0]   tx_reset,
  output logic [63:0]  tx_bits,
  input  logic [1:0]   rx_clock_present,
  input  logic         eth_rx_clk,
  input  logic         eth_rx_reset,
  output logic [2:0]   eth_stat_addr,
  input  logic [31:0]  eth_stat_data,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ready,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_status,
  input  logic         reg_pending,
  output logic [47:0]  own_mac,
  output logic [31:0]  own_ip,
  output logic [47:0]  host_mac,
  output logic [31:0]  host_ip,
  output logic         host_address_written,

  output logic [125:0] delay_tap,
  output logic [6:0]   soft_reset,
  output logic         eth_reset_request,
  input  logic         eth_reset_applied
);

  // proc_clk reset tree
  // proc_reset reaches each unit through a root copy, a copy per region (left, centre, right) and a copy per
  // unit, so no reset net spans more than half the die. Every copy asserts with its source and releases a
  // cycle after it, so every unit leaves reset on the same cycle, three cycles after proc_reset.
  logic       root_reset;
  logic [2:0] region_reset;
  logic       time_reset, counter_reset, link_reset, interp_reset, progress_reset, buffer_reset, bank_reset;
  logic [1:0] side_reset;

  reset_copy root_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(root_reset));

  for (genvar region = 0; region < 3; region++) begin : region_copy
    reset_copy copy (.clk(proc_clk), .reset_in(root_reset), .reset_out(region_reset[region]));
  end

  reset_copy time_reset_copy (.clk(proc_clk), .reset_in(region_reset[1]), .reset_out(time_reset));
  reset_copy counter_reset_copy (.clk(proc_clk), .reset_in(region_reset[1]), .reset_out(counter_reset));
  reset_copy link_reset_copy (.clk(proc_clk), .reset_in(region_reset[1]), .reset_out(link_reset));
  reset_copy interp_reset_copy (.clk(proc_clk), .reset_in(region_reset[1]), .reset_out(interp_reset));
  reset_copy progress_reset_copy (.clk(proc_clk), .reset_in(region_reset[1]), .reset_out(progress_reset));
  reset_copy buffer_reset_copy (.clk(proc_clk), .reset_in(region_reset[1]), .reset_out(buffer_reset));
  reset_copy bank_reset_copy (.clk(proc_clk), .reset_in(region_reset[1]), .reset_out(bank_reset));

  for (genvar side = 0; side < 2; side++) begin : side_copy
    reset_copy copy (.clk(proc_clk), .reset_in(region_reset[2*side]), .reset_out(side_reset[side]));
  end

  // time base
  logic [31:0] tbase;

  always_ff @(posedge proc_clk or posedge time_reset) begin
    if (time_reset)
      tbase <= 32'd0;
    else
      tbase <= tbase + 32'd1;
  end

  // settings and swath control
  // The register bank's swath pulses and run level reach the units through a registered tree: a kept copy per
  // group of four strips and one for the central units, then a kept copy in each strip and each seam store and
  // the core's swath_start, swath_abort and swath_run. Every unit sees START and ABORT on the same cycle, two
  // cycles after the bank's pulse, and the run level two cycles after the bank's.
  logic             bank_start;
  logic             bank_abort;
  logic             bank_start_next;
  logic             bank_abort_next;
  logic             bank_run;
  logic             swath_start;
  logic             swath_abort;
  logic             swath_run;
  logic             swath_sent;
  logic [23:0]      completion;
  logic [23:0]      swath_rows;
  logic [27:0]      y_origin;
  logic [17:0]      y_scale;
  logic [23:0]      x_origin;
  logic [17:0]      x_scale;
  logic [15:0]      pos_latency;
  logic [9:0]       seam_dx_limit;
  logic [7:0]       fill_value;
  logic [9:0]       pixel_slope;
  logic [31:0]      slew_rate;
  logic             frame_load;
  logic [16*6-1:0]  stagger;
  logic [16*10-1:0] offset;
  logic [16*16-1:0] gain;
  logic [15:0]      map_write;
  logic [16*4-1:0]  map_address;
  logic [16*8-1:0]  map_data;

  // receivers
  logic [15:0]      intake_reset;
  logic [16*18-1:0] line_word;
  logic [15:0]      line_valid;
  logic [15:0]      header_taken;
  logic [15:0]      link_locked;
  logic [15:0]      link_lost;
  logic [2*3-1:0]   scan_link;
  logic [2*20-1:0]  scan_counts;

  for (genvar side = 0; side < 2; side++) begin : receive
    link_rx_side links (
      .rx_clk     (rx_clk[side]),
      .rx_reset   (rx_reset[side]),
      .rx_bits    (rx_bits[32*side +: 32]),
      .proc_clk   (proc_clk),
      .proc_reset (side_reset[side]),
      .tbase      (tbase[15:0]),
      .intake_reset (intake_reset[8*side +: 8]),
      .line_word    (line_word[8*18*side +: 8*18]),
      .line_valid   (line_valid[8*side +: 8]),
      .header_taken (header_taken[8*side +: 8]),
      .locked     (link_locked[8*side +: 8]),
      .lost       (link_lost[8*side +: 8]),
      .scan_link   (scan_link[3*side +: 3]),
      .scan_counts (scan_counts[20*side +: 20])
    );
  end

  // link counters and status
  logic        count_read;
  logic [6:0]  count_addr;
  logic [31:0] count_data;
  logic        overflow_event;

  counter_unit counters (
    .proc_clk       (proc_clk),
    .proc_reset     (counter_reset),
    .rx_clk         (rx_clk),
    .rx_reset       (rx_reset),
    .scan_link      (scan_link),
    .scan_counts    (scan_counts),
    .link_locked    (link_locked),
    .link_lost      (link_lost),
    .count_read     (count_read),
    .count_addr     (count_addr),
    .count_data     (count_data),
    .overflow_event (overflow_event)
  );

  // position
  logic        sample_read;
  logic [71:0] sample_data;
  logic        sample_empty;
  logic        pos_locked;
  logic        sample_overflow;
  logic        sample_crowded;
  logic [1:0]  pos_stat_addr;
  logic [31:0] pos_stat_data;
  logic [15:0]      query_valid;
  logic [16*16-1:0] query_stamp;
  logic [15:0]      query_ready;
  logic [15:0]      answer_valid;
  logic [39:0]      answer_y;
  logic [25:0]      answer_x;
  logic             answer_invalid;
  logic [39:0]      y_now;
  logic             y_now_fraction;
  logic             position_invalid;
  logic             line_tick;

  // position and register units take their far domain resets through copies of their own
  logic link_pos_reset, bank_eth_rx_reset;

  reset_copy link_pos_reset_copy (.clk(pos_clk), .reset_in(pos_reset), .reset_out(link_pos_reset));
  reset_copy bank_eth_rx_reset_copy (.clk(eth_rx_clk), .reset_in(eth_rx_reset), .reset_out(bank_eth_rx_reset));

  pos_link position_link (
    .pos_clk         (pos_clk),
    .pos_reset       (link_pos_reset),
    .pos_bits        (pos_bits),
    .proc_clk        (proc_clk),
    .proc_reset      (link_reset),
    .tbase           (tbase[15:0]),
    .sample_read     (sample_read),
    .sample_data     (sample_data),
    .sample_empty    (sample_empty),
    .locked          (pos_locked),
    .sample_overflow (sample_overflow),
    .sample_crowded  (sample_crowded),
    .stat_addr       (pos_stat_addr),
    .stat_data       (pos_stat_data)
  );

  logic        obs_sample;
  logic [31:0] obs_sample_stamp;
  logic [3:0]  obs_sample_counter;
  logic [27:0] obs_sample_y;
  logic [23:0] obs_sample_x;
  logic        obs_locked;
  logic [31:0] obs_locked_stamp;

  pos_interp pos_interp_0 (
    .proc_clk           (proc_clk),
    .proc_reset         (interp_reset),
    .sample_data        (sample_data),
    .sample_empty       (sample_empty),
    .sample_crowded     (sample_crowded),
    .sample_read        (sample_read),
    .pos_locked         (pos_locked),
    .y_origin           (y_origin),
    .y_scale            (y_scale),
    .x_origin           (x_origin),
    .x_scale            (x_scale),
    .pos_latency        (pos_latency),
    .slew_rate          (slew_rate),
    .tbase              (tbase),
    .frame_load         (frame_load),
    .query_valid        (query_valid),
    .query_stamp        (query_stamp),
    .query_ready        (query_ready),
    .answer_valid       (answer_valid),
    .answer_y           (answer_y),
    .answer_x           (answer_x),
    .answer_invalid     (answer_invalid),
    .y_now              (y_now),
    .y_now_fraction     (y_now_fraction),
    .position_invalid   (position_invalid),
    .line_tick          (line_tick),
    .obs_sample         (obs_sample),
    .obs_sample_stamp   (obs_sample_stamp),
    .obs_sample_counter (obs_sample_counter),
    .obs_sample_y       (obs_sample_y),
    .obs_sample_x       (obs_sample_x),
    .obs_locked         (obs_locked),
    .obs_locked_stamp   (obs_locked_stamp)
  );

  // answers to the strips
  // Each group of four strips takes the interpolator's answers from a registered copy of its own, kept apart in
  // synthesis, so that the answer registers stay beside the interpolator's logic that writes them while the
  // copies sit among the strips. Every strip sees an answer one cycle later than the interpolator gives it, and
  // all strips on the same cycle; a strip waits for its answer, so the cycle only lengthens the placement time.
  // The four copies are named one by one, because synthesis keeps registers by name.
  logic [15:0]    answer_copy_valid;
  logic [25:0]    answer_copy_y0, answer_copy_y1, answer_copy_y2, answer_copy_y3;
  logic [25:7]    answer_copy_x0, answer_copy_x1, answer_copy_x2, answer_copy_x3;
  logic           answer_copy_invalid0, answer_copy_invalid1, answer_copy_invalid2, answer_copy_invalid3;

  always_ff @(posedge proc_clk or posedge interp_reset) begin
    if (interp_reset)
      answer_copy_valid <= '0;
    else
      answer_copy_valid <= answer_valid;
  end

  always_ff @(posedge proc_clk) begin
    answer_copy_y0 <= answer_y[25:0];
    answer_copy_y1 <= answer_y[25:0];
    answer_copy_y2 <= answer_y[25:0];
    answer_copy_y3 <= answer_y[25:0];
    answer_copy_x0 <= answer_x[25:7];
    answer_copy_x1 <= answer_x[25:7];
    answer_copy_x2 <= answer_x[25:7];
    answer_copy_x3 <= answer_x[25:7];
    answer_copy_invalid0 <= answer_invalid;
    answer_copy_invalid1 <= answer_invalid;
    answer_copy_invalid2 <= answer_invalid;
    answer_copy_invalid3 <= answer_invalid;
  end

  logic unused_answer;
  assign unused_answer = &{1'b0, answer_y[39:26], answer_x[6:0]};

  // seam ownership
  // the larger stagger owns a seam, the higher-numbered beamlet on a tie
  // the active staggers change only after a START write, before swath_start, so the owners hold for the swath
  logic [14:0] owner_is_right;

  always_ff @(posedge proc_clk or posedge time_reset) begin
    if (time_reset)
      owner_is_right <= 15'd0;
    else
      for (int s = 0; s < 15; s++)
        owner_is_right[s] <= stagger[6*(s+1) +: 6] >= stagger[6*s +: 6];
  end

  // the tree's first level, named one by one because synthesis keeps registers by name
  logic start_group0, start_group1, start_group2, start_group3, start_centre;
  logic abort_group0, abort_group1, abort_group2, abort_group3, abort_centre;
  logic run_centre;

  always_ff @(posedge proc_clk or posedge bank_reset) begin
    if (bank_reset) begin
      start_group0 <= 1'b0;
      start_group1 <= 1'b0;
      start_group2 <= 1'b0;
      start_group3 <= 1'b0;
      start_centre <= 1'b0;
      abort_group0 <= 1'b0;
      abort_group1 <= 1'b0;
      abort_group2 <= 1'b0;
      abort_group3 <= 1'b0;
      abort_centre <= 1'b0;
      run_centre <= 1'b0;
    end else begin
      start_group0 <= bank_start;
      start_group1 <= bank_start;
      start_group2 <= bank_start;
      start_group3 <= bank_start;
      start_centre <= bank_start;
      abort_group0 <= bank_abort;
      abort_group1 <= bank_abort;
      abort_group2 <= bank_abort;
      abort_group3 <= bank_abort;
      abort_centre <= bank_abort;
      run_centre <= bank_run;
    end
  end

  always_ff @(posedge proc_clk or posedge progress_reset) begin
    if (progress_reset) begin
      swath_start <= 1'b0;
      swath_abort <= 1'b0;
      swath_run <= 1'b0;
    end else begin
      swath_start <= start_centre;
      swath_abort <= abort_centre;
      swath_run <= run_centre;
    end
  end

  // resamplers
  logic [16*8-1:0]  published;
  logic [15:0]      live;
  logic [16*8-1:0]  next_row;
  logic [23:0]      free_pointer;

  // central row progress, broadcast to each strip
  logic [16*8-1:0]  live_floor;
  logic [16*8-1:0]  start_limit;
  logic [15:0]      any_live;
  logic [15:0]      fill_tick;

  row_progress progress (
    .clk            (proc_clk),
    .reset          (progress_reset),
    .swath_start    (swath_start),
    .published      (published),
    .live           (live),
    .completion_tag (completion[7:0]),
    .free_pointer   (free_pointer),
    .swath_rows     (swath_rows),
    .live_floor     (live_floor),
    .start_limit    (start_limit),
    .any_live       (any_live),
    .fill_tick      (fill_tick)
  );
  logic [15:0]      write_idle;
  logic [15:0]      buffer_full;
  logic [15:0]      row_fill;

  logic [15:0]      own_valid, own_ready, left_valid, left_ready, right_valid, right_ready;
  logic [16*6-1:0]  own_slot, left_slot, right_slot;
  logic [16*7-1:0]  own_column, left_column, right_column;
  logic [16*8-1:0]  own_pixel, left_pixel, right_pixel;
  logic [15:0]      flag_valid;
  logic [16*6-1:0]  flag_slot;
  logic [16*3-1:0]  flags;

  logic [15:0]      left_halo_write, right_halo_write, left_halo_read, right_halo_read;
  logic [16*10-1:0] left_halo_write_address, right_halo_write_address;
  logic [16*18-1:0] left_halo_write_data, right_halo_write_data;
  logic [16*10-1:0] left_halo_read_address, right_halo_read_address;
  logic [16*18-1:0] left_halo_read_data, right_halo_read_data;
  logic [15:0]      left_seam_flag_write, right_seam_flag_write;
  logic [16*6-1:0]  left_seam_flag_slot, right_seam_flag_slot;
  logic [15:0]      left_seam_degraded, right_seam_degraded;

  for (genvar b = 0; b < 16; b++) begin : beamlet
    // Icarus rejects the genvar in the selects of output port connections, so they use this copy.
    localparam int BEAMLET = b;
    localparam int LEFT = (BEAMLET == 0) ? 0 : BEAMLET - 1;
    localparam int RIGHT = (BEAMLET == 15) ? 15 : BEAMLET + 1;
    localparam int GROUP = BEAMLET / 4;

    // own registered copy of the swath pulses
    // The copies are kept apart in synthesis, because one shared copy becomes a clear of some 3,000 flip-flops
    // that spans the die.
    logic        start_copy;
    logic        abort_copy;
    logic        strip_reset;

    reset_copy strip_reset_copy (.clk(proc_clk), .reset_in(region_reset[2*(BEAMLET / 8)]), .reset_out(strip_reset));

    // each end of the line FIFO transfer sees the other's reset through a copy of its own, with the same
    // release, so that neither end's reset net is pulled towards the far end
    logic        sender_reset;

    reset_copy sender_reset_copy (.clk(proc_clk), .reset_in(region_reset[2*(BEAMLET / 8)]), .reset_out(sender_reset));
    reset_copy intake_reset_copy (.clk(proc_clk), .reset_in(strip_reset), .reset_out(intake_reset[BEAMLET]));

    always_ff @(posedge proc_clk or posedge strip_reset) begin
      if (strip_reset) begin
        start_copy <= 1'b0;
        abort_copy <= 1'b0;
      end else begin
        start_copy <= GROUP == 0 ? start_group0 : GROUP == 1 ? start_group1 : GROUP == 2 ? start_group2
                      : start_group3;
        abort_copy <= GROUP == 0 ? abort_group0 : GROUP == 1 ? abort_group1 : GROUP == 2 ? abort_group2
                      : abort_group3;
      end
    end

    logic        history_overflow;
    logic        obs_line;
    logic [31:0] obs_line_stamp;
    logic [9:0]  obs_line_number;
    logic        obs_line_crc_ok;
    logic        obs_line_first;
    logic        obs_row;
    logic [23:0] obs_row_number;
    logic        obs_row_fill;

    resampler #(.INDEX(BEAMLET)) resampler_b (
      .clk                      (proc_clk),
      .reset                    (strip_reset),
      .tbase                    (tbase),
      .sender_reset             (sender_reset),
      .line_word                (line_word[18*BEAMLET +: 18]),
      .line_valid               (line_valid[BEAMLET]),
      .header_taken             (header_taken[BEAMLET]),
      .link_locked              (link_locked[BEAMLET]),
      .link_lost                (link_lost[BEAMLET]),
      .query_valid              (query_valid[BEAMLET]),
      .query_stamp              (query_stamp[16*BEAMLET +: 16]),
      .query_ready              (query_ready[BEAMLET]),
      .answer_valid             (answer_copy_valid[BEAMLET]),
      .answer_y                 ({14'd0, GROUP == 0 ? answer_copy_y0 : GROUP == 1 ? answer_copy_y1
                                         : GROUP == 2 ? answer_copy_y2 : answer_copy_y3}),
      .answer_x                 ({GROUP == 0 ? answer_copy_x0 : GROUP == 1 ? answer_copy_x1
                                  : GROUP == 2 ? answer_copy_x2 : answer_copy_x3, 7'd0}),
      .answer_invalid           (GROUP == 0 ? answer_copy_invalid0 : GROUP == 1 ? answer_copy_invalid1
                                 : GROUP == 2 ? answer_copy_invalid2 : answer_copy_invalid3),
      .y_now                    (y_now),
      .y_now_fraction           (y_now_fraction),
      .stagger                  (stagger[6*BEAMLET +: 6]),
      .offset                   (offset[10*BEAMLET +: 10]),
      .gain                     (gain[16*BEAMLET +: 16]),
      .pixel_slope              (pixel_slope),
      .seam_dx_limit            (seam_dx_limit),
      .fill_value               (fill_value),
      .swath_rows               (swath_rows),
      .map_write                (map_write[BEAMLET]),
      .map_address              (map_address[4*BEAMLET +: 4]),
      .map_data                 (map_data[8*BEAMLET +: 8]),
      .owner_left               (BEAMLET > 0 && owner_is_right[LEFT]),
      .owner_right              (BEAMLET < 15 && !owner_is_right[BEAMLET < 15 ? BEAMLET : 14]),
      .swath_start              (start_copy),
      .swath_abort              (abort_copy),
      .swath_pulse_next         (GROUP == 0 ? start_group0 || abort_group0 : GROUP == 1 ? start_group1 || abort_group1
                                 : GROUP == 2 ? start_group2 || abort_group2 : start_group3 || abort_group3),
      .line_tick                (line_tick),
      .fill_tick                (fill_tick[BEAMLET]),
      .live_floor               (live_floor[8*BEAMLET +: 8]),
      .any_live                 (any_live[BEAMLET]),
      .start_limit              (start_limit[8*BEAMLET +: 8]),
      .published                (published[8*BEAMLET +: 8]),
      .live                     (live[BEAMLET]),
      .next_row                 (next_row[8*BEAMLET +: 8]),
      .left_live                (BEAMLET > 0 && live[LEFT]),
      .left_next_row            (BEAMLET > 0 ? next_row[8*LEFT +: 8] : 8'd0),
      .right_live               (BEAMLET < 15 && live[RIGHT]),
      .right_next_row           (BEAMLET < 15 ? next_row[8*RIGHT +: 8] : 8'd0),
      .left_halo_write          (left_halo_write[BEAMLET]),
      .left_halo_write_address  (left_halo_write_address[10*BEAMLET +: 10]),
      .left_halo_write_data     (left_halo_write_data[18*BEAMLET +: 18]),
      .left_halo_read           (left_halo_read[BEAMLET]),
      .left_halo_read_address   (left_halo_read_address[10*BEAMLET +: 10]),
      .left_halo_read_data      (left_halo_read_data[18*BEAMLET +: 18]),
      .right_halo_write         (right_halo_write[BEAMLET]),
      .right_halo_write_address (right_halo_write_address[10*BEAMLET +: 10]),
      .right_halo_write_data    (right_halo_write_data[18*BEAMLET +: 18]),
      .right_halo_read          (right_halo_read[BEAMLET]),
      .right_halo_read_address  (right_halo_read_address[10*BEAMLET +: 10]),
      .right_halo_read_data     (right_halo_read_data[18*BEAMLET +: 18]),
      .own_write_valid          (own_valid[BEAMLET]),
      .own_write_slot           (own_slot[6*BEAMLET +: 6]),
      .own_write_column         (own_column[7*BEAMLET +: 7]),
      .own_write_pixel          (own_pixel[8*BEAMLET +: 8]),
      .own_write_ready          (own_ready[BEAMLET]),
      .left_write_valid         (left_valid[BEAMLET]),
      .left_write_slot          (left_slot[6*BEAMLET +: 6]),
      .left_write_column        (left_column[7*BEAMLET +: 7]),
      .left_write_pixel         (left_pixel[8*BEAMLET +: 8]),
      .left_write_ready         (left_ready[BEAMLET]),
      .right_write_valid        (right_valid[BEAMLET]),
      .right_write_slot         (right_slot[6*BEAMLET +: 6]),
      .right_write_column       (right_column[7*BEAMLET +: 7]),
      .right_write_pixel        (right_pixel[8*BEAMLET +: 8]),
      .right_write_ready        (right_ready[BEAMLET]),
      .write_idle               (write_idle[BEAMLET]),
      .flag_write               (flag_valid[BEAMLET]),
      .flag_slot                (flag_slot[6*BEAMLET +: 6]),
      .flags                    (flags[3*BEAMLET +: 3]),
      .left_seam_flag_write     (left_seam_flag_write[BEAMLET]),
      .left_seam_flag_slot      (left_seam_flag_slot[6*BEAMLET +: 6]),
      .left_seam_degraded       (left_seam_degraded[BEAMLET]),
      .right_seam_flag_write    (right_seam_flag_write[BEAMLET]),
      .right_seam_flag_slot     (right_seam_flag_slot[6*BEAMLET +: 6]),
      .right_seam_degraded      (right_seam_degraded[BEAMLET]),
      .obs_line                 (obs_line),
      .obs_line_stamp           (obs_line_stamp),
      .obs_line_number          (obs_line_number),
      .obs_line_crc_ok          (obs_line_crc_ok),
      .obs_line_first           (obs_line_first),
      .obs_row                  (obs_row),
      .obs_row_number           (obs_row_number),
      .obs_row_fill             (obs_row_fill),
      .buffer_full              (buffer_full[BEAMLET]),
      .history_overflow         (history_overflow)
    );

    // fill state of the last published row, for LINK_STATUS
    logic last_fill;

    always_ff @(posedge proc_clk or posedge strip_reset) begin
      if (strip_reset)
        last_fill <= 1'b0;
      else if (obs_row)
        last_fill <= obs_row_fill;
    end

    assign row_fill[BEAMLET] = last_fill;

    // the observation signals are read by the top-level testbench
    logic unused;
    assign unused = &{1'b0, history_overflow, obs_line, obs_line_stamp, obs_line_number, obs_line_crc_ok,
                      obs_line_first, obs_row_number};
  end

  // seam stores
  // seam s joins beamlets s and s + 1, and its non-owner writes the halo entries that its owner reads
  logic [14:0]     seam_flag_valid;
  logic [15*6-1:0] seam_flag_slot;
  logic [14:0]     seam_degraded;

  for (genvar s = 0; s < 15; s++) begin : seam
    localparam int REGION = (s < 7) ? 0 : (s == 7) ? 1 : 2;

    logic        right_owns;
    logic [17:0] read_data;
    logic        seam_reset;
    logic        start_copy;

    assign right_owns = owner_is_right[s];

    reset_copy seam_reset_copy (.clk(proc_clk), .reset_in(region_reset[REGION]), .reset_out(seam_reset));

    // own copy of the swath start, on the cycle of swath_start, from the group of the seam's left strip
    always_ff @(posedge proc_clk or posedge seam_reset)
      if (seam_reset) start_copy <= 1'b0;
      else start_copy <= s / 4 == 0 ? start_group0 : s / 4 == 1 ? start_group1 : s / 4 == 2 ? start_group2
                         : start_group3;

    // The halo write is registered at the store, after the choice of writer, so a halo entry lands a cycle later.
    // Its owner reads the head word two cycles after the last entry at the earliest.
    logic        halo_write;
    logic [9:0]  halo_write_address;
    logic [17:0] halo_write_data;

    always_ff @(posedge proc_clk or posedge seam_reset)
      if (seam_reset) halo_write <= 1'b0;
      else halo_write <= right_owns ? right_halo_write[s] : left_halo_write[s+1];

    always_ff @(posedge proc_clk) begin
      halo_write_address <= right_owns ? right_halo_write_address[10*s +: 10] : left_halo_write_address[10*(s+1) +: 10];
      halo_write_data <= right_owns ? right_halo_write_data[18*s +: 18] : left_halo_write_data[18*(s+1) +: 18];
    end

    seam_store halo (
      .clk           (proc_clk),
      .reset         (seam_reset),
      .clear         (start_copy),
      .write_enable  (halo_write),
      .write_address (halo_write_address),
      .write_data    (halo_write_data),
      .read_enable   (right_owns ? left_halo_read[s+1] : right_halo_read[s]),
      .read_address  (right_owns ? left_halo_read_address[10*(s+1) +: 10] : right_halo_read_address[10*s +: 10]),
      .read_data     (read_data)
    );

    assign right_halo_read_data[18*s +: 18] = read_data;
    assign left_halo_read_data[18*(s+1) +: 18] = read_data;

    assign seam_flag_valid[s] = right_owns ? left_seam_flag_write[s+1] : right_seam_flag_write[s];
    assign seam_flag_slot[6*s +: 6] = right_owns ? left_seam_flag_slot[6*(s+1) +: 6] : right_seam_flag_slot[6*s +: 6];
    assign seam_degraded[s] = right_owns ? left_seam_degraded[s+1] : right_seam_degraded[s];
  end

  // the swath edges have no seam
  logic unused_edges;

  assign left_halo_read_data[17:0] = 18'd0;
  assign right_halo_read_data[18*15 +: 18] = 18'd0;
  assign unused_edges = &{1'b0, left_halo_write[0], left_halo_write_address[9:0], left_halo_write_data[17:0],
                          left_halo_read[0], left_halo_read_address[9:0], left_seam_flag_write[0],
                          left_seam_flag_slot[5:0], left_seam_degraded[0], right_halo_write[15],
                          right_halo_write_address[10*15 +: 10], right_halo_write_data[18*15 +: 18],
                          right_halo_read[15], right_halo_read_address[10*15 +: 10], right_seam_flag_write[15],
                          right_seam_flag_slot[6*15 +: 6], right_seam_degraded[15]};

  // swath buffer and transmit sides
  logic [1:0]      tx_in_reset;
  logic [2*32-1:0] rows_dropped;
  logic [1:0]      tx_run;
  logic [2*24-1:0] tx_completion;
  logic [1:0]      tx_completion_valid;
  logic [1:0]      tx_follow;
  logic [1:0]      tx_hold_request;
  logic [1:0]      hold_run;
  logic [2*24-1:0] tx_free;
  logic [1:0]      tx_free_hold;
  logic [1:0]      tx_resetting;
  logic [1:0]      tx_loaded;
  logic [2*6-1:0]  read_slot;
  logic [2*7-1:0]  read_column;
  logic [16*9-1:0] read_data;
  logic [16*5-1:0] read_flags;
  logic [1:0]      tx_stat_addr;
  logic [2*32-1:0] tx_stat_data;

  swath_buffer buffer (
    .proc_clk            (proc_clk),
    .proc_reset          (buffer_reset),
    .tx_clk              (tx_clk),
    .own_valid           (own_valid),
    .own_ready           (own_ready),
    .own_slot            (own_slot),
    .own_column          (own_column),
    .own_pixel           (own_pixel),
    .left_valid          (left_valid),
    .left_ready          (left_ready),
    .left_slot           (left_slot),
    .left_column         (left_column),
    .left_pixel          (left_pixel),
    .right_valid         (right_valid),
    .right_ready         (right_ready),
    .right_slot          (right_slot),
    .right_column        (right_column),
    .right_pixel         (right_pixel),
    .write_idle          (write_idle),
    .flag_valid          (flag_valid),
    .flag_slot           (flag_slot),
    .flags               (flags),
    .seam_flag_valid     (seam_flag_valid),
    .seam_flag_slot      (seam_flag_slot),
    .seam_degraded       (seam_degraded),
    .published           (published),
    .swath_start         (swath_start),
    .swath_run           (swath_run),
    .swath_rows          (swath_rows),
    .completion          (completion),
    .free_pointer        (free_pointer),
    .swath_sent          (swath_sent),
    .tx_in_reset         (tx_in_reset),
    .rows_dropped        (rows_dropped),
    .tx_reset            (tx_reset),
    .tx_run              (tx_run),
    .tx_completion       (tx_completion),
    .tx_completion_valid (tx_completion_valid),
    .tx_follow           (tx_follow),
    .tx_hold_request     (tx_hold_request),
    .hold_run            (hold_run),
    .tx_free             (tx_free),
    .tx_free_hold        (tx_free_hold),
    .tx_resetting        (tx_resetting),
    .tx_loaded           (tx_loaded),
    .read_slot           (read_slot),
    .read_column         (read_column),
    .read_data           (read_data),
    .read_flags          (read_flags)
  );

  for (genvar side = 0; side < 2; side++) begin : transmit
    tx_side lanes (
      .clk              (tx_clk[side]),
      .reset            (tx_reset[side]),
      .run              (tx_run[side]),
      .completion       (tx_completion[24*side +: 24]),
      .completion_valid (tx_completion_valid[side]),
      .follow           (tx_follow[side]),
      .hold_request     (tx_hold_request[side]),
      .hold_run         (hold_run[side]),
      .swath_rows       (swath_rows),
      .free             (tx_free[24*side +: 24]),
      .free_hold        (tx_free_hold[side]),
      .resetting        (tx_resetting[side]),
      .loaded           (tx_loaded[side]),
      .read_slot        (read_slot[6*side +: 6]),
      .read_column      (read_column[7*side +: 7]),
      .read_data        (read_data[72*side +: 72]),
      .read_flags       (read_flags[40*side +: 40]),
      .bits             (tx_bits[32*side +: 32]),
      .stat_addr        (tx_stat_addr[side]),
      .stat_data        (tx_stat_data[32*side +: 32])
    );
  end

  // registers
  regbank registers (
    .proc_clk         (proc_clk),
    .proc_reset       (bank_reset),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .reg_pending      (reg_pending),
    .swath_start      (bank_start),
    .swath_abort      (bank_abort),
    .swath_start_next (bank_start_next),
    .swath_abort_next (bank_abort_next),
    .swath_run        (bank_run),
    .swath_sent       (swath_sent),
    .completion       (completion),
    .swath_rows       (swath_rows),
    .y_origin         (y_origin),
    .y_scale          (y_scale),
    .x_origin         (x_origin),
    .x_scale          (x_scale),
    .pos_latency      (pos_latency),
    .seam_dx_limit    (seam_dx_limit),
    .fill_value       (fill_value),
    .pixel_slope      (pixel_slope),
    .slew_rate        (slew_rate),
    .frame_load       (frame_load),
    .stagger          (stagger),
    .offset           (offset),
    .gain             (gain),
    .delay_tap        (delay_tap),
    .soft_reset       (soft_reset),
    .eth_reset_applied (eth_reset_applied),
    .own_mac          (own_mac),
    .own_ip           (own_ip),
    .host_ip          (host_ip),
    .host_mac         (host_mac),
    .host_changed     (host_address_written),
    .pos_locked       (pos_locked),
    .pos_invalid      (position_invalid),
    .rx_clock_present (rx_clock_present),
    .tx_in_reset      (tx_in_reset),
    .link_locked      (link_locked),
    .row_fill         (row_fill),
    .buffer_full      (buffer_full),
    .sample_overflow  (sample_overflow),
    .rows_dropped     (rows_dropped),
    .count_read       (count_read),
    .count_addr       (count_addr),
    .count_data       (count_data),
    .overflow_event   (overflow_event),
    .pos_stat_addr    (pos_stat_addr),
    .pos_stat_data    (pos_stat_data),
    .tx_clk           (tx_clk),
    .tx_reset         (tx_reset),
    .tx_stat_addr     (tx_stat_addr),
    .tx_stat_data     (tx_stat_data),
    .eth_rx_clk       (eth_rx_clk),
    .eth_rx_reset     (bank_eth_rx_reset),
    .eth_stat_addr    (eth_stat_addr),
    .eth_stat_data    (eth_stat_data),
    .map_write        (map_write),
    .map_address      (map_address),
    .map_data         (map_data)
  );

  // SOFT_RESET bit 5 goes to the host port, which applies it after its reply
  assign eth_reset_request = soft_reset[5];

  logic unused;
  assign unused = &{1'b0, swath_abort, bank_start_next, bank_abort_next, obs_sample, obs_sample_stamp,
                    obs_sample_counter, obs_sample_y, obs_sample_x, obs_locked, obs_locked_stamp};

endmodule
