Pin and bank plan
=================

The line assembler uses six banks of the LFE5U-85F-8BG756, all at VCCIO 2.5 V. The 39 LVDS pairs sit on the left and right sides, where the connectors are, with the beamlet and position inputs in the upper banks 7 and 2 and the output lanes in the lower banks 6 and 3. The RGMII PHY and its management pins are on top in banks 0 and 1. The oscillator enters bank 6 on the dedicated reference input of PLL_LL.

.. list-table:: Banks
   :header-rows: 1

   * - bank
     - side
     - VCCIO
     - contents
     - pairs
   * - 7
     - left, upper
     - 2.5 V
     - ``beam_clk[0]``, ``beam_data[7:0]``, ``pos_link_clk``, ``pos_link_data[1:0]``
     - 12 in
   * - 6
     - left, lower
     - 2.5 V
     - ``lane_clk[0]``, ``lane_data[7:0]``, ``osc_clk``
     - 9 out
   * - 2
     - right, upper
     - 2.5 V
     - ``beam_clk[1]``, ``beam_data[15:8]``
     - 9 in
   * - 3
     - right, lower
     - 2.5 V
     - ``lane_clk[1]``, ``lane_data[15:8]``
     - 9 out
   * - 0
     - top
     - 2.5 V
     - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     -
   * - 1
     - top
     - 2.5 V
     - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``, ``mdc``, ``mdio``, ``phy_reset_n``
     -

Bank 4 and the configuration bank 8 hold no design pin. No SYSCONFIG setting is made, because CONFIG_IOVOLTAGE describes bank 8, whose voltage follows the configuration flash that the board chooses.

Pin rules
---------

Every differential port is the true pin of its pair, and the complement pin, named in the tables below, stays free. An LVDS input uses an A or C pin with DIFFRESISTOR=100, the 100 ohm termination inside the device. An LVDS output uses an A pin, because only the A/B pairs of the left and right banks have the true LVDS driver.

The forwarded clocks are on PCLK true pins. The beamlet clocks on PCLKT7_1 and PCLKT2_1 reach their bank's ECLKSYNCB directly, and the position clock on PCLKT7_0 and the RGMII receive clock on PCLKT0_1 reach a primary clock directly. The oscillator is an LVCMOS25 input on LLC_GPLL0T_IN (AD1).

The LVCMOS25 outputs carry no DRIVE setting, because Trellis applies DRIVE only to 3.3 V pins, so they have the default drive. RGMII transmit uses SLEWRATE=FAST, the management pins SLEWRATE=SLOW, and ``mdio`` has the internal pull-up.

Arrangement
-----------

The pins of a group follow the index order along the edge. In banks 7 and 2 both PCLK true pins are in the last row (PL44A and PL44C, next to the lower bank), so no clock can sit in the middle of an input group there. Each beamlet clock takes PL44A or PR44A and closes its group, which keeps the nine pairs of the faster link contiguous (data on rows 32 to 41, 500 Mb/s). The position clock takes PL44C, and its two data pairs sit on row 29, just above the beamlet group, so the nine beamlet pairs lie between them and their clock. The board matches the trace lengths of that group.

In banks 6 and 3 the lane clock is on row 59 with lanes 0 to 3 (8 to 11) above it and lanes 4 to 7 (12 to 15) below, in the rows nearest the middle of the die. On top the receive clock is the third of six pins, with RXD0 and RXD1 before it and RX_CTL, RXD2 and RXD3 after it. The transmit group mirrors it in bank 1 and is followed by MDC, MDIO and the PHY reset.

Clock resources
---------------

Each of the four side banks has two edge clocks, and each side has two dividers. CLKDIV0 of a side can divide only edge clock 0 of one of its two banks, and CLKDIV1 only edge clock 1, so a side's receive and transmit dividers must use edge clocks of different index. The receive sides use ECLK0 of banks 7 and 2 with CLKDIV_L0 and CLKDIV_R0. The transmit sides use ECLK1 of banks 6 and 3 for the lanes, divided by CLKDIV_L1 and CLKDIV_R1, and ECLK0 for the 90 degree lane clock, which needs no divider. All four dividers are used, so no other interface on the left or right can have a gear box, and the position link is captured at 1:2 on a primary clock.

Three of the four PLLs are used. PLL_LL and PLL_LR drive their side's lane edge clocks from CLKOP and CLKOS, PLL_UL makes proc_clk, and PLL_UR is spare. The settings, the start-up sequence and the resets are in *Clocks and resets*.

Tables
------

The tables below are written by ``scripts/pincheck.py --rst`` from the constraint file, the plan tables and the package database. The pad names are the device's (PL left, PR right, PT top), with the row or column and the pin letter of the I/O group.

.. include:: pinplan_tables.rst

Checking the plan
-----------------

The plan is the constraint file ``constr/line_assembler.lpf`` with four tables beside it: ``ports.tsv`` (every port bit with direction, standard, planned bank, role, frequency and group), ``banks.tsv``, ``clocks.tsv`` (edge clocks and dividers) and ``plls.tsv``. ``scripts/pincheck.py`` reads them with the Trellis package database of the device (``iodb.json``, found through TRELLIS_DB or beside ``ecppack``) and reports every violation with its rule. It exits non-zero on any violation and on a missing or unreadable input.

.. list-table:: Pin check rules
   :header-rows: 1

   * - rule
     - check
   * - parse
     - every statement is a LOCATE, IOBUF, FREQUENCY or SYSCONFIG with known settings
   * - missing_port, unknown_port, duplicate_port
     - each port has exactly one LOCATE and an IOBUF with IO_TYPE, and no other name is constrained
   * - no_pin, bank
     - the site is a pin of CABGA756 in the planned bank
   * - standard
     - IO_TYPE as planned, no DRIVE on an input or below 3.3 V
   * - lvds_bank, true_pin, complement
     - LVDS only in banks 2, 3, 6 and 7, on a true pin, with the complement pin unused
   * - lvds_out
     - an LVDS output only on an A pin
   * - termination
     - DIFFRESISTOR=100 on every LVDS input and on no output
   * - pclk, pll_input
     - forwarded clocks on PCLKT pins, the oscillator on a GPLL true input
   * - vccio
     - one VCCIO per bank, equal to the planned one
   * - frequency
     - every clock input has a FREQUENCY at its planned value
   * - duplicate_pin
     - no pin used twice
   * - order
     - bus bits in index order along the edge
   * - eclk, clkdiv
     - at most two edge clocks per bank and two dividers per side, CLKDIVk only on ECLKk of its side
   * - eclk_source
     - an edge clock comes from a PCLKT pin of its side or from CLKOP or CLKOS of a PLL of its side
   * - pll_count, pll_site, pll_mix, vco
     - at most four PLLs on distinct corners, none with both 112.5 MHz and 125 MHz outputs, and a VCO between 400 and 800 MHz for every PLL

``make pincheck`` runs the check, writes the tables of this document afresh and fails if they differ from the committed ``pinplan_tables.rst``, and runs the unit tests of the pin check, the hand-off pin list and the ring check. The tests show that the committed plan passes and that each bad case in ``tests/cases/pincheck`` fails with its rule: a beamlet moved into bank 6, the oscillator on a lane's complement pin, an LVDS output on a C pin, a beamlet clock off its PCLK pin, a duplicate pin, a missing port, an unparsed statement, a divider on the wrong edge clock index, a third divider on the left side, and one PLL serving 112.5 MHz and 125 MHz. ``make pinplan-tables`` rewrites the tables after a change of the plan. The same target also writes the pin list of *Board and system hand-off* afresh with ``scripts/handoff_pins.py`` and fails if it differs from the committed ``handoff_pins.rst``, which ``make handoff-pins`` rewrites. That script fails on a pin that the package database does not list, a bank with two VCCIO levels, a port without an I/O standard or an unparsed statement, and its tests in ``tests/cases/handoff_pins`` show each of these failing.

``make ioring`` places and routes the I/O ring (``ioring_top``), which has every top-level port and contains the whole I/O and clock layer, with the committed constraint file and seed 1, and packs a bitstream. ``flow/ioring/check_ring.py`` then compares the netlist's ports with ``ports.tsv``, the edge clocks that nextpnr promoted, the dividers and the PLL sites with the tables, and fails on a fabric clock below its target, a hold violation, or any nextpnr warning. The results are in the run record *I/O ring, first placement*.
