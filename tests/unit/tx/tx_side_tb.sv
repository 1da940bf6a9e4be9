`timescale 1ps / 1ps

module tx_side_tb;

  localparam int TX_HALF = 4000;
  localparam int PROC_HALF = 4444;

  logic clk = 1'b0;
  logic proc_clk = 1'b0;
  logic reset = 1'b1;

  always #(TX_HALF) clk = ~clk;
  always #(PROC_HALF) proc_clk = ~proc_clk;

  // proc side, driven by the testbench in proc_clk
  logic        run = 1'b0;
  logic [23:0] completion = 24'd0;
  logic        follow = 1'b0;
  logic        hold_request = 1'b0;
  logic        hold_run = 1'b0;
  logic [23:0] swath_rows = 24'd0;

  logic [23:0] free;
  logic        free_hold;
  logic        resetting;
  logic        loaded;
  logic [5:0]  read_slot;
  logic [6:0]  read_column;
  logic [8*9-1:0] read_data;
  logic [8*5-1:0] read_flags;
  logic [31:0] bits;
  logic        stat_addr = 1'b0;
  logic [31:0] stat_data;

  tx_side dut (
    .clk             (clk),
    .reset           (reset),
    .run             (run),
    .completion      (completion),
    .completion_valid(1'b1),
    .follow          (follow),
    .hold_request    (hold_request),
    .hold_run        (hold_run),
    .swath_rows      (swath_rows),
    .free            (free),
    .free_hold       (free_hold),
    .resetting       (resetting),
    .loaded          (loaded),
    .read_slot       (read_slot),
    .read_column     (read_column),
    .read_data       (read_data),
    .read_flags      (read_flags),
    .bits            (bits),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // buffer model: five cycles from address to data and two from slot to flags, as in swath_buffer
  function automatic logic [7:0] pixel_of(input int slot, input int lane, input int column);
    return 8'((slot * 37 + lane * 101 + column * 7 + slot * column) & 255);
  endfunction

  function automatic logic [4:0] flags_of(input int slot, input int lane);
    logic [4:0] value;
    value = 5'((slot * 5 + lane * 3) & 31);
    value[3] = 1'b0;
    return value;
  endfunction

  // planted parity errors (slot, lane, column), at the first, a middle and the last pixel
  int bad_slot [3] = '{-1, -1, -1};
  int bad_lane [3] = '{-1, -1, -1};
  int bad_column [3] = '{-1, -1, -1};

  function automatic bit planted(input int slot, input int lane, input int column);
    for (int i = 0; i < 3; i++)
      if (slot == bad_slot[i] && lane == bad_lane[i] && (column == bad_column[i] || column < 0))
        return 1'b1;
    return 1'b0;
  endfunction

  logic [8:0] stage [8][5];
  logic [4:0] flags_stage [8][2];

  for (genvar lane = 0; lane < 8; lane++) begin : buffer_model
    int slot;
    int column;
    logic [7:0] value;
    logic parity;

    always @(posedge clk) begin
      slot = read_slot;
      column = read_column;
      value = pixel_of(slot, lane, column);
      parity = ^value;
      if (planted(slot, lane, column))
        parity = ~parity;
      stage[lane][0] <= {parity, value};
      stage[lane][1] <= stage[lane][0];
      stage[lane][2] <= stage[lane][1];
      stage[lane][3] <= stage[lane][2];
      stage[lane][4] <= stage[lane][3];
      flags_stage[lane][0] <= flags_of(read_slot, lane);
      flags_stage[lane][1] <= flags_stage[lane][0];
    end
    assign read_data[9*lane +: 9] = stage[lane][4];
    assign read_flags[5*lane +: 5] = flags_stage[lane][1];
  end

  // lane decoders
  logic flush = 1'b0;

  task automatic flush_decoders();
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
  endtask

  int packets [8];
  int next_row [8];
  int idle_bytes [8];
  int bad_packets = 0;
  int parity_flags_seen = 0;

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

  for (genvar lane = 0; lane < 8; lane++) begin : decoder
    logic [7:0] bytes [136];
    int         count;
    logic [15:0] window;
    logic [3:0] high;
    bit         odd;
    bit         in_packet;

    initial begin
      count = 0;
      window = 16'h0000;
      odd = 1'b0;
      in_packet = 1'b0;
      packets[lane] = 0;
      idle_bytes[lane] = 0;
    end

    // bytes are assembled on the byte grid found from the first sync
    logic [3:0] nibble;

    always @(posedge clk) begin
      nibble = bits[4*lane +: 4];
      if (reset || flush) begin
        odd = 1'b0;
        in_packet = 1'b0;
        window = 16'h0000;
      end else if (!in_packet) begin
        window = {window[11:0], nibble};
        if (window[7:0] == 8'hB5 && nibble == 4'h5) begin
          bytes[0] = 8'hB5;
          count = 1;
          odd = 1'b0;
          in_packet = 1'b1;
        end else if (nibble != 4'h0) begin
          // a stray nibble outside a packet is only legal as the start of a sync
          if (!(window[3:0] == 4'hB)) begin
            bad_packets++;
            $display("FAIL %0t: lane %0d sent %h between packets", $time, lane, nibble);
          end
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
          check_packet(lane);
        end
      end
    end

    task automatic check_packet(input int lane_index);
      logic [15:0] crc;
      int row;
      int slot;
      bit good;
      logic [4:0] flags;
      bit parity_expected;
      crc = 16'hFFFF;
      row = {bytes[2], bytes[3], bytes[4]};
      slot = row % 64;
      good = 1'b1;
      flags = flags_of(slot, lane_index);
      parity_expected = planted(slot, lane_index, -1);
      for (int i = 0; i < 134; i++)
        crc = crc16(crc, bytes[i]);
      if (bytes[1] != 8'h4C) good = 0;
      if ({bytes[134], bytes[135]} != crc) good = 0;
      for (int c = 0; c < 128; c++)
        if (bytes[5 + c] != pixel_of(slot, lane_index, c)) good = 0;
      if (bytes[133] != {3'b000, flags[4], parity_expected, flags[2:0]}) good = 0;
      if (row != next_row[lane_index]) good = 0;
      if (parity_expected) parity_flags_seen++;
      if (!good) begin
        bad_packets++;
        $display("FAIL %0t: lane %0d packet row %0d (expected %0d) flags %h", $time, lane_index, row,
                 next_row[lane_index], bytes[133]);
      end
      next_row[lane_index] = row + 1;
      packets[lane_index]++;
    endtask
  end

  // proc side behaviour, with the crossings of swath_buffer reduced to delays

  logic [23:0] free_meta;
  logic [23:0] free_seen;
  logic [1:0]  state_meta;
  logic [1:0]  state_seen;

  always_ff @(posedge proc_clk) begin
    free_meta <= free;
    free_seen <= free_meta;
    state_meta <= {resetting, loaded};
    state_seen <= state_meta;
  end

  task automatic read_stat(input logic select, output logic [31:0] value);
    @(negedge clk);
    stat_addr = select;
    @(negedge clk);
    @(negedge clk);
    value = stat_data;
  endtask

  task automatic wait_proc(input int cycles);
    repeat (cycles) @(posedge proc_clk);
  endtask

  // every load of the free pointer must come with free_hold
  int loads = 0;
  int holds = 0;

  always @(posedge clk) begin
    if (dut.load) loads++;
    if (free_hold) holds++;
  end

  // handshake of the proc side, as in swath_buffer: follow on reset, then hold and load from the
  // completion pointer, which stays still while the side loads it
  task automatic reset_exit(input logic [23:0] value, input logic running);
    int guard;
    guard = 0;
    while (!state_seen[1] && guard < 1000) begin
      wait_proc(1);
      guard++;
    end
    follow <= 1'b1;
    while (state_seen[1] && guard < 1000) begin
      wait_proc(1);
      guard++;
    end
    follow <= 1'b0;
    completion <= value;
    hold_run <= running;
    hold_request <= 1'b1;
    while (!state_seen[0] && guard < 1000) begin
      wait_proc(1);
      guard++;
    end
    hold_request <= 1'b0;
    while (state_seen[0] && guard < 1000) begin
      wait_proc(1);
      guard++;
    end
    check(guard < 1000, "reset handshake finished");
  endtask

  task automatic start_load(input logic [23:0] value);
    int guard;
    guard = 0;
    completion <= value;
    hold_run <= 1'b1;
    hold_request <= 1'b1;
    while (!state_seen[0] && guard < 1000) begin
      wait_proc(1);
      guard++;
    end
    hold_request <= 1'b0;
    while (state_seen[0] && guard < 1000) begin
      wait_proc(1);
      guard++;
    end
    check(guard < 1000, "load handshake finished");
  endtask

  // completion advances by one at most every fourth proc_clk cycle
  task automatic advance_to(input logic [23:0] target);
    while (completion < target) begin
      completion <= completion + 24'd1;
      wait_proc(4);
    end
  endtask

  task automatic wait_rows(input int rows, input int limit);
    int guard;
    guard = 0;
    while (free_seen < 24'(rows) && guard < limit) begin
      wait_proc(1);
      guard++;
    end
  endtask

  task automatic expect_idle(input int cycles, input string what);
    bit quiet;
    quiet = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      if (bits != 32'd0) quiet = 1'b0;
    end
    check(quiet, what);
  endtask

  logic [31:0] counter;

  initial begin
    for (int lane = 0; lane < 8; lane++)
      next_row[lane] = 0;

    // tx in reset: lanes idle, resetting held
    repeat (20) @(posedge clk);
    check(bits == 32'd0, "lanes idle in reset");
    check(resetting === 1'b1, "resetting during reset");
    reset <= 1'b0;
    wait_proc(20);
    check(resetting === 1'b1, "resetting held until proc_clk follows");

    // reset exit with no swath, then a swath start at row 0
    reset_exit(24'd0, 1'b0);
    check(!resetting && !loaded, "handshake back to rest");
    swath_rows <= 24'd40;
    run <= 1'b1;
    wait_proc(16);
    start_load(24'd0);
    expect_idle(400, "no packet before a row is complete");

    // ordinary rows with planted parity errors
    bad_slot = '{5, 7, 9};
    bad_lane = '{3, 0, 7};
    bad_column = '{77, 0, 127};
    advance_to(24'd12);
    wait_rows(12, 20000);
    check(free_seen == 24'd12, "free pointer reaches completion");
    wait_proc(50);
    read_stat(1'b0, counter);
    check(counter == 32'd12, "ROWS_SENT counts rows");
    read_stat(1'b1, counter);
    check(counter == 32'd3, "PARITY_ERRORS counts the planted errors");
    check(parity_flags_seen == 3, "PARITY_ERROR flag sent on each planted packet");
    for (int lane = 0; lane < 8; lane++)
      check(packets[lane] == 12, $sformatf("lane %0d sent 12 packets", lane));

    // run falls in mid-packet: lanes fall idle at once and nothing further is sent
    advance_to(24'd20);
    wait_rows(13, 20000);
    repeat (100) @(posedge clk);
    run <= 1'b0;
    wait_proc(8);
    flush_decoders();
    expect_idle(2000, "lanes idle once run is low");
    check(free_seen == 24'd13, "free pointer stays at the aborted row");

    // a new swath restarts at row 0
    completion <= 24'd0;
    wait_proc(40);
    for (int lane = 0; lane < 8; lane++)
      next_row[lane] = 0;
    run <= 1'b1;
    wait_proc(16);
    start_load(24'd0);
    advance_to(24'd6);
    wait_rows(6, 20000);
    check(free_seen == 24'd6, "second swath sends from row 0");

    // tx reset in mid-packet: idle during reset, resumes at the loaded row
    advance_to(24'd10);
    wait_rows(7, 20000);
    repeat (60) @(posedge clk);
    reset <= 1'b1;
    repeat (3) @(posedge clk);
    check(bits == 32'd0, "lanes idle during tx reset");
    flush_decoders();
    for (int lane = 0; lane < 8; lane++)
      next_row[lane] = 15;
    repeat (30) @(posedge clk);
    reset <= 1'b0;
    advance_to(24'd15);
    reset_exit(24'd15, 1'b1);
    check(free_seen == 24'd15, "free pointer loaded from the completion pointer");
    advance_to(24'd21);
    wait_rows(21, 20000);
    check(free_seen == 24'd21, "rows after the reset are sent in order");
    read_stat(1'b0, counter);
    check(counter == 32'd6, "ROWS_SENT restarts after tx reset");

    // the swath row limit stops the side
    advance_to(24'd45);
    wait_rows(40, 40000);
    wait_proc(2000);
    check(free_seen == 24'd40, "side stops at SWATH_ROWS");

    // reset exit far into a swath: every lane numbers its rows from the full completion pointer
    reset <= 1'b1;
    repeat (3) @(posedge clk);
    flush_decoders();
    for (int lane = 0; lane < 8; lane++)
      next_row[lane] = 70000;
    repeat (30) @(posedge clk);
    swath_rows <= 24'd100000;
    reset <= 1'b0;
    reset_exit(24'd70000, 1'b1);
    check(free_seen == 24'd70000, "free pointer loaded with all 24 bits of the completion pointer");
    advance_to(24'd70003);
    wait_rows(70003, 20000);
    check(free_seen == 24'd70003, "rows 70000 to 70002 sent after the reset");
    for (int lane = 0; lane < 8; lane++)
      check(next_row[lane] == 70003, $sformatf("lane %0d numbered its rows from 70000", lane));

    check(loads > 0 && holds == loads, $sformatf("free_hold pulsed once for each of %0d loads", loads));
    check(bad_packets == 0, "every packet matched");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
