module clock_reset (
    input  logic       osc_pad,
    input  logic [1:0] rx_clk,
    input  logic       pos_clk,
    input  logic       eth_rx_clk,
    input  logic [1:0] rx_sequence_active,
    input  logic [6:0] soft_reset,
    input  logic       eth_reset_go = 1'b0,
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
    output logic       eth_reset_applied,
    output logic       reply_clear,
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

  // SOFT_RESET bit 2 joins the power-on copy of the position synchronizer through a reset synchronizer in osc_clk,
  // because the proc_clk net from the register bank to the pos_clk synchronizer reached 5.2 ns against one
  // pos_clk period. The synchronizer asserts asynchronously, so a request of a single proc_clk cycle is held.
  logic soft_seen;

  io_reset_sync soft_pos_sync (
      .clk      (osc_global),
      .reset_in (soft_reset[2]),
      .reset_out(soft_seen)
  );

  // eth reset of the host port
  // A rise of eth_reset_go holds both eth copies for four oscillator cycles. The port keeps eth_reset_go high
  // until the eth_tx reset clears it, so each request gives one rise. A rise seen while eth_tx_hold is already
  // high is dropped, because the reset under way takes the place of the request.
  logic go_seen, go_last, go_rise, eth_request;
  logic [1:0] eth_request_count;

  io_bit_sync soft_eth_sync (
      .clk(osc_global),
      .d  (eth_reset_go),
      .q  (go_seen)
  );

  assign go_rise = go_seen && !go_last && !eth_tx_hold;

  always_ff @(posedge osc_global)
    if (power_on) begin
      go_last <= 1'b0;
      eth_request_count <= '0;
    end else begin
      go_last <= go_seen;
      if (go_rise) eth_request_count <= 2'd3;
      else if (eth_request_count != '0) eth_request_count <= eth_request_count - 2'd1;
    end

  assign eth_request = go_rise || eth_request_count != '0;

  always_ff @(posedge osc_global) begin
    proc_hold   <= power_on || !pll_locked[0];
    pos_hold    <= power_on || !clock_stable[2] || soft_seen;
    eth_rx_hold <= power_on || !clock_stable[3] || eth_request;
    eth_tx_hold <= power_on || !pll_locked[1] || eth_request;
  end

  // The register bank clears SOFT_RESET bit 5 on any eth_tx reset, so a reset of another cause that meets a
  // pending request takes its place.
  assign eth_reset_applied = eth_tx_hold;

  // stored reply of the host port
  // Every source of eth_tx_reset but the port's own request clears the stored reply, and so does every source of
  // proc_reset. The copy is kept apart from eth_tx_hold for that reason.
  /* verilator lint_off PROCASSINIT */
  logic reply_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_global) reply_hold <= power_on || !pll_locked[0] || !pll_locked[1];

  io_reset_sync reply_clear_sync (
      .clk      (eth_tx_clk),
      .reset_in (reply_hold || soft_reset[6]),
      .reset_out(reply_clear)
  );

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

  logic unused;
  assign unused = soft_reset[5];

endmodule
