`timescale 1ps/1ps

module tb_soft_reset;

  `include "scoreboard.svh"

  localparam realtime OscPeriod = 40000.0;
  localparam realtime ProcPeriod = 80000.0 / 9.0;
  localparam realtime PhaseStep = OscPeriod / 9.0;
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
      default: return "proc_reset";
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
      5: return 8'b0110_0000;
      default: return 8'b1000_0000;
    endcase
  endfunction

  // reset edges
  int rises[Resets];
  int falls[Resets];
  realtime rise_time[Resets];
  realtime fall_time[Resets];
  logic [Resets-1:0] last_reset = '1;
  int osc_reset_rises = 0;

  function automatic void clear_edges();
    for (int i = 0; i < Resets; i++) begin
      rises[i] = 0;
      falls[i] = 0;
    end
  endfunction

  always @(domain_reset) begin
    for (int i = 0; i < Resets; i++)
      if (domain_reset[i] !== last_reset[i]) begin
        if (domain_reset[i] === 1'b1) begin
          if (rises[i] == 0) rise_time[i] = $realtime;
          rises[i]++;
        end else begin
          fall_time[i] = $realtime;
          falls[i]++;
        end
      end
    last_reset = domain_reset;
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
        // bits 2 and 5 pass an osc_clk copy, the others assert at once
        if (bit_index == 2 || bit_index == 5) begin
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

    // position and eth bits, every phase twice
    for (int bit_index = 2; bit_index <= 5; bit_index += 3)
      for (int round = 0; round < 2; round++)
        for (int k = 0; k < 4; k++)
          for (int phase = 0; phase < 9; phase++)
            request(bit_index, phase, lengths[k], $sformatf(", round %0d", round));

    // bits that enter their synchronizers directly
    for (int bit_index = 0; bit_index < 7; bit_index++)
      if (bit_index != 2 && bit_index != 5)
        for (int k = 0; k < 4; k++)
          for (int phase = 0; phase < 9; phase++) request(bit_index, phase, lengths[k], "");

    check(osc_reset_rises == 0, "osc_reset stays released");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "soft reset testbench failed");
    $finish(0);
  end

endmodule
