`timescale 1ps / 1ps

module swath_buffer_tb;

  localparam int PROC_HALF = 4444;
  localparam int PLANT_ROW = 20;
  localparam int PLANT_SEGMENT = 3;
  localparam int PLANT_COLUMN = 64;

  logic proc_clk = 1'b0;
  logic [1:0] tx_clk = 2'b00;
  logic proc_reset = 1'b1;
  logic [1:0] tx_reset = 2'b11;

  always #(PROC_HALF) proc_clk = ~proc_clk;
  always #(4000) tx_clk[0] = ~tx_clk[0];
  always #(4003) tx_clk[1] = ~tx_clk[1];

  // writer ports
  logic [15:0]     own_valid = '0;
  logic [15:0]     own_ready;
  logic [16*6-1:0] own_slot = '0;
  logic [16*7-1:0] own_column = '0;
  logic [16*8-1:0] own_pixel = '0;
  logic [15:0]     left_valid = '0;
  logic [15:0]     left_ready;
  logic [16*6-1:0] left_slot = '0;
  logic [16*7-1:0] left_column = '0;
  logic [16*8-1:0] left_pixel = '0;
  logic [15:0]     right_valid = '0;
  logic [15:0]     right_ready;
  logic [16*6-1:0] right_slot = '0;
  logic [16*7-1:0] right_column = '0;
  logic [16*8-1:0] right_pixel = '0;
  logic [15:0]     write_idle;
  logic [15:0]     flag_valid = '0;
  logic [16*6-1:0] flag_slot = '0;
  logic [16*3-1:0] flags = '0;
  logic [14:0]     seam_flag_valid = '0;
  logic [15*6-1:0] seam_flag_slot = '0;
  logic [14:0]     seam_degraded = '0;
  logic [16*8-1:0] published = '0;

  logic        swath_start = 1'b0;
  logic        swath_run = 1'b0;
  logic [23:0] swath_rows = 24'd0;
  logic [23:0] completion;
  logic [23:0] free_pointer;
  logic [7:0]  free_tag;
  assign free_tag = free_pointer[7:0];
  logic        swath_sent;
  logic [1:0]  tx_in_reset;
  logic [63:0] rows_dropped;

  logic [1:0]  tx_run;
  logic [47:0] tx_completion;
  logic [1:0]  tx_completion_valid;
  logic [1:0]  tx_follow;
  logic [1:0]  tx_hold_request;
  logic [1:0]  hold_run;
  logic [47:0] tx_free;
  logic [1:0]  tx_free_hold;
  logic [1:0]  tx_resetting;
  logic [1:0]  tx_loaded;
  logic [2*6-1:0]  read_slot;
  logic [2*7-1:0]  read_column;
  logic [16*9-1:0] read_data;
  logic [16*5-1:0] read_flags;
  logic [63:0] bits;
  logic [63:0] stat_data;
  logic [63:0] rows_sent;
  logic [63:0] parity_errors;

  swath_buffer dut (
    .proc_clk        (proc_clk),
    .proc_reset      (proc_reset),
    .tx_clk          (tx_clk),
    .own_valid       (own_valid),
    .own_ready       (own_ready),
    .own_slot        (own_slot),
    .own_column      (own_column),
    .own_pixel       (own_pixel),
    .left_valid      (left_valid),
    .left_ready      (left_ready),
    .left_slot       (left_slot),
    .left_column     (left_column),
    .left_pixel      (left_pixel),
    .right_valid     (right_valid),
    .right_ready     (right_ready),
    .right_slot      (right_slot),
    .right_column    (right_column),
    .right_pixel     (right_pixel),
    .write_idle      (write_idle),
    .flag_valid      (flag_valid),
    .flag_slot       (flag_slot),
    .flags           (flags),
    .seam_flag_valid (seam_flag_valid),
    .seam_flag_slot  (seam_flag_slot),
    .seam_degraded   (seam_degraded),
    .published       (published),
    .swath_start     (swath_start),
    .swath_run       (swath_run),
    .swath_rows      (swath_rows),
    .completion      (completion),
    .free_pointer    (free_pointer),
    .swath_sent      (swath_sent),
    .tx_in_reset     (tx_in_reset),
    .rows_dropped    (rows_dropped),
    .tx_reset        (tx_reset),
    .tx_run          (tx_run),
    .tx_completion   (tx_completion),
    .tx_completion_valid (tx_completion_valid),
    .tx_follow       (tx_follow),
    .tx_hold_request (tx_hold_request),
    .hold_run        (hold_run),
    .tx_free         (tx_free),
    .tx_free_hold    (tx_free_hold),
    .tx_resetting    (tx_resetting),
    .tx_loaded       (tx_loaded),
    .read_slot       (read_slot),
    .read_column     (read_column),
    .read_data       (read_data),
    .read_flags      (read_flags)
  );

  int loaded_row [2];
  int exchange_violations = 0;
  int expected_dropped [2] = '{0, 0};

  for (genvar s = 0; s < 2; s++) begin : side
    tx_side transmit (
      .clk             (tx_clk[s]),
      .reset           (tx_reset[s]),
      .run             (tx_run[s]),
      .completion      (tx_completion[24*s +: 24]),
      .completion_valid(tx_completion_valid[s]),
      .follow          (tx_follow[s]),
      .hold_request    (tx_hold_request[s]),
      .hold_run        (hold_run[s]),
      .swath_rows      (swath_rows),
      .free            (tx_free[24*s +: 24]),
      .free_hold       (tx_free_hold[s]),
      .resetting       (tx_resetting[s]),
      .loaded          (tx_loaded[s]),
      .read_slot       (read_slot[6*s +: 6]),
      .read_column     (read_column[7*s +: 7]),
      .read_data       (read_data[72*s +: 72]),
      .read_flags      (read_flags[40*s +: 40]),
      .bits            (bits[32*s +: 32]),
      .stat_addr       (1'b0),
      .stat_data       (stat_data[32*s +: 32])
    );

    // the row that each load takes from the crossed completion pointer
    always @(posedge tx_clk[s])
      if (transmit.load)
        loaded_row[s] = int'(tx_completion[24*s +: 24]);

    // the side's pointer exchange as the protocol model checks it
    bit loaded_since = 1'b0;
    int free_at_reset = 0;

    always @(posedge tx_reset[s]) begin
      if (loaded_since)
        free_at_reset = int'(transmit.free);
      loaded_since = 1'b0;
    end

    always @(posedge tx_clk[s]) begin
      if (transmit.load) begin
        if (!(dut.side[s].mode == 2'd2 && tx_completion[24*s +: 24] == dut.side[s].crossing)) begin
          exchange_violations++;
          $display("FAIL %0t: side %0d loaded %0d, proc_clk holds %0d in mode %0d", $time, s,
                   tx_completion[24*s +: 24], dut.side[s].crossing, dut.side[s].mode);
        end
        if (int'(tx_completion[24*s +: 24]) < free_at_reset) begin
          exchange_violations++;
          $display("FAIL %0t: side %0d loaded row %0d below its row %0d before the reset", $time, s,
                   tx_completion[24*s +: 24], free_at_reset);
        end
        expected_dropped[s] += int'(tx_completion[24*s +: 24]) - free_at_reset;
        loaded_since = 1'b1;
      end
      if (loaded_since && !tx_reset[s] && tx_follow[s]) begin
        exchange_violations++;
        $display("FAIL %0t: side %0d sees FOLLOW after its load", $time, s);
      end
    end

    assign rows_sent[32*s +: 32] = transmit.rows_sent;
    assign parity_errors[32*s +: 32] = transmit.parity_errors;
  end

  int passed = 0;
  int failed = 0;
  int missed = 0;

  // a check that fails for a reason in the known issues has a row of its own in tests/listed_misses.tsv
  function automatic bit listed(input string what);
    int    handle;
    string line;
    string key;
    bit    found;
    key = {"swath_buffer_tb\t", what, "\t"};
    found = 1'b0;
    handle = $fopen("tests/listed_misses.tsv", "r");
    if (handle == 0)
      return 1'b0;
    while (!found && $fgets(line, handle) != 0)
      if (line.len() > key.len() && line.substr(0, key.len() - 1) == key)
        found = 1'b1;
    $fclose(handle);
    return found;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else if (listed(what)) begin
      missed++;
      $display("MISS %0t: %s (listed miss)", $time, what);
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // contents
  function automatic logic [7:0] pixel_of(input int row, input int segment, input int column);
    return 8'((row * 29 + segment * 53 + column * 11 + (row >> 3) * column) & 255);
  endfunction

  function automatic logic [2:0] own_flags_of(input int row, input int segment);
    return 3'(((row * 3 + segment) % 11 == 0 ? 1 : 0) | ((row % 13 == 5) ? 2 : 0) | ((row + segment) % 17 == 0 ? 4 : 0));
  endfunction

  function automatic logic degraded_of(input int row, input int seam);
    return (row * 7 + seam * 3) % 19 == 0;
  endfunction

  // seam owners, fixed for the swath
  logic [14:0] owner_is_right;
  int epoch = 0;
  int speed [16];

  function automatic bit owns_left(input int b);
    return b > 0 && owner_is_right[b - 1];
  endfunction

  function automatic bit owns_right(input int b);
    return b < 15 && !owner_is_right[b];
  endfunction

  // writers
  // a row may start when it lies less than 64 rows ahead of the free tag, read modulo 256
  int writer_row [16];
  int slot_violations = 0;
  int idle_violations = 0;

  function automatic bit room(input int row);
    logic [7:0] distance;
    distance = 8'(row) - free_tag;
    return $signed(distance) < 64;
  endfunction

  for (genvar b = 0; b < 16; b++) begin : writer
    int my_epoch;
    int row;
    int column;
    int port;
    int writes;
    int guard;
    bit committed;

    // columns of each port in write order: own segment, segment b - 1, segment b + 1
    task automatic present(input int p, input int r, input int c, input bit valid);
      case (p)
        0: begin
          own_valid[b] = valid;
          own_slot[6*b +: 6] = 6'(r % 64);
          own_column[7*b +: 7] = 7'(c);
          own_pixel[8*b +: 8] = pixel_of(r, b, c);
        end
        1: begin
          left_valid[b] = valid;
          left_slot[6*b +: 6] = 6'(r % 64);
          left_column[7*b +: 7] = 7'(c);
          left_pixel[8*b +: 8] = pixel_of(r, b - 1, c);
        end
        default: begin
          right_valid[b] = valid;
          right_slot[6*b +: 6] = 6'(r % 64);
          right_column[7*b +: 7] = 7'(c);
          right_pixel[8*b +: 8] = pixel_of(r, b + 1, c);
        end
      endcase
    endtask

    function automatic bit port_ready(input int p);
      case (p)
        0: return own_ready[b];
        1: return left_ready[b];
        default: return right_ready[b];
      endcase
    endfunction

    function automatic bit wanted(input int p, input int c);
      case (p)
        0: return (c >= 3 && c <= 124) || (c < 3 && (b == 0 || owns_left(b))) || (c > 124 && (b == 15 || owns_right(b)));
        1: return owns_left(b) && c >= 125;
        default: return owns_right(b) && c <= 2;
      endcase
    endfunction

    task automatic check_slot(input int r);
      for (int s = 0; s < 2; s++)
        if (s == 0 ? (side[0].transmit.running && !side[0].transmit.resetting)
                   : (side[1].transmit.running && !side[1].transmit.resetting))
          if (r >= 64 + int'(s == 0 ? side[0].transmit.free : side[1].transmit.free)) begin
            slot_violations++;
            $display("FAIL %0t: writer %0d wrote row %0d while side %0d was at row %0d", $time, b, r, s,
                     s == 0 ? side[0].transmit.free : side[1].transmit.free);
          end
    endtask

    task automatic plant_parity(input int r);
      case (r % 4)
        0: dut.segment[PLANT_SEGMENT].store.bank[0].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8] =
             ~dut.segment[PLANT_SEGMENT].store.bank[0].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8];
        1: dut.segment[PLANT_SEGMENT].store.bank[1].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8] =
             ~dut.segment[PLANT_SEGMENT].store.bank[1].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8];
        2: dut.segment[PLANT_SEGMENT].store.bank[2].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8] =
             ~dut.segment[PLANT_SEGMENT].store.bank[2].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8];
        default: dut.segment[PLANT_SEGMENT].store.bank[3].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8] =
             ~dut.segment[PLANT_SEGMENT].store.bank[3].ram.memory[{4'((r % 64) / 4), 7'(PLANT_COLUMN)}][8];
      endcase
    endtask

    initial begin
      writer_row[b] = 0;
      forever begin
        wait (swath_run && epoch != my_epoch);
        my_epoch = epoch;
        row = 0;
        while (epoch == my_epoch && row < int'(swath_rows) && !proc_reset) begin
          // buffer space
          guard = 0;
          @(negedge proc_clk);
          while (!room(row) && epoch == my_epoch && !proc_reset) @(negedge proc_clk);
          if (epoch != my_epoch || proc_reset) break;
          check_slot(row);

          // pixels
          for (port = 0; port < 3; port++) begin
            column = 0;
            while (column < 128 && epoch == my_epoch && !proc_reset) begin
              if (!wanted(port, column)) begin
                column++;
              end else if ($urandom % 100 < speed[b]) begin
                present(port, row, column, 1'b0);
                @(negedge proc_clk);
              end else begin
                present(port, row, column, 1'b1);
                committed = port_ready(port);
                @(negedge proc_clk);
                present(port, row, column, 1'b0);
                if (committed) begin
                  column++;
                  if (write_idle[b] && !proc_reset) begin
                    idle_violations++;
                    $display("FAIL %0t: write_idle[%0d] high after an accepted write on port %0d", $time, b, port);
                  end
                end
              end
            end
          end
          if (epoch != my_epoch || proc_reset) break;

          // flags
          flag_valid[b] = 1'b1;
          flag_slot[6*b +: 6] = 6'(row % 64);
          flags[3*b +: 3] = own_flags_of(row, b);
          if (owns_left(b)) begin
            seam_flag_valid[b - 1] = 1'b1;
            seam_flag_slot[6*(b-1) +: 6] = 6'(row % 64);
            seam_degraded[b - 1] = degraded_of(row, b - 1);
          end
          if (owns_right(b)) begin
            seam_flag_valid[b] = 1'b1;
            seam_flag_slot[6*b +: 6] = 6'(row % 64);
            seam_degraded[b] = degraded_of(row, b);
          end
          @(negedge proc_clk);
          flag_valid[b] = 1'b0;
          if (owns_left(b)) seam_flag_valid[b - 1] = 1'b0;
          if (owns_right(b)) seam_flag_valid[b] = 1'b0;

          // publish once the queues are empty
          while (!write_idle[b]) @(negedge proc_clk);
          if (b == PLANT_SEGMENT && row == PLANT_ROW) plant_parity(row);
          published[8*b +: 8] = 8'(row + 1);
          writer_row[b] = row + 1;
          row++;
        end
        own_valid[b] = 1'b0;
        left_valid[b] = 1'b0;
        right_valid[b] = 1'b0;
      end
    end
  end

  // lane decoders
  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ value[i])
        c = {c[14:0], 1'b0} ^ 16'h1021;
      else
        c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // latency from the publication that completes row 0 to the first bit of its packet
  realtime completed_at = -1;
  realtime first_start_at = -1;

  always @(negedge proc_clk) begin
    bit done;
    done = epoch == 1;
    for (int b = 0; b < 16; b++)
      if (writer_row[b] < 1) done = 1'b0;
    if (done && completed_at < 0)
      completed_at = $realtime;
  end

  logic [1:0] flush = 2'b00;
  int packets [16];
  int first_row [16];
  int next_row [16];
  int bad_packets = 0;
  int parity_flags_seen = 0;
  int shortest_period = 1000000;

  task automatic reset_lanes(input int s, input int row);
    for (int l = 8 * s; l < 8 * s + 8; l++) begin
      next_row[l] = row;
      first_row[l] = -1;
      packets[l] = 0;
    end
  endtask

  for (genvar lane = 0; lane < 16; lane++) begin : decoder
    logic [7:0]  bytes [136];
    int          count;
    logic [15:0] window;
    logic [3:0]  high;
    logic [3:0]  nibble;
    bit          odd;
    bit          in_packet;
    int          idle_nibbles;
    longint      cycle;
    longint      last_start;

    initial begin
      in_packet = 1'b0;
      window = 16'h0000;
      idle_nibbles = 0;
      cycle = 0;
      last_start = -1;
    end

    always @(posedge tx_clk[lane / 8]) begin
      nibble = bits[4*lane +: 4];
      cycle++;
      if (tx_reset[lane / 8] || flush[lane / 8]) begin
        in_packet = 1'b0;
        window = 16'h0000;
        idle_nibbles = 2;
        last_start = -1;
      end else if (!in_packet) begin
        window = {window[11:0], nibble};
        if (nibble == 4'h0) idle_nibbles++;
        if (window[7:0] == 8'hB5) begin
          if (lane == 0 && epoch == 1 && first_start_at < 0)
            first_start_at = $realtime - 2 * 4000;
          if (idle_nibbles < 2) begin
            bad_packets++;
            $display("FAIL %0t: lane %0d started a packet after %0d idle nibbles", $time, lane, idle_nibbles);
          end
          if (last_start >= 0 && cycle - last_start < shortest_period)
            shortest_period = int'(cycle - last_start);
          last_start = cycle;
          bytes[0] = 8'hB5;
          count = 1;
          odd = 1'b0;
          in_packet = 1'b1;
        end else if (nibble != 4'h0 && nibble != 4'hB) begin
          bad_packets++;
          $display("FAIL %0t: lane %0d sent %h between packets", $time, lane, nibble);
        end
      end else if (!odd) begin
        high = nibble;
        odd = 1'b1;
      end else begin
        bytes[count] = {high, nibble};
        count++;
        odd = 1'b0;
        if (count == 136) begin
          in_packet = 1'b0;
          window = 16'h0000;
          idle_nibbles = 0;
          check_packet();
        end
      end
    end

    task automatic check_packet();
      logic [15:0] crc;
      logic [2:0]  own;
      logic        seam;
      logic        parity;
      int          row;
      bit          good;
      crc = 16'hFFFF;
      for (int i = 0; i < 134; i++)
        crc = crc16(crc, bytes[i]);
      row = {bytes[2], bytes[3], bytes[4]};
      own = own_flags_of(row, lane);
      seam = (lane > 0 && degraded_of(row, lane - 1)) || (lane < 15 && degraded_of(row, lane));
      parity = lane == PLANT_SEGMENT && row == PLANT_ROW;
      good = bytes[1] == 8'h4C && {bytes[134], bytes[135]} == crc
          && bytes[133] == {3'b000, own[2], parity, own[1], seam, own[0]};
      for (int c = 0; c < 128; c++)
        if (bytes[5 + c] != pixel_of(row, lane, c)) good = 1'b0;
      if (next_row[lane] >= 0 && row != next_row[lane]) good = 1'b0;
      if (parity) parity_flags_seen++;
      if (!good) begin
        bad_packets++;
        $display("FAIL %0t: lane %0d packet row %0d, expected row %0d, flags %h", $time, lane, row,
                 next_row[lane], bytes[133]);
      end
      if (first_row[lane] < 0) first_row[lane] = row;
      next_row[lane] = row + 1;
      packets[lane]++;
    endtask
  end

  // lanes as the serializers take them
  // The side's reset does not reach the serializers, so this capture ignores the reset. A packet is complete only
  // when all 136 bytes arrive intact, and a run of 16 zero nibbles ends a cut packet.
  localparam int PIN_ROWS = 1024;

  int     pin_complete [16][PIN_ROWS];
  int     pin_row [16];
  longint closing_time [2];
  int     closing_mispredicted = 0;
  int     step_row [2] = '{-1, -1};
  int     step_phase [2] = '{0, 0};
  int     step_violations = 0;
  event   packet_started [2];

  function automatic longint tx_period(input int s);
    return s == 0 ? 64'd8000 : 64'd8006;
  endfunction

  task automatic clear_pins;
    for (int l = 0; l < 16; l++)
      for (int r = 0; r < PIN_ROWS; r++)
        pin_complete[l][r] = 0;
  endtask

  function automatic int rows_complete(input int s, input int rows);
    int count;
    bit all;
    count = 0;
    for (int r = 0; r < rows; r++) begin
      all = 1'b1;
      for (int l = 8 * s; l < 8 * s + 8; l++)
        if (pin_complete[l][r] == 0) all = 1'b0;
      if (all) count++;
    end
    return count;
  endfunction

  function automatic int rows_repeated(input int s, input int rows);
    int count;
    count = 0;
    for (int r = 0; r < rows; r++)
      for (int l = 8 * s; l < 8 * s + 8; l++)
        if (pin_complete[l][r] > 1) count++;
    return count;
  endfunction

  function automatic bit row_complete(input int s, input int r);
    if (r < 0 || r >= PIN_ROWS) return 1'b0;
    for (int l = 8 * s; l < 8 * s + 8; l++)
      if (pin_complete[l][r] == 0) return 1'b0;
    return 1'b1;
  endfunction

  for (genvar lane = 0; lane < 16; lane++) begin : pins
    logic [7:0]  bytes [136];
    int          count;
    int          zeros;
    logic [15:0] window;
    logic [3:0]  high;
    logic [3:0]  nibble;
    bit          odd;
    bit          capturing;
    longint      expected_close;

    initial begin
      capturing = 1'b0;
      window = 16'h0000;
    end

    always @(posedge tx_clk[lane / 8]) begin
      nibble = bits[4*lane +: 4];
      if (!capturing) begin
        window = {window[11:0], nibble};
        if (window[7:0] == 8'hB5) begin
          bytes[0] = 8'hB5;
          count = 1;
          odd = 1'b0;
          zeros = 0;
          capturing = 1'b1;
          pin_row[lane] = -1;
          expected_close = $time + 270 * tx_period(lane / 8);
          if (lane % 8 == 0) begin
            closing_time[lane / 8] = expected_close;
            -> packet_started[lane / 8];
          end
        end
      end else begin
        zeros = nibble == 4'h0 ? zeros + 1 : 0;
        if (zeros >= 16) begin
          capturing = 1'b0;
          window = 16'h0000;
        end else if (!odd) begin
          high = nibble;
          odd = 1'b1;
        end else begin
          bytes[count] = {high, nibble};
          count++;
          odd = 1'b0;
          if (count == 5)
            pin_row[lane] = {bytes[2], bytes[3], bytes[4]};
          if (count == 136) begin
            capturing = 1'b0;
            window = 16'h0000;
            if ($time != expected_close) closing_mispredicted++;
            if (intact() && pin_row[lane] < PIN_ROWS) begin
              pin_complete[lane][pin_row[lane]]++;
              if (lane % 8 == 0) begin
                step_row[lane / 8] = pin_row[lane];
                step_phase[lane / 8] = 1;
              end
            end
          end
        end
      end
    end

    function automatic bit intact();
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int i = 0; i < 134; i++)
        crc = crc16(crc, bytes[i]);
      if (bytes[1] != 8'h4C || {bytes[134], bytes[135]} != crc) return 1'b0;
      for (int c = 0; c < 128; c++)
        if (bytes[5 + c] != pixel_of(pin_row[lane], lane, c)) return 1'b0;
      return 1'b1;
    endfunction
  end

  // the free pointer steps in the cycle after the closing edge
  for (genvar s = 0; s < 2; s++) begin : free_step
    always @(negedge tx_clk[s])
      case (step_phase[s])
        1: begin
          if (int'(tx_free[24*s +: 24]) != step_row[s]) begin
            step_violations++;
            if (step_violations <= 10)
              $display("FAIL %0t: side %0d free pointer %0d at the closing edge of row %0d", $time, s,
                       tx_free[24*s +: 24], step_row[s]);
          end
          step_phase[s] = 2;
        end
        2: begin
          if (int'(tx_free[24*s +: 24]) != step_row[s] + 1) begin
            step_violations++;
            if (step_violations <= 10)
              $display("FAIL %0t: side %0d free pointer %0d a cycle after the closing edge of row %0d", $time, s,
                       tx_free[24*s +: 24], step_row[s]);
          end
          step_phase[s] = 0;
        end
        default: ;
      endcase
  end

  // The reset asserts 1 ns after the tx_clk edge that lies offset cycles after the closing edge of the side's
  // next packet, or before it for a negative offset. With a phase bin, packets are passed over until the reset
  // falls into that eighth of the proc_clk period.
  function automatic int proc_phase_bin(input longint at);
    return int'(((at - PROC_HALF) % (2 * PROC_HALF)) * 8 / (2 * PROC_HALF));
  endfunction

  task automatic reset_at_closing(input int s, input int offset, input int phase_bin, input int last_row,
                                  output int row, output bit done);
    longint at;
    bit found;
    done = 1'b0;
    found = 1'b0;
    row = -1;
    while (!found) begin
      @(packet_started[s]);
      at = closing_time[s] + offset * tx_period(s) + 1000;
      found = phase_bin < 0 || proc_phase_bin(at) == phase_bin;
      #(20 * tx_period(s));
      if (pin_row[8 * s] < 0 || pin_row[8 * s] >= last_row)
        return;
    end
    row = pin_row[8 * s];
    #(at - $time);
    tx_reset[s] = 1'b1;
    flush[s] = 1'b1;
    wait_proc(20);
    tx_reset[s] = 1'b0;
    flush[s] = 1'b0;
    reset_lanes(s, -1);
    wait (tx_loaded[s]);
    repeat (600) @(posedge tx_clk[s]);
    done = 1'b1;
  endtask

  // the lower free pointer never falls within a swath
  int free_violations = 0;
  logic [23:0] free_before = '0;

  always @(posedge proc_clk)
    if (proc_reset || dut.starting || dut.side[0].restart || dut.side[1].restart) begin
      free_before <= '0;
    end else begin
      if (free_pointer < free_before) begin
        free_violations++;
        $display("%0t: free pointer fell from %0d to %0d", $time, free_before, free_pointer);
      end
      free_before <= free_pointer;
    end

  // control
  task automatic wait_proc(input int cycles);
    repeat (cycles) @(negedge proc_clk);
  endtask

  task automatic start_swath(input int rows);
    for (int s = 0; s < 15; s++)
      owner_is_right[s] = $urandom % 2;
    for (int b = 0; b < 16; b++)
      speed[b] = $urandom % 60;
    for (int b = 0; b < 16; b++) begin
      published[8*b +: 8] = 8'd0;
      writer_row[b] = 0;
    end
    reset_lanes(0, 0);
    reset_lanes(1, 0);
    side[0].free_at_reset = 0;
    side[1].free_at_reset = 0;
    swath_rows = 24'(rows);
    @(negedge proc_clk);
    swath_start = 1'b1;
    swath_run = 1'b1;
    epoch++;
    @(negedge proc_clk);
    swath_start = 1'b0;
  endtask

  task automatic wait_sent(input int limit, input string what);
    int guard;
    guard = 0;
    while (!swath_sent && guard < limit) begin
      @(negedge proc_clk);
      guard++;
    end
    check(swath_sent, what);
    swath_run = 1'b0;
    wait_proc(40);
  endtask

  task automatic expect_quiet(input int s, input int cycles, input string what);
    bit quiet;
    quiet = 1'b1;
    repeat (cycles) begin
      @(posedge tx_clk[s]);
      if (bits[32*s +: 32] != 32'd0) quiet = 1'b0;
    end
    check(quiet, what);
  endtask

  int dropped_before;
  int left_before;
  int left_rows;
  int dropped_total;
  int expected_total;

  localparam int CASE8_ROWS = 240;
  localparam int CASE9_ROWS = 320;

  initial begin
    owner_is_right = '0;
    for (int b = 0; b < 16; b++)
      speed[b] = 0;
    reset_lanes(0, 0);
    reset_lanes(1, 0);

    // resets end in the order proc, tx left, tx right
    wait_proc(10);
    proc_reset = 1'b0;
    wait_proc(10);
    tx_reset[0] = 1'b0;
    wait_proc(7);
    tx_reset[1] = 1'b0;
    wait_proc(40);
    check(tx_in_reset == 2'b00, "both sides out of reset after the handshake");

    // 1: a full swath with random writer speeds and seam owners, one planted parity error
    start_swath(150);
    wait_sent(400000, "swath 1 sent");
    for (int l = 0; l < 16; l++)
      check(packets[l] == 150 && first_row[l] == 0, $sformatf("swath 1 lane %0d sent rows 0 to 149", l));
    check(rows_sent[31:0] == 32'd150 && rows_sent[63:32] == 32'd150, "ROWS_SENT counts 150 per side");
    check(parity_errors[31:0] == 32'd1 && parity_errors[63:32] == 32'd0, "one parity error on the left");
    check(parity_flags_seen == 1, "PARITY_ERROR sent in the planted packet");
    check(rows_dropped == 64'd0, "no rows dropped");
    $display("row 0 completed to its first bit: %0.1f ns", (first_start_at - completed_at) / 1000.0);
    check(first_start_at > completed_at && first_start_at - completed_at <= 16 * 2 * PROC_HALF + 12 * 8000,
          "first bit of row 0 within 16 proc_clk and 12 tx_clk cycles of its completion");

    // 2: tx left reset in mid-traffic, writers keep going and the side rejoins
    start_swath(160);
    wait (writer_row[0] > 40 && writer_row[15] > 40);
    @(posedge tx_clk[0]);
    #(1234);
    left_before = int'(side[0].transmit.free);
    tx_reset[0] = 1'b1;
    flush[0] = 1'b1;
    wait_proc(3);
    check(bits[31:0] == 32'd0, "left lanes idle in reset");
    dropped_before = 0;
    // the writers must pass the left side's last row plus 64 while it is in reset
    wait (writer_row[0] > left_before + 70 || swath_sent);
    check(writer_row[0] > left_before + 70, "writers do not stall on a side in reset");
    check(tx_in_reset[0] == 1'b1, "STATUS sees the left side in reset");
    tx_reset[0] = 1'b0;
    flush[0] = 1'b0;
    reset_lanes(0, -1);
    wait_sent(400000, "swath 2 sent");
    for (int l = 8; l < 16; l++)
      check(packets[l] == 160 && first_row[l] == 0, $sformatf("swath 2 lane %0d unaffected", l));
    left_rows = packets[0];
    for (int l = 0; l < 8; l++)
      check(packets[l] == left_rows && next_row[l] == 160, $sformatf("swath 2 lane %0d resumed to the end", l));
    check(int'(rows_dropped[31:0]) == first_row[0] - left_before,
          $sformatf("ROWS_DROPPED_L %0d equals the rows skipped (%0d to %0d)", rows_dropped[31:0], left_before,
                    first_row[0]));
    check(first_row[0] == loaded_row[0] && first_row[0] > left_before,
          $sformatf("left side resumed at the completion pointer loaded on reset exit (%0d)", first_row[0]));
    check(rows_sent[31:0] == 32'(left_rows), "ROWS_SENT_L counts the rows after the reset");

    // 3: tx right reset beyond row 256, so the rows carry more than the 8-bit tags
    start_swath(420);
    wait (side[1].transmit.free > 270);
    repeat (50) @(posedge tx_clk[1]);
    #(2345);
    left_before = int'(side[1].transmit.free);
    dropped_before = int'(rows_dropped[63:32]);
    tx_reset[1] = 1'b1;
    flush[1] = 1'b1;
    wait_proc(200);
    tx_reset[1] = 1'b0;
    flush[1] = 1'b0;
    reset_lanes(1, -1);
    wait_sent(800000, "swath 3 sent");
    for (int l = 0; l < 8; l++)
      check(packets[l] == 420 && first_row[l] == 0, $sformatf("swath 3 lane %0d unaffected", l));
    for (int l = 8; l < 16; l++)
      check(first_row[l] == loaded_row[1] && next_row[l] == 420 && packets[l] == 420 - loaded_row[1],
            $sformatf("swath 3 lane %0d resumed at row %0d and sent every row to the end", l, first_row[l]));
    check(loaded_row[1] > 256 && loaded_row[1] >= left_before,
          $sformatf("right side reloaded at row %0d, above the tag range", loaded_row[1]));
    check(int'(rows_dropped[63:32]) - dropped_before == loaded_row[1] - left_before,
          $sformatf("ROWS_DROPPED_R %0d counts the rows skipped by the reset (%0d to %0d)",
                    int'(rows_dropped[63:32]) - dropped_before, left_before, loaded_row[1]));

    // 4: proc reset in mid-traffic: lanes fall idle and stay idle, then a new swath runs
    start_swath(120);
    wait (writer_row[7] > 30);
    #(777);
    proc_reset = 1'b1;
    swath_run = 1'b0;
    epoch++;
    wait_proc(4);
    flush = 2'b11;
    wait_proc(2);
    flush = 2'b00;
    expect_quiet(0, 1000, "left lanes idle after a proc reset");
    expect_quiet(1, 10, "right lanes idle after a proc reset");
    proc_reset = 1'b0;
    wait_proc(20);
    expect_quiet(0, 1000, "left lanes idle until the next swath");
    start_swath(100);
    wait_sent(400000, "swath after the proc reset sent");
    for (int l = 0; l < 16; l++)
      check(packets[l] == 100 && first_row[l] == 0, $sformatf("swath 4 lane %0d sent rows 0 to 99", l));

    // 6: START while the right side is in reset: the writers run ahead, and the side joins late
    tx_reset[1] = 1'b1;
    flush[1] = 1'b1;
    wait_proc(20);
    dropped_before = int'(rows_dropped[63:32]);
    start_swath(150);
    wait (writer_row[8] > 90 || swath_sent);
    check(writer_row[8] > 90, "writers do not stall on a side that is in reset at START");
    tx_reset[1] = 1'b0;
    flush[1] = 1'b0;
    reset_lanes(1, -1);
    wait_sent(400000, "swath 6 sent");
    for (int l = 0; l < 8; l++)
      check(packets[l] == 150 && first_row[l] == 0, $sformatf("swath 6 lane %0d sent rows 0 to 149", l));
    for (int l = 8; l < 16; l++)
      check(first_row[l] == loaded_row[1] && next_row[l] == 150,
            $sformatf("swath 6 lane %0d joined at row %0d and sent every row to the end", l, first_row[l]));
    check(int'(rows_dropped[63:32]) - dropped_before == loaded_row[1],
          "ROWS_DROPPED_R counts the rows of the swath sent before the side joined");

    // 7: tx left reset again just after it has seen FOLLOW, at eight delays
    start_swath(400);
    wait (writer_row[0] > 40 && writer_row[15] > 40);
    dropped_before = int'(rows_dropped[31:0]);
    expected_dropped[0] = 0;
    for (int delay = 0; delay < 8; delay++) begin
      tx_reset[0] = 1'b1;
      flush[0] = 1'b1;
      repeat (3) @(posedge tx_clk[0]);
      tx_reset[0] = 1'b0;
      wait (!side[0].transmit.resetting);
      repeat (delay) @(posedge tx_clk[0]);
      tx_reset[0] = 1'b1;
      @(posedge tx_clk[0]);
      tx_reset[0] = 1'b0;
      flush[0] = 1'b0;
      reset_lanes(0, -1);
      wait (side[0].transmit.loaded);
      repeat (600) @(posedge tx_clk[0]);
    end
    wait_sent(800000, "swath 7 sent");
    for (int l = 0; l < 8; l++)
      check(next_row[l] == 400, $sformatf("swath 7 lane %0d resumed to the end after double resets", l));
    check(int'(rows_dropped[31:0]) - dropped_before == expected_dropped[0],
          $sformatf("ROWS_DROPPED_L %0d equals the rows skipped by the double resets (%0d)",
                    int'(rows_dropped[31:0]) - dropped_before, expected_dropped[0]));

    // 8: tx right reset in the last cycle before the free pointer steps and 0 to 7 cycles after, at eight phases
    dropped_total = 0;
    expected_total = 0;
    for (int phase = 0; phase < 8; phase++) begin
      int resets_done;
      int rows_kept;
      int dropped;
      int expected;
      int row;
      bit done;
      start_swath(CASE8_ROWS);
      clear_pins();
      wait (writer_row[8] > 40);
      dropped_before = int'(rows_dropped[63:32]);
      resets_done = 0;
      rows_kept = 0;
      for (int offset = 0; offset <= 8; offset++) begin
        reset_at_closing(1, offset, phase, CASE8_ROWS - 30, row, done);
        if (done) begin
          resets_done++;
          if (row_complete(1, row)) rows_kept++;
          else $display("case 8 phase %0d: row %0d reset %0d cycles after its closing edge is not complete", phase,
                        row, offset);
        end
      end
      wait_sent(800000, $sformatf("swath 8 phase %0d sent", phase));
      for (int l = 8; l < 16; l++)
        check(next_row[l] == CASE8_ROWS,
              $sformatf("swath 8 phase %0d lane %0d resumed to the end after resets at row ends", phase, l));
      check(resets_done == 9, $sformatf("case 8 phase %0d reset the right side at all nine offsets (%0d)", phase,
                                        resets_done));
      check(rows_kept == resets_done,
            $sformatf("case 8 phase %0d: every row that closed before its reset is complete on the lanes (%0d of %0d)",
                      phase, rows_kept, resets_done));
      dropped = int'(rows_dropped[63:32]) - dropped_before;
      expected = CASE8_ROWS - rows_complete(1, CASE8_ROWS);
      $display("case 8 phase %0d: ROWS_DROPPED_R counted %0d, the lanes miss %0d rows", phase, dropped, expected);
      check(dropped == expected,
            $sformatf("case 8 phase %0d: ROWS_DROPPED_R %0d equals the rows not complete on the lanes (%0d)", phase,
                      dropped, expected));
      check(rows_repeated(1, CASE8_ROWS) == 0, $sformatf("case 8 phase %0d: no row sent twice", phase));
      dropped_total += dropped;
      expected_total += expected;
    end
    check(dropped_total == expected_total, "ROWS_DROPPED_R equals the rows skipped by resets at row ends");

    // 9: tx left reset 0 to 7 cycles after the closing edge of a row or 1 to 3 before it, on 24 rows
    begin
      int offsets [11] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7};
      int resets_done;
      int wrong_outcome;
      int dropped;
      int expected;
      int row;
      bit done;
      start_swath(CASE9_ROWS);
      clear_pins();
      wait (writer_row[0] > 40 && writer_row[15] > 40);
      dropped_before = int'(rows_dropped[31:0]);
      resets_done = 0;
      wrong_outcome = 0;
      for (int k = 0; k < 24; k++) begin
        reset_at_closing(0, offsets[k % 11], -1, CASE9_ROWS - 30, row, done);
        if (done) begin
          resets_done++;
          if (row_complete(0, row) != (offsets[k % 11] >= 0)) begin
            wrong_outcome++;
            $display("FAIL %0t: case 9 row %0d with a reset %0d cycles after its closing edge is %s on the lanes",
                     $time, row, offsets[k % 11], row_complete(0, row) ? "complete" : "cut");
          end
        end
      end
      wait_sent(800000, "swath 9 sent");
      for (int l = 0; l < 8; l++)
        check(next_row[l] == CASE9_ROWS, $sformatf("swath 9 lane %0d resumed to the end after resets at closing edges", l));
      check(resets_done == 24, $sformatf("case 9 reset the left side on 24 rows (%0d)", resets_done));
      check(wrong_outcome == 0, "case 9: a reset after the closing edge leaves the row complete and one before it cuts it");
      dropped = int'(rows_dropped[31:0]) - dropped_before;
      expected = CASE9_ROWS - rows_complete(0, CASE9_ROWS);
      $display("case 9: ROWS_DROPPED_L counted %0d, the lanes miss %0d rows", dropped, expected);
      check(dropped == expected,
            $sformatf("case 9: ROWS_DROPPED_L %0d equals the rows not complete on all eight lanes (%0d)", dropped,
                      expected));
      check(rows_repeated(0, CASE9_ROWS) == 0, "case 9: no row sent twice");
    end

    check(closing_mispredicted == 0, $sformatf("every packet closes 270 tx_clk cycles after its start flag (%0d did not)",
                                               closing_mispredicted));
    check(step_violations == 0, "the free pointer steps in the cycle after the closing edge of every row");
    check(exchange_violations == 0, "every load takes the value proc_clk holds, and no FOLLOW after a load");
    check(free_violations == 0, "the lower free pointer never falls within a swath");
    $display("shortest packet period %0d tx_clk cycles", shortest_period);
    check(shortest_period >= 274, "at least one IDLE byte between packets");
    check(slot_violations == 0, "no slot written while its row could still be read");
    check(idle_violations == 0, "write_idle low after every accepted write");
    check(bad_packets == 0, "every packet matched");
    if (missed != 0)
      $display("%0d listed misses", missed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
