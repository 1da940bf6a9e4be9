module swath_buffer (
  input  logic            proc_clk,
  input  logic            proc_reset,
  input  logic [1:0]      tx_clk,

  input  logic [15:0]     own_valid,
  output logic [15:0]     own_ready,
  input  logic [16*6-1:0] own_slot,
  input  logic [16*7-1:0] own_column,
  input  logic [16*8-1:0] own_pixel,
  input  logic [15:0]     left_valid,
  output logic [15:0]     left_ready,
  input  logic [16*6-1:0] left_slot,
  input  logic [16*7-1:0] left_column,
  input  logic [16*8-1:0] left_pixel,
  input  logic [15:0]     right_valid,
  output logic [15:0]     right_ready,
  input  logic [16*6-1:0] right_slot,
  input  logic [16*7-1:0] right_column,
  input  logic [16*8-1:0] right_pixel,
  output logic [15:0]     write_idle,

  input  logic [15:0]     flag_valid,
  input  logic [16*6-1:0] flag_slot,
  input  logic [16*3-1:0] flags,
  input  logic [14:0]     seam_flag_valid,
  input  logic [15*6-1:0] seam_flag_slot,
  input  logic [14:0]     seam_degraded,

  input  logic [16*8-1:0] published,
  input  logic            swath_start,
  input  logic            swath_run,
  input  logic [23:0]     swath_rows,
  output logic [23:0]     completion,
  output logic [23:0]     free_pointer,
  output logic            swath_sent,
  output logic [1:0]      tx_in_reset,
  output logic [2*32-1:0] rows_dropped,

  input  logic [1:0]      tx_reset,
  output logic [1:0]      tx_run,
  output logic [2*24-1:0] tx_completion,
  output logic [1:0]      tx_completion_valid,
  output logic [1:0]      tx_follow,
  output logic [1:0]      tx_hold_request,
  output logic [1:0]      hold_run,
  input  logic [2*24-1:0] tx_free,
  input  logic [1:0]      tx_free_hold,
  input  logic [1:0]      tx_resetting,
  input  logic [1:0]      tx_loaded,

  input  logic [2*6-1:0]  read_slot,
  input  logic [2*7-1:0]  read_column,
  output logic [16*9-1:0] read_data,
  output logic [16*5-1:0] read_flags
);

  // read address copies
  // Each segment takes the slot and column of its side through a register of its own beside its block RAMs and
  // registers its flags there, so no logic lies on the long nets between the lanes and the buffer band. The
  // copies are kept apart in synthesis. read_data follows read_slot and read_column by five cycles, read_flags
  // follows read_slot by two.
  logic [16*5-1:0] flags_seen;

  for (genvar b = 0; b < 16; b++) begin : read_stage
    localparam int SIDE = b / 8;

    logic [5:0] slot;
    logic [6:0] column;
    logic [4:0] flags_held;

    always_ff @(posedge tx_clk[SIDE]) begin
      slot <= read_slot[6*SIDE +: 6];
      column <= read_column[7*SIDE +: 7];
      flags_held <= flags_seen[5*b +: 5];
    end

    assign read_flags[5*b +: 5] = flags_held;
  end

  // seam flag tables
  // every lane of a side reads the same slot, so one table per seam serves both of its segments,
  // and only seam 7, which joins the two sides, keeps a copy for each side
  logic [14:0] seam_left_seen;
  logic [14:0] seam_right_seen;

  for (genvar s = 0; s < 15; s++) begin : seam
    logic table_left [64];

    always_ff @(posedge proc_clk) begin
      if (seam_flag_valid[s])
        table_left[seam_flag_slot[6*s +: 6]] <= seam_degraded[s];
    end

    if (s == 7) begin : both_sides
      logic table_right [64];

      always_ff @(posedge proc_clk) begin
        if (seam_flag_valid[s])
          table_right[seam_flag_slot[6*s +: 6]] <= seam_degraded[s];
      end

      assign seam_left_seen[s] = table_left[read_stage[7].slot];
      assign seam_right_seen[s] = table_right[read_stage[8].slot];
    end else begin : one_side
      assign seam_left_seen[s] = table_left[read_stage[s].slot];
      assign seam_right_seen[s] = seam_left_seen[s];
    end
  end

  // segments
  // segment b takes writes from resampler b, from b - 1 (columns 0 to 2) and from b + 1 (columns 125 to 127)
  logic [2:0] empty [16];

  for (genvar b = 0; b < 16; b++) begin : segment
    localparam int LEFT = (b == 0) ? 0 : b - 1;
    localparam int RIGHT = (b == 15) ? 15 : b + 1;
    localparam bit HAS_LEFT = b != 0;
    localparam bit HAS_RIGHT = b != 15;
    localparam int SIDE = b / 8;

    logic [2:0]     valid;
    logic [2:0]     ready;
    logic [3*6-1:0] slot;
    logic [3*7-1:0] column;
    logic [3*8-1:0] pixel;
    logic           degraded;

    assign valid = {HAS_RIGHT && left_valid[RIGHT], HAS_LEFT && right_valid[LEFT], own_valid[b]};
    assign slot = {left_slot[6*RIGHT +: 6], right_slot[6*LEFT +: 6], own_slot[6*b +: 6]};
    assign column = {left_column[7*RIGHT +: 7], right_column[7*LEFT +: 7], own_column[7*b +: 7]};
    assign pixel = {left_pixel[8*RIGHT +: 8], right_pixel[8*LEFT +: 8], own_pixel[8*b +: 8]};
    assign degraded = (HAS_LEFT && seam_right_seen[LEFT]) || (HAS_RIGHT && seam_left_seen[b < 15 ? b : 14]);
    assign own_ready[b] = ready[0];

    swath_buffer_segment store (
      .proc_clk       (proc_clk),
      .proc_reset     (proc_reset),
      .write_valid    (valid),
      .write_ready    (ready),
      .write_slot     (slot),
      .write_column   (column),
      .write_pixel    (pixel),
      .write_empty    (empty[b]),
      .own_flag_valid (flag_valid[b]),
      .own_flag_slot  (flag_slot[6*b +: 6]),
      .own_flags      (flags[3*b +: 3]),
      .read_clk       (tx_clk[SIDE]),
      .read_slot      (read_stage[b].slot),
      .read_column    (read_stage[b].column),
      .seam_degraded  (degraded),
      .read_data      (read_data[9*b +: 9]),
      .read_flags     (flags_seen[5*b +: 5])
    );

    if (HAS_LEFT) begin : to_left
      assign right_ready[LEFT] = ready[1];
    end else begin : edge_left
      logic unused;
      assign unused = &{1'b0, ready[1], left_valid[0], left_slot[5:0], left_column[6:0], left_pixel[7:0]};
      assign left_ready[0] = 1'b0;
    end

    if (HAS_RIGHT) begin : to_right
      assign left_ready[RIGHT] = ready[2];
    end else begin : edge_right
      logic unused;
      assign unused = &{1'b0, ready[2], right_valid[15], right_slot[95:90], right_column[111:105], right_pixel[127:120]};
      assign right_ready[15] = 1'b0;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : idle
    localparam int LEFT = (b == 0) ? 0 : b - 1;
    localparam int RIGHT = (b == 15) ? 15 : b + 1;

    assign write_idle[b] = empty[b][0]
                        && (b == 0 || empty[LEFT][2])
                        && (b == 15 || empty[RIGHT][1]);
  end

  // completion counter
  // a published tag 1 to 127 rows ahead of C means that its resampler has finished row C, and
  // the comparison is exact because every published row lies within 64 rows of the lower free pointer
  logic [15:0] ahead;
  logic        all_ahead;
  logic [1:0]  settle;
  logic [3:0]  start_delay;
  logic        starting;

  assign starting = swath_start || start_delay != 4'd0;

  always_ff @(posedge proc_clk) begin
    for (int b = 0; b < 16; b++) begin
      logic [7:0] distance;
      distance = published[8*b +: 8] - completion[7:0];
      ahead[b] <= distance != 8'd0 && !distance[7];
    end
    all_ahead <= &ahead;
  end

  // after a step C waits until all_ahead has been formed from its new value
  always_ff @(posedge proc_clk or posedge proc_reset) begin
    if (proc_reset) begin
      completion <= 24'd0;
      settle <= 2'd3;
      start_delay <= 4'd0;
    end else begin
      if (swath_start)
        start_delay <= 4'd15;
      else if (start_delay != 4'd0)
        start_delay <= start_delay - 4'd1;

      if (starting) begin
        completion <= 24'd0;
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end else if (all_ahead) begin
        completion <= completion + 24'd1;
        settle <= 2'd2;
      end
    end
  end

  // pointer exchange with each transmit side
  localparam logic [1:0] COPY = 2'd0;
  localparam logic [1:0] FOLLOW = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  for (genvar s = 0; s < 2; s++) begin : side
    logic        resetting;
    logic        loaded;
    logic [23:0] free;
    logic        free_valid;
    logic [1:0]  mode;
    logic        restart;
    logic        follow_level;
    logic        hold_armed;
    logic        hold_level;
    logic [23:0] crossing;
    logic [23:0] effective;
    logic [31:0] dropped;
    logic [3:0]  reset_age;
    logic        follow_due;

    // crossings
    sync_bit #(.WIDTH(2)) state_sync (
      .clk   (proc_clk),
      .rst   (proc_reset),
      .clear (1'b0),
      .d     ({tx_resetting[s], tx_loaded[s]}),
      .q     ({resetting, loaded})
    );

    sync_bit #(.WIDTH(3)) control_sync (
      .clk   (tx_clk[s]),
      .rst   (tx_reset[s]),
      .clear (1'b0),
      .d     ({swath_run, follow_level, hold_level}),
      .q     ({tx_run[s], tx_follow[s], tx_hold_request[s]})
    );

    // The side's reset must not restart the crossing of F, so its source end is reset only until the side first
    // leaves reset after configuration, and later only a proc_clk reset or a load restarts it.
    /* verilator lint_off PROCASSINIT */
    logic free_start = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge tx_clk[s])
      if (!tx_reset[s])
        free_start <= 1'b0;

    sync_gray #(.WIDTH(24)) free_sync (
      .src_clk   (tx_clk[s]),
      .src_rst   (free_start),
      .src_hold  (tx_free_hold[s]),
      .src_value (tx_free[24*s +: 24]),
      .dst_clk   (proc_clk),
      .dst_rst   (proc_reset),
      .dst_value (free),
      .dst_valid (free_valid)
    );

    // the crossed copy jumps only at swath start and on entering FOLLOW, both under src_hold
    // the decode takes two tx_clk cycles, because the 24-bit XOR chain did not fit one in the routed design
    sync_gray #(.WIDTH(24), .SPLIT_DECODE(1'b1)) completion_sync (
      .src_clk   (proc_clk),
      .src_rst   (proc_reset),
      .src_hold  (starting || restart || mode == FOLLOW),
      .src_value (crossing),
      .dst_clk   (tx_clk[s]),
      .dst_rst   (tx_reset[s]),
      .dst_value (tx_completion[24*s +: 24]),
      .dst_valid (tx_completion_valid[s])
    );

    // freed rows
    // a free pointer whose crossing restarts keeps its last value, so it never reads lower
    always_ff @(posedge proc_clk or posedge proc_reset) begin
      if (proc_reset)
        effective <= 24'd0;
      else if (restart)
        effective <= 24'd0;
      else if (mode != COPY)
        effective <= crossing;
      else if (free_valid)
        effective <= free;
    end

    // reset wait
    // A row that closed just before the reset can still step F, and the step reaches the freed rows within eight
    // cycles of the reset, so FOLLOW starts ten cycles after the reset is first seen.
    always_ff @(posedge proc_clk or posedge proc_reset) begin
      if (proc_reset) begin
        reset_age <= 4'd0;
        follow_due <= 1'b0;
      end else if (mode == COPY && resetting) begin
        reset_age <= reset_age + 4'd1;
        follow_due <= reset_age == 4'd8;
      end else begin
        reset_age <= 4'd0;
        follow_due <= 1'b0;
      end
    end

    // side modes
    always_ff @(posedge proc_clk or posedge proc_reset) begin
      if (proc_reset) begin
        mode <= COPY;
        restart <= 1'b0;
        hold_run[s] <= 1'b0;
      end else begin
        if (swath_start && mode != FOLLOW)
          restart <= 1'b1;

        case (mode)
          COPY: begin
            if (follow_due) begin
              mode <= FOLLOW;
              restart <= 1'b0;
            end else if (restart && !starting && !loaded) begin
              mode <= HOLD;
              hold_run[s] <= 1'b1;
              restart <= 1'b0;
            end
          end

          FOLLOW: begin
            if (!resetting && !starting) begin
              mode <= HOLD;
              hold_run[s] <= swath_run;
            end
          end

          default: begin
            if (resetting) begin
              mode <= FOLLOW;
              restart <= 1'b0;
            end else if (loaded && free_valid && (free == crossing || restart))
              mode <= COPY;
          end
        endcase
      end
    end

    // levels into tx_clk
    // HOLD reaches the side a cycle after the Gray register holds the frozen crossing
    always_ff @(posedge proc_clk or posedge proc_reset) begin
      if (proc_reset) begin
        follow_level <= 1'b0;
        hold_armed <= 1'b0;
        hold_level <= 1'b0;
      end else begin
        follow_level <= mode == FOLLOW;
        hold_armed <= mode == HOLD;
        hold_level <= hold_armed && mode == HOLD;
      end
    end

    // crossed completion
    // In FOLLOW the side is in reset, and each row that the crossing passes is dropped. The count takes the
    // registered step, a cycle later, so that its carry chain does not wait for the step decision.
    logic drop_step;

    always_ff @(posedge proc_clk or posedge proc_reset) begin
      if (proc_reset) begin
        crossing <= 24'd0;
        drop_step <= 1'b0;
        dropped <= 32'd0;
      end else begin
        drop_step <= 1'b0;
        if (starting || restart) begin
          crossing <= 24'd0;
        end else if (mode == COPY && follow_due) begin
          crossing <= effective;
        end else if (mode != HOLD && crossing != completion) begin
          crossing <= crossing + 24'd1;
          drop_step <= mode == FOLLOW;
        end

        if (drop_step)
          dropped <= dropped + 32'd1;
      end
    end

    assign rows_dropped[32*s +: 32] = dropped;
    assign tx_in_reset[s] = resetting;
  end

  // swath end and writer limit
  // a side frees no row before C passes it, so the lower free pointer also bounds C
  logic [23:0] lower;

  always_ff @(posedge proc_clk or posedge proc_reset) begin
    if (proc_reset) begin
      lower <= 24'd0;
      swath_sent <= 1'b0;
    end else begin
      lower <= (side[0].effective < side[1].effective) ? side[0].effective : side[1].effective;
      swath_sent <= swath_run && !starting && !side[0].restart && !side[1].restart && lower >= swath_rows;
    end
  end

  assign free_pointer = lower;

endmodule
