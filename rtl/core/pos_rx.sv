module pos_rx #(
  parameter logic [15:0] STAMP_OFFSET = 16'd0
) (
    input  logic        proc_clk,
    input  logic        clear,
    input  logic        word_valid,
    input  logic [7:0]  word,
    input  logic [15:0] tbase,

    input  logic        sample_room,
    output logic        sample_write,
    output logic [71:0] sample_data,
    // the same write a cycle ahead, for a FIFO in block RAM
    output logic        sample_write_next,
    output logic [71:0] sample_data_next,

    output logic        locked,
    output logic        overflow,
    output logic [31:0] sample_count,
    output logic [31:0] error_count,
    output logic [31:0] loss_count
);

  localparam logic [7:0] SYNC = 8'hB5;

  typedef enum logic [1:0] {HUNT = 2'b00, CONFIRM = 2'b01, LOCK = 2'b10} mode_t;

  function automatic logic [15:0] crc64(input logic [15:0] start, input logic [63:0] data);
    logic [15:0] c;
    c = start;
    for (int i = 63; i >= 0; i--)
      c = {c[14:0], 1'b0} ^ ({16{c[15] ^ data[i]}} & 16'h1021);
    return c;
  endfunction

  // bits of the sample that each CRC bit sums
  function automatic logic [16*64-1:0] crc_masks();
    logic [16*64-1:0] masks;
    logic [15:0]       c;
    for (int i = 0; i < 64; i++) begin
      c = crc64(16'h0000, 64'd1 << i);
      for (int j = 0; j < 16; j++)
        masks[64*j+i] = c[j];
    end
    return masks;
  endfunction

  // The CRC over bits 79:16 is linear in the bits apart from its start value, so each bit is the
  // parity of a fixed set of sample bits, against the CRC of a zero sample. Written as parities,
  // each maps to a balanced tree of three LUT levels.
  localparam logic [15:0]      CRC_OF_ZERO = crc64(16'hFFFF, 64'd0);
  localparam logic [16*64-1:0] CRC_MASKS   = crc_masks();

  // lanes of a word, earliest bit first
  // The earlier pos_clk cycle is in bits 7:4, and lane i gives bits 2i + 1 and 2i of each cycle.
  logic [3:0] upper_bits, lower_bits;

  assign upper_bits = {word[5], word[4], word[1], word[0]};
  assign lower_bits = {word[7], word[6], word[3], word[2]};

  // raw bits per lane, the word being taken at the bottom
  logic [38:0] raw_upper, raw_lower;
  logic [42:0] next_upper, next_lower;
  logic [39:0] window_upper, window_lower;
  logic [1:0]  slip;

  assign next_upper = {raw_upper, upper_bits};
  assign next_lower = {raw_lower, lower_bits};

  always_ff @(posedge proc_clk) begin
    if (clear) begin
      raw_upper <= '0;
      raw_lower <= '0;
    end else if (word_valid) begin
      raw_upper <= next_upper[38:0];
      raw_lower <= next_lower[38:0];
    end
  end

  // slip s takes the window s bits before the latest bit
  assign window_upper = next_upper[6'(slip) +: 40];
  assign window_lower = next_lower[6'(slip) +: 40];

  // sample window, taken with the word that completes it and checked in two cycles
  mode_t       mode;
  logic [3:0]  until_snap;
  logic        skip;
  logic        counted;
  logic        snap;
  logic [79:0] sample;
  logic [15:0] sample_stamp;
  logic        taken;
  logic        checked;
  logic        sync_ok;
  logic [15:0] crc;
  logic        verdict_valid;
  logic        verdict_good;

  assign counted = word_valid && !skip;
  assign snap    = counted && until_snap == 4'd0;

  always_ff @(posedge proc_clk)
    if (snap) begin
      sample       <= {window_upper, window_lower};
      sample_stamp <= tbase - STAMP_OFFSET;
    end

  always_ff @(posedge proc_clk) begin
    if (clear) begin
      taken         <= 1'b0;
      checked       <= 1'b0;
      sync_ok       <= 1'b0;
      crc           <= '0;
      verdict_valid <= 1'b0;
      verdict_good  <= 1'b0;
    end else begin
      taken         <= snap;
      sync_ok       <= sample[79:72] == SYNC;
      for (int j = 0; j < 16; j++)
        crc[j] <= CRC_OF_ZERO[j] ^ (^(sample[79:16] & CRC_MASKS[64*j +: 64]));
      checked       <= taken;
      verdict_valid <= checked;
      verdict_good  <= sync_ok && crc == sample[15:0];
    end
  end

  // framing, lock and sample writes
  logic [1:0] miss_run;
  logic [3:0] expected_counter;
  logic [3:0] counter_gap;
  logic [3:0] gap_pending;
  logic [2:0] count_event;
  logic       hold;
  assign counter_gap = sample[71:68] - expected_counter;

  // A window's verdict arrives three cycles after the word that completed it, so at most three
  // words later, and a failed trial can still move the next window one bit later. From slip 0
  // that is slip 3 one word later, so the next word is not counted.
  assign hold = verdict_valid && !verdict_good && slip == 2'd0 && mode != LOCK;

  always_ff @(posedge proc_clk) begin
    if (clear) begin
      mode             <= HUNT;
      slip             <= 2'd0;
      until_snap       <= 4'd9;
      skip             <= 1'b0;
      miss_run         <= '0;
      expected_counter <= '0;
      gap_pending      <= '0;
      count_event      <= '0;
      sample_write     <= 1'b0;
      sample_data      <= '0;
      overflow         <= 1'b0;
    end else begin
      sample_write <= 1'b0;
      overflow     <= 1'b0;
      count_event  <= '0;
      sample_data  <= {sample_stamp, sample[71:16]};

      if (counted)
        until_snap <= until_snap == 4'd0 ? 4'd9 : until_snap - 4'd1;
      if (hold)
        skip <= 1'b1;
      else if (word_valid)
        skip <= 1'b0;

      // a counter gap is counted one missed sample per cycle
      if (gap_pending != 4'd0) begin
        gap_pending    <= gap_pending - 4'd1;
        count_event[1] <= 1'b1;
      end

      if (verdict_valid) begin
        case (mode)
          HUNT:
            if (verdict_good) begin
              mode <= CONFIRM;
            end else begin
              slip <= slip - 2'd1;
            end
          CONFIRM:
            if (verdict_good) begin
              mode     <= LOCK;
              miss_run <= '0;
            end else begin
              mode <= HUNT;
              slip <= slip - 2'd1;
            end
          default:
            if (verdict_good) begin
              miss_run    <= '0;
              gap_pending <= counter_gap;
            end else begin
              count_event[1] <= 1'b1;
              miss_run       <= miss_run + 2'd1;
              if (miss_run == 2'd3) begin
                mode           <= HUNT;
                count_event[2] <= 1'b1;
              end
            end
        endcase

        if (verdict_good)
          expected_counter <= sample[71:68] + 4'd1;
        else
          expected_counter <= expected_counter + 4'd1;

        if (verdict_good && mode != HUNT) begin
          count_event[0] <= 1'b1;
          if (sample_room)
            sample_write <= 1'b1;
          else
            overflow <= 1'b1;
        end
      end
    end
  end

  // event counters: good samples, bad or missed samples, losses
  logic [31:0] count [3];

  always_ff @(posedge proc_clk)
    for (int i = 0; i < 3; i++)
      if (clear)
        count[i] <= '0;
      else if (count_event[i])
        count[i] <= count[i] + 32'd1;

  assign sample_count = count[0];
  assign error_count  = count[1];
  assign loss_count   = count[2];

  assign locked = mode[1];

  assign sample_write_next = !clear && verdict_valid && verdict_good && mode != HUNT && sample_room;
  assign sample_data_next  = {sample_stamp, sample[71:16]};

endmodule
