Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second review of the plan added the cases S1 to S5, and the review of the timing closure changes the cases C1 to C15. The cases C16 to C19 were worked through while the sixth round of timing closure was designed, not by a separate review. The changes of the seventh round were given to a reviewer with no part in them, who worked the cases C20 to C24 through them and showed no fault; the rows record the cases and the assumptions they rest on. The eighth round's changes had the same review, whose cases are C25 to C30: it showed the faults C25 and C26, which are fixed, and the older fault C27, which stays a known issue. The ninth round's changes had the same review in the cases C31 to C33, which showed one wording fault in *Units*, now fixed. The tenth round's changes had the same review in two parts and a third for the register bank's one-hot decode, in the cases C34 to C42; they showed two faults in the documents and one planted fault that was no longer planted, all fixed. Bad-column substitution and the fixes of the open defects that go with it, all planned for release 1.2, were given before their design to a reviewer with no part in the change, who showed two serious and three minor faults in the cases D1 to D5, and the specification of the change had the same review in the cases E1 to E11, one serious and ten minor. Each row gives the failing case, its severity, the fix now in the specification or, in rows D1 to D5, planned for release 1.2 (or the reason for none), and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Stagger 48 on one beamlet and 0 on the others, and that link drops at +5 %. Paced by its own position, its fill rows make it the last contributor of every row, about 126 us after its last line.
     - A lost resampler fills row r as soon as every live resampler has published r, or earlier when its own position passes r. Relock resumes at the first unwritten row.
     - case drop_laggard (latency of every row against 20 us, relock within 100 line times). The latency bound is not met, see below.
   * - R2
     - serious
     - A side's receive clock stops while proc_clk runs. Toggles that fall to zero look like line starts, and a reset write pointer shows stale words, so rows after relock pair lines with the wrong stamps.
     - The stamp travels in the line FIFO with its line, and both FIFO ends restart together.
     - case clock_stop_left
   * - R3
     - serious
     - A register read of a receive counter just after that clock stops hangs the bus, and the stale request runs after the clock returns.
     - Accesses to a domain in reset or without a clock are refused. Every synchronized access times out with status 2, and the far end of each handshake is cleared on reset.
     - reset cases with an access in the first cycle after each reset, unit test of sync_handshake
   * - R4
     - serious
     - proc_clk resets alone mid-swath. The completion pointer jumps to zero and the transmit side sends 64-row-old data. At the end of a transmit reset the free pointer reads zero and every writer stops.
     - The reset state crosses before any pointer is used. Framers send IDLE while proc_clk is in reset until a new START. A transmit side leaving reset loads its row from the completion pointer, and while it is in reset its rows are freed as they complete.
     - cases reset_tx_left and reset_tx_right, swath buffer model check. Case reset_proc checks the idle lanes and the counters, but its second swath is not yet compared with the model.
   * - R5
     - serious
     - The position link is out for 2.1 ms while the stage runs 1 % above the last velocity. At relock Y jumps 8 rows and the line FIFOs nearly overflow.
     - After relock the position follows the measured one less a residual that shrinks by SLEW_RATE (0.02 rows per line), and POSITION_INVALID stays set until the residual is zero and four more lines have passed.
     - case position_drop
   * - R6
     - serious
     - The host tool restarts at sequence 1 with new staggers. A replay check on the sequence number alone returns the stored reply and skips the write.
     - The replay cache is keyed on sequence number, source port and payload CRC, and is cleared when the host address is written.
     - host_replay model, host port unit tests of a restarted sequence and a retransmission (the port is not yet in the top level)
   * - R7
     - serious
     - The left side needs three CLKDIVF (rx left, position, tx left), and the side has two.
     - Position capture uses IDDRX1F on the 200 MHz forwarded clock with no divider. The requirement's 100 MHz position word clock is not used because no divider is left for it.
     - pin plan check, I/O ring run
   * - R8
     - serious
     - Nominal velocity, a 134-word gap gives a spacing of 1.005 rows. With y(k) = 99.997, row 101 gets u = 1.003, the phase index wraps and the row is one line off.
     - u is taken from the actual spacing of the two bracketing lines, and clamped.
     - model unit test of the clamp, every case (133 and 134 word gaps)
   * - R9
     - serious
     - Sample stamps cross a synchronizer, so the model cannot know the sample gap and about one row in ten differs.
     - The testbench records every line and sample stamp, checks it against its ideal, and gives it to the model.
     - stamp checks in the top-level testbench
   * - R10
     - serious
     - Owner and non-owner see row r 0.8 px apart in X under a 1 kHz vibration, so all seam taps are misplaced.
     - Neighbour taps are weighted at their own distance, and a dx difference above SEAM_DX_LIMIT flags the seam.
     - case vibration
   * - R11
     - minor
     - Flags and CRC in the header depend on pixels sent after them.
     - Flags and CRC trail the pixels.
     - swath buffer unit test with a planted parity error
   * - R12
     - minor
     - Line stamps move by two bits from line to line, so their uncertainty is two cycles, not one.
     - The stamp bound is two cycles.
     - stamp checks in the top-level testbench
   * - S1
     - serious
     - Beamlet 3 (stagger 0) drops after writing its halo for row 1000, and beamlet 4 (stagger 48) owns the seam. The owner waits for halo 1001, and the lost beamlet fills 1001 only after the owner has published it, so the swath deadlocks.
     - An owner waits only for a live neighbour that has not yet passed the row. A lost neighbour's taps are filled and the seam is flagged.
     - case drop_non_owner, swath buffer model check
   * - S2
     - serious
     - Flat field of 200, own dx 0.5 and neighbour dx 0.1. The mixed weights sum to 0.564 and column 127 reads 113.
     - Every output is normalised by the sum of its weights.
     - case flat_seams, model unit test of the flat field
   * - S3
     - serious
     - The stage moves about one row during a line, and one position for the whole line puts column 127 of one segment and column 0 of the next a row apart.
     - The along phase of column c is u0 - c x PIXEL_SLOPE, with the base line switched when it falls below zero.
     - every case (the scene is sampled at each pixel's own time)
   * - S4
     - serious
     - Beamlet 0 (stagger 0) drops while others have stagger 48. Paced only by the live resamplers, its fill stays 48 rows behind its own lines and it never resumes.
     - Fill at the earlier of its own position passing the row and every live resampler having published it.
     - case drop_leader
   * - S5
     - serious
     - The position link is lost while the speed ramps from -5 % to +5 %. Keeping the last velocity never converges, and taking the measured velocity plus 0.05 rows per line needs 272.7 cycles per row.
     - Recovery at the measured rate plus 0.02 rows per line needs 280.4 cycles per row, and the resampler row time is at most 280 cycles. The residual converges in 50 lines per row of error.
     - case position_drop, resampler row-time measurement
   * - M3
     - serious
     - Found by model checking. A non-owner stays lost for more than 192 rows, and its halo slots still hold entries tagged row mod 256. The owner takes a stale entry as the current one and writes seam pixels from an old row without SEAM_DEGRADED, every 256 rows.
     - The halo tag was made the full 24-bit row number. The area redesign replaced this by A3: a non-owner writes its slot for every row it completes, so a slot holds row r or r - 64 and a 2-bit tag tells them apart.
     - swath_order model, resampler unit case long_loss (a non-owner lost past 256 rows). Case drop_non_owner is shorter than that.
   * - M4
     - serious
     - Found by model checking. The stored reply is matched without its source. After a change of host, the new host's request that happens to match the old host's last write gets the old reply and is not executed, and another machine's write can get the host's reply without being refused.
     - The stored reply is keyed on source IP, source MAC, UDP port, sequence number and payload CRC, and checked ahead of the host filter.
     - host_replay model, host port unit test

The R1 fix does not meet the 20 us bound, and no design can. With beamlet L at stagger 48 and the others at 0, row r's live lines arrive about 48 rows (122 us at +5 %) before L's line for r. When L drops at time T, about 48 rows are waiting on L, and their live lines are up to 122 us old. The loss is known only 4 us later (1.5 line pitches), so the oldest of those rows leaves at least 126 us after its last live line. Filling them at once also queues 48 packets on every lane. A lane sends a packet in 2.176 us against a row period of 2.540 us at +5 %, so the queue shrinks by 0.143 rows per row period and takes about 335 rows to drain, during which later rows also leave late. The requirement's latency figure and its stagger and relock rules conflict at this point. The rows concerned carry SEGMENT_INVALID for the lost segment, and the case stays in the test set as a listed miss on latency alone, with every packet still compared bit-exactly.

Review of the area redesign
---------------------------

The first full build did not fit the device, and the structure of the area cuts in *Resources and area* changes
the architecture, so it was reviewed in the same way: first the plan's own review of the area plan (A1 to A5),
then a review of the specification's redesign by a reviewer with no part in it (A6 to A14). Figures marked as
worked were computed by hand or with a small event model, not by a run of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - Beamlet 15 at stagger 48, the others at 0, +5 %, link 15 down for 10,000 rows. Filling only at its own position makes every row leave about 122 us after its last live line.
     - Own-position fill for the 100 line times of the relock budget only, then a catch-up at the lane rate. The 20 us bound is kept as written and late rows are counted.
     - cases drop_laggard and drop_laggard_permanent, which count rows over 20 us and the lane queue depth
   * - A2
     - serious
     - The unit budgets add to 59,600 cells, and bad-column substitution adds up to 3,520 more (75.5 %).
     - Whole design at most 56,000, resampler 2,000, per-row weights, operators shared over both cycles of a pixel.
     - out-of-context records, full-size record
   * - A3
     - serious
     - 7-bit halo tags, non-owner 3 drops after row 1,000 and relocks at 1,100. Slots of rows 1,065 to 1,105 hold rows 937 to 977 with a matching tag, so 41 rows use 325 us old pixels unflagged.
     - A non-owner writes its slot for every row it completes, filled rows with the tag and a no-data mark.
     - resampler unit cases of a short loss and of a loss past the tag's wrap, case drop_non_owner
   * - A4
     - serious
     - With modular tags, tx_right leaves reset at row 70,000 and loads only the tag (112), so lanes 8 to 15 number their rows from 113.
     - The completion pointer crosses into each transmit side at the full 24 bits.
     - case reset_tx_right, which checks the row number of all sixteen lanes
   * - A5
     - serious
     - Both forwarded clocks stop for 60 line times. The broadcast y is the newest answered query and freezes, so no row is filled, and at relock 65 rows are filled at 270 cycles each.
     - y_now is extrapolated to the current time once per line pitch, and a filled row is written at one column per cycle.
     - case clock_stop_both
   * - A6
     - serious
     - The first redesign filled a lost laggard at once behind L after its 100 line times. Stagger-48 laggard lost for good at +5 %: about 88 rows filled back to back, a lane queue of 42 rows (91 us) and 408 rows over 20 us (worked).
     - After the first 100 line times a lost resampler fills at most one row per 256-cycle tick, when L or its own position has passed the row. Worked: a lane queue of one row and about 514 rows over 20 us, which is the known conflict of R1 with the catch-up held to the lane rate.
     - case drop_laggard_permanent (count of late rows and queue depth against the figures in *Reference model and cases*)
   * - A7
     - serious
     - L stood still with no resampler live while the tick still paced fills. Both clocks stopped: the leaders run 128 rows past L after 76 lines, their tags alias as behind L, and every row then leaves at the lane rate, ahead of the stage.
     - L is loaded from C while no resampler is live, so only the own position paces the fill.
     - case clock_stop_both
   * - A8
     - serious
     - A lost owner filled its row with no along or across pass, so its neighbours' seam columns were never written, and a filled non-owner wrote its own seam zone over the owner's columns.
     - A filled row writes only the columns that the segment owns, and a filling owner still runs the weight engine and the across pass for the neighbour zones.
     - resampler unit case of a lost owner, case drop_laggard (the laggard owns both seams)
   * - A9
     - serious
     - A DP16KD in true dual-port mode is at most 18 bits wide per port, so a 36-bit cubic table row cannot be read on two ports.
     - 128 words of 18 bits, two words per phase, read over the two cycles of a pixel.
     - resampler out-of-context run
   * - A10
     - minor
     - An 8-bit row tag cannot be compared with a Q10.16 position or with SWATH_ROWS = 70,000.
     - Rows are kept modulo 1,024 in the resampler, and the core broadcasts the start limit min(F + 64, SWATH_ROWS) as a tag.
     - every case, resampler unit cases
   * - A11
     - minor
     - A legal dx8 difference beyond 1 px gives S = -303 and a normalised weight of -1,212, outside the stated range.
     - The range is stated for every legal pair, -1,212 to 6,520 (14 bits signed), with the clamp of S kept.
     - model unit test of the normalisation over every legal pair of dx8
   * - A12
     - minor
     - 8-bit narrow counters cleared by a receive reset while the counter unit keeps its last reads: the next read adds 156 counts that never happened.
     - The narrow counters carry no reset, so the unit's last reads stay valid across a receive reset (a reset too short to be seen in proc_clk would otherwise lose or double counts), and the 32-bit counters keep their value.
     - counter unit test across a receive reset, counter readback at the end of the reset cases
   * - A13
     - minor
     - Equal staggers, the owner's across pass of row r - 1 stalls on a port while the engine writes the sets of row r + 1 into the half it reads.
     - The engine waits for the across pass of row r - 1 to finish.
     - resampler unit case rate with random port stalls
   * - A14
     - minor
     - Figures: a packet and its idle byte take 246.6 cycles, the 16-sample window 180 cycles. The extrapolation started from the raw y of a recovering run, so a second loss moved y by the residual at once.
     - Figures corrected. The window's samples are taken less their residual.
     - model unit test of the extrapolation after a recovering run

Findings of the full-size runs and later cases
----------------------------------------------

These faults were found by reading the placed netlist, by the top-level cases, by a proof and by the protocol
models, after the area redesign had been built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - Synthesis merged the alike registers of the sixteen flattened resamplers, so one swath clear drove 3,006 flip-flops and one reset copy 1,268 across the die, and router2 did not converge.
     - Each resampler takes its own registered copy of the swath pulses from the register bank's next values, and the copies and reset copies are kept as cells in synthesis.
     - register bank unit test (each pulse follows its next value), full-size runs
   * - B2
     - serious
     - The placer spread a resampler's five block RAMs over the die, so lines and rows crossed it.
     - The floorplan fixes each beamlet's block RAMs and multipliers in a strip of its own (*Resources and area*).
     - full-size runs, which route on six seeds
   * - B3
     - serious
     - A position reset dropped the lock while a sample was in the converter; the loss started, and the sample was committed during it with its stamp but not its value, so the residual was 2,187 instead of 3 and POSITION_INVALID cleared late.
     - The loss waits while a sample stamped before it is converted or waits to be committed, and a dropped sample no longer sets the gap of the next.
     - reset_position, two position unit cases that fail on the old RTL
   * - B4
     - minor
     - The register bank's own access timer was thought never to act, because its crossing times out four cycles earlier, but the crossing counts only from the cycle in which it takes a request, which is late when a far clock stalls while the previous access is cleared.
     - The timer stays, and the bound of 65 cycles is stated once.
     - register bank unit case with a stalling far clock, sby proof of the bound
   * - B5
     - minor
     - The register bank chose LINK_STATUS bit 2 from flags of all sixteen resamplers, and decoded CONTROL before the next values of the swath pulses that go to all sixteen, in the cycle of use, over paths of 12 to 13 ns.
     - The recovering flags are registered and the bit chosen a cycle ahead; CONTROL is decoded as a request is taken. The stall counter still adds the buffer-full flags in the cycle they arrive, because registering them first made synthesis map the core into 1,600 more LUT4.
     - register bank unit test, full-size runs
   * - B6
     - serious
     - nextpnr adds a feed-in CCU2C in front of every carry chain whose carry input is connected and a feed-out behind every chain whose last carry output is connected, and synth_ecp5 connects both. Netlist N held 1,067 chains, 1,047 with a constant carry-in and 919 with an unread carry out: about 4,000 cells, and the whole design did not fit 56,000.
     - Adders with a constant carry-in are mapped with a generating low half, and the flow opens carry pins that no logic reads (*Resources and area*, Carry chains).
     - proof of the mapping against the RTL with each planted fault failing (``make flow-check``), full-size record of the fourth round
   * - B7
     - serious
     - 399 flip-flops had a synchronous reset net of their own. nextpnr gives the flip-flops of a tile one LSR net, so these needed empty tiles, which the legaliser found up to 100 tiles from their logic, and receive, transmit and host paths of 8 to 10 ns ended at them.
     - Synchronous resets shared by fewer than eight flip-flops go into the D logic (*Resources and area*, Flip-flop control sets).
     - full-size record of the fourth round (control sets 1,176 to 483, flip-flops over 70 tiles from their driver 70 to 22)
   * - B8
     - minor
     - A line FIFO's block RAM output, 4.3 ns after the clock, went through the resampler's header decision back into the FIFO's fetch logic in one proc_clk cycle (11.2 ns on a full-size seed).
     - The FIFO holds the word in an output stage before it becomes the head.
     - FIFO testbench in both forms, with a planted fault in the stage; full-size record of the fourth round
   * - B9
     - minor
     - Each domain reset left one flip-flop of the clock and reset unit for every unit of its domain, so on netlist W pos_reset, eth_rx_reset and eth_tx_reset crossed the die on one net of 4.8 to 6.7 ns and set pos_link_clk, rgmii_rxc and eth_tx_clk on the committed seed.
     - Every unit of those domains takes the reset through a copy of its own, which releases one cycle later (*Clocks and resets*).
     - the eight reset cases, full-size record of the fourth round (netlist X)
   * - B10
     - minor
     - The transmit side's row_done fed its lanes at the bottom edge and the free pointer and counters, which the placer pulled towards the swath buffer, so the sequencer sat between them and row_done crossed 20 to 60 rows twice (tx_clk 113 to 123 MHz on three seeds of W).
     - The free pointer and the counters follow row_done a cycle later. The next start waits for hold_off, by which time the row test has seen the new pointer.
     - transmit side unit test, the 33 cases, full-size record of the fourth round (netlist X)
   * - B11
     - minor
     - The register bank's read of the DELAY page spanned the die on four seeds of six of netlist X, because each DELAY register sat between the bank and the pins that its tap copy fed. A box holding the bank in the top band moved the path but left router2 diverging on most seeds.
     - The taps are written beside the DELAY registers from the same write, and synthesis keeps the two apart, so a DELAY register feeds only the read choice. The box was removed.
     - register bank unit test (each tap follows its write), full-size record of the fourth round (netlist Y)
   * - M10
     - minor
     - Found by model checking. A transmit side is reset within a few cycles after it frees a row, before its free pointer has crossed. proc_clk starts FOLLOW from its old freed rows and counts every step of the crossing as a dropped row, so ROWS_DROPPED counts the row that was sent (8 counted for 4 skipped over eight such resets), and the lower free pointer falls by one row for a cycle.
     - Not fixed. The count should start at the side's free pointer as the reset found it.
     - swath buffer testbench case 8 (two listed misses), finding dropped-count of ``make model``

Review of the timing closure
----------------------------

The changes that close the clocks at full size move the latency of signals between units, the reset tree and the
contents of the position clock domain, so they were reviewed in the same way before they were built. The reviewer
had the requirements, the specification and the plan of the changes, and worked the cases through the RTL by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The plan gives each seam write port a skid buffer behind a registered ready. With one register each way a seam writer sees ready fall three cycles after its accepted write, and the two writes it sent meanwhile reach a full single seam register, where one is overwritten.
     - No stage was added to the write handshakes, which keep their ready in the same cycle. A change that registers them needs three credits per seam port and four for the own port, with write_idle taken as all credits returned.
     - buffer unit test (rate), the CI cases
   * - C2
     - minor
     - A registered write path makes write_idle report idle while a write is still queued, when the request and answer stages together exceed the three cycles that the resampler waits after its last accept.
     - Not built (see C1).
     - buffer unit test
   * - C3
     - serious
     - A reset tree of plain flip-flops delays the assertion of the proc_clk reset by three cycles, during which the register bank still takes and executes accesses (a SOFT_RESET write of a transmit side after a PLL unlock, say), and the lanes stop later than the stated five tx_clk cycles.
     - Every copy of the tree asserts with its source and releases one cycle after it (``reset_copy``), so the whole tree asserts at once and only the release moves, by three cycles.
     - reset cases reset_proc and reset_tx_left, register bank unit test
   * - C4
     - serious
     - If the added read stage also delays write answers, reg_ready of a SOFT_RESET bit 6 write falls in the cycle in which the proc_clk reset clears the host bus master, so the write loses its reply.
     - Writes keep their three-cycle answer, and only reads take the added cycle.
     - register bank unit test (reset request two cycles after reg_ready)
   * - C5
     - minor
     - The tree is three stages deep, the resampler adds its own copy, and the host port's proc_clk units, the time base and the core's own registers are not named in it, so the release cycle of each unit is not stated.
     - *Clocks and resets* lists the units of the tree and their release, five cycles after the last source for the core units and three for the host port, whose requests wait in reg_valid.
     - the eight reset cases with an access in the first cycle after each reset
   * - C6
     - minor
     - The registered history state adds cycles to the resampler's worst row path, which was stated at about 278 of the 280 cycles of a row at +5 %.
     - The sequencer takes the intake's history state one cycle late, which adds one cycle to a row that waits on a line, not to a row in the divider.
     - resampler unit cases, the long run at +5 %
   * - C7
     - serious
     - The start limit of the previous swath reaches a strip two or three cycles after START, and one more with a copy per strip, so a link that is down at START can start row 0 during the seam-store clear (known issue 10).
     - Each sequencer ignores the start limit for four cycles after its own START copy, until the limit of row 0 that START forces has arrived.
     - swaths_earliest (no row written in the 64 cycles after swath_start)
   * - C8
     - minor
     - If the live floor's comparison moves beside the strips, the floor can step twice on one comparison, because it steps only every other cycle on the assumption of a two-cycle loop.
     - The comparison stays in the row progress unit, and only the broadcast is copied per strip.
     - the CI cases
   * - C9
     - minor
     - A power-on copy beside each synchronizer leaves the PLL lock, clock stable and soft reset sources on the long paths, which the routed check would then report.
     - Each copy registers the OR of power-on and its synchronizer's own osc_clk condition.
     - routed crossing check of the fifth round
   * - C10
     - minor
     - With the stall count summed in two register stages, a write of one to ERRORS bit 0 up to two cycles after a stall ends can be followed by the bit being set again.
     - *Registers* states that the count and ERRORS bit 0 follow the flags two cycles late.
     - register bank unit test
   * - C11
     - serious
     - The position clock stops mid-swath. The framer in pos_clk resets synchronously and never sees its reset without a clock, so the lock stays set, the interpolator never declares the loss, and every line waits for a sample that does not come, which stalls all sixteen resamplers.
     - The framer runs in proc_clk. The clock monitor puts pos_reset on when the clock stops, the word FIFO restarts, and its read side clears the framer and drops the lock at once, so the interpolator extrapolates.
     - reset_position (a position reset alone in mid-traffic), clock_stop_position (the position clock stops for 20 us; the link relocks about 2 us after the monitor releases pos_reset and the recovery check passes)
   * - C12
     - minor
     - Counters kept in proc_clk and cleared by a proc_clk reset break the first access after a position reset in reset_position and the POS_SAMPLES range that the comparison expects across a proc reset in reset_proc.
     - The counters are cleared by the word FIFO's restart, which either reset causes, and the comparison no longer widens the range across a proc_clk reset.
     - reset_position, reset_proc
   * - C13
     - serious
     - A straight port of the framing to proc_clk gives its verdict after the next sample window has been taken (11.25 cycles a sample against a 13-cycle verdict), so the hunt moves the wrong window.
     - The CRC is formed as parities of fixed masks and the verdict comes three cycles after the last word of a sample.
     - position link unit test, locking from each of the 40 offsets
   * - C14
     - serious
     - A word FIFO of depth 8 fills at the steady 100 M words/s with the synchronizer round trip, and a dropped word shifts the frame and loses the lock.
     - The word FIFO is 16 words deep.
     - position link unit test with words every cycle, the CI cases
   * - C15
     - minor
     - The moved framing changes the stamp's constant latency by about 80 ns, against the 0.62 us margin of position_drop.
     - The stamp is taken as tbase - 9, which keeps the mean latency of the cases at -2.9 to -3.6 cycles. position_drop passes or fails with the phase of the position clock on the old link as well and is a listed miss (known issue 6).
     - position_drop, sample stamp check of every case
   * - C16
     - serious
     - The swath pulses reach the units through two more registers, but the run level reached the swath buffer at once. The buffer would then see run high two cycles before START, while its lower free pointer still counted the rows of the swath before; with a new SWATH_ROWS at or below that count it would report the swath sent at once.
     - swath_run passes the same two registers as START, so the buffer sees both on the same cycle. The bank's own run level and its quiet count stay at the bank's cycle; a START waits 16 cycles of the bank's run low, by which time the units' run level is low too.
     - swaths_rgmii, swaths_earliest, every case's START, the model's START time taken from the core's swath_start
   * - C17
     - minor
     - A counter read started from the bank's registers delivers its word a cycle later than a read started from the request; answered on the old cycle it would return the word of the read before.
     - A counter read waits a cycle in COUNT and takes five cycles (*Registers*); the counter unit's word has a register of its own in the bank.
     - regbank unit test (counter reads after five cycles, reads with a receive side in reset or stopped), host_registers
   * - C18
     - minor
     - The bank's parts leave reset a cycle after its bus, so a write taken in the first cycle after a reset could land while its part was still in reset; the write selects, which now carry no reset, could hold a value from before the reset.
     - A write lands two cycles after its request is taken, a cycle after the parts leave reset. The selects follow local_write, which is low from the first cycle of a reset, so they are low from the second cycle, while the parts are still in reset.
     - regbank unit test (reads right after a reset, reset values), reset_proc and the reset cases with an access in the first cycle after a reset
   * - C19
     - minor
     - The interpolator's answers reach the strips a cycle later through the copies per group of four strips. A line cut while its answer is in the copies could take the answer for the next line.
     - The intake drops the answer of a cut line by its own flag, which holds until an answer arrives, so the later answer is dropped as before; the copies delay answer_valid, the answer and POSITION_INVALID alike.
     - drop_non_owner, drop_laggard, clock_stop cases, position_drop, netlist smoke test
   * - C20
     - minor
     - The line FIFO transfer gives the sender one credit for a header. A header sent in the cycle before an intake-only reset of one or two cycles would land after the reset, while the sender, having seen the reset, has already dropped its credit and sends the next line's words behind it.
     - None needed: every proc_clk reset is a copy of proc_reset and lasts at least five cycles (a two-stage synchronizer and three copies), both ends assert it on the same cycle, and each end holds while it sees the other's reset through a register of its own.
     - receive side testbench (the two resets released 1, 3 and 300 cycles apart in either order, failing without the sender's hold), reset port check 10 in reset_proc
   * - C21
     - moderate
     - A per-word credit queue sized for the registered round trip (eight words in distributed RAM with its pointers) packs to 60 TRELLIS_COMB a strip, 960 in all, more than the whole design's margin under its 56,000 budget.
     - Only a header may wait in the intake, so the intake takes every other word on arrival and the sender stops after a header until header_taken returns. A line is taken every 138 cycles at the most against 285.7 at +5 % stage velocity.
     - velocity_plus5, the stagger cases and the long run with no line FIFO overflow (393,676 rows/s), unit rate cases
   * - C22
     - minor
     - With the correction's gain in the DSP block's B register, a new gain reaches the product a cycle later than before.
     - GAIN_b changes only at START, at least two cycles before swath_start drops the history, so no line of the new swath is corrected with the old gain.
     - the 36 cases with their rows unchanged
   * - C23
     - minor
     - The sequencer's row outputs now load whenever row_valid is low, so they change between rows.
     - They are read only with row_valid (the along pass in its take cycle, the history protection with row_valid and not row_fill), and every hand-out happens with row_valid low.
     - the sequencer run beside the old one for 120 million cycles with no difference, the 36 cases with every output file unchanged
   * - C24
     - minor
     - The lane framer sends a tx_clk cycle later and the completion crossing decodes in two tx_clk cycles, so a row leaves later.
     - The completion to first bit measured 135.9 ns against 111.9 before, within the bound of 16 proc_clk and 12 tx_clk cycles (about 238 ns) of *Interface*; the CRC is final when it is first shifted out, and the next row opens four cycles after the last CRC cycle.
     - swath buffer testbench, tx testbench, the 36 cases with every packet bit-exact
   * - C25
     - moderate
     - SOFT_RESET bits 2 and 5 passed a two-flop level synchronizer into osc_clk. A request set and cleared by two back-to-back register accesses is high for four proc_clk cycles (35.6 ns), and a write of 0x064 clears bits 2 and 5 after three cycles when the proc_clk reset of bit 6 starts. proc_clk and osc_clk come from one oscillator, so the osc_clk edges fall at nine fixed proc_clk phases, and on some of them no edge falls in the request: the position or eth domain was not reset at all.
     - Bits 2 and 5 enter reset synchronizers in osc_clk that assert at once (``soft_pos_sync``, ``soft_eth_sync``), so a request of any length holds the domain's power-on copy (*Clocks and resets*).
     - soft reset testbench (requests of 1, 3, 4 and 12 cycles at each of the nine phases; with the two-flop synchronizer it reports 116 failures), reset_position, reset_eth_rx, reset_eth_tx
   * - C26
     - minor
     - The documents still described bits 2 and 5 as asynchronous and immediate, so an access to the eth domains right after a SOFT_RESET write could be expected to see the domain in reset when it is not yet.
     - *Clocks and resets* and *Interface* give the assertion within one osc_clk cycle of the bit and the release two to three osc_clk cycles after it clears.
     - soft reset testbench (assertion within 40 ns, release within three osc_clk cycles and two cycles of the domain clock)
   * - C27
     - moderate
     - The host port is the only bus master of the image. A host that writes SOFT_RESET bit 5 holds both eth domains in reset, and the bit is cleared only by a proc_clk reset, which the host can no longer request through the port.
     - None in this round: bit 5 is a level by the register map. The host must not write it; a PLL_UL unlock or a power cycle clears it (known issue).
     - none; the case is listed in the known issues
   * - C28
     - none
     - The sequencer's counts add the hand-out a cycle late. The cases worked were the last row of a swath for 1, 2, 256 and 4,096 rows, a hand-out in the cycle of an abort or START, a history restart in the cycle after a hand-out and the start limit reached at the hand-out.
     - None needed: the readers that can act in the trailing cycle add the hand-out back, and room and the line compare are read no earlier than three cycles after a hand-out. This rests on no hand-out while row_valid is high and no take before the cycle after the hand-out.
     - a k-induction proof of the sequencer against the previous one (sby, run once and not kept in the repository), resampler unit and specification cases, the 36 cases
   * - C29
     - none
     - The interpolator's data registers no longer carry a reset: a reset arriving while an answer is written, and the first answers after the reset.
     - None needed: every data register is reloaded before it is read, and the answers are read only with answer_valid, which the reset clears. This rests on no reader depending on values held through a reset.
     - interpolator unit testbench (its trace unchanged), reset_proc, reset_position
   * - C30
     - none
     - The host port's drop counters clear through their own enables: a drop counted in the cycle the reset asserts or releases, and a read of ETH_DROPS right after the reset.
     - None needed: the counters read zero from the second cycle of the reset, which lasts at least three eth_rx_clk cycles, and a drop judged in the release cycle counts from zero.
     - host unit testbench, reset_eth_rx, host_bad_frames
   * - C31
     - minor
     - *Units*, Link counters, said that every word written into the counter RAM is formed in ADD. The LINK_STATUS word is formed in OFFSET from flags set in ADD and the link state read then.
     - The text now gives the count word in ADD and the status word in OFFSET. Nothing differs at the ports.
     - counter unit testbench
   * - C32
     - none
     - The line FIFO's room flag is decided on a level three rx_clk cycles old. Lines back to back at the shortest gap with the level at 892, 893 and 894 words, the intake reading at its slowest, and a restart of either side around the decision.
     - None needed: the level can miss only the trailer of the line before, so a line accepted at the threshold ends at exactly 1,024 words. With reads in flight a line can be refused that the earlier flag accepted, by one cycle of reads at the threshold; both designs refuse lines at that boundary, and normal operation stays far from it. A restart gives the flag of an empty FIFO, which the FIFO is. This rests on every line having 130 words.
     - receive side testbench (133 checks, the sender's trace equal to the earlier one); a side-by-side simulation of the flag at the boundary, run once and not kept; no committed case brings a line FIFO to the threshold
   * - C33
     - none
     - The counter unit's write word takes its selects from flip-flops set a cycle ahead: a read of a counter in the cycle its count is written, and the first count after a reset.
     - None needed: a read that meets a write returns the value before the increment, as *Interface* states, and the first count after a reset writes the narrow value with a zero count. This rests on the side and item not changing between LOADED and ADD.
     - counter unit testbench (trace equal to the earlier one), sim-ci; a side-by-side run of 2.0 million cycles with random resets and reads, run once and not kept
   * - C34
     - minor
     - A write of DELAY_i reaches delay_tap, and a write of STAGGER_b, OFFSET_b or GAIN_b its shadow, later than *Interface* and row C18 said, once each group and tap takes the write through stages of its own: with the request taken in cycle 4, DELAY_3 read 77 on delay_tap from cycle 15 before and from cycle 16 after the first stage.
     - *Interface* now gives two cycles after reg_ready for these writes, and *Clocks and resets* four cycles after the request is taken. The taps cross into osc_clk through the delay control, which uses a value only after two equal samples and steps every 80 ns, so the delay shows at no pin.
     - regbank unit test (DELAY_17 drives its tap, DELAY taps in input order), a side-by-side simulation of the old and new bank on 20,000 random requests with resets (every port equal, the taps two cycles later), run once and not kept
   * - C35
     - none
     - A write of a group shadow followed by the earliest START the bus allows, with the bank's reset released around it.
     - None needed: the shadow is written four cycles after its request is taken, the earliest START is taken then and copies the shadows two cycles later. This rests on the bus taking a new request no sooner than the cycle after reg_ready, and on each stage's select flags taking the part's own reset copy.
     - regbank unit test (shadow writes wait for START), reset_proc, swaths_earliest
   * - C36
     - none
     - The sequencer's clear from one flip-flop per strip: a START or ABORT in the cycle the strip's reset is released, two pulses a cycle apart, and resets asserted in the middle of a cycle.
     - None needed: the clear equals reset, START or ABORT in every cycle, because it shares the strip's reset with the copies of the pulses and loads the OR of their inputs. A random model of 200,000 cycles found no difference, and each resampler compares the two in simulation.
     - the resampler's simulation check (fails when the pulse comes a cycle late), unit-resampler, unit-resampler-spec, sim-ci
   * - C37
     - none
     - The seam unit's RT address registered in S_CHECK: the weight sum changing in that cycle, and RT[h + 1] at h = 511.
     - None needed: the sum does not change from S_TAP step 6 to the end of S_RECIPROCAL, and address 512 holds RT[512], below the first halo word at 576.
     - unit-resampler (pair, rate_wide), flat_seams, sim-ci
   * - C38
     - none
     - A transmit reset that starts or ends in a packet, and the cycle in which the framers are still in reset after the side left it.
     - None needed: the framers' copy asserts with the side's reset, so every lane sends zeros at once, and the side is out of a packet for at least three cycles after it leaves reset.
     - transmit unit test, reset_tx_left, reset_tx_right
   * - C39
     - none
     - The receive filter's drop count at its reset, with a frame dropped in the first cycle after it.
     - None needed: the count's value is not used while the reset and the clear that follows it hold the counters' enables, and the first drop reads the cleared count.
     - host unit test, reset_eth_rx, host_bad_frames
   * - C40
     - moderate
     - The host engine's own registers decoded in DECODE left the planted fault mdio_busy without its anchor, so unit-host-faults no longer showed that a refused MDIO_COMMAND write is caught.
     - The anchor follows the new indent and plants the same fault. The engine's flags are loaded with the entry's address in DECODE, and ACCESS is entered only from DECODE.
     - unit-host-faults (30 caught), unit-host, host_mdio
   * - C41
     - minor
     - The new port y_now_fraction was missing from the interpolator's and the resampler's port tables, and the register writes row of *Resources and area* gave the first form of the write stages.
     - The tables and the row now follow the design. The flag is written in the same three places as y_now from the same answer, so it equals y_now[15:0] not zero in every cycle. A receive side's link state, now cleared by an asynchronous reset, drops a cycle earlier when the rx clock stops and is otherwise equal.
     - unit-position, the resampler's simulation check of the flag, unit-rx, clock_stop cases
   * - C42
     - minor
     - The register bank's write selects, local read word and group choice from one-hot lines registered with the request: every address of the map and its unmapped neighbours, aliases with address bits 11:8 set, a read right after a write, a request held across a reset. The old and new banks were equal at every port; the unit testbench, though, did not check aliases or unmapped neighbours, so a decode that wrote SWATH_ROWS through 0x014 or DELAY_i through 0x150 passed it.
     - The testbench now writes a marker to the aliases of every mapped address with bit 9, 10 or 11 set and to the unmapped neighbours (0x007, 0x011 to 0x01F, 0x062 to 0x07F, 0x106 to 0x10F), reads the map back unchanged and reads the unmapped addresses as zero; it fails on a decode that ignores bits 11:8 of DELAY_i (18 registers changed), bits 11:9 of SWATH_ROWS or bits 11:8 of SLEW_RATE. *Resources and area* names the one-hot lines and which selects take a reset.
     - regbank unit test (461 checks), a side-by-side simulation of the old and new bank over every address and 118,000 random accesses with resets (every port equal), run once and not kept

Review of the bad-column change and the open defects
----------------------------------------------------

Release 1.2 adds bad-column substitution in the across pass and fixes the open defects of release 1.1 in the same
RTL. Before that design work a reviewer with no part in the change read the requirements, the planned design of
the change and of the fixes, and the specification and RTL as built, and worked the cases below through them by
hand. Nothing was run. The review did not reach ROWS_DROPPED around a transmit reset or the routed crossing check.
Every fix below is planned for release 1.2 and is not in release 1.1, and so is every test that covers it, except
the resampler case rate_nine, which release 1.1 already has.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - The host writes 0x20 to SOFT_RESET. The eth resets assert within 40 ns, before the reply can leave, which takes two proc_clk and three eth_tx_clk cycles, so no reply is sent and the stored reply is cleared. The host sends the request again, and it is executed again and resets the port again, on every retry. A bit 5 that only cleared itself would turn the held port of known issue 17 into a reset loop.
     - Planned for release 1.2. Bit 5 is applied, as PHY_RESET is, after the reply to its request has left, and clears itself once the eth resets have been applied. The stored request and reply are kept through a reset that the port requested, so a retransmission is answered from the store and not executed. Known issues 17 and 20 until then.
     - planned top-level RGMII case: a write of bit 5 whose reply is lost, the retransmission answered from the store, then a read answered
   * - D2
     - serious
     - Beamlet b owns both seams. Beamlets b - 1, b and b + 1 have staggers 0, 48 and 24 and dx8 of +320, +64 and -448 (integer offsets +1, 0 and -2, each at phase 16). Nine seam columns are normalised, the weight engine takes 6 + 2 x 13 + 9 x 20 + 3 x 12 = 248 cycles and the two halo copies follow it in series, so a row takes about 286 cycles, above the 285.7 of a row at +5 % velocity and the 280.4 of position recovery. The earlier row time of 279 cycles came from rate_wide, which normalises six columns.
     - Planned for release 1.2. The seam path is shortened, by running the left seam's halo copy on the left store's port while the engine works on the right seam or by a faster engine, and SLEW_RATE's reset value and enforced limit are derived from the measured worst row time. Known issue 19 until then.
     - the resampler case rate_nine with nine normalised columns, already in release 1.1, which records the worst row time, and the planned position_drop at every phase of the position clock within 20 us
   * - D3
     - minor
     - Beamlet 5 owns seam 4 and is filled, and beamlet 4, with dx8 +320, marks its column 127 bad. The window of column 127 holds four copies of pixel 4:127. If the mask came from the owner's map at the window index, only the tap read from the halo would carry the bad bit, so tap 0 would be replaced by tap 1, which holds the same bad value. A register of the halo bits per seam fails as well, because the halo of row r + 1 is copied before the seam zone of row r issues.
     - Planned for release 1.2. The bad bit is stored beside each pixel in free bits of the row buffer's 512 x 18 blocks, from the strip's own map by the along pass and from bit 10 of the halo word by the halo copy, so every tap brings the bit of the place it was read from.
     - planned top-level case with bad columns 0 to 2 and 125 to 127 on owners and non-owners, a filled owner and stagger 48 between neighbours, against the model
   * - D4
     - minor
     - The one-neighbour copy at a window edge rests on a Catmull-Rom edge weight below 0.08, which holds only inside a segment. At own column 0 with the own dx8 at 0 and the neighbour's at -128, the normalised edge weight is 1,474 of 4,096 (0.36).
     - Planned for release 1.2. The rule is kept, and the specification states that in a seam zone the copy is a coarser estimate.
     - the specification text, and the planned seam-zone case of D3
   * - D5
     - minor
     - The design packs 55,824 cells, and 16 strips at up to 197 cells each leave 1,024 of the 60,000 for the register bank's share. Sixteen shadow maps in flip-flops with a read-back choice of 64 words take about 1,152 cells before their decode and pass 60,000.
     - Planned for release 1.2. The bank's share is budgeted at 400 cells, so the shadow maps are held in RAM.
     - planned: the register bank's out-of-context area before and after the change, and the pack check of CI at 60,000 TRELLIS_COMB

The same reading confirmed that bit 10 of a halo pixel word is free, since the words are written as eight zero
bits and the value, and that holding the first tap pair for a cycle adds two cycles of latency to a row and no
cycle to a column.

The specification of the change was then given, before any RTL, to another reviewer with no part in it, who worked
the cases E1 to E11 through it by hand; nothing was run. Each fix below is part of the specification of release 1.2,
and the tests that cover them are planned with its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - ``position_drop`` has dx8 = 77 on every beamlet, no normalised seam column and a 214-cycle seam path, so the row time (269.0 mean, 273 largest in ``rate``) is already below 274.8 and 280.4, yet release 1.1 missed 20 us on 11 of 13 phases (19.4 to 25.0 us); the claim that a row time below the recovery period gives 20 us at every phase does not hold.
     - The claim is removed. *Correction and resampler*, Cycle budget, states that the row time is needed but does not ensure the bound, that every row must leave within 20 us at every phase with the reset SLEW_RATE and at SLEW_LIMIT, and that the cause is to be found from a per-row breakdown (end of line k + 2, line taken, position answered, publication per beamlet, completion, packet start). ``lines.txt``, ``placements.txt`` and ``rows.txt`` gain a time field for it, and the comparison prints the breakdown of every late row. ``position_drop`` stays a listed miss with its figures, and no recovery latency is claimed.
     - ``position_drop`` with the breakdown; ``make position-phases`` over 13 phases for ``position_drop`` and the new ``position_drop_slew_limit`` (SLEW_RATE written as 0x00100000, SLEW_LIMIT read back, 20 us at every phase) (planned)
   * - E2
     - minor
     - The 128-cycle map copy after START (and the 32-cycle clear after a proc reset) held the bus: a request raised in cycle 4 was taken in cycle 130, up to 195 cycles from request to reg_ready, against the 65 cycles stated in three places and asserted by the proof.
     - The 65-cycle bound from the request is kept for every access. The copy now sends four bytes a cycle per half (byte lanes of the map RAM, a kept stage per pair of strips) and takes 32 cycles. Only map accesses wait for the copy or the clear (at most 39 or 41 cycles from the request), every other access is taken at once, and a map write held by the copy belongs to the next swath. A map read takes 9 cycles.
     - ``make unit-regbank`` small proof (remote timeout 12, four-word maps, 13 cycles) and ``make regbank-proof`` (65), each with START, ABORT and proc reset reachable and a failing twin at one cycle less; the bank testbench's map, map-write and other accesses in every cycle of the copy and the clear (planned)
   * - E3
     - minor
     - A side reset 1 to 2 tx_clk cycles after the last CRC nibble has left the lane: the packet is complete on the pins, but row_done, packet_idle and row_finished are cleared before F steps, so the row is counted in ROWS_DROPPED.
     - The rule is stated at one point, the closing edge, at which the lane output registers pass the row's last CRC nibble to the ODDRX2F (not reset by the side). F steps in the next cycle from a flag registered at that edge, and the flag, F and F's copy and Gray register carry no reset. A reset after the edge leaves the row sent, one before it drops it, one at the edge can give either, and a PLL loss of lock leaves the count undefined.
     - Swath buffer testbench case 9: resets 0 to 7 tx_clk cycles after and 1 to 3 before the closing edge over 24 rows, lanes captured and compared with ROWS_DROPPED_L (planned)
   * - E4
     - minor
     - The catch-up before FOLLOW was given as about 5.8 proc_clk cycles, but 2 x 8 + 5 x 8.889 ns is 6.8 cycles; with F now stepping up to one tx_clk after the reset it is 3 x 8 + 5 x 8.889 = 68.4 ns (7.7 cycles), against FOLLOW at 9 cycles.
     - The wait in COPY is ten cycles, so FOLLOW starts at least 11 cycles (97.8 ns) after the reset asserts, 3.3 cycles of margin, derived in *Units and internal interfaces*, Pointers. *Protocol models* states that the exchange model enters FOLLOW on the crossed pointer's equality and does not count the wait.
     - Swath buffer testbench case 8, extended with a reset in the cycle between the closing edge and F's step at eight phases of tx_clk against proc_clk (planned)
   * - E5
     - minor
     - Own column 0, own dx8 -256, left neighbour -382 (within SEAM_DX_LIMIT): normalised weights 2,048, 2,048, 0, 0, so a bad b-1:126 copies b-1:127 at weight 0.5, not the 0.36 stated. An enumeration of every seam column and dx8 pair also finds 4,932 (1.20) on a tap at a segment boundary (column 1, -336, -208) and 6,520 (1.59) beyond the limit.
     - *Data path arithmetic*, Bad columns, gives a table of the largest weight of a tap with a single substitute: 2,048 at a window edge and 4,932 at a window or segment edge within 0.5 px, and 6,520 over every legal pair, where the seam is flagged, each with its example.
     - Model unit test enumerating every dx8 pair and seam column against the three figures (planned)
   * - E6
     - minor
     - ``bad_columns_swaths`` planned a map write in the cycle after the second START, which the bank took after the copy, while the model assigned writes by ``regs.txt`` time and ``start_at_done`` made that time unknown before the run.
     - The testbench records every write the bank takes (``writes.txt``, START included), and the model assigns shadow and map writes to swaths by take order only. A new event ``write_after_start`` requests writes a given number of cycles after the reg_ready of the next START. The case now writes BAD_COLUMNS_3_0 and PIXEL_SLOPE after the second START; the PIXEL_SLOPE write is taken before swath_start and still belongs to the next swath.
     - ``bad_columns_swaths``, with a copy of the comparison that assigns writes by ``starts.txt``, which must fail (planned)
   * - E7
     - minor
     - *Host port*, Eth reset, said the eth resets assert within 0.2 us after the reply, but the 12 idle cycles (96 ns), raising eth_reset_go (up to 16 ns) and the 160 ns that ``clock_reset`` is allowed add up to 272 ns.
     - The figure is 0.3 us after the last FCS byte, with its three parts given.
     - ``host_soft_reset`` measuring eth_tx_reset against the reply's last FCS byte on the pins; ``make unit-soft-reset`` keeps 160 ns (planned)
   * - E8
     - minor
     - (a) A proc reset after eth_reset_go has risen does not stop the eth reset but clears the stored reply, so a retransmission resets the port again. (b) PLL_LL unlocks after the reply and before ``clock_reset`` sees eth_reset_go: eth_reset_applied never rose, bit 5 stayed set and the port was reset again after relock.
     - eth_reset_applied is now the level of ``eth_tx_hold``, high for any source of eth_tx_reset, so any eth_tx reset clears bit 5 and case (b) gives one reset. *Host port*, Eth reset, gives a table of the outcomes for an eth_tx reset of another cause, a proc reset before eth_reset_go and a proc reset after it; none of them resets the port twice for one execution.
     - ``make unit-soft-reset`` with a proc reset 0 to 4 osc_clk cycles after eth_reset_go and a PLL_LL unlock before it is seen; host unit test ``eth_reset`` with reply_clear and eth_reset_applied between the reply and eth_reset_go; bank test of bit 5 cleared by eth_reset_applied of any cause (planned)
   * - E9
     - minor
     - The RTL clamps SLEW_RATE to SLEW_LIMIT but the model's register layer did not, and SLEW_LIMIT was a hand-copied constant, so a case writing SLEW_RATE above the limit would fail the register check and the two could disagree.
     - T is entered once in the model's register layer as the ``rate_nine`` mean rounded up to 0.1 cycle. ``make cubic-table`` writes SLEW_LIMIT into the RTL include, the model clamps with the same value, ``make model-test`` fails when the regenerated include differs from the committed one, and SLEW_RATE joins the end-of-run reads.
     - ``position_drop_slew_limit``; ``make model-test`` include check (planned)
   * - E10
     - minor
     - The D2 row says ``rate_nine`` is already in release 1.1 (it was added after 1.1, commit 9715f09, and misses at 286.0 mean and 290 largest); the 1.2 draft failed ``rate_nine`` only above 285.7 on the largest interval, which eases the 280 of the other rate cases.
     - Every rate case fails above 280 cycles on the largest interval (whole cycles within the 280.4 of recovery) and above 274.8 on the mean. ``rate_nine`` is also judged against the 285.7 of +5 % velocity and reports the two checks apart. The measured table gives the release 1.1 figures beside the release 1.2 placeholders. The D2 covered-by column must be corrected in *Design review*.
     - ``rate``, ``rate_wide``, ``rate_nine`` in ``make unit-resampler`` (planned for the 1.2 RTL; ``rate_nine`` run on the 1.1 RTL: 286.0, 290, listed miss)
   * - E11
     - minor
     - The bank testbench's alias check writes markers to page-0 addresses with bit 9 set (0x204, 0x208 to 0x210, 0x220 to 0x23F), which are map registers in 1.2, and reads back only page 0, so a map decode that ignores bit 9 (STAGGER_0 at 0x020 also writing BAD_COLUMNS_8_0) goes unseen.
     - The check writes page 0 again after the markers and reads back the settings and all 64 map registers, each of which must hold the last value written to its own address.
     - Bank testbench alias check, with a planted map select that ignores bit 9, which must fail (planned)

Position frame at START
-----------------------

The conversion of the position window at START (*Units and internal interfaces*, Position interpolator) was
reviewed as built at commit 973abf6. The reviewer had no part in the change and had the requirements, the
specification, the RTL and the README's limits. They worked the cases below by hand and checked each in a
simulation of the unit alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - The current run relocked after a run that did not recover, and its link is lost just after frame_load. The previous run's loss is taken again. In the cycle after it, the current run's loss starts before the second list, on the previous run's base in the current run's registers. The residual then reads that wrong v, and R0 came to about 470 rows against 55.
     - A loss declared during the sequence waits until R0 and t_z are taken again. The residual reads the previous run's v and x from the previous run's registers.
     - section 7 of the position unit test: 23 failures on 973abf6, none on 17f1a61
   * - F2
     - serious
     - The link is lost just after frame_load with a sample still converting. That sample is committed after the second list, so the loss reads a window sample that has not been rewritten. v clamped at 0.71 rows per cycle against about 1 row per line.
     - When samples were committed after the second list, it is read again before the loss.
     - section 8 of the position unit test: 38 failures on 973abf6, none on 17f1a61
   * - F3
     - minor
     - The link relocks after frame_load while a line is still being placed, and the run before was recovering itself. The new run's R0 takes its first sample in the new frame and the extrapolation in the old one. With Y_ORIGIN moved by 3,000,000, R0 came to 4,190 rows and never settled.
     - The run state is now taken again from raw samples kept with each run, planned again when a run starts before the jobs are done, so the new run's R0 is taken in the new frame whatever the relock's timing (section below).
     - section 10 of the position unit test (the first sample from 10 cycles before to 10 after frame_load) and `position_relock_at_start`

Run state from kept samples
---------------------------

The run state taken again from raw samples kept with each run, the extrapolation from the converted y_b and y_w, and
the guessed pair of a line of the previous run (*Units and internal interfaces*, Position interpolator) were reviewed
in their first form, which kept the samples in registers. The reviewer had no part in the change and had the
requirements, the specification, the RTL and the model. They worked the races between frame_load, a relock, a loss,
commits, the rewrite and a second START through the RTL, recomputed the stated bounds, and checked each case in a
simulation of the unit alone. The form on main keeps the samples in a distributed RAM and has the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - START, then a glitch of the position link (four samples missed, relock about 20 cycles later) while the window is rewritten. The loss waited for the end of the 756-cycle rewrite, and the relock's first sample waited behind it. The sample queue of the review's testbench peaked at 66, 57 and 40 samples for glitches 6, 106 and 306 cycles after START, against the 18 that the link holds.
     - A loss or another frame_load stops the rewrite within eight cycles. The loss is taken, and the rewrite starts again from the oldest entry. The same three glitches peak at 3 to 4 samples.
     - the review's testbench, run on the form on main
   * - G2
     - minor
     - The link is lost one cycle after START and relocks about 300 cycles later. The loss was taken again although it came after frame_load, and the relock planned every job again. Jobs resumed 1,343 cycles after START against the stated 1,300.
     - A loss taken after frame_load is not taken again. The bound is derived again as about 1,650 cycles, with the jobs planned twice. The same case resumes after 1,106 cycles.
     - the review's testbench; the position unit test holds every first answer to 1,650 cycles
   * - G3
     - minor
     - A second START 20 to 800 cycles after the first. The unit finished the jobs and the rewrite of the first before it began again, and the first answer came 1,385 to 2,028 cycles after the second START.
     - Another frame_load stops the rewrite and plans the jobs again at once. The first answer comes 1,239 to 1,297 cycles after the second START.
     - the review's testbench
   * - G4
     - minor
     - A recovering line of the previous run is being placed when START changes SLEW_RATE. The arithmetic read SLEW_RATE as it changed, so the answer was in neither frame, where the specification answers a line placed across frame_load in the old frame. This predates the change.
     - SLEW_RATE is taken into a register of the unit when the jobs are planned.
     - none
   * - G5
     - minor
     - A line of the previous run is now placed in up to 278 cycles (25 + n or 29 + n with n at most 249), where the unit test held it to 274, so a correct placement could fail the check. The unit test also logged tick_t at the answer of a tick, which the next request can already have changed.
     - Every line is held to 279 cycles. The testbench records the time of a tick when its job is taken.
     - the position unit test


History of 512 entries and y_now placed as a line
-------------------------------------------------

The history of 512 entries with its window cut back at START, and y_now placed at t_now as a line stamped in the
tick's cycle (*Units and internal interfaces*, Position interpolator and Line-pitch tick; *Data path arithmetic*,
Lost position link), were reviewed as built at commit f683c6e. The reviewer had no part in the change and had the
requirements, the specification, the RTL, the model and the README's limits. They worked the cut at START against
run starts, commits, losses and a second START, the guess and search at the new depths, the waiting bound, and the
tick in every placement path through the RTL by hand, recomputed the stated bounds, and checked each finding in a
simulation of the unit alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - POS_LATENCY 2,700, sixteen resamplers at the line rate, the link relocked 1,000 cycles before START, and lost about 150 cycles into the rewrite with samples back 120 cycles later. The window holds only the current and the previous run, so a line of the previous run that waits through the relock lies two runs back when it is placed. 112 of 480 lines asked from START on and within the newest 252 entries were answered from an older entry with POSITION_INVALID, 56 with the relock 2,000 cycles before START.
     - A relock's run start waits until the lines of the run that it pushes out of the window, received before its first sample, have been taken (*Units and internal interfaces*, Position interpolator), while its samples wait in a sample FIFO of 512. A third set of run registers was not taken, because its selects would have cost about 300 cells against a margin of 82. Review J1 to J10 below.
     - the position unit test's two sections with a relock during the hold; ``swath_start_relock_hold`` (its lines are placed by their runs, and its first rows are still filled, README known issue 9)
   * - H2
     - minor
     - A tick with t_now before the first sample after reset, once a second run has started. The documents gave y_now 0, and the RTL answers from the oldest entry of the previous run with position_invalid set, as a line.
     - The documents now state the RTL's rule. A lost sequencer ignores position_invalid, so such a tick can move its own position to the previous run's oldest row. It arises only within POS_LATENCY of a reset followed by a loss.
     - the review's testbench
   * - H3
     - minor
     - The emulator's y_now takes the samples stamped by the tick's request, and the core those committed when it takes the tick, so 174 of 658 ticks of the unit test differ by up to one sample step (0.047 rows), most at POS_LATENCY -14.
     - None in the model. The comparison takes the fill decisions from the run's records, and the emulator's fill timing is an estimate. *Reference model and cases* states this.
     - none

Relock wait
-----------

The relock wait of the position interpolator and the sample FIFO of 512 entries were reviewed as built at commit
5db084b by a reviewer with no part in them, who had the requirements, the specification, the RTL and the unit
testbench, worked the cases below through the RTL and showed each in a simulation of the unit alone with a
testbench of their own. The fixes are in commits 3d6b2a7, af843d5 and bd601f3, and each case is a section of the position unit test.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - serious
     - Lines accepted while the current run was older than 8,192 cycles were never flagged, so two run starts before their placement pushed their run out: 12 of 12 answered from the oldest entry of a one-sample run, and 16 lines in a START hold with two relocks.
     - Each resampler has a bit, cleared at every run start, that the wait also waits for until the resampler asks a line after the current run's first sample, so a line accepted before a run start holds the next relock.
     - position unit test
   * - J2
     - serious
     - A loss of the new run during the wait ended the wait, so the lines counted lost their run, and the run then dropped its own samples stamped before its loss: 644 of 649 samples committed.
     - The loss takes its stamp and keeps the wait, the new run starts with its loss seen, and a second loss ends the wait.
     - position unit test
   * - J3
     - serious
     - A run lost while the backlog of its wait was still in the FIFO dropped the backlog, 11 samples stamped before the loss.
     - A sample stamped at or before the current loss is never held, and the loss is not taken while such a sample waits at the FIFO's head.
     - position unit test
   * - J4
     - major
     - A sample stamped before the loss opened the wait, which then ended early, and the new run started with 9 flagged lines waiting.
     - As J3, and the wait opens only on a sample known to be stamped after the loss, a cycle after it reaches the head. A first form opened it on a sample whose comparison was not yet known, which a section of the unit test showed with a run lost as its backlog was read.
     - position unit test
   * - J5
     - major
     - The path from the interpolator's state through ``sample_read`` into the FIFO's fetch address adder and compare: the link alone reached 130.3 and 136.7 MHz out of context against 221.0 and 212.8 before, and link and interpolator together 114.5 and 122.8 MHz.
     - The hold is registered from the next count of waiting lines, and the RAM is read at the fetch address from a register.
     - ``make ooc-position``
   * - J6
     - major
     - At POS_LATENCY -14, a relock in a START hold after a young run held every relock although no waiting line lay in the previous run, and the lines of the new run waited up to 5,208 cycles against 2,433.
     - Lines are flagged by their own t against the current run's first sample, not by the run's age alone.
     - the review's testbench; position unit test (latency reported, not bounded)
   * - J7
     - minor
     - Seven STARTs 900 cycles apart during a wait carried the FIFO to 627 samples.
     - A FIFO of 448 samples or more (``sample_crowded``) ends the wait, and the lines it held may then be answered from the oldest entry of a later run.
     - position unit test
   * - J8
     - minor
     - A line accepted two cycles after a run start was not flagged.
     - Lines accepted in the three cycles after a run start are flagged.
     - position unit test
   * - J9
     - minor
     - A line accepted before the first run after power-up made the count unknown in four-state simulation, and Icarus then read no more samples.
     - A line is flagged only once a run exists.
     - the review's testbench; ``make sim-x``
   * - J10
     - minor
     - The specification gave a commit rate of one sample per eight cycles after a wait. It is one per nine, and a lag of 926 cycles cleared 3,551 cycles after the start.
     - *Units and internal interfaces* gives one per nine and about 4 D.
     - none

