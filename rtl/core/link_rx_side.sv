module link_rx_side (
    input  logic            rx_clk,
    input  logic            rx_reset,
    input  logic [31:0]     rx_bits,

    input  logic            proc_clk,
    input  logic            proc_reset,
    input  logic [15:0]     tbase,

    input  logic [7:0]      intake_reset,
    output logic [8*18-1:0] line_word,
    output logic [7:0]      line_valid,
    input  logic [7:0]      header_taken,

    output logic [7:0]      locked,
    output logic [7:0]      lost,

    input  logic [2:0]      scan_link,
    output logic [19:0]     scan_counts
);

  // time base into the receive clock
  logic [15:0] stamp;
  logic        stamp_valid;

  sync_gray #(.WIDTH(16)) time_base (
    .src_clk   (proc_clk),
    .src_rst   (proc_reset),
    .src_value (tbase),
    .dst_clk   (rx_clk),
    .dst_rst   (rx_reset),
    .dst_value (stamp),
    .dst_valid (stamp_valid)
  );

  // receivers and line FIFOs
  logic [7:0]  rx_locked, rx_lost;
  logic [19:0] counts [8];

  for (genvar b = 0; b < 8; b++) begin : beamlet
    logic        fifo_write;
    logic [17:0] fifo_write_data;
    logic        fifo_read;
    logic [17:0] fifo_data;
    logic        fifo_empty;
    logic        fifo_full;
    logic [10:0] fifo_level;
    logic        fifo_room;
    logic        fifo_ready;
    logic        fifo_open;
    logic [10:0] fifo_read_level;
    logic        fifo_restart;
    logic [3:0]  offset;
    logic        overflow;

    // The FIFO state reaches the receiver a cycle late and the room flag two cycles late, and the
    // receiver checks the room a cycle after that. Room means space for a line and one word more
    // (a level of at most 893), for the trailer of the line before, the only word that can be
    // written meanwhile. A full FIFO inside a line means that its write side is restarting. A line
    // refused while the FIFO or the time base restarts is not an overflow, because the logic behind
    // the FIFO is in reset. The restart shows as full with a zero level.
    //
    // The level comes from a carry chain in the FIFO, so the compare with 893 (01101111101) is
    // split into three terms registered beside the chain and joined a cycle later. A FIFO that is
    // full of words has a level of exactly 1024, so full without bit 10 is the restart.
    logic level_below_896, level_upper_ones, level_lower_ones;

    always_ff @(posedge rx_clk) begin
      level_below_896  <= !fifo_level[10] && !(fifo_level[9] && fifo_level[8] && fifo_level[7]);
      level_upper_ones <= fifo_level[9] && fifo_level[8] && fifo_level[6] && fifo_level[5];
      level_lower_ones <= &fifo_level[4:1];
      fifo_room        <= level_below_896 && !(level_upper_ones && level_lower_ones);
      fifo_ready       <= !fifo_full && stamp_valid;
      fifo_open        <= !(fifo_full && !fifo_level[10]) && stamp_valid;
    end

    link_rx receiver (
      .rx_clk          (rx_clk),
      .rx_reset        (rx_reset),
      .bits            (rx_bits[4*b +: 4]),
      .stamp           (stamp),
      .fifo_ready      (fifo_ready),
      .fifo_open       (fifo_open),
      .fifo_room       (fifo_room),
      .fifo_write      (fifo_write),
      .fifo_data       (fifo_write_data),
      .locked          (rx_locked[b]),
      .lost            (rx_lost[b]),
      .overflow        (overflow),
      .offset          (offset),
      .line_count      (counts[b][3:0]),
      .crc_error_count (counts[b][7:4]),
      .loss_count      (counts[b][11:8]),
      .overflow_count  (counts[b][15:12])
    );

    assign counts[b][19:16] = offset;

    async_fifo #(.WIDTH(18), .DEPTH(1024), .OUTPUT_STAGE(1'b1)) line_fifo (
      .wr_clk     (rx_clk),
      .wr_rst     (rx_reset),
      .wr_en      (fifo_write),
      .wr_data    (fifo_write_data),
      .wr_full    (fifo_full),
      .wr_level   (fifo_level),
      .rd_clk     (proc_clk),
      .rd_rst     (proc_reset),
      .rd_en      (fifo_read),
      .rd_data    (fifo_data),
      .rd_empty   (fifo_empty),
      .rd_level   (fifo_read_level),
      .rd_restart (fifo_restart)
    );

    logic unused;
    assign unused = &{1'b0, fifo_read_level, fifo_restart, overflow, fifo_level[0]};

    // words to the intake
    // Only a header can wait in the intake, so after a header nothing is sent until its header_taken returns.
    // Nothing is sent while the intake's reset is seen either, because the word and its credit would be lost.
    // The read request leaves out fifo_empty, which the FIFO applies itself, so that the FIFO's restart
    // flags stay off the enable of its output stage. A request in the first cycle of a restart can load
    // rd_data, which is used only with send.
    logic intake_reset_seen;
    logic taken_seen;
    logic header_out;
    logic send;

    always_ff @(posedge proc_clk) begin
      intake_reset_seen <= intake_reset[b];
      taken_seen <= header_taken[b];
    end

    assign fifo_read = !intake_reset_seen && (!header_out || taken_seen);
    assign send = fifo_read && !fifo_empty;

    always_ff @(posedge proc_clk) begin
      if (proc_reset || intake_reset_seen)
        header_out <= 1'b0;
      else if (send)
        header_out <= fifo_data[17:16] == 2'b01;
      else if (taken_seen)
        header_out <= 1'b0;
      line_valid[b] <= send;
      if (send)
        line_word[18*b +: 18] <= fifo_data;
    end
  end

  // link state into proc_clk
  // A stopped clock holds the side in reset but never clocks its lock state down, so the proc_clk copy
  // is cleared from the reset itself and the side's links read as down until they lock again. The clear resets
  // the synchronizer's stages, so that no logic lies between the receiver's flip-flops and the first stage.
  logic side_in_reset;

  sync_bit #(.RESET_VALUE(1'b1)) reset_seen (
    .clk   (proc_clk),
    .rst   (proc_reset),
    .clear (1'b0),
    .d     (rx_reset),
    .q     (side_in_reset)
  );

  sync_bit #(.WIDTH(16)) link_state (
    .clk   (proc_clk),
    .rst   (proc_reset || side_in_reset),
    .clear (1'b0),
    .d     ({rx_lost, rx_locked}),
    .q     ({lost, locked})
  );

  // counter scan, far end of the counter unit's handshake
  always_ff @(posedge rx_clk)
    scan_counts <= counts[scan_link];

endmodule
