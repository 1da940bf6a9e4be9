`timescale 1ps/1ps

module tb_soft_reset;

  `include "scoreboard.svh"

  localparam realtime OscPeriod = 40000.0;
  localparam realtime ProcPeriod = 80000.0 / 9.0;
  localparam realtime PhaseStep = OscPeriod / 9.0;
  localparam realtime EthPeriod = 8000.0;
  localparam real Wander = 0.01;

  // The PLL model places its edges on the picosecond grid, so proc_clk
  // periods differ from ProcPeriod by up to a picosecond. Every bound allows
  // that much.
  localparam realtime Tick = 1.0;

  // request lengths in proc_clk cycles
  int lengths[4] = '{1, 3, 4, 12};

  // clocks
  logic osc_pad = 1'b0;

  always #(OscPeriod / 2.0) osc_pad = !osc_pad;

  logic [1:0] rx_clk;
  logic pos_clk, eth_rx_clk;

  clock_source #(.PERIOD(8000.0),  .WANDER(Wander)) rx_left_clock  (.run(1'b1), .clk(rx_clk[0]));
  clock_source #(.PERIOD(8000.0),  .WANDER(Wander)) rx_right_clock (.run(1'b1), .clk(rx_clk[1]));
  clock_source #(.PERIOD(10000.0), .WANDER(Wander)) position_clock (.run(1'b1), .clk(pos_clk));
  clock_source #(.PERIOD(8000.0),  .WANDER(Wander)) eth_rx_clock   (.run(1'b1), .clk(eth_rx_clk));

  // design
  logic [6:0] soft_reset = '0;
  logic eth_reset_go = 1'b0;
  logic eth_reset_applied, reply_clear;
  logic osc_global, proc_clk, eth_tx_clk, eth_tx_clk_90;
  logic [1:0] edge_clk, edge_clk_90;
  logic osc_reset, proc_reset, pos_reset, eth_rx_reset, eth_tx_reset;
  logic [1:0] rx_side_reset, tx_side_reset;
  logic [3:0] clock_present;
  logic [2:0] pll_locked;

  clock_reset dut (
      .osc_pad           (osc_pad),
      .rx_clk            (rx_clk),
      .pos_clk           (pos_clk),
      .eth_rx_clk        (eth_rx_clk),
      .rx_sequence_active(2'b00),
      .soft_reset        (soft_reset),
      .eth_reset_go      (eth_reset_go),
      .osc_global        (osc_global),
      .proc_clk          (proc_clk),
      .edge_clk          (edge_clk),
      .edge_clk_90       (edge_clk_90),
      .eth_tx_clk        (eth_tx_clk),
      .eth_tx_clk_90     (eth_tx_clk_90),
      .osc_reset         (osc_reset),
      .proc_reset        (proc_reset),
      .rx_side_reset     (rx_side_reset),
      .tx_side_reset     (tx_side_reset),
      .pos_reset         (pos_reset),
      .eth_rx_reset      (eth_rx_reset),
      .eth_tx_reset      (eth_tx_reset),
      .eth_reset_applied (eth_reset_applied),
      .reply_clear       (reply_clear),
      .clock_present     (clock_present),
      .pll_locked        (pll_locked)
  );

  // domain resets and their clocks
  localparam int Resets = 8;

  function automatic string reset_name(input int index);
    case (index)
      0: return "rx_side_reset[0]";
      1: return "rx_side_reset[1]";
      2: return "tx_side_reset[0]";
      3: return "tx_side_reset[1]";
      4: return "pos_reset";
      5: return "eth_rx_reset";
      6: return "eth_tx_reset";
      7: return "proc_reset";
      8: return "eth_reset_applied";
      default: return "reply_clear";
    endcase
  endfunction

  // longest and shortest period of the clock of each reset
  function automatic realtime clock_period(input int index, input bit longest);
    realtime period;
    real wander;
    case (index)
      0, 1, 2, 3: period = OscPeriod;
      4: period = 10000.0;
      5, 6: period = 8000.0;
      default: period = ProcPeriod;
    endcase
    wander = (index == 4 || index == 5) ? Wander : 0.0;
    return longest ? period * (1.0 + wander) : period * (1.0 - wander);
  endfunction

  wire [Resets-1:0] domain_reset = {
      proc_reset, eth_tx_reset, eth_rx_reset, pos_reset, tx_side_reset, rx_side_reset
  };

  function automatic logic [Resets-1:0] own_resets(input int bit_index);
    case (bit_index)
      0: return 8'b0000_0001;
      1: return 8'b0000_0010;
      2: return 8'b0001_0000;
      3: return 8'b0000_0100;
      4: return 8'b0000_1000;
      5: return 8'b0000_0000;
      default: return 8'b1000_0000;
    endcase
  endfunction

  // reset edges, with eth_reset_applied and reply_clear after the domain resets
  localparam int Watched = Resets + 2;
  localparam int Applied = Resets;
  localparam int ReplyClear = Resets + 1;

  wire [Watched-1:0] watched = {reply_clear, eth_reset_applied, domain_reset};

  int rises[Watched];
  int falls[Watched];
  realtime rise_time[Watched];
  realtime fall_time[Watched];
  logic [Watched-1:0] last_reset = '1;
  int osc_reset_rises = 0;

  function automatic void clear_edges();
    for (int i = 0; i < Watched; i++) begin
      rises[i] = 0;
      falls[i] = 0;
    end
  endfunction

  always @(watched) begin
    for (int i = 0; i < Watched; i++)
      if (watched[i] !== last_reset[i]) begin
        if (watched[i] === 1'b1) begin
          if (rises[i] == 0) rise_time[i] = $realtime;
          rises[i]++;
        end else begin
          fall_time[i] = $realtime;
          falls[i]++;
        end
      end
    last_reset = watched;
  end

  always @(posedge osc_reset) osc_reset_rises++;

  // phase of a proc_clk edge against osc_clk
  realtime osc_rise = 0.0;

  always @(posedge osc_global) osc_rise = $realtime;

  // An osc_clk edge in the same time step may not have been seen yet, so the
  // offset is taken modulo the oscillator period.
  function automatic int proc_phase();
    realtime offset;
    offset = $realtime - osc_rise;
    while (offset >= OscPeriod - PhaseStep / 2.0) offset -= OscPeriod;
    return int'(offset / PhaseStep);
  endfunction

  // phase of an eth_tx_clk edge against osc_clk, five in all
  // The quarter period keeps the count clear of an edge that falls on a phase boundary.
  function automatic int eth_phase();
    realtime offset;
    offset = $realtime - osc_rise;
    while (offset >= OscPeriod - EthPeriod / 4.0) offset -= OscPeriod;
    return int'($floor(offset / EthPeriod + 0.25));
  endfunction

  function automatic string plural(input int count);
    if (count == 1) return "";
    return "s";
  endfunction

  function automatic string delay(input bit seen, input realtime interval, input string otherwise);
    if (!seen) return otherwise;
    return $sformatf("%0.3f ns", interval / 1000.0);
  endfunction

  // one request
  // The bit changes on proc_clk edges by nonblocking assignment, as a
  // register bank flip-flop would, so an osc_clk edge in the same time step
  // samples the old value.
  task automatic request(input int bit_index, input int phase, input int cycles, input string round);
    realtime set_time, clear_time, set_bound, low_bound, high_bound;
    logic [Resets-1:0] own;
    string label;
    own = own_resets(bit_index);
    label = $sformatf("bit %0d, %0d cycle%s at phase %0d%s", bit_index, cycles, plural(cycles), phase, round);

    do @(posedge proc_clk); while (proc_phase() != phase);
    soft_reset[bit_index] <= 1'b1;
    set_time = $realtime;
    repeat (cycles) @(posedge proc_clk);
    soft_reset[bit_index] <= 1'b0;
    clear_time = $realtime;
    #(4 * OscPeriod);

    for (int i = 0; i < Resets; i++)
      if (own[i]) begin
        // bit 2 passes an osc_clk copy, the others assert at once
        if (bit_index == 2) begin
          set_bound  = OscPeriod;
          low_bound  = 2 * OscPeriod;
          high_bound = 3 * OscPeriod + 2 * clock_period(i, 1'b1);
        end else begin
          set_bound  = 0.0;
          low_bound  = clock_period(i, 1'b0);
          high_bound = 2 * clock_period(i, 1'b1);
        end
        check(rises[i] > 0 && rise_time[i] >= set_time && rise_time[i] - set_time <= set_bound + Tick,
              $sformatf("%s: %s asserts within %0.3f ns of the bit rising (%s)", label, reset_name(i),
                        set_bound / 1000.0, delay(rises[i] > 0, rise_time[i] - set_time, "not asserted")));
        check(rises[i] == 1 && falls[i] == 1 && fall_time[i] - clear_time >= low_bound - Tick,
              $sformatf("%s: %s stays asserted until %0.3f ns after the bit falls (%s, %0d assertions)", label,
                        reset_name(i), low_bound / 1000.0,
                        delay(falls[i] > 0, fall_time[i] - clear_time, "not released"), rises[i]));
        check(falls[i] > 0 && domain_reset[i] === 1'b0 && fall_time[i] - clear_time <= high_bound + Tick,
              $sformatf("%s: %s releases within %0.3f ns of the bit falling (%s)", label, reset_name(i),
                        high_bound / 1000.0, delay(falls[i] > 0, fall_time[i] - clear_time, "not released")));
      end

    begin
      logic [Resets-1:0] stray;
      for (int i = 0; i < Resets; i++) stray[i] = !own[i] && (rises[i] != 0 || domain_reset[i] !== 1'b0);
      check(stray == '0, $sformatf("%s: no other domain reset asserts (%b)", label, stray));
    end

    // edges up to the next request count towards it
    clear_edges();
  endtask

  // host port
  // eth_reset_go is an eth_tx_clk register of the port, and the eth_tx reset clears it.
  always @(posedge eth_tx_reset) eth_reset_go <= 1'b0;

  task automatic raise_go(input int phase, output realtime go_time);
    do @(posedge eth_tx_clk); while (eth_phase() != phase || eth_tx_reset !== 1'b0);
    eth_reset_go <= 1'b1;
    go_time = $realtime;
  endtask

  // The port keeps eth_reset_go until its reset, so a clock_reset that never resets eth_tx would leave it high.
  task automatic drop_go();
    if (eth_reset_go) @(posedge eth_tx_clk) eth_reset_go <= 1'b0;
  endtask

  // one eth request of four osc_clk cycles, seen on both eth resets and eth_reset_applied
  task automatic check_eth_request(input string label, input realtime go_time);
    realtime low_bound, high_bound;
    for (int i = 5; i <= 6; i++) begin
      low_bound  = 4 * OscPeriod + clock_period(i, 1'b0);
      high_bound = 4 * OscPeriod + 2 * clock_period(i, 1'b1);
      check(rises[i] > 0 && rise_time[i] >= go_time && rise_time[i] - go_time <= 4 * OscPeriod + Tick,
            $sformatf("%s: %s asserts within %0.3f ns of eth_reset_go rising (%s)", label, reset_name(i),
                      4 * OscPeriod / 1000.0, delay(rises[i] > 0, rise_time[i] - go_time, "not asserted")));
      check(rises[i] == 1 && falls[i] == 1 && fall_time[i] - rise_time[i] >= low_bound - Tick,
            $sformatf("%s: %s asserts once for at least %0.3f ns (%s, %0d assertions)", label, reset_name(i),
                      low_bound / 1000.0, delay(falls[i] > 0, fall_time[i] - rise_time[i], "not released"),
                      rises[i]));
      check(falls[i] > 0 && domain_reset[i] === 1'b0 && fall_time[i] - rise_time[i] <= high_bound + Tick,
            $sformatf("%s: %s releases within %0.3f ns of asserting (%s)", label, reset_name(i), high_bound / 1000.0,
                      delay(falls[i] > 0, fall_time[i] - rise_time[i], "not released")));
    end

    check(rises[Applied] == 1 && rises[6] > 0 && rise_time[Applied] >= rise_time[6] - Tick &&
          rise_time[Applied] <= rise_time[6] + Tick,
          $sformatf("%s: eth_reset_applied rises once, with eth_tx_reset (%0d rises, %s)", label, rises[Applied],
                    delay(rises[Applied] > 0 && rises[6] > 0, rise_time[Applied] - rise_time[6], "one of them low")));
    check(falls[Applied] == 1 && eth_reset_applied === 1'b0 &&
          fall_time[Applied] - rise_time[Applied] >= 4 * OscPeriod - Tick &&
          fall_time[Applied] - rise_time[Applied] <= 4 * OscPeriod + Tick,
          $sformatf("%s: eth_reset_applied is high for %0.3f ns (%s)", label, 4 * OscPeriod / 1000.0,
                    delay(falls[Applied] > 0, fall_time[Applied] - rise_time[Applied], "not released")));
    check(falls[Applied] > 0 && falls[6] > 0 && fall_time[6] - fall_time[Applied] >= EthPeriod - Tick &&
          fall_time[6] - fall_time[Applied] <= 2 * EthPeriod + Tick,
          $sformatf("%s: eth_tx_reset releases one to two eth_tx_clk cycles after eth_reset_applied falls (%s)",
                    label, delay(falls[Applied] > 0 && falls[6] > 0, fall_time[6] - fall_time[Applied],
                                 "one of them not released")));
  endtask

  // one assertion of reply_clear for a source from start_time to end_time
  // A PLL LOCK passes two osc_clk flip-flops and the copy, SOFT_RESET bit 6 none.
  task automatic check_reply_clear(input string label, input string source, input realtime start_time,
                                   input realtime end_time, input bit through_copy);
    realtime assert_bound, low_bound, high_bound;
    assert_bound = through_copy ? 3 * OscPeriod : 0.0;
    low_bound    = through_copy ? 2 * OscPeriod + EthPeriod : EthPeriod;
    high_bound   = assert_bound + 2 * EthPeriod;
    check(rises[ReplyClear] == 1 && rise_time[ReplyClear] >= start_time &&
          rise_time[ReplyClear] - start_time <= assert_bound + Tick,
          $sformatf("%s: reply_clear asserts once, within %0.3f ns of %s (%s, %0d assertions)", label,
                    assert_bound / 1000.0, source,
                    delay(rises[ReplyClear] > 0, rise_time[ReplyClear] - start_time, "not asserted"),
                    rises[ReplyClear]));
    check(falls[ReplyClear] > 0 && reply_clear === 1'b0 && fall_time[ReplyClear] - end_time >= low_bound - Tick &&
          fall_time[ReplyClear] - end_time <= high_bound + Tick,
          $sformatf("%s: reply_clear releases %0.3f to %0.3f ns after %s ends (%s)", label, low_bound / 1000.0,
                    high_bound / 1000.0, source,
                    delay(falls[ReplyClear] > 0, fall_time[ReplyClear] - end_time, "not released")));
  endtask

  task automatic check_stray(input string label, input logic [Resets-1:0] allowed);
    logic [Resets-1:0] stray;
    for (int i = 0; i < Resets; i++) stray[i] = !allowed[i] && (rises[i] != 0 || domain_reset[i] !== 1'b0);
    check(stray == '0, $sformatf("%s: no other domain reset asserts (%b)", label, stray));
  endtask

  // a request of the port on its own
  task automatic port_request(input int phase, input int round);
    realtime go_time;
    string label;
    label = $sformatf("eth_reset_go at eth_tx_clk phase %0d, round %0d", phase, round);

    raise_go(phase, go_time);
    #(20 * OscPeriod);
    drop_go();

    check_eth_request(label, go_time);
    check(rises[ReplyClear] == 0 && reply_clear === 1'b0,
          $sformatf("%s: reply_clear stays low (%0d assertions)", label, rises[ReplyClear]));
    check_stray(label, 8'b0110_0000);
    clear_edges();
  endtask

  // A proc_clk reset from SOFT_RESET bit 6, held for the bank's 16 cycles, or from PLL_UL unlocked for eight
  // osc_clk cycles. It starts at the first proc_clk edge a whole number of osc_clk cycles after eth_reset_go
  // rises, or with no request of the port when cycles is negative.
  task automatic proc_reset_meets(input int source, input int phase, input int cycles);
    realtime go_time, start_time, end_time;
    string label, source_name;
    source_name = source == 0 ? "SOFT_RESET bit 6" : "PLL_UL unlock";
    if (cycles < 0) label = $sformatf("%s at proc_clk phase %0d, no eth_reset_go", source_name, phase);
    else
      label = $sformatf("%s %0d osc_clk cycle%s after eth_reset_go at eth_tx_clk phase %0d", source_name, cycles,
                        plural(cycles), phase);

    if (cycles < 0) do @(posedge proc_clk); while (proc_phase() != phase);
    else begin
      raise_go(phase, go_time);
      #(cycles * OscPeriod);
      @(posedge proc_clk);
    end

    if (source == 0) begin
      soft_reset[6] <= 1'b1;
      start_time = $realtime;
      repeat (16) @(posedge proc_clk);
      soft_reset[6] <= 1'b0;
      end_time = $realtime;
    end else begin
      force dut.proc_pll.LOCK = 1'b0;
      start_time = $realtime;
      #(8 * OscPeriod);
      release dut.proc_pll.LOCK;
      end_time = $realtime;
    end
    #(16 * OscPeriod);
    drop_go();

    if (cycles < 0)
      check(rises[5] == 0 && rises[6] == 0 && rises[Applied] == 0 && eth_reset_applied === 1'b0,
            $sformatf("%s: neither eth reset nor eth_reset_applied asserts (%0d, %0d, %0d)", label, rises[5],
                      rises[6], rises[Applied]));
    else check_eth_request(label, go_time);
    check_reply_clear(label, source_name, start_time, end_time, source != 0);
    check_stray(label, 8'b1110_0000);
    clear_edges();
  endtask

  // PLL_LL unlocked for ten osc_clk cycles from the middle of an osc_clk cycle. eth_reset_go rises on the
  // eth_tx_clk edge edge_index of the edges counted from the start of that cycle, or not at all when edge_index
  // is negative. The lock and eth_reset_go pass two-flop synchronizers in osc_clk, so an eth_reset_go raised in
  // a later osc_clk cycle than the unlock is seen at least one cycle after it.
  task automatic pll_ll_unlock(input int edge_index);
    realtime cycle_start, unlock_time, lock_time, go_time;
    string label;
    bit raised, later;
    if (edge_index < 0) label = "PLL_LL unlock, no eth_reset_go";
    else label = $sformatf("PLL_LL unlock, eth_reset_go at eth_tx_clk edge %0d of its osc_clk cycle", edge_index);

    @(posedge osc_global);
    cycle_start = $realtime;
    #(OscPeriod / 2.0);
    force dut.left_pll.LOCK = 1'b0;
    unlock_time = $realtime;

    raised = 1'b0;
    later = 1'b0;
    if (edge_index >= 0) begin
      do @(posedge eth_tx_clk);
      while ($realtime < cycle_start + edge_index * EthPeriod - EthPeriod / 4.0);
      if (eth_tx_reset === 1'b0) begin
        eth_reset_go <= 1'b1;
        go_time = $realtime;
        raised = 1'b1;
        later = go_time >= cycle_start + OscPeriod - Tick;
      end
    end

    #(unlock_time + 10 * OscPeriod - $realtime);
    release dut.left_pll.LOCK;
    lock_time = $realtime;
    #(16 * OscPeriod);
    drop_go();

    if (edge_index >= 0) check(raised, $sformatf("%s: the port raises eth_reset_go before its reset", label));
    check(rises[6] == 1 && rise_time[6] >= unlock_time && rise_time[6] - unlock_time <= 3 * OscPeriod + Tick,
          $sformatf("%s: eth_tx_reset asserts once, within %0.3f ns of the unlock (%s, %0d assertions)", label,
                    3 * OscPeriod / 1000.0, delay(rises[6] > 0, rise_time[6] - unlock_time, "not asserted"), rises[6]));
    check(falls[6] > 0 && domain_reset[6] === 1'b0 && fall_time[6] - lock_time >= 2 * OscPeriod + EthPeriod - Tick &&
          fall_time[6] - lock_time <= 3 * OscPeriod + 2 * EthPeriod + Tick,
          $sformatf("%s: eth_tx_reset releases %0.3f to %0.3f ns after the lock returns (%s)", label,
                    (2 * OscPeriod + EthPeriod) / 1000.0, (3 * OscPeriod + 2 * EthPeriod) / 1000.0, delay(falls[6] > 0, fall_time[6] - lock_time, "not released")));
    check(rises[Applied] == 1 && rises[6] > 0 && rise_time[Applied] >= rise_time[6] - Tick &&
          rise_time[Applied] <= rise_time[6] + Tick && falls[Applied] == 1 && eth_reset_applied === 1'b0,
          $sformatf("%s: eth_reset_applied is high once, from eth_tx_reset asserting (%0d rises)", label,
                    rises[Applied]));
    if (later || edge_index < 0)
      check(rises[5] == 0, $sformatf("%s: eth_rx_reset does not assert (%0d assertions)", label, rises[5]));
    else check(rises[5] <= 1, $sformatf("%s: eth_rx_reset asserts at most once (%0d assertions)", label, rises[5]));
    check_reply_clear(label, "the unlock", unlock_time, lock_time, 1'b1);
    check_stray(label, 8'b0110_0100);
    clear_edges();
  endtask

  initial begin
    #2_000_000_000;
    check(1'b0, "run finished within 2 ms");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "soft reset testbench timed out");
  end

  // power-up
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    fork
      wait (!osc_reset && pll_locked == 3'b111 && clock_present == 4'b1111 && domain_reset == '0);
      #100_000_000;
    join_any
    disable fork;
    check(!osc_reset && pll_locked == 3'b111 && clock_present == 4'b1111 && domain_reset == '0,
          $sformatf("power-up over at %0.2f us, pll_locked %b, clock_present %b, resets %b", $realtime / 1.0e6,
                    pll_locked, clock_present, domain_reset));
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "soft reset testbench failed");
    end
    #1_000_000;
    clear_edges();

    // position bit, every phase twice
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 4; k++)
        for (int phase = 0; phase < 9; phase++) request(2, phase, lengths[k], $sformatf(", round %0d", round));

    // bits that enter their synchronizers directly, and bit 5, which resets nothing here
    for (int bit_index = 0; bit_index < 7; bit_index++)
      if (bit_index != 2)
        for (int k = 0; k < 4; k++)
          for (int phase = 0; phase < 9; phase++) request(bit_index, phase, lengths[k], "");

    // eth requests of the host port
    for (int round = 0; round < 4; round++)
      for (int phase = 0; phase < 5; phase++) port_request(phase, round);

    // proc_clk resets with and without a request
    for (int source = 0; source < 2; source++) begin
      for (int phase = 0; phase < 5; phase++)
        for (int cycles = 0; cycles <= 4; cycles++) proc_reset_meets(source, phase, cycles);
      for (int phase = 0; phase < 9; phase++) proc_reset_meets(source, phase, -1);
    end

    // PLL_LL unlock before and as the request is seen
    pll_ll_unlock(-1);
    for (int edge_index = 3; edge_index < 15; edge_index++) pll_ll_unlock(edge_index);

    check(osc_reset_rises == 0, "osc_reset stays released");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "soft reset testbench failed");
    $finish(0);
  end

endmodule
