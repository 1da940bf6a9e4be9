`timescale 1ps/1ps

module tb_host_port;

  localparam int SLOW_ADDRESS     = 'h0C5;
  localparam int SLOW_CYCLES      = 340;
  localparam int EXPIRED_ADDRESS  = 'h0C6;
  localparam int PHY_RESET_CYCLES = 1000;
  localparam int FRAME_BYTES      = 2048;

  string frames_folder, manifest;

  // tests
  string current_test = "";
  int    test_errors = 0;
  int    passed = 0;
  int    failed = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      test_errors++;
      $display("  FAIL %s: %s at %0t ns", current_test, what, $time / 1000);
    end
  endtask

  task automatic close_test;
    if (current_test != "") begin
      if (test_errors == 0) begin
        passed++;
        $display("PASS %s", current_test);
      end else begin
        failed++;
        $display("FAIL %s (%0d errors)", current_test, test_errors);
      end
    end
    test_errors = 0;
  endtask

  // clocks: PHY receive clock, transmit PLL outputs and proc_clk, all unrelated
  logic rgmii_rxc = 1'b0, eth_tx_clk = 1'b0, eth_tx_clk_90 = 1'b0, proc_clk = 1'b0;

  always #4000 rgmii_rxc = !rgmii_rxc;
  always #4001 eth_tx_clk = !eth_tx_clk;
  always @(eth_tx_clk) eth_tx_clk_90 <= #2000 eth_tx_clk;
  always begin
    #4444 proc_clk = 1'b1;
    #4445 proc_clk = 1'b0;
  end

  // resets
  // The holds stand for the other causes of each domain reset. As in clock_reset, eth_reset_go passes two
  // oscillator flops and holds both eth resets for four oscillator cycles from its rise, unless an eth_tx reset
  // is already under way, and reply_clear follows every cause of eth_tx_reset and proc_reset but the port's own
  // request.
  logic rx_hold = 1'b1, tx_hold = 1'b1, proc_hold = 1'b1;
  logic eth_rx_clk, eth_rx_reset, eth_tx_reset, proc_reset, reply_clear;
  logic osc_clk = 1'b0;
  logic eth_reset_go, go_rise, eth_request, eth_request_hold = 1'b0, eth_reset_applied;
  logic [1:0] go_stage = '0;
  logic       go_last = 1'b0;
  logic [1:0] eth_request_count = '0;

  always #20000 osc_clk = !osc_clk;

  assign go_rise     = go_stage[1] && !go_last && !eth_reset_applied;
  assign eth_request = go_rise || eth_request_count != '0;

  always @(posedge osc_clk) begin
    go_stage         <= {go_stage[0], eth_reset_go};
    go_last          <= go_stage[1];
    eth_request_hold <= eth_request;
    if (go_rise)
      eth_request_count <= 2'd3;
    else if (eth_request_count != '0)
      eth_request_count <= eth_request_count - 2'd1;
  end

  assign eth_reset_applied = tx_hold || eth_request_hold;

  reset_sync rx_reset_sync    (.clk(eth_rx_clk), .rst_in(rx_hold || eth_request_hold), .rst_out(eth_rx_reset));
  reset_sync tx_reset_sync    (.clk(eth_tx_clk), .rst_in(eth_reset_applied),          .rst_out(eth_tx_reset));
  reset_sync proc_reset_sync  (.clk(proc_clk),   .rst_in(proc_hold),                  .rst_out(proc_reset));
  reset_sync reply_clear_sync (.clk(eth_tx_clk), .rst_in(tx_hold || proc_hold),       .rst_out(reply_clear));

  task automatic set_hold(input string domain, input bit level);
    if (domain == "rx")
      rx_hold = level;
    else if (domain == "tx")
      tx_hold = level;
    else if (domain == "proc")
      proc_hold = level;
    else
      check(1'b0, {"unknown domain ", domain});
  endtask

  // device
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic [7:0] rx_data, tx_data;
  logic       rx_dv, rx_er, tx_en, tx_er;

  rgmii_io pins (
    .eth_tx_clk    (eth_tx_clk),
    .eth_tx_clk_90 (eth_tx_clk_90),
    .eth_tx_reset  (eth_tx_reset),
    .eth_rx_reset  (eth_rx_reset),
    .tx_data       (tx_data),
    .tx_en         (tx_en),
    .tx_er         (tx_er),
    .eth_rx_clk    (eth_rx_clk),
    .rx_data       (rx_data),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd)
  );

  logic [2:0]  stat_addr = '0;
  logic [31:0] stat_data;
  logic        mdc, mdio_out, mdio_enable, mdio_line, phy_reset_n;
  logic [47:0] own_mac, host_mac;
  logic [31:0] own_ip, host_ip;
  logic        host_address_written, host_event = 1'b0, core_event = 1'b0;
  logic        reg_valid, reg_write, reg_ready = 1'b0;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata = '0;
  logic [1:0]  reg_status = '0;
  logic        eth_reset_request;

  assign host_address_written = host_event || core_event;

  host_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
    .eth_rx_clk           (eth_rx_clk),
    .eth_rx_reset         (eth_rx_reset),
    .rx_data              (rx_data),
    .rx_dv                (rx_dv),
    .rx_er                (rx_er),
    .stat_addr            (stat_addr),
    .stat_data            (stat_data),
    .eth_tx_clk           (eth_tx_clk),
    .eth_tx_reset         (eth_tx_reset),
    .tx_data              (tx_data),
    .tx_en                (tx_en),
    .tx_er                (tx_er),
    .mdc                  (mdc),
    .mdio_out             (mdio_out),
    .mdio_enable          (mdio_enable),
    .mdio_in              (mdio_line),
    .phy_reset_n          (phy_reset_n),
    .eth_reset_go         (eth_reset_go),
    .reply_clear          (reply_clear),
    .proc_clk             (proc_clk),
    .proc_reset           (proc_reset),
    .own_mac              (own_mac),
    .own_ip               (own_ip),
    .host_mac             (host_mac),
    .host_ip              (host_ip),
    .host_address_written (host_address_written),
    .eth_reset_request    (eth_reset_request),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ready            (reg_ready),
    .reg_rdata            (reg_rdata),
    .reg_status           (reg_status),
    .reg_pending          ()
  );

  // register bank stand-in, with the address registers and SOFT_RESET bit 5 as in the core
  logic [31:0] core [4096];
  int          accesses = 0, accesses_seen = 0;
  int          bus_wait = -1;
  bit          bus_answered = 1'b0, bus_idle = 1'b0;

  function automatic logic [31:0] initial_value(input int address);
    case (address)
      'h006:   return 32'h0;
      'h100:   return 32'h0200;
      'h101:   return 32'h004C4101;
      'h102:   return 32'hC0A80A02;
      'h103:   return 32'hC0A80A01;
      'h104:   return 32'h0200;
      'h105:   return 32'h004C41FE;
      default: return 32'h5A000000 ^ (address << 16) ^ address;
    endcase
  endfunction

  initial
    for (int a = 0; a < 4096; a++)
      core[a] = initial_value(a);

  assign own_mac  = {core['h100][15:0], core['h101]};
  assign own_ip   = core['h102];
  assign host_ip  = core['h103];
  assign host_mac = {core['h104][15:0], core['h105]};

  // bit 5 is set by a write and cleared once proc_clk sees eth_reset_applied
  logic [1:0] applied_stage = '0;

  assign eth_reset_request = core['h006][5];

  always @(posedge proc_clk)
    applied_stage <= {applied_stage[0], eth_reset_applied};

  always @(posedge proc_clk)
    if (proc_reset) begin
      for (int a = 0; a < 4096; a++)
        core[a] = initial_value(a);
      reg_ready    <= 1'b0;
      core_event   <= 1'b0;
      bus_wait      = -1;
      bus_answered  = 1'b0;
      bus_idle      = 1'b0;
    end else begin
      reg_ready  <= 1'b0;
      core_event <= 1'b0;
      if (bus_answered) begin
        // one cycle after ready the register bank is idle again and would
        // take a held reg_valid as a new access
        bus_answered = 1'b0;
        bus_idle     = 1'b1;
      end else if (bus_idle) begin
        check(!reg_valid, "reg_valid held after reg_ready");
        bus_idle = 1'b0;
      end else if (bus_wait > 0)
        bus_wait--;
      else if (bus_wait == 0) begin
        check(reg_valid === 1'b1, "reg_valid dropped before reg_ready");
        // the expired address answers as the register bank does for a domain in reset
        reg_ready  <= 1'b1;
        reg_status <= reg_addr == EXPIRED_ADDRESS ? 2'd2 : 2'd0;
        reg_rdata  <= reg_write || reg_addr == EXPIRED_ADDRESS ? 32'd0 : core[reg_addr];
        if (reg_write) begin
          core[reg_addr] = reg_addr == 'h006 ? reg_wdata | (core['h006] & 32'h20) : reg_wdata;
          if (reg_addr >= 'h103 && reg_addr <= 'h105)
            core_event <= 1'b1;
        end
        accesses++;
        bus_wait     = -1;
        bus_answered = 1'b1;
      end else if (reg_valid === 1'b1)
        bus_wait = reg_addr == SLOW_ADDRESS ? SLOW_CYCLES : $urandom_range(4);
      if (applied_stage[1])
        core['h006] = core['h006] & ~32'h20;
    end

  // ETH_DROPS through a handshake into eth_rx_clk, as the register bank reads them
  logic        stat_valid = 1'b0, stat_ready, stat_done, stat_error, stat_timeout;
  logic [2:0]  stat_index = '0;
  logic [31:0] stat_value;
  logic        far_request, far_write, far_response = 1'b0;
  logic [2:0]  far_address;
  logic [31:0] far_write_data;
  logic [1:0]  far_pipe = '0;

  sync_handshake #(.ADDRESS_WIDTH(3), .DATA_WIDTH(32), .TIMEOUT(64)) stat_crossing (
    .src_clk        (proc_clk),
    .src_rst        (proc_reset),
    .src_valid      (stat_valid),
    .src_ready      (stat_ready),
    .src_write      (1'b0),
    .src_address    (stat_index),
    .src_write_data (32'd0),
    .src_done       (stat_done),
    .src_error      (stat_error),
    .src_timeout    (stat_timeout),
    .src_read_data  (stat_value),
    .dst_clk        (eth_rx_clk),
    .dst_rst        (eth_rx_reset),
    .dst_request    (far_request),
    .dst_write      (far_write),
    .dst_address    (far_address),
    .dst_write_data (far_write_data),
    .dst_response   (far_response),
    .dst_read_data  (stat_data),
    .dst_busy       ()
  );

  always @(posedge eth_rx_clk) begin
    far_response <= far_pipe[1];
    far_pipe     <= {far_pipe[0], far_request};
    if (far_request)
      stat_addr <= far_address;
  end

  task automatic read_drop(input int index, output logic [31:0] value, output bit ok);
    @(posedge proc_clk);
    while (stat_ready !== 1'b1)
      @(posedge proc_clk);
    stat_index <= 3'(index);
    stat_valid <= 1'b1;
    @(posedge proc_clk);
    stat_valid <= 1'b0;
    while (stat_done !== 1'b1)
      @(posedge proc_clk);
    ok    = !stat_error;
    @(posedge proc_clk);
    value = stat_value;
  endtask

  // PHY receive side, data 2 ns ahead of each RXC edge at the PHY
  // rgmii_io delays the data by the insertion delay that RXC has on the board and not here, so the data
  // leaves 2.5 ns earlier still, half a nanosecond before the opposite edge
  task automatic drive_byte(input logic [7:0] value, input bit valid, input bit error);
    @(posedge rgmii_rxc);
    #3500;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    #4000;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid ^ error;
  endtask

  logic [7:0] frame [FRAME_BYTES];
  int         frame_length;
  int         sent_bytes = 0;

  task automatic load(input string file_name);
    int handle, value, count;
    handle = $fopen({frames_folder, "/", file_name}, "r");
    if (handle == 0) begin
      check(1'b0, {"missing frame file ", file_name});
      frame_length = 0;
      return;
    end
    count = $fscanf(handle, "%d", frame_length);
    for (int i = 0; i < frame_length; i++) begin
      count = $fscanf(handle, "%h", value);
      frame[i] = 8'(value);
    end
    $fclose(handle);
  endtask

  task automatic send_frame(input int error_at);
    sent_bytes = -1;
    for (int i = 0; i < 7; i++)
      drive_byte(8'h55, 1'b1, 1'b0);
    drive_byte(8'hD5, 1'b1, 1'b0);
    for (int i = 0; i < frame_length; i++) begin
      sent_bytes = i;
      drive_byte(frame[i], 1'b1, i == error_at);
    end
    sent_bytes = frame_length;
    for (int i = 0; i < 12; i++)
      drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // PHY transmit side, sampled on both TXC edges
  logic [7:0] captured [64][FRAME_BYTES];
  int         captured_length [64];
  int         captured_count = 0, consumed = 0;
  logic [3:0] low_nibble;
  logic       low_enable;
  bit         in_frame = 1'b0, past_lead = 1'b0;
  int         position = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_enable === 1'b1) begin
      check(rgmii_tx_ctl === 1'b1, "transmit error signalled");
      if (!in_frame) begin
        in_frame  = 1'b1;
        past_lead = 1'b0;
        position  = 0;
      end
      if (!past_lead) begin
        if ({rgmii_txd, low_nibble} == 8'hD5)
          past_lead = 1'b1;
      end else if (position < FRAME_BYTES) begin
        captured[captured_count % 64][position] = {rgmii_txd, low_nibble};
        position++;
      end
    end else if (in_frame) begin
      in_frame = 1'b0;
      captured_length[captured_count % 64] = position;
      captured_count++;
    end
  end

  // eth resets and requests, and the idle cycles before each request
  int tx_resets = 0, rx_resets = 0, go_rises = 0, idle_cycles = 0;
  int tx_resets_seen = 0, rx_resets_seen = 0, go_rises_seen = 0;
  realtime reply_end = 0;

  always @(posedge eth_tx_reset) tx_resets++;
  always @(posedge eth_rx_reset) rx_resets++;
  always @(negedge tx_en) reply_end = $realtime;

  always @(posedge eth_tx_clk)
    idle_cycles <= tx_en === 1'b1 ? 0 : idle_cycles + 1;

  // The request must follow the whole reply on the pins, and come at most 14 cycles (the 12 idle cycles and 16 ns
  // in the engine) after the last reply byte.
  always @(posedge eth_reset_go) begin
    go_rises++;
    check(tx_en === 1'b0 && rgmii_tx_ctl === 1'b0 && !in_frame, "eth_reset_go rises while a frame is sent");
    check(idle_cycles <= 14, $sformatf("eth_reset_go rises %0d cycles after the last reply byte", idle_cycles));
  end

  always @(posedge eth_tx_reset)
    if (eth_request_hold === 1'b1)
      check($realtime - reply_end <= 300000.0,
            $sformatf("eth resets assert %0.1f ns after the last reply byte", ($realtime - reply_end) / 1000.0));

  task automatic expect_frame(input string file_name, input int timeout_us);
    int index, length, first_wrong;
    load(file_name);
    fork
      begin : wait_frame
        while (captured_count == consumed)
          @(posedge eth_tx_clk);
      end
      begin
        #(timeout_us * 1000000);
        disable wait_frame;
      end
    join_any
    disable fork;
    if (captured_count == consumed) begin
      check(1'b0, {"no reply, expected ", file_name});
      return;
    end
    index  = consumed % 64;
    length = captured_length[index];
    consumed++;
    first_wrong = -1;
    for (int i = 0; i < frame_length && i < length; i++)
      if (captured[index][i] !== frame[i] && first_wrong < 0)
        first_wrong = i;
    // both frames, byte by byte
    if (first_wrong >= 0 || length != frame_length)
      for (int i = 0; i < frame_length || i < length; i++)
        $display("    %4d  %h  %h", i, i < length ? captured[index][i] : 8'hxx, i < frame_length ? frame[i] : 8'hxx);
    check(length == frame_length, $sformatf("%s: length %0d, expected %0d", file_name, length, frame_length));
    check(first_wrong < 0, $sformatf("%s: byte %0d is %h, expected %h", file_name, first_wrong,
                                     first_wrong < 0 ? 8'h0 : captured[index][first_wrong],
                                     first_wrong < 0 ? 8'h0 : frame[first_wrong]));
  endtask

  function automatic logic [31:0] fcs_of(input int index, input int length);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < length; i++)
      for (int b = 0; b < 8; b++)
        crc = (crc[0] ^ captured[index][i][b]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return ~crc;
  endfunction

  task automatic expect_status(input int status, input int timeout_us);
    int index, length;
    fork
      begin : wait_frame
        while (captured_count == consumed)
          @(posedge eth_tx_clk);
      end
      begin
        #(timeout_us * 1000000);
        disable wait_frame;
      end
    join_any
    disable fork;
    if (captured_count == consumed) begin
      check(1'b0, "no reply");
      return;
    end
    index  = consumed % 64;
    length = captured_length[index];
    consumed++;
    check(length >= 64, "reply too short");
    if (length < 64)
      return;
    check(fcs_of(index, length - 4) == {captured[index][length - 1], captured[index][length - 2],
                                         captured[index][length - 3], captured[index][length - 4]},
          "reply FCS");
    check(captured[index][23] == 8'h11 && captured[index][34] == 8'h4C && captured[index][35] == 8'h41,
          "reply is not from the register port");
    check({captured[index][48], captured[index][49]} == 16'(status),
          $sformatf("reply status %0d, expected %0d", {captured[index][48], captured[index][49]}, status));
  endtask

  task automatic expect_quiet(input int microseconds);
    int earlier;
    earlier = captured_count;
    #(microseconds * 1000000);
    check(captured_count == earlier && consumed == captured_count, "unexpected frame sent");
    consumed = captured_count;
  endtask

  // PHY management registers, clause 22
  logic [15:0] phy_register [32][32];
  logic        phy_enable = 1'b0, phy_out = 1'b1;
  int          mdio_ones = 0, mdio_bits = -1;
  logic [13:0] mdio_header;
  logic [17:0] mdio_payload;

  assign mdio_line = mdio_enable ? mdio_out : (phy_enable ? phy_out : 1'b1);

  always @(posedge mdc) begin
    check(!(mdio_enable && phy_enable), "both ends drive mdio");
    if (mdio_bits < 0) begin
      if (mdio_line === 1'b1)
        mdio_ones++;
      else begin
        if (mdio_ones >= 32)
          mdio_bits = 0;
        mdio_ones = 0;
      end
    end else if (mdio_bits < 13) begin
      mdio_header = {mdio_header[12:0], mdio_line};
      mdio_bits++;
      // start, operation, phy and register address are in, so a read turns
      // the line round: the phy drives from the second turnaround bit on,
      // 100 ns after each rising edge
      if (mdio_bits == 13) begin
        check(mdio_header[12] == 1'b1, "mdio start");
        if (mdio_header[11:10] == 2'b10)
          fork
            begin : phy_answer
              logic [15:0] answer;
              answer = phy_register[mdio_header[9:5]][mdio_header[4:0]];
              @(posedge mdc);
              #100000;
              phy_enable = 1'b1;
              phy_out    = 1'b0;
              for (int i = 15; i >= 0; i--) begin
                @(posedge mdc);
                #100000 phy_out = answer[i];
              end
              @(posedge mdc);
              #100000 phy_enable = 1'b0;
            end
          join_none
      end
    end else begin
      mdio_payload = {mdio_payload[16:0], mdio_line};
      mdio_bits++;
      if (mdio_bits == 31) begin
        if (mdio_header[11:10] == 2'b01) begin
          check(mdio_payload[17:16] == 2'b10, "write turnaround");
          phy_register[mdio_header[9:5]][mdio_header[4:0]] = mdio_payload[15:0];
        end
        mdio_bits = -1;
      end
    end
  end

  // reset of one domain while a frame or its reply is under way
  task automatic pulse_reset(input string domain, input int cycles);
    set_hold(domain, 1'b1);
    repeat (cycles)
      @(posedge eth_tx_clk);
    set_hold(domain, 1'b0);
  endtask

  task automatic check_drop_after_reset;
    logic [31:0] value;
    bit ok;
    // the first access after the reset ends is answered with zero or refused
    while (eth_rx_reset !== 1'b0)
      @(posedge proc_clk);
    read_drop(0, value, ok);
    check(!ok || value == 0, "counter read after receive reset");
  endtask

  // control outputs four cycles after the last reset ends
  bit controls_known = 1'b0;

  initial begin
    #1000;
    wait (eth_rx_reset === 1'b0 && eth_tx_reset === 1'b0 && proc_reset === 1'b0);
    repeat (4)
      @(posedge proc_clk);
    // an xor over the outputs is unknown when any bit is
    controls_known = (^{reg_valid, tx_en, tx_er, rgmii_tx_ctl, rgmii_txc, mdc, mdio_enable, phy_reset_n,
                        eth_reset_go, stat_data}) !== 1'bx;
  end

  // steps
  initial begin
    int    handle, count, number, other, third, seed;
    string command, file_name, domain, trigger;
    int    expected [8];
    logic [31:0] value;
    bit    ok;

    if (!$value$plusargs("frames=%s", frames_folder))
      $fatal(1, "+frames=<folder> missing");
    manifest = {frames_folder, "/manifest.txt"};
    seed = 7;
    void'($urandom(seed));
    for (int p = 0; p < 32; p++)
      for (int r = 0; r < 32; r++)
        phy_register[p][r] = 16'hFFFF;

    #200000;
    rx_hold   = 1'b0;
    tx_hold   = 1'b0;
    proc_hold = 1'b0;
    #(15 * 1000000);

    handle = $fopen(manifest, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", manifest);

    while ($fscanf(handle, "%s", command) == 1) begin
      if (command == "test") begin
        count = $fscanf(handle, "%s", file_name);
        close_test();
        current_test = file_name;
        accesses_seen = accesses;
        tx_resets_seen = tx_resets;
        rx_resets_seen = rx_resets;
        go_rises_seen  = go_rises;
      end else if (command == "send" || command == "send_only") begin
        count = $fscanf(handle, "%s %d", file_name, number);
        load(file_name);
        send_frame(number);
      end else if (command == "expect") begin
        count = $fscanf(handle, "%s %d", file_name, number);
        expect_frame(file_name, number);
      end else if (command == "expect_status") begin
        count = $fscanf(handle, "%d %d", number, other);
        expect_status(number, other);
      end else if (command == "quiet") begin
        count = $fscanf(handle, "%d", number);
        expect_quiet(number);
      end else if (command == "drops") begin
        for (int i = 0; i < 8; i++)
          count = $fscanf(handle, "%d", expected[i]);
        for (int i = 0; i < 8; i++) begin
          read_drop(i, value, ok);
          check(ok, $sformatf("ETH_DROPS %0d refused", i));
          check(value == expected[i], $sformatf("ETH_DROPS %0d is %0d, expected %0d", i, value, expected[i]));
        end
      end else if (command == "accesses") begin
        count = $fscanf(handle, "%d", number);
        check(accesses - accesses_seen == number,
              $sformatf("%0d register accesses, expected %0d", accesses - accesses_seen, number));
        accesses_seen = accesses;
      end else if (command == "core") begin
        count = $fscanf(handle, "%d %d", number, other);
        check(core[number] == 32'(other), $sformatf("register %h is %h, expected %h", number, core[number], 32'(other)));
      end else if (command == "poke") begin
        count = $fscanf(handle, "%d %d", number, other);
        core[number] = 32'(other);
      end else if (command == "host_event") begin
        @(posedge proc_clk);
        host_event <= 1'b1;
        @(posedge proc_clk);
        host_event <= 1'b0;
      end else if (command == "known_outputs") begin
        check(controls_known, "unknown control output four cycles after reset");
      end else if (command == "wait") begin
        count = $fscanf(handle, "%d", number);
        #(number * 1000000);
      end else if (command == "hold" || command == "release") begin
        count = $fscanf(handle, "%s", domain);
        set_hold(domain, command == "hold");
        #100000;
      end else if (command == "mdio_set") begin
        count = $fscanf(handle, "%d %d %d", number, other, third);
        phy_register[number][other] = 16'(third);
      end else if (command == "mdio_check") begin
        count = $fscanf(handle, "%d %d %d", number, other, third);
        check(phy_register[number][other] == 16'(third),
              $sformatf("phy %0d register %0d is %h, expected %h", number, other, phy_register[number][other], 16'(third)));
      end else if (command == "phy_reset") begin
        count = $fscanf(handle, "%d", number);
        check(phy_reset_n === 1'(number), $sformatf("phy_reset_n is %b", phy_reset_n));
      end else if (command == "send_reset") begin
        count = $fscanf(handle, "%s %d %s", file_name, number, domain);
        load(file_name);
        fork
          send_frame(-1);
          begin
            wait (sent_bytes == number);
            pulse_reset(domain, 16);
            if (domain == "rx")
              check_drop_after_reset();
          end
        join
        expect_quiet(20);
      end else if (command == "reply_reset") begin
        count = $fscanf(handle, "%s %s", file_name, domain);
        load(file_name);
        send_frame(-1);
        wait (tx_en === 1'b1);
        repeat (30)
          @(posedge eth_tx_clk);
        pulse_reset(domain, 16);
        #(20 * 1000000);
        check(captured_count == consumed + 1, "reply cut by the reset not seen");
        consumed = captured_count;
      end else if (command == "eth_resets") begin
        count = $fscanf(handle, "%d %d %d", number, other, third);
        check(tx_resets - tx_resets_seen == number && rx_resets - rx_resets_seen == other &&
              go_rises - go_rises_seen == third,
              $sformatf("%0d eth_tx resets, %0d eth_rx resets and %0d requests, expected %0d, %0d and %0d",
                        tx_resets - tx_resets_seen, rx_resets - rx_resets_seen, go_rises - go_rises_seen,
                        number, other, third));
        tx_resets_seen = tx_resets;
        rx_resets_seen = rx_resets;
        go_rises_seen  = go_rises;
      end else if (command == "reset_after_reply") begin
        // a reset of another cause a number of cycles after the reply has left, or as eth_reset_go rises
        count = $fscanf(handle, "%s %s %s", file_name, domain, trigger);
        load(file_name);
        send_frame(-1);
        fork
          begin : wait_trigger
            wait (tx_en === 1'b1);
            if (trigger == "go")
              @(posedge eth_reset_go);
            else begin
              wait (tx_en === 1'b0);
              repeat (trigger.atoi())
                @(posedge eth_tx_clk);
            end
          end
          begin
            #(20 * 1000000);
            check(1'b0, {"no ", trigger, " to reset after"});
            disable wait_trigger;
          end
        join_any
        disable fork;
        pulse_reset(domain, 16);
      end else if (command == "late_reset") begin
        count = $fscanf(handle, "%s %d %s", file_name, number, domain);
        load(file_name);
        send_frame(-1);
        #(number * 1000);
        set_hold(domain, 1'b1);
        #1000000;
        set_hold(domain, 1'b0);
      end else begin
        check(1'b0, {"unknown step ", command});
        count = $fgets(file_name, handle);
      end
    end
    close_test();
    $fclose(handle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2000 * 1000000);
    $display("FAIL %s (time limit)", current_test);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
