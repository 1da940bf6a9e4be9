module async_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 16,
  parameter int STAGES = 2,
  parameter bit OUTPUT_STAGE = 1'b0,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [ADDRESS_WIDTH:0] wr_level,

  input  logic                   rd_clk,
  input  logic                   rd_rst,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty,
  output logic [ADDRESS_WIDTH:0] rd_level,
  output logic                   rd_restart
);

  typedef logic [ADDRESS_WIDTH:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[ADDRESS_WIDTH] = value[ADDRESS_WIDTH];
    for (int i = ADDRESS_WIDTH - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // A reset on either side restarts both: the write side stays full and the
  // read side stays empty until both pointers are zero again. A restarting
  // write side shows full with a zero level, which a FIFO that is full of
  // words never shows, so a writer can tell a restart from a lack of room.
  logic wr_clear, wr_freeze, wr_zero;
  logic rd_clear, rd_freeze, rd_zero;

  reset_bridge #(.STAGES(STAGES)) bridge (
    .src_clk    (wr_clk),
    .src_rst    (wr_rst),
    .src_clear  (wr_clear),
    .src_freeze (wr_freeze),
    .src_zero   (wr_zero),
    .dst_clk    (rd_clk),
    .dst_rst    (rd_rst),
    .dst_clear  (rd_clear),
    .dst_freeze (rd_freeze),
    .dst_zero   (rd_zero)
  );

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  pointer_t write_count, write_ahead, write_gray, read_gray_seen, read_gray;
  pointer_t write_count_gray, write_step_gray, read_count_seen;
  pointer_t write_used;
  logic     write_room_full, write_accept;

  sync_bit #(.WIDTH(ADDRESS_WIDTH + 1), .STAGES(STAGES)) read_pointer_view (
    .clk   (wr_clk),
    .rst   (1'b0),
    .clear (wr_clear),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // The far pointer is decoded and compared a cycle after it is seen, so room freed by a
  // read shows a cycle later. Full compares Gray codes, one count ahead when a word goes in.
  // The step leaves out wr_clear, which resets the flag anyway, to keep it off the data input.
  logic write_step;
  assign write_step = wr_en && !write_room_full;

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      read_count_seen <= '0;
      write_room_full <= 1'b0;
    end else begin
      read_count_seen <= from_gray(read_gray_seen);
      write_room_full <= (write_step ? write_step_gray : write_count_gray) ==
                         (read_gray_seen ^ to_gray(pointer_t'(DEPTH)));
    end

  assign write_used   = write_count - read_count_seen;
  assign wr_full      = wr_clear || write_room_full;
  assign wr_level     = wr_clear ? '0 : write_used;
  assign write_accept = write_step && !wr_clear;

  // one incrementer for the count and its Gray step
  always_ff @(posedge wr_clk)
    if (wr_zero) begin
      write_count      <= '0;
      write_ahead      <= pointer_t'(1);
      write_count_gray <= '0;
      write_step_gray  <= to_gray(pointer_t'(1));
    end else if (write_accept) begin
      write_count      <= write_ahead;
      write_ahead      <= write_ahead + 1'b1;
      write_count_gray <= write_step_gray;
      write_step_gray  <= to_gray(write_ahead + 1'b1);
    end

  // The memory is written a cycle after the word is accepted, so that its enable comes
  // straight from a flop. The Gray pointer trails that write by a further cycle, so a word
  // is published only after it is stored, and a reset that lands mid-write can move one bit
  // at most.
  logic                     write_pending;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [WIDTH-1:0]         write_word;
  pointer_t                 written_gray;

  always_ff @(posedge wr_clk) begin
    write_pending <= write_accept;
    write_address <= write_count[ADDRESS_WIDTH-1:0];
    write_word    <= wr_data;
  end

  always_ff @(posedge wr_clk)
    if (write_pending)
      memory[write_address] <= write_word;

  always_ff @(posedge wr_clk)
    if (wr_zero) begin
      written_gray <= '0;
      write_gray   <= '0;
    end else begin
      written_gray <= write_count_gray;
      if (!wr_freeze)
        write_gray <= written_gray;
    end

  // read side
  pointer_t fetch_count, fetch_ahead, fetch_count_gray, fetch_step_gray, write_gray_seen, write_count_seen;
  pointer_t stored;
  logic     head_valid, word_waiting, fetch, take;

  sync_bit #(.WIDTH(ADDRESS_WIDTH + 1), .STAGES(STAGES)) write_pointer_view (
    .clk   (rd_clk),
    .rst   (1'b0),
    .clear (rd_clear),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // as on the write side, a new word shows a cycle after its pointer is seen
  logic fetch_step;
  logic staged_valid;
  logic advance;

  assign fetch_step = word_waiting && (OUTPUT_STAGE ? !staged_valid || advance : !head_valid || rd_en);

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      write_count_seen <= '0;
      word_waiting     <= 1'b0;
    end else begin
      write_count_seen <= from_gray(write_gray_seen);
      word_waiting     <= (fetch_step ? fetch_step_gray : fetch_count_gray) != write_gray_seen;
    end

  assign stored     = write_count_seen - fetch_count;
  assign rd_empty   = rd_clear || !head_valid;
  assign rd_restart = rd_clear;
  assign rd_level = rd_clear ? '0 : stored + pointer_t'(head_valid) + pointer_t'(staged_valid);
  assign take     = rd_en && !rd_empty;
  assign fetch    = fetch_step && !rd_clear;

  always_ff @(posedge rd_clk)
    if (rd_zero) begin
      fetch_count      <= '0;
      fetch_ahead      <= pointer_t'(1);
      fetch_count_gray <= '0;
      fetch_step_gray  <= to_gray(pointer_t'(1));
      read_gray        <= '0;
    end else begin
      if (fetch) begin
        fetch_count      <= fetch_ahead;
        fetch_ahead      <= fetch_ahead + 1'b1;
        fetch_count_gray <= fetch_step_gray;
        fetch_step_gray  <= to_gray(fetch_ahead + 1'b1);
      end
      if (!rd_freeze)
        read_gray <= fetch_count_gray;
    end

  // With OUTPUT_STAGE a block RAM's word waits in a register before it becomes the head, because the RAM's
  // output comes 4.3 ns after the clock and the reader decides on the head in the same cycle.
  if (OUTPUT_STAGE) begin : staged
    logic [WIDTH-1:0] staged_data;

    assign advance = staged_valid && (!head_valid || rd_en);

    always_ff @(posedge rd_clk)
      if (fetch)
        staged_data <= memory[fetch_count[ADDRESS_WIDTH-1:0]];

    always_ff @(posedge rd_clk)
      if (advance)
        rd_data <= staged_data;

    always_ff @(posedge rd_clk)
      if (rd_clear)
        staged_valid <= 1'b0;
      else if (fetch)
        staged_valid <= 1'b1;
      else if (advance)
        staged_valid <= 1'b0;

    always_ff @(posedge rd_clk)
      if (rd_clear)
        head_valid <= 1'b0;
      else if (advance)
        head_valid <= 1'b1;
      else if (take)
        head_valid <= 1'b0;
  end else begin : direct
    assign staged_valid = 1'b0;
    assign advance = 1'b0;

    always_ff @(posedge rd_clk)
      if (fetch)
        rd_data <= memory[fetch_count[ADDRESS_WIDTH-1:0]];

    always_ff @(posedge rd_clk)
      if (rd_clear)
        head_valid <= 1'b0;
      else if (fetch)
        head_valid <= 1'b1;
      else if (take)
        head_valid <= 1'b0;
  end

endmodule
