module pos_link (
    input  logic        pos_clk,
    input  logic        pos_reset,
    input  logic [3:0]  pos_bits,

    input  logic        proc_clk,
    input  logic        proc_reset,
    input  logic [15:0] tbase,

    input  logic        sample_read,
    output logic [71:0] sample_data,
    output logic        sample_empty,
    output logic        locked,
    output logic        sample_overflow,
    output logic        sample_crowded,

    input  logic [1:0]  stat_addr,
    output logic [31:0] stat_data
);

  // two capture cycles to a word
  logic       second;
  logic [3:0] earlier_bits;

  always_ff @(posedge pos_clk) begin
    earlier_bits <= pos_bits;
    if (pos_reset)
      second <= 1'b0;
    else
      second <= !second;
  end

  // word FIFO
  // The reader takes a word in every cycle that one is there, and proc_clk is faster than the
  // word rate, so the FIFO never fills and the writer needs no flow control.
  logic [7:0] word;
  logic       word_empty;
  logic       word_restart;
  logic       write_full;
  logic [4:0] write_level, read_level;

  async_fifo #(.WIDTH(8), .DEPTH(16)) word_fifo (
    .wr_clk     (pos_clk),
    .wr_rst     (pos_reset),
    .wr_en      (second),
    .wr_data    ({earlier_bits, pos_bits}),
    .wr_full    (write_full),
    .wr_level   (write_level),
    .rd_clk     (proc_clk),
    .rd_rst     (proc_reset),
    .rd_en      (1'b1),
    .rd_data    (word),
    .rd_empty   (word_empty),
    .rd_level   (read_level),
    .rd_restart (word_restart)
  );

  // A restart of the word FIFO, after a reset of either side, clears the framer and its counters,
  // so the framer relocks from the hunt and never frames words from both sides of a gap.
  logic clear;

  always_ff @(posedge proc_clk)
    clear <= proc_reset || word_restart;

  // framer
  // The stamp is taken nine cycles back, so that it lies about three cycles before the arrival of
  // the sample's last bit, where the position latency of the cases was set.
  localparam logic [15:0] STAMP_OFFSET = 16'd9;

  logic        rx_write, write_next;
  logic [71:0] rx_data, data_next;
  logic        sample_room;
  logic [31:0] sample_count, error_count, loss_count;

  pos_rx #(.STAMP_OFFSET(STAMP_OFFSET)) receiver (
    .proc_clk     (proc_clk),
    .clear        (clear),
    .word_valid   (!word_empty),
    .word         (word),
    .tbase        (tbase),
    .sample_room  (sample_room),
    .sample_write (rx_write),
    .sample_data  (rx_data),
    .sample_write_next (write_next),
    .sample_data_next  (data_next),
    .locked       (locked),
    .overflow     (sample_overflow),
    .sample_count (sample_count),
    .error_count  (error_count),
    .loss_count   (loss_count)
  );

  // sample FIFO, 512 words in block RAM
  // The framer's write is taken a cycle ahead, so that the head, the RAM's output register, loads a sample that
  // finds the FIFO empty in the cycle in which a register after the framer would show it.
  (* no_rw_check *)
  logic [71:0] samples [512];
  logic [9:0]  written, fetched, stored;
  logic        head_valid;
  logic        fetch;

  assign stored       = written - fetched;
  assign sample_room  = stored != 10'd512;
  assign fetch        = stored != 10'd0 && (!head_valid || sample_read);
  assign sample_empty = !head_valid;

  always_ff @(posedge proc_clk)
    if (write_next)
      samples[written[8:0]] <= data_next;

  always_ff @(posedge proc_clk)
    if (fetch)
      sample_data <= samples[fetched[8:0]];

  always_ff @(posedge proc_clk)
    if (proc_reset) begin
      written    <= '0;
      fetched    <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write_next)
        written <= written + 10'd1;
      if (fetch)
        fetched <= fetched + 10'd1;
      if (fetch)
        head_valid <= 1'b1;
      else if (sample_read)
        head_valid <= 1'b0;
    end

  // 448 samples or more wait, which ends a relock's wait in the interpolator
  always_ff @(posedge proc_clk)
    sample_crowded <= stored >= 10'd448;

  // counter reads for the register bank
  always_ff @(posedge proc_clk)
    case (stat_addr)
      2'd0:    stat_data <= sample_count;
      2'd1:    stat_data <= error_count;
      2'd2:    stat_data <= loss_count;
      default: stat_data <= '0;
    endcase

  logic unused;
  assign unused = &{1'b0, write_full, write_level, read_level, rx_write, rx_data};

endmodule
