Clocks and resets
=================

The design runs on nine fabric clocks. Four forwarded clocks come in on pins (the two beamlet clocks, the position clock and the PHY receive clock), the 25 MHz oscillator on a fifth pin, and three PLLs make the transmit and processing clocks from the oscillator. The beamlet and output lanes run at 500 Mb/s on 250 MHz edge clocks, each divided by two into a 125 MHz word clock, so that every I/O cell moves four bits per fabric cycle. The I/O and clock layer (``rtl/io``) holds every clock primitive, the reset synchronizers and the clock monitors, and hands the core one clock and one synchronous reset per domain.

Clock domains
-------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - MHz
     - source
     - network
     - used by
   * - osc_clk
     - 25
     - ``osc_clk`` pin AD1 (LLC_GPLL0T_IN), DCCA
     - primary
     - power-on reset, clock monitors, start-up sequencers, delay controllers
   * - proc_clk
     - 112.5
     - PLL_UL CLKOP
     - primary
     - resamplers, buffer writes, register bus
   * - rx_clk[0], rx_clk[1]
     - 125
     - ``beam_clk[i]`` (250 MHz) through ECLKSYNCB and CLKDIVF
     - primary, from CLKDIV_L0 and CLKDIV_R0
     - IDDRX2F word side, link receivers
   * - pos_clk
     - 200
     - ``pos_link_clk`` on PCLKT7_0
     - primary
     - IDDRX1F, position word gathering, word FIFO write side
   * - tx_clk[0], tx_clk[1]
     - 125
     - PLL_LL and PLL_LR CLKOP (250 MHz) through ECLKSYNCB and CLKDIVF
     - primary, from CLKDIV_L1 and CLKDIV_R1
     - ODDRX2F word side, buffer reads, framers
   * - eth_rx_clk
     - 125
     - ``rgmii_rxc`` on PCLKT0_1
     - primary
     - IDDRX1F, MAC receive
   * - eth_tx_clk
     - 125
     - PLL_LL CLKOS2
     - primary
     - ODDRX1F data, MAC transmit
   * - eth_tx_clk_90
     - 125, 90 degrees
     - PLL_LL CLKOS3
     - primary
     - ``rgmii_txc`` only
   * - edge clocks
     - 250
     - see *Pin and bank plan*
     - bank ECLK
     - IDDRX2F and ODDRX2F bit side

All clocks of one PLL are related, and every other pair is asynchronous. The two receive clocks drift against each other and against proc_clk by the front ends' own tolerance.

The oscillator reaches PLL_LL on its dedicated reference path. A DCCA puts it on a primary clock for the fabric and for PLL_UL and PLL_LR, whose reference therefore enters through general routing, because only PCLK pins have a dedicated path onto a primary clock. The reference jitter that this adds to proc_clk and to the right lanes is not analysed.

PLL settings
------------

Each PLL feeds back from CLKOP. The phase-detector frequency is 25 MHz / CLKI_DIV, CLKOP is that times CLKFB_DIV, and the VCO runs at CLKOP times CLKOP_DIV, which must lie between 400 and 800 MHz. CPHASE is written as DIV - 1 plus the delay in whole VCO cycles, and FPHASE adds eighths of a VCO cycle.

.. list-table:: PLLs
   :header-rows: 1

   * - PLL
     - site
     - CLKI_DIV
     - CLKFB_DIV
     - PFD MHz
     - VCO MHz
     - output
     - DIV
     - CPHASE, FPHASE
     - MHz, phase
   * - proc
     - PLL_UL
     - 2
     - 9
     - 12.5
     - 450
     - CLKOP proc_clk
     - 4
     - 3, 0
     - 112.5, 0
   * - left
     - PLL_LL
     - 1
     - 10
     - 25
     - 500
     - CLKOP lane edge clock
     - 2
     - 1, 0
     - 250, 0
   * -
     -
     -
     -
     -
     -
     - CLKOS lane clock edge clock
     - 2
     - 1, 4
     - 250, 90 (1 ns)
   * -
     -
     -
     -
     -
     -
     - CLKOS2 eth_tx_clk
     - 4
     - 3, 0
     - 125, 0
   * -
     -
     -
     -
     -
     -
     - CLKOS3 eth_tx_clk_90
     - 4
     - 4, 0
     - 125, 90 (2 ns)
   * - right
     - PLL_LR
     - 1
     - 10
     - 25
     - 500
     - CLKOP lane edge clock
     - 2
     - 1, 0
     - 250, 0
   * -
     -
     -
     -
     -
     -
     - CLKOS lane clock edge clock
     - 2
     - 1, 4
     - 250, 90 (1 ns)

PLL_UR is spare. No PLL may serve both 112.5 MHz and 125 MHz, because the lowest common multiple of the two is 1,125 MHz (9 x 125 = 10 x 112.5), above the VCO range. The eth_tx clocks share PLL_LL with the left lanes for that reason, and proc_clk has its own PLL.

Each EHXPLLL instance carries a BEL attribute that fixes its corner, because only the two PLLs of a side (UL and LL on the left, UR and LR on the right) can drive that side's edge clocks, and only from CLKOP and CLKOS. The loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8) are the values that ``ecppll`` writes.

Edge clocks and dividers
------------------------

A forwarded beamlet clock enters on a PCLK pin, passes an ECLKSYNCB onto its bank's edge clock and is divided by two in a CLKDIVF. The IDDRX2F of every lane of that side takes the 250 MHz edge clock and the 125 MHz word clock. A transmit side has two edge clocks in its output bank: the lane edge clock from CLKOP, which is divided into tx_clk, and the 90 degree edge clock from CLKOS, which only serializes the forwarded lane clock. Both share the side's tx_clk.

Each side of the die has two dividers, and CLKDIV_L0 or CLKDIV_R0 can divide only edge clock 0 of one of the side's two banks (CLKDIV1 likewise only edge clock 1), as the CLKI multiplexers of the ECLK tiles show. The receive side therefore takes ECLK0 of its input bank and CLKDIV0, and the lane edge clock takes ECLK1 of the output bank and CLKDIV1. The position link has no divider, so the requirement's 100 MHz position word clock is not used. Its bits are captured at 200 MHz, gathered into 8-bit words that cross into proc_clk through the word FIFO, and framed in proc_clk.

nextpnr gives a bank its edge clocks in the order in which it meets their first IOLOGIC, which follows the cell names. The forwarded clock's ODDRX2F is named ``clock_oddr`` and the lane cells ``lane[i].lane_oddr``, so the 90 degree clock takes ECLK0 and the lane edge clock ECLK1. A renamed instance can swap them, and packing then fails with ``failed to route bank 6 ECLK0 to ...CLKDIV0.CLKI``. The I/O ring check compares the promoted edge clocks with the plan on every run.

Start-up sequence
-----------------

An edge clock and its divided clock must start on the same edge, so after each side reset the side runs a short sequence in osc_clk (``io_edge_start``, steps of four cycles, 160 ns).

.. list-table:: Start-up sequence, cycles of osc_clk after side_reset is released
   :header-rows: 1

   * - cycle
     - action
   * - 4
     - STOP of every ECLKSYNCB of the side asserted
   * - 8
     - CLKDIVF RST and the RST of every IDDRX2F or ODDRX2F of the side asserted
   * - 12
     - resets released
   * - 16
     - STOP released
   * - 20
     - sequence done, the domain reset (rx_reset or tx_reset) is released two cycles of the divided clock later

While side_reset is asserted, STOP and the divider reset stay low, so the divider keeps running and the clock monitor can see a lost forwarded clock come back. The receive clock monitor of a side is held while that side's sequence runs, because its word clock stops for about 0.5 us by design.

Capture and launch
------------------

Bit order follows the primitives: Q0 of an IDDR cell is the earliest bit and D0 of an ODDR cell is sent first. The cores see the earliest bit at the top of each lane's field, so a shift left appends in time order.

.. list-table:: Bit order
   :header-rows: 1

   * - interface
     - cell
     - bits per cycle
     - mapping
   * - beamlet lane i
     - IDDRX2F, rx_clk
     - 4
     - Q0 to Q3 on rx_bits[4i + 3] to rx_bits[4i]
   * - position lane i
     - IDDRX1F, pos_clk
     - 2
     - Q0 (rising edge) on pos_bits[2i + 1], Q1 (the following falling edge) on pos_bits[2i]
   * - output lane i
     - ODDRX2F, tx_clk
     - 4
     - tx_bits[4i + 3] to tx_bits[4i] on D0 to D3
   * - lane clock
     - ODDRX2F on the 90 degree edge clock
     - 4
     - constant 1, 0, 1, 0, a 250 MHz clock with its edges in the middle of each bit
   * - RGMII receive
     - DELAYG and IDDRX1F, eth_rx_clk
     - 2 per pin
     - RXD and RX_CTL pass a fixed delay of 100 taps (RX_DELAY_TAPS), then RXD on the rising edge gives rx_data[3:0] and on the falling edge rx_data[7:4], RX_CTL gives rx_dv and rx_dv XOR rx_er, registered once
   * - RGMII transmit
     - ODDRX1F, eth_tx_clk
     - 2 per pin
     - tx_data, tx_en and tx_er registered once, tx_data[3:0] sent on the rising edge and tx_data[7:4] on the falling edge, TX_CTL carrying tx_en and tx_en XOR tx_er, TXC a constant 1, 0 on eth_tx_clk_90 (2 ns after the data)

The word boundary of a beamlet or position lane is arbitrary, and the receivers align in fabric. The ODDRX2F of the lane clock loads its constant pattern on the 90 degree edge clock, and which pair of bits it sends first is not fixed by the design. The lane clock is then either in phase or inverted against the lanes, which still places its edges in the middle of the bits, and the receiver's byte alignment must take either case.

Input delays
------------

Every data input pair (16 beamlet and 2 position lanes) passes a DELAYF before its IDDR cell. The tap (0 to 127) comes from register DELAY_i, where i is the beamlet number, or 16 and 17 for the position lanes. The vendor's simulation model gives 25 ps per tap, a range of 3.2 ns against bit times of 2 ns and 2.5 ns. The silicon step is not characterised here.

The controller (``io_delay_control``) runs in osc_clk. It synchronizes the 7-bit request of each lane and takes it once two successive samples agree, so a value caught while the register changes is never used. After its reset it loads tap 0 through LOADN and steps to the request with one MOVE pulse every two cycles (80 ns per tap, 10.2 us for the full range). A smaller request reloads tap 0 and steps up again, so DIRECTION is never changed and the result does not depend on when the cell samples DIRECTION around a MOVE pulse. The receive sides reset their controllers with side_reset, and the position controller with osc_reset.

The forwarded clocks have no DELAYF. In nextpnr-ecp5 a DELAYF whose output does not feed an IDDR cell leaves the I/O cell on its fabric input, while the ECLKSYNCB and the primary clock take a pad only on its dedicated PCLK path. A delayed clock would therefore reach its edge clock or primary clock through general routing, with an insertion delay that nothing times. The data delays give the skew adjustment instead.

Resets
------

Every reset asserts asynchronously and is released through two flip-flops in its own clock (``io_reset_sync``). Soft resets come from the SOFT_RESET register in proc_clk as levels and act as asynchronous assertions, bit 2 through osc_clk. The eth resets of SOFT_RESET bit 5 come from the host port, which asks for them only after the reply to the request that wrote the bit has left (*Host port*, Eth reset). PLL LOCK outputs pass a two-flop synchronizer into osc_clk.

osc_reset is a single flip-flop, and the synchronizers that it feeds are spread over the die. Each synchronizer therefore takes it through a power-on copy of its own (``proc_hold``, ``pos_hold``, ``eth_rx_hold``, ``eth_tx_hold`` and the ``rx_hold`` and ``tx_hold`` of each side in ``clock_reset``), an osc_clk flip-flop placed beside the synchronizer that holds osc_reset together with the synchronizer's PLL lock or clock stable condition. Synthesis keeps the copies apart. The long nets of the power-on tree then run between osc_clk flip-flops, and a synchronizer of another clock takes only the short net from its copy. SOFT_RESET bit 6 enters the proc_clk synchronizer beside its copy. Bit 2 enters a reset synchronizer in osc_clk (``soft_pos_sync``), which asserts at once and releases two osc_clk cycles after the bit clears, and the copy of pos_clk holds it, because the proc_clk net from the register bank to the pos_clk synchronizer reached 5.2 ns on one seed of netlist Z10 against the 5 ns that the crossing allows. A request of any length therefore resets the position domain, from at most one osc_clk cycle (40 ns) after the bit is set until two to three osc_clk cycles after it clears, and the release figures below count from the copy. Any other condition held in a copy starts and ends one osc_clk cycle (40 ns) later than its source. The copies start asserted with the configuration, as osc_reset does.

The host port's eth_reset_go passes a two-flop synchronizer in osc_clk (``soft_eth_sync``). From the cycle in which the synchronized level rises, a counter holds the eth request for four osc_clk cycles, and ``eth_rx_hold`` and ``eth_tx_hold`` take it as one of their conditions. eth_reset_applied is the level of ``eth_tx_hold`` itself, high while any source holds eth_tx_reset, and the register bank takes it through a two-flop synchronizer to clear SOFT_RESET bit 5. A reset of another cause that meets a pending request therefore clears the request too, and the port is not reset a second time after it (*Host port*, Eth reset). eth_reset_go falls with the eth_tx reset, so each request of the port gives one eth request of four cycles. A second reset synchronizer in eth_tx_clk drives reply_clear to the host port, asserted by osc_reset, an unlocked PLL_LL and the sources of proc_reset, and not by the port's request.

.. list-table:: Domain resets
   :header-rows: 1

   * - reset
     - clock
     - asserted while
     - released
   * - osc_reset
     - osc_clk
     - the first 256 cycles (10.2 us) after configuration
     - from a counter that starts at zero with the configuration
   * - proc_reset
     - proc_clk
     - osc_reset, PLL_UL unlocked, SOFT_RESET bit 6
     - two proc_clk cycles after the last source ends
   * - rx_side_reset[i]
     - osc_clk
     - osc_reset, receive clock i not stable, SOFT_RESET bit i
     - two osc_clk cycles after the last source ends, then the start-up sequence runs
   * - rx_reset[i]
     - rx_clk[i]
     - rx_side_reset[i] or the start-up sequence not done
     - two rx_clk cycles after the sequence is done
   * - tx_side_reset[i]
     - osc_clk
     - osc_reset, PLL_LL (i = 0) or PLL_LR (i = 1) unlocked, SOFT_RESET bit 3 + i
     - two osc_clk cycles after the last source ends, then the start-up sequence runs
   * - tx_reset[i]
     - tx_clk[i]
     - tx_side_reset[i] or the start-up sequence not done
     - two tx_clk cycles after the sequence is done
   * - pos_reset
     - pos_clk
     - osc_reset, pos_clk not stable, SOFT_RESET bit 2
     - two pos_clk cycles after the last source ends
   * - eth_rx_reset
     - eth_rx_clk
     - osc_reset, eth_rx_clk not stable, the host port's request (SOFT_RESET bit 5), four osc_clk cycles
     - two eth_rx_clk cycles after the last source ends
   * - eth_tx_reset
     - eth_tx_clk
     - osc_reset, PLL_LL unlocked, the host port's request (SOFT_RESET bit 5), four osc_clk cycles
     - two eth_tx_clk cycles after the last source ends

pos_reset, eth_rx_reset and eth_tx_reset each reach a few units spread over the die, so every unit that uses one
takes it through a register of its own in the same clock (``reset_copy``), which asserts with the domain reset and
releases one cycle after it. The position link's capture side, the register bank's crossings and the host port's units therefore
leave reset three cycles of their clock after the last source ends, all in the same cycle. The I/O registers of the
RGMII pins take the domain resets directly. Each transmit side takes tx_reset through a copy of its own, and its eight lane
framers, which lie at their pins along the edge, through a second copy after it. The side leaves reset a cycle
after the swath buffer's tx_clk side and the framers a cycle after the side, while the side still holds every
lane out of a packet.

proc_reset reaches the core through a tree of such copies: one root copy, one copy for each of the left half, the
centre and the right half of the die, and one copy for each unit (each resampler strip, each seam store, each
receive side's proc_clk side, the swath buffer, the register bank, the row progress, the interpolator, the position
link, the counter unit and the time base). Every path of the tree runs from one flip-flop to the next with no logic
and spans at most half the die. All leaves are at the same depth, so every core unit enters reset with proc_reset
and leaves it on the same cycle, five proc_clk cycles after the last source ends. The host port's proc_clk units
take proc_reset directly and leave reset three cycles earlier. The host port holds reg_valid until reg_ready, and
the register bank holds its bus in IDLE during its reset, so a request made in the cycles between the host port's
release and the bank's waits and is served after the bank leaves reset. Inside the bank, the common shadows, the common active settings, the shadow and active
settings of each group of four beamlets, the read copies with the DELAY registers, the host addresses and each
delay tap take the bank's reset through a further copy of their own, kept beside them, and leave reset a cycle after the bank's bus; a write reaches them two cycles after its request is
taken at the earliest, and four cycles in a group's shadows and in a delay tap, which take it through a copy per half of the die and a write stage of their own.

``phy_reset_n`` is driven by the host port, which holds it low during eth_tx_reset and for 10 ms after it (*Host port*).

Clock monitors
--------------

Each forwarded clock has a monitor in osc_clk (``io_clock_monitor``). A five-bit counter in the monitored clock runs free, and its top bit, which changes every 16 cycles, is sampled by osc_clk through a two-flop synchronizer. The counter has no reset, because the reset of the monitored domain is released by this monitor.

.. list-table:: Monitor rules
   :header-rows: 1

   * - state
     - rule
   * - lost
     - no change of the sampled bit for 13 osc_clk cycles (0.52 us). The loss is seen 0.52 us plus up to 16 monitored cycles and three osc_clk cycles after the last edge, at most 0.68 us at 125 MHz.
   * - present
     - a change seen within the last 13 cycles
   * - stable
     - present for 250 cycles (10 us) without a loss, which releases the domain's reset
   * - held
     - the receive monitors of a side count no loss while that side's start-up sequence runs

.. list-table:: Monitored clocks and status bits
   :header-rows: 1

   * - clock_present bit
     - clock
     - reset held while not stable
   * - 0
     - rx_clk[0], the divided beam_clk[0]
     - rx_side_reset[0]
   * - 1
     - rx_clk[1], the divided beam_clk[1]
     - rx_side_reset[1]
   * - 2
     - pos_clk
     - pos_reset
   * - 3
     - eth_rx_clk
     - eth_rx_reset

Each level of the sampled bit lasts 16 monitored cycles, which must be at least two osc_clk cycles and short enough to change several times within the 13-cycle window. The monitor is therefore valid for clocks between 100 and 200 MHz. The PHY's receive clock at 10 or 100 Mb/s (2.5 or 25 MHz) would be reported lost, and the host port runs at 1,000 Mb/s only.

Crossings in this layer
-----------------------

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - method
   * - DELAY_i requests
     - proc_clk
     - osc_clk
     - two-flop synchronizer per bit, a value taken after two equal samples
   * - SOFT_RESET bits
     - proc_clk
     - every reset
     - asynchronous assertion, synchronous release; bit 2 through a reset synchronizer in osc_clk and the power-on copies
   * - eth_reset_go
     - eth_tx_clk
     - osc_clk
     - two-flop synchronizer, then a four-cycle request into the eth resets
   * - eth_reset_applied
     - osc_clk
     - proc_clk
     - two-flop synchronizer in the register bank
   * - reply_clear
     - osc_clk, proc_clk
     - eth_tx_clk
     - reset synchronizer, asynchronous assertion
   * - PLL LOCK
     - PLL
     - osc_clk
     - two-flop synchronizer
   * - monitor bit
     - monitored clock
     - osc_clk
     - two-flop synchronizer of a bit that changes every 16 cycles
   * - start-up done
     - osc_clk
     - rx_clk, tx_clk
     - reset synchronizer
   * - STOP, divider reset
     - osc_clk
     - ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX2F
     - asynchronous inputs of the primitives, changed only while the edge clock is stopped or held

Timing
------

nextpnr times every fabric clock in the table above against its FREQUENCY constraint or the frequency it derives through the PLLs and dividers. It does not time the pads against the edge clocks, the transfers inside an IDDRX2F or ODDRX2F between the edge clock and the word clock, or the RGMII pins against their clocks. The word clock transfer is correct by construction once the start-up sequence has aligned the divider. The pad timing belongs to the external interface budgets. For RGMII receive the primary clock's insertion delay lies between the PHY's clock and the IDDRX1F, and a fixed DELAYG on each data input makes up for it (*External interface timing*).

Module ports
------------

.. list-table:: clock_reset
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - osc_pad
     - in
     - 1
     -
     - the ``osc_clk`` pin
   * - rx_clk, pos_clk, eth_rx_clk
     - in
     - 2, 1, 1
     -
     - monitored clocks
   * - rx_sequence_active
     - in
     - 2
     - osc_clk
     - from rx_side_io, holds that side's monitor
   * - soft_reset
     - in
     - 7
     - proc_clk
     - SOFT_RESET bits, of which bit 5 is not used
   * - eth_reset_go
     - in
     - 1
     - eth_tx_clk
     - the host port's request for one reset of both eth domains
   * - eth_reset_applied
     - out
     - 1
     - osc_clk
     - level of ``eth_tx_hold``, high while any source holds eth_tx_reset, to the register bank
   * - reply_clear
     - out
     - 1
     - eth_tx_clk
     - reset of the host port's stored reply
   * - osc_global
     - out
     - 1
     -
     - osc_clk on its primary clock, for every osc_clk port below
   * - proc_clk, edge_clk, edge_clk_90, eth_tx_clk, eth_tx_clk_90
     - out
     - 1, 2, 2, 1, 1
     -
     - PLL outputs, index 0 left and 1 right
   * - osc_reset, rx_side_reset, tx_side_reset
     - out
     - 1, 2, 2
     - osc_clk
     - power-on reset and side resets
   * - proc_reset, pos_reset, eth_rx_reset, eth_tx_reset
     - out
     - 1 each
     - own clock
     - domain resets
   * - clock_present
     - out
     - 4
     - osc_clk
     - monitor status, bits as above
   * - pll_locked
     - out
     - 3
     - osc_clk
     - PLL_UL, PLL_LL, PLL_LR

.. list-table:: rx_side_io
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - osc_clk, side_reset
     - in
     - 1, 1
     - osc_clk
     - sequencer clock and rx_side_reset[i]
   * - beam_clk, beam_data
     - in
     - 1, 8
     -
     - pins of the side
   * - delay_tap
     - in
     - 56
     - proc_clk
     - DELAY of lane i at 7i + 6 to 7i
   * - rx_clk, rx_reset
     - out
     - 1, 1
     -
     - word clock and its reset
   * - rx_bits
     - out
     - 32
     - rx_clk
     - lane i at 4i + 3 (earliest) to 4i
   * - sequence_active
     - out
     - 1
     - osc_clk
     - start-up sequence running, to clock_reset

.. list-table:: pos_io
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - osc_clk, osc_reset
     - in
     - 1, 1
     - osc_clk
     - delay controller clock and reset
   * - pos_link_clk, pos_link_data
     - in
     - 1, 2
     -
     - pins
   * - delay_tap
     - in
     - 14
     - proc_clk
     - DELAY_16 and DELAY_17
   * - pos_clk, pos_bits
     - out
     - 1, 4
     - pos_clk
     - lane i at 2i + 1 (earlier) and 2i

.. list-table:: tx_side_io
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - osc_clk, side_reset
     - in
     - 1, 1
     - osc_clk
     - sequencer clock and tx_side_reset[i]
   * - edge_clk, edge_clk_90
     - in
     - 1, 1
     -
     - PLL CLKOP and CLKOS of the side
   * - tx_bits
     - in
     - 32
     - tx_clk
     - lane i at 4i + 3 (sent first) to 4i
   * - tx_clk, tx_reset
     - out
     - 1, 1
     -
     - word clock and its reset
   * - lane_data, lane_clk
     - out
     - 8, 1
     -
     - pins of the side

.. list-table:: rgmii_io
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - eth_tx_clk, eth_tx_clk_90, eth_tx_reset
     - in
     - 1, 1, 1
     -
     - transmit clocks and reset
   * - tx_data, tx_en, tx_er
     - in
     - 8, 1, 1
     - eth_tx_clk
     - one byte per cycle
   * - eth_rx_reset
     - in
     - 1
     - eth_rx_clk
     - receive reset
   * - eth_rx_clk
     - out
     - 1
     -
     - ``rgmii_rxc``
   * - rx_data, rx_dv, rx_er
     - out
     - 8, 1, 1
     - eth_rx_clk
     - one byte per cycle, cleared in reset
   * - rgmii_*
     - in, out
     - 12
     -
     - pins

The parameter RX_DELAY_TAPS (default 100) sets the DELAYG of the five receive inputs.
