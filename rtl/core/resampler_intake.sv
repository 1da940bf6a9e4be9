module resampler_intake (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] tbase,
  input  logic [9:0]  offset,
  input  logic [15:0] gain,
  input  logic        link_ok,
  input  logic        swath_start,

  input  logic        sender_reset,
  input  logic [17:0] line_word,
  input  logic        line_valid,
  output logic        header_taken,

  output logic        query_valid,
  output logic [15:0] query_stamp,
  input  logic        query_ready,
  input  logic        answer_valid,
  input  logic [25:0] answer_y,
  input  logic [25:0] answer_x,
  input  logic        answer_invalid,

  output logic        history_write,
  output logic [9:0]  history_address,
  output logic [9:0]  history_data,

  input  logic [2:0]  line_slot,
  output logic [25:0] line_y,
  output logic [9:0]  line_dx8,
  output logic        line_clamped,
  output logic [7:0]  line_bad,
  output logic [7:0]  line_position_invalid,

  output logic [7:0]  line_done,
  output logic [7:0]  history_start,
  output logic        history_valid,
  output logic        history_restart,

  input  logic        protect_valid,
  input  logic [7:0]  protect_base,
  output logic        history_overflow,

  output logic        obs_line,
  output logic [31:0] obs_line_stamp,
  output logic [9:0]  obs_line_number,
  output logic        obs_line_crc_ok,
  output logic        obs_line_first
);

  localparam logic [1:0] PIXEL = 2'b00;
  localparam logic [1:0] HEADER = 2'b01;
  localparam logic [1:0] TRAILER = 2'b10;
  localparam int CLOSE_DELAY = 4;

  // line state
  logic [7:0]  line_head;
  logic        in_line;
  logic [7:0]  column;
  logic        awaiting_answer;
  logic        answered;
  logic        drop_answer;
  logic        closed;
  logic        candidate;
  logic        restart_pending;
  logic [31:0] line_stamp;
  logic [CLOSE_DELAY-1:0] closing;
  logic [CLOSE_DELAY*12-1:0] close_info;

  logic [17:0] fifo_data;
  logic        fifo_read;
  logic        arrived;
  logic        waiting;
  logic        sender_reset_seen;
  logic [1:0]  kind;
  logic        word_valid;
  logic [7:0]  protect_ahead;
  logic        overflow_stall;
  logic        take_header;
  logic        take_pixel;
  logic        cut;
  logic        close_now;
  logic        close_bad;
  logic        close_first;
  logic [9:0]  close_number;
  logic        stamp_borrow;

  // line FIFO words in the strip
  // Every word but a header is taken in the cycle it arrives. The sender sends nothing after a header until
  // header_taken returns, so a waiting header stays in fifo_data. No word is taken while the sender's reset is
  // seen, because the sender starts again with its credit.
  always_ff @(posedge clk) begin
    fifo_data <= line_word;
    arrived <= line_valid;
    sender_reset_seen <= sender_reset;
  end

  assign word_valid = (arrived || waiting) && !reset && !sender_reset_seen;

  always_ff @(posedge clk) begin
    waiting <= word_valid && !fifo_read;
    header_taken <= take_header;
  end

  assign kind = fifo_data[17:16];
  assign protect_ahead = line_head - protect_base;

  // the slot of the next line still holds line line_head - 7, which a row in flight needs (k - 2 on) while
  // line_head - k, as a byte, lies from 5 to 124; the stall is registered, which is safe because a header
  // is never taken in the cycle after another
  always_ff @(posedge clk)
    overflow_stall <= reset || (protect_valid && !protect_ahead[7] && (protect_ahead[6:3] != 4'd0
                                || (protect_ahead[2] && protect_ahead[1:0] != 2'd0))
                                && !(protect_ahead[6:2] == 5'h1F && protect_ahead[1:0] != 2'd0));

  assign take_header = word_valid && kind == HEADER && !in_line && closing == '0 && !closed
                    && !awaiting_answer && !query_valid && !overflow_stall;
  assign take_pixel = word_valid && kind == PIXEL;

  // a line cut short by a receive reset is dropped whole, so its slot and number go to the next line
  // and a late answer to its query is discarded
  assign cut = word_valid && kind == HEADER && in_line;

  always_comb begin
    fifo_read = 1'b0;
    close_now = 1'b0;
    close_bad = 1'b0;
    close_first = 1'b0;
    close_number = 10'd0;
    if (word_valid) begin
      case (kind)
        HEADER: fifo_read = take_header;
        PIXEL: fifo_read = 1'b1;
        TRAILER: begin
          fifo_read = 1'b1;
          if (in_line) begin
            close_now = 1'b1;
            close_bad = !fifo_data[15] || column != 8'd128;
            close_first = fifo_data[14];
            close_number = fifo_data[9:0];
          end
        end
        default: fifo_read = 1'b1;
      endcase
    end
  end

  // the stamp is less than 32,768 cycles old, so it lies above tbase's low half, and the upper half is one
  // less than tbase's, exactly when its top bit is set and tbase's is not
  assign stamp_borrow = fifo_data[15] && !tbase[15];

  logic unused_time;
  assign unused_time = &{1'b0, tbase[14:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      line_head <= 8'd0;
      in_line <= 1'b0;
      column <= 8'd0;
      query_valid <= 1'b0;
      awaiting_answer <= 1'b0;
      drop_answer <= 1'b0;
      candidate <= 1'b0;
      restart_pending <= 1'b0;
      closing <= '0;
    end else begin
      if (query_valid && query_ready)
        query_valid <= 1'b0;
      if (answer_valid)
        awaiting_answer <= 1'b0;
      if (swath_start)
        restart_pending <= 1'b1;

      // cut line
      if (answer_valid)
        drop_answer <= 1'b0;
      // a cut line steps the head back, a header forward
      if (cut || take_header)
        line_head <= line_head + (cut ? 8'hFF : 8'h01);
      if (cut) begin
        if (candidate)
          restart_pending <= 1'b1;
        if (awaiting_answer && !answer_valid)
          drop_answer <= 1'b1;
      end

      if (take_header) begin
        in_line <= 1'b1;
        column <= 8'd0;
        query_valid <= 1'b1;
        query_stamp <= fifo_data[15:0];
        awaiting_answer <= 1'b1;
        line_stamp <= {tbase[31:16] - 16'(stamp_borrow), fifo_data[15:0]};
        candidate <= restart_pending || swath_start;
        restart_pending <= 1'b0;
      end else begin
        if (swath_start)
          candidate <= 1'b0;
        if (take_pixel && in_line && column != 8'd128)
          column <= column + 8'd1;
      end

      if (close_now || cut)
        in_line <= 1'b0;
      closing <= {closing[CLOSE_DELAY-2:0], close_now};
      close_info <= {close_info[(CLOSE_DELAY-1)*12-1:0], close_bad, close_first, close_number};
    end
  end

  // correction
  logic        correct_valid [3];
  logic [9:0]  correct_address [2];
  logic signed [10:0] difference;
  logic signed [16:0] gain_operand;
  logic signed [27:0] product;
  logic signed [14:0] rounded;

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_valid[0] <= 1'b0;
      correct_valid[1] <= 1'b0;
    end else begin
      correct_valid[0] <= take_pixel && in_line && column != 8'd128;
      correct_valid[1] <= correct_valid[0];
    end
    correct_address[0] <= {line_head[2:0], column[6:0]};
    correct_address[1] <= correct_address[0];
  end

  // gain passes the multiplier's B register, a cycle behind the gain input, which is safe because it
  // changes only at START, at least two cycles before swath_start drops the history
  assign difference = $signed({1'b0, fifo_data[9:0]}) - $signed({1'b0, offset});
  assign gain_operand = $signed({1'b0, gain});

  dsp_multiply #(.A_WIDTH(11), .B_WIDTH(17)) multiply (
    .clk     (clk),
    .a       (difference),
    .b       (gain_operand),
    .product (product)
  );

  assign rounded = 15'($signed(product[27:14])) + 15'(product[13]);

  logic unused_product;
  assign unused_product = &{1'b0, product[12:0]};

  always_ff @(posedge clk) begin
    if (reset)
      history_write <= 1'b0;
    else
      history_write <= correct_valid[1];
    history_address <= correct_address[1];
    if (rounded[14])
      history_data <= 10'd0;
    else if (rounded[13:10] != 4'd0)
      history_data <= 10'd1023;
    else
      history_data <= rounded[9:0];
  end

  // answers
  logic        answer_seen;
  logic [25:0] answer_y_held;
  logic [25:7] answer_x_held;
  logic        answer_invalid_held;
  logic [9:0]  shift_raw;
  logic signed [9:0]  shift;
  logic        shift_high;
  logic        shift_low;
  logic [2:0]  answer_slot;

  always_ff @(posedge clk) begin
    if (reset)
      answer_seen <= 1'b0;
    else
      answer_seen <= answer_valid && !drop_answer && !cut;
    answer_y_held <= answer_y;
    answer_x_held <= answer_x[25:7];
    answer_invalid_held <= answer_invalid;
    if (answer_valid)
      answer_slot <= line_head[2:0];
  end

  // dx8 = (x + 128) >> 8 is x[25:8] + x[7]; only its low 10 bits are formed, and the clamp tests x[25:8]
  // against 511 and -512 with the rounding bit
  assign shift_raw = answer_x_held[17:8] + 10'(answer_x_held[7]);

  logic unused_x;
  assign unused_x = &{1'b0, answer_x[6:0]};
  assign shift_high = !answer_x_held[25] && (answer_x_held[24:17] != 8'd0
                                             || (answer_x_held[16:8] == 9'h1FF && answer_x_held[7]));
  assign shift_low = answer_x_held[25] && (answer_x_held[24:17] != 8'hFF
                                           || (answer_x_held[16:8] == 9'd0 && !answer_x_held[7]));
  assign shift = shift_high ? 10'sd511 : shift_low ? -10'sd511 : shift_raw[9:0];

  // line table
  (* no_rw_check *)
  logic [36:0] table_entry [0:7];

  always_ff @(posedge clk)
    if (answer_seen)
      table_entry[answer_slot] <= {answer_y_held, shift, shift_high || shift_low};

  assign {line_y, line_dx8, line_clamped} = table_entry[line_slot];

  // line completion
  logic [11:0] closed_info;

  assign closed_info = close_info[(CLOSE_DELAY-1)*12 +: 12];

  always_ff @(posedge clk) begin
    if (reset) begin
      answered <= 1'b0;
      closed <= 1'b0;
      line_done <= 8'd0;
      line_bad <= 8'd0;
      line_position_invalid <= 8'd0;
      history_start <= 8'd0;
      history_valid <= 1'b0;
      history_restart <= 1'b0;
      obs_line <= 1'b0;
    end else begin
      history_restart <= 1'b0;
      obs_line <= 1'b0;

      if (answer_seen) begin
        answered <= 1'b1;
        line_position_invalid[answer_slot] <= answer_invalid_held;
      end

      if (closing[CLOSE_DELAY-1]) begin
        closed <= 1'b1;
        line_bad[line_head[2:0]] <= closed_info[11];
        obs_line <= 1'b1;
        obs_line_stamp <= line_stamp;
        obs_line_number <= closed_info[9:0];
        obs_line_crc_ok <= !closed_info[11];
        obs_line_first <= 1'b0;
        if ((candidate || closed_info[10]) && link_ok) begin
          obs_line_first <= 1'b1;
          history_start <= line_head;
          history_valid <= 1'b1;
          history_restart <= 1'b1;
        end
      end

      if (closed && answered) begin
        line_done <= line_head;
        closed <= 1'b0;
        answered <= 1'b0;
      end

      if (cut)
        answered <= 1'b0;

      if (!link_ok || swath_start)
        history_valid <= 1'b0;
    end
  end

  // overflow pulse at the start of each stall
  logic stalled;

  always_ff @(posedge clk) begin
    if (reset) begin
      stalled <= 1'b0;
      history_overflow <= 1'b0;
    end else begin
      stalled <= word_valid && kind == HEADER && overflow_stall;
      history_overflow <= word_valid && kind == HEADER && overflow_stall && !stalled;
    end
  end

endmodule
