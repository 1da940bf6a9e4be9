module pos_interp (
    input  logic             proc_clk,
    input  logic             proc_reset,

    input  logic [71:0]      sample_data,
    input  logic             sample_empty,
    input  logic             sample_crowded,
    output logic             sample_read,
    input  logic             pos_locked,

    input  logic [27:0]      y_origin,
    input  logic [17:0]      y_scale,
    input  logic [23:0]      x_origin,
    input  logic [17:0]      x_scale,
    input  logic [15:0]      pos_latency,
    input  logic [31:0]      slew_rate,
    input  logic [31:0]      tbase,
    input  logic             frame_load,

    input  logic [15:0]      query_valid,
    input  logic [16*16-1:0] query_stamp,
    output logic [15:0]      query_ready,
    output logic [15:0]      answer_valid,
    output logic [39:0]      answer_y,
    output logic [25:0]      answer_x,
    output logic             answer_invalid,
    output logic [39:0]      y_now,
    // y_now[15:0] is not zero, registered with y_now for the strips' row decisions
    output logic             y_now_fraction,
    output logic             position_invalid,
    output logic             line_tick,

    output logic             obs_sample,
    output logic [31:0]      obs_sample_stamp,
    output logic [3:0]       obs_sample_counter,
    output logic [27:0]      obs_sample_y,
    output logic [23:0]      obs_sample_x,
    output logic             obs_locked,
    output logic [31:0]      obs_locked_stamp
);

  localparam int LINE_PITCH = 300;
  localparam int HOLD = 1200;

  // A run keeps at most 508 of the 512 history entries in its window, and a backward search ends at depth 507
  // behind the newest sample as the newest moves on. Entries read are then never more than 510 deep, while a
  // commit writes at depth 511. A START cuts the window back to its newest CUT entries and rewrites them, with the
  // entries of up to two samples still being committed or converted then.
  localparam logic [8:0] DEPTH = 9'd508;
  localparam logic [8:0] CUT = 9'd252;
  localparam logic [8:0] REWRITE = CUT + 9'd2;

  function automatic logic [23:0] span(input logic [31:0] d);
    if (d[31])
      return '0;
    return (d[30:24] != '0) ? 24'hFF_FFFF : d[23:0];
  endfunction

  // t - t_z < 1200 as a signed difference
  function automatic logic before_hold(input logic [31:0] d);
    return d[31] || (d[30:11] == '0 && d[10:0] < 11'(HOLD));
  endfunction

  function automatic logic [23:0] clamp24(input logic [40:0] d);
    if (d[40:23] == '0 || d[40:23] == '1)
      return d[23:0];
    return d[40] ? 24'h80_0000 : 24'h7F_FFFF;
  endfunction

  logic [31:0] slew_held;

  // time base and line time of a stamp taken now
  logic [31:0] time_now;
  logic [15:0] time_low;

  always_ff @(posedge proc_clk) begin
    time_now <= tbase - {{16{pos_latency[15]}}, pos_latency};
    time_low <= tbase[15:0];
  end

  // line-pitch tick
  // A tick is taken once the guess of its pair, formed on the multipliers of the queue head's guess, is ready
  // four cycles after the request.
  logic [8:0]  tick_count;
  logic        tick_pending;
  logic [31:0] tick_t;
  logic        tick_take;
  logic [3:0]  tick_ready;

  always_ff @(posedge proc_clk) begin
    if (tick_count == 9'(LINE_PITCH - 1))
      tick_t <= time_now;
    if (proc_reset) begin
      tick_count   <= '0;
      tick_pending <= 1'b0;
      tick_ready   <= '0;
    end else begin
      tick_count <= (tick_count == 9'(LINE_PITCH - 1)) ? '0 : tick_count + 9'd1;
      if (tick_count == 9'(LINE_PITCH - 1))
        tick_pending <= 1'b1;
      else if (tick_take)
        tick_pending <= 1'b0;
      tick_ready <= (tick_pending && !tick_take && tick_count != 9'(LINE_PITCH - 1)) ? {tick_ready[2:0], 1'b1}
                                                                                     : 4'd0;
    end
  end

  // query intake, one request taken per cycle, lowest resampler first
  // the choice is registered and the stamp taken a cycle later with the acknowledge, while the
  // request is still held; a chosen request stays masked until its valid has been seen low
  logic [4:0]  queue_write, queue_read;
  logic [15:0] valid_seen, ready_last, ready_copy, chosen, open, first;
  logic [3:0]  chosen_id;
  logic        chosen_any, room;
  logic        enqueue;
  logic [3:0]  enqueue_id;
  logic [15:0] enqueue_stamp;
  logic        enqueue_young;

  // the choice reads its own copy of query_ready, which stays beside it while query_ready goes to the strips
  assign open  = valid_seen & ~chosen & ~ready_copy & ~ready_last;
  assign first = open & (~open + 16'd1);

  // stamp and index of the chosen request, and-or terms over the one-hot choice
  logic [15:0] chosen_stamp;

  always_comb begin
    chosen_stamp = '0;
    for (int k = 0; k < 16; k++)
      chosen_stamp = chosen_stamp | (query_stamp[16*k +: 16] & {16{chosen[k]}});
  end

  always_comb begin
    chosen_id = '0;
    for (int k = 0; k < 16; k++)
      chosen_id = chosen_id | (chosen[k] ? 4'(k) : 4'd0);
  end

  always_ff @(posedge proc_clk) begin
    enqueue_id    <= chosen_id;
    enqueue_stamp <= chosen_stamp;
    if (proc_reset) begin
      valid_seen  <= '0;
      ready_last  <= '0;
      chosen      <= '0;
      chosen_any  <= 1'b0;
      query_ready <= '0;
      ready_copy  <= '0;
      enqueue     <= 1'b0;
      room        <= 1'b0;
    end else begin
      valid_seen  <= query_valid;
      ready_last  <= ready_copy;
      chosen      <= room ? first : '0;
      chosen_any  <= room && open != '0;
      query_ready <= chosen;
      ready_copy  <= chosen;
      enqueue     <= chosen_any;
      room        <= 5'(queue_write - queue_read) < 5'd12;
    end
  end

  // arrival queue and the time of its head
  logic [20:0] queue [16];
  logic [1:0]  head_state;
  logic [3:0]  head_id;
  logic        head_young;
  logic [15:0] head_age;
  logic [31:0] head_base, head_t;
  logic        head_take;
  logic [4:0]  head_ready;
  logic        next_query;

  always_ff @(posedge proc_clk) begin
    if (enqueue)
      queue[queue_write[3:0]] <= {enqueue_young, enqueue_id, enqueue_stamp};
    if (head_state == 2'd0) begin
      head_young <= queue[queue_read[3:0]][20];
      head_id    <= queue[queue_read[3:0]][19:16];
      head_age  <= time_low - queue[queue_read[3:0]][15:0];
      head_base <= time_now;
    end
    if (head_state == 2'd1)
      head_t <= head_base - 32'(head_age);
  end

  always_ff @(posedge proc_clk) begin
    if (proc_reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      head_state  <= 2'd0;
      head_ready  <= '0;
    end else begin
      if (enqueue)
        queue_write <= queue_write + 5'd1;
      head_ready <= (head_take || tick_pending || next_query) ? 5'd0 : {head_ready[3:0], head_state == 2'd2};
      case (head_state)
        2'd0:
          if (queue_write != queue_read) begin
            queue_read <= queue_read + 5'd1;
            head_state <= 2'd1;
          end
        2'd1:
          head_state <= 2'd2;
        default:
          if (head_take)
            head_state <= 2'd0;
      endcase
    end
  end

  // A START that loads the conversion settings and SLEW_RATE (frame_load) puts the unit into the new frame before
  // any further line or tick is placed. The run state is taken again first, from raw samples kept with each run,
  // and then the whole window is rewritten while commits go on.
  typedef enum logic [1:0] {F_IDLE, F_JOBS, F_SWEEP} frame_step_t;

  frame_step_t frame_step;
  logic        frame_pending, frame_busy, stale_sample;
  logic        redo_cur_loss, redo_old_loss, redo_prev_loss, redo_old_residual, redo_cur_residual, redo_old;
  logic        redo_any;

  assign frame_busy = frame_pending || frame_step != F_IDLE;
  assign redo_any   = redo_cur_loss || redo_old_loss || redo_prev_loss || redo_old_residual || redo_cur_residual;

  // sample conversion
  logic        relock_hold;
  logic        convert_busy, convert_done, convert_take, convert_kept;
  logic [31:0] convert_t;
  logic [39:0] convert_y;
  logic [25:0] convert_x;
  logic [3:0]  convert_counter;
  logic [27:0] convert_y_raw;
  logic [23:0] convert_x_raw;
  logic        convert_gap_ok;
  logic [5:0]  convert_gap_index;
  logic [23:0] convert_gap_span;

  pos_convert convert (
    .clk          (proc_clk),
    .reset        (proc_reset),
    .sample_data  (sample_data),
    .sample_empty (sample_empty),
    .sample_hold  (relock_hold),
    .sample_read  (sample_read),
    .tbase        (tbase),
    .y_origin     (y_origin),
    .y_scale      (y_scale),
    .x_origin     (x_origin),
    .x_scale      (x_scale),
    .busy         (convert_busy),
    .done         (convert_done),
    .take         (convert_take),
    .kept         (convert_kept),
    .t            (convert_t),
    .y            (convert_y),
    .x            (convert_x),
    .counter      (convert_counter),
    .y_raw        (convert_y_raw),
    .x_raw        (convert_x_raw),
    .gap_ok       (convert_gap_ok),
    .gap_index    (convert_gap_index),
    .gap_span     (convert_gap_span)
  );

  // sample history, entry i in words 2i (t, y) and 2i + 1 (x, RG[g], g in range)
  (* no_rw_check *)
  logic [71:0] history [1024];
  logic [9:0]  read_address;
  logic [71:0] read_raw, read_word;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [71:0] write_word;

  // a search never reads the entry being written, so the ports need no collision logic
  always_ff @(posedge proc_clk)
    if (write_enable)
      history[write_address] <= write_word;

  always_ff @(posedge proc_clk) begin
    read_raw  <= history[read_address];
    read_word <= read_raw;
  end

  // raw positions beside the history, y in word 2i and x sign-extended in word 2i + 1
  (* no_rw_check *)
  logic [27:0] raw_history [1024];
  logic [27:0] raw_read, raw_word;
  logic        raw_write_enable;
  logic [27:0] raw_write_word;

  always_ff @(posedge proc_clk)
    if (raw_write_enable)
      raw_history[write_address] <= raw_write_word;

  logic        rewriting, rewrite_issue, probe_half, commit_open;
  logic [6:0]  rewrite_valid;
  logic [9:0]  rewrite_address [7];
  logic [71:0] rewrite_word;

  always_ff @(posedge proc_clk) begin
    raw_read <= raw_history[read_address];
    raw_word <= raw_read;
  end

  // Raw samples of each run, for a loss and a residual taken again in a new frame, four words per run in a
  // distributed RAM: the first sample's y, the newest sample's y and x, and at the loss the window sample's y
  // with t_b - t_w. The current run has slot run_slot, the previous run the slot before it.
  logic [38:0] records [16];
  logic [1:0]  run_slot, record_field;
  logic        record_write, record_loss_write, record_loss_next;
  logic [3:0]  record_read;
  logic [38:0] record_word;
  logic [10:0] loss_span;
  logic [27:0] loss_raw_w;

  always_ff @(posedge proc_clk)
    if (record_write)
      records[{run_slot, record_field}] <= record_loss_write ? {loss_span, loss_raw_w} : {11'd0, raw_write_word};

  always_ff @(posedge proc_clk)
    record_word <= records[record_read];

  // A loss converts the words of its run on the rewrite pipeline, entered beside the raw history word: y_w, y_b,
  // x_b and the y of the next run's first sample.
  logic [3:0]  record_inject;
  logic [27:0] convert_raw;
  logic        convert_half;
  assign convert_raw  = (record_inject != '0) ? record_word[27:0] : raw_word;
  assign convert_half = (record_inject != '0) ? record_inject[2] : rewrite_address[1][0];


  logic [31:0] word_t;
  logic [39:0] word_y;
  logic [25:0] word_x;
  assign word_t = read_word[71:40];
  assign word_y = read_word[39:0];
  assign word_x = read_word[71:46];

  // run state
  logic        cur_exists, cur_ended, cur_confirmed, cur_recovering, cur_settles, cur_r0_negative;
  logic [31:0] cur_t_c, cur_t_b, cur_t_z;
  logic [39:0] cur_r0, cur_base;
  logic [25:0] cur_x_b;
  logic [40:0] cur_v;
  logic [8:0]  cur_count;

  logic        prev_valid, prev_recovering, prev_settles, prev_r0_negative;
  logic [31:0] prev_t_c, prev_t_b, prev_t_z;
  logic [39:0] prev_base, prev_r0;
  logic [25:0] prev_x_b;
  logic [40:0] prev_v;

  logic [23:0] prev_gap_span;

  logic [8:0]  newest;
  logic        cur_lost, loss_pending;
  assign loss_pending = cur_lost && !cur_ended;

  // A reset of the position domain drops the lock at once, while the last sample taken before it may still
  // be converting. Such a sample still belongs to the run that is ending, so the loss waits for it. No sample
  // is committed while the loss reads the run state, and one that is converted only after the run has ended
  // is dropped, so that it never starts the next run.
  // The compare with the loss is registered to keep its carry chain off the take of the converter. A sample
  // read before the loss is seen is older than the loss, so the flag stays set until then.
  logic [31:0] loss_seen_t;
  logic        sample_before_loss, before_loss;
  logic        lock_lost;
  logic        convert_drop;
  logic        loss_running;
  logic signed [31:0] loss_age;

  assign loss_age = loss_seen_t - convert_t;
  assign sample_before_loss = cur_lost && before_loss && !lock_lost;

  always_ff @(posedge proc_clk)
    before_loss <= !cur_lost || loss_age >= 0;

  // RG[g], 2^20 / g rounded, as a ROM in a third block RAM rather than in LUTs
  (* rom_style = "block" *)
  logic [20:0] reciprocals [64];

  initial
    for (int i = 0; i < 64; i++)
      reciprocals[i] = (i == 0) ? 21'd0 : 21'(((1 << 20) + (i >> 1)) / i);

  // commits, two history words and then the run state; RG[g] of the gap to the sample before is kept with
  // each entry so that the placement needs no table
  logic        fast_commit, start_commit;
  logic [4:0]  commit_step;
  logic [5:0]  commit_gap_index;
  logic [23:0] commit_gap_span;
  logic [20:0] commit_rg, rg_read;
  logic        commit_gap_ok;
  logic        commit_new;
  logic [8:0]  commit_index;
  logic [31:0] commit_t;
  logic [39:0] commit_y;
  logic [25:0] commit_x;
  logic [3:0]  commit_counter;
  logic [27:0] commit_y_raw;
  logic [23:0] commit_x_raw;
  logic        commit_busy, commit_late, run_over;

  assign run_over     = !cur_exists || cur_ended;
  assign convert_kept = commit_step[0];
  assign fast_commit  = convert_done && !commit_busy && cur_exists && !cur_ended && !loss_running
                        && (!cur_lost || sample_before_loss) && commit_open;
  assign convert_drop = convert_done && !commit_busy && cur_ended && sample_before_loss;
  assign convert_take = fast_commit || start_commit || convert_drop;

  // The commit registers follow the converter until a commit starts and hold while it runs, so their enable
  // is a register and not the take, which waits for the run state.
  always_ff @(posedge proc_clk) begin
    if (!commit_busy) begin
      commit_index   <= newest + 9'd1;
      commit_t       <= convert_t;
      commit_y       <= convert_y;
      commit_x       <= convert_x;
      commit_counter <= convert_counter;
      commit_y_raw   <= convert_y_raw;
      commit_x_raw   <= convert_x_raw;
      commit_gap_ok    <= convert_gap_ok;
      commit_gap_index <= convert_gap_index;
      commit_gap_span  <= convert_gap_span;
    end
    rg_read          <= reciprocals[commit_gap_index];
    commit_rg        <= rg_read;
    write_enable     <= commit_step[0] || commit_step[3] || rewrite_valid[6];
    write_address    <= rewrite_valid[6] ? rewrite_address[6] : {commit_index, commit_step[3]};
    write_word       <= rewrite_valid[6] ? rewrite_word : commit_step[3] ? {commit_x, commit_rg, commit_gap_ok, 24'd0}
                                                                         : {commit_t, commit_y};
    raw_write_enable <= commit_step[0] || commit_step[3];
    raw_write_word   <= commit_step[3] ? {{4{commit_x_raw[23]}}, commit_x_raw} : commit_y_raw;

  end

  // sequencer
  typedef enum logic [3:0] {
    IDLE, LOSS, START, DECIDE, SEARCH, LOAD, ARITH, EXTRAP, RESIDUAL, SETTLE, ANSWER, GUESS, REDO
  } state_t;

  state_t      state;
  logic [5:0]  step;
  logic [16:0] phase;
  logic        second_last_step, last_step;
  logic        job_tick, job_residual, parked, wake, finish;
  logic [2:0]  tail;
  logic        tail_finish, tail_tick, tail_invalid, tail_recover;
  logic [3:0]  tail_id;
  logic [3:0]  query_id;
  logic [31:0] query_t, work_t;
  logic        route_prev, decide_prev, tick_unplaced;
  logic        starting, starting_run, settle_write;

  // time of the job against the run and pair stamps; the before_* flags hold the sign of t - stamp
  logic [31:0] d_cur_z, d_prev_z;
  logic        before_cur_c, before_cur_b, before_prev_b, before_pair_a, before_pair_b;
  logic [31:0] next_cur_c, next_cur_b, next_prev_c, next_prev_b, next_pair_b;

  // cached pair
  logic        pair_valid, pair_prev, pair_old, pair_single;
  logic        verify, verify_before_a, verify_at_oldest, verify_back, verify_ahead, verify_old;
  logic [8:0]  verify_back_left, verify_forward_left;
  logic        verify_back_any, verify_forward_any;
  logic [31:0] pair_t_a, pair_t_b;
  logic [39:0] pair_y_a;
  logic [25:0] pair_x_a;
  logic [8:0]  pair_index;
  logic [31:0] pair_e;
  logic [25:0] pair_x_b;
  logic [40:0] pair_dy_wide;
  logic        pair_dy_fits;
  logic [26:0] pair_dx_wide;
  logic        pair_gap_ok;
  logic [20:0] pair_rg;
  logic [23:0] pair_dy, pair_dx;

  // search, from the cached pair when it lies in the run's window, else from the newest entry
  logic [8:0]  probe;
  logic [8:0]  probes_left;
  logic        probing;
  logic        forward;
  logic [2:0]  return_valid;
  logic [2:0]  return_last;
  logic [8:0]  return_index [3];
  logic        return_before;
  logic [31:0] probe_difference;
  logic [8:0]  top, bottom, top_prev, bottom_prev;
  logic [8:0]  probe_depth;
  logic        probe_last;
  logic        cur_window;
  assign probe_difference = work_t - word_t;
  assign probe_depth      = newest - probe;
  assign probe_last       = probes_left == 9'd1 || (!forward && probe_depth >= DEPTH - 9'd1);

  // window bounds follow the run counts a cycle late, so no line is taken in the cycle after a commit
  // the previous run's entries in the window lie from prev_oldest to prev_newest, prev_span apart, when
  // prev_inside is set
  // window_count holds the entries of both runs in the window, up to DEPTH, so that every bound is one subtraction
  // from the counts
  logic [8:0] cur_last_next, cur_oldest, prev_oldest, prev_newest, window_count;
  logic [9:0] prev_span;
  logic       prev_inside;
  assign prev_inside = !prev_span[9];

  always_ff @(posedge proc_clk) begin
    cur_last_next <= cur_count - 9'd1;
    cur_oldest    <= newest - cur_count + 9'd1;
    prev_oldest   <= newest - window_count + 9'd1;
    prev_newest   <= newest - cur_count;
    prev_span     <= {1'b0, window_count} - {1'b0, cur_count} - 10'd1;
  end

  // START cuts the counts back to the newest CUT entries at frame_load. The cut waits until no commit is in
  // flight, so that it never falls between the take of a run's first sample and its commit, and it keeps one entry
  // more when a commit ends meanwhile.
  logic       cut_pending, cut_extra, cut;
  logic [8:0] cut_size;
  assign cut      = cut_pending && !commit_busy && !frame_load;
  assign cut_size = cut_extra ? CUT + 9'd1 : CUT;

  // arithmetic operands
  logic [40:0] ext_v;
  logic [25:0] ext_x_b;
  logic [23:0] operand_span;
  logic [5:0]  fraction_e;
  logic        fraction_saturate;
  logic signed [24:0] fraction_product;
  logic [15:0] fraction;
  logic        recover, pair_read, hold_invalid, run_negative;
  logic [39:0] run_r0;
  logic [39:0] y_sum;
  logic        sum_base, sum_pair;
  logic        answer_placed, answer_line, answer_extrap, answer_pair, answer_none;
  logic [40:0] remaining_next;
  logic [39:0] residual_term;
  logic        residual_subtract;

  logic [1:0]         y_op, x_op;
  logic signed [17:0] y_a, y_b, x_a, x_b;
  logic signed [37:0] y_acc, x_acc;
  logic [50:0]        y_limbs, x_limbs;

  pos_mac y_mac (.clk(proc_clk), .op(y_op), .a(y_a), .b(y_b), .sum(y_acc), .limbs(y_limbs));
  pos_mac x_mac (.clk(proc_clk), .op(x_op), .a(x_a), .b(x_b), .sum(x_acc), .limbs(x_limbs));

  localparam logic [1:0] NONE = 2'd0, LOAD_OP = 2'd1, ADD_OP = 2'd2, SHIFT_OP = 2'd3;

  logic signed [17:0] span_low, span_high, fraction_operand;
  assign span_low         = {1'b0, operand_span[16:0]};
  assign span_high        = {11'd0, operand_span[23:17]};
  assign fraction_operand = {2'd0, fraction};

  // multiplier schedule: extrapolation v * span on y, recovery slew * span and dx * f on x
  // The operands go straight into the multipliers' input registers, so every operation and operand select is a
  // flag decoded from the one-hot phase a cycle ahead. Each state holds its phase from its first step on.
  // A recovering line whose pair is read takes slew * span during the read and then runs the arithmetic of a line
  // without recovery. A line taken straight from the cached pair takes it in the arithmetic, ahead of dx * f.
  logic in_extrap, in_arith, dx_early, dx_late, slewing;
  assign in_extrap     = state == EXTRAP;
  assign in_arith      = state == ARITH;
  assign dx_late       = in_arith && recover && !pair_read;
  assign dx_early      = in_arith && !dx_late;
  assign slewing       = dx_late || (state == LOAD && recover);

  logic y_load, y_shift, y_add, y_middle, y_top, y_high, y_dy_low, y_dy_high, y_fraction;
  logic x_load, x_shift, x_add, x_slew_high, x_high, x_dx_low, x_dx_high, x_fraction;

  always_ff @(posedge proc_clk) begin
    // v * span, diagonals 0 to 3, and dy * f
    y_load     <= (in_extrap || in_arith) && phase[0];
    y_shift    <= (in_extrap && (phase[1] || phase[3] || phase[5])) || (in_arith && phase[1]);
    y_add      <= in_extrap && (phase[2] || phase[4]);
    y_middle   <= in_extrap && (phase[1] || phase[4]);
    y_top      <= in_extrap && (phase[3] || phase[5]);
    y_high     <= in_extrap && (phase[2] || phase[4] || phase[5]);
    y_dy_low   <= in_arith && phase[0];
    y_dy_high  <= in_arith && phase[1];
    y_fraction <= in_arith && (phase[0] || phase[1]);

    // SLEW_RATE * span in a recovering line and for t_b and t_w in a loss, and dx * f
    x_load      <= (slewing && phase[0]) || (dx_late && phase[4]) || (dx_early && phase[0]);
    x_shift     <= (slewing && (phase[1] || phase[3])) || (dx_late && phase[5]) || (dx_early && phase[1]);
    x_add       <= slewing && phase[2];
    x_slew_high <= slewing && (phase[1] || phase[3]);
    x_high      <= slewing && (phase[2] || phase[3]);
    x_dx_low    <= (dx_early && phase[0]) || (dx_late && phase[4]);
    x_dx_high   <= (dx_early && phase[1]) || (dx_late && phase[5]);
    x_fraction  <= (dx_early && (phase[0] || phase[1])) || (dx_late && (phase[4] || phase[5]));
  end

  always_comb begin
    y_op = y_load ? LOAD_OP : y_shift ? SHIFT_OP : y_add ? ADD_OP : NONE;
    x_op = x_load ? LOAD_OP : x_shift ? SHIFT_OP : x_add ? ADD_OP : NONE;

    y_a = {1'b0, ext_v[16:0]};
    if (y_middle)
      y_a = {1'b0, ext_v[33:17]};
    if (y_top)
      y_a = {{11{ext_v[40]}}, ext_v[40:34]};
    if (y_dy_low)
      y_a = {1'b0, pair_dy[16:0]};
    if (y_dy_high)
      y_a = {{11{pair_dy[23]}}, pair_dy[23:17]};
    y_b = y_fraction ? fraction_operand : y_high ? span_high : span_low;

    x_a = x_slew_high ? {3'd0, slew_held[31:17]} : {1'b0, slew_held[16:0]};
    if (x_dx_low)
      x_a = {1'b0, pair_dx[16:0]};
    if (x_dx_high)
      x_a = {{11{pair_dx[23]}}, pair_dx[23:17]};
    x_b = x_fraction ? fraction_operand : x_high ? span_high : span_low;
  end

  logic [39:0] extrap_term, recovery_term;
  logic [23:0] y_term, x_term;
  assign extrap_term   = {y_acc[4:0], y_limbs[50:16]};
  assign recovery_term = {x_acc[21:0], x_limbs[50:34], x_limbs[33]};
  assign y_term        = {y_acc[22:0], y_limbs[50]};
  assign x_term        = {x_acc[22:0], x_limbs[50]};

  // f = min((e * RG[g]) >>> 4, 65535), the top four bits of RG added without a multiplier
  logic [9:0]  fraction_low, fraction_top, fraction_high;
  logic [26:0] fraction_total;
  assign fraction_total = 27'(fraction_product) + {fraction_high, 17'd0};

  // loss: velocity from the window sample by long division
  logic [4:0]  window_back;
  logic [31:0] window_span;
  logic [39:0] loss_y_w, loss_y_b;
  logic [25:0] loss_x_b;
  logic        loss_record, loss_from_old;
  logic [40:0] window_dy;
  logic [22:0] window_dy_negated, window_low;
  logic        window_ok, window_negative, window_large;
  logic [9:0]  divisor;
  logic [10:0] loss_remainder;
  logic [38:0] loss_quotient;
  logic [10:0] loss_trial;
  logic        loss_dividing;
  logic [10:0] loss_d;
  logic [1:0]  loss_slot;
  logic [23:0] cur_gap_span;
  assign loss_span = {window_span[31:10] == '0 && window_span[9:0] != '0, window_span[9:0]};
  assign window_back = (cur_count > 9'd16) ? 5'd16 : 5'(cur_count - 9'd1);

  logic [8:0] window_index, pair_next;

  // the second entry of a pair is addressed from the second read of a load on
  always_ff @(posedge proc_clk) begin
    window_index <= newest - 9'(window_back);
    pair_next    <= pair_index + 9'(!pair_single);
  end
  assign loss_trial  = {loss_remainder[9:0], loss_quotient[38]};

  // relock: settling time by long division
  logic [32:0] settle_remainder;
  logic [23:0] settle_quotient;
  logic [8:0]  settle_numerator;
  logic [32:0] settle_trial;
  logic        settle_zero, settle_over, settle_round;
  logic [39:0] residual;
  logic        settle_end, old_copy_next, old_copy;
  assign settle_trial = {settle_remainder[31:0], settle_numerator[8]} - {1'b0, slew_held};

  // y less R(t) on one adder, R(t) inverted with a carry in when it is subtracted; an extrapolation adds its
  // term to the base on the same adder
  // The term is formed a cycle after the subtraction R0 - R(t), so that the borrow, which clears R(t) once it
  // passes R0, does not fan out to the term behind the carry chain. The placed y follows a cycle later.
  logic [39:0] answer_sum, remaining;
  logic        residual_keep, residual_flip, extrap_select;
  assign remaining_next = {1'b0, run_r0} - {1'b0, recovery_term};

  // Every y answer leaves one adder. Its operands are cleared by the flags that select them, so that no select
  // follows the carry chain. At most one base and one term are selected in a cycle.
  // A recovering line that ends in the tail adds its residual term to pair_y_a on the y_sum adder, which takes the
  // same gated term, in the second cycle of the tail, and y_term and the carry in the last. The residual term needs
  // no hold: dx * f replaces the slew product at the end of the first cycle of the tail, and the two registers behind
  // it keep the term to the last.
  logic [39:0] answer_base, answer_term, y_term_wide;
  logic [3:0]  answer_write;
  logic        answer_placed_next, answer_pair_next, answer_none_next, tail_start;
  logic        sum_pair_next, tail_sum_next, tail_placed_next;
  logic [2:0]  tail_next;
  assign y_term_wide        = {{16{y_term[23]}}, y_term};
  assign answer_placed_next = (in_arith && phase[8]) || (in_extrap && phase[9]);
  assign answer_pair_next   = state == LOAD && phase[4];
  assign answer_none_next   = state == DECIDE && (!cur_exists || tick_unplaced);
  assign sum_pair_next      = in_arith && phase[4];
  assign tail_start         = dx_early && phase[2];
  assign tail_next          = tail_start ? 3'd1 : {tail[1:0], 1'b0};
  assign tail_sum_next      = tail_next[1] && tail_recover;
  assign tail_placed_next   = tail_next[2] && tail_recover;

  // Each ten bits of the adder take their selects and their write from flip-flops of their own, loaded with the
  // next values of the flags, so that no select drives more than ten operand gates. The attribute keeps the
  // copies apart in synthesis, which would otherwise merge them.
  for (genvar g = 0; g < 4; g++) begin : answer_group
    logic placed_base, pair_base, placed_term, tail_term, write;

    (* keep *)
    always_ff @(posedge proc_clk)
      if (proc_reset) begin
        placed_base <= 1'b0;
        pair_base   <= 1'b0;
        placed_term <= 1'b0;
        tail_term   <= 1'b0;
        write       <= 1'b0;
      end else begin
        placed_base <= answer_placed_next || tail_placed_next;
        pair_base   <= answer_pair_next || (tail_next[2] && !tail_recover);
        placed_term <= answer_placed_next || tail_sum_next;
        tail_term   <= tail_next[2] || sum_pair_next;
        write       <= answer_placed_next || answer_pair_next || answer_none_next || tail_next[2];
      end

    assign answer_base[10*g +: 10] = (y_sum[10*g +: 10] & {10{placed_base}})
                                     | (pair_y_a[10*g +: 10] & {10{pair_base}});
    assign answer_term[10*g +: 10] = (residual_term[10*g +: 10] & {10{placed_term}})
                                     | (y_term_wide[10*g +: 10] & {10{tail_term}});
    assign answer_write[g]         = write;
  end

  assign answer_sum = answer_base + answer_term + 40'(answer_placed && residual_subtract);

  always_ff @(posedge proc_clk) begin
    run_r0            <= route_prev ? prev_r0 : cur_r0;
    run_negative      <= route_prev ? prev_r0_negative : cur_r0_negative;
    extrap_select     <= in_extrap;
    remaining         <= remaining_next[39:0];
    residual_keep     <= !remaining_next[40];
    residual_flip     <= !remaining_next[40] && !run_negative;
    residual_subtract <= !extrap_select && residual_flip;
    residual_term     <= extrap_select ? extrap_term : (remaining & {40{residual_keep}}) ^ {40{residual_flip}};
  end

  // the raw words of the run: y and x of every commit, the y of its first sample again, and the window sample
  // with its span at the loss
  always_ff @(posedge proc_clk) begin
    record_loss_write <= record_loss_next;
    record_write      <= commit_step[0] || commit_step[3] || (commit_step[1] && commit_new) || record_loss_next;
    record_field      <= commit_step[3] ? 2'd2 : commit_step[0] ? 2'd1 : (commit_step[1] && commit_new) ? 2'd0 : 2'd3;
  end
  assign record_loss_next = state == LOSS && phase[2] && !loss_record;

  // read address
  always_comb begin
    read_address = {probe, probe_half};
    if (state == LOSS)
      read_address = {window_index, 1'b0};
    else if (state == LOAD)
      read_address = {(step[0] ^ step[1]) ? pair_next : pair_index, step[0]};
  end

  // rewrite of history entries in the new frame
  // An entry is read in the first two cycles of every three, y then x, and written seven cycles after its read. A
  // commit is taken only in the third cycle, so that its two writes, three cycles apart, fall between them.
  logic        rewrite_end;
  logic [2:0]  rewrite_slot;
  logic [8:0]  rewrite_left;
  logic [28:0] rewrite_difference;
  logic [17:0] rewrite_scale;
  logic [28:0] rewrite_extra [2];
  logic [47:0] rewrite_keep [5];
  logic signed [35:0] rewrite_low_product, rewrite_high_product;
  logic [30:0] rewrite_part;
  logic [33:0] rewrite_low;
  logic [47:0] rewrite_total;

  assign rewrite_end = rewriting && rewrite_left == '0 && !rewrite_issue && rewrite_valid == '0;

  always_ff @(posedge proc_clk) begin
    rewrite_address[0] <= {probe, probe_half};
    for (int k = 1; k < 7; k++)
      rewrite_address[k] <= rewrite_address[k - 1];

    rewrite_difference <= {convert_raw[27], convert_raw}
                          - (convert_half ? {{5{x_origin[23]}}, x_origin} : {y_origin[27], y_origin});
    rewrite_scale      <= convert_half ? x_scale : y_scale;
    rewrite_keep[0]    <= read_word[71:24];
    for (int k = 1; k < 5; k++)
      rewrite_keep[k] <= rewrite_keep[k - 1];

    // the top bit of the scale adds the whole difference, as in the converter
    rewrite_extra[0] <= rewrite_scale[17] ? rewrite_difference : '0;
    rewrite_extra[1] <= rewrite_extra[0];
    rewrite_part     <= 31'(rewrite_high_product[29:0]) + {{2{rewrite_extra[1][28]}}, rewrite_extra[1]};
    rewrite_low      <= rewrite_low_product[33:0];
    rewrite_total    <= {rewrite_part, 17'd0} + {14'd0, rewrite_low};
  end

  dsp_multiply #(.A_WIDTH(18), .B_WIDTH(18)) rewrite_low_multiply (
    .clk(proc_clk), .a({1'b0, rewrite_difference[16:0]}), .b({1'b0, rewrite_scale[16:0]}),
    .product(rewrite_low_product)
  );

  dsp_multiply #(.A_WIDTH(18), .B_WIDTH(18)) rewrite_high_multiply (
    .clk(proc_clk), .a({{6{rewrite_difference[28]}}, rewrite_difference[28:17]}), .b({1'b0, rewrite_scale[16:0]}),
    .product(rewrite_high_product)
  );

  assign rewrite_word = rewrite_address[6][0] ? {rewrite_total[27:2], rewrite_keep[4][21:0], 24'd0}
                                              : {rewrite_keep[4][47:16], rewrite_total[41:2]};

  // A run starts only between commits, and a line is not taken in the cycle of a run state update or the
  // cycle after, when the window bounds still follow the old count.
  logic idle_free, frame_plan, sweep_go, loss_ready, sweep_stop;
  logic loss_fresh;

  // SLEW_RATE is taken when the jobs of a frame are planned, so that a line placed across frame_load keeps the old
  // rate with the old R0
  always_ff @(posedge proc_clk)
    if (proc_reset || frame_plan)
      slew_held <= slew_rate;

  assign idle_free    = state == IDLE && !loss_pending && !commit_late;
  assign start_commit = idle_free && !commit_busy && convert_done && run_over && !sample_before_loss && commit_open;
  // A tick before the first sample is answered with zero from DECIDE, so it is not taken in the cycle after a tail
  // starts, when its write would meet the tail's.
  assign tick_take    = idle_free && !start_commit && !frame_busy && tick_pending && tick_ready[3] && !tail[0];
  assign head_take    = idle_free && !start_commit && !frame_busy && !tick_pending && !parked && head_ready[4];

  // relock wait
  // A run start pushes the run before the current one out of the window, so it waits for the lines that need that
  // run: those whose t lies before the current run's first sample and which were received before the new run's
  // first sample. A line is taken to lie there when its age at acceptance exceeds the age of the current run in
  // line time, which is tested while that run is younger than 8,192 cycles. While the current run is lost, a sample
  // stamped after the loss is not read as long as such a line waits in the arrival queue, or some resampler has
  // asked no line after the current run's first sample since it started, nor, once the next run's first sample
  // waits, one stamped at or after that sample. A resampler whose beamlet is lost asks none, so the resamplers stop
  // holding the samples once none of them has asked a line for three line-pitch ticks outside a frame change. A
  // loss of the new run during the wait takes its stamp and keeps the wait, a second one ends it, and so does a
  // sample FIFO of 448 samples or more.
  // The hold is registered, from the next count of waiting lines, so that it stays off the sample FIFO's fetch.
  logic [31:0] run_age;
  logic        run_young;
  logic [3:0]  start_young;
  logic [15:0] run_stamp, wait_stamp, chosen_offset, chosen_late_offset, head_offset;
  logic        enqueue_before, enqueue_late;
  logic [15:0] asked, enqueue_one;
  logic [4:0]  waiting_lines, waiting_next;
  logic [1:0]  idle_pitches;
  logic        relock_wait, lock_seen, lock_again, lock_twice;
  logic        head_before, head_changed, head_exempt, hold_next;

  // the stamp of a line at t_c, and the flags of the chosen line, registered with the queue write
  assign chosen_offset      = chosen_stamp - run_stamp;
  assign chosen_late_offset = chosen_stamp - wait_stamp;
  assign head_offset        = loss_seen_t[15:0] - sample_data[71:56];
  assign enqueue_young      = enqueue_before && !(relock_wait && enqueue_late);
  assign waiting_next       = waiting_lines + 5'(enqueue && enqueue_young) - 5'(head_take && head_young);
  assign head_exempt        = !relock_wait && head_before && !head_changed && !sample_empty;
  // a line enqueued in this cycle counts before its flag is known
  assign hold_next          = cur_exists && (cur_lost || cur_ended) && !lock_twice && !sample_crowded && !head_exempt
                              && (waiting_lines != '0 || enqueue
                                  || (asked != '1 && (relock_wait ? idle_pitches != '1 : run_young)));

  always_ff @(posedge proc_clk) begin
    run_age        <= time_now - cur_t_c;
    run_young      <= run_age[31] || run_age[30:13] == '0;
    run_stamp      <= cur_t_c[15:0] + pos_latency;
    enqueue_before <= start_commit || start_young != '0 || (cur_exists && run_young && (run_age[31] || chosen_offset[15]));
    enqueue_late   <= !chosen_late_offset[15];
    enqueue_one    <= chosen;
    head_before  <= !head_offset[15];
    head_changed <= sample_read || sample_empty || !cur_lost;
    if (!relock_wait)
      wait_stamp <= sample_data[71:56];
  end

  always_ff @(posedge proc_clk) begin
    if (proc_reset) begin
      start_young   <= '0;
      asked         <= '0;
      waiting_lines <= '0;
      idle_pitches  <= '0;
      relock_hold   <= 1'b0;
      relock_wait   <= 1'b0;
      lock_seen     <= 1'b0;
      lock_lost     <= 1'b0;
      lock_again    <= 1'b0;
      lock_twice    <= 1'b0;
    end else begin
      start_young   <= {start_young[2:0], start_commit};
      waiting_lines <= waiting_next;
      relock_hold   <= hold_next;
      if (starting)
        asked <= '0;
      else if (enqueue && (!enqueue_before || (relock_wait && enqueue_late)))
        asked <= asked | enqueue_one;
      if (frame_busy || (enqueue && (asked & enqueue_one) != enqueue_one))
        idle_pitches <= '0;
      else if (tick_count == 9'(LINE_PITCH - 1) && idle_pitches != '1)
        idle_pitches <= idle_pitches + 2'd1;
      if (starting) begin
        relock_wait <= 1'b0;
        lock_seen   <= 1'b0;
        lock_lost   <= 1'b0;
        lock_again  <= 1'b0;
        lock_twice  <= 1'b0;
      end else if (relock_wait) begin
        if (pos_locked)
          lock_seen <= 1'b1;
        if (lock_seen && !pos_locked)
          lock_lost <= 1'b1;
        if (lock_lost && pos_locked)
          lock_again <= 1'b1;
        if (lock_again && !pos_locked)
          lock_twice <= 1'b1;
      end else if (relock_hold && !sample_empty && !head_changed && !head_before) begin
        // the wait opens only on a sample known to be stamped after the loss
        relock_wait <= 1'b1;
      end
    end
  end

  // The jobs of the new frame are planned once the job being placed has ended, and planned again when a run
  // starts before they are done. The window is rewritten after them, once the sample that was converting at
  // the change has been committed, so that its entry is rewritten too.
  assign frame_plan  = frame_pending && frame_step != F_SWEEP && idle_free && !start_commit;
  assign loss_ready  = !commit_busy && !rewriting && !((convert_done || convert_busy) && sample_before_loss)
                       && !(!sample_empty && (head_before || head_changed));
  assign sweep_stop  = loss_pending || frame_pending;
  assign settle_end  = state == SETTLE && !phase[0] && !phase[1]
                       && ((phase[2] && (settle_zero || settle_over)) || (!phase[2] && last_step));
  assign sweep_go    = frame_step == F_JOBS && !frame_pending && !redo_any && state == IDLE && !loss_pending
                       && !commit_busy && !commit_late && !convert_done && !stale_sample && !rewriting
                       && !cut_pending;

  logic pair_hit, is_hit;
  logic [31:0] next_t, next_pair_e;
  logic [30:6] e_high;
  logic [31:0] d_cur_c, d_cur_b, d_prev_c, d_prev_b;
  logic        cur_at_oldest;
  assign next_pair_e = next_t - pair_t_a;
  assign next_pair_b = next_t - pair_t_b;
  assign next_cur_c  = next_t - cur_t_c;
  assign next_cur_b  = next_t - cur_t_b;
  assign next_prev_c = next_t - prev_t_c;
  assign next_prev_b = next_t - prev_t_b;

  // The time of the next job is a register, so that its eight subtractors hang off a flip-flop. Only an idle
  // cycle reads it, so it is chosen from the selects that the next cycle will see: a tick is pending from the
  // cycle after the count ends, a line parks in DECIDE and stays parked through a tick but not through its own
  // job, and the queue head is read at least four cycles after its time is written.
  always_comb
    case (state)
      DECIDE:        next_query = 1'b1;
      ARITH, ANSWER: next_query = parked && job_tick;
      EXTRAP:        next_query = parked && (job_tick || job_residual);
      default:       next_query = parked;
    endcase

  always_ff @(posedge proc_clk)
    next_t <= (tick_count == 9'(LINE_PITCH - 1)) ? time_now : tick_pending ? tick_t : next_query ? query_t : head_t;

  // The product of e and RG[g] is ready two cycles after their registers, which a pair read leaves time for.
  // A line in the pair used last is taken from IDLE straight into the arithmetic, so while the sequencer is idle
  // the multiplier takes e from the low bits of the differences of the queue head and of a parked line, registered
  // while they wait. A tick always reads its pair.
  logic [5:0] head_e, parked_e, multiplied_e;

  always_ff @(posedge proc_clk) begin
    head_e   <= head_t[5:0] - pair_t_a[5:0];
    parked_e <= query_t[5:0] - pair_t_a[5:0];
  end

  assign multiplied_e = (state == IDLE) ? (parked ? parked_e : head_e) : fraction_e;

  dsp_multiply #(.A_WIDTH(7), .B_WIDTH(18)) fraction_multiply (
    .clk(proc_clk), .a({1'b0, multiplied_e}), .b({1'b0, pair_rg[16:0]}), .product(fraction_product)
  );

  // f follows its operands, which hold from the pair read to the end of the line
  always_ff @(posedge proc_clk) begin
    fraction_low  <= (pair_rg[17] ? 10'(multiplied_e) : 10'd0) + (pair_rg[18] ? 10'(multiplied_e) << 1 : 10'd0);
    fraction_top  <= (pair_rg[19] ? 10'(multiplied_e) << 2 : 10'd0) + (pair_rg[20] ? 10'(multiplied_e) << 3 : 10'd0);
    fraction_high <= fraction_low + fraction_top;
    fraction      <= (fraction_saturate || fraction_total[26:20] != '0) ? 16'hFFFF : fraction_total[19:4];
  end

  // The time that a product spans is clamped a cycle before it is taken, for each state that takes it. The
  // route of a job is still being decided in DECIDE, so that cycle reads the decision in place of route_prev.
  logic        route_next;
  logic [23:0] span_line, span_extrap;
  assign route_next = (state == DECIDE) ? decide_prev : route_prev;

  always_ff @(posedge proc_clk) begin
    span_line   <= span(route_next ? d_prev_c : d_cur_c);
    span_extrap <= span(route_next ? d_prev_b : d_cur_b);
  end

  // first guess of the pair of the next job, one entry per 11.25 cycles (10 MS/s, 91 / 1024 per cycle) back from
  // the newest sample; the pair read checks the guess
  // The guess is taken from next_t, which follows the queue head a cycle late, so the head waits five cycles for its
  // guess and a tick four. The head's count restarts whenever next_t holds another job's time.
  // The age is taken on 20 bits. An age of 2^19 cycles or more wraps to some other guess inside the run, which the
  // pair read rejects, so such a line is searched back to the oldest entry within the placement bound.
  logic [19:0] guess_time;
  logic signed [21:0] guess_product, guess_product_prev;
  logic [19:0] guess_scaled;
  logic [8:0]  guess_top [3];
  logic [2:0]  guess_far, guess_after;
  logic [8:0]  guess_index, guess_pick;
  logic [19:0] guess_time_prev;
  logic [19:0] guess_scaled_prev;
  logic [8:0]  guess_top_prev [3];
  logic [2:0]  guess_far_prev;
  logic [8:0]  guess_index_prev, guess_pick_prev;

  always_ff @(posedge proc_clk) begin
    guess_time     <= cur_t_b[19:0] - next_t[19:0];
    guess_top[0]   <= newest;
    guess_far[0]   <= guess_time[18:13] != '0;
    guess_after[0] <= guess_time[19];
    guess_top[1]   <= guess_top[0];
    guess_far[1]   <= guess_far[0];
    guess_top[2]   <= guess_top[1];
    guess_after[1] <= guess_after[0];
    guess_index    <= guess_top[2] + ~guess_scaled[18:10];
    guess_far[2]   <= guess_far[1] || guess_scaled[19] || guess_scaled[18:10] == 9'h1FF;
    guess_after[2] <= guess_after[1];
  end

  // (t_b - t) * 91 on a multiplier each, two cycles as the adders were
  dsp_multiply #(.A_WIDTH(14), .B_WIDTH(8)) guess_multiply (
    .clk(proc_clk), .a({1'b0, guess_time[12:0]}), .b(8'sd91), .product(guess_product)
  );

  dsp_multiply #(.A_WIDTH(14), .B_WIDTH(8)) guess_multiply_prev (
    .clk(proc_clk), .a({1'b0, guess_time_prev[12:0]}), .b(8'sd91), .product(guess_product_prev)
  );

  assign guess_scaled      = guess_product[19:0];
  assign guess_scaled_prev = guess_product_prev[19:0];

  // the same guess for a line of the previous run, back from that run's last sample
  always_ff @(posedge proc_clk) begin
    guess_time_prev   <= prev_t_b[19:0] - next_t[19:0];
    guess_top_prev[0] <= newest - cur_count;
    guess_far_prev[0] <= guess_time_prev[19:13] != '0;
    guess_top_prev[1] <= guess_top_prev[0];
    guess_far_prev[1] <= guess_far_prev[0];
    guess_top_prev[2] <= guess_top_prev[1];
    guess_index_prev  <= guess_top_prev[2] + ~guess_scaled_prev[18:10];
    guess_far_prev[2] <= guess_far_prev[1] || guess_scaled_prev[19] || guess_scaled_prev[18:10] == 9'h1FF;
  end
  logic [8:0] return_pair;
  assign decide_prev   = prev_valid && before_cur_c;
  assign tick_unplaced = job_tick && !prev_valid && before_cur_c;
  assign pair_hit    = pair_valid && pair_prev == decide_prev && !before_pair_a && before_pair_b;
  assign is_hit      = forward ? return_before : !return_before;
  assign return_pair = forward ? return_index[2] - 9'd1 : return_index[2];

  // sequencer control
  always_ff @(posedge proc_clk) begin
    if (proc_reset) begin
      state            <= IDLE;
      step             <= '0;
      phase             <= 17'd1;
      second_last_step <= 1'b0;
      last_step        <= 1'b0;
      commit_step      <= '0;
      commit_busy      <= 1'b0;
      commit_late      <= 1'b0;
      commit_new       <= 1'b0;
      starting         <= 1'b0;
      starting_run     <= 1'b0;
      settle_write     <= 1'b0;
      newest           <= 9'h1FF;
      cur_exists       <= 1'b0;
      cur_ended        <= 1'b0;
      cur_confirmed    <= 1'b0;
      cur_recovering   <= 1'b0;
      cur_lost         <= 1'b0;
      cur_count        <= '0;
      cut_pending      <= 1'b0;
      cut_extra        <= 1'b0;
      prev_valid       <= 1'b0;
      window_count     <= '0;
      pair_valid       <= 1'b0;
      parked           <= 1'b0;
      wake             <= 1'b0;
      job_tick         <= 1'b0;
      job_residual     <= 1'b0;
      loss_dividing    <= 1'b0;
      loss_running     <= 1'b0;
      finish           <= 1'b0;
      tail             <= '0;
      tail_finish      <= 1'b0;
      answer_placed    <= 1'b0;
      answer_line      <= 1'b0;
      answer_extrap    <= 1'b0;
      answer_pair      <= 1'b0;
      answer_none      <= 1'b0;
      sum_base         <= 1'b0;
      sum_pair         <= 1'b0;
      return_valid     <= '0;
      answer_valid     <= '0;
      line_tick        <= 1'b0;
      y_now            <= '0;
      y_now_fraction   <= 1'b0;
      position_invalid <= 1'b1;
      obs_sample       <= 1'b0;
      obs_locked       <= 1'b0;
      frame_step       <= F_IDLE;
      frame_pending    <= 1'b0;
      stale_sample     <= 1'b0;
      redo_cur_loss     <= 1'b0;
      redo_old_loss     <= 1'b0;
      redo_prev_loss    <= 1'b0;
      redo_old_residual <= 1'b0;
      redo_cur_residual <= 1'b0;
      redo_old          <= 1'b0;
      old_copy_next     <= 1'b0;
      old_copy          <= 1'b0;
      loss_fresh        <= 1'b0;
      loss_record       <= 1'b0;
      loss_from_old     <= 1'b0;
      record_inject     <= '0;
      run_slot          <= '0;
      rewriting        <= 1'b0;
      rewrite_issue    <= 1'b0;
      rewrite_valid    <= '0;
      rewrite_left     <= '0;
      commit_open      <= 1'b1;
      probe_half       <= 1'b0;
    end else begin
      answer_valid <= '0;
      line_tick    <= 1'b0;
      finish       <= 1'b0;
      tail_finish  <= 1'b0;
      tail         <= tail_next;
      obs_sample   <= 1'b0;
      obs_locked   <= 1'b0;
      step         <= step + 6'd1;
      phase        <= phase << 1;
      settle_write <= 1'b0;
      // phase[k] is step k below 17, and the last two steps of a loss and of the settling division are
      // flagged a cycle ahead, so that no step compare reaches the state or the division registers
      second_last_step <= (state == LOSS && step == 6'd54) || (state == SETTLE && step == 6'd26);
      last_step        <= second_last_step;

      if (cur_exists && !cur_ended && pos_locked)
        cur_confirmed <= 1'b1;
      // The loss stamp stays in this process with cur_lost, because the unit testbench changes pos_locked on
      // the clock edge and two processes could then see different values of it.
      if (cur_exists && !cur_ended && cur_confirmed && !pos_locked) begin
        cur_lost <= 1'b1;
        if (!cur_lost)
          loss_seen_t <= tbase;
      end
      if (relock_wait && lock_seen && !lock_lost && !pos_locked)
        loss_seen_t <= tbase;

      // the answer and y_now follow the result registers by a cycle
      if (finish) begin
        if (job_tick) begin
          y_now            <= answer_y;
          y_now_fraction   <= answer_y[15:0] != 16'd0;
          position_invalid <= answer_invalid;
          line_tick        <= 1'b1;
        end else begin
          answer_valid <= 16'd1 << query_id;
        end
      end
      if (tail_finish) begin
        if (tail_tick) begin
          y_now            <= answer_y;
          y_now_fraction   <= answer_y[15:0] != 16'd0;
          position_invalid <= answer_invalid;
          line_tick        <= 1'b1;
        end else begin
          answer_valid <= 16'd1 << tail_id;
        end
      end

      return_valid <= {return_valid[1:0], state == SEARCH && probing};
      record_inject <= {4{state == LOSS}} & {phase[7], phase[6], phase[5], phase[4]};

      case (state)
        IDLE: begin
          step  <= '0;
          phase <= 17'd1;
          if (loss_pending) begin
            if (loss_ready) begin
              loss_record  <= 1'b0;
              loss_running <= 1'b1;
              route_prev   <= 1'b0;
              state        <= LOSS;
            end
          end else if (commit_late) begin
            state <= IDLE;
          end else if (start_commit) begin
            state <= START;
          end else if (redo_cur_loss) begin
            // the jobs of a new frame, each from raw samples kept with the runs
            if (!commit_busy) begin
              redo_cur_loss <= 1'b0;
              loss_record   <= 1'b0;
              route_prev    <= 1'b0;
              state         <= LOSS;
            end
          end else if (redo_old_loss) begin
            redo_old_loss <= 1'b0;
            loss_record   <= 1'b1;
            loss_from_old <= 1'b1;
            state         <= LOSS;
          end else if (redo_old_residual) begin
            redo_old_residual <= 1'b0;
            redo_old          <= 1'b1;
            state             <= REDO;
          end else if (redo_prev_loss) begin
            redo_prev_loss <= 1'b0;
            loss_record    <= 1'b1;
            loss_from_old  <= 1'b0;
            state          <= LOSS;
          end else if (redo_cur_residual) begin
            redo_cur_residual <= 1'b0;
            redo_old          <= 1'b0;
            state             <= REDO;
          end else if (frame_busy) begin
            state <= IDLE;
          end else if (tick_pending) begin
            if (tick_ready[3] && !tail[0]) begin
              job_tick <= 1'b1;
              state    <= DECIDE;
            end
          end else if (parked) begin
            if (wake) begin
              job_tick <= 1'b0;
              wake     <= 1'b0;
              state    <= DECIDE;
            end
          end else if (head_ready[4]) begin
            job_tick <= 1'b0;
            state    <= DECIDE;
          end
        end

        LOSS: begin
          if (phase[16])
            loss_dividing <= 1'b1;
          if (second_last_step)
            loss_dividing <= 1'b0;
          if (last_step) begin
            if (!loss_record)
              cur_ended <= 1'b1;
            loss_running <= 1'b0;
            wake         <= 1'b1;
            state        <= IDLE;
          end
        end

        // first sample of a run, with the residual against the run before
        START: begin
          pair_valid     <= 1'b0;
          cur_exists     <= 1'b1;
          cur_ended      <= 1'b0;
          cur_confirmed  <= pos_locked || lock_seen;
          cur_settles    <= 1'b1;
          cur_lost       <= lock_lost;
          cur_recovering <= cur_exists;
          redo_old       <= 1'b0;
          state          <= IDLE;
          if (cur_exists) begin
            obs_locked   <= 1'b1;
            step         <= '0;
            phase        <= 17'd1;
            job_tick     <= 1'b0;
            job_residual <= 1'b1;
            state        <= EXTRAP;
          end
        end

        // the residual of the run that relocked, taken again in the new frame as in START
        REDO: begin
          step         <= '0;
          phase        <= 17'd1;
          job_tick     <= 1'b0;
          job_residual <= 1'b1;
          state        <= EXTRAP;
        end

        DECIDE: begin
          step        <= '0;
          phase       <= 17'd1;
          route_prev  <= decide_prev;
          pair_single <= 1'b0;
          verify      <= 1'b0;

          if (!cur_exists || tick_unplaced) begin
            state <= ANSWER;
          end else if (!decide_prev && !before_cur_b) begin
            if (cur_ended) begin
              state <= EXTRAP;
            end else if (job_tick) begin
              // a tick never waits for a sample, it takes the newest pair with f saturating
              pair_index  <= (cur_count == 9'd1) ? top : top - 9'd1;
              pair_single <= cur_count == 9'd1;
              pair_old    <= 1'b0;
              state       <= LOAD;
            end else begin
              parked <= 1'b1;
              state  <= IDLE;
            end
          end else if (decide_prev && !before_prev_b) begin
            state        <= EXTRAP;
          end else if (pair_hit && !job_tick) begin
            state <= ARITH;
          end else if (!decide_prev && cur_window && before_pair_a && cur_at_oldest) begin
            pair_old <= 1'b1;
            state    <= LOAD;
          end else begin
            state <= GUESS;
          end
        end

        // the guess takes its own cycle, so that the pair index does not wait for the decision above
        GUESS: begin
          pair_index <= route_prev ? guess_pick_prev : guess_pick;
          pair_old   <= 1'b0;
          verify     <= 1'b1;
          step       <= '0;
          phase      <= 17'd1;
          state      <= LOAD;
        end

        // one probe per cycle, the hit three cycles after its address; the count and the end of the
        // search are kept apart, so that the depth compare does not reach the counter
        SEARCH: begin
          if (probing) begin
            probes_left <= probes_left - 9'd1;
            probing     <= !probe_last;
            probe       <= forward ? probe + 9'd1 : probe - 9'd1;
          end
          if (!probing && return_valid == '0) begin
            pair_old <= 1'b1;
            step     <= '0;
            phase     <= 17'd1;
            state    <= LOAD;
          end
          if (return_valid[2] && (is_hit || return_last[2])) begin
            pair_index <= is_hit ? return_pair : return_index[2];
            pair_old   <= !is_hit;
            step       <= '0;
            phase       <= 17'd1;
            state      <= LOAD;
          end
        end

        LOAD: begin
          if (phase[5]) begin
            step         <= '0;
            phase        <= 17'd1;
            verify       <= 1'b0;
            if (verify_back || (verify_ahead && !return_before)) begin
              // a missed guess searches on from the entries read, as from a kept pair
              pair_valid  <= 1'b0;
              forward     <= !verify_before_a;
              probe       <= verify_before_a ? pair_index - 9'd1 : pair_index + 9'd2;
              probes_left <= verify_before_a ? verify_back_left : verify_forward_left;
              probing     <= verify_before_a ? verify_back_any : verify_forward_any;
              state       <= SEARCH;
            end else if (verify_old) begin
              state <= ANSWER;
            end else begin
              pair_valid <= 1'b1;
              pair_prev  <= route_prev;
              state      <= ARITH;
            end
          end
        end

        // a line leaves its last three steps to the tail, so the next job can start while the
        // multiply-accumulate units finish, unless it forms its recovery here
        ARITH: begin
          if (tail_start) begin
            parked <= parked && job_tick;
            state  <= IDLE;
          end
          if (phase[9]) begin
            finish         <= 1'b1;
            parked         <= parked && job_tick;
            state          <= IDLE;
          end
        end

        EXTRAP: begin
          if (phase[10]) begin
            step           <= '0;
            phase           <= 17'd1;
            if (job_residual) begin
              state <= RESIDUAL;
            end else begin
              finish <= 1'b1;
              parked <= parked && job_tick;
              state  <= IDLE;
            end
          end
        end

        RESIDUAL: begin
          if (phase[1]) begin
            step            <= '0;
            phase            <= 17'd1;
            state           <= SETTLE;
          end
        end

        SETTLE: begin
          if (!phase[0] && !phase[1]) begin
            if (phase[2]) begin
              if (settle_zero || settle_over) begin
                cur_settles  <= settle_zero;
                settle_write <= settle_zero;
                wake         <= 1'b1;
                job_residual <= 1'b0;
                state        <= IDLE;
              end
            end else if (second_last_step) begin
              settle_write <= settle_remainder == '0 || settle_quotient != 24'hFF_FFFF;
            end else if (last_step) begin
              cur_settles  <= settle_write;
              wake         <= 1'b1;
              job_residual <= 1'b0;
              state        <= IDLE;
            end
          end
        end

        ANSWER: begin
          finish <= 1'b1;
          parked <= parked && job_tick;
          state  <= IDLE;
        end

        default:
          state <= IDLE;
      endcase

      // A run starts in the cycle after start_commit, and the run registers copied or set then take their enable
      // from flip-flops set with the take rather than from the state decode, which reaches several hundred of them.
      starting     <= start_commit;
      starting_run <= start_commit && cur_exists;
      if (starting_run)
        prev_valid <= 1'b1;
      if (starting_run || old_copy)
        prev_settles <= cur_settles;

      // the copy waits two cycles, until t_z is written
      old_copy_next <= settle_end && redo_old;
      old_copy      <= old_copy_next;

      // results, written from flags set a cycle ahead
      answer_placed <= answer_placed_next || tail_placed_next;
      answer_line   <= in_arith && phase[8];
      answer_extrap <= in_extrap && phase[9];
      answer_pair   <= answer_pair_next;
      answer_none   <= answer_none_next;

      // base of the placed y
      sum_base   <= in_extrap && phase[0];
      sum_pair   <= sum_pair_next || tail_sum_next;

      if (tail[2])
        tail_finish <= 1'b1;

      // frame change
      // The run state is taken again by jobs planned from the runs that exist, and planned again when a run
      // starts before they are done, because the start moves each run's kept samples one run back.
      if (frame_load)
        frame_pending <= 1'b1;
      else if (frame_plan)
        frame_pending <= 1'b0;
      // a loss taken after frame_load is already in the new frame
      if (frame_load)
        loss_fresh <= 1'b0;
      else if (state == IDLE && loss_pending && loss_ready)
        loss_fresh <= 1'b1;
      if (frame_load)
        stale_sample <= (convert_busy || convert_done) && !convert_take;
      else if (convert_take)
        stale_sample <= 1'b0;
      rewrite_valid <= {rewrite_valid[5:0], rewrite_issue};

      if (frame_plan || (starting_run && frame_step == F_JOBS)) begin
        frame_step        <= F_JOBS;
        redo_cur_loss     <= frame_plan && cur_exists && cur_ended && !loss_fresh;
        redo_old_loss     <= frame_plan ? prev_valid && prev_recovering : cur_recovering;
        redo_old_residual <= frame_plan ? prev_valid && prev_recovering : cur_recovering;
        redo_prev_loss    <= frame_plan ? prev_valid : 1'b1;
        redo_cur_residual <= frame_plan ? prev_valid : 1'b1;
      end

      if (sweep_go) begin
        frame_step    <= F_SWEEP;
        rewriting     <= 1'b1;
        rewrite_slot  <= 3'b001;
        rewrite_issue <= window_count != '0;
        rewrite_left  <= (window_count > REWRITE) ? REWRITE : window_count;
        probe         <= newest - window_count + 9'd1;
        probe_half    <= 1'b0;
        commit_open   <= 1'b0;
      end else if (rewrite_end) begin
        rewriting   <= 1'b0;
        frame_step  <= F_IDLE;
        commit_open <= 1'b1;
        pair_valid  <= 1'b0;
      end else if (rewriting && sweep_stop) begin
        // A loss or another frame_load stops the rewrite, which starts again from the oldest entry once the
        // loss has been taken or the new jobs are done. The entries written meanwhile keep their t.
        rewrite_issue <= 1'b0;
        commit_open   <= 1'b0;
        if (rewrite_valid == '0 && !rewrite_issue) begin
          rewriting   <= 1'b0;
          commit_open <= 1'b1;
          if (frame_pending)
            frame_step <= F_IDLE;
          else
            frame_step <= F_JOBS;
        end
      end else if (rewriting) begin
        rewrite_slot  <= {rewrite_slot[1:0], rewrite_slot[2]};
        commit_open   <= rewrite_slot[1];
        probe_half    <= rewrite_slot[0];
        rewrite_issue <= !rewrite_slot[1] && rewrite_left != '0;
        if (rewrite_slot[1] && rewrite_left != '0) begin
          probe        <= probe + 9'd1;
          rewrite_left <= rewrite_left - 9'd1;
        end
      end

      // a run's raw words go to a slot of its own, from its first commit on
      // The slot moves a cycle after the take, from starting, so that start_commit does not reach the far enable
      // of run_slot. The first word of the run is written a cycle after that.
      if (starting)
        run_slot <= run_slot + 2'd1;

      // commit of a converted sample, the state changes once both words are written
      // busy and late are registered from the next commit_step, to keep them off the take
      commit_step <= {commit_step[3:0], fast_commit || start_commit};
      commit_busy <= commit_step[4:0] != '0 || fast_commit || start_commit;
      commit_late <= commit_step[3] || commit_step[4];
      if (fast_commit || start_commit)
        commit_new <= start_commit;
      if (frame_load) begin
        cut_pending <= 1'b1;
        cut_extra   <= 1'b0;
      end else if (cut) begin
        cut_pending <= 1'b0;
      end else if (commit_step[4]) begin
        cut_extra <= 1'b1;
      end
      if (cut) begin
        cur_count    <= (cur_count > cut_size) ? cut_size : cur_count;
        window_count <= (window_count > cut_size) ? cut_size : window_count;
      end

      // the first sample of a run keeps the run before in the window
      if (commit_step[4]) begin
        newest       <= commit_index;
        cur_count    <= commit_new ? 9'd1 : cur_count + 9'(cur_count != DEPTH);
        window_count <= commit_new ? cur_count + 9'(cur_count != DEPTH) : window_count + 9'(window_count != DEPTH);
        wake         <= 1'b1;
        obs_sample   <= 1'b1;
      end
    end
  end

  // job and run data
  // These registers have no reset, so that proc_reset reaches none of their enables. They can load during a reset,
  // and every one of them is loaded again before it is used after the reset.
  always_ff @(posedge proc_clk) begin
    // read returns of the search, three cycles after the address
    return_last     <= {return_last[1:0], probe_last};
    return_index[0] <= probe;
    return_index[1] <= return_index[0];
    return_index[2] <= return_index[1];
    return_before   <= probe_difference[31];

    case (state)
      IDLE: begin
        top           <= newest;
        bottom        <= cur_oldest;
        top_prev      <= prev_newest;
        bottom_prev   <= prev_oldest;
        cur_window    <= pair_valid && !pair_prev && 9'(pair_index - cur_oldest) < cur_last_next;
        before_cur_c  <= next_cur_c[31];
        before_cur_b  <= next_cur_b[31];
        before_prev_b <= next_prev_b[31];
        before_pair_a <= next_pair_e[31];
        before_pair_b <= next_pair_b[31];
        d_cur_z       <= next_t - cur_t_z;
        d_prev_z      <= next_t - prev_t_z;
        d_cur_c       <= next_cur_c;
        d_cur_b       <= next_cur_b;
        d_prev_c      <= next_prev_c;
        d_prev_b      <= next_prev_b;
        cur_at_oldest <= pair_index == cur_oldest;
        guess_pick    <= ((parked && !tick_pending) || guess_after[2]) ? newest - 9'd1 :
                         (guess_far[2] || 9'(guess_index - cur_oldest) >= cur_last_next) ? cur_oldest : guess_index;
        guess_pick_prev <= (!prev_inside || guess_far_prev[2] || 9'(guess_index_prev - prev_oldest) >= prev_span[8:0])
                           ? prev_oldest : guess_index_prev;
        e_high        <= next_pair_e[30:6];
        fraction_e    <= next_pair_e[5:0];

        // time of the job taken
        if (!loss_pending && !commit_late && !start_commit) begin
          if (tick_pending) begin
            work_t <= tick_t;
          end else if (parked && wake) begin
            work_t <= query_t;
          end else if (!parked && head_ready[4]) begin
            query_id <= head_id;
            query_t  <= head_t;
            work_t   <= head_t;
          end
        end
      end

      // the raw samples b and w of the run, and c of the run after it, converted in the frame now active, then
      // (|y_b - y_w| << 16) / D
      LOSS: begin
        if (phase[0])
          loss_slot <= run_slot - {loss_record && loss_from_old, loss_record && !loss_from_old};
        if (phase[2]) begin
          window_span <= cur_t_b - word_t;
          loss_raw_w  <= raw_word;
        end
        if (phase[3])
          record_read <= {loss_slot, 2'd3};
        if (phase[4])
          record_read <= {loss_slot, 2'd1};
        if (phase[5]) begin
          record_read <= {loss_slot, 2'd2};
          loss_d      <= record_word[38:28];
        end
        if (phase[6])
          record_read <= {loss_slot + 2'd1, 2'd0};
        if (phase[10])
          loss_y_w <= rewrite_total[41:2];
        if (phase[11])
          loss_y_b <= rewrite_total[41:2];
        if (phase[12])
          loss_x_b <= rewrite_total[27:2];
        if (phase[13] && loss_record)
          residual <= rewrite_total[41:2];

        // |dy| from both differences, as the sign, a saturation flag and the low bits of either
        if (phase[14]) begin
          window_ok         <= loss_d[10];
          divisor           <= loss_d[9:0];
          window_dy         <= {loss_y_b[39], loss_y_b} - {loss_y_w[39], loss_y_w};
          window_dy_negated <= loss_y_w[22:0] - loss_y_b[22:0];
        end
        if (phase[15]) begin
          window_negative <= window_dy[40];
          window_large    <= window_dy[40] ? window_dy[40:23] != '1 || window_dy[22:0] == '0
                                           : window_dy[40:23] != '0;
          window_low      <= window_dy[40] ? window_dy_negated : window_dy[22:0];
        end
        if (phase[16]) begin
          loss_remainder <= '0;
          loss_quotient  <= {window_large ? 23'h7F_FFFF : window_low, 16'd0};
        end
        if (loss_dividing) begin
          if (loss_trial >= {1'b0, divisor}) begin
            loss_remainder <= loss_trial - {1'b0, divisor};
            loss_quotient  <= {loss_quotient[37:0], 1'b1};
          end else begin
            loss_remainder <= loss_trial;
            loss_quotient  <= {loss_quotient[37:0], 1'b0};
          end
        end
        // a loss taken again for an earlier run leaves its v, base and x in the previous run's registers
        if (last_step) begin
          if (loss_record) begin
            prev_v    <= !window_ok ? '0 : window_negative ? -{2'b0, loss_quotient} : {2'b0, loss_quotient};
            prev_base <= loss_y_b;
            prev_x_b  <= loss_x_b;
          end else begin
            cur_v    <= !window_ok ? '0 : window_negative ? -{2'b0, loss_quotient} : {2'b0, loss_quotient};
            cur_base <= loss_y_b;
            cur_x_b  <= loss_x_b;
          end
        end
      end

      START: begin
        cur_r0_negative <= 1'b0;
        cur_r0          <= '0;
        if (cur_exists) begin
          ext_v            <= cur_v;
          ext_x_b          <= cur_x_b;
          operand_span     <= commit_gap_span;
          residual         <= commit_y;
          obs_locked_stamp <= commit_t;
        end
      end

      DECIDE: begin
        fraction_saturate <= e_high != '0;
        // operands of an interpolation, used when the pair is taken
        recover           <= decide_prev ? prev_recovering && !(prev_settles && !d_prev_z[31])
                                         : cur_recovering && !(cur_settles && !d_cur_z[31]);
        hold_invalid      <= decide_prev ? prev_recovering && (!prev_settles || before_hold(d_prev_z))
                                         : cur_recovering && (!cur_settles || before_hold(d_cur_z));
        // operands of an extrapolation
        ext_v             <= decide_prev ? prev_v : cur_v;
        ext_x_b           <= decide_prev ? prev_x_b : cur_x_b;
        pair_read         <= 1'b0;
      end

      // a line of the previous run is read and searched inside that run's entries
      GUESS:
        if (route_prev) begin
          top    <= top_prev;
          bottom <= bottom_prev;
        end

      // both entries of the pair, four words, and the pair terms as they arrive
      // slew * span of a recovering line is taken from the second cycle on
      LOAD: begin
        pair_read <= 1'b1;
        if (phase[0]) begin
          operand_span        <= span_line;
          verify_at_oldest    <= pair_index == bottom;
          verify_back_left    <= pair_index - bottom;
          verify_forward_left <= top - pair_index - 9'd1;
        end
        if (phase[1]) begin
          verify_back_any    <= verify_back_left != '0;
          verify_forward_any <= verify_forward_left != '0;
        end
        if (phase[3])
          verify_before_a <= return_before;
        if (phase[4]) begin
          verify_back  <= verify && verify_before_a && !verify_at_oldest;
          verify_ahead <= verify && !verify_before_a;
          verify_old   <= pair_old || (verify && verify_before_a);
        end
        if (phase[2]) begin
          pair_t_a <= word_t;
          pair_y_a <= word_y;
          pair_e   <= work_t - word_t;
        end
        if (phase[3]) begin
          pair_rg           <= read_word[45:25];
          pair_gap_ok       <= read_word[24] && !pair_single;
          pair_x_b          <= word_x;
          fraction_e        <= pair_e[31] ? 6'd0 : pair_e[5:0];
          fraction_saturate <= !pair_e[31] && pair_e[30:6] != '0;
        end
        if (phase[4]) begin
          pair_t_b     <= word_t;
          pair_dy_wide <= {word_y[39], word_y} - {pair_y_a[39], pair_y_a};
        end
        if (phase[5]) begin
          pair_x_a     <= word_x;
          pair_dx_wide <= {pair_x_b[25], pair_x_b} - {word_x[25], word_x};
          pair_dy_fits <= pair_dy_wide[40:23] == '0 || pair_dy_wide[40:23] == '1;
        end
      end

      ARITH: begin
        if (phase[0]) begin
          operand_span <= span_line;
          pair_dx      <= clamp24({{14{pair_dx_wide[26]}}, pair_dx_wide});
          // dy is clamped from the fit found at the pair read, to keep the compare off this cycle
          pair_dy      <= pair_dy_fits ? pair_dy_wide[23:0] : pair_dy_wide[40] ? 24'h80_0000 : 24'h7F_FFFF;
        end
        if (phase[1]) begin
          tail_invalid <= !pair_gap_ok || hold_invalid;
          tail_tick    <= job_tick;
          tail_id      <= query_id;
          tail_recover <= recover;
        end
      end

      REDO: begin
        ext_v        <= prev_v;
        ext_x_b      <= prev_x_b;
        operand_span <= redo_old ? prev_gap_span : cur_gap_span;
      end

      EXTRAP:
        if (phase[0] && !job_residual)
          operand_span <= span_extrap;

      RESIDUAL: begin
        if (phase[0])
          residual <= residual - answer_y;
        if (phase[1]) begin
          cur_r0_negative <= residual[39];
          cur_r0          <= residual[39] ? -residual : residual;
        end
      end

      // ceil((|R0| << 16) / SLEW_RATE), which must fit 24 bits for the run to settle
      // the first trial is |R0| >> 8 against SLEW_RATE, and a quotient that cannot fit ends the job
      SETTLE:
        if (phase[0]) begin
          settle_zero      <= cur_r0 == '0;
          settle_round     <= 1'b0;
          settle_remainder <= {2'b0, cur_r0[39:9]};
          settle_numerator <= cur_r0[8:0];
          settle_quotient  <= '0;
        end else if (phase[1]) begin
          settle_over      <= !settle_trial[32];
          settle_remainder <= {settle_remainder[31:0], settle_numerator[8]};
          settle_numerator <= {settle_numerator[7:0], 1'b0};
        end else if (!phase[2]) begin
          if (second_last_step) begin
            settle_round <= settle_remainder != '0;
          end else if (!last_step) begin
            settle_remainder <= settle_trial[32] ? {settle_remainder[31:0], settle_numerator[8]} : settle_trial;
            settle_quotient  <= {settle_quotient[22:0], !settle_trial[32]};
            settle_numerator <= {settle_numerator[7:0], 1'b0};
          end
        end

      default: ;
    endcase

    // run start
    // the gap of a run's first sample is taken to the last sample of the run before
    if (starting)
      cur_gap_span <= commit_gap_span;
    if (starting)
      cur_t_c <= commit_t;
    // the previous run's R0 and t_z are taken again on the current run's registers and then copied
    if (starting)
      cur_t_z <= commit_t;
    else if (settle_write)
      cur_t_z <= 32'(({redo_old ? prev_t_c : cur_t_c, 1'b1} + {8'd0, settle_quotient, settle_round}) >> 1);
    if (starting_run || old_copy) begin
      prev_t_z         <= cur_t_z;
      prev_r0          <= cur_r0;
      prev_r0_negative <= cur_r0_negative;
    end
    if (starting_run) begin
      prev_base       <= cur_base;
      prev_x_b        <= cur_x_b;
      prev_v          <= cur_v;
      prev_t_c        <= cur_t_c;
      prev_t_b        <= cur_t_b;
      prev_recovering <= cur_recovering;
    end
    if (starting_run)
      prev_gap_span <= cur_gap_span;

    // results
    for (int g = 0; g < 4; g++)
      if (answer_write[g])
        answer_y[10*g +: 10] <= answer_sum[10*g +: 10];
    if (answer_line) begin
      answer_x       <= pair_x_a + {{2{x_term[23]}}, x_term};
      answer_invalid <= !pair_gap_ok || hold_invalid;
    end
    if (answer_extrap) begin
      answer_x       <= ext_x_b;
      answer_invalid <= 1'b1;
    end
    // the old answer is set on every pair read, so that its enable does not wait for the check
    if (answer_pair) begin
      answer_x       <= word_x;
      answer_invalid <= 1'b1;
    end
    if (answer_none) begin
      answer_x       <= '0;
      answer_invalid <= 1'b1;
    end

    // base of the placed y
    if (sum_pair)
      y_sum <= pair_y_a + answer_term;
    else if (sum_base)
      y_sum <= (route_prev || job_residual) ? prev_base : cur_base;

    // tail of an interpolation, the sums three cycles after the last operands
    if (tail[2]) begin
      answer_x       <= pair_x_a + {{2{x_term[23]}}, x_term};
      answer_invalid <= tail_invalid;
    end

    // committed sample
    if (commit_step[4]) begin
      cur_t_b            <= commit_t;
      cur_base           <= commit_y;
      cur_x_b            <= commit_x;
      obs_sample_stamp   <= commit_t;
      obs_sample_counter <= commit_counter;
      obs_sample_y       <= commit_y_raw;
      obs_sample_x       <= commit_x_raw;
    end
  end

  logic unused;
  assign unused = &{1'b0, probe_difference[30:0], next_pair_b[30:0], y_acc[37:23], x_acc[37:23], y_limbs[15:0],
                    x_limbs[32:0], fraction_total[3:0], loss_remainder[10],
                    guess_scaled[9:0], guess_scaled_prev[9:0], guess_product[21:20], guess_product_prev[21:20],
                    rewrite_total[47:42], rewrite_total[1:0], rewrite_low_product[35:34],
                    rewrite_high_product[35:30], rewrite_keep[4][15:0], run_age[30:16], run_age[12:0], chosen_offset[14:0], chosen_late_offset[14:0], head_offset[14:0]};

endmodule
