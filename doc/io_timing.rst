External interface timing
=========================

Each external interface is budgeted below at the package pins. nextpnr does not time a pad against an IDDR or ODDR cell, a DELAYF or DELAYG, or an edge clock, so these budgets are the only check of those paths. The routed images give the delay settings, the edge clock and PLL placement and the fabric side of every interface, and those figures are used where they exist.

Figures marked *assumed* are not taken from a measurement or a routed report. Device figures come from the *ECP5 and ECP5-5G Family Data Sheet*, section DC and Switching Characteristics (External Switching Characteristics, generic DDR), as quoted for the top data rate in the *ECP5 and ECP5-5G High-Speed I/O Interface* technical note, in its section on the timing analysis of generic DDR interfaces. They are assumed as well, because the speed grade 8 columns were not read. Before the board is released the assumed figures must be replaced by the data sheet's values for speed grade 8, the chosen PHY's and front ends' data sheets and the board's measured skews, and the budgets redone with them.

Summary
-------

.. list-table:: Budgets at the pins
   :header-rows: 1

   * - interface
     - capture or launch
     - delay setting
     - valid window at the pins, ps
     - capture needs, ps
     - margin, ps
     - fixed skew the board may add
   * - beamlet links, 16 at 500 Mb/s
     - IDDRX2F on the bank edge clock
     - DELAYF, DELAY_0 to DELAY_15, trained
     - 1,350
     - 825
     - 525
     - any, taken out by training
   * - position link, 2 at 400 Mb/s
     - IDDRX1F on a primary clock
     - DELAYF, DELAY_16 and DELAY_17, trained
     - 1,750
     - 1,285
     - 465
     - any, taken out by training
   * - output lanes, 16 at 500 Mb/s
     - ODDRX2F, clock ODDRX2F on a 90 degree edge clock
     - none
     - 1,380 at the device, 1,280 at the receiver
     - 600 (*assumed*)
     - 680
     - 100 (+-50) data to clock
   * - RGMII receive, 5 at 250 Mb/s per pin
     - DELAYG and IDDRX1F on a primary clock
     - DELAYG fixed at 100 taps
     - 2,200
     - 1,590
     - 610
     - 200 (+-100) data to clock
   * - RGMII transmit, 5 at 250 Mb/s per pin
     - ODDRX1F, TXC 2 ns later from CLKOS3
     - none
     - 2,800
     - 2,000 (PHY)
     - 400 on each side
     - 200 (+-100) data to clock
   * - MDC and MDIO
     - fabric flip-flops in eth_tx_clk
     - none
     - see below
     - see below
     - write 243 ns, read 175 ns setup and 35 ns hold
     - tens of ns

Every budget closes at the pins with its assumed figures. On the committed seed 4 of release 1.0 (*Timing summary* in *Board and system hand-off*) the fabric clock of every interface is met: rx_clk 159.1 and 135.5 MHz, tx_clk 147.5 and 137.4, pos_link_clk 223.2, rgmii_rxc 140.0 and eth_tx_clk 133.2. Seeds 2 and 5 of that build miss tx_clk[0], rx_clk[1] or eth_tx_clk and are not taken for the image.

Figures from the routed images
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run record
   * - DELAYG of ``rgmii_rxd[3:0]`` and ``rgmii_rx_ctl``
     - 100 taps (DEL_VALUE) in the SIOLOGIC of each pin, on seeds 1 to 4
     - *I/O ring with the RGMII receive delays*
   * - edge clocks and dividers
     - beamlet clocks on ECLK0 of banks 7 and 2 with CLKDIV_L0 and CLKDIV_R0, lane edge clocks on ECLK1 of banks 6 and 3 with CLKDIV_L1 and CLKDIV_R1, 90 degree lane clocks on ECLK0 of banks 6 and 3
     - *I/O ring, first placement*
   * - PLL placement
     - proc at EHXPLL_UL, left at EHXPLL_LL, right at EHXPLL_LR, the oscillator on PLL_LL's dedicated reference path
     - *I/O ring, first placement*
   * - fabric clocks of the capture and launch domains, committed seed 4
     - rx_clk 159.1 and 135.5 MHz, tx_clk 147.5 and 137.4, pos_link_clk 223.2, rgmii_rxc 140.0, eth_tx_clk 133.2, no hold violation
     - *Release 1.0 image*
   * - ``mdio`` pad to its first flip-flop
     - 0.85 ns
     - *Netlist Y, seed 6, rebuilt for the hand-off*
   * - eth_tx_clk to the ``mdio`` output enable
     - 1.96 ns, the largest eth_tx_clk to pad path
     - *Netlist Y, seed 6, rebuilt for the hand-off*

The insertion delays of the edge clocks and primary clocks from their PCLK pins, and the pad to IDDR paths, are not reported by nextpnr, which is why the receive interfaces are trained or carry a fixed delay.

Beamlet links
-------------

Each link runs at 500 Mb/s (unit interval 2,000 ps) against its side's 250 MHz forwarded clock, which the front end centres on the data eye. The forwarded clock reaches the IDDRX2F cells through a PCLK pin, ECLKSYNCB and the bank edge clock. Every data input has a DELAYF of 128 steps of 25 ps (*assumed* step, the value of the simulation model), 3,175 ps in all, which covers more than one unit interval, so a setting that centres the sampling point exists for any fixed skew.

.. list-table::
   :header-rows: 1

   * - item
     - ps
     - source
   * - unit interval
     - 2,000
     - 500 Mb/s
   * - front-end clock-to-data skew
     - 300 (+-150)
     - *assumed*
   * - board skew, data to clock
     - 100 (+-50)
     - *assumed*, about 7 mm of length mismatch
   * - jitter, peak to peak
     - 150
     - *assumed*
   * - duty-cycle distortion of the forwarded clock
     - 100 (+-50)
     - *assumed*
   * - valid window at the pins
     - 1,350
     -
   * - IDDRX2F setup plus hold
     - 640 (320 + 320)
     - *assumed*, data sheet, GDDRX2 receive with centred clock
   * - DELAYF step quantisation
     - 25
     - *assumed* step
   * - DELAYF drift after training, 5 % of 127 taps
     - 160
     - *assumed*, over voltage and temperature
   * - margin
     - 525
     -

The front-end and board skews are counted in full, as if they could change after training. A skew that stays fixed is taken out by training, and its share then adds to the margin.

The edge clock's insertion delay from the PCLK pin moves the sampling point late by an amount that nextpnr does not report. Training absorbs it, because the bits are aligned into words in the fabric (the receiver hunts at all ten bit offsets), so only the position of the sampling point within one unit interval matters. The range reaches every such position while it exceeds one unit interval plus the drift, 2,160 ps, which holds for any tap step of about 17 ps or more.

The DELAY_i registers hold each lane's setting. The setting is found at bring-up by stepping DELAY_i across the range while CRC_ERRORS_i, LOSS_COUNT_i and LINK_STATUS_i are read, and choosing the centre of the widest error-free window (*Board and system hand-off*, Link training).

Position link
-------------

The two lanes run at 400 Mb/s (2,500 ps) against a 200 MHz forwarded clock on a primary clock, captured by IDDRX1F. The primary clock's insertion delay is not compensated by a PLL and is of the order of the unit interval (*assumed*), so the DELAYF of each lane moves the data into the capture window. The range of 3,175 ps exceeds the unit interval plus the DELAYF drift (2,660 ps) for any tap step of about 21 ps or more, so a working setting always exists, and POS_ERRORS guides the search at bring-up.

.. list-table::
   :header-rows: 1

   * - item
     - ps
     - source
   * - unit interval
     - 2,500
     - 400 Mb/s
   * - stage controller clock-to-data skew
     - 400 (+-200)
     - *assumed*
   * - board skew
     - 100
     - *assumed*
   * - jitter
     - 150
     - *assumed*
   * - duty-cycle distortion of the forwarded clock
     - 100 (+-50)
     - *assumed*
   * - valid window at the pins
     - 1,750
     -
   * - IDDRX1F setup plus hold
     - 700
     - *assumed*
   * - insertion delay variation over voltage and temperature
     - 400
     - *assumed*
   * - DELAYF step quantisation
     - 25
     - *assumed* step
   * - DELAYF drift after training, 5 % of 127 taps
     - 160
     - *assumed*
   * - margin
     - 465
     -

The pins close with this margin, and the pos_clk fabric, which holds only the capture, the word gathering and the word FIFO's write side, reaches 223.2 MHz on the committed seed.

Output lanes
------------

Each lane leaves an ODDRX2F at 500 Mb/s. The forwarded lane clock leaves an ODDRX2F on a second edge clock of the same PLL shifted by 90 degrees (CLKOS, 1,000 ps), so its edges sit in the middle of the data eye at the pins. Whether the forwarded clock starts high or low on a given edge is not fixed, and the image computer must accept either polarity (it aligns to SYNC). Nothing on this side is trained, so the board skew counts in full.

.. list-table::
   :header-rows: 1

   * - item
     - ps
     - source
   * - unit interval
     - 2,000
     - 500 Mb/s
   * - ODDRX2F data-to-clock skew within one bank, 2 x 160
     - 320
     - *assumed*, data sheet, GDDRX2 transmit
   * - phase error between CLKOP and CLKOS and between the two edge clock trees
     - 100 (+-50)
     - *assumed*
   * - PLL jitter
     - 100
     - *assumed*
   * - duty-cycle distortion of the edge clocks
     - 100 (+-50)
     - *assumed*
   * - valid window at the device pins, centred on the clock edges
     - 1,380
     -
   * - board skew, data to clock
     - 100 (+-50)
     - *assumed*
   * - image computer setup plus hold
     - 600
     - *assumed*
   * - margin
     - 680
     -

The board may spend more of the margin on skew (up to +-390 ps) only once the image computer's own setup and hold are known.

RGMII receive
-------------

The receive clock RXC enters on a PCLK pin and reaches the IDDRX1F cells through a primary clock. The PHY must be strapped for its internal receive clock delay (RGMII-ID), so at its pins each data bit is centred on an RXC edge. The insertion delay of the primary clock then moves the sampling point late by most of a half period. Every receive input (RXD[3:0] and RX_CTL) therefore passes a DELAYG of RX_DELAY_TAPS = 100 taps (2,500 ps at the *assumed* 25 ps step) before its IDDRX1F, which moves the data by the nominal insertion delay and puts the sampling point back in the middle of the bit. The routed I/O ring carries 100 taps on each of the five inputs.

.. list-table::
   :header-rows: 1

   * - item
     - ps
     - source
   * - bit time (half RXC period)
     - 4,000
     - 125 MHz, both edges
   * - PHY data valid around each RXC edge, setup 1,200 and hold 1,200
     - 2,400
     - *Reduced Gigabit Media Independent Interface (RGMII)*, version 2.0, timing table (TsetupT and TholdT, the minimum with integrated delay), to be confirmed in the chosen PHY's data sheet
   * - board skew, data to clock
     - 200 (+-100)
     - *assumed*
   * - valid window at the pins
     - 2,200
     -
   * - RXC insertion delay to the IDDRX1F against the DELAYG, 2,200 to 2,800 against 2,500
     - 600 (+-300)
     - *assumed*
   * - DELAYG spread, 5 % of 2,500
     - 250 (+-125)
     - *assumed*
   * - IDDRX1F setup plus hold
     - 640
     - *assumed*, as in the simulation model
   * - jitter
     - 100
     - *assumed*
   * - margin
     - 610
     -

The margin is what remains of the 2,400 ps window. It is split evenly on both sides of the sampling point only when the insertion delay is 2,500 ps, and it covers an insertion delay between 1,895 and 3,105 ps. A different figure from the data sheet is met by changing RX_DELAY_TAPS, and the budget must then be redone. The testbench has no clock insertion delay, so its PHY model drives the data 2,500 ps earlier than a real PHY, and the design sees the same centred timing.

RGMII transmit
--------------

The transmit clock RGMII TXC comes from the left transmit PLL's 125 MHz output shifted by 90 degrees (CLKOS3, 2 ns), through an ODDRX1F that sends a constant 1, 0, so the clock is centred on the data at the pins as RGMII without PHY delay expects. The data and TX_CTL leave ODDRX1F cells on eth_tx_clk (CLKOS2). The PHY must therefore not add its own transmit clock delay, and it needs the receive setup and hold of an integrated-delay interface at its pins.

.. list-table::
   :header-rows: 1

   * - item
     - setup side, ps
     - hold side, ps
     - source
   * - TXC edge after the data change (90 degrees of 8 ns)
     - 2,000
     - 2,000
     - PLL settings in *Clocks and resets*
   * - ODDRX1F clock-to-output spread between data and TXC
     - 200
     - 200
     - *assumed*
   * - skew between the two primary clocks at the bank 1 I/O cells
     - 150
     - 150
     - *assumed*
   * - CLKOS3 phase error against CLKOS2
     - 50
     - 50
     - *assumed*
   * - PLL jitter, half of 100 peak to peak
     - 50
     - 50
     - *assumed*
   * - duty-cycle difference between CLKOS2 and CLKOS3 (falling-edge bits)
     - 50
     - 50
     - *assumed*
   * - board skew, data to clock
     - 100
     - 100
     - *assumed*
   * - at the PHY pins
     - 1,400
     - 1,400
     -
   * - PHY setup and hold (TsetupR, TholdR with integrated delay)
     - 1,000
     - 1,000
     - *RGMII*, version 2.0, timing table
   * - margin
     - 400
     - 400
     -

The eth_tx_clk fabric meets its clock on the committed seed (140.8 MHz), so the registers in front of the ODDRX1F cells close.

Management interface
--------------------

MDC is eth_tx_clk divided by MDC_DIVIDER = 64 (512 ns, 256 ns high and 256 ns low), against the clause 22 minimum period of 400 ns and minimum high and low times of 160 ns (*IEEE 802.3*, clause 22, management interface timing). Both pins are driven by fabric flip-flops in eth_tx_clk, so the timing follows from the divider and the routed delays.

.. list-table:: Write, the PHY samples MDIO at the rising edge of MDC
   :header-rows: 1

   * - item
     - ns
     - source
   * - MDIO changes in the eth_tx_clk cycle in which MDC falls, so setup and hold at the flip-flops
     - 256
     - RTL
   * - skew between the ``mdc`` and ``mdio`` pins, up to the largest eth_tx_clk to pad path
     - 2
     - routed, 1.96 ns
   * - board skew
     - 1
     - *assumed*
   * - setup and hold at the PHY
     - 253
     -
   * - required setup and hold
     - 10
     - *IEEE 802.3*, clause 22
   * - margin
     - 243
     -

.. list-table:: Read, the PHY drives MDIO up to 300 ns after the rising edge of MDC
   :header-rows: 1

   * - item
     - ns
     - source
   * - synchronizer samples the pin, after the flip-flop edge that raises MDC
     - 480 (60 cycles)
     - RTL, ``host_mdio``
   * - MDC flip-flop to the PHY pin, including the board
     - 3
     - routed figure of 1.96 ns plus *assumed* board
   * - PHY output delay, at most
     - 300
     - *IEEE 802.3*, clause 22
   * - MDIO back to the first flip-flop, board and pad
     - 2
     - routed 0.85 ns plus *assumed* board
   * - setup margin, 480 - 305
     - 175
     -
   * - hold margin, the next MDC edge at the PHY (512 + 3) against the sample at 480, with the PHY's minimum output delay of 0 ns
     - 35
     -

Both directions close with wide margins, and the board may add tens of nanoseconds of skew.

Oscillator
----------

The 25 MHz oscillator is an LVCMOS input on AD1 (LLC_GPLL0T_IN), the dedicated reference input of PLL_LL. A DCCA puts it on a primary clock for the fabric and for the references of PLL_UL and PLL_LR, which therefore pass general routing. It has no data to capture, so its budget is one of frequency and jitter, and its requirement is given in *Board and system hand-off* (Oscillator).

The tolerance of +-100 ppm comes from Ethernet alone, because eth_tx_clk is exactly five times the oscillator. The processing rates leave more than 3 % of slack (a resampler's worst row time is at most 274.8 of the 285.7 proc_clk cycles per row at the peak rate). The output lanes also run from the oscillator, so the image computer must accept their rate within the same tolerance. The period jitter of 100 ps (*assumed*) is the figure under which the PLL outputs are taken to stay within the 100 ps of PLL jitter that the lane and RGMII transmit budgets assume, which must be checked against the data sheet's sysCLOCK PLL section. The jitter that the general routing adds to the references of PLL_UL and PLL_LR is not analysed.
