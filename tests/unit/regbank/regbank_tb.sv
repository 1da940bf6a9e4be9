`timescale 1ps / 1ps

module regbank_tb;

  logic proc_clk = 1'b0;
  logic proc_reset = 1'b1;
  logic [1:0] rx_clk = 2'b00;
  logic [1:0] rx_reset = 2'b11;
  logic [1:0] tx_clk = 2'b00;
  logic [1:0] tx_reset = 2'b11;
  logic [1:0] rx_running = 2'b11;
  logic [1:0] tx_running = 2'b11;

  always #(4444) proc_clk = ~proc_clk;
  always #(4000) if (rx_running[0]) rx_clk[0] = ~rx_clk[0];
  always #(4010) if (rx_running[1]) rx_clk[1] = ~rx_clk[1];
  always #(3998) if (tx_running[0]) tx_clk[0] = ~tx_clk[0];
  always #(4002) if (tx_running[1]) tx_clk[1] = ~tx_clk[1];

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  logic        swath_start;
  logic        swath_abort;
  logic        swath_start_next;
  logic        swath_abort_next;
  logic        swath_run;
  logic        swath_sent = 1'b0;
  logic [23:0] completion = 24'd0;
  logic [23:0] swath_rows;
  logic [27:0] y_origin;
  logic [17:0] y_scale;
  logic [23:0] x_origin;
  logic [17:0] x_scale;
  logic [15:0] pos_latency;
  logic [9:0]  seam_dx_limit;
  logic [7:0]  fill_value;
  logic [9:0]  pixel_slope;
  logic [31:0] slew_rate;
  logic        frame_load;
  logic [16*6-1:0] stagger;
  logic [16*10-1:0] offset;
  logic [16*16-1:0] gain;
  logic [125:0] delay_tap;
  logic [6:0]  soft_reset;
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [31:0] host_ip;
  logic [47:0] host_mac;
  logic        host_changed;

  logic        pos_locked = 1'b0;
  logic        pos_invalid = 1'b0;
  logic [1:0]  rx_clock_present = 2'b00;
  logic [1:0]  tx_in_reset = 2'b00;
  logic [15:0] link_locked = '0;
  logic [15:0] row_fill = '0;
  logic [15:0] link_lost = '0;
  logic [15:0] buffer_full = '0;
  logic        sample_overflow = 1'b0;
  logic [63:0] rows_dropped = 64'h0000_0007_0000_0003;
  logic [5:0]      scan_link;
  logic [39:0]     scan_counts;
  logic            count_read;
  logic [6:0]      count_addr;
  logic [31:0]     count_data;
  logic            overflow_event;
  logic [1:0]      pos_stat_addr;
  logic [31:0]     pos_stat_data;
  logic [1:0]      tx_stat_addr;
  logic [2*32-1:0] tx_stat_data;
  logic        eth_rx_clk = 1'b0;
  logic        eth_rx_reset = 1'b1;
  logic [2:0]  eth_stat_addr;
  logic [31:0] eth_stat_data;

  always #(4001) eth_rx_clk = ~eth_rx_clk;
  always @(posedge eth_rx_clk) eth_stat_data <= 32'h4000_0000 + 32'(eth_stat_addr);

  // eth_tx_hold, high from the configuration to the end of the power-on reset
  logic osc_clk = 1'b0;
  logic eth_reset_applied = 1'b1;

  // the requester's crossing holds its far end busy until the answer has been taken
  logic reg_pending = 1'b0;

  always #(20000) osc_clk = ~osc_clk;

  // bad-column map ports and a model of the sixteen strip RAMs
  logic [15:0]     map_write;
  logic [16*4-1:0] map_address;
  logic [16*8-1:0] map_data;

  localparam longint PROC_PERIOD = 8888;

  logic [7:0]  strip_map [16][16];
  int          strip_bytes [16];
  int          strip_first [16];
  int          strip_disorder [16];
  bit          copy_open = 1'b0;
  longint      copy_opened = 0;
  int          stray_bytes = 0;
  bit          stray_watch = 1'b0;
  int          copy_offset = -1;
  logic [31:0] map_expect [64];
  logic [31:0] map_snapshot [64];

  initial
    for (int i = 0; i < 64; i++)
      map_expect[i] = 32'd0;

  // A byte is sampled at the falling edge inside its cycle. Cycle k of a copy is the one whose falling edge lies
  // k periods after the falling edge at which START was requested.
  always @(negedge proc_clk)
    for (int b = 0; b < 16; b++)
      if (map_write[b] === 1'b1) begin
        longint offset;
        offset = ($time - copy_opened) / PROC_PERIOD;
        if (!copy_open || offset > 40) begin
          if (stray_watch) stray_bytes++;
          if (stray_watch) $display("FAIL %0t: strip %0d took map byte %0d outside a copy", $time, b, map_address[4*b +: 4]);
        end else begin
          if (strip_bytes[b] == 0)
            strip_first[b] = int'(offset);
          if (map_address[4*b +: 4] != 4'(strip_bytes[b]) || offset != longint'(strip_first[b] + strip_bytes[b]))
            strip_disorder[b]++;
          strip_bytes[b]++;
        end
        strip_map[b][map_address[4*b +: 4]] = map_data[8*b +: 8];
      end

  // receive side scan ports
  // the narrow counters have no reset and start at arbitrary values, which the first scan after a proc reset
  // must record without counting
  logic [3:0] narrow [2][8][4];
  logic [3:0] bit_offset [2][8];

  initial
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 8; b++) begin
        bit_offset[s][b] = 4'(8 * s + b);
        for (int k = 0; k < 4; k++)
          narrow[s][b][k] = 4'(5 * b + 3 * k + 7 * s);
      end

  for (genvar s = 0; s < 2; s++) begin : rx_far
    always @(posedge rx_clk[s])
      scan_counts[20*s +: 20] <= {bit_offset[s][scan_link[3*s +: 3]], narrow[s][scan_link[3*s +: 3]][3],
                                  narrow[s][scan_link[3*s +: 3]][2], narrow[s][scan_link[3*s +: 3]][1],
                                  narrow[s][scan_link[3*s +: 3]][0]};
  end

  // events of link b, items in scan_counts order with lines first
  task automatic count_events(input int b, input int item, input int count);
    repeat (count) begin
      @(posedge rx_clk[b / 8]);
      narrow[b / 8][b % 8][item] <= narrow[b / 8][b % 8][item] + 4'd1;
    end
  endtask

  // a scan round takes about 370 cycles, and about 690 while one side refuses
  task automatic wait_scan;
    repeat (1500) @(negedge proc_clk);
  endtask

  counter_unit counters (.*);

  always @(posedge proc_clk) pos_stat_data <= 32'h2000_0000 + 32'(pos_stat_addr);
  for (genvar s = 0; s < 2; s++) begin : tx_far
    always @(posedge tx_clk[s]) tx_stat_data[32*s +: 32] <= 32'h3000_0000 + 32'(16 * s) + 32'(tx_stat_addr[s]);
  end

  regbank #(
    .OWN_MAC  (48'h02_00_00_00_00_0A),
    .OWN_IP   (32'h0A_00_00_0A),
    .HOST_IP  (32'h0A_00_00_01),
    .HOST_MAC (48'h02_00_00_00_00_01)
  ) dut (.*);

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

  // bus master: the request starts at a falling edge and is held until ready
  int bus_cycles;
  int extra_ready = 0;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value, output logic [1:0] status);
    @(negedge proc_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    bus_cycles = 0;
    do begin
      @(negedge proc_clk);
      bus_cycles++;
    end while (!reg_ready && bus_cycles < 500);
    value = reg_rdata;
    status = reg_status;
    reg_valid = 1'b0;
    @(negedge proc_clk);
    if (reg_ready) extra_ready++;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic [1:0] status;
    access(1'b1, addr, data, value, status);
    check(status == 2'd0, $sformatf("write %03h status %0d", addr, status));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [1:0] status;
    access(1'b0, addr, 32'd0, value, status);
    check(status == 2'd0 && value == expected,
          $sformatf("%s: read %03h = %08h status %0d, expected %08h", what, addr, value, status, expected));
  endtask

  task automatic read_status(input logic [11:0] addr, output logic [31:0] value, output logic [1:0] status);
    access(1'b0, addr, 32'd0, value, status);
  endtask

  // A request is raised at the present falling edge and dropped with ready, so that the next one can follow in
  // the cycle after ready. cycles counts from the cycle of the request to the cycle of ready.
  task automatic request(input bit write, input logic [11:0] addr, input logic [31:0] data,
                         output logic [31:0] value, output logic [1:0] status, output int cycles);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge proc_clk);
      cycles++;
    end while (!reg_ready && cycles < 500);
    value = reg_rdata;
    status = reg_status;
    reg_valid = 1'b0;
  endtask

  // bad-column maps
  function automatic logic [11:0] map_register(input int index);
    return 12'h200 + 12'(index);
  endfunction

  function automatic logic [7:0] strip_byte(input int b, input int q);
    return map_snapshot[4 * b + q / 4][8 * (q % 4) +: 8];
  endfunction

  task automatic write_map(input int index, input logic [31:0] data);
    write_register(map_register(index), data);
    check(bus_cycles == 3, $sformatf("map write %03h answered after %0d cycles", map_register(index), bus_cycles));
    map_expect[index] = data;
  endtask

  task automatic read_maps(input string what);
    logic [31:0] value;
    logic [1:0] status;
    int wrong;
    int slow;
    wrong = 0;
    slow = 0;
    for (int i = 0; i < 64; i++) begin
      read_status(map_register(i), value, status);
      if (value !== map_expect[i] || status != 2'd0) begin
        wrong++;
        if (wrong <= 4)
          $display("%s: %03h reads %08h status %0d, expected %08h", what, map_register(i), value, status,
                   map_expect[i]);
      end
      if (bus_cycles != 9) slow++;
    end
    check(wrong == 0, $sformatf("%s: every map register reads as written (%0d differ)", what, wrong));
    check(slow == 0, $sformatf("%s: every map read answered after 9 cycles (%0d not)", what, slow));
  endtask

  // effective START in cycle 0
  // frame_load marks the cycle in which the active conversion settings and SLEW_RATE take their new values
  int frame_loads = 0;
  logic [119:0] frame_before;

  always @(posedge proc_clk) begin
    frame_before <= {y_origin, y_scale, x_origin, x_scale, slew_rate};
    if (frame_load)
      frame_loads++;
    if (!frame_load && frame_before !== {y_origin, y_scale, x_origin, x_scale, slew_rate} && !proc_reset)
      check(1'b0, "the conversion settings changed without frame_load");
  end

  task automatic start_copy(input string what);
    logic [31:0] value;
    logic [1:0] status;
    int cycles;
    for (int i = 0; i < 64; i++)
      map_snapshot[i] = map_expect[i];
    for (int b = 0; b < 16; b++) begin
      strip_bytes[b] = 0;
      strip_first[b] = -1;
      strip_disorder[b] = 0;
    end
    copy_opened = $time;
    copy_open = 1'b1;
    frame_loads = 0;
    request(1'b1, 12'h001, 32'h1, value, status, cycles);
    check(cycles == 3 && status == 2'd0, $sformatf("%s: START answered after %0d cycles", what, cycles));
  endtask


  task automatic wait_copy;
    while (($time - copy_opened) / PROC_PERIOD < 48) @(negedge proc_clk);
  endtask

  // Each strip takes its 16 bytes in word order, one a cycle, and the strips of odd beamlets start 16 cycles
  // after the others. The first byte may leave the bank in cycles 3 to 8, so that the last one is in its strip
  // by cycle 40.
  task automatic check_copy(input string what);
    int wrong_bytes;
    int wrong_order;
    int first;
    wait_copy;
    check(frame_loads >= 1, $sformatf("%s: frame_load pulsed %0d times", what, frame_loads));
    copy_open = 1'b0;
    wrong_bytes = 0;
    wrong_order = 0;
    first = strip_first[0];
    for (int b = 0; b < 16; b++) begin
      if (strip_bytes[b] != 16 || strip_disorder[b] != 0 || strip_first[b] != first + 16 * (b % 2))
        wrong_order++;
      for (int q = 0; q < 16; q++)
        if (strip_map[b][q] !== strip_byte(b, q)) begin
          wrong_bytes++;
          if (wrong_bytes <= 4)
            $display("%s: strip %0d word %0d holds %02h, expected %02h", what, b, q, strip_map[b][q],
                     strip_byte(b, q));
        end
    end
    check(wrong_bytes == 0, $sformatf("%s: the strips hold the maps written before START (%0d bytes differ)", what,
                                      wrong_bytes));
    check(wrong_order == 0 && first >= 3 && first <= 8,
          $sformatf("%s: one byte a cycle to every strip from cycle %0d, odd beamlets 16 cycles later (%0d strips not)",
                    what, first, wrong_order));
    if (copy_offset < 0 && wrong_order == 0) begin
      copy_offset = first;
      $display("map copy: first byte on the strip ports in cycle %0d after START is taken", first);
    end
    check(first == copy_offset, $sformatf("%s: the copy starts in cycle %0d, as every copy before it", what, first));
  endtask

  task automatic abort_swath;
    write_register(12'h001, 32'h2);
    repeat (20) @(negedge proc_clk);
  endtask

  // swath start pulses
  int starts = 0;
  longint start_cycle = 0;
  longint cycle = 0;
  longint run_fell = 0;
  logic run_last = 1'b0;

  always @(posedge proc_clk) run_last <= swath_run;

  // the resamplers register the next values, so each pulse must follow its next value by exactly one cycle
  logic start_next_last = 1'b0;
  logic abort_next_last = 1'b0;
  int   pulse_mismatches = 0;

  always @(posedge proc_clk) begin
    if (proc_reset) begin
      start_next_last <= 1'b0;
      abort_next_last <= 1'b0;
    end else begin
      if (swath_start !== start_next_last || swath_abort !== abort_next_last)
        pulse_mismatches++;
      start_next_last <= swath_start_next;
      abort_next_last <= swath_abort_next;
    end
  end

  always @(posedge proc_clk) begin
    cycle++;
    if (swath_start) begin
      starts++;
      start_cycle = cycle;
    end
    if (!swath_run && run_last) run_fell = cycle;
  end


  initial begin
    logic [31:0] value;
    logic [1:0] status;
    int soft_cycles;
    int gap_cycles;
    longint taken_late;

    repeat (5) @(negedge proc_clk);
    proc_reset = 1'b0;
    rx_reset = 2'b00;
    tx_reset = 2'b00;
    fork
      begin
        repeat (3) @(posedge osc_clk);
        eth_reset_applied = 1'b0;
      end
    join_none
    expect_read(12'h090, 32'd0, "LINE_COUNT_0 right after the reset");
    expect_read(12'h089, 32'd0, "LINK_STATUS_9 right after the reset");
    repeat (40) @(negedge proc_clk);

    // reset values
    expect_read(12'h000, 32'h4C413031, "ID");
    check(bus_cycles == 4, $sformatf("local read answered after %0d cycles", bus_cycles));
    expect_read(12'h001, 32'd0, "CONTROL reads zero");
    expect_read(12'h003, 32'd0, "ERRORS");
    expect_read(12'h004, 32'd0, "SWATH_ROWS");
    expect_read(12'h006, 32'd0, "SOFT_RESET");
    expect_read(12'h009, 32'h10000, "Y_SCALE");
    expect_read(12'h00B, 32'h10000, "X_SCALE");
    expect_read(12'h00D, 32'd128, "SEAM_DX_LIMIT");
    expect_read(12'h00F, 32'd492, "PIXEL_SLOPE");
    expect_read(12'h010, 32'h00045E7B, "SLEW_RATE");
    expect_read(12'h045, 32'h4000, "GAIN_5");
    expect_read(12'h100, 32'h0200, "OWN_MAC_HI");
    expect_read(12'h101, 32'h0000000A, "OWN_MAC_LO");
    expect_read(12'h102, 32'h0A00000A, "OWN_IP");
    expect_read(12'h103, 32'h0A000001, "HOST_IP");
    expect_read(12'h105, 32'h00000001, "HOST_MAC_LO");
    expect_read(12'h7FF, 32'd0, "unmapped address");
    check(bus_cycles == 4, $sformatf("unmapped read answered after %0d cycles", bus_cycles));
    check(y_scale == 18'h10000 && pixel_slope == 10'd492 && gain[16*15 +: 16] == 16'h4000, "active reset values");

    // widths and clamps
    write_register(12'h008, 32'hFFFF_FFFF);
    expect_read(12'h008, 32'hFFFF_FFFF, "Y_ORIGIN sign-extends its 28 bits");
    write_register(12'h008, 32'h0123_4567);
    expect_read(12'h008, 32'h0123_4567, "Y_ORIGIN");
    write_register(12'h00A, 32'h0080_0000);
    expect_read(12'h00A, 32'hFF80_0000, "X_ORIGIN sign-extends its 24 bits");
    write_register(12'h00E, 32'h1234_56AB);
    expect_read(12'h00E, 32'h0000_00AB, "FILL_VALUE keeps eight bits");
    write_register(12'h00F, 32'd1000);
    expect_read(12'h00F, 32'd516, "PIXEL_SLOPE is limited to 516");
    write_register(12'h023, 32'd100);
    expect_read(12'h023, 32'd48, "STAGGER_3 is limited to 48");
    write_register(12'h033, 32'hFFFF_FFFF);
    expect_read(12'h033, 32'h3FF, "OFFSET_3 keeps ten bits");
    write_register(12'h061, 32'hFF);
    expect_read(12'h061, 32'h7F, "DELAY_17 keeps seven bits");
    check(delay_tap[7*17 +: 7] == 7'h7F && delay_tap[7*16 +: 7] == 7'h00, "DELAY_17 drives its tap at once");
    write_register(12'h050, 32'h11);
    write_register(12'h05F, 32'h22);
    write_register(12'h060, 32'h33);
    expect_read(12'h050, 32'h11, "DELAY_0");
    expect_read(12'h05F, 32'h22, "DELAY_15");
    expect_read(12'h060, 32'h33, "DELAY_16");
    expect_read(12'h062, 32'h00, "0x062 is not a DELAY register");
    check(delay_tap[6:0] == 7'h11 && delay_tap[7*15 +: 7] == 7'h22 && delay_tap[7*16 +: 7] == 7'h33,
          "DELAY taps in input order");

    // shadows take effect at START
    write_register(12'h004, 32'd500);
    write_register(12'h023, 32'd20);
    check(stagger[6*3 +: 6] == 6'd0 && swath_rows == 24'd0, "shadow writes wait for START");
    write_register(12'h001, 32'h1);
    repeat (20) @(negedge proc_clk);
    check(starts == 1 && swath_run, "START starts a swath");
    check(stagger[6*3 +: 6] == 6'd20 && swath_rows == 24'd500 && pixel_slope == 10'd516 && fill_value == 8'hAB,
          "START applies the shadows");
    write_register(12'h023, 32'd30);
    check(stagger[6*3 +: 6] == 6'd20, "a write during the swath stays in the shadow");
    expect_read(12'h023, 32'd30, "the shadow reads back");
    write_register(12'h001, 32'h1);
    repeat (20) @(negedge proc_clk);
    check(starts == 1, "START during a swath is ignored");
    expect_read(12'h002, 32'h1, "STATUS swath active");

    // swath end
    @(negedge proc_clk);
    swath_sent = 1'b1;
    @(negedge proc_clk);
    swath_sent = 1'b0;
    expect_read(12'h002, 32'h2, "STATUS swath done");

    // a START right after the end waits 16 cycles of run low
    write_register(12'h001, 32'h1);
    repeat (30) @(negedge proc_clk);
    check(starts == 2 && stagger[6*3 +: 6] == 6'd30, "second START applies the new shadow");
    check(start_cycle - run_fell >= 16, $sformatf("START came %0d cycles after run fell", start_cycle - run_fell));

    // ABORT, then START and ABORT in one write
    fork
      write_register(12'h001, 32'h2);
      begin
        int aborts;
        aborts = 0;
        repeat (6) begin
          @(posedge proc_clk);
          #1;
          if (swath_abort) aborts++;
        end
        check(aborts == 1, "ABORT pulses swath_abort once");
      end
    join
    check(!swath_run, "ABORT ends the swath");
    expect_read(12'h002, 32'h0, "STATUS after ABORT");
    write_register(12'h001, 32'h3);
    repeat (30) @(negedge proc_clk);
    check(starts == 2 && !swath_run, "ABORT wins over START");

    // status inputs
    pos_locked = 1'b1;
    pos_invalid = 1'b1;
    rx_clock_present = 2'b10;
    tx_in_reset = 2'b01;
    repeat (4) @(negedge proc_clk);
    expect_read(12'h002, 32'b0110_1100, "STATUS inputs");
    completion = 24'h00ABCD;
    expect_read(12'h005, 32'h00ABCD, "ROW_COMPLETE");
    link_locked[9] = 1'b1;
    row_fill[9] = 1'b1;
    wait_scan;
    expect_read(12'h089, 32'h905, "LINK_STATUS_9 offset and lock with recovering");
    row_fill[9] = 1'b0;
    link_lost[9] = 1'b1;
    expect_read(12'h089, 32'h903, "LINK_STATUS_9 lost without recovering");
    link_lost[9] = 1'b0;
    expect_read(12'h0D2, 32'd3, "ROWS_DROPPED_L");
    expect_read(12'h0D3, 32'd7, "ROWS_DROPPED_R");

    // errors and counters
    @(negedge proc_clk);
    buffer_full = 16'h0101;
    @(negedge proc_clk);
    buffer_full = 16'h0000;
    sample_overflow = 1'b1;
    @(negedge proc_clk);
    sample_overflow = 1'b0;
    count_events(2, 3, 1);
    wait_scan;
    expect_read(12'h003, 32'h7, "ERRORS bits 0 to 2");
    expect_read(12'h0F0, 32'd2, "BUFFER_FULL_STALLS counts both resamplers");
    expect_read(12'h0E2, 32'd1, "FIFO_OVERFLOWS_2");
    write_register(12'h003, 32'h1);
    expect_read(12'h003, 32'h6, "ERRORS bit 0 cleared by a write of one");

    // a new error in the cycle of the clearing write stays set
    // the write is timed from the scan step that finds the overflow, which raises overflow_event a cycle later
    count_events(15, 3, 1);
    @(negedge proc_clk);
    while (!counters.overflow_seen) @(negedge proc_clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = 12'h003;
    reg_wdata = 32'h6;
    @(posedge proc_clk);
    #1;
    check(overflow_event && dut.local_write, "overflow_event in the cycle of the clearing write");
    @(negedge proc_clk);
    while (!reg_ready) @(negedge proc_clk);
    reg_valid = 1'b0;
    @(negedge proc_clk);
    expect_read(12'h003, 32'h2, "an error in the clearing cycle wins");
    write_register(12'h003, 32'hF);

    // link counters
    fork
      count_events(3, 0, 5);
      count_events(10, 1, 3);
      count_events(15, 2, 2);
    join
    wait_scan;
    expect_read(12'h093, 32'd5, "LINE_COUNT_3");
    check(bus_cycles == 5, $sformatf("counter read answered after %0d cycles", bus_cycles));
    expect_read(12'h0AA, 32'd3, "CRC_ERRORS_10");
    expect_read(12'h0BF, 32'd2, "LOSS_COUNT_15");
    expect_read(12'h0EF, 32'd1, "FIFO_OVERFLOWS_15");
    expect_read(12'h0B3, 32'd0, "LOSS_COUNT_3 without events");

    // position counters, read in proc_clk
    expect_read(12'h0C0, 32'h2000_0000, "POS_SAMPLES");
    check(bus_cycles == 4, $sformatf("position counter read answered after %0d cycles", bus_cycles));
    expect_read(12'h0C1, 32'h2000_0001, "POS_ERRORS");
    expect_read(12'h0C2, 32'h2000_0002, "POS_LOSSES");
    expect_read(12'h0C3, 32'h0, "0x0C3 unmapped");

    // remote registers
    expect_read(12'h0D0, 32'h3000_0000, "ROWS_SENT_L");
    $display("remote read of tx left answered after %0d cycles", bus_cycles);
    expect_read(12'h0D1, 32'h3000_0010, "ROWS_SENT_R");
    expect_read(12'h0D5, 32'h3000_0011, "PARITY_ERRORS_R");
    expect_read(12'h003, 32'h0, "no error after good remote reads");

    // eth domain held in reset: answered as a timeout at once
    read_status(12'h112, value, status);
    check(status == 2'd2 && value == 32'd0 && bus_cycles < 10,
          $sformatf("ETH_DROPS: status %0d after %0d cycles", status, bus_cycles));
    expect_read(12'h003, 32'h8, "ERRORS bit 3 after a timeout");
    write_register(12'h003, 32'h8);
    @(posedge eth_rx_clk);
    eth_rx_reset = 1'b0;
    repeat (40) @(negedge proc_clk);
    expect_read(12'h112, 32'h4000_0002, "ETH_DROPS_2 from eth");
    expect_read(12'h117, 32'h4000_0007, "ETH_DROPS_7 from eth");

    // a domain in reset, then the first cycle after its reset ends
    @(negedge tx_clk[1]);
    tx_reset[1] = 1'b1;
    repeat (10) @(negedge proc_clk);
    read_status(12'h0D1, value, status);
    check(status == 2'd2 && bus_cycles < 10, $sformatf("tx right in reset: status %0d after %0d cycles", status,
                                                        bus_cycles));
    $display("read of tx right in reset answered after %0d cycles", bus_cycles);
    @(posedge tx_clk[1]);
    tx_reset[1] = 1'b0;
    @(posedge proc_clk);
    read_status(12'h0D1, value, status);
    check((status == 2'd0 && value == 32'h3000_0010) || status == 2'd2,
          $sformatf("first cycle after the tx right reset: %08h status %0d", value, status));
    repeat (40) @(negedge proc_clk);
    expect_read(12'h0D1, 32'h3000_0010, "tx right answers again");

    // stopped clock without reset: timeout after 64 cycles, then the domain recovers
    tx_running[1] = 1'b0;
    repeat (10) @(negedge proc_clk);
    read_status(12'h0D1, value, status);
    check(status == 2'd2 && bus_cycles >= 64 && bus_cycles <= 65,
          $sformatf("stopped tx right clock: status %0d after %0d cycles", status, bus_cycles));
    read_status(12'h0D1, value, status);
    check(status == 2'd2, "second read with the clock still stopped times out");
    expect_read(12'h0D0, 32'h3000_0000, "tx left unaffected by the stopped right clock");
    tx_running[1] = 1'b1;
    repeat (20) @(negedge proc_clk);
    expect_read(12'h0D1, 32'h3000_0010, "tx right answers once its clock runs");

    // the clock stops while the far end holds a request: this access and the next time out on the bus
    fork
      read_status(12'h0D5, value, status);
      begin
        wait (dut.remote[2].access.active === 1'b1);
        tx_running[1] = 1'b0;
      end
    join
    // the clock monitor can put the domain in reset, and so end the access, before the bank's own timeout
    check(status == 2'd2 && bus_cycles <= 65,
          $sformatf("clock stopped during the access: status %0d after %0d cycles", status, bus_cycles));
    read_status(12'h0D5, value, status);
    check(status == 2'd2 && bus_cycles <= 65,
          $sformatf("next access while the far end holds the old one: status %0d after %0d cycles", status,
                    bus_cycles));
    tx_running[1] = 1'b1;
    repeat (40) @(negedge proc_clk);
    expect_read(12'h0D5, 32'h3000_0011, "tx right answers again after the held access");
    write_register(12'h003, 32'h8);

    // the far clock stalls while the crossing clears a finished access, so the next read is taken late and the
    // bank's own timer must end it before the crossing does
    fork
      expect_read(12'h0D1, 32'h3000_0010, "ROWS_SENT_R before the stalled clear");
      begin
        wait (dut.remote[2].access.done === 1'b1);
        tx_running[1] = 1'b0;
      end
    join
    fork
      read_status(12'h0D1, value, status);
      begin
        repeat (30) @(negedge proc_clk);
        check(dut.state == 3'd3 && !dut.remote_ready[2], "the read waits while the crossing clears");
        tx_running[1] = 1'b1;
        wait (dut.remote[2].access.request === 1'b1);
        tx_running[1] = 1'b0;
        taken_late = cycle;
      end
    join
    check(status == 2'd2 && value == 32'd0 && bus_cycles >= 64 && bus_cycles <= 65,
          $sformatf("read taken late by the crossing: status %0d after %0d cycles", status, bus_cycles));
    check(!dut.remote_ready[2] && dut.remote[2].access.elapsed < 7'(64 - 4 - 1),
          $sformatf("the bank's timer answered first, %0d cycles after the crossing took the read",
                    cycle - taken_late));
    $display("read taken late answered after %0d cycles, %0d after the crossing took it", bus_cycles,
             cycle - taken_late);
    expect_read(12'h003, 32'h8, "ERRORS bit 3 after the bank's timeout");
    read_status(12'h0D1, value, status);
    check(status == 2'd2 && value == 32'd0 && bus_cycles <= 65,
          $sformatf("next read while the crossing still waits: status %0d after %0d cycles", status, bus_cycles));
    expect_read(12'h0D0, 32'h3000_0000, "tx left unaffected by the late read");
    tx_running[1] = 1'b1;
    repeat (40) @(negedge proc_clk);
    expect_read(12'h0D1, 32'h3000_0010, "tx right answers again after the late read");
    write_register(12'h003, 32'h8);

    // stopped receive clock: the counts of that side hold and read at once, the other side goes on counting
    count_events(12, 0, 4);
    wait_scan;
    rx_running[1] = 1'b0;
    repeat (10) @(negedge proc_clk);
    read_status(12'h09C, value, status);
    check(status == 2'd0 && value == 32'd4 && bus_cycles == 5,
          $sformatf("stopped rx right clock: LINE_COUNT_12 %0d status %0d after %0d cycles", value, status,
                    bus_cycles));
    expect_read(12'h08C, 32'hC00, "LINK_STATUS_12 holds its offset");
    count_events(4, 0, 1);
    wait_scan;
    expect_read(12'h094, 32'd1, "rx left counts with the right clock stopped");
    expect_read(12'h09C, 32'd4, "LINE_COUNT_12 held");
    expect_read(12'h003, 32'h0, "a refused scan is no register access timeout");
    rx_running[1] = 1'b1;
    count_events(12, 0, 2);
    wait_scan;
    expect_read(12'h09C, 32'd6, "rx right counts again once its clock runs");

    // the receive clock stops while the counter unit holds a request on that side
    count_events(13, 1, 2);
    wait_scan;
    wait (counters.crossing[1].access.active === 1'b1);
    rx_running[1] = 1'b0;
    repeat (10) @(negedge proc_clk);
    read_status(12'h0AD, value, status);
    check(status == 2'd0 && value == 32'd2 && bus_cycles == 5,
          $sformatf("rx right clock stopped during a scan: CRC_ERRORS_13 %0d status %0d after %0d cycles", value,
                    status, bus_cycles));
    repeat (300) @(negedge proc_clk);
    rx_running[1] = 1'b1;
    count_events(13, 1, 3);
    wait_scan;
    expect_read(12'h0AD, 32'd5, "rx right counts again after the held request");

    // receive reset in mid-scan: counts and offset hold, status 0, no event lost or repeated
    count_events(3, 0, 2);
    wait_scan;
    wait (counters.crossing[0].access.active === 1'b1);
    @(posedge rx_clk[0]);
    rx_reset[0] = 1'b1;
    read_status(12'h093, value, status);
    check(status == 2'd0 && value == 32'd7 && bus_cycles == 5,
          $sformatf("rx left in reset: LINE_COUNT_3 %0d status %0d after %0d cycles", value, status, bus_cycles));
    expect_read(12'h083, 32'h300, "LINK_STATUS_3 holds its offset in reset");
    count_events(11, 0, 3);
    wait_scan;
    expect_read(12'h09B, 32'd3, "rx right counts with the left side in reset");
    expect_read(12'h093, 32'd7, "LINE_COUNT_3 held in reset");
    @(posedge rx_clk[0]);
    rx_reset[0] = 1'b0;
    @(posedge proc_clk);
    read_status(12'h093, value, status);
    check(status == 2'd0 && value == 32'd7,
          $sformatf("first cycle after the rx left reset: LINE_COUNT_3 %0d status %0d", value, status));
    count_events(3, 0, 3);
    wait_scan;
    expect_read(12'h093, 32'd10, "LINE_COUNT_3 goes on after the receive reset");
    expect_read(12'h003, 32'h0, "no error from the receive reset");

    // host address writes
    @(negedge proc_clk);
    fork
      write_register(12'h103, 32'h0A00_0002);
      begin
        int seen;
        seen = 0;
        repeat (6) begin
          @(posedge proc_clk);
          #1;
          if (host_changed) seen++;
        end
        check(seen == 1, "HOST_IP write pulses host_changed once");
      end
    join
    check(host_ip == 32'h0A00_0002, "HOST_IP output");

    // maps after power-up
    read_maps("after power-up");
    expect_read(12'h240, 32'd0, "0x240 above the maps is unmapped");

    // soft resets
    write_register(12'h006, 32'h3F);
    check(soft_reset == 7'h3F, "SOFT_RESET level bits");
    write_register(12'h006, 32'h00);
    check(soft_reset == 7'h20, $sformatf("a write with bit 5 clear leaves the eth request pending (%02h)", soft_reset));
    expect_read(12'h006, 32'h20, "SOFT_RESET bit 5 pending");
    write_register(12'h004, 32'd77);
    fork
      write_register(12'h006, 32'h40);
      begin
        soft_cycles = 0;
        wait (reg_ready);
        gap_cycles = 0;
        while (!soft_reset[6]) begin
          @(posedge proc_clk);
          #1;
          gap_cycles++;
        end
        check(gap_cycles == 2, $sformatf("proc reset request %0d cycles after reg_ready", gap_cycles));
        check(!reg_valid, "the SOFT_RESET write completed before the proc reset");
        // the proc reset that the request causes must not cut it short
        #1;
        proc_reset = 1'b1;
        while (soft_reset[6]) begin
          @(posedge proc_clk);
          #1;
          soft_cycles++;
        end
        proc_reset = 1'b0;
      end
    join
    check(soft_cycles == 16, $sformatf("SOFT_RESET bit 6 lasted %0d cycles", soft_cycles));
    for (int i = 0; i < 64; i++)
      map_expect[i] = 32'd0;
    expect_read(12'h093, 32'd0, "LINE_COUNT_3 in the first cycle after the proc reset");
    expect_read(12'h089, 32'h001, "LINK_STATUS_9 without offset before the first scan");
    repeat (5) @(negedge proc_clk);
    expect_read(12'h004, 32'd0, "proc reset restores SWATH_ROWS");
    check(soft_reset[5] == 1'b0, "a proc reset through bit 6 clears the eth request");
    expect_read(12'h006, 32'd0, "SOFT_RESET after the proc reset");

    // the proc reset waits while the requester has not taken the answer
    fork
      begin
        reg_pending = 1'b1;
        write_register(12'h006, 32'h40);
        repeat (40) begin
          @(posedge proc_clk);
          #1;
          check(!soft_reset[6], "no proc reset while the answer is pending");
        end
        reg_pending = 1'b0;
        gap_cycles = 0;
        while (!soft_reset[6] && gap_cycles < 10) begin
          @(posedge proc_clk);
          #1;
          gap_cycles++;
        end
        check(gap_cycles == 3, $sformatf("proc reset request %0d cycles after reg_pending fell", gap_cycles));
        proc_reset = 1'b1;
        while (soft_reset[6]) @(posedge proc_clk);
        #1;
        proc_reset = 1'b0;
      end
    join
    repeat (5) @(negedge proc_clk);
    expect_read(12'h103, 32'h0A00_0001, "proc reset restores HOST_IP");
    wait_scan;
    expect_read(12'h093, 32'd0, "the first scan after the proc reset counts nothing");
    expect_read(12'h089, 32'h901, "LINK_STATUS_9 offset after the first scan");
    count_events(3, 0, 2);
    wait_scan;
    expect_read(12'h093, 32'd2, "LINE_COUNT_3 counts again after the proc reset");

    // no write reaches a register through an alias with address bits 11:9 set or through an unmapped
    // neighbour, and an unmapped address reads zero
    // Bit 9 of a page-0 address below 0x040 selects a map register, so those markers must land in the maps, and
    // a rewrite of page 0 must leave every map register holding the last value written to its own address.
    read_maps("after the proc reset");
    for (int i = 0; i < 64; i++)
      write_map(i, $urandom);
    begin
      logic [11:0] mapped [82];
      logic [31:0] kept [82];
      logic [11:0] spare [56];
      int count_mapped;
      int count_spare;
      int wrong_kept;
      int wrong_spare;
      logic [31:0] value;
      logic [1:0] status;

      count_mapped = 0;
      mapped[count_mapped++] = 12'h004;
      for (int a = 12'h008; a <= 12'h010; a++) mapped[count_mapped++] = 12'(a);
      for (int a = 12'h020; a <= 12'h061; a++) mapped[count_mapped++] = 12'(a);
      for (int a = 12'h100; a <= 12'h105; a++) mapped[count_mapped++] = 12'(a);
      count_spare = 0;
      spare[count_spare++] = 12'h007;
      for (int a = 12'h011; a <= 12'h01F; a++) spare[count_spare++] = 12'(a);
      for (int a = 12'h062; a <= 12'h07F; a++) spare[count_spare++] = 12'(a);
      for (int a = 12'h106; a <= 12'h10F; a++) spare[count_spare++] = 12'(a);

      for (int i = 0; i < count_mapped; i++) begin
        read_status(mapped[i], kept[i], status);
      end
      for (int i = 0; i < count_mapped; i++)
        for (int bit_index = 9; bit_index < 12; bit_index++) begin
          write_register(mapped[i] | (12'd1 << bit_index), 32'h5A5A_5A5A ^ 32'(i));
          if ((mapped[i] | (12'd1 << bit_index)) >= 12'h200 && (mapped[i] | (12'd1 << bit_index)) < 12'h240)
            map_expect[(mapped[i] | (12'd1 << bit_index)) - 12'h200] = 32'h5A5A_5A5A ^ 32'(i);
        end
      for (int i = 0; i < count_spare; i++)
        write_register(spare[i], 32'hA5A5_A5A5 ^ 32'(i));

      wrong_kept = 0;
      for (int i = 0; i < count_mapped; i++) begin
        read_status(mapped[i], value, status);
        if (value !== kept[i] || status != 2'd0) begin
          wrong_kept++;
          $display("register %03h reads %08h after the alias writes, %08h before", mapped[i], value, kept[i]);
        end
      end
      check(wrong_kept == 0, $sformatf("alias and neighbour writes leave the register map (%0d changed)", wrong_kept));

      wrong_spare = 0;
      for (int i = 0; i < count_mapped; i++) begin
        read_status(mapped[i] | 12'h800, value, status);
        if (value !== 32'd0 || status != 2'd0) wrong_spare++;
      end
      for (int i = 0; i < count_spare; i++) begin
        read_status(spare[i], value, status);
        if (value !== 32'd0 || status != 2'd0) wrong_spare++;
      end
      for (int i = 0; i < count_mapped; i++)
        for (int bit_index = 9; bit_index < 11; bit_index++)
          if ((mapped[i] | (12'd1 << bit_index)) >= 12'h240) begin
            read_status(mapped[i] | (12'd1 << bit_index), value, status);
            if (value !== 32'd0 || status != 2'd0) wrong_spare++;
          end
      check(wrong_spare == 0, $sformatf("unmapped addresses read zero with status ok (%0d did not)", wrong_spare));
      read_maps("map registers after the alias markers");

      // page 0 written again with the values it holds
      for (int i = 0; i < count_mapped; i++)
        if (mapped[i] < 12'h100)
          write_register(mapped[i], kept[i]);
      wrong_kept = 0;
      for (int i = 0; i < count_mapped; i++) begin
        read_status(mapped[i], value, status);
        if (value !== kept[i] || status != 2'd0) wrong_kept++;
      end
      check(wrong_kept == 0, $sformatf("page 0 reads back after it is written again (%0d changed)", wrong_kept));
      read_maps("map registers after page 0 is written again");
    end

    // map read-back
    abort_swath;
    stray_watch = 1'b1;
    for (int i = 0; i < 64; i++)
      write_map(i, $urandom);
    read_maps("read-back");
    begin
      logic [31:0] value;
      logic [1:0] status;
      int cycles;
      @(negedge proc_clk);
      request(1'b1, map_register(37), 32'hC0DE_0025, value, status, cycles);
      map_expect[37] = 32'hC0DE_0025;
      @(negedge proc_clk);
      request(1'b0, map_register(37), 32'd0, value, status, cycles);
      check(value == 32'hC0DE_0025 && cycles == 9,
            $sformatf("a map read in the cycle after the write's ready returns the new value (%08h after %0d cycles)",
                      value, cycles));
    end

    // map copy after START
    @(negedge proc_clk);
    start_copy("first swath");
    check_copy("first swath");
    check(swath_run, "the first map swath runs");

    // map writes during a swath
    for (int i = 0; i < 64; i++)
      write_map(i, $urandom);
    read_maps("read-back during a swath");
    begin
      logic [31:0] value;
      logic [1:0] status;
      int cycles;
      int stray_before;
      stray_before = stray_bytes;
      @(negedge proc_clk);
      request(1'b1, 12'h001, 32'h1, value, status, cycles);
      repeat (60) @(negedge proc_clk);
      check(stray_bytes == stray_before && swath_run, "a START ignored during a swath copies no map");
      @(negedge proc_clk);
      swath_sent = 1'b1;
      @(negedge proc_clk);
      swath_sent = 1'b0;
      repeat (20) @(negedge proc_clk);
      @(negedge proc_clk);
      start_copy("second swath");
      check_copy("second swath");
      @(negedge proc_clk);
      request(1'b1, 12'h001, 32'h3, value, status, cycles);
      repeat (60) @(negedge proc_clk);
      check(stray_bytes == stray_before && !swath_run, "START with ABORT in one write copies no map during a swath");
      @(negedge proc_clk);
      request(1'b1, 12'h001, 32'h3, value, status, cycles);
      repeat (60) @(negedge proc_clk);
      check(stray_bytes == stray_before && !swath_run, "START with ABORT in one write copies no map without a swath");
    end

    // map write just before START, first word of each half
    for (int index = 0; index < 64; index += 32) begin
      logic [31:0] value;
      logic [1:0] status;
      int cycles;
      abort_swath;
      @(negedge proc_clk);
      request(1'b1, map_register(index), 32'h1234_5678 ^ 32'(index), value, status, cycles);
      map_expect[index] = 32'h1234_5678 ^ 32'(index);
      @(negedge proc_clk);
      start_copy($sformatf("BAD_COLUMNS_%0d_0 written just before START", index / 4));
      check_copy($sformatf("BAD_COLUMNS_%0d_0 written just before START", index / 4));
    end

    // START after ABORT during the copy
    begin
      logic [31:0] value;
      logic [1:0] status;
      int cycles;
      int stray_before;
      abort_swath;
      @(negedge proc_clk);
      start_copy("START after ABORT during the copy");
      @(negedge proc_clk);
      request(1'b1, 12'h001, 32'h2, value, status, cycles);
      @(negedge proc_clk);
      request(1'b1, 12'h001, 32'h1, value, status, cycles);
      check_copy("START after ABORT during the copy");
      stray_before = stray_bytes;
      repeat (60) @(negedge proc_clk);
      check(stray_bytes == stray_before, "the second START starts no second copy");
    end

    // access in every cycle of the copy
    for (int kind = 0; kind < 4; kind++)
      for (int at = 4; at <= 36; at++) begin
        logic [31:0] value;
        logic [1:0] status;
        logic [31:0] expected;
        int cycles;
        int expected_cycles;
        int index;
        string what;
        index = (at * 7 + kind * 13) % 64;
        abort_swath;
        if (kind == 3)
          write_register(12'h00E, 32'(at));
        @(negedge proc_clk);
        start_copy("copy with an access");
        repeat (at - 3) @(negedge proc_clk);
        case (kind)
          0: begin
            what = "map read";
            request(1'b0, map_register(index), 32'd0, value, status, cycles);
            expected = map_expect[index];
            expected_cycles = (at > 34 ? at : 34) + 9 - at;
          end
          1: begin
            what = "map write";
            request(1'b1, map_register(index), 32'hBAD0_0000 + 32'(at), value, status, cycles);
            expected = 32'd0;
            expected_cycles = (at > 34 ? at : 34) + 3 - at;
          end
          2: begin
            what = "ID read";
            request(1'b0, 12'h000, 32'd0, value, status, cycles);
            expected = 32'h4C413031;
            expected_cycles = 4;
          end
          default: begin
            what = "FILL_VALUE read";
            request(1'b0, 12'h00E, 32'd0, value, status, cycles);
            expected = 32'(at);
            expected_cycles = 4;
          end
        endcase
        check(cycles == expected_cycles && value == expected && status == 2'd0,
              $sformatf("%s requested in cycle %0d of the copy: %08h status %0d after %0d cycles, expected %08h after %0d",
                        what, at, value, status, cycles, expected, expected_cycles));
        check_copy($sformatf("copy with a %s in cycle %0d", what, at));
        if (kind == 1)
          map_expect[index] = 32'hBAD0_0000 + 32'(at);
      end
    read_maps("after the writes held by the copy");
    abort_swath;
    @(negedge proc_clk);
    start_copy("swath after the writes held by the copy");
    check_copy("swath after the writes held by the copy");

    // SLEW_RATE clamp
    begin
      logic [31:0] slew_limit;
      logic [31:0] written [7];
      slew_limit = dut.SLEW_LIMIT;
      $display("SLEW_LIMIT %08h", slew_limit);
      check(slew_limit >= 32'h00045E7B, "the SLEW_RATE reset value lies at or below SLEW_LIMIT");
      written = '{32'd0, slew_limit - 32'd1, slew_limit, slew_limit + 32'd1, 32'h8000_0000, 32'hFFFF_FFFF,
                  32'h0001_2345};
      for (int i = 0; i < 7; i++) begin
        write_register(12'h010, written[i]);
        expect_read(12'h010, written[i] > slew_limit ? slew_limit : written[i],
                    $sformatf("SLEW_RATE written as %08h", written[i]));
      end
      abort_swath;
      write_register(12'h010, 32'hFFFF_FFFF);
      @(negedge proc_clk);
      start_copy("SLEW_RATE above the limit");
      check_copy("SLEW_RATE above the limit");
      check(slew_rate == slew_limit, $sformatf("START applies SLEW_RATE as stored (%08h)", slew_rate));
      abort_swath;
      write_register(12'h010, 32'h0001_2345);
      @(negedge proc_clk);
      start_copy("SLEW_RATE below the limit");
      check_copy("SLEW_RATE below the limit");
      check(slew_rate == 32'h0001_2345, $sformatf("START applies SLEW_RATE below the limit (%08h)", slew_rate));
      abort_swath;
    end

    // SOFT_RESET bit 5 until eth_reset_applied
    for (int pulse = 0; pulse < 10; pulse++) begin
      longint rose;
      longint fell;
      int osc_cycles;
      osc_cycles = pulse < 8 ? 1 : pulse == 8 ? 4 : 50;
      write_register(12'h006, 32'h20);
      check(soft_reset == 7'h20, $sformatf("SOFT_RESET bit 5 sets the eth request (%02h)", soft_reset));
      repeat (200 + pulse) @(negedge proc_clk);
      write_register(12'h006, 32'h10);
      expect_read(12'h006, 32'h30, "bit 5 stays pending through a write of bit 4");
      write_register(12'h006, 32'h00);
      expect_read(12'h006, 32'h20, "bit 5 stays pending through a write of zero");
      check(soft_reset == 7'h20, "the eth request waits for eth_reset_applied");
      @(posedge osc_clk);
      eth_reset_applied = 1'b1;
      rose = $time;
      fork
        begin
          repeat (osc_cycles) @(posedge osc_clk);
          eth_reset_applied = 1'b0;
        end
        begin
          while (soft_reset[5] !== 1'b0 && $time - rose < 1000000) @(posedge proc_clk or negedge proc_clk);
          fell = $time;
        end
      join
      $display("eth_reset_applied of %0d osc_clk cycles cleared bit 5 after %0d ps", osc_cycles, fell - rose);
      check(fell - rose <= 100000,
            $sformatf("eth_reset_applied of %0d osc_clk cycles clears bit 5 within 0.1 us (%0d ps)", osc_cycles,
                      fell - rose));
      repeat (20) @(negedge proc_clk);
      expect_read(12'h006, 32'h00, "SOFT_RESET after eth_reset_applied");
      check(soft_reset == 7'h00, "no eth request after eth_reset_applied");
    end
    begin
      @(posedge osc_clk);
      eth_reset_applied = 1'b1;
      repeat (10) @(posedge osc_clk);
      eth_reset_applied = 1'b0;
      repeat (20) @(negedge proc_clk);
      check(soft_reset == 7'h00, "eth_reset_applied without a request sets nothing");
      write_register(12'h006, 32'h20);
      repeat (100) @(negedge proc_clk);
      check(soft_reset == 7'h20, "a request after an eth reset of another cause is pending");
      @(negedge proc_clk);
      proc_reset = 1'b1;
      @(negedge proc_clk);
      check(soft_reset == 7'h00, "a proc reset clears the eth request at once");
      repeat (3) @(negedge proc_clk);
      proc_reset = 1'b0;
      for (int i = 0; i < 64; i++)
        map_expect[i] = 32'd0;
      repeat (40) @(negedge proc_clk);
      expect_read(12'h006, 32'h00, "SOFT_RESET after a proc reset with the eth request pending");
      check(soft_reset[5] == 1'b0, "no eth request after the proc reset");
    end

    // map clear after a proc reset
    read_maps("after a proc reset");
    for (int kind = 0; kind < 3; kind++)
      for (int at = 0; at <= 34; at++) begin
        logic [31:0] value;
        logic [1:0] status;
        logic [31:0] expected;
        int cycles;
        int expected_cycles;
        int index;
        string what;
        index = (at * 5 + kind * 11) % 64;
        @(negedge proc_clk);
        proc_reset = 1'b1;
        repeat (3) @(negedge proc_clk);
        for (int i = 0; i < 64; i++)
          map_expect[i] = 32'd0;
        proc_reset = 1'b0;
        repeat (at) @(negedge proc_clk);
        case (kind)
          0: begin
            what = "map read";
            request(1'b0, map_register(index), 32'd0, value, status, cycles);
            expected = 32'd0;
            expected_cycles = (at > 32 ? at : 32) + 9 - at;
          end
          1: begin
            what = "map write";
            request(1'b1, map_register(index), 32'h0C1E_A000 + 32'(at), value, status, cycles);
            expected = 32'd0;
            expected_cycles = (at > 32 ? at : 32) + 3 - at;
          end
          default: begin
            what = "ID read";
            request(1'b0, 12'h000, 32'd0, value, status, cycles);
            expected = 32'h4C413031;
            expected_cycles = 4;
          end
        endcase
        check(cycles == expected_cycles && value == expected && status == 2'd0,
              $sformatf("%s requested in cycle %0d after a proc reset: %08h status %0d after %0d cycles, expected %08h after %0d",
                        what, at, value, status, cycles, expected, expected_cycles));
        if (kind == 1) begin
          map_expect[index] = 32'h0C1E_A000 + 32'(at);
          repeat (40) @(negedge proc_clk);
          read_status(map_register(index), value, status);
          check(value == map_expect[index], $sformatf("a map write requested in cycle %0d after a proc reset survives the clear (%08h)",
                                                      at, value));
        end
      end
    repeat (40) @(negedge proc_clk);
    read_maps("after the accesses in the clear");

    // START in the first cycle after a proc reset
    begin
      logic [31:0] value;
      logic [1:0] status;
      int cycles;
      @(negedge proc_clk);
      proc_reset = 1'b1;
      repeat (3) @(negedge proc_clk);
      for (int i = 0; i < 64; i++)
        map_expect[i] = 32'd0;
      proc_reset = 1'b0;
      start_copy("START in the first cycle after a proc reset");
      @(negedge proc_clk);
      request(1'b0, map_register(63), 32'd0, value, status, cycles);
      check(cycles == 39 && value == 32'd0,
            $sformatf("map read in cycle 4 after START in the first cycle after a proc reset: %0d cycles", cycles));
      check_copy("START in the first cycle after a proc reset");
      abort_swath;
    end
    check(stray_bytes == 0, $sformatf("no map byte reaches a strip outside a copy (%0d did)", stray_bytes));

    check(extra_ready == 0, "ready is one cycle and a held request is not repeated");
    check(starts > 0 && pulse_mismatches == 0,
          $sformatf("swath pulses follow their next values (%0d mismatches)", pulse_mismatches));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd8_000_000_000);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
