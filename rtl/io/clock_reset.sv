module clock_reset (
    input  logic       osc_pad,
    input  logic [1:0] rx_clk,
    input  logic       pos_clk,
    input  logic       eth_rx_clk,
    input  logic [1:0] rx_sequence_active,
    input  logic [6:0] soft_reset,
    output logic       osc_global,
    output logic       proc_clk,
    output logic [1:0] edge_clk,
    output logic [1:0] edge_clk_90,
    output logic       eth_tx_clk,
    output logic       eth_tx_clk_90,
    output logic       osc_reset,
    output logic       proc_reset,
    output logic [1:0] rx_side_reset,
    output logic [1:0] tx_side_reset,
    output logic       pos_reset,
    output logic       eth_rx_reset,
    output logic       eth_tx_reset,
    output logic [3:0] clock_present,
    output logic [2:0] pll_locked
);

  logic proc_lock, left_lock, right_lock;

  // oscillator
  // The pad is a dedicated reference input of the LL PLL and reaches it
  // directly. The fabric and the UL and LR PLLs take the oscillator from
  // this primary clock, because only PCLK pins have a dedicated path onto one.
  DCCA osc_buffer (
      .CLKI(osc_pad),
      .CE  (1'b1),
      .CLKO(osc_global)
  );

  // proc_clk, 25 / 2 x 9 = 112.5 MHz, VCO 450 MHz
  // The BEL attributes fix each PLL's corner, because only the two PLLs of a
  // side reach its edge clocks and nextpnr would otherwise place them by
  // distance from the oscillator pin. The loop filter attributes are the
  // values that ecppll writes.
  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV     (2),
      .CLKFB_DIV    (9),
      .FEEDBK_PATH  ("CLKOP"),
      .CLKOP_ENABLE ("ENABLED"),
      .CLKOP_DIV    (4),
      .CLKOP_CPHASE (3),
      .CLKOP_FPHASE (0)
  ) proc_pll (
      .CLKI        (osc_global),
      .CLKFB       (proc_clk),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b0),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (proc_clk),
      .CLKOS       (),
      .CLKOS2      (),
      .CLKOS3      (),
      .LOCK        (proc_lock),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  // left transmit and eth_tx, 25 x 10 = 250 MHz, VCO 500 MHz
  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV      (1),
      .CLKFB_DIV     (10),
      .FEEDBK_PATH   ("CLKOP"),
      .CLKOP_ENABLE  ("ENABLED"),
      .CLKOP_DIV     (2),
      .CLKOP_CPHASE  (1),
      .CLKOP_FPHASE  (0),
      .CLKOS_ENABLE  ("ENABLED"),
      .CLKOS_DIV     (2),
      .CLKOS_CPHASE  (1),
      .CLKOS_FPHASE  (4),
      .CLKOS2_ENABLE ("ENABLED"),
      .CLKOS2_DIV    (4),
      .CLKOS2_CPHASE (3),
      .CLKOS2_FPHASE (0),
      .CLKOS3_ENABLE ("ENABLED"),
      .CLKOS3_DIV    (4),
      .CLKOS3_CPHASE (4),
      .CLKOS3_FPHASE (0)
  ) left_pll (
      .CLKI        (osc_pad),
      .CLKFB       (edge_clk[0]),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b0),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (edge_clk[0]),
      .CLKOS       (edge_clk_90[0]),
      .CLKOS2      (eth_tx_clk),
      .CLKOS3      (eth_tx_clk_90),
      .LOCK        (left_lock),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  // right transmit
  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV     (1),
      .CLKFB_DIV    (10),
      .FEEDBK_PATH  ("CLKOP"),
      .CLKOP_ENABLE ("ENABLED"),
      .CLKOP_DIV    (2),
      .CLKOP_CPHASE (1),
      .CLKOP_FPHASE (0),
      .CLKOS_ENABLE ("ENABLED"),
      .CLKOS_DIV    (2),
      .CLKOS_CPHASE (1),
      .CLKOS_FPHASE (4)
  ) right_pll (
      .CLKI        (osc_global),
      .CLKFB       (edge_clk[1]),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b0),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (edge_clk[1]),
      .CLKOS       (edge_clk_90[1]),
      .CLKOS2      (),
      .CLKOS3      (),
      .LOCK        (right_lock),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  // power-on reset, 256 oscillator cycles
  // The start values are the configuration state of the flip-flops.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on_count = '0;
  logic power_on = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_global) begin
    if (power_on_count != '1) power_on_count <= power_on_count + 8'd1;
    power_on <= power_on_count != '1;
  end

  assign osc_reset = power_on;

  // lock and clock monitors
  logic [3:0] clock_stable;

  io_bit_sync #(
      .WIDTH(3)
  ) lock_sync (
      .clk(osc_global),
      .d  ({right_lock, left_lock, proc_lock}),
      .q  (pll_locked)
  );

  io_clock_monitor rx_left_monitor (
      .clk      (rx_clk[0]),
      .osc_clk  (osc_global),
      .osc_reset(osc_reset),
      .hold     (rx_sequence_active[0]),
      .present  (clock_present[0]),
      .stable   (clock_stable[0])
  );

  io_clock_monitor rx_right_monitor (
      .clk      (rx_clk[1]),
      .osc_clk  (osc_global),
      .osc_reset(osc_reset),
      .hold     (rx_sequence_active[1]),
      .present  (clock_present[1]),
      .stable   (clock_stable[1])
  );

  io_clock_monitor pos_monitor (
      .clk      (pos_clk),
      .osc_clk  (osc_global),
      .osc_reset(osc_reset),
      .hold     (1'b0),
      .present  (clock_present[2]),
      .stable   (clock_stable[2])
  );

  io_clock_monitor eth_rx_monitor (
      .clk      (eth_rx_clk),
      .osc_clk  (osc_global),
      .osc_reset(osc_reset),
      .hold     (1'b0),
      .present  (clock_present[3]),
      .stable   (clock_stable[3])
  );

  // power-on copies
  // Every reset synchronizer takes the power-on state, with its own PLL lock or clock stable condition, from an
  // osc_clk flip-flop of its own that is placed beside it, so the long nets of the power-on tree run between
  // osc_clk flip-flops. Synthesis keeps the copies apart. They start asserted, as power_on does.
  /* verilator lint_off PROCASSINIT */
  logic proc_hold = 1'b1;
  logic pos_hold = 1'b1;
  logic eth_rx_hold = 1'b1;
  logic eth_tx_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // The position and eth bits of SOFT_RESET join the power-on copies through reset synchronizers in osc_clk,
  // because the proc_clk net from the register bank to the pos_clk synchronizer reached 5.2 ns against one
  // pos_clk period. The synchronizers assert asynchronously, so a request of a single proc_clk cycle is held.
  logic [1:0] soft_seen;

  io_reset_sync soft_pos_sync (
      .clk      (osc_global),
      .reset_in (soft_reset[2]),
      .reset_out(soft_seen[0])
  );

  io_reset_sync soft_eth_sync (
      .clk      (osc_global),
      .reset_in (soft_reset[5]),
      .reset_out(soft_seen[1])
  );

  always_ff @(posedge osc_global) begin
    proc_hold   <= power_on || !pll_locked[0];
    pos_hold    <= power_on || !clock_stable[2] || soft_seen[0];
    eth_rx_hold <= power_on || !clock_stable[3] || soft_seen[1];
    eth_tx_hold <= power_on || !pll_locked[1] || soft_seen[1];
  end

  // domain resets
  io_reset_sync proc_reset_sync (
      .clk      (proc_clk),
      .reset_in (proc_hold || soft_reset[6]),
      .reset_out(proc_reset)
  );

  for (genvar side = 0; side < 2; side++) begin : side_resets
    /* verilator lint_off PROCASSINIT */
    logic rx_hold = 1'b1;
    logic tx_hold = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge osc_global) begin
      rx_hold <= power_on || !clock_stable[side];
      tx_hold <= power_on || !pll_locked[1+side];
    end

    io_reset_sync rx_reset_sync (
        .clk      (osc_global),
        .reset_in (rx_hold || soft_reset[side]),
        .reset_out(rx_side_reset[side])
    );

    io_reset_sync tx_reset_sync (
        .clk      (osc_global),
        .reset_in (tx_hold || soft_reset[3+side]),
        .reset_out(tx_side_reset[side])
    );
  end

  io_reset_sync pos_reset_sync (
      .clk      (pos_clk),
      .reset_in (pos_hold),
      .reset_out(pos_reset)
  );

  io_reset_sync eth_rx_reset_sync (
      .clk      (eth_rx_clk),
      .reset_in (eth_rx_hold),
      .reset_out(eth_rx_reset)
  );

  io_reset_sync eth_tx_reset_sync (
      .clk      (eth_tx_clk),
      .reset_in (eth_tx_hold),
      .reset_out(eth_tx_reset)
  );

endmodule
