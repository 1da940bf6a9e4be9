module resampler_across #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        swath_start,
  input  logic        owner_left,
  input  logic        owner_right,
  input  logic [7:0]  fill_value,

  input  logic        prepared,
  output logic        take,
  input  logic [5:0]  p_tag,
  input  logic        p_fill,
  input  logic [2:0]  p_flags,
  input  logic        p_buffer,
  input  logic [1:0]  p_offset_own,
  input  logic [1:0]  p_offset_left,
  input  logic [1:0]  p_offset_right,
  input  logic [55:0] p_interior,
  input  logic        p_found_left,
  input  logic        p_found_right,
  input  logic        p_degraded_left,
  input  logic        p_degraded_right,

  input  logic        set_write,
  input  logic        set_half,
  input  logic [27:0] set_data,

  output logic [8:0]  rowbuf_first_address,
  output logic [8:0]  rowbuf_second_address,
  input  logic [10:0] rowbuf_first_data,
  input  logic [10:0] rowbuf_second_data,

  output logic        own_write_valid,
  output logic [5:0]  own_write_slot,
  output logic [6:0]  own_write_column,
  output logic [7:0]  own_write_pixel,
  input  logic        own_write_ready,
  output logic        left_write_valid,
  output logic [5:0]  left_write_slot,
  output logic [6:0]  left_write_column,
  output logic [7:0]  left_write_pixel,
  input  logic        left_write_ready,
  output logic        right_write_valid,
  output logic [5:0]  right_write_slot,
  output logic [6:0]  right_write_column,
  output logic [7:0]  right_write_pixel,
  input  logic        right_write_ready,
  input  logic        write_idle,

  output logic        flag_write,
  output logic [5:0]  flag_slot,
  output logic [2:0]  flags,
  output logic        left_seam_flag_write,
  output logic [5:0]  left_seam_flag_slot,
  output logic        left_seam_degraded,
  output logic        right_seam_flag_write,
  output logic [5:0]  right_seam_flag_slot,
  output logic        right_seam_degraded,

  output logic [7:0]  published,
  output logic        obs_row,
  output logic [23:0] obs_row_number,
  output logic        obs_row_fill
);

  localparam logic [1:0] LEFT = 2'd0;
  localparam logic [1:0] OWN = 2'd1;
  localparam logic [1:0] RIGHT = 2'd2;
  localparam int QUEUE_DEPTH = 16;
  localparam int SET_WORDS = 24;

  // the seam owners come from the core beside the neighbour strips, so they are registered here first
  logic owner_left_seen;
  logic owner_right_seen;

  always_ff @(posedge clk) begin
    owner_left_seen <= owner_left;
    owner_right_seen <= owner_right;
  end

  // seam sets
  // the engine writes exactly 24 words a pass, padding a single seam, so every row starts at word 0 of its
  // half and a second pass for the same row overwrites the first
  logic [27:0] sets [2 * SET_WORDS];
  logic [4:0]  write_word;
  logic [4:0]  read_word;
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic        read_half;
  logic        set_read;
  logic [27:0] set_head;

  // words 16 to 23 of both halves share the third bank
  assign write_address = write_word[4] ? {2'b10, set_half, write_word[2:0]} : {1'b0, set_half, write_word[3:0]};
  assign read_address = read_word[4] ? {2'b10, read_half, read_word[2:0]} : {1'b0, read_half, read_word[3:0]};

  always_ff @(posedge clk)
    if (set_write)
      sets[write_address] <= set_data;

  assign set_head = sets[read_address];

  always_ff @(posedge clk) begin
    if (reset || flush)
      write_word <= 5'd0;
    else if (set_write)
      write_word <= write_word == 5'(SET_WORDS - 1) ? 5'd0 : write_word + 5'd1;

    if (reset || flush || take)
      read_word <= 5'd0;
    else if (set_read)
      read_word <= read_word + 5'd1;
  end

  // active row
  logic        active;
  logic [5:0]  a_tag;
  logic        a_fill;
  logic [2:0]  a_flags;
  logic        a_buffer;
  logic        a_found_left;
  logic        a_found_right;
  logic        a_degraded_left;
  logic        a_degraded_right;
  logic signed [1:0] a_offset [3];
  logic [55:0] a_interior;
  logic signed [8:0] column;
  logic signed [8:0] last_column;
  logic        second;

  // issue
  // Every column takes two cycles, except a filled own column outside the seam zones, which takes one. The class
  // of a column is decoded when the column is entered and registered with it, so that the issue and the loads
  // that follow it start at flip-flops.
  logic signed [8:0] upcoming;
  logic        row_fill;
  logic        row_found_left;
  logic        row_found_right;
  logic [1:0]  frame;
  logic        seam_column;
  logic        fill_column;
  logic        single;
  logic        advance;
  logic [1:0]  column_frame;
  logic        column_seam;
  logic        column_fill;
  logic        column_single;
  logic        column_last;
  logic        issue;
  logic        column_end;
  logic        last_issue;
  logic [4:0]  occupancy;
  logic [4:0]  queue_count;
  logic        pending;

  assign last_column = owner_right_seen ? 9'sd130 : (INDEX == 15) ? 9'sd127 : 9'sd124;
  assign upcoming = take ? (owner_left_seen ? -9'sd3 : (INDEX == 0) ? 9'sd0 : 9'sd3) : column + 9'sd1;
  assign row_fill = take ? p_fill : a_fill;
  assign row_found_left = take ? p_found_left : a_found_left;
  assign row_found_right = take ? p_found_right : a_found_right;

  assign frame = upcoming[8] ? LEFT : upcoming[7] ? RIGHT : OWN;
  // columns -3 to 2 and 125 to 130 by their bits
  assign seam_column = (owner_left_seen && (upcoming[8] || (upcoming[7:2] == 6'd0 && upcoming[1:0] != 2'd3)))
                    || (owner_right_seen && !upcoming[8]
                        && (upcoming[7] || (upcoming[6:2] == 5'h1F && upcoming[1:0] != 2'd0)));
  assign fill_column = frame == OWN ? row_fill : frame == LEFT ? !row_found_left : !row_found_right;
  assign single = fill_column && !seam_column;

  assign column_end = second || column_single;
  assign last_issue = issue && column_end && column_last;
  // columns in flight or queued, at most 16
  assign issue = active && (second || (!occupancy[4] && (!column_last || !pending)));
  assign take = !active && prepared;
  assign advance = take || (issue && column_end);
  assign set_read = issue && column_seam;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      active <= 1'b0;
      second <= 1'b0;
      read_half <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
        second <= 1'b0;
        read_half <= !read_half;
      end else if (issue) begin
        second <= !column_end;
        if (column_end && column_last)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_tag <= p_tag;
      a_fill <= p_fill;
      a_flags <= p_flags;
      a_buffer <= p_buffer;
      a_found_left <= p_found_left;
      a_found_right <= p_found_right;
      a_degraded_left <= p_degraded_left;
      a_degraded_right <= p_degraded_right;
      a_offset[LEFT] <= $signed(p_offset_left);
      a_offset[OWN] <= $signed(p_offset_own);
      a_offset[RIGHT] <= $signed(p_offset_right);
      a_interior <= p_interior;
    end
    if (advance) begin
      column <= upcoming;
      column_frame <= frame;
      column_seam <= seam_column;
      column_fill <= fill_column;
      column_single <= single;
      column_last <= upcoming == last_column;
    end
  end

  // stage 1: column context and its weight pair
  logic        s1_valid;
  logic        s1_first;
  logic        s1_second;
  logic        s1_end;
  logic        s1_fill;
  logic        s1_last;
  logic [1:0]  s1_frame;
  logic [7:0]  s1_column;
  logic        s1_seam;
  logic [27:0] s1_set;
  logic [27:0] s1_interior;
  // the row context travels with its columns, because the next row may be taken before they drain
  logic signed [1:0] s1_offset;
  logic        s1_buffer;
  logic        s1_row_fill;
  logic        s1_repeat_left;
  logic        s1_repeat_right;

  always_ff @(posedge clk) begin
    if (reset || flush)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue;
    s1_first <= !column_end;
    s1_second <= second;
    s1_end <= column_end;
    s1_fill <= column_fill;
    s1_last <= column_last;
    s1_frame <= column_frame;
    s1_column <= column[7:0];
    s1_offset <= a_offset[column_frame];
    s1_buffer <= a_buffer;
    s1_row_fill <= a_fill;
    s1_repeat_left <= INDEX == 0 || (owner_left_seen && !a_found_left);
    s1_repeat_right <= INDEX == 15 || (owner_right_seen && !a_found_right);
    // the set word is registered straight from the distributed RAM and chosen in the next stage
    s1_seam <= column_seam;
    s1_set <= set_head;
    s1_interior <= second ? a_interior[55:28] : a_interior[27:0];
  end

  // stage 2: place m + 8 of the first tap of the pair in the row buffer
  logic [3:0]  place_offset;

  // 7 + offset, and 9 + offset for the second pair, from a table rather than an adder
  always_comb begin
    case ({s1_second, s1_offset})
      3'b010:  place_offset = 4'd5;
      3'b011:  place_offset = 4'd6;
      3'b000:  place_offset = 4'd7;
      3'b001:  place_offset = 4'd8;
      3'b110:  place_offset = 4'd7;
      3'b111:  place_offset = 4'd8;
      3'b100:  place_offset = 4'd9;
      default: place_offset = 4'd10;
    endcase
  end

  logic        s2_valid;
  logic        s2_first;
  logic        s2_second;
  logic        s2_end;
  logic        s2_fill;
  logic        s2_last;
  logic [1:0]  s2_frame;
  logic [6:0]  s2_column;
  logic [7:0]  s2_place;
  logic [7:0]  place_next;
  logic        s2_below;
  logic        s2_above;
  logic        s2_place_seven;
  logic        s2_place_edge;
  logic [27:0] s2_weights;
  logic        s2_buffer;
  logic        s2_row_fill;
  logic        repeat_left;
  logic        repeat_right;

  // the compares of the place are registered beside it, so that they add no level to the row buffer address
  assign place_next = s1_column + {4'd0, place_offset};

  always_ff @(posedge clk) begin
    if (reset || flush)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_first <= s1_first;
    s2_second <= s1_second;
    s2_end <= s1_end;
    s2_fill <= s1_fill;
    s2_last <= s1_last;
    s2_frame <= s1_frame;
    s2_column <= s1_column[6:0];
    s2_place <= place_next;
    s2_below <= place_next[7:3] == 5'd0;
    s2_above <= place_next[7] && place_next[3];
    s2_place_seven <= place_next[2:0] == 3'd7;
    s2_place_edge <= place_next == 8'd135;
    s2_weights <= s1_seam ? s1_set : s1_interior;
    s2_buffer <= s1_buffer;
    s2_row_fill <= s1_row_fill;
    repeat_left <= s1_repeat_left;
    repeat_right <= s1_repeat_right;
  end

  // the own pixel nearest a swath edge or a missing neighbour is repeated into the neighbour's places,
  // and for a filled owner the halo pixel nearest the seam into the own places
  logic       below;
  logic       above;
  logic       halo_left;
  logic       halo_right;
  logic       own_left;
  logic       own_right;
  logic       pair_apart;
  logic [7:0] first_place;

  // places run from 2 to 141, m < 0 below place 8 and m > 127 from place 136; a repeat moves the first tap
  // to place 7, 8, 135 or 136, and the second tap takes the next place only when the first is neither
  // moved nor at that place already, so a moved pair reads one place twice
  assign below = s2_below;
  assign above = s2_above;
  assign halo_left = s2_frame == LEFT && s2_row_fill && !below;
  assign halo_right = s2_frame == RIGHT && s2_row_fill && !above;
  assign own_left = s2_frame == OWN && repeat_left && below;
  assign own_right = s2_frame == OWN && repeat_right && above;
  assign pair_apart = !(s2_frame == LEFT && s2_row_fill && (!below || s2_place_seven)) && !halo_right
                   && !own_left && !(s2_frame == OWN && repeat_right && (above || s2_place_edge));

  // each EBR of the row buffer holds the whole row, the first serving the first tap and the second the next
  always_comb begin
    if (own_left)
      first_place = 8'd8;
    else if (halo_right)
      first_place = 8'd136;
    else if (halo_left)
      first_place = 8'd7;
    else if (own_right)
      first_place = 8'd135;
    else
      first_place = s2_place;
  end

  assign rowbuf_first_address = {s2_buffer, first_place};
  assign rowbuf_second_address = {s2_buffer, first_place + 8'(pair_apart)};

  // stage 3: the row buffer data arrives
  logic        s3_valid;
  logic        s3_first;
  logic        s3_second;
  logic        s3_end;
  logic        s3_fill;
  logic        s3_last;
  logic [1:0]  s3_frame;
  logic [6:0]  s3_column;
  logic [27:0] s3_weights;
  logic [7:0]  s3_place [2];
  logic [1:0]  s3_own;

  always_ff @(posedge clk) begin
    if (reset || flush)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_first <= s2_first;
    s3_second <= s2_second;
    s3_end <= s2_end;
    s3_fill <= s2_fill;
    s3_last <= s2_last;
    s3_frame <= s2_frame;
    s3_column <= s2_column;
    s3_weights <= s2_weights;
    s3_place[0] <= rowbuf_first_address[7:0];
    s3_place[1] <= rowbuf_second_address[7:0];
  end

  // segment of each tap by the place it was read from, own at places 8 to 135, taken from copies of the
  // addresses so that the address logic stays as it was
  for (genvar e = 0; e < 2; e++) begin : segment
    assign s3_own[e] = s3_place[e][7] ? s3_place[e][6:3] == 4'd0 : s3_place[e][6:3] != 4'd0;
  end

  // stages 4 and 5: bad-column substitution
  // The row buffer's words arrive late in the cycle, so they are registered without logic, the first pair in
  // stage 4 and the whole window in stage 5 once the second pair is in. In its first cycle stage 5 presents taps
  // 0 and 3, chosen by the window's bad bits alone, and registers the choices for taps 2 and 1 with the means of
  // their neighbours, which it presents in its second cycle. Multiplier B therefore takes tap 3 before tap 1,
  // and its weights are swapped to match.
  logic [9:0]  held_value [2];
  logic [1:0]  held_bad;
  logic [1:0]  held_own;
  logic [9:0]  window [4];
  logic [3:0]  window_bad;
  // the segment boundary falls after tap 0, 1 or 2
  logic [2:0]  window_apart;

  always_ff @(posedge clk) begin
    held_value[0] <= rowbuf_first_data[9:0];
    held_value[1] <= rowbuf_second_data[9:0];
    held_bad <= {rowbuf_second_data[10], rowbuf_first_data[10]};
    held_own <= s3_own;
    if (s3_second) begin
      window[0] <= held_value[0];
      window[1] <= held_value[1];
      window[2] <= rowbuf_first_data[9:0];
      window[3] <= rowbuf_second_data[9:0];
      window_bad <= {rowbuf_second_data[10], rowbuf_first_data[10], held_bad};
      window_apart <= {s3_own[1] != s3_own[0], s3_own[0] != held_own[1], held_own[1] != held_own[0]};
    end
  end

  // A bad tap takes the nearest good tap of its own segment, the mean of two at the same distance, or else the
  // nearest good tap of the other segment. Taps 0 and 3 have neighbours on one side only, so they take the first
  // good tap inward whatever the segments. A choice is a tap index with a flag for the mean.
  function automatic logic [2:0] tap_one_choice(input logic [3:0] bad, input logic [1:0] apart);
    if (!bad[1])
      return {1'b0, 2'd1};
    if (apart[0])
      return {1'b0, !bad[2] ? 2'd2 : !bad[3] ? 2'd3 : 2'd0};
    if (apart[1])
      return {1'b0, !bad[0] ? 2'd0 : !bad[2] ? 2'd2 : 2'd3};
    if (!bad[0] && !bad[2])
      return {1'b1, 2'd1};
    return {1'b0, !bad[0] ? 2'd0 : !bad[2] ? 2'd2 : 2'd3};
  endfunction

  function automatic logic [2:0] tap_two_choice(input logic [3:0] bad, input logic [1:0] apart);
    if (!bad[2])
      return {1'b0, 2'd2};
    if (apart[1])
      return {1'b0, !bad[1] ? 2'd1 : !bad[0] ? 2'd0 : 2'd3};
    if (apart[0])
      return {1'b0, !bad[3] ? 2'd3 : !bad[1] ? 2'd1 : 2'd0};
    if (!bad[1] && !bad[3])
      return {1'b1, 2'd2};
    return {1'b0, !bad[1] ? 2'd1 : !bad[3] ? 2'd3 : 2'd0};
  endfunction

  logic [2:0]  choice_one;
  logic [2:0]  choice_two;
  logic [9:0]  mean_low;
  logic [9:0]  mean_high;
  logic        window_empty;

  always_ff @(posedge clk) begin
    choice_one <= tap_one_choice(window_bad, window_apart[1:0]);
    choice_two <= tap_two_choice(window_bad, window_apart[2:1]);
    mean_low <= 10'(({1'b0, window[0]} + {1'b0, window[2]} + 11'd1) >> 1);
    mean_high <= 10'(({1'b0, window[1]} + {1'b0, window[3]} + 11'd1) >> 1);
    window_empty <= &window_bad;
  end

  // context of stages 4 and 5
  logic        s4_valid;
  logic        s4_first;
  logic        s4_second;
  logic        s4_end;
  logic        s4_fill;
  logic        s4_last;
  logic [1:0]  s4_frame;
  logic [6:0]  s4_column;
  logic [27:0] s4_weights;
  logic        s5_valid;
  logic        s5_first;
  logic        s5_second;
  logic        s5_end;
  logic        s5_fill;
  logic        s5_last;
  logic [1:0]  s5_frame;
  logic [6:0]  s5_column;
  logic [27:0] s5_weights;
  logic [13:0] swapped_weight;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
    s4_first <= s3_first;
    s4_second <= s3_second;
    s4_end <= s3_end;
    s4_fill <= s3_fill;
    s4_last <= s3_last;
    s4_frame <= s3_frame;
    s4_column <= s3_column;
    s4_weights <= s3_weights;
    s5_first <= s4_first;
    s5_second <= s4_second;
    s5_end <= s4_end;
    s5_fill <= s4_fill;
    s5_last <= s4_last;
    s5_frame <= s4_frame;
    s5_column <= s4_column;
    s5_weights <= s4_weights;
    // n3 of the second word first, then n1 of the first
    swapped_weight <= s4_first ? s3_weights[27:14] : s5_weights[27:14];
  end

  // taps presented by stage 5
  logic        present_inner;
  logic [1:0]  pick_pair;
  logic [1:0]  pick_high;
  logic [1:0]  pick_low;
  logic [9:0]  picked [2];
  logic [9:0]  tap_value [2];

  assign present_inner = s5_second;

  always_comb begin
    pick_pair[0] = present_inner ? choice_two[1] : window_bad[0] && window_bad[1];
    pick_high[0] = present_inner ? choice_two[0] : window_bad[2];
    pick_low[0] = present_inner ? choice_two[0] : window_bad[0];
    pick_pair[1] = present_inner ? choice_one[1] : !(window_bad[3] && window_bad[2]);
    pick_high[1] = present_inner ? choice_one[0] : !window_bad[3];
    pick_low[1] = present_inner ? choice_one[0] : !window_bad[1];
    for (int e = 0; e < 2; e++)
      picked[e] = pick_pair[e] ? (pick_high[e] ? window[3] : window[2]) : (pick_low[e] ? window[1] : window[0]);
    tap_value[0] = present_inner && choice_two[2] ? mean_high : picked[0];
    tap_value[1] = present_inner && choice_one[2] ? mean_low : picked[1];
  end

  // stage 6: operands, stage 7: products, stage 8: sum of both cycles in one adder
  logic signed [10:0] pixel_operand [2];
  logic signed [13:0] weight [2];
  logic signed [24:0] product [2];
  logic signed [26:0] sum;
  logic [3:0]  s6_first;
  logic [3:0]  s6_end;
  logic [3:0]  s6_fill;
  logic [3:0]  s6_last;
  logic [3:0]  s6_valid;
  logic [1:0]  s6_frame [4];
  logic [6:0]  s6_column [4];

  // the operand and product registers are those of the multipliers
  assign weight[0] = $signed(s5_weights[13:0]);
  assign weight[1] = $signed(swapped_weight);

  for (genvar e = 0; e < 2; e++) begin : multiplier
    assign pixel_operand[e] = $signed({1'b0, tap_value[e]});

    dsp_multiply #(.A_WIDTH(14), .B_WIDTH(11)) multiply (
      .clk     (clk),
      .a       (weight[e]),
      .b       (pixel_operand[e]),
      .product (product[e])
    );
  end

  always_ff @(posedge clk)
    sum <= (s6_first[1] ? 27'sd8192 : sum) + 27'(product[0]) + 27'(product[1]);

  // context of stages 6 to 9, index 0 is stage 6; a window without a good tap fills its column, and only the
  // column's last cycle reads the flag
  always_ff @(posedge clk) begin
    if (reset || flush)
      s6_valid <= 4'd0;
    else
      s6_valid <= {s6_valid[2:0], s5_valid};
    s6_first <= {s6_first[2:0], s5_first};
    s6_end <= {s6_end[2:0], s5_end};
    s6_fill <= {s6_fill[2:0], s5_fill || window_empty};
    s6_last <= {s6_last[2:0], s5_last};
    s6_frame[0] <= s5_frame;
    s6_column[0] <= s5_column;
    for (int i = 1; i < 4; i++) begin
      s6_frame[i] <= s6_frame[i - 1];
      s6_column[i] <= s6_column[i - 1];
    end
  end

  // stage 8: the sum holds 2^13 from its first cycle, so the pixel is its clamped top
  logic [7:0]  clamped;
  logic [7:0]  pixel;
  logic        output_valid;

  always_ff @(posedge clk)
    clamped <= sum[26] ? 8'd0 : (sum[25:22] != 4'd0) ? 8'd255 : sum[21:14];

  assign pixel = s6_fill[3] ? fill_value : clamped;
  assign output_valid = s6_valid[3] && s6_end[3];

  logic unused_low;
  assign unused_low = &{1'b0, sum[12:0], s6_first[3:2], s6_first[0]};

  // write queue
  // a row's pixels leave only after the row before it is published, so their slot is the published count
  logic [17:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [17:0] head;
  logic        head_valid;
  logic        accept;
  logic        blocked;
  logic [23:0] row_count;

  assign head = queue[queue_read];
  assign head_valid = queue_count != 5'd0 && !blocked;

  always_comb begin
    own_write_valid = head_valid && head[17:16] == OWN;
    left_write_valid = head_valid && head[17:16] == LEFT;
    right_write_valid = head_valid && head[17:16] == RIGHT;
    {own_write_column, own_write_pixel} = head[15:1];
    {left_write_column, left_write_pixel} = head[15:1];
    {right_write_column, right_write_pixel} = head[15:1];
    own_write_slot = row_count[5:0];
    left_write_slot = row_count[5:0];
    right_write_slot = row_count[5:0];
    case (head[17:16])
      LEFT:    accept = left_write_valid && left_write_ready;
      RIGHT:   accept = right_write_valid && right_write_ready;
      default: accept = own_write_valid && own_write_ready;
    endcase
  end

  always_ff @(posedge clk) begin
    if (output_valid)
      queue[queue_write] <= {s6_frame[3], s6_column[3], pixel, s6_last[3]};
  end

  // counts of one step up or down, in LUTs
  function automatic logic [4:0] count_step(input logic [4:0] value, input logic up, input logic down);
    logic carry;
    carry = up ^ down;
    for (int i = 0; i < 5; i++) begin
      count_step[i] = value[i] ^ carry;
      carry = carry && (value[i] ^ down);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queue_count <= 5'd0;
      occupancy <= 5'd0;
    end else begin
      if (output_valid)
        queue_write <= queue_write + 4'd1;
      if (accept)
        queue_read <= queue_read + 4'd1;
      queue_count <= count_step(queue_count, output_valid, accept);
      occupancy <= count_step(occupancy, issue && !second, accept);
    end
  end

  // publish
  // a row is published once its last pixel is accepted, its flags are written and the buffer queues are empty
  typedef enum logic [1:0] {R_IDLE, R_FLAGS, R_GAP, R_IDLE_WAIT} publish_t;

  publish_t    publish;
  logic [1:0]  gap;
  logic [5:0]  pending_tag;
  logic        pending_fill;
  logic [2:0]  pending_flags;
  logic        pending_degraded_left;
  logic        pending_degraded_right;

  // rows are published in order from 0, so the tag is the low byte of their count
  assign published = row_count[7:0];

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      pending <= 1'b0;
      blocked <= 1'b0;
      publish <= R_IDLE;
      gap <= 2'd0;
      flag_write <= 1'b0;
      left_seam_flag_write <= 1'b0;
      right_seam_flag_write <= 1'b0;
      obs_row <= 1'b0;
      if (reset || swath_start) begin
        row_count <= 24'd0;
      end
    end else begin
      flag_write <= 1'b0;
      left_seam_flag_write <= 1'b0;
      right_seam_flag_write <= 1'b0;
      obs_row <= 1'b0;

      if (last_issue)
        pending <= 1'b1;

      case (publish)
        R_IDLE: begin
          if (accept && head[0]) begin
            blocked <= 1'b1;
            publish <= R_FLAGS;
          end
        end

        R_FLAGS: begin
          flag_write <= 1'b1;
          left_seam_flag_write <= owner_left_seen;
          right_seam_flag_write <= owner_right_seen;
          publish <= R_GAP;
          gap <= 2'd2;
        end

        // write_idle may take two cycles to fall after the last accepted write
        R_GAP: begin
          gap <= gap - 2'd1;
          if (gap == 2'd1)
            publish <= R_IDLE_WAIT;
        end

        R_IDLE_WAIT: begin
          if (write_idle) begin
            row_count <= row_count + 24'd1;
            obs_row <= 1'b1;
            pending <= 1'b0;
            blocked <= 1'b0;
            publish <= R_IDLE;
          end
        end

        default: publish <= R_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (last_issue) begin
      pending_tag <= a_tag;
      pending_fill <= a_fill;
      pending_flags <= a_flags;
      pending_degraded_left <= a_degraded_left;
      pending_degraded_right <= a_degraded_right;
    end
    if (publish == R_FLAGS) begin
      flag_slot <= pending_tag[5:0];
      flags <= pending_flags;
      left_seam_flag_slot <= pending_tag[5:0];
      left_seam_degraded <= pending_degraded_left;
      right_seam_flag_slot <= pending_tag[5:0];
      right_seam_degraded <= pending_degraded_right;
    end
    if (publish == R_IDLE_WAIT) begin
      obs_row_number <= row_count;
      obs_row_fill <= pending_fill;
    end
  end

endmodule
