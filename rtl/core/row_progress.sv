module row_progress (
  input  logic          clk,
  input  logic          reset,
  input  logic          swath_start,
  input  logic [16*8-1:0] published,
  input  logic [15:0]   live,
  input  logic [7:0]    completion_tag,
  input  logic [23:0]   free_pointer,
  input  logic [23:0]   swath_rows,
  output logic [16*8-1:0] live_floor,
  output logic [16*8-1:0] start_limit,
  output logic [15:0]   any_live,
  output logic [15:0]   fill_tick
);

  // inputs from both halves of the die
  logic [16*8-1:0] published_seen;
  logic [15:0]     live_seen;

  always_ff @(posedge clk) begin
    published_seen <= published;
    live_seen <= live;
  end

  // live floor
  // L steps only on every other cycle, so the registered comparison always belongs to the current L.
  logic [7:0]  floor_tag;
  logic [15:0] ahead;
  logic        compare_phase;
  logic        floor_step;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      logic [7:0] distance;
      distance = published_seen[8*b +: 8] - floor_tag;
      ahead[b] <= !live_seen[b] || (!distance[7] && distance != 8'd0);
    end
  end

  assign floor_step = compare_phase && (&ahead) && (|live_seen);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      floor_tag <= 8'd0;
      compare_phase <= 1'b0;
    end else if (swath_start) begin
      floor_tag <= 8'd0;
      compare_phase <= 1'b0;
    end else begin
      compare_phase <= !compare_phase;
      if (!(|live_seen))
        floor_tag <= completion_tag;
      else if (floor_step)
        floor_tag <= floor_tag + 8'd1;
    end
  end

  // start limit
  // The limit stays at row 0 for 64 cycles after START, because the seam stores clear their head words
  // then and a link that is down at START would otherwise write a filled row's head word at once.
  logic [23:0] window_end;
  logic [7:0]  limit_tag;
  logic [6:0]  start_hold;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      start_hold <= 7'd0;
    else if (swath_start)
      start_hold <= 7'd64;
    else if (start_hold != 7'd0)
      start_hold <= start_hold - 7'd1;
  end

  always_ff @(posedge clk) begin
    window_end <= free_pointer + 24'd64;
    limit_tag <= (window_end < swath_rows) ? window_end[7:0] : swath_rows[7:0];
  end

  // fill tick, one cycle in 256
  logic [7:0] tick_count;
  logic       tick;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      tick_count <= 8'd0;
      tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 8'd1;
      tick <= tick_count == 8'd255;
    end
  end

  // broadcast, one register at the source and one per strip
  logic [7:0] floor_out;
  logic [7:0] limit_out;
  logic       any_out;
  logic       tick_out;

  always_ff @(posedge clk) begin
    floor_out <= floor_tag;
    limit_out <= (swath_start || start_hold != 7'd0) ? 8'd0 : limit_tag;
    any_out <= |live_seen;
    tick_out <= tick;
    for (int strip = 0; strip < 16; strip++) begin
      live_floor[8*strip +: 8] <= floor_out;
      start_limit[8*strip +: 8] <= limit_out;
      any_live[strip] <= any_out;
      fill_tick[strip] <= tick_out;
    end
  end

endmodule
