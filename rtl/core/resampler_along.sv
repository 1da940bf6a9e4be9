module resampler_along #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        beat,
  input  logic [9:0]  pixel_slope,
  input  logic        map_write,
  input  logic [3:0]  map_address,
  input  logic [7:0]  map_data,
  input  logic        owner_left,
  input  logic        owner_right,
  input  logic        link_ok,
  input  logic        history_valid,

  input  logic        row_valid,
  input  logic [7:0]  row_tag,
  input  logic [7:0]  row_tag_next,
  input  logic        row_fill,
  input  logic [7:0]  row_base,
  input  logic [15:0] row_fraction,
  input  logic [9:0]  row_shift,
  input  logic [2:0]  row_flags,
  output logic        row_take,

  input  logic        across_ready,
  output logic        push,
  output logic [7:0]  push_tag,
  output logic        push_fill,
  output logic [9:0]  push_shift,
  output logic [2:0]  push_flags,
  output logic        push_buffer,
  output logic        done,

  output logic [9:0]  history_address_a,
  output logic [9:0]  history_address_b,
  input  logic [9:0]  history_data_a,
  input  logic [9:0]  history_data_b,

  output logic [6:0]  weight_address,
  input  logic [17:0] weight_word,

  output logic        rowbuf_write,
  output logic [8:0]  rowbuf_address,
  output logic [10:0] rowbuf_data,

  output logic        left_halo_write,
  output logic [9:0]  left_halo_address,
  output logic [17:0] left_halo_data,
  output logic        right_halo_write,
  output logic [9:0]  right_halo_address,
  output logic [17:0] right_halo_data,

  output logic [7:0]  next_row,
  output logic        live,
  output logic        busy,
  output logic [7:0]  busy_base
);

  localparam bit HALO_LEFT = INDEX != 0;
  localparam bit HALO_RIGHT = INDEX != 15;

  typedef enum logic [1:0] {IDLE, RUN, DRAIN} state_t;

  state_t      state;
  logic [5:0]  row;
  logic [7:0]  row_after;
  logic [7:0]  base;
  logic        buffer;
  logic signed [17:0] position;
  logic [6:0]  column;
  logic        second;
  logic [7:0]  tap_base;
  logic [6:0]  drain;
  logic        normal;
  logic        finished;

  logic        issue;
  logic        start;

  assign start = state == IDLE && row_valid && across_ready;
  assign row_take = start;
  assign issue = state == RUN && (second || !beat);
  assign busy = state != IDLE && normal;
  assign busy_base = base;

  // columns start on beat 0, so along pixels are written on beat 1 and the seam copies on beat 0
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state <= IDLE;
      buffer <= 1'b0;
      push <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      push <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            push <= 1'b1;
            if (row_fill || !link_ok || !history_valid)
              state <= DRAIN;
            else
              state <= RUN;
          end
        end

        RUN: begin
          if (issue && second && column == 7'd127)
            state <= DRAIN;
        end

        // counted from the last issue, the last pixel and its halo word are written in cycle 6, and the row
        // buffer is reported complete and next_row moves in cycle 7; drain holds one bit, and the row ends when
        // that bit reaches bit 6
        DRAIN: begin
          if (drain[6]) begin
            done <= 1'b1;
            state <= IDLE;
            finished <= 1'b1;
            buffer <= !buffer;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The row's values load in every idle cycle, so the take of a row, which waits on the sequencer and the
  // across pass, enables none of them. Outside IDLE they are read only after a take.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        row <= row_tag[5:0];
        row_after <= row_tag_next;
        base <= row_base;
        position <= $signed({2'b00, row_fraction});
        column <= 7'd0;
        second <= 1'b0;
        normal <= !row_fill && link_ok && history_valid;
        push_tag <= row_tag;
        push_fill <= row_fill || !link_ok || !history_valid;
        push_shift <= row_shift;
        push_flags <= (row_fill || !link_ok || !history_valid) ? 3'b001 : row_flags;
        push_buffer <= buffer;
        drain <= 7'b1000000;
      end

      RUN: begin
        if (issue) begin
          second <= !second;
          if (second) begin
            position <= position - $signed({8'd0, pixel_slope});
            column <= column + 7'd1;
            drain <= 7'b0000001;
          end
        end
      end

      DRAIN: drain <= drain << 1;

      default: ;
    endcase
  end

  // a row in progress keeps the resampler live until its halo entries are written
  always_ff @(posedge clk) begin
    if (reset)
      live <= 1'b0;
    else
      live <= link_ok || (state != IDLE && normal);
  end

  always_ff @(posedge clk) begin
    if (reset || flush)
      next_row <= 8'd0;
    else if (finished)
      next_row <= row_after;
  end

  // tap addresses
  // uc < 0 takes base line k - 1, and the phase is the low 16 bits of uc in both cases; the first cycle
  // reads lines base - 1 and base with word 2p of the phase, the second base + 1 and base + 2 with 2p + 1
  logic [7:0] tap_line;

  assign tap_line = base - {7'd0, position[17]};
  assign weight_address = {position[15:10], second};

  always_comb begin
    if (!second) begin
      history_address_a = {3'(tap_line - 8'd1), column};
      history_address_b = {tap_line[2:0], column};
    end else begin
      history_address_a = {3'(tap_base + 8'd1), column};
      history_address_b = {3'(tap_base + 8'd2), column};
    end
  end

  always_ff @(posedge clk)
    if (issue && !second)
      tap_base <= tap_line;

  // pipeline
  // with W1 = 4096 - W0 - W2 - W3 the sum is 4096 t1 + W0 (t0 - t1) + W2 (t2 - t1) + W3 (t3 - t1), so W1 is
  // never formed; multiplier B takes 4096 t1 in the first cycle, and one three-input adder takes the
  // products of both cycles with the rounding constant 2^11
  // t2 follows t0 in the same register, so one subtractor forms t0 - t1 and then t2 - t1; t3 is cleared
  // while t0 and t1 are loaded, so the other forms -t1 for a weight of -4096 and then t3 - t1
  logic [6:0]  stage;
  logic [9:0]  tap_even;
  logic [9:0]  tap_one;
  logic [9:0]  tap_three;
  logic [17:0] first_word;
  logic signed [12:0] inner_weight;
  logic signed [13:0] outer_weight;
  logic signed [13:0] weight [2];
  logic signed [10:0] difference [2];
  logic signed [24:0] product [2];
  logic signed [23:0] sum;
  logic [9:0]  value;
  logic [6:0]  write_column;

  always_ff @(posedge clk) begin
    if (reset || flush)
      stage <= 7'd0;
    else
      stage <= {stage[5:0], issue && !second};
  end

  always_ff @(posedge clk) begin
    if (stage[0] || stage[1])
      tap_even <= history_data_a;
    if (stage[0]) begin
      tap_one <= history_data_b;
      first_word <= weight_word;
    end
    if (stage[0])
      tap_three <= 10'd0;
    else if (stage[1])
      tap_three <= history_data_b;
    if (stage[1])
      inner_weight <= $signed({weight_word[4:0], first_word[17:10]});
  end

  // the -4096 of the first cycle is loaded a cycle ahead, so that multiplier B's operand needs no select in
  // front of the block
  always_ff @(posedge clk)
    if (stage[0])
      outer_weight <= -14'sd4096;
    else if (stage[1])
      outer_weight <= 14'($signed(weight_word[14:5]));

  // the operand and product registers are those of the multipliers
  assign difference[0] = $signed({1'b0, tap_even}) - $signed({1'b0, tap_one});
  assign difference[1] = $signed({1'b0, tap_three}) - $signed({1'b0, tap_one});
  assign weight[0] = stage[1] ? 14'($signed(first_word[9:0])) : 14'(inner_weight);
  assign weight[1] = outer_weight;

  for (genvar e = 0; e < 2; e++) begin : multiplier
    dsp_multiply #(.A_WIDTH(14), .B_WIDTH(11)) multiply (
      .clk     (clk),
      .a       (weight[e]),
      .b       (difference[e]),
      .product (product[e])
    );
  end

  always_ff @(posedge clk) begin
    sum <= (stage[3] ? 24'sd2048 : sum) + 24'(product[0]) + 24'(product[1]);
    value <= sum[23] ? 10'd0 : sum[22] ? 10'd1023 : sum[21:12];
  end

  logic unused_sum;
  assign unused_sum = &{1'b0, sum[11:0], product[0][24], product[1][24]};

  always_ff @(posedge clk) begin
    if (reset || flush)
      write_column <= 7'd0;
    else if (stage[6])
      write_column <= write_column + 7'd1;
  end

  // bad-column map in force, one byte for every eight columns
  // The map powers up all good, so a strip that has seen no copy marks no column. The bit of the column being
  // written is registered a cycle ahead, which is exact because write_column steps at least a cycle before
  // every write.
  logic [7:0] bad_map [16];
  logic [7:0] map_word;
  logic       write_bad;

  initial
    for (int i = 0; i < 16; i++)
      bad_map[i] = 8'd0;

  always_ff @(posedge clk)
    if (map_write)
      bad_map[map_address] <= map_data;

  assign map_word = bad_map[write_column[6:3]];

  always_ff @(posedge clk)
    write_bad <= map_word[write_column[2:0]];

  assign rowbuf_write = stage[6];
  // place m + 8, with the carry into bit 7 found by a compare
  assign rowbuf_address = {buffer, write_column[6:3] == 4'hF, write_column[6:3] + 4'd1, write_column[2:0]};
  assign rowbuf_data = {write_bad, value};

  // halo entries
  // the head word goes out when the row starts, filled rows included, and pixel i nearest the seam as word
  // 2 + i as it is written, columns 0 to 5 for the left seam and 127 down to 122 for the right one
  logic        head_write;
  logic [17:0] head_word;
  logic        pixel_left;
  logic        pixel_right;
  logic [2:0]  pixel_index;
  logic [2:0]  halo_word;
  logic [9:0]  halo_address;
  logic [17:0] halo_data;

  always_ff @(posedge clk) begin
    if (reset || flush)
      head_write <= 1'b0;
    else
      head_write <= start;
    if (state == IDLE)
      head_word <= {1'b1, row_fill || !link_ok || !history_valid, row_tag[7:6],
                    (row_fill || !link_ok || !history_valid) ? 3'b100 : {row_flags[0], row_flags[1], row_flags[2]},
                    1'b0, (row_fill || !link_ok || !history_valid) ? 10'd0 : row_shift};
  end

  assign pixel_left = stage[6] && write_column[6:3] == 4'd0 && write_column[2:1] != 2'd3;
  assign pixel_right = stage[6] && write_column[6:3] == 4'hF && write_column[2:1] != 2'd0;
  assign pixel_index = write_column[6] ? ~write_column[2:0] : write_column[2:0];
  assign halo_word = head_write ? 3'd1 : pixel_index + 3'd2;
  assign halo_address = {1'b1, halo_word, row};
  assign halo_data = head_write ? head_word : {7'd0, write_bad, value};

  always_comb begin
    left_halo_write = HALO_LEFT && !owner_left && (head_write || pixel_left);
    right_halo_write = HALO_RIGHT && !owner_right && (head_write || pixel_right);
    left_halo_address = halo_address;
    left_halo_data = halo_data;
    right_halo_address = halo_address;
    right_halo_data = halo_data;
  end

endmodule
