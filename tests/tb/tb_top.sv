`timescale 1ps / 1ps

module tb_top;

  localparam int BEAMLETS = 16;
  localparam int MAX_SLOTS = 262144;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_EVENTS = 64;
  localparam int RING = 256;
  localparam int ROWS = 1024;
  localparam int CALIBRATION = 32;
  localparam int FIRST_DOMAINS = 8;
  localparam int BUS_LIMIT = 256;
  localparam logic [9:0] SYNC = 10'h305;
  localparam logic [9:0] IDLE = 10'h0FA;
  localparam logic [15:0] PACKET_SYNC = 16'hB54C;
  localparam real TWO_PI = 6.283185307179586;
  localparam real LINE_PS = 1.0e12 / 375000.0;
  localparam real ROW_LIMIT_PS = 20.0e6;
  localparam real RELOCK_PS = 100.0 * LINE_PS;
  localparam real STAMP_LIMIT = 2.0;
  localparam real SETTLE_PS = 1.0e6;

  localparam int CLOCK_OSC = 0;
  localparam int CLOCK_BEAM_LEFT = 1;
  localparam int CLOCK_BEAM_RIGHT = 2;
  localparam int CLOCK_POS = 3;
  localparam int CLOCK_RGMII = 4;

  localparam int REQ_CASE = 0;
  localparam int REQ_STOPPED = 1;
  localparam int REQ_FINAL = 2;
  localparam int REQ_SOFT_RESET = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] ERRORS = 12'h003;
  localparam logic [11:0] SOFT_RESET = 12'h006;
  localparam logic [11:0] SLEW_RATE = 12'h010;
  localparam logic [11:0] LINE_COUNT = 12'h090;
  localparam logic [11:0] POS_SAMPLES = 12'h0C0;
  localparam logic [11:0] ROWS_SENT_L = 12'h0D0;
  localparam logic [11:0] FIFO_OVERFLOWS = 12'h0E0;
  localparam logic [11:0] BUFFER_FULL_STALLS = 12'h0F0;
  localparam logic [11:0] ETH_DROPS = 12'h110;

  // pins
  logic osc_clk = 1'b0;
  logic [1:0] side_clk = '0;
  logic [7:0] side_data[0:1];
  logic pos_link_clk = 1'b0;
  logic [1:0] pos_link_data = '0;
  logic rgmii_rxc = 1'b0;
  wire rgmii_rx_ctl;
  wire [3:0] rgmii_rxd;
  wire [1:0] beam_clk = side_clk;
  wire [15:0] beam_data = {side_data[1], side_data[0]};
  wire [15:0] lane_data;
  wire [1:0] lane_clk;
  wire rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire mdc, phy_reset_n;
  tri1 mdio;

  initial begin
    side_data[0] = '0;
    side_data[1] = '0;
  end

  line_assembler_top dut (
      .osc_clk      (osc_clk),
      .beam_clk     (beam_clk),
      .beam_data    (beam_data),
      .pos_link_clk (pos_link_clk),
      .pos_link_data(pos_link_data),
      .lane_data    (lane_data),
      .lane_clk     (lane_clk),
      .rgmii_rxc    (rgmii_rxc),
      .rgmii_rx_ctl (rgmii_rx_ctl),
      .rgmii_rxd    (rgmii_rxd),
      .rgmii_txc    (rgmii_txc),
      .rgmii_tx_ctl (rgmii_tx_ctl),
      .rgmii_txd    (rgmii_txd),
      .mdc          (mdc),
      .mdio         (mdio),
      .phy_reset_n  (phy_reset_n)
  );

  // host and PHY, with the eth resets as the reset port checks see them
  int core_accesses = 0;
  logic [1:0] eth_reset = 2'b11;

  rgmii_host host (
      .rgmii_rxc   (rgmii_rxc),
      .rgmii_rx_ctl(rgmii_rx_ctl),
      .rgmii_rxd   (rgmii_rxd),
      .rgmii_txc   (rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd   (rgmii_txd),
      .mdc         (mdc),
      .mdio        (mdio),
      .phy_reset_n (phy_reset_n),
      .eth_tx_reset(eth_reset[1]),
      .core_accesses(core_accesses)
  );

  always @(posedge dut.core.proc_clk) if (dut.core.reg_valid === 1'b1 && dut.core.reg_ready === 1'b1) core_accesses++;

  // +backdoor drives the core's register port directly, otherwise every access goes through the host port
  bit backdoor;
  initial backdoor = $test$plusargs("backdoor");

  // run state
  string case_dir, run_dir;
  int beam_slots, pos_slots;
  real end_ps;
  bit configured = 1'b0;
  bit failed = 1'b0;
  int result_fd;
  int fd_packets = 0, fd_lines = 0, fd_samples = 0, fd_locked = 0, fd_rows = 0, fd_completion = 0;
  int fd_starts = 0, fd_placements = 0, fd_writes = 0, fd_ticks = 0;
  int fd_line_times, fd_registers, fd_proc_resets;
  bit swath_idle = 1'b0;
  int late_allowed = 0;

  logic [9:0] beam_words[0:MAX_SLOTS*BEAMLETS-1];
  logic [79:0] pos_words[0:MAX_SAMPLES-1];

  task automatic fail(input string message);
    $display("FAIL: %s (at %0.3f us)", message, $realtime / 1.0e6);
    if (!failed) begin
      failed = 1'b1;
      result_fd = $fopen({run_dir, "/result.txt"}, "w");
      $fdisplay(result_fd, "FAIL %s", message);
      $fclose(result_fd);
    end
    $fflush();
`ifdef TB_COVERAGE
    // a failing run still counts toward the line coverage
    $c("VerilatedCov::write();");
`endif
    $fatal(1, "%s", message);
  endtask

  function automatic longint ps(input real t);
    return longint'(t);
  endfunction

  task automatic wait_until(input real t);
    if (t - $realtime >= 1.0) #(t - $realtime);
  endtask

  // clock drift
  real drift_offset[0:4];
  real drift_wander[0:4];
  real drift_period[0:4];
  real drift_phase[0:4];
  real clock_start[0:4];

  function automatic real unit_interval(input int id, input real nominal, input real t);
    real ppm;
    ppm = drift_offset[id] + drift_wander[id] * $sin(TWO_PI * t / drift_period[id] + drift_phase[id]);
    return nominal / (1.0 + ppm * 1.0e-6);
  endfunction

  // events
  int event_count = 0;
  int stop_count = 0;
  int stop_side[0:MAX_EVENTS-1];
  real stop_start[0:MAX_EVENTS-1];
  real stop_end[0:MAX_EVENTS-1];
  int mandatory_first[0:FIRST_DOMAINS-1];
  real mandatory_after[0:FIRST_DOMAINS-1];

  // STARTs written in the last cycle of a swath, so that they take effect in the first cycle without one
  int early_count = 0;
  real early_from[0:MAX_EVENTS-1];
  int early_delay[0:MAX_EVENTS-1];

  // writes requested a given number of cycles after the reg_ready of the next START, in the order of the file
  int after_count = 0;
  int after_armed = 0;
  int after_issued = 0;
  real after_from[0:MAX_EVENTS-1];
  int after_delay[0:MAX_EVENTS-1];
  logic [11:0] after_addr[0:MAX_EVENTS-1];
  logic [31:0] after_data[0:MAX_EVENTS-1];
  longint after_due[0:MAX_EVENTS-1];
  bit after_busy = 1'b0;
  longint bus_cycle = 0;

  // such a swath must start after 16 quiet cycles, or one more where the start pulse is registered
  localparam int EARLY_QUIET_MIN = 16;
  localparam int EARLY_QUIET_MAX = 17;
  int early_next = 0;
  int early_wait = -1;
  bit early_busy = 1'b0;
  bit early_pending = 1'b0;
  int early_quiet = 0;

`ifndef NETLIST
  always @(negedge dut.core.proc_clk)
    if (early_pending) begin
      if (dut.core.swath_start === 1'b1) begin
        early_pending = 1'b0;
        $display("%0.3f us: swath started %0d cycles after the one before ended, START %0d cycles after its last cycle",
                 $realtime / 1.0e6, early_quiet, early_delay[early_next - 1]);
        if (early_quiet < EARLY_QUIET_MIN || early_quiet > EARLY_QUIET_MAX)
          fail($sformatf("the swath started %0d cycles after the one before ended, not %0d to %0d", early_quiet,
                         EARLY_QUIET_MIN, EARLY_QUIET_MAX));
      end else if (dut.core.swath_run === 1'b0) begin
        early_quiet++;
        if (early_quiet > 64 + early_delay[early_next - 1])
          fail("the START written at the end of a swath was ignored");
      end
    end
`endif

  // the end of the stop of a clock that is stopped at t, or t itself
  function automatic real clock_resumes(input int side, input real t);
    for (int k = 0; k < stop_count; k++)
      if (stop_side[k] == side && t >= stop_start[k] && t < stop_end[k]) return stop_end[k];
    return t;
  endfunction

  function automatic bit clock_stopped(input int side, input real t);
    for (int k = 0; k < stop_count; k++)
      if (stop_side[k] == side && t >= stop_start[k] && t < stop_end[k]) return 1'b1;
    return 1'b0;
  endfunction

  bit xcheck = 1'b0;

  // reset port checks, bound into the design from tb_reset_ports.svh
  localparam int PORTS = 11;
  int port_edges[0:PORTS-1];
  int port_instances[0:PORTS-1];
  real port_count_from = 1.0e30;

  initial
    for (int p = 0; p < PORTS; p++) begin
      port_edges[p] = 0;
      port_instances[p] = 0;
    end

  task automatic port_accepted(input int port, input string where, input bit own);
    fail($sformatf("%s took a transfer while %s was in reset", where, own ? "its own side" : "the far side"));
  endtask

  // register requests
  int request_count = 0;
  real request_time[0:MAX_REQUESTS-1];
  int request_kind[0:MAX_REQUESTS-1];
  bit request_write[0:MAX_REQUESTS-1];
  logic [11:0] request_addr[0:MAX_REQUESTS-1];
  logic [31:0] request_data[0:MAX_REQUESTS-1];

  int expect_count = 0;
  logic [11:0] expect_addr[0:63];
  logic [31:0] expect_value[0:63];
  logic [31:0] expect_mask[0:63];

  // relock checks
  int relock_count = 0;
  logic [16:0] relock_mask[0:MAX_EVENTS-1];
  real relock_from[0:MAX_EVENTS-1];
  logic [16:0] relock_seen[0:MAX_EVENTS-1];
  real relock_worst_ps = 0.0;

  task automatic add_request(input real t, input int kind, input bit write, input logic [11:0] addr,
                             input logic [31:0] data);
    if (request_count == MAX_REQUESTS) fail("too many register requests");
    request_time[request_count] = t;
    request_kind[request_count] = kind;
    request_write[request_count] = write;
    request_addr[request_count] = addr;
    request_data[request_count] = data;
    request_count++;
  endtask

  task automatic add_relock(input logic [16:0] mask, input real from);
    relock_mask[relock_count] = mask;
    relock_from[relock_count] = from;
    relock_seen[relock_count] = '0;
    relock_count++;
  endtask

  task automatic set_clock(input string name, input real offset, input real wander, input real period_us,
                           input real phase_deg, input real start);
    int id;
    if (name == "osc") id = CLOCK_OSC;
    else if (name == "beam_left") id = CLOCK_BEAM_LEFT;
    else if (name == "beam_right") id = CLOCK_BEAM_RIGHT;
    else if (name == "pos") id = CLOCK_POS;
    else if (name == "rgmii") id = CLOCK_RGMII;
    else fail({"unknown clock ", name});
    drift_offset[id] = offset;
    drift_wander[id] = wander;
    drift_period[id] = period_us * 1.0e6;
    drift_phase[id] = phase_deg * TWO_PI / 360.0;
    clock_start[id] = start;
  endtask

  // configuration
  task automatic read_bench(input string path);
    int fd, n, count, address;
    string text, key, name;
    real a, b, c, d, e;
    logic [31:0] value, mask;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    while ($fgets(text, fd) != 0) begin
      key = "";
      n = $sscanf(text, "%s", key);
      if (n <= 0 || key == "" || key.substr(0, 0) == "#") continue;
      // string case items are avoided because Icarus compares them as vectors
      if (key == "case") n = $sscanf(text, "%s %s", key, case_dir);
      else if (key == "run") n = $sscanf(text, "%s %s", key, run_dir);
      else if (key == "beam_slots") n = $sscanf(text, "%s %d", key, beam_slots);
      else if (key == "pos_slots") n = $sscanf(text, "%s %d", key, pos_slots);
      else if (key == "end_ns") begin
        n = $sscanf(text, "%s %d", key, count);
        end_ps = real'(count) * 1.0e3;
      end else if (key == "clock") begin
        n = $sscanf(text, "%s %s %f %f %f %f %f", key, name, a, b, c, d, e);
        if (n == 7) set_clock(name, a, b, c, d, e);
        else n = 0;
      end else if (key == "expect") begin
        n = $sscanf(text, "%s %h %h %h", key, address, value, mask);
        if (n == 4) begin
          expect_addr[expect_count] = address[11:0];
          expect_value[expect_count] = value;
          expect_mask[expect_count] = mask;
          expect_count++;
        end else n = 0;
      end else if (key == "late_rows") begin
        n = $sscanf(text, "%s %d", key, late_allowed);
      end else if (key == "xcheck") begin
        n = $sscanf(text, "%s %d", key, count);
        xcheck = count != 0;
      end else if (key == "relock") begin
        n = $sscanf(text, "%s %h %d", key, value, count);
        if (n == 3) add_relock(value[16:0], real'(count) * 1.0e3);
        else n = 0;
      end else begin
        n = 0;
      end
      if (n < 2) fail({"bench file: cannot parse '", text, "'"});
    end
    $fclose(fd);
    if (beam_slots <= 0 || beam_slots > MAX_SLOTS) fail("bench file: beam_slots out of range");
    if (pos_slots <= 0 || pos_slots > MAX_SAMPLES) fail("bench file: pos_slots out of range");
    if (end_ps <= 0.0) fail("bench file: no end_ns");
  endtask

  task automatic read_regs(input string path);
    int fd, n, line_number, time_ns;
    logic [31:0] address, data;
    string text, first;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number++;
      first = "";
      n = $sscanf(text, "%s", first);
      if (n <= 0 || first == "" || first.substr(0, 0) == "#") continue;
      n = $sscanf(text, "%d %h %h", time_ns, address, data);
      if (n != 3) fail($sformatf("regs.txt:%0d: cannot parse", line_number));
      add_request(real'(time_ns) * 1.0e3, REQ_CASE, 1'b1, address[11:0], data);
    end
    $fclose(fd);
  endtask

  task automatic read_events(input string path);
    int fd, n, line_number, time_ns, duration;
    logic [31:0] mask;
    string text, kind, side, first;
    real start, stop;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number++;
      first = "";
      n = $sscanf(text, "%s", first);
      if (n <= 0 || first == "" || first.substr(0, 0) == "#") continue;
      n = $sscanf(text, "%d %s", time_ns, kind);
      if (n != 2) fail($sformatf("events.txt:%0d: cannot parse", line_number));
      start = real'(time_ns) * 1.0e3;
      if (event_count == MAX_EVENTS) fail("too many events");
      event_count++;
      if (kind == "clock_stop") begin
        n = $sscanf(text, "%d %s %s %d", time_ns, kind, side, duration);
        if (n != 4 || (side != "left" && side != "right" && side != "both" && side != "rgmii"
                       && side != "position"))
          fail($sformatf("events.txt:%0d: bad clock_stop", line_number));
        stop = start + real'(duration) * 1.0e3;
        // a stopped position clock takes the position link down through its clock monitor; the relock check
        // comes from the bench, and no access is tied to it
        if (side == "position") begin
          stop_side[stop_count] = 3;
          stop_start[stop_count] = start;
          stop_end[stop_count] = stop;
          stop_count++;
        end
        if (side != "position" && start < port_count_from) port_count_from = start;
        for (int s = 0; s < 3; s++)
          if ((s == 0 && (side == "left" || side == "both")) || (s == 1 && (side == "right" || side == "both")) ||
              (s == 2 && side == "rgmii")) begin
            stop_side[stop_count] = s;
            stop_start[stop_count] = start;
            stop_end[stop_count] = stop;
            stop_count++;
            // the access 0.2 us into the stop must not hang: a held link count answers, the eth domain times out
            add_request(start + 0.2e6, REQ_STOPPED, 1'b0, s == 2 ? ETH_DROPS : LINE_COUNT + 12'(8 * s), '0);
            // the PHY receive clock resets only eth_rx, through its clock monitor
            mandatory_first[s == 2 ? 6 : s] = 1;
            mandatory_after[s == 2 ? 6 : s] = stop;
            if (s < 2) add_relock(s == 0 ? 17'h000FF : 17'h0FF00, stop);
          end
      end else if (kind == "soft_reset") begin
        n = $sscanf(text, "%d %s %h %d", time_ns, kind, mask, duration);
        if (n != 4) fail($sformatf("events.txt:%0d: bad soft_reset", line_number));
        stop = start + real'(duration) * 1.0e3;
        add_request(start, REQ_SOFT_RESET, 1'b1, SOFT_RESET, mask);
        // the proc bit clears itself, and a write while proc_clk is in reset would wait for its end
        if ((mask & 32'h3F) != 0) add_request(stop, REQ_SOFT_RESET, 1'b1, SOFT_RESET, '0);
        for (int d = 0; d < 5; d++)
          if (mask[d]) begin
            mandatory_first[d] = 1;
            mandatory_after[d] = start;
          end
        if (mask[6]) begin
          mandatory_first[5] = 1;
          mandatory_after[5] = start;
        end
        // one bit resets both eth domains
        if (mask[5])
          for (int d = 6; d < 8; d++) begin
            mandatory_first[d] = 1;
            mandatory_after[d] = start;
          end
        if (start < port_count_from) port_count_from = start;
        if (mask[0]) add_relock(17'h000FF, stop);
        if (mask[1]) add_relock(17'h0FF00, stop);
        if (mask[2]) add_relock(17'h10000, stop);
      end else if (kind == "start_at_done") begin
        n = $sscanf(text, "%d %s %d", time_ns, kind, duration);
        if (n != 3 || duration < 0) fail($sformatf("events.txt:%0d: bad start_at_done", line_number));
        early_from[early_count] = start;
        early_delay[early_count] = duration;
        early_count++;
      end else if (kind == "write_after_start") begin
        logic [31:0] address, data;
        n = $sscanf(text, "%d %s %d %h %h", time_ns, kind, duration, address, data);
        if (n != 5 || duration < 0) fail($sformatf("events.txt:%0d: bad write_after_start", line_number));
        after_from[after_count] = start;
        after_delay[after_count] = duration;
        after_addr[after_count] = address[11:0];
        after_data[after_count] = data;
        after_count++;
      end else begin
        fail($sformatf("events.txt:%0d: unknown event %s", line_number, kind));
      end
    end
    $fclose(fd);
  endtask

  // stable order by time, so equal times keep the file order
  task automatic sort_requests();
    real t;
    int kind;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    int j;
    for (int i = 1; i < request_count; i++) begin
      t = request_time[i];
      kind = request_kind[i];
      write = request_write[i];
      addr = request_addr[i];
      data = request_data[i];
      j = i - 1;
      while (j >= 0 && request_time[j] > t) begin
        request_time[j+1] = request_time[j];
        request_kind[j+1] = request_kind[j];
        request_write[j+1] = request_write[j];
        request_addr[j+1] = request_addr[j];
        request_data[j+1] = request_data[j];
        j--;
      end
      request_time[j+1] = t;
      request_kind[j+1] = kind;
      request_write[j+1] = write;
      request_addr[j+1] = addr;
      request_data[j+1] = data;
    end
  endtask

  initial begin : configure
    string bench;
    for (int id = 0; id < 5; id++) begin
      drift_offset[id] = 0.0;
      drift_wander[id] = 0.0;
      drift_period[id] = 1.0e8;
      drift_phase[id] = 0.0;
      clock_start[id] = 0.0;
    end
    for (int d = 0; d < FIRST_DOMAINS; d++) begin
      mandatory_first[d] = 0;
      mandatory_after[d] = 0.0;
    end
    run_dir = ".";
    beam_slots = 0;
    pos_slots = 0;
    end_ps = 0.0;
    if (!$value$plusargs("bench=%s", bench)) fail("no +bench=FILE");
    read_bench(bench);
    $readmemh({case_dir, "/beam.txt"}, beam_words, 0, beam_slots * BEAMLETS - 1);
    $readmemh({case_dir, "/pos.txt"}, pos_words, 0, pos_slots - 1);
    read_regs({case_dir, "/regs.txt"});
    read_events({case_dir, "/events.txt"});
    sort_requests();
    open_records(run_dir);
    fd_line_times = $fopen({run_dir, "/line_times.txt"}, "w");
    fd_registers = $fopen({run_dir, "/registers.txt"}, "w");
    fd_proc_resets = $fopen({run_dir, "/proc_resets.txt"}, "w");
    if (fd_line_times == 0 || fd_registers == 0 || fd_proc_resets == 0) fail({"cannot write run files in ", run_dir});
    $display("case %s: %0d word slots, %0d position slots, %0d register requests, %0d events, end at %0.1f us",
             case_dir, beam_slots, pos_slots, request_count, event_count, end_ps / 1.0e6);
    configured = 1'b1;
  end

  // proc_clk time base
  // The count mirrors tbase, which restarts with proc_reset, so stamps compare against it directly.
  longint proc_count = 0;
  real proc_last = 0.0;
  real proc_period = 0.0;
  int proc_epoch = 0;
  real proc_release = 0.0;
  real proc_asserted = 0.0;
  bit proc_in_reset = 1'b1;
  longint start_cycle = -1;
  longint first_row_cycles = -1;

  // A proc reset aborts the swath, so the records of what follows go to a folder of their own.
  task automatic open_records(input string folder);
    if (fd_lines != 0) begin
      $fclose(fd_packets);
      $fclose(fd_lines);
      $fclose(fd_samples);
      $fclose(fd_locked);
      $fclose(fd_rows);
      $fclose(fd_completion);
      $fclose(fd_starts);
      $fclose(fd_placements);
      $fclose(fd_writes);
`ifndef NETLIST
      $fclose(fd_ticks);
`endif
    end
    fd_packets = $fopen({folder, "/packets.txt"}, "w");
    fd_lines = $fopen({folder, "/lines.txt"}, "w");
    fd_samples = $fopen({folder, "/samples.txt"}, "w");
    fd_locked = $fopen({folder, "/pos_locked.txt"}, "w");
    fd_rows = $fopen({folder, "/rows.txt"}, "w");
    fd_completion = $fopen({folder, "/completion.txt"}, "w");
    fd_starts = $fopen({folder, "/starts.txt"}, "w");
    fd_placements = $fopen({folder, "/placements.txt"}, "w");
    fd_writes = $fopen({folder, "/writes.txt"}, "w");
    if (fd_packets == 0 || fd_lines == 0 || fd_samples == 0 || fd_locked == 0 || fd_rows == 0 || fd_completion == 0 ||
        fd_starts == 0 || fd_placements == 0 || fd_writes == 0)
      fail({"cannot write run files in ", folder});
    // the netlist keeps no line tick, so its runs have no ticks.txt
`ifndef NETLIST
    fd_ticks = $fopen({folder, "/ticks.txt"}, "w");
    if (fd_ticks == 0)
      fail({"cannot write run files in ", folder});
`endif
  endtask

  always @(posedge dut.core.proc_clk) begin
    if (dut.core.proc_reset === 1'b1) begin
      proc_count = 0;
      if (!proc_in_reset) begin
        proc_epoch++;
        proc_asserted = $realtime;
        swath_idle = 1'b1;
        start_cycle = -1;
        open_records($sformatf("%s/epoch%0d", run_dir, proc_epoch));
      end
      proc_in_reset = 1'b1;
    end else begin
      proc_count = proc_count + 1;
      // every proc_clk reset after power-on, as the first and last edge that see it
      if (proc_in_reset && proc_epoch > 0)
        $fdisplay(fd_proc_resets, "%0d %0d", ps(proc_asserted), ps(proc_last));
      if (proc_in_reset) proc_release = $realtime;
      proc_in_reset = 1'b0;
    end
    proc_period = $realtime - proc_last;
    proc_last = $realtime;
  end

  // Every write taken by the bank, START included, timed at its take. A write of any register completes three
  // cycles after it is taken, so the take is the edge three cycles before the one that sees its reg_ready. The
  // back door drops reg_valid at the falling edge after reg_ready and holds the other request lines, so only
  // reg_ready and reg_write are looked at.
  real proc_edge[0:3];

  initial for (int e = 0; e < 4; e++) proc_edge[e] = 0.0;

  always @(posedge dut.core.proc_clk) begin
    for (int e = 3; e > 0; e--) proc_edge[e] = proc_edge[e-1];
    proc_edge[0] = $realtime;
    if (dut.core.reg_ready === 1'b1 && dut.core.reg_write === 1'b1)
      $fdisplay(fd_writes, "%0d %03h %08h", ps(proc_edge[3]), dut.core.reg_addr, dut.core.reg_wdata);
  end

  function automatic real tbase_at_now();
    if (proc_in_reset || proc_period <= 0.0) return -1.0;
    return real'(proc_count) + ($realtime - proc_last) / proc_period;
  endfunction

  // oscillator and PHY clock
  initial begin : oscillator
    real t;
    wait (configured);
    t = clock_start[CLOCK_OSC];
    forever begin
      wait_until(t);
      osc_clk = ~osc_clk;
      t = t + unit_interval(CLOCK_OSC, 20000.0, t);
    end
  end

  initial begin : phy_clock
    real t;
    wait (configured);
    t = clock_start[CLOCK_RGMII];
    forever begin
      wait_until(t);
      if (!clock_stopped(2, t)) rgmii_rxc = ~rgmii_rxc;
      t = t + unit_interval(CLOCK_RGMII, 4000.0, t);
    end
  end

  // beamlet line tracking
  bit in_line[0:BEAMLETS-1];
  bit line_broken[0:BEAMLETS-1];
  int line_words[0:BEAMLETS-1];
  int line_number_sent[0:BEAMLETS-1];
  real line_sync_tbase[0:BEAMLETS-1];
  real line_sync_time[0:BEAMLETS-1];
  real line_end[0:BEAMLETS-1][0:1023];

  int sent_head[0:BEAMLETS-1];
  int sent_tail[0:BEAMLETS-1];
  int sent_number[0:BEAMLETS-1][0:RING-1];
  real sent_tbase[0:BEAMLETS-1][0:RING-1];
  real sent_time[0:BEAMLETS-1][0:RING-1];
  int sent_epoch[0:BEAMLETS-1][0:RING-1];

  initial begin
    for (int b = 0; b < BEAMLETS; b++) begin
      in_line[b] = 1'b0;
      line_broken[b] = 1'b0;
      line_words[b] = 0;
      sent_head[b] = 0;
      sent_tail[b] = 0;
      for (int n = 0; n < 1024; n++) line_end[b][n] = -1.0;
    end
  end

  // Lines that must reach a resampler
  // A line is owed once its link has delivered a line since its last disturbance (a drop, a clock
  // stop, an rx or proc reset), and stays owed while no new disturbance follows. The lines that
  // lock a link are never delivered, and neither are lines caught in a disturbance.
  int link_disturbance[0:BEAMLETS-1];
  int link_taking[0:BEAMLETS-1];
  int sent_owed[0:BEAMLETS-1][0:RING-1];
  int lines_owed = 0;
  localparam real LINE_DUE_PS = 20.0e6;

  initial
    for (int b = 0; b < BEAMLETS; b++) begin
      link_disturbance[b] = 0;
      link_taking[b] = -1;
    end

  always @(negedge dut.core.proc_clk)
    for (int b = 0; b < BEAMLETS; b++)
      if (dut.core.proc_reset !== 1'b0 || dut.core.rx_reset[b/8] !== 1'b0) link_disturbance[b]++;

  function automatic bit line_owed(input int b, input int k);
    return sent_owed[b][k] >= 0 && sent_owed[b][k] == link_disturbance[b];
  endfunction

  // Called at the clock edge that carries the word's last bit, so the time of a SYNC
  // is its arrival at the pin.
  task automatic track_word(input int b, input logic [9:0] word, input bit broken, input real word_end);
    // a stopped clock, or a word outside a line that is neither IDLE nor SYNC, disturbs the link
    if (broken || (!in_line[b] && word != SYNC && word != IDLE)) link_disturbance[b]++;
    if (!in_line[b]) begin
      if (word == SYNC && !broken) begin
        in_line[b] = 1'b1;
        line_broken[b] = 1'b0;
        line_words[b] = 1;
        line_sync_tbase[b] = tbase_at_now();
        line_sync_time[b] = $realtime;
      end
      return;
    end
    line_broken[b] = line_broken[b] | broken;
    line_words[b]++;
    if (line_words[b] == 2) begin
      line_number_sent[b] = int'(word);
      if (sent_tail[b] - sent_head[b] == RING) sent_head[b]++;
      sent_number[b][sent_tail[b]%RING] = int'(word);
      sent_tbase[b][sent_tail[b]%RING] = line_sync_tbase[b];
      sent_time[b][sent_tail[b]%RING] = line_sync_time[b];
      sent_epoch[b][sent_tail[b]%RING] = proc_epoch;
      sent_owed[b][sent_tail[b]%RING] = link_taking[b] == link_disturbance[b] ? link_disturbance[b] : -1;
      sent_tail[b]++;
    end
    if (line_words[b] == 132) begin
      in_line[b] = 1'b0;
      if (!line_broken[b]) begin
        line_end[b][line_number_sent[b]] = word_end;
        $fdisplay(fd_line_times, "%0d %0d %0d", b, line_number_sent[b], ps(word_end));
      end
    end
  endtask

  // beamlet links, one forwarded clock per side, data centred between its edges
  for (genvar s = 0; s < 2; s++) begin : beam_side
    initial begin : drive
      real t, ui;
      logic [9:0] word[0:7];
      bit broken;
      int slot;
      wait (configured);
      t = clock_start[CLOCK_BEAM_LEFT + s];
      slot = 0;
      forever begin
        for (int b = 0; b < 8; b++)
          word[b] = slot < beam_slots ? beam_words[slot*BEAMLETS+8*s+b] : IDLE;
        // a word that starts inside a clock stop is not sent, and the pins hold
        broken = clock_stopped(s, t);
        ui = 0.0;
        for (int i = 9; i >= 0; i--) begin
          ui = unit_interval(CLOCK_BEAM_LEFT + s, 2000.0, t);
          if (!broken) begin
            wait_until(t);
            for (int b = 0; b < 8; b++) side_data[s][b] = word[b][i];
            wait_until(t + ui / 2.0);
            side_clk[s] = ~side_clk[s];
          end
          t = t + ui;
        end
        if (slot < beam_slots)
          for (int b = 0; b < 8; b++) track_word(8 * s + b, word[b], broken, t);
        slot++;
      end
    end
  end

  // position link
  int sample_head = 0;
  int sample_tail = 0;
  logic [3:0] sample_counter[0:RING-1];
  logic [27:0] sample_y[0:RING-1];
  logic [23:0] sample_x[0:RING-1];
  real sample_tbase[0:RING-1];
  real sample_time[0:RING-1];
  int sample_epoch[0:RING-1];

  initial begin : position_drive
    real t, ui;
    logic [79:0] word;
    int slot;
    wait (configured);
    t = clock_start[CLOCK_POS];
    slot = 0;
    forever begin
      // While the position clock is stopped, the words of the stop are not sent: the source goes on at its own
      // pace, so the link resumes with the word of its time, one every 100 ns.
      if (clock_stopped(3, t)) begin
        real resume;
        resume = clock_resumes(3, t);
        slot = slot + int'($ceil((resume - t) / 100000.0));
        t = resume;
      end
      word = slot < pos_slots ? pos_words[slot] : '0;
      for (int i = 39; i >= 0; i--) begin
        ui = unit_interval(CLOCK_POS, 2500.0, t);
        wait_until(t);
        pos_link_data[0] = word[40+i];
        pos_link_data[1] = word[i];
        wait_until(t + ui / 2.0);
        pos_link_clk = ~pos_link_clk;
        t = t + ui;
      end
      if (slot < pos_slots && word[79:72] == 8'hB5) begin
        if (sample_tail - sample_head == RING) sample_head++;
        sample_counter[sample_tail%RING] = word[71:68];
        sample_y[sample_tail%RING] = word[67:40];
        sample_x[sample_tail%RING] = word[39:16];
        sample_tbase[sample_tail%RING] = tbase_at_now();
        sample_time[sample_tail%RING] = $realtime;
        sample_epoch[sample_tail%RING] = proc_epoch;
        sample_tail++;
      end
      slot++;
    end
  end

  // stamp checks
  // The latency is the mean offset of the first stamps, and every stamp must then lie within
  // STAMP_LIMIT cycles of its ideal time plus that latency.
  real line_offsets[0:CALIBRATION-1];
  int line_checked = 0;
  real line_latency = 0.0;
  real line_worst = 0.0;
  real sample_offsets[0:CALIBRATION-1];
  int sample_checked = 0;
  real sample_latency = 0.0;
  real sample_worst = 0.0;
  int lines_seen = 0;
  int samples_seen = 0;

  task automatic check_line_stamp(input int b, input int number, input real offset);
    real deviation;
    if (line_checked < CALIBRATION) begin
      line_offsets[line_checked] = offset;
      line_checked++;
      if (line_checked == CALIBRATION) begin
        line_latency = 0.0;
        for (int k = 0; k < CALIBRATION; k++) line_latency += line_offsets[k] / CALIBRATION;
        for (int k = 0; k < CALIBRATION; k++) begin
          deviation = line_offsets[k] - line_latency;
          if (deviation < 0.0) deviation = -deviation;
          if (deviation > line_worst) line_worst = deviation;
          if (deviation > STAMP_LIMIT)
            fail($sformatf("line stamp of an early line is %0.2f cycles from its ideal", deviation));
        end
      end
      return;
    end
    line_checked++;
    deviation = offset - line_latency;
    if (deviation < 0.0) deviation = -deviation;
    if (deviation > line_worst) line_worst = deviation;
    if (deviation > STAMP_LIMIT)
      fail($sformatf("beamlet %0d line %0d: stamp %0.2f cycles from its ideal (latency %0.2f)",
                     b, number, offset - line_latency, line_latency));
  endtask

  task automatic check_sample_stamp(input int counter, input real offset);
    real deviation;
    if (sample_checked < CALIBRATION) begin
      sample_offsets[sample_checked] = offset;
      sample_checked++;
      if (sample_checked == CALIBRATION) begin
        sample_latency = 0.0;
        for (int k = 0; k < CALIBRATION; k++) sample_latency += sample_offsets[k] / CALIBRATION;
        for (int k = 0; k < CALIBRATION; k++) begin
          deviation = sample_offsets[k] - sample_latency;
          if (deviation < 0.0) deviation = -deviation;
          if (deviation > sample_worst) sample_worst = deviation;
          if (deviation > STAMP_LIMIT)
            fail($sformatf("sample stamp of an early sample is %0.2f cycles from its ideal", deviation));
        end
      end
      return;
    end
    sample_checked++;
    deviation = offset - sample_latency;
    if (deviation < 0.0) deviation = -deviation;
    if (deviation > sample_worst) sample_worst = deviation;
    if (deviation > STAMP_LIMIT)
      fail($sformatf("sample %0d: stamp %0.2f cycles from its ideal (latency %0.2f)",
                     counter, offset - sample_latency, sample_latency));
  endtask

  function automatic bit stamp_usable(input int epoch, input real sent);
    return epoch == proc_epoch && sent > proc_release + SETTLE_PS;
  endfunction

  // rows
  int row_tag[0:ROWS-1];
  int row_segments[0:ROWS-1];
  int row_lanes[0:ROWS-1];
  real row_line_end[0:ROWS-1];
  int row_line_beamlet[0:ROWS-1];
  int row_last_segment[0:ROWS-1];
  real row_last_time[0:ROWS-1];
  bit row_reported[0:ROWS-1];
  real newest_line_end[0:BEAMLETS-1];
  real disturbed_until = -1.0;
  real row_worst_ps = 0.0;
  int rows_complete = 0;
  int late_count = 0;

  // A case may allow some late rows, whose count and queue depth the model comparison judges.
  task automatic late_row(input int k, input string message);
    row_reported[k] = 1'b1;
    late_count++;
    if (late_count > late_allowed)
      fail(late_allowed == 0 ? message : $sformatf("%s, late row %0d of %0d allowed", message, late_count, late_allowed));
    $display("%0.3f us: late row %0d of %0d allowed: %s", $realtime / 1.0e6, late_count, late_allowed, message);
  endtask

  task automatic clear_rows();
    for (int k = 0; k < ROWS; k++) row_tag[k] = -1;
  endtask

  task automatic touch_row(input int row);
    int k;
    k = row % ROWS;
    if (row_tag[k] != row) begin
      row_tag[k] = row;
      row_segments[k] = 0;
      row_lanes[k] = 0;
      row_line_end[k] = -1.0;
      row_line_beamlet[k] = -1;
      row_reported[k] = 1'b0;
    end
  endtask

  initial begin
    clear_rows();
    for (int b = 0; b < BEAMLETS; b++) newest_line_end[b] = -1.0;
  end

  // observation signals, sampled at the falling edge so no race with the core's flops
  task automatic on_line(input int b, input logic [31:0] stamp, input logic [9:0] number, input logic crc_ok,
                         input logic first);
    int k;
    bit found;
    $fdisplay(fd_lines, "%0d %08h %0d %0d %0d %0d", b, stamp, number, crc_ok, first, ps(proc_last));
    lines_seen++;
    found = 1'b0;
    for (int i = sent_head[b]; i != sent_tail[b]; i++) if (sent_number[b][i%RING] == int'(number)) found = 1'b1;
    if (!found) fail($sformatf("beamlet %0d: line %0d was received but not sent", b, number));
    found = 1'b0;
    while (!found && sent_head[b] != sent_tail[b]) begin
      k = sent_head[b] % RING;
      sent_head[b]++;
      if (sent_number[b][k] != int'(number) && line_owed(b, k))
        fail($sformatf("beamlet %0d: line %0d, sent at %0.3f us, never reached its resampler", b,
                       sent_number[b][k], sent_time[b][k] / 1.0e6));
      if (sent_number[b][k] == int'(number)) begin
        found = 1'b1;
        if (line_owed(b, k)) lines_owed++;
        if (stamp_usable(sent_epoch[b][k], sent_time[b][k]) && sent_tbase[b][k] >= 0.0)
          check_line_stamp(b, int'(number), real'(stamp) - sent_tbase[b][k]);
      end
    end
    link_taking[b] = link_disturbance[b];
    newest_line_end[b] = line_end[b][number];
  endtask

  // The seam stores clear their head words in the 64 cycles after swath_start, so no row may start then.
  localparam int CLEAR_CYCLES = 64;

  task automatic report_first_row();
    if (start_cycle >= 0)
      $display("first row of the swath started at tbase %0d written %0d cycles after its START", start_cycle,
               first_row_cycles);
  endtask

  task automatic on_row(input int b, input logic [23:0] row, input logic fill);
    int k;
    $fdisplay(fd_rows, "%0d %0d %0d %0d", b, row, fill, ps(proc_last));
    if (start_cycle >= 0 && first_row_cycles < 0) begin
      first_row_cycles = proc_count - start_cycle;
      if (first_row_cycles < longint'(CLEAR_CYCLES))
        fail($sformatf("beamlet %0d wrote row %0d %0d cycles after swath_start, while the seam stores clear", b,
                       row, first_row_cycles));
    end
    touch_row(int'(row));
    k = int'(row) % ROWS;
    row_segments[k]++;
    row_last_segment[k] = b;
    row_last_time[k] = $realtime;
    // A fill segment counts with its newest line too, so a row that waited for a link that then
    // dropped is measured from that link's last line.
    if (newest_line_end[b] > row_line_end[k]) begin
      row_line_end[k] = newest_line_end[b];
      row_line_beamlet[k] = b;
    end
    if (!fill)
      for (int e = 0; e < relock_count; e++)
        if (relock_mask[e][b] && $realtime >= relock_from[e] && !relock_seen[e][b]) begin
          relock_seen[e][b] = 1'b1;
          if ($realtime - relock_from[e] > relock_worst_ps) relock_worst_ps = $realtime - relock_from[e];
          if ($realtime - relock_from[e] > RELOCK_PS)
            fail($sformatf("beamlet %0d valid again %0.1f us after the link returned (limit %0.1f us)",
                           b, ($realtime - relock_from[e]) / 1.0e6, RELOCK_PS / 1.0e6));
        end
  endtask

  task automatic on_sample(input logic [31:0] stamp, input logic [3:0] counter, input logic [27:0] y,
                           input logic [23:0] x);
    int k;
    bit found;
    $fdisplay(fd_samples, "%08h %01h %07h %06h", stamp, counter, y, x);
    samples_seen++;
    found = 1'b0;
    while (!found && sample_head != sample_tail) begin
      k = sample_head % RING;
      sample_head++;
      if (sample_counter[k] == counter && sample_y[k] == y && sample_x[k] == x) begin
        found = 1'b1;
        if (stamp_usable(sample_epoch[k], sample_time[k]) && sample_tbase[k] >= 0.0)
          check_sample_stamp(int'(counter), real'(stamp) - sample_tbase[k]);
      end
    end
    if (!found) fail($sformatf("sample %0h (Y %07h X %06h) was received but not sent", counter, y, x));
  endtask

  task automatic on_locked(input logic [31:0] stamp);
    $fdisplay(fd_locked, "%08h", stamp);
    for (int e = 0; e < relock_count; e++)
      if (relock_mask[e][16] && $realtime >= relock_from[e] && !relock_seen[e][16]) begin
        relock_seen[e][16] = 1'b1;
        if ($realtime - relock_from[e] > RELOCK_PS)
          fail($sformatf("position link locked %0.1f us after it returned", ($realtime - relock_from[e]) / 1.0e6));
      end
  endtask

  // The netlist keeps the observation signals as wires of the core, under names that a generated
  // file spells out.
  logic [BEAMLETS:0] observe_unknown;
`ifdef NETLIST
  `include "netlist_observe.svh"
`else
  for (genvar b = 0; b < BEAMLETS; b++) begin : observe
    always @(negedge dut.core.proc_clk) begin
      if (dut.core.beamlet[b].resampler_b.obs_line === 1'b1)
        on_line(b, dut.core.beamlet[b].resampler_b.obs_line_stamp, dut.core.beamlet[b].resampler_b.obs_line_number,
                dut.core.beamlet[b].resampler_b.obs_line_crc_ok, dut.core.beamlet[b].resampler_b.obs_line_first);
      if (dut.core.beamlet[b].resampler_b.obs_row === 1'b1)
        on_row(b, dut.core.beamlet[b].resampler_b.obs_row_number, dut.core.beamlet[b].resampler_b.obs_row_fill);
    end
    assign observe_unknown[b] = $isunknown(dut.core.beamlet[b].resampler_b.obs_line) ||
        $isunknown(dut.core.beamlet[b].resampler_b.obs_row);
  end

  always @(negedge dut.core.proc_clk) begin
    if (dut.core.pos_interp_0.obs_sample === 1'b1)
      on_sample(dut.core.pos_interp_0.obs_sample_stamp, dut.core.pos_interp_0.obs_sample_counter,
                dut.core.pos_interp_0.obs_sample_y, dut.core.pos_interp_0.obs_sample_x);
    if (dut.core.pos_interp_0.obs_locked === 1'b1) on_locked(dut.core.pos_interp_0.obs_locked_stamp);
  end
  assign observe_unknown[BEAMLETS] = $isunknown(dut.core.pos_interp_0.obs_sample) ||
      $isunknown(dut.core.pos_interp_0.obs_locked);
`endif

  // START, the placement of every line and the line ticks
  // The query stamp of a resampler holds until its answer, so the answer is paired with it here.
  // START is recorded as the core takes it, which over RGMII is some microseconds after the request.
`ifndef NETLIST
  always @(negedge dut.core.proc_clk) begin
    if (dut.core.swath_start === 1'b1) begin
      $fdisplay(fd_starts, "%0d %0d", ps(proc_last), proc_count);
      report_first_row();
      start_cycle = proc_count;
      first_row_cycles = -1;
    end
    for (int b = 0; b < BEAMLETS; b++)
      if (dut.core.answer_valid[b] === 1'b1)
        $fdisplay(fd_placements, "%0d %04h %010h %0d %0d", b, dut.core.query_stamp[16*b+:16], dut.core.answer_y,
                  dut.core.answer_invalid, ps(proc_last));
    if (dut.core.line_tick === 1'b1)
      $fdisplay(fd_ticks, "%0d %010h", ps(proc_last), dut.core.y_now);
  end
`endif

  always @(negedge dut.core.proc_clk)
    if (dut.core.proc_reset !== 1'b0 || dut.core.tx_reset !== 2'b00) disturbed_until = $realtime;

  // completion pointer
  // Each row is stamped with the proc_clk edge that moved C past it, and a START restarts the count.
  int completion_next = 0;

`ifndef NETLIST
  always @(negedge dut.core.proc_clk)
    if (dut.core.proc_reset !== 1'b0 || $isunknown(dut.core.completion)) begin
      completion_next = 0;
    end else begin
      if (int'(dut.core.completion) < completion_next) completion_next = 0;
      while (completion_next < int'(dut.core.completion)) begin
        $fdisplay(fd_completion, "%0d %0d", completion_next, ps(proc_last));
        completion_next++;
      end
    end
`endif

  // lane capture
  function automatic logic [15:0] packet_crc(input logic [1087:0] packet);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 134 * 8; i++) begin
      feedback = crc[15] ^ packet[1087-i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  int lane_state[0:15];
  int lane_bits[0:15];
  logic [15:0] lane_window[0:15];
  logic [1087:0] lane_packet[0:15];
  bit lane_armed[0:15];
  bit lane_started[0:15];
  int lane_packets[0:15];
  int packets_aborted = 0;

  initial
    for (int l = 0; l < 16; l++) begin
      lane_state[l] = 0;
      lane_bits[l] = 0;
      lane_window[l] = '0;
      lane_armed[l] = 1'b0;
      lane_started[l] = 1'b0;
      lane_packets[l] = 0;
    end

  // The eight lanes of a side end a row's packets on one edge. After a transmit reset of the case,
  // every row from the first one that the side sends again must be complete on all sixteen lanes.
  localparam real PACKET_PS = 2.24e6;
  int lane_last_row[0:15];
  real lane_last_time[0:15];
  int row_newest = -1;
  bit tx_reset_after[0:1];
  int tx_resume_row[0:1];
  int tx_reset_epoch[0:1];

  initial begin
    for (int l = 0; l < 16; l++) lane_last_time[l] = -1.0;
    for (int s = 0; s < 2; s++) begin
      tx_reset_after[s] = 1'b0;
      tx_resume_row[s] = -1;
    end
  end

  task automatic finish_packet(input int l);
    logic [1087:0] packet;
    int row, k;
    packet = lane_packet[l];
    if (packet_crc(packet) != packet[15:0]) begin
      if (!lane_armed[l]) begin
        packets_aborted++;
        return;
      end
      fail($sformatf("lane %0d: packet with a bad CRC (row %0d)", l, packet[1071:1048]));
    end
    lane_started[l] = 1'b1;
    lane_armed[l] = 1'b1;
    lane_packets[l]++;
    lane_last_row[l] = int'(packet[1071:1048]);
    lane_last_time[l] = $realtime;
    if (int'(packet[1071:1048]) > row_newest) row_newest = int'(packet[1071:1048]);
    if (tx_reset_after[l/8] && tx_resume_row[l/8] < 0) tx_resume_row[l/8] = int'(packet[1071:1048]);
    $fdisplay(fd_packets, "%0d %0d %h", l, ps($realtime), packet);
    row = int'(packet[1071:1048]);
    touch_row(row);
    k = row % ROWS;
    row_lanes[k]++;
    if (row_lanes[k] == 16) begin
      rows_complete++;
      if (row_line_end[k] >= 0.0 && disturbed_until < row_line_end[k]) begin
        if ($realtime - row_line_end[k] > row_worst_ps) row_worst_ps = $realtime - row_line_end[k];
        if ($realtime - row_line_end[k] > ROW_LIMIT_PS && !row_reported[k])
          late_row(k, $sformatf("row %0d complete %0.2f us after the line that made it possible (beamlet %0d, ended %0.3f us), last segment from beamlet %0d at %0.3f us", row,
                                ($realtime - row_line_end[k]) / 1.0e6, row_line_beamlet[k], row_line_end[k] / 1.0e6,
                                row_last_segment[k], row_last_time[k] / 1.0e6));
      end
    end
  endtask

  // after a proc reset the lanes must stay idle until a new START
  task automatic check_packet_start(input int l);
    if (swath_idle && dut.core.proc_reset === 1'b0)
      fail($sformatf("lane %0d: a packet started after a proc reset and before a new START", l));
  endtask

  task automatic capture_bit(input int l, input logic value);
    if (lane_started[l] && $isunknown(value)) fail($sformatf("lane %0d: data is X or Z", l));
    case (lane_state[l])
      // idle, or hunting after a reset
      0: begin
        lane_window[l] = {lane_window[l][14:0], value === 1'b1};
        if (lane_armed[l] && value === 1'b1) begin
          lane_state[l] = 1;
          lane_bits[l] = 1;
        end else if (!lane_armed[l] && lane_window[l] == PACKET_SYNC) begin
          lane_state[l] = 2;
          lane_bits[l] = 16;
          lane_packet[l] = {1072'b0, PACKET_SYNC};
          check_packet_start(l);
        end
      end
      // a one after IDLE must start a SYNC
      1: begin
        lane_window[l] = {lane_window[l][14:0], value === 1'b1};
        lane_bits[l]++;
        if (lane_bits[l] == 16) begin
          if (lane_window[l] != PACKET_SYNC)
            fail($sformatf("lane %0d: bits between packets are not IDLE (%04h)", l, lane_window[l]));
          lane_state[l] = 2;
          lane_packet[l] = {1072'b0, PACKET_SYNC};
          check_packet_start(l);
        end
      end
      default: begin
        lane_packet[l] = {lane_packet[l][1086:0], value === 1'b1};
        lane_bits[l]++;
        if (lane_bits[l] == 1088) begin
          lane_state[l] = 0;
          lane_window[l] = '0;
          finish_packet(l);
        end
      end
    endcase
  endtask

  always @(negedge dut.core.proc_clk)
    for (int s = 0; s < 2; s++)
      if (mandatory_first[3+s] != 0 && $realtime >= mandatory_after[3+s] && dut.core.tx_reset[s] !== 1'b0 &&
          !tx_reset_after[s]) begin
        tx_reset_after[s] = 1'b1;
        tx_reset_epoch[s] = proc_epoch;
      end

  task automatic check_side_rows(input int s);
    int ended;
    bit same;
    ended = 0;
    same = 1'b1;
    for (int l = 8 * s; l < 8 * s + 8; l++)
      if (lane_last_time[l] == $realtime) begin
        ended++;
        if (lane_last_row[l] != lane_last_row[8*s]) same = 1'b0;
      end
    if (ended == 0 || disturbed_until > $realtime - PACKET_PS) return;
    if (ended != 8 || !same)
      fail($sformatf("side %0d: %0d of 8 lanes ended a packet together, rows %0d to %0d", s, ended,
                     lane_last_row[8*s], lane_last_row[8*s+7]));
  endtask

  task automatic check_rows_after_reset();
    int k;
    for (int s = 0; s < 2; s++)
      if (tx_reset_after[s] && tx_reset_epoch[s] != proc_epoch) begin
        $display("rows after the transmit reset of side %0d not compared, because a proc reset followed", s);
      end else if (tx_reset_after[s]) begin
        if (tx_resume_row[s] < 0) fail($sformatf("side %0d sent no row after its transmit reset", s));
        if (row_newest - tx_resume_row[s] >= ROWS) fail("too many rows after the transmit reset to check");
        for (int r = tx_resume_row[s]; r <= row_newest; r++) begin
          k = r % ROWS;
          if (row_tag[k] != r || row_lanes[k] != 16)
            fail($sformatf("row %0d, after the transmit reset of side %0d, is on %0d of 16 lanes", r, s,
                           row_tag[k] == r ? row_lanes[k] : 0));
        end
        $display("rows %0d to %0d after the transmit reset of side %0d are on all 16 lanes", tx_resume_row[s],
                 row_newest, s);
      end
  endtask

  for (genvar s = 0; s < 2; s++) begin : capture
    always @(posedge lane_clk[s] or negedge lane_clk[s]) begin
      if (lane_started[8*s] && $isunknown(lane_clk[s])) fail($sformatf("lane clock %0d is X or Z", s));
      // a reset of the side or of proc_clk may cut a packet, so hunt afresh
      if (dut.core.tx_reset[s] !== 1'b0 || dut.core.proc_reset !== 1'b0) begin
        for (int l = 8 * s; l < 8 * s + 8; l++) begin
          lane_armed[l] = 1'b0;
          if (lane_state[l] == 1) lane_state[l] = 0;
        end
      end
      for (int l = 8 * s; l < 8 * s + 8; l++) capture_bit(l, lane_data[l]);
      check_side_rows(s);
    end
  end

  // unknown values after reset (four-state runs)
  // Checking starts XCHECK_PS after the last reset of the core ends, and stops while any reset is asserted.
  localparam real XCHECK_PS = 2.0e6;
  real reset_released = -1.0;
  real xcheck_armed_ps = 0.0;
  real xcheck_last = 0.0;
  bit xcheck_on = 1'b0;

  function automatic bit core_in_reset();
    return dut.core.proc_reset !== 1'b0 || dut.core.rx_reset !== 2'b00 || dut.core.pos_reset !== 1'b0 ||
        dut.core.tx_reset !== 2'b00;
  endfunction

  task automatic check_unknown(input string where);
    // every $isunknown takes one signal, because Icarus misjudges some concatenations of them
    if ($isunknown(lane_data) || $isunknown(lane_clk) || $isunknown(rgmii_txc) || $isunknown(rgmii_tx_ctl) ||
        $isunknown(rgmii_txd) || $isunknown(mdc) || $isunknown(phy_reset_n))
      fail($sformatf("X or Z on an output pin %s: lanes %b clocks %b rgmii %b %b %b mdc %b phy_reset_n %b", where,
                     lane_data, lane_clk, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n));
    if ($isunknown(dut.core.reg_ready) || $isunknown(dut.core.reg_status) || $isunknown(dut.core.soft_reset) ||
        $isunknown(dut.core.delay_tap))
      fail($sformatf("X or Z on a register port output of the core %s: reg_ready %b reg_status %b soft_reset %b delay_tap %h",
                     where, dut.core.reg_ready, dut.core.reg_status, dut.core.soft_reset, dut.core.delay_tap));
    if ($isunknown(dut.core.tx_bits) || $isunknown(dut.core.rx_clock_present))
      fail($sformatf("X or Z on tx_bits or rx_clock_present of the core %s", where));
    if ($isunknown(dut.core.proc_reset) || $isunknown(dut.core.rx_reset) || $isunknown(dut.core.pos_reset) ||
        $isunknown(dut.core.tx_reset))
      fail($sformatf("X or Z on a reset of the core %s", where));
    if (observe_unknown != '0) fail($sformatf("X or Z on an observation pulse %s", where));
  endtask

  always @(negedge dut.core.proc_clk or posedge osc_clk) begin
    if (xcheck) begin
      if (core_in_reset()) begin
        reset_released = -1.0;
        if (xcheck_on) xcheck_armed_ps += $realtime - xcheck_last;
        xcheck_on = 1'b0;
      end else if (reset_released < 0.0) begin
        reset_released = $realtime;
      end else if ($realtime - reset_released >= XCHECK_PS) begin
        if (!xcheck_on) begin
          $display("%0.3f us: checking for X and Z from here on", $realtime / 1.0e6);
          xcheck_last = $realtime;
        end
        xcheck_on = 1'b1;
        xcheck_armed_ps += $realtime - xcheck_last;
        xcheck_last = $realtime;
        check_unknown("");
      end
    end
  end

  always @(lane_data or lane_clk or rgmii_txc or rgmii_tx_ctl or rgmii_txd or mdc or phy_reset_n)
    if (xcheck_on) check_unknown("between clock edges");

  // register bus
  // With +backdoor the testbench drives the core's register port itself. Requests then start at the falling
  // edge of proc_clk, and one idle cycle separates them.
  int queue_head = 0;
  int queue_tail = 0;
  int queue_index[0:MAX_REQUESTS-1];
  bit bus_busy = 1'b0;
  int bus_request = -1;
  int bus_cycles = 0;
  bit bus_gap = 1'b0;
  logic [11:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic bus_write = 1'b0;
  int first_domain = -1;
  bit reset_prev[0:FIRST_DOMAINS-1];
  bit first_done[0:FIRST_DOMAINS-1];
  bit first_deferred[0:FIRST_DOMAINS-1];
  int first_count = 0;
  int first_timeouts = 0;
  bit timeout_seen = 1'b0;
  bit errors_timeout = 1'b0;
  logic [31:0] final_value[0:4095];
  logic [1:0] final_status[0:4095];

  function automatic logic domain_reset(input int d);
    case (d)
      0: return dut.core.rx_reset[0];
      1: return dut.core.rx_reset[1];
      2: return dut.core.pos_reset;
      3: return dut.core.tx_reset[0];
      4: return dut.core.tx_reset[1];
      6: return eth_reset[0];
      7: return eth_reset[1];
      default: return dut.core.proc_reset;
    endcase
  endfunction

  function automatic string domain_name(input int d);
    case (d)
      0: return "rx left";
      1: return "rx right";
      2: return "position";
      3: return "tx left";
      4: return "tx right";
      6: return "eth rx";
      7: return "eth tx";
      default: return "proc";
    endcase
  endfunction

  function automatic logic [11:0] domain_register(input int d);
    case (d)
      0: return LINE_COUNT;
      1: return LINE_COUNT + 12'd8;
      2: return POS_SAMPLES;
      3: return ROWS_SENT_L;
      4: return ROWS_SENT_L + 12'd1;
      6, 7: return ETH_DROPS;
      default: return ID;
    endcase
  endfunction

  initial for (int d = 0; d < FIRST_DOMAINS; d++) begin
    reset_prev[d] = 1'b1;
    first_done[d] = 1'b0;
    first_deferred[d] = 1'b0;
  end

  initial
    if ($test$plusargs("backdoor")) begin
      force dut.core.reg_valid = 1'b0;
      force dut.core.reg_write = 1'b0;
      force dut.core.reg_addr = 12'h000;
      force dut.core.reg_wdata = 32'h0;
    end

  task automatic bus_start(input bit write, input logic [11:0] addr, input logic [31:0] data);
    bus_write = write;
    bus_addr = addr;
    bus_wdata = data;
    force dut.core.reg_write = bus_write;
    force dut.core.reg_addr = bus_addr;
    force dut.core.reg_wdata = bus_wdata;
    force dut.core.reg_valid = 1'b1;
    bus_busy = 1'b1;
    bus_cycles = 0;
  endtask

  task automatic check_first_access(input int d, input logic [31:0] value, input logic [1:0] status);
    bit good;
    first_count++;
    // the link counters live in proc_clk and keep their counts across a receive reset, so they always answer
    if (d < 2) begin
      good = status == 2'd0 && !$isunknown(value);
    end else if (status == 2'd2) begin
      first_timeouts++;
      good = 1'b1;
    end else if (status != 2'd0) begin
      good = 1'b0;
    end else begin
      case (d)
        2: good = value <= 32'd8;
        5: good = value == 32'h4C413031;
        default: good = value == 32'd0;
      endcase
    end
    $display("%0.3f us: first cycle after the %s reset: read %03h = %08h, status %0d", $realtime / 1.0e6,
             domain_name(d), domain_register(d), value, status);
    if (!good)
      fail($sformatf("access in the first cycle after the %s reset read %08h with status %0d", domain_name(d),
                     value, status));
  endtask

  // the writes that follow a START count their delay from the first cycle in which the bus master can request
  task automatic arm_after_start();
    while (after_armed < after_count && after_from[after_armed] <= $realtime) begin
      after_due[after_armed] = bus_cycle + 1 + longint'(after_delay[after_armed]);
      after_armed++;
    end
  endtask

  task automatic bus_complete(input logic [31:0] value, input logic [1:0] status);
    int r;
    bus_busy = 1'b0;
    bus_gap = 1'b1;
    if ($isunknown(status) || (!bus_write && $isunknown(value)))
      fail($sformatf("register %03h returned X", bus_addr));
    if (status == 2'd2) timeout_seen = 1'b1;
    $display("%0.3f us: %s %03h %08h status %0d", $realtime / 1.0e6, bus_write ? "write" : "read ", bus_addr,
             bus_write ? bus_wdata : value, status);
    if (first_domain >= 0) begin
      check_first_access(first_domain, value, status);
      first_domain = -1;
      return;
    end
    if (early_busy) begin
      early_busy = 1'b0;
      if (status != 2'd0) fail($sformatf("the START written at the end of a swath returned status %0d", status));
      clear_rows();
      swath_idle = 1'b0;
      arm_after_start();
      return;
    end
    if (after_busy) begin
      after_busy = 1'b0;
      if (status != 2'd0)
        fail($sformatf("write of %08h to %03h after START returned status %0d", bus_wdata, bus_addr, status));
      return;
    end
    r = bus_request;
    case (request_kind[r])
      REQ_STOPPED: begin
        $display("%0.3f us: read %03h during a stopped clock: status %0d", $realtime / 1.0e6, bus_addr, status);
        if (bus_addr == ETH_DROPS && status != 2'd2)
          fail($sformatf("read of %03h with its clock stopped returned status %0d, not a timeout", bus_addr, status));
        if (bus_addr != ETH_DROPS && status != 2'd0)
          fail($sformatf("read of the held count %03h with its clock stopped returned status %0d", bus_addr, status));
      end
      REQ_FINAL: begin
        if (bus_addr == ERRORS) errors_timeout = timeout_seen;
        final_value[bus_addr] = value;
        final_status[bus_addr] = status;
        $fdisplay(fd_registers, "%03h %08h %0d", bus_addr, value, status);
      end
      default: begin
        if (status != 2'd0)
          fail($sformatf("write of %08h to %03h returned status %0d", bus_wdata, bus_addr, status));
        // ERRORS clears the bits written as one, the timeout bit among them
        if (bus_addr == ERRORS && bus_wdata[3])
          timeout_seen = 1'b0;
        if (bus_addr == CONTROL && bus_wdata[0]) begin
          clear_rows();
          swath_idle = 1'b0;
          arm_after_start();
        end
      end
    endcase
  endtask

  always @(negedge dut.core.proc_clk) if (backdoor) begin
    logic now_reset[0:FIRST_DOMAINS-1];
    bit fell, required;
    for (int d = 0; d < FIRST_DOMAINS; d++) now_reset[d] = domain_reset(d) !== 1'b0;
    bus_cycle++;

    // A proc reset clears ERRORS and drops the access in progress. Only the SOFT_RESET write
    // that caused it may be cut, because holding reg_valid would repeat it after the reset.
    if (now_reset[5]) begin
      timeout_seen = 1'b0;
      if (bus_busy) begin
        if (first_domain >= 0 || request_addr[bus_request] != SOFT_RESET || !request_data[bus_request][6])
          fail($sformatf("proc_clk reset during the register access to %03h", bus_addr));
        force dut.core.reg_valid = 1'b0;
        bus_busy = 1'b0;
      end
    end

    if (bus_busy) begin
      bus_cycles++;
      if (dut.core.reg_ready === 1'b1) begin
        force dut.core.reg_valid = 1'b0;
        bus_complete(dut.core.reg_rdata, dut.core.reg_status);
      end else if (bus_cycles > BUS_LIMIT)
        fail($sformatf("register access to %03h got no ready in %0d cycles", bus_addr, BUS_LIMIT));
    end else begin
      bus_gap = 1'b0;
    end

    // An access in the first cycle after each domain's reset ends. A reset that ends in the idle
    // cycle behind another access gets its access one cycle later, which the register bank, still
    // answering the previous access, cannot take any sooner.
    for (int d = 0; d < FIRST_DOMAINS; d++) begin
      fell = reset_prev[d] && !now_reset[d];
      reset_prev[d] = now_reset[d];
      if (fell && bus_gap && !first_deferred[d]) begin
        first_deferred[d] = 1'b1;
        fell = 1'b0;
      end else if (first_deferred[d]) begin
        first_deferred[d] = 1'b0;
        fell = !now_reset[d];
      end
      if (fell) begin
        required = mandatory_first[d] != 0 && $realtime > mandatory_after[d] && !first_done[d];
        if (!bus_busy && !bus_gap && !now_reset[5] && first_domain < 0) begin
          first_domain = d;
          if (required) first_done[d] = 1'b1;
          bus_start(1'b0, domain_register(d), '0);
        end else if (required && first_domain < 0) begin
          fail($sformatf("the register bus was busy in the first cycle after the %s reset", domain_name(d)));
        end else begin
          // another reset's first-cycle access holds the bus
          if (required) first_done[d] = 1'b1;
          $display("%0.3f us: %s reset ended with the bus busy, no first-cycle access", $realtime / 1.0e6,
                   domain_name(d));
        end
      end
    end

    // The swath ends at the edge after a cycle with swath_run and swath_sent high, so a START taken in that
    // cycle takes effect in the first cycle without a swath.
`ifndef NETLIST
    if (early_next < early_count && early_wait < 0 && $realtime >= early_from[early_next] &&
        dut.core.swath_run === 1'b1 && dut.core.swath_sent === 1'b1) begin
      early_wait = early_delay[early_next];
      early_quiet = 0;
      early_pending = 1'b1;
      early_next++;
    end
    if (early_wait == 0) begin
      if (bus_busy || bus_gap || now_reset[5] || first_domain >= 0)
        fail("the register bus was busy when the START at the end of the swath was due");
      early_wait = -1;
      early_busy = 1'b1;
      bus_start(1'b1, CONTROL, 32'h1);
    end else if (early_wait > 0) begin
      early_wait--;
    end
`endif

    if (!bus_busy && !bus_gap && !now_reset[5] && first_domain < 0 && after_issued < after_armed &&
        bus_cycle >= after_due[after_issued]) begin
      after_busy = 1'b1;
      bus_start(1'b1, after_addr[after_issued], after_data[after_issued]);
      after_issued++;
    end

    if (!bus_busy && !bus_gap && !now_reset[5] && queue_head != queue_tail) begin
      bus_request = queue_index[queue_head%MAX_REQUESTS];
      queue_head++;
      bus_start(request_write[bus_request], request_addr[bus_request], request_data[bus_request]);
    end
  end

  // register access over RGMII
  // Requests of the case and the final reads that are queued together go out as one request of up to 64
  // entries, and every other access alone.
  initial begin : host_bus
    int count, kind, r;
    bit write, batch, answered, steps;
    logic [1:0] status;
    wait (configured);
    if (!backdoor) begin
      for (int d = 0; d < FIRST_DOMAINS; d++)
        if (mandatory_first[d] != 0) fail("the case resets a domain, and its first-cycle access needs +backdoor");
      if (early_count != 0) fail("a START in the last cycle of a swath needs +backdoor");
      if (after_count != 0) fail("a write after START needs +backdoor");
      host.acquire();
      host.wait_ready(100.0e6);
      host.release_link();
      if (host.error_count != 0) fail({"host port: ", host.error_text});
      r = $fopen({case_dir, "/host_steps.txt"}, "r");
      steps = r != 0;
      if (steps) begin
        $fclose(r);
        fork
          host.run_steps(case_dir);
        join_none
      end
      forever begin
        wait (queue_head != queue_tail);
        r = queue_index[queue_head%MAX_REQUESTS];
        write = request_write[r];
        kind = request_kind[r];
        batch = kind == REQ_CASE || kind == REQ_FINAL;
        count = 0;
        do begin
          r = queue_index[queue_head%MAX_REQUESTS];
          if (request_write[r] != write || request_kind[r] != kind) break;
          host.entry_address[count] = request_addr[r];
          host.entry_data[count] = request_data[r];
          count++;
          queue_head++;
        end while (batch && queue_head != queue_tail && count < 64);
        bus_busy = 1'b1;
        host.acquire();
        host.request(write, count, status, answered, 100.0e6);
        host.release_link();
        if (!answered) fail($sformatf("no reply to a request of %0d entries from %03h", count, host.entry_address[0]));
        if (host.error_count != 0) fail({"host port: ", host.error_text});
        for (int e = 0; e < count; e++) begin
          bus_request = queue_index[(queue_head - count + e)%MAX_REQUESTS];
          bus_write = write;
          bus_addr = host.entry_address[e];
          bus_wdata = request_data[bus_request];
          bus_complete(host.entry_data[e], status);
        end
      end
    end
  end

  task automatic push_request(input int r);
    queue_index[queue_tail%MAX_REQUESTS] = r;
    queue_tail++;
  endtask

  // row watchdog
  initial begin : row_watchdog
    wait (configured);
    forever begin
      #2000000;
      for (int k = 0; k < ROWS; k++)
        if (row_tag[k] >= 0 && row_segments[k] == 16 && row_lanes[k] < 16 && row_line_end[k] >= 0.0 &&
            !row_reported[k] && disturbed_until < row_line_end[k] && $realtime - row_line_end[k] > ROW_LIMIT_PS) begin
          late_row(k, $sformatf("row %0d not complete %0.1f us after the line that made it possible (beamlet %0d, ended %0.3f us), last segment from beamlet %0d at %0.3f us, %0d of 16 packets",
                                row_tag[k], ($realtime - row_line_end[k]) / 1.0e6, row_line_beamlet[k],
                                row_line_end[k] / 1.0e6, row_last_segment[k], row_last_time[k] / 1.0e6, row_lanes[k]));
        end
    end
  end

  // schedule and end of run
  task automatic final_reads();
    int first;
    first = request_count;
    add_request($realtime, REQ_FINAL, 1'b0, ERRORS, '0);
    add_request($realtime, REQ_FINAL, 1'b0, BUFFER_FULL_STALLS, '0);
    for (int a = 2; a <= 5; a++) if (a != 3) add_request($realtime, REQ_FINAL, 1'b0, 12'(a), '0);
    add_request($realtime, REQ_FINAL, 1'b0, SLEW_RATE, '0);
    for (int b = 0; b < BEAMLETS; b++) begin
      add_request($realtime, REQ_FINAL, 1'b0, FIFO_OVERFLOWS + 12'(b), '0);
      add_request($realtime, REQ_FINAL, 1'b0, 12'h080 + 12'(b), '0);
      add_request($realtime, REQ_FINAL, 1'b0, LINE_COUNT + 12'(b), '0);
      add_request($realtime, REQ_FINAL, 1'b0, 12'h0A0 + 12'(b), '0);
      add_request($realtime, REQ_FINAL, 1'b0, 12'h0B0 + 12'(b), '0);
    end
    for (int a = 'hC0; a <= 'hC2; a++) add_request($realtime, REQ_FINAL, 1'b0, 12'(a), '0);
    for (int a = 'hD0; a <= 'hD5; a++) add_request($realtime, REQ_FINAL, 1'b0, 12'(a), '0);
    for (int a = 0; a < 8; a++) add_request($realtime, REQ_FINAL, 1'b0, ETH_DROPS + 12'(a), '0);
    // every register that the bench file expects is read too
    for (int e = 0; e < expect_count; e++) begin
      bit listed;
      listed = 1'b0;
      for (int r = first; r < request_count; r++) if (request_addr[r] == expect_addr[e]) listed = 1'b1;
      if (!listed) add_request($realtime, REQ_FINAL, 1'b0, expect_addr[e], '0);
    end
    // a four-state run reads only what it checks, because Icarus is slow
    if (xcheck) begin
      request_count = first + 2;
      for (int b = 0; b < BEAMLETS; b++) add_request($realtime, REQ_FINAL, 1'b0, FIFO_OVERFLOWS + 12'(b), '0);
    end
    for (int r = first; r < request_count; r++) push_request(r);
  endtask

  // the bench file's own expectation replaces the default
  task automatic check_register(input logic [11:0] address, input logic [31:0] default_value,
                                input string name);
    logic [31:0] want, mask;
    want = default_value;
    mask = 32'hFFFFFFFF;
    for (int e = 0; e < expect_count; e++)
      if (expect_addr[e] == address) begin
        want = expect_value[e];
        mask = expect_mask[e];
      end
    if (final_status[address] != 2'd0)
      fail($sformatf("%s (%03h) could not be read at the end (status %0d)", name, address, final_status[address]));
    if ((final_value[address] & mask) != (want & mask))
      fail($sformatf("%s (%03h) reads %08h at the end, expected %08h under mask %08h", name, address,
                     final_value[address], want, mask));
  endtask

  task automatic write_registers_end();
    int fd;
    fd = $fopen({run_dir, "/registers_end.txt"}, "w");
    if (fd == 0) fail({"cannot write ", run_dir, "/registers_end.txt"});
    for (int a = 0; a < 4096; a++)
      if (final_status[a] != 2'd3) $fdisplay(fd, "%03h %08h %0d", a, final_value[a], final_status[a]);
    $fclose(fd);
  endtask

  // every reset of the case must have had its ports watched
  task automatic check_port_coverage();
    int instances;
    int need[0:4];
    instances = 0;
    for (int p = 0; p < PORTS; p++) instances += port_instances[p];
    if (instances == 0) begin
      $display("reset port checks: no design module to bind here");
      return;
    end
    for (int d = 0; d < FIRST_DOMAINS; d++)
      if (mandatory_first[d] != 0) begin
        for (int i = 0; i < 5; i++) need[i] = -1;
        case (d)
          0, 1: begin need[0] = 0; need[1] = 5; end
          2: need[0] = 2;
          3, 4: begin need[0] = 7; need[1] = 5; end
          5: begin need[0] = 1; need[1] = 3; need[2] = 4; need[3] = 6; need[4] = 10; end
          6: begin need[0] = 8; need[1] = 5; end
          default: need[0] = 9;
        endcase
        for (int i = 0; i < 5; i++)
          if (need[i] >= 0 && (port_instances[need[i]] == 0 || port_edges[need[i]] == 0))
            fail($sformatf("reset port check %0d (%0d instances) saw no edge in reset after the %s reset", need[i],
                           port_instances[need[i]], domain_name(d)));
      end
    $display("reset port checks: %0d instances, edges in reset %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             instances, port_edges[0], port_edges[1], port_edges[2], port_edges[3], port_edges[4], port_edges[5],
             port_edges[6], port_edges[7], port_edges[8], port_edges[9], port_edges[10]);
  endtask

  // lines still owed at the end were lost, unless the run ended before they could arrive
  task automatic check_owed_lines();
    int k;
    for (int b = 0; b < BEAMLETS; b++)
      for (int i = sent_head[b]; i != sent_tail[b]; i++) begin
        k = i % RING;
        if (line_owed(b, k) && end_ps - sent_time[b][k] > LINE_DUE_PS)
          fail($sformatf("beamlet %0d: line %0d, sent at %0.3f us, never reached its resampler", b, sent_number[b][k],
                         sent_time[b][k] / 1.0e6));
      end
  endtask

  initial begin : schedule
    int next;
    string link;
    wait (configured);
    for (int a = 0; a < 4096; a++) final_status[a] = 2'd3;
    next = 0;
    while (next < request_count && request_time[next] <= end_ps) begin
      wait_until(request_time[next]);
      push_request(next);
      next++;
    end
    wait_until(end_ps);
    final_reads();
    fork
      wait (queue_head == queue_tail && !bus_busy);
      begin
        #200000000;
        fail("the register reads at the end of the run did not finish within 200 us");
      end
    join_any
    disable fork;
    #100000;

    // end of run checks
    check_register(ERRORS, errors_timeout ? 32'h8 : 32'h0, "ERRORS");
    check_register(BUFFER_FULL_STALLS, 32'h0, "BUFFER_FULL_STALLS");
    for (int b = 0; b < BEAMLETS; b++)
      check_register(FIFO_OVERFLOWS + 12'(b), 32'h0, $sformatf("FIFO_OVERFLOWS_%0d", b));
    for (int e = 0; e < expect_count; e++)
      check_register(expect_addr[e], expect_value[e], $sformatf("register %03h", expect_addr[e]));
    write_registers_end();
    for (int d = 0; d < FIRST_DOMAINS; d++)
      if (mandatory_first[d] != 0 && !first_done[d])
        fail($sformatf("no access was made in the first cycle after the %s reset", domain_name(d)));
    check_port_coverage();
    report_first_row();
    if (early_next != early_count || early_pending)
      fail($sformatf("%0d of %0d STARTs due at the end of a swath were made and taken", early_next - early_pending,
                     early_count));
    if (after_issued != after_count)
      fail($sformatf("%0d of %0d writes due after a START were made", after_issued, after_count));
    check_rows_after_reset();
    check_owed_lines();
    for (int e = 0; e < relock_count; e++)
      for (int b = 0; b <= 16; b++)
        if (relock_mask[e][b] && !relock_seen[e][b]) begin
          if (b == 16) link = "position link";
          else link = $sformatf("beamlet %0d", b);
          fail($sformatf("%s not valid again by the end of the run (%0.1f us after it returned)", link,
                         (end_ps - relock_from[e]) / 1.0e6));
        end
    if (host.error_count != 0) fail({"host port: ", host.error_text});
    if (!backdoor && host.step_count > 0 && !host.steps_done) fail("the host steps did not finish");
    if (xcheck) begin
      if (xcheck_armed_ps < 1.0e6)
        fail($sformatf("X check ran for only %0.2f us after the last reset", xcheck_armed_ps / 1.0e6));
      $display("checked for X and Z during %0.2f us after the last reset", xcheck_armed_ps / 1.0e6);
    end else begin
      if (lines_seen == 0) fail("no line reached a resampler");
      if (line_checked < CALIBRATION) fail($sformatf("only %0d line stamps could be checked", line_checked));
      if (sample_checked < CALIBRATION) fail($sformatf("only %0d sample stamps could be checked", sample_checked));
    end
    if (rows_complete == 0) fail("no row was sent on all sixteen lanes");
    for (int l = 0; l < 16; l++) if (lane_packets[l] == 0) fail($sformatf("lane %0d sent no packet", l));

    $display("lines %0d, line stamps checked %0d: latency %0.2f cycles, worst deviation %0.2f cycles", lines_seen,
             line_checked, line_latency, line_worst);
    $display("samples %0d, sample stamps checked %0d: latency %0.2f cycles, worst deviation %0.2f cycles",
             samples_seen, sample_checked, sample_latency, sample_worst);
    $display("rows complete %0d, worst row latency %0.2f us, late rows %0d (%0d allowed), packets aborted by a reset %0d",
             rows_complete, row_worst_ps / 1.0e6, late_count, late_allowed, packets_aborted);
    $display("first-cycle accesses %0d (%0d timed out), relock checks %0d, worst relock %0.1f us", first_count,
             first_timeouts, relock_count, relock_worst_ps / 1.0e6);
    $display("lines owed and received %0d", lines_owed);
    $fclose(fd_packets);
    $fclose(fd_line_times);
    $fclose(fd_lines);
    $fclose(fd_samples);
    $fclose(fd_locked);
    $fclose(fd_rows);
    $fclose(fd_completion);
    $fclose(fd_starts);
    $fclose(fd_placements);
    $fclose(fd_writes);
`ifndef NETLIST
    $fclose(fd_ticks);
`endif
    $fclose(fd_registers);
    $fclose(fd_proc_resets);
    result_fd = $fopen({run_dir, "/result.txt"}, "w");
    $fdisplay(result_fd, "PASS");
    $fclose(result_fd);
    $display("PASS");
    $finish;
  end

endmodule

`ifdef VERILATOR
`ifndef NETLIST
`include "tests/tb/tb_reset_ports.svh"
`endif
`endif
