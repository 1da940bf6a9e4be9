Line assembler specification
============================

The line assembler receives sixteen beamlet links and one stage position link, corrects each beamlet's offset and gain, resamples every line along and across the scan onto a uniform position grid with four-tap cubic interpolation, assembles complete 2,048-pixel rows in a 64-row swath buffer, and sends each row as sixteen 128-pixel packets on sixteen LVDS lanes. A gigabit RGMII port carries register access in UDP. The device is the LFE5U-85F-8BG756 (83,640 LUT4, 208 EBR, 156 MULT18X18D, four PLLs).

The design is split into a left half (beamlets, resamplers, buffer segments and lanes 0 to 7) and a right half (8 to 15), each next to its own pins. The seam between segments 7 and 8, the position answers, the row pointers and the register bus are the only paths that cross the die.

The formats on the pins are in *Link and packet formats*, the arithmetic in *Data path arithmetic*, the units and their internal ports in *Units and internal interfaces*, the registers in *Registers*, the pins in *Pin and bank plan*, the clocks and resets in *Clocks and resets*, and the unit budgets with the structure that holds them in *Resources and area*. What is seen at the ports is summarised for verification in *Interface*, the timing of every external interface at the pins is budgeted in *External interface timing*, and what the board layout and the system integration build to is collected in *Board and system hand-off*.

Operation
---------

A swath starts with a write of START. The shadow registers take effect, the bad-column maps are copied into the strips, seam ownership is fixed from the staggers, every resampler starts at row 0 with an empty history, and both transmit sides start at row 0. Each resampler takes lines from its FIFO, asks the interpolator for each line's position, and produces row r of its segment once its line k + 2 has arrived, where line k is the last one at or before row r. It may start row r only when both transmit sides have freed row r - 64. Rows leave once all sixteen resamplers have published them. The swath ends when both sides have sent SWATH_ROWS rows.

Rates and cycle budget
----------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - line pitch
     - 2.667 us, 300 proc_clk cycles
     - 375,000 lines/s, 133.33 word slots of 20 ns
   * - link load
     - 49.5 of 50 Mword/s
     - 132 words per line
   * - peak row rate
     - 393,750 rows/s, 285.7 cycles per row
     - 1.05 rows per line at +5 % velocity
   * - row rate during position recovery
     - 1.07 rows per line, 280.4 cycles per row
     - measured rate plus SLEW_RATE (0.02 rows per line at reset, never above SLEW_LIMIT)
   * - resampler row time
     - at most 274.8 cycles, 271 derived
     - the seam path of an owner of both seams with nine normalised columns, or 134 pixels at two cycles, with 2 % of margin on the recovery row rate
   * - lane packet
     - 1,088 bits, 2.176 us
     - 136 bytes at 500 Mb/s, 428.4 Mb/s at the peak row rate
   * - along-scan stagger
     - up to 50.5 lines
     - 48 rows at -5 % velocity

Two cycles per pixel hold at every legal setting because the along and across passes of a resampler overlap (the along pass of row r + 1 runs while row r is filtered across), each pass needs at most 269 cycles, and the seam unit, which holds a row until the across pass takes it, finishes it at most 263 cycles after the row starts (*Correction and resampler*, Cycle budget).

Swath buffer occupancy
----------------------

Rows held at the worst legal setting, counted from the row that the leading resampler is writing to the row on the lanes:

.. list-table::
   :header-rows: 1

   * - cause
     - rows
   * - stagger between the leading and the last resampler
     - 48
   * - phase between the two front ends
     - 1
   * - a line that yields two rows
     - 1
   * - an owner waiting for a halo
     - 1
   * - rows queued or on the lanes
     - 2
   * - processing of the last resampler and 4 us loss detection
     - 4
   * - total of 64
     - 57

A live resampler that finds the buffer full has met a design error. It waits, counts the stall (BUFFER_FULL_STALLS) and sets ERRORS bit 0.

Latency
-------

A row must leave within 20 us of the end of its last contributing line.

.. list-table::
   :header-rows: 1

   * - step
     - us
   * - receive, CRC and line FIFO
     - 0.3
   * - backlog from a line that yields two rows
     - 2.5
   * - along pass
     - 2.4
   * - across pass after the halo is written, with the two cycles of the substitution stage
     - 2.4
   * - completion pointer crossing
     - 0.1
   * - lane busy with the previous row
     - 2.2
   * - row transmission
     - 2.2
   * - total
     - 12.1

An owner waits for the non-owner's halo only until the non-owner's along pass of that row is done, and the non-owner's line is then the last contributing line, so the wait does not add to the figure.

Resources
---------

.. list-table::
   :header-rows: 1

   * - resource
     - planned use
     - device
   * - EBR
     - 16 line FIFOs, 80 in the resamplers (two line history copies, two row buffer copies, which also hold the halo pixels, and the cubic table each), 15 seam stores (which also hold the normalisation table), 64 swath buffer, 3 position interpolator, 1 counter unit, 2 host port, 2 bad-column maps: 183
     - 208
   * - MULT18X18D
     - 16 x 6 (gain 1, along 2, across 2, normalisation 1) plus 4 in the position unit: 100
     - 156
   * - LVDS pairs
     - 39 (21 in, 18 out)
     - banks 2, 3, 6, 7

The LUT figures of the requirement are estimates. The figures achieved are in the run records.

Changes from the plan
---------------------

The position words are gathered in pos_clk and written into the word FIFO every second cycle, as the plan's framing in proc_clk needs, but without the plan's 100 MHz word clock. The position pins have no divider, and a word clock from the spare PLL would add a clock domain and a crossing from pos_clk into it for no gain, because proc_clk is already faster than the word rate. Words of 8 bits keep the sample stamp within one proc_clk cycle of spread while the link is locked (*Units and internal interfaces*, Position link).

Line stamps are taken in the receive domains from a Gray-coded copy of the proc_clk time base and travel through the line FIFO with the line, so a stamp can never pair with the wrong line.

The along phase advances with the column, because the stage moves about one row during a line. A single phase per row would place column 127 of one segment and column 0 of the next almost a row apart.

Each seam column is normalised by the sum of its weights, because the per-tap neighbour weights of two different phases do not sum to one.

A lost resampler fills a row at the earlier of its own position passing it and every live resampler having published it, and an owner never waits on a lost neighbour. The plan's rules deadlock when a non-owner is lost, and strand a lost resampler that ran ahead of the others.

The position recovery advances at the measured rate plus 0.02 rows per line. The plan kept the last velocity, which never converges when the stage has changed speed during the outage.
