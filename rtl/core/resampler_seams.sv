module resampler_seams (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        beat,
  input  logic        owner_left,
  input  logic        owner_right,
  input  logic [9:0]  seam_dx_limit,

  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic        push_fill,
  input  logic [9:0]  push_shift,
  input  logic [2:0]  push_flags,
  input  logic        push_buffer,
  input  logic        along_done,
  output logic        ready,

  input  logic        left_live,
  input  logic [7:0]  left_next_row,
  input  logic        right_live,
  input  logic [7:0]  right_next_row,

  output logic        left_halo_read,
  output logic [9:0]  left_halo_address,
  input  logic [17:0] left_halo_data,
  output logic        right_halo_read,
  output logic [9:0]  right_halo_address,
  input  logic [17:0] right_halo_data,

  output logic [7:0]  weight_address,
  input  logic [13:0] weight,

  output logic        rowbuf_write,
  output logic [8:0]  rowbuf_write_address,
  output logic [10:0] rowbuf_write_data,

  output logic        set_write,
  output logic        set_half,
  output logic [27:0] set_data,

  output logic        prepared,
  input  logic        take,
  output logic [7:0]  p_tag,
  output logic        p_fill,
  output logic [2:0]  p_flags,
  output logic        p_buffer,
  output logic [1:0]  p_offset_own,
  output logic [1:0]  p_offset_left,
  output logic [1:0]  p_offset_right,
  output logic [55:0] p_interior,
  output logic        p_found_left,
  output logic        p_found_right,
  output logic        p_degraded_left,
  output logic        p_degraded_right
);

  localparam logic [2:0] HEAD = 3'd1;

  typedef enum logic [3:0] {
    S_EMPTY, S_INTERIOR, S_SIDE, S_POLL, S_TAP, S_CHECK, S_RECIPROCAL, S_SCALE, S_DRAIN, S_PAD, S_COPIES,
    S_READY
  } state_t;

  // halo copies, run beside the engine
  typedef enum logic [1:0] {C_IDLE, C_OWNER, C_WORDS, C_DECIDE} copy_t;

  state_t      state;
  copy_t       copy_state;
  logic [3:0]  step;
  logic [9:0]  p_shift;
  logic        side;
  logic        rerun;
  logic        done_seen;
  logic        last_side;
  logic        both;

  // neighbour progress and seam owners, registered once because they come from another resampler
  logic       owner_left_seen;
  logic       owner_right_seen;
  logic       left_live_seen;
  logic [7:0] left_next_seen;
  logic       right_live_seen;
  logic [7:0] right_next_seen;

  always_ff @(posedge clk) begin
    owner_left_seen <= owner_left;
    owner_right_seen <= owner_right;
    left_live_seen <= left_live;
    left_next_seen <= left_next_row;
    right_live_seen <= right_live;
    right_next_seen <= right_next_row;
  end

  assign last_side = side || !owner_right_seen;
  assign both = owner_left_seen && owner_right_seen;

  // A copy serves the left seam while its copy is pending and the right seam after it, so the side of the
  // copy is the pending flag itself.
  logic       left_pending;
  logic       right_pending;
  logic       copy_side;
  logic       poll_live;
  logic       neighbour_live;
  logic [7:0] neighbour_gap;
  logic       neighbour_behind;

  assign copy_side = !left_pending;
  assign poll_live = side ? right_live_seen : left_live_seen;
  assign neighbour_live = copy_side ? right_live_seen : left_live_seen;
  assign neighbour_gap = (copy_side ? right_next_seen : left_next_seen) - p_tag;
  assign neighbour_behind = neighbour_live && (neighbour_gap[7] || neighbour_gap == 8'd0);

  // halo ports: RT[h] at address h, halo word w of slot s at {1, w, s} with the head word at w = 1; the left
  // store sits in the neighbour strip, so both words are registered before the side is chosen
  // The engine reads the port of its side and a copy the port of its own, so both can run at once. They share
  // the address, and every read of a copy gives way to an engine read, whose flags are registered in the state
  // machine a cycle ahead.
  logic        poll_read;
  logic        reciprocal_read;
  logic        engine_read;
  logic        head_read;
  logic        copy_read;
  logic        copy_port_read;
  logic [2:0]  copy_word_index;
  logic [9:0]  halo_address;
  logic [17:0] left_halo_word;
  logic [17:0] right_halo_word;
  logic [17:0] halo_word;
  logic [17:0] copy_word;
  logic        head_tagged;
  logic        copy_tagged;
  // the address of RT[h], loaded in S_CHECK, so that the halo address, which reaches the neighbour's store,
  // starts at a flip-flop and its carry chain and not at the sum's clamp
  logic [9:0]  reciprocal_address;

  assign engine_read = poll_read || reciprocal_read;
  assign copy_port_read = head_read || copy_read;
  assign left_halo_read = (engine_read && !side) || (copy_port_read && !copy_side);
  assign right_halo_read = (engine_read && side) || (copy_port_read && copy_side);
  assign left_halo_address = halo_address;
  assign right_halo_address = halo_address;

  always_ff @(posedge clk) begin
    left_halo_word <= left_halo_data;
    right_halo_word <= right_halo_data;
  end

  assign halo_word = side ? right_halo_word : left_halo_word;
  assign copy_word = copy_side ? right_halo_word : left_halo_word;

  assign head_tagged = halo_word[17] && halo_word[15:14] == p_tag[7:6];
  assign copy_tagged = copy_word[17] && copy_word[15:14] == p_tag[7:6];

  // per-side state
  logic        early_found [2];
  logic [9:0]  early_shift [2];
  logic        found [2];
  logic        rerun_needed;

  // tap j of seam column k lies k - 4 + offset + j from the seam; own pixels lie at or above zero on the
  // left seam and below zero on the right one
  logic [2:0]  column;
  logic [1:0]  tap;
  logic        frame_own;
  logic signed [1:0] offset_own;
  logic signed [1:0] offset_neighbour;
  logic signed [1:0] offset_frame;
  logic signed [1:0] offset_other;
  logic signed [3:0] position;
  logic        in_own;
  logic        in_frame;
  logic        other_fill;
  logic signed [3:0] other_tap;
  logic [5:0]  phase_own;
  logic [5:0]  phase_neighbour;
  logic        take_frame;
  logic        tap_zero;

  assign offset_own = $signed(p_shift[9:8]);
  assign offset_neighbour = $signed(early_shift[side][9:8]);
  assign phase_own = p_shift[7:2];
  assign phase_neighbour = early_shift[side][7:2];
  assign frame_own = side ? column < 3'd3 : column >= 3'd3;
  assign offset_frame = frame_own ? offset_own : offset_neighbour;
  assign offset_other = frame_own ? offset_neighbour : offset_own;
  assign position = 4'(column) - 4'sd4 + 4'(offset_frame) + 4'(tap);
  assign in_own = side ? position[3] : !position[3];
  assign in_frame = frame_own == in_own;
  assign other_fill = frame_own ? !early_found[side] : p_fill;
  assign other_tap = 4'(tap) + 4'(offset_frame) - 4'(offset_other);
  assign take_frame = in_frame || other_fill;
  assign tap_zero = !take_frame && other_tap[3:2] != 2'd0;

  always_comb begin
    if (state == S_INTERIOR)
      weight_address = {phase_own, step[1:0]};
    else if (take_frame == frame_own)
      weight_address = {phase_own, take_frame ? tap : other_tap[1:0]};
    else
      weight_address = {phase_neighbour, take_frame ? tap : other_tap[1:0]};
  end

  // tap weights come back from the table two cycles after their read
  logic        scale_issue;
  logic signed [13:0] weight_seen;
  logic [1:0]  tap_valid;
  logic        tap_masked;
  logic [1:0]  tap_first;
  logic signed [13:0] weights [4];
  logic signed [14:0] weight_sum;
  logic        sum_unity;
  logic signed [13:0] largest;
  logic [1:0]  pivot;
  logic [1:0]  tap_index [2];
  logic [12:0] sum_clamped;

  // a masked tap is cleared as its weight is registered
  always_ff @(posedge clk) begin
    if (tap_valid[0] && tap_masked)
      weight_seen <= 14'sd0;
    else
      weight_seen <= $signed(weight);
    tap_valid <= {tap_valid[0], state == S_TAP && step <= 4'd3};
    tap_masked <= tap_zero;
    tap_first <= {tap_first[0], tap == 2'd0};
    tap_index[0] <= tap;
    tap_index[1] <= tap_index[0];
  end

  // the set's weights pass a four-word shift chain on their way to the multiplier
  always_ff @(posedge clk) begin
    if (tap_valid[1] || scale_issue) begin
      weights[0] <= weight_seen;
      for (int j = 1; j < 4; j++)
        weights[j] <= weights[j - 1];
    end
    // the sum is cleared in the cycle before the first tap, so the adder needs no operand select
    if (tap_valid[0] && tap_first[0])
      weight_sum <= 15'sd0;
    else if (tap_valid[1])
      weight_sum <= weight_sum + 15'(weight_seen);
    // the sum is complete a cycle before S_CHECK, which reads the compare from this register
    sum_unity <= weight_sum == 15'sd4096;
    if (tap_valid[1]) begin
      if (tap_first[1] || weight_seen > largest) begin
        largest <= weight_seen;
        pivot <= tap_index[1];
      end
    end
  end

  always_comb begin
    if (weight_sum[14] || weight_sum[13:10] == 4'd0)
      sum_clamped = 13'd1024;
    else if (weight_sum[13])
      sum_clamped = 13'd8191;
    else
      sum_clamped = weight_sum[12:0];
  end

  // the sixth multiplier forms (RT[h + 1] - RT[h]) * l, then w_j * NR for each tap
  logic [14:0] reciprocal_low;
  logic [14:0] reciprocal_high;
  logic [7:0]  reciprocal_step;
  logic [3:0]  fraction;
  logic [14:0] reciprocal;
  logic signed [15:0] multiplicand;
  logic signed [13:0] multiplier;
  logic signed [29:0] product;
  logic [7:0]  step_difference;

  assign scale_issue = state == S_SCALE;

  // RT[h] - ((step * l + 7) >> 4) is (16 RT[h] + 8 - step * l) >> 4
  logic [18:0] reciprocal_interpolated;

  assign reciprocal_interpolated = {reciprocal_low, 4'd8} - {7'd0, product[11:0]};
  assign step_difference = reciprocal_low[7:0] - reciprocal_high[7:0];

  always_ff @(posedge clk) begin
    if (scale_issue) begin
      multiplicand <= {1'b0, reciprocal};
      multiplier <= weights[3];
    end else begin
      multiplicand <= {8'd0, reciprocal_step};
      multiplier <= {10'd0, fraction};
    end
    product <= multiplicand * multiplier;
  end

  // normalised weights: n_j = (w_j * NR + 2^11) >>> 12, and the pivot takes 4096 less the others
  logic [2:0]  scale_valid;
  logic [1:0]  scale_index [3];
  logic [1:0]  scale_pivot;
  logic signed [13:0] normalised [4];
  logic signed [14:0] others;
  logic signed [13:0] scaled_rounded;
  logic [2:0]  emit;
  logic        emit_high;
  logic signed [13:0] pivot_weight;
  logic signed [13:0] low_weight;
  logic signed [13:0] high_weight;

  assign scaled_rounded = 14'(product[25:12]) + 14'(product[11]);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      scale_valid <= 3'd0;
      emit <= 3'd0;
    end else begin
      scale_valid <= {scale_valid[1:0], scale_issue};
      emit <= {emit[1:0], scale_valid[2] && scale_index[2] == 2'd3};
    end
    scale_index[0] <= step[1:0];
    scale_index[1] <= scale_index[0];
    scale_index[2] <= scale_index[1];
    if (scale_issue && step == 4'd0)
      scale_pivot <= pivot;
    // the pivot enters the chain as zero, because the output takes it from the others
    if (scale_valid[1] && scale_index[1] == scale_pivot)
      normalised[0] <= 14'sd0;
    else if (scale_valid[1] || emit[0] || emit[1])
      normalised[0] <= scaled_rounded;
    if (scale_valid[1] || emit[0] || emit[1])
      for (int j = 1; j < 4; j++)
        normalised[j] <= normalised[j - 1];
    if (scale_valid[1] && scale_index[1] == 2'd0)
      others <= 15'sd4096;
    else if (scale_valid[2])
      others <= others - 15'(normalised[0]);
  end

  // the chain holds n3 to n0 from index 0 up, so {n1, n0} go out first and {n3, n2} two shifts later
  assign emit_high = emit[2];
  assign pivot_weight = 14'(others);
  assign low_weight = scale_pivot == {emit_high, 1'b0} ? pivot_weight : normalised[3];
  assign high_weight = scale_pivot == {emit_high, 1'b1} ? pivot_weight : normalised[2];

  logic unused;
  assign unused = &{1'b0, product[29:26], reciprocal_interpolated[3:0], product[3:0], halo_word[13:10], position[2:0],
                    reciprocal_high[14:8], copy_word[13:11]};

  // halo copy: the head word, then pixel word 2 + i read on beat 0 and written into the row buffer two cycles
  // later, on beat 0 again, where the along pass never writes
  logic       head_pending;
  logic [1:0] head_valid;
  logic [2:0] copy_issued;
  logic [1:0] copy_valid;
  logic [2:0] copy_index [2];
  logic       copy_start;
  logic       copies_end;

  assign head_read = copy_state == C_WORDS && head_pending && !engine_read;
  assign copy_read = copy_state == C_WORDS && !head_pending && !beat && copy_issued != 3'd6 && !engine_read;
  assign copy_word_index = copy_state == C_WORDS && !head_pending && !engine_read ? copy_issued + 3'd2 : HEAD;

  always_ff @(posedge clk) begin
    head_valid <= {head_valid[0], head_read};
    copy_valid <= {copy_valid[0], copy_read};
    copy_index[0] <= copy_issued;
    copy_index[1] <= copy_index[0];
  end

  assign rowbuf_write = copy_valid[1] && found[copy_side];
  assign rowbuf_write_address = {p_buffer, copy_side ? 8'd136 + 8'(copy_index[1]) : 8'd7 - 8'(copy_index[1])};
  assign rowbuf_write_data = copy_word[10:0];

  // the left copy starts once the engine has left the left seam, the right one once the engine and the left
  // copy have ended, and the last decision ends the copies
  assign copy_start = copy_state == C_IDLE
                   && (left_pending ? side || state == S_COPIES : right_pending && state == S_COPIES);
  assign copies_end = copy_state == C_DECIDE && (copy_side || !right_pending);

  // shift difference against SEAM_DX_LIMIT, taken with the copy's head word: limit - |d| is limit + d for a
  // negative d and limit + ~d + 1 otherwise
  logic signed [10:0] shift_difference;
  logic signed [11:0] margin;
  logic        wide;

  always_ff @(posedge clk) begin
    if (head_valid[1])
      shift_difference <= $signed({p_shift[9], p_shift}) - $signed({copy_word[9], copy_word[9:0]});
    margin <= $signed({2'b00, seam_dx_limit})
            + (shift_difference[10] ? 12'(shift_difference) : 12'(~shift_difference))
            + 12'(!shift_difference[10]);
  end

  assign wide = margin[11];

  logic unused_limit;
  assign unused_limit = &{1'b0, margin[10:0]};

  // outputs
  assign ready = state == S_EMPTY;
  assign prepared = state == S_READY && done_seen;
  assign p_offset_own = p_shift[9:8];
  assign p_offset_left = early_shift[0][9:8];
  assign p_offset_right = early_shift[1][9:8];
  assign p_found_left = found[0];
  assign p_found_right = found[1];
  assign set_write = emit[0] || emit_high || state == S_PAD;
  assign set_data = {high_weight, low_weight};

  assign halo_address = reciprocal_read ? reciprocal_address + 10'(step[0]) : {1'b1, copy_word_index, p_tag[5:0]};

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!reset && engine_read !== ((state == S_POLL && !rerun && step == 4'd0)
                                   || (state == S_RECIPROCAL && step <= 4'd1)))
      $error("resampler_seams: the engine's read flags do not follow its state (state %0d, step %0d)", state, step);

  always @(posedge clk)
    if (!reset && copy_port_read && engine_read)
      $error("resampler_seams: a halo copy read in the cycle of an engine read");
`endif

  // The interior set and the neighbour shifts load on strobes decoded a cycle ahead, because their registers are
  // spread along the strip. A shift is loaded on every poll, and the last poll of a side is the one that starts
  // the engine. A neighbour missing then is loaded from the copy's head word, before a second engine run reads
  // it, and a word without an entry only leaves a shift that no set uses.
  logic [3:0] interior_load;
  logic [1:0] shift_load;

  always_ff @(posedge clk) begin
    interior_load <= {interior_load[2:0], state == S_INTERIOR && step == 4'd1};
    for (int s = 0; s < 2; s++)
      shift_load[s] <= (side == 1'(s) && state == S_POLL && step == 4'd1)
                    || (copy_side == 1'(s) && head_valid[0] && !early_found[s]);

    for (int j = 0; j < 4; j++)
      if (interior_load[j])
        p_interior[14*j +: 14] <= weight_seen;
    if (shift_load[0])
      early_shift[0] <= left_halo_word[9:0];
    if (shift_load[1])
      early_shift[1] <= right_halo_word[9:0];
  end

  // the data registers load on the state alone, and a reset or flush clears only the control registers after
  // the case, so that neither pulse reaches their enables
  // The copies come first, so that a new engine run, which the last copy's decision can start, overrides their
  // pending flags and the rerun flag in the same cycle.
  always_ff @(posedge clk) begin
    step <= step + 4'd1;
    if (along_done)
      done_seen <= 1'b1;

    case (copy_state)
      // owner rule: wait while a live neighbour has not passed the row
      C_IDLE, C_OWNER: begin
        copy_issued <= 3'd0;
        head_pending <= 1'b1;
        if ((copy_start || copy_state == C_OWNER) && !neighbour_behind)
          copy_state <= C_WORDS;
        else if (copy_start)
          copy_state <= C_OWNER;
      end

      // the head word, then the six pixel words, each registered two cycles after its read
      C_WORDS: begin
        if (head_read)
          head_pending <= 1'b0;
        if (head_valid[1])
          found[copy_side] <= copy_tagged && !copy_word[16];
        if (copy_read)
          copy_issued <= copy_issued + 3'd1;
        if (copy_issued == 3'd6 && copy_valid == 2'd0)
          copy_state <= C_DECIDE;
      end

      // an entry that was missing when the engine ran, from a neighbour that came back or turned live
      // since, gives another engine run once the copies end; a head word is written once per row, so a found
      // entry never changes
      C_DECIDE: begin
        if (found[copy_side] && !early_found[copy_side]) begin
          early_found[copy_side] <= 1'b1;
          rerun_needed <= 1'b1;
        end
        if (copy_side) begin
          p_degraded_right <= p_fill || !found[1] || wide;
          right_pending <= 1'b0;
        end else begin
          p_degraded_left <= p_fill || !found[0] || wide;
          left_pending <= 1'b0;
        end
        copy_state <= C_IDLE;
      end

      default: copy_state <= C_IDLE;
    endcase

    // the engine reads the head word at step 0 of S_POLL and RT[h] and RT[h + 1] at steps 0 and 1 of
    // S_RECIPROCAL, flagged in the branch that enters them
    poll_read <= 1'b0;
    reciprocal_read <= 1'b0;

    case (state)
      S_EMPTY: begin
        if (push) begin
          set_half <= !set_half;
          p_tag <= push_tag;
          p_fill <= push_fill;
          p_flags <= push_flags;
          p_shift <= push_shift;
          p_buffer <= push_buffer;
          done_seen <= along_done;
          rerun <= 1'b0;
          found[0] <= 1'b0;
          found[1] <= 1'b0;
          early_found[0] <= 1'b0;
          early_found[1] <= 1'b0;
          state <= S_INTERIOR;
          step <= 4'd0;
        end
      end

      // the interior set is the own phase row, read one weight a cycle
      S_INTERIOR: begin
        if (step == 4'd5) begin
          side <= !owner_left_seen;
          left_pending <= owner_left_seen;
          right_pending <= owner_right_seen;
          if (owner_left_seen || owner_right_seen)
            state <= S_SIDE;
          else
            state <= S_READY;
        end
      end

      S_SIDE: begin
        poll_read <= !rerun;
        state <= S_POLL;
        step <= 4'd0;
        column <= 3'd0;
        tap <= 2'd0;
      end

      // the engine starts once the neighbour's head word is tagged with the row, or at once when the
      // neighbour is not live
      S_POLL: begin
        if (rerun) begin
          state <= S_TAP;
          step <= 4'd0;
        end else if (step == 4'd2) begin
          if (head_tagged || !poll_live) begin
            early_found[side] <= head_tagged && !halo_word[16];
            state <= S_TAP;
          end else begin
            poll_read <= 1'b1;
          end
          step <= 4'd0;
        end
      end

      S_TAP: begin
        if (step <= 4'd2)
          tap <= tap + 2'd1;
        if (step == 4'd6)
          state <= S_CHECK;
      end

      S_CHECK: begin
        step <= 4'd0;
        fraction <= sum_clamped[3:0];
        reciprocal_address <= {1'b0, sum_clamped[12:4]};
        reciprocal <= 15'd4096;
        if (sum_unity) begin
          state <= S_SCALE;
        end else begin
          reciprocal_read <= 1'b1;
          state <= S_RECIPROCAL;
        end
      end

      // RT[h] and RT[h + 1] come back two cycles after their reads; NR = RT[h] - ((step * l + 7) >> 4)
      S_RECIPROCAL: begin
        if (step == 4'd0)
          reciprocal_read <= 1'b1;
        if (step == 4'd2)
          reciprocal_low <= halo_word[14:0];
        if (step == 4'd3)
          reciprocal_high <= halo_word[14:0];
        if (step == 4'd4)
          reciprocal_step <= step_difference;
        if (step == 4'd7) begin
          reciprocal <= reciprocal_interpolated[18:4];
          state <= S_SCALE;
          step <= 4'd0;
        end
      end

      S_SCALE: begin
        if (step == 4'd3) begin
          column <= column + 3'd1;
          tap <= 2'd0;
          step <= 4'd0;
          if (column != 3'd5)
            state <= S_TAP;
          else
            state <= S_DRAIN;
        end
      end

      // the last set of the side leaves the output chain
      S_DRAIN: begin
        if (step == 4'd8) begin
          step <= 4'd0;
          if (!last_side) begin
            side <= 1'b1;
            state <= S_SIDE;
          end else if (both) begin
            state <= S_COPIES;
          end else begin
            state <= S_PAD;
          end
        end
      end

      // the across pass reads 24 set words per row, so a resampler that owns one seam pads them
      S_PAD: begin
        if (step == 4'd11)
          state <= S_COPIES;
      end

      // the engine runs again for the row when a copy found an entry that the engine missed, and both copies
      // follow it again
      S_COPIES: begin
        if (copies_end) begin
          if (rerun_needed || (found[copy_side] && !early_found[copy_side])) begin
            rerun <= 1'b1;
            rerun_needed <= 1'b0;
            side <= !owner_left_seen;
            left_pending <= owner_left_seen;
            right_pending <= owner_right_seen;
            state <= S_SIDE;
          end else begin
            state <= S_READY;
          end
        end
      end

      S_READY: begin
        if (take)
          state <= S_EMPTY;
      end

      default: state <= S_EMPTY;
    endcase

    if (reset || flush) begin
      state <= S_EMPTY;
      copy_state <= C_IDLE;
      poll_read <= 1'b0;
      reciprocal_read <= 1'b0;
      set_half <= 1'b0;
      done_seen <= 1'b0;
      found[0] <= 1'b0;
      found[1] <= 1'b0;
      left_pending <= 1'b0;
      right_pending <= 1'b0;
      rerun_needed <= 1'b0;
    end
  end

endmodule
