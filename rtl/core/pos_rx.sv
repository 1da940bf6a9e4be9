module pos_rx (
    input  logic        pos_clk,
    input  logic        pos_reset,
    input  logic [3:0]  bits,
    input  logic [15:0] stamp,
    input  logic        stamp_valid,

    input  logic        fifo_ready,
    input  logic        fifo_open = 1'b1,
    output logic        sample_write,
    output logic [71:0] sample_data,

    output logic        locked,
    output logic        overflow,
    output logic [31:0] sample_count,
    output logic [31:0] error_count,
    output logic [31:0] loss_count
);

  localparam logic [7:0] SYNC = 8'hB5;

  typedef enum logic [1:0] {HUNT = 2'b00, CONFIRM = 2'b01, LOCK = 2'b10} mode_t;

  function automatic logic [15:0] crc_nibble(input logic [15:0] crc, input logic [3:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 3; i >= 0; i--)
      c = (c[15] ^ data[i]) ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
    return c;
  endfunction

  // state advanced over 32 zero bits, so that a CRC over bits 79:48 can be joined to one over 47:16
  function automatic logic [15:0] crc_skip32(input logic [15:0] crc);
    logic [15:0] c;
    c = crc;
    for (int i = 0; i < 32; i++)
      c = c[15] ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
    return c;
  endfunction

  // raw bits per lane, raw[0] the latest
  logic [40:0] raw0, raw1;

  always_ff @(posedge pos_clk) begin
    if (pos_reset) begin
      raw0 <= '0;
      raw1 <= '0;
    end else begin
      raw0 <= {raw0[38:0], bits[1], bits[0]};
      raw1 <= {raw1[38:0], bits[3], bits[2]};
    end
  end

  // sample window, checked while the next one arrives
  // bit_phase 1 takes the window one bit earlier; the two CRC halves rotate back to the
  // captured sample after eight steps
  mode_t       mode;
  logic        bit_phase;
  logic [4:0]  until_snap;
  logic        snap;
  logic [79:0] sample;
  logic [15:0] sample_stamp;
  logic        sample_stamp_valid;
  logic        sync_ok;
  logic [4:0]  crc_steps;
  logic        rotating;
  logic [15:0] crc_upper, crc_lower;
  logic        joined_valid;
  logic [15:0] crc_skipped_low, crc_skipped_high;
  logic        skipped_valid;
  logic [15:0] crc_joined;
  logic        compare_valid;
  logic [1:0]  crc_match;
  logic        match_valid;
  logic        verdict_valid;
  logic        verdict_good;

  always_ff @(posedge pos_clk) begin
    if (pos_reset) begin
      sample             <= '0;
      sample_stamp       <= '0;
      sample_stamp_valid <= 1'b0;
      sync_ok            <= 1'b0;
      crc_steps          <= '0;
      rotating           <= 1'b0;
      crc_upper          <= '0;
      crc_lower          <= '0;
      joined_valid       <= 1'b0;
      crc_skipped_low    <= '0;
      crc_skipped_high   <= '0;
      skipped_valid      <= 1'b0;
      crc_joined         <= '0;
      compare_valid      <= 1'b0;
      crc_match          <= '0;
      match_valid        <= 1'b0;
      verdict_valid      <= 1'b0;
      verdict_good       <= 1'b0;
    end else begin
      skipped_valid <= 1'b0;
      joined_valid  <= skipped_valid;
      compare_valid <= joined_valid;
      match_valid   <= compare_valid;
      verdict_valid <= match_valid;
      crc_match     <= {crc_joined[15:8] == sample[15:8], crc_joined[7:0] == sample[7:0]};
      verdict_good  <= sync_ok && &crc_match;

      if (snap) begin
        sample             <= bit_phase ? {raw0[40:1], raw1[40:1]} : {raw0[39:0], raw1[39:0]};
        sample_stamp       <= stamp;
        sample_stamp_valid <= stamp_valid;
        sync_ok            <= (bit_phase ? raw0[40:33] : raw0[39:32]) == SYNC;
        crc_upper          <= 16'hFFFF;
        crc_lower          <= 16'h0000;
        crc_steps          <= 5'd8;
        rotating           <= 1'b1;
      end else if (rotating) begin
        crc_upper     <= crc_nibble(crc_upper, sample[79:76]);
        crc_lower     <= crc_nibble(crc_lower, sample[47:44]);
        sample[79:48] <= {sample[75:48], sample[79:76]};
        sample[47:16] <= {sample[43:16], sample[47:44]};
        crc_steps     <= crc_steps - 5'd1;
        rotating      <= crc_steps != 5'd1;
        skipped_valid <= crc_steps == 5'd1;
      end

      // the advance is linear, so the two bytes of the state go separately
      if (skipped_valid) begin
        crc_skipped_low  <= crc_skip32({8'h00, crc_upper[7:0]});
        crc_skipped_high <= crc_skip32({crc_upper[15:8], 8'h00});
      end
      if (joined_valid)
        crc_joined <= crc_skipped_low ^ crc_skipped_high ^ crc_lower;
    end
  end

  // framing, lock and sample writes
  logic [1:0] miss_run;
  logic [3:0] expected_counter;
  logic [3:0] counter_gap;
  logic [3:0] gap_pending;
  logic [2:0] count_event;
  logic       hold;
  logic [4:0] until_next;
  assign counter_gap = sample[71:68] - expected_counter;

  // A window's verdict arrives 13 cycles after the window was taken, before the next window is
  // due, so a failed trial can still move that window one bit later (from bit phase 0 that is
  // one cycle later). A check pipeline longer than 19 cycles would break the hunt. The hold
  // comes while until_snap is 7, so snap can follow a count of one without looking at it.
  assign hold = verdict_valid && !verdict_good && !bit_phase && mode != LOCK;
  assign until_next = snap ? 5'd19 : hold ? until_snap : until_snap - 5'd1;

  always_ff @(posedge pos_clk) begin
    if (pos_reset) begin
      mode             <= HUNT;
      bit_phase        <= 1'b0;
      until_snap       <= 5'd19;
      snap             <= 1'b0;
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
      until_snap   <= until_next;
      snap         <= until_snap == 5'd1;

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
              bit_phase <= !bit_phase;
            end
          CONFIRM:
            if (verdict_good) begin
              mode     <= LOCK;
              miss_run <= '0;
            end else begin
              mode      <= HUNT;
              bit_phase <= !bit_phase;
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
          // a sample whose stamp was taken while the time base restarted is dropped, and only
          // a full FIFO that is not restarting counts as an overflow
          if (fifo_ready && sample_stamp_valid) begin
            sample_write <= 1'b1;
          end else if (fifo_open && sample_stamp_valid) begin
            overflow <= 1'b1;
          end
        end
      end
    end
  end

  // event counters: good samples, bad or missed samples, losses
  logic [31:0] count [3];

  always_ff @(posedge pos_clk)
    for (int i = 0; i < 3; i++)
      if (pos_reset)
        count[i] <= '0;
      else if (count_event[i])
        count[i] <= count[i] + 32'd1;

  assign sample_count = count[0];
  assign error_count  = count[1];
  assign loss_count   = count[2];

  // LOCK is the only mode with bit 1 set, so the status crosses from a single flop
  assign locked = mode[1];

endmodule
