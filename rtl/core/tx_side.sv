module tx_side (
  input  logic          clk,
  input  logic          reset,

  input  logic          run,
  input  logic [23:0]   completion,
  input  logic          completion_valid,
  input  logic          follow,
  input  logic          hold_request,
  input  logic          hold_run,
  input  logic [23:0]   swath_rows,

  output logic [23:0]   free,
  output logic          free_hold,
  output logic          resetting,
  output logic          loaded,

  output logic [5:0]    read_slot,
  output logic [6:0]    read_column,
  input  logic [8*9-1:0] read_data,
  input  logic [8*5-1:0] read_flags,

  output logic [31:0]   bits,

  input  logic          stat_addr,
  output logic [31:0]   stat_data
);

  // The side's registers lie along the bottom edge, away from the reset synchronizer at the pins, so they take the
  // reset from a copy of their own, which releases a cycle after tx_reset while resetting still holds the side.
  logic side_reset;

  reset_copy side_reset_copy (.clk(clk), .reset_in(reset), .reset_out(side_reset));

  logic        running;
  logic        sending;
  logic [3:0]  load_delay;
  logic [1:0]  hold_age;
  logic [23:0] rows;
  logic        start;
  logic        load;
  logic        row_done;
  logic        row_ready;
  logic        packet_idle;
  logic [1:0]  hold_off;
  logic [31:0] rows_sent;
  logic [31:0] parity_errors;
  logic [7:0]  lane_parity;
  logic        row_finished;
  logic        row_counted;
  logic [7:0]  finished_parity;

  logic        phase;
  logic        pending;
  logic        busy;
  logic [7:0]  index;
  logic [6:0]  column;
  logic [3:0]  field;
  logic [4:0]  select;
  logic [7:0]  header_byte;
  logic [23:0] row_number;
  logic [3:0]  next_field;
  logic        opening;
  logic        packet;
  logic        closing;

  // a request seen together with follow is left over from before the reset
  assign load = !resetting && hold_request && !follow && !loaded && load_delay == 4'd0 && hold_age == 2'd3
             && completion_valid;
  assign row_done = sending && hold_off == 2'd0 && packet_idle && running;
  assign free_hold = load_delay[0];

  // pointer load
  // The side takes its first row from the crossed completion pointer, which proc_clk holds still while
  // it requests the load. The request can arrive a cycle or two ahead of the frozen value, so the load
  // waits three more cycles. hold_run and swath_rows are proc_clk registers that stay still meanwhile.
  // The jump of the free pointer is covered by free_hold, and loaded rises four cycles after the load.
  always_ff @(posedge clk or posedge side_reset) begin
    if (side_reset) begin
      resetting <= 1'b1;
      loaded <= 1'b0;
      load_delay <= 4'd0;
      hold_age <= 2'd0;
      running <= 1'b0;
    end else begin
      load_delay <= {load_delay[2:0], load};

      if (!hold_request || follow)
        hold_age <= 2'd0;
      else if (hold_age != 2'd3)
        hold_age <= hold_age + 2'd1;

      if (resetting && follow)
        resetting <= 1'b0;

      if (running && !run)
        running <= 1'b0;

      if (load)
        running <= hold_run;

      if (load_delay[3])
        loaded <= 1'b1;
      else if (!hold_request)
        loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (load)
      rows <= swath_rows;

  // free pointer
  // A row is sent at the edge at which the lanes pass its last CRC nibble to the serializers, the one that ends the
  // closing cycle, so row_finished is registered at that edge and F steps a cycle later. Neither takes the side's
  // reset, so a reset that asserts after that edge still frees the row.
  initial begin
    row_finished = 1'b0;
    free = 24'd0;
  end

  always_ff @(posedge clk)
    row_finished <= closing;

  always_ff @(posedge clk)
    if (load)
      free <= completion;
    else if (row_finished && !load_delay[0])
      free <= free + 24'd1;

  // The counters follow row_finished a cycle later, once the copy of the lanes' parity flags holds the closed
  // packet. A lane's flag changes only as its packet closes, so the copy loads on every cycle and nothing of the
  // sequencer reaches the lanes' far ends.
  always_ff @(posedge clk or posedge side_reset)
    if (side_reset) row_counted <= 1'b0;
    else row_counted <= row_finished;

  always_ff @(posedge clk)
    finished_parity <= lane_parity;

  // row sequencing
  // the row test and the packet state are registered, so each event is followed by two quiet cycles
  // in which start and row_done wait for them to catch up
  assign start = running && !sending && hold_off == 2'd0 && load_delay == 4'd0 && packet_idle && row_ready;

  always_ff @(posedge clk or posedge side_reset) begin
    if (side_reset) begin
      sending <= 1'b0;
      row_ready <= 1'b0;
      packet_idle <= 1'b1;
      hold_off <= 2'd0;
      rows_sent <= 32'd0;
      parity_errors <= 32'd0;
    end else begin
      row_ready <= completion_valid && free < completion && free < rows;
      packet_idle <= !busy;

      if (start || load || row_done)
        hold_off <= 2'd2;
      else if (hold_off != 2'd0)
        hold_off <= hold_off - 2'd1;

      if (start)
        sending <= 1'b1;
      else if (load || row_done || !running)
        sending <= 1'b0;

      if (row_counted) begin
        rows_sent <= rows_sent + 32'd1;
        parity_errors <= parity_errors + 32'($countones(finished_parity));
      end
    end
  end

  // counter reads, far end of the register handshake
  always_ff @(posedge clk or posedge side_reset) begin
    if (side_reset)
      stat_data <= 32'd0;
    else
      stat_data <= stat_addr ? parity_errors : rows_sent;
  end

  // packet sequencing, shared by the eight lanes
  // a start waits for the next byte boundary, so every lane of the side keeps one byte grid
  localparam logic [3:0] SYNC_HIGH = 4'd0;
  localparam logic [3:0] SYNC_LOW = 4'd1;
  localparam logic [3:0] ROW_HIGH = 4'd2;
  localparam logic [3:0] ROW_MIDDLE = 4'd3;
  localparam logic [3:0] ROW_LOW = 4'd4;
  localparam logic [3:0] PIXEL = 4'd5;
  localparam logic [3:0] FLAGS = 4'd6;
  localparam logic [3:0] CRC_HIGH = 4'd7;
  localparam logic [3:0] CRC_LOW = 4'd8;
  localparam logic [3:0] GAP = 4'd9;

  // the field after the current one, with the pixel run ending at byte 132
  function automatic logic [3:0] field_after(input logic [3:0] current, input logic last_pixel);
    if (current == PIXEL)
      return last_pixel ? FLAGS : PIXEL;
    else if (current == GAP)
      return GAP;
    else
      return current + 4'd1;
  endfunction

  function automatic logic [4:0] select_of(input logic [3:0] value);
    case (value)
      SYNC_HIGH, SYNC_LOW, ROW_HIGH, ROW_MIDDLE, ROW_LOW: return 5'b00001;
      PIXEL:    return 5'b00010;
      FLAGS:    return 5'b00100;
      CRC_HIGH: return 5'b01000;
      CRC_LOW:  return 5'b10000;
      default:  return 5'b00000;
    endcase
  endfunction

  function automatic logic [7:0] header_of(input logic [3:0] value, input logic [23:0] row);
    case (value)
      SYNC_HIGH:  return 8'hB5;
      SYNC_LOW:   return 8'h4C;
      ROW_HIGH:   return row[23:16];
      ROW_MIDDLE: return row[15:8];
      ROW_LOW:    return row[7:0];
      default:    return 8'h00;
    endcase
  endfunction

  assign next_field = field_after(field, index == 8'd132);
  assign opening = pending && phase;
  assign packet = busy && !pending;
  assign closing = packet && phase && field == GAP;

  always_ff @(posedge clk or posedge side_reset) begin
    if (side_reset) begin
      phase <= 1'b0;
      pending <= 1'b0;
      busy <= 1'b0;
      index <= 8'd0;
      column <= 7'd127;
      field <= GAP;
      select <= 5'b00000;
      header_byte <= 8'h00;
      row_number <= 24'd0;
    end else begin
      phase <= ~phase;

      if (!running) begin
        pending <= 1'b0;
        busy <= 1'b0;
      end else begin
        if (start && !busy) begin
          pending <= 1'b1;
          busy <= 1'b1;
          row_number <= free;
          index <= 8'd0;
          column <= 7'd127;
          field <= SYNC_HIGH;
          select <= select_of(SYNC_HIGH);
          header_byte <= header_of(SYNC_HIGH, free);
        end

        if (opening)
          pending <= 1'b0;

        if (packet && phase) begin
          if (field == GAP) begin
            busy <= 1'b0;
          end else begin
            index <= index + 8'd1;
            column <= column + 7'd1;
            field <= next_field;
            select <= select_of(next_field);
            header_byte <= header_of(next_field, row_number);
          end
        end
      end
    end
  end

  // lanes
  // the buffer word reaches a lane's register six cycles after the address, so the column runs three bytes ahead
  // of the byte that takes the word
  assign read_slot = row_number[5:0];
  assign read_column = column;

  // The eight framers lie at their pins along the edge, so they take the side's reset from a further copy, which
  // releases a cycle later while resetting still holds every lane out of a packet.
  logic lane_reset;

  reset_copy lane_reset_copy (.clk(clk), .reset_in(side_reset), .reset_out(lane_reset));

  for (genvar lane = 0; lane < 8; lane++) begin : lane_slice
    lane_framer framer (
      .clk          (clk),
      .reset        (lane_reset),
      .phase        (phase),
      .opening      (opening),
      .sending      (packet),
      .closing      (closing),
      .select       (select),
      .header_byte  (header_byte),
      .read_data    (read_data[9*lane +: 9]),
      .read_flags   (read_flags[5*lane +: 5]),
      .parity_error (lane_parity[lane]),
      .bits         (bits[4*lane +: 4])
    );
  end

endmodule
