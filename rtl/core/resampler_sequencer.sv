module resampler_sequencer (
  input  logic        clk,
  input  logic        reset,
  // reset || swath_start || swath_abort, from a flip-flop
  input  logic        clear,
  input  logic        swath_start,
  input  logic        swath_abort,
  input  logic [23:0] swath_rows,
  input  logic [7:0]  start_limit,
  input  logic [5:0]  stagger,
  input  logic        link_ok,
  input  logic        live,
  input  logic [9:0]  y_now,
  input  logic        y_now_fraction,
  input  logic        line_tick,
  input  logic        fill_tick,
  input  logic [7:0]  live_floor,
  input  logic        any_live,

  output logic [2:0]  line_slot,
  input  logic [25:0] line_y,
  input  logic [9:0]  line_dx8,
  input  logic        line_clamped,
  input  logic [7:0]  line_bad,
  input  logic [7:0]  line_position_invalid,
  input  logic [7:0]  line_done,
  input  logic [7:0]  history_start,
  input  logic        history_valid,
  input  logic        history_restart,

  output logic        row_valid,
  output logic [7:0]  row_tag,
  output logic [7:0]  row_tag_next,
  output logic        row_fill,
  output logic [7:0]  row_base,
  output logic [15:0] row_fraction,
  output logic [9:0]  row_shift,
  output logic [2:0]  row_flags,
  input  logic        row_take,

  output logic        searching,
  output logic [7:0]  search_base,
  output logic        buffer_full
);

  localparam int LOSS_TICKS = 100;

  typedef enum logic [3:0] {
    DECIDE, LOOK_START, CHECK_START, LOOK_NEXT, SEARCH, FETCH_BASE, FETCH_NEXT, PREPARE, DIVIDE
  } state_t;

  state_t      state;
  logic        active;
  logic [23:0] rows_started;
  logic [23:0] rows_counted;
  logic        counted;
  logic        idle;
  logic        rows_remain;
  logic [7:0]  row;
  logic [7:0]  row_now;
  logic [9:0]  target;
  logic        settle;
  logic [7:0]  base;
  logic        recovered;
  logic        full_counted;

  // broadcast inputs, registered once
  logic [7:0]  limit_seen;
  logic [23:0] swath_rows_seen;
  logic [9:0]  now_rows;
  logic        now_fraction;
  logic [7:0]  floor_seen;
  logic        any_live_seen;
  logic        line_tick_seen;
  logic        fill_tick_seen;

  always_ff @(posedge clk) begin
    limit_seen <= start_limit;
    swath_rows_seen <= swath_rows;
    now_rows <= y_now;
    now_fraction <= y_now_fraction;
    floor_seen <= live_floor;
    any_live_seen <= any_live;
    line_tick_seen <= line_tick;
    fill_tick_seen <= fill_tick;
  end

  // row bounds: a row starts only behind the start limit
  logic [7:0] room_ahead;
  logic       room;
  logic       behind_floor;
  logic       floor_borrow;

  assign room_ahead = limit_seen - row;

  // row lies behind the floor when row - floor, read as a signed byte, is negative; only its sign is
  // needed, so the borrow is rippled in LUTs
  always_comb begin
    floor_borrow = 1'b0;
    for (int i = 0; i < 7; i++)
      floor_borrow = (!row_now[i] && floor_seen[i]) || (row_now[i] == floor_seen[i] && floor_borrow);
  end

  // The limit reaches the strip three registers after START, so the old swath's limit is ignored until the
  // limit of row 0 that START forces has arrived.
  logic [2:0] limit_guard;

  always_ff @(posedge clk) begin
    if (reset || swath_start)
      limit_guard <= 3'd4;
    else if (limit_guard != 3'd0)
      limit_guard <= limit_guard - 3'd1;
  end

  always_ff @(posedge clk) begin
    room <= !room_ahead[7] && room_ahead != 8'd0 && limit_guard == 3'd0;
    behind_floor <= any_live_seen && (row_now[7] ^ floor_seen[7] ^ floor_borrow);
  end

  // fill pacing
  // line-pitch ticks since the link went down, held at 100; after that a row is filled only at a fill
  // tick, so a tick that finds the sequencer busy or the row not due is lost
  logic [6:0] loss_ticks;
  logic       loss_early;
  logic       own_passed;
  logic       fill_ready;

  always_ff @(posedge clk) begin
    if (reset || link_ok)
      loss_ticks <= 7'd0;
    else if (line_tick_seen && loss_ticks != 7'(LOSS_TICKS))
      loss_ticks <= loss_ticks + 7'd1;
    loss_early <= loss_ticks != 7'(LOSS_TICKS);
  end

  // the own position has passed row r when it lies more than two rows beyond r + STAGGER
  logic [9:0] now_ahead;
  logic       unused_carry;

  // the low bit only carries !counted, so that target + counted is subtracted in one adder
  assign {now_ahead, unused_carry} = {now_rows, 1'b1} + {~target, !counted};

  always_ff @(posedge clk)
    own_passed <= !now_ahead[9] && (now_ahead[8:2] != 7'd0 || now_ahead[1:0] == 2'd3
                                    || (now_ahead[1:0] == 2'd2 && now_fraction));

  // y_now comes from samples converted with the previous registers until a line tick after START has
  // passed, so no row is filled before the second tick
  logic [1:0] start_ticks;

  always_ff @(posedge clk) begin
    if (reset || swath_start)
      start_ticks <= 2'd0;
    else if (line_tick_seen && start_ticks != 2'd2)
      start_ticks <= start_ticks + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (settle || start_ticks != 2'd2)
      fill_ready <= 1'b0;
    else if (loss_early)
      fill_ready <= own_passed;
    else
      fill_ready <= fill_tick_seen && (own_passed || behind_floor);
  end

  // line samples
  logic [25:0] sample_y;
  logic [9:0]  sample_ahead;
  logic [9:0]  ahead;
  logic        sample_beyond;
  logic [25:0] base_y;
  logic [9:0]  base_shift;
  logic        base_clamped;
  logic [16:0] spacing;
  logic [25:0] spacing_raw;
  logic [17:0] distance;
  logic        distance_large;
  logic [16:0] remainder;
  logic        remainder_in;
  logic [17:0] remainder_shifted;
  logic [18:0] remainder_less;
  logic [15:0] quotient;
  logic        saturated;
  logic [4:0]  count;
  logic        division_done;
  logic [7:0]  window;

  // lines k, k + 1 and k + 2 received, registered; every change of k sets settle for a cycle
  logic [7:0] received;
  logic base_done;
  logic next_done;
  logic after_next_done;

  assign received = line_done - base;

  always_ff @(posedge clk) begin
    base_done <= !received[7];
    next_done <= !received[7] && received != 8'd0;
    after_next_done <= !received[7] && received[6:1] != 6'd0;
  end

  // a line position is sampled, then compared with the row, one cycle each; a position y (Q10.16, modulo
  // 1,024 rows) lies beyond row t exactly when {y - (t << 16)} > 0, read as a signed difference, and every
  // compared position lies within 512 rows of its row
  assign ahead = sample_y[25:16] - target;

  always_ff @(posedge clk) begin
    sample_y <= line_y;
    sample_ahead <= ahead;
    sample_beyond <= !ahead[9] && (sample_y[25:16] != target || sample_y[15:0] != 16'd0);
  end

  // divider step count, decremented in LUTs
  logic [4:0] count_less;

  always_comb begin
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 5; i++) begin
      count_less[i] = count[i] ^ borrow;
      borrow = borrow && !count[i];
    end
  end

  assign remainder_shifted = {remainder, remainder_in};
  assign remainder_less = {1'b0, remainder_shifted} - {2'd0, spacing};

  // operands of the division
  // no clear is needed, as a reset, swath pulse or new history returns to DECIDE, and DIVIDE is reached again
  // only through FETCH_BASE, FETCH_NEXT and PREPARE, which load them before they are read
  always_ff @(posedge clk) begin
    if (state == FETCH_BASE) begin
      base_shift <= line_dx8;
      base_clamped <= line_clamped;
    end
    if (state == FETCH_NEXT)
      base_y <= sample_y;
    if (state == PREPARE) begin
      // the spacing y(k + 1) - y(k) is registered ahead of its clamp
      spacing_raw <= sample_y - base_y;
      // the row lies -sample_ahead rows past line k, a distance of 3 rows or more when sample_ahead is not 0,
      // -1 or -2
      distance <= {sample_ahead[1] ^ sample_ahead[0], sample_ahead[0], 16'd0} - {2'd0, base_y[15:0]};
      distance_large <= sample_ahead != 10'd0 && sample_ahead[9:1] != 9'h1FF;
    end
  end

  // u0 = ((row << 16) - y(k)) << 16 / d by restoring division, one quotient bit per cycle
  // count runs 31 (spacing), 30 (remainder load), 17 (first step) and 16 to 1 (quotient bits), and jumps to
  // 0 on a saturation
  logic saturating;

  assign saturating = (count == 5'd30 && distance_large) || (count == 5'd17 && !remainder_less[18]);

  always_ff @(posedge clk) begin
    if (state == PREPARE)
      count <= 5'd31;
    else if (state == DIVIDE && count != 5'd0)
      count <= saturating ? 5'd0 : count == 5'd30 ? 5'd17 : count_less;
    // count == 0 in DIVIDE, decided a cycle ahead so that the hand-out starts at a flip-flop
    division_done <= state == DIVIDE && count != 5'd0 && (saturating || count == 5'd1);
  end

  always_ff @(posedge clk) begin
    if (count == 5'd31) begin
      if (spacing_raw[25] || spacing_raw[24:15] == 10'd0)
        spacing <= 17'd32768;
      else if (spacing_raw[24:17] != 8'd0)
        spacing <= 17'd131071;
      else
        spacing <= spacing_raw[16:0];
    end
  end

  // the remainder and the quotient step in every cycle, as their values matter only from the load at count 30
  // on and 16 steps replace the whole quotient; the first step takes distance itself against d, and a
  // quotient bit there means u0 >= 1
  always_ff @(posedge clk) begin
    if (count == 5'd30) begin
      remainder <= distance[17:1];
      remainder_in <= distance[0];
    end else begin
      remainder <= remainder_less[18] ? remainder_shifted[16:0] : remainder_less[16:0];
      remainder_in <= 1'b0;
    end
    quotient <= {quotient[14:0], !remainder_less[18]};
  end

  // saturation, u0 = 65535
  always_ff @(posedge clk) begin
    if (count == 5'd30)
      saturated <= distance_large;
    else if (count == 5'd17 && !remainder_less[18])
      saturated <= 1'b1;
  end

  logic unused_remainder;
  assign unused_remainder = &{1'b0, remainder_less[17]};

  // slots of lines k - 2 to k + 2
  assign window = 8'((16'h1F1F << 3'(base[2:0] - 3'd2)) >> 8);

  always_comb begin
    case (state)
      DECIDE:     line_slot = recovered ? 3'(base + 8'd1) : base[2:0];
      LOOK_NEXT:  line_slot = 3'(base + 8'd1);
      SEARCH:     line_slot = 3'(base + 8'd1);
      FETCH_NEXT: line_slot = 3'(base + 8'd1);
      default:    line_slot = base[2:0];
    endcase
  end

  assign searching = active && rows_remain && link_ok && history_valid;

  // rows started in the swath, whose low byte is the row tag
  // The counts take a hand-out one cycle late, from the flip-flop counted, so that no decode lies in front of
  // their carry chains. row_now and now_ahead add counted back for the readers that can act in that cycle.
  // room and ahead take the trailing count, because the values they give from it are overwritten before idle
  // lets a decision read them.
  // no row is handed out while another waits, so row_now holds the tag after the waiting row
  assign rows_counted = rows_started + 24'(counted);
  assign row = rows_started[7:0];
  assign row_now = rows_counted[7:0];
  assign row_tag_next = row_now;

  // the trailing count meets the swath_rows of the cycle before, so rows_remain changes three cycles after a
  // hand-out and holds swath_rows != 0 two cycles after a reset or swath pulse
  always_ff @(posedge clk)
    rows_remain <= rows_started != swath_rows_seen;
  assign search_base = base;

  // a new history starts the search at line h + 2, and a line passed by the row moves it on by one
  logic [7:0] base_step;

  assign base_step = (history_restart ? history_start : base) + {6'd0, history_restart, !history_restart};

  // a filled row, and the next row
  // idle holds when settle is low and row_valid has been low in this cycle and the one before. It is
  // registered a cycle ahead so that row_valid, whose net also reaches the along pass, takes no part in the
  // hand-out decode.
  logic fill_now;
  logic hand_out;

  always_comb begin
    fill_now = 1'b0;
    if (active && idle && rows_remain && room && (!link_ok || !history_valid || (!recovered && !base_done)))
      fill_now = fill_ready;
  end

  // a row is handed out when it is filled in DECIDE, when it lies before line h + 2 of a new history, or when
  // its division ends
  assign hand_out = (state == DECIDE && fill_now) || (state == CHECK_START && sample_beyond)
                    || (state == DIVIDE && division_done);

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= DECIDE;
      active <= !reset && !swath_abort && swath_start;
      rows_started <= 24'd0;
      target <= {4'd0, stagger};
      counted <= 1'b0;
      settle <= 1'b1;
      idle <= 1'b0;
      recovered <= 1'b0;
      // room trails a START by the start limit's pipeline, so the first row is never counted as full
      full_counted <= 1'b1;
      row_valid <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      settle <= 1'b0;
      idle <= !row_valid;
      buffer_full <= 1'b0;
      if (row_take)
        row_valid <= 1'b0;

      rows_started <= rows_counted;
      target <= target + 10'(counted);
      counted <= hand_out && !history_restart;
      if (counted)
        full_counted <= 1'b0;

      if (history_restart) begin
        base <= base_step;
        recovered <= 1'b0;
        settle <= 1'b1;
        idle <= 1'b0;
        state <= DECIDE;
      end else begin
        if (hand_out) begin
          row_valid <= 1'b1;
          idle <= 1'b0;
        end

        case (state)
          DECIDE: begin
            if (active && idle && rows_remain) begin
              if (!room) begin
                if (live && !full_counted) begin
                  buffer_full <= 1'b1;
                  full_counted <= 1'b1;
                end
              end else if (link_ok && history_valid && (recovered || base_done)) begin
                if (!recovered)
                  state <= LOOK_START;
                else if (next_done)
                  state <= LOOK_NEXT;
              end
            end
          end

          LOOK_START: state <= CHECK_START;

          LOOK_NEXT: state <= SEARCH;

          CHECK_START: begin
            state <= DECIDE;
            if (!sample_beyond)
              recovered <= 1'b1;
          end

          SEARCH: begin
            if (!sample_beyond) begin
              base <= base_step;
              settle <= 1'b1;
              idle <= 1'b0;
              state <= DECIDE;
            end else if (after_next_done) begin
              state <= FETCH_BASE;
            end else begin
              state <= DECIDE;
            end
          end

          FETCH_BASE: state <= FETCH_NEXT;

          FETCH_NEXT: state <= PREPARE;

          PREPARE: state <= DIVIDE;

          DIVIDE: begin
            if (division_done)
              state <= DECIDE;
          end

          default: state <= DECIDE;
        endcase
      end
    end
  end

  // row outputs
  // they are read only with row_valid, and every row is handed out while row_valid is low, so they load
  // without the reset and the swath pulses
  always_ff @(posedge clk) begin
    if (!row_valid) begin
      row_tag <= row;
      row_fill <= state != DIVIDE;
      row_flags <= state == DIVIDE ? {base_clamped, |(line_position_invalid & window), |(line_bad & window)}
                                   : 3'b001;
    end
    if (division_done) begin
      row_base <= base;
      row_fraction <= saturated ? 16'hFFFF : quotient;
      row_shift <= base_shift;
    end
  end

endmodule
