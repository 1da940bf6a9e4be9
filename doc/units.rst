Units and internal interfaces
=============================

The core (``line_assembler_core``) holds every unit below and is clocked by the domains that the I/O and clock layer provides. The top level (``line_assembler_top``) contains the I/O and clock layer, the core and the host port. Pixel data crosses from the receive domains into proc_clk through the line FIFOs and from proc_clk into the transmit domains through the swath buffer, whose two ports run in the two clocks.

.. list-table:: Units
   :header-rows: 1

   * - module
     - count
     - clock
     - function
   * - link_rx
     - 16
     - rx_clk[side]
     - 4-to-10 gearbox, ten-offset hunt, line parse, CRC, lock and watchdog, stamps, line FIFO writes, 4-bit event counters
   * - line FIFO (async_fifo, 1,024 x 18)
     - 16
     - rx_clk[side] to proc_clk
     - line words with their stamp, read by a sender beside it that passes them to the resampler intake through
       registers (*Correction and resampler*, Line FIFO transfer)
   * - counter_unit
     - 1
     - proc_clk and rx_clk[side]
     - scan of the narrow counters of both sides, 32-bit link counters and link status for the register bank
   * - pos_link capture
     - 1
     - pos_clk
     - two capture cycles gathered into an 8-bit word, written every second cycle
   * - word FIFO (async_fifo, 16 x 8)
     - 1
     - pos_clk to proc_clk
     - position words
   * - pos_rx
     - 1
     - proc_clk
     - 40-offset hunt, CRC, lock, sample stamps, counters
   * - sample FIFO (512 x 72, block RAM)
     - 1
     - proc_clk
     - samples with their stamp, towards the interpolator
   * - pos_interp
     - 1
     - proc_clk
     - sample conversion, sample history in block RAM, arrival queue for 16 resamplers, line placement,
       extrapolation and recovery, y_now once per line pitch
   * - resampler
     - 16
     - proc_clk
     - correction, line history, along pass, across pass with seams and bad-column substitution, row sequencer, fill mode, buffer and halo writes
   * - seam_store
     - 15
     - proc_clk
     - 64 halo entries of one seam
   * - swath_buffer
     - 1
     - proc_clk and tx_clk[side]
     - 64 EBRs of 2,048 x 9, write arbitration per segment, flag tables, completion and free pointers
   * - tx_side
     - 2
     - tx_clk[side]
     - row sequencing of one side, reset handling, free pointer
   * - lane_framer
     - 16
     - tx_clk[side]
     - row read, parity check, packet, 4 bits per cycle
   * - regbank
     - 1
     - proc_clk
     - register map, shadows, bad-column maps and their copy to the strips, swath control, synchronized access
       to the other domains

Core ports
----------

Lane b of a side uses bits 4b + 3 to 4b of that side's 32-bit word, and bit 4b + 3 is the earliest bit in time. Beamlets 0 to 7 and lanes 0 to 7 are the left side (index 0), 8 to 15 the right side (index 1).

.. list-table:: line_assembler_core
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - proc_clk, proc_reset
     - in
     - 1
     -
     - processing clock and its synchronous reset
   * - rx_clk, rx_reset
     - in
     - 2
     -
     - receive clocks and resets per side
   * - rx_bits
     - in
     - 64
     - rx_clk[b / 8]
     - four bits per beamlet per cycle, beamlet b at 4b + 3 to 4b
   * - pos_clk, pos_reset
     - in
     - 1
     -
     - position capture clock and reset
   * - pos_bits
     - in
     - 4
     - pos_clk
     - two bits per lane per cycle, lane i at 2i + 1 (earlier) and 2i
   * - tx_clk, tx_reset
     - in
     - 2
     -
     - transmit clocks and resets per side
   * - tx_bits
     - out
     - 64
     - tx_clk[b / 8]
     - four bits per lane per cycle, lane b at 4b + 3 (sent first) to 4b
   * - rx_clock_present
     - in
     - 2
     - asynchronous
     - from the clock monitors
   * - reg_valid, reg_write, reg_addr[11:0], reg_wdata[31:0]
     - in
     -
     - proc_clk
     - register request, held until reg_ready
   * - reg_ready, reg_rdata[31:0], reg_status[1:0]
     - out
     -
     - proc_clk
     - one-cycle completion with read data and status (0 ok, 2 timeout, 1 refused)
   * - reg_pending
     - in
     -
     - proc_clk
     - the master has not yet taken the answer of its access
   * - delay_tap
     - out
     - 126
     - proc_clk
     - seven bits per input i at 7i + 6 to 7i (DELAY_i)
   * - soft_reset
     - out
     - 7
     - proc_clk
     - SOFT_RESET register bits; bit 5 is the pending eth reset request, which goes to the host port
   * - eth_reset_applied
     - in
     - 1
     - asynchronous
     - from ``clock_reset``, high while any source holds eth_tx_reset, which clears SOFT_RESET bit 5

Line FIFO words
---------------

Each line enters its FIFO as 130 eighteen-bit words. The receiver writes a line only when the FIFO has room for all of it, and counts a line it cannot write as an overflow.

Room is a write level of at most 893 words, which leaves space for the line and one word more. The receiver decides at the SYNC of a line on a level that is three rx_clk cycles old, because the compare with 893 is registered in two steps beside the FIFO and the receiver registers the flag once more. The level counts every word written up to four cycles before the decision, and it counts reads late, so it never falls below the true fill. The words that the level can miss follow from the word timing of the receiver:

.. list-table:: Line FIFO writes near a line start
   :header-rows: 1

   * - word
     - written
     - earliest decision on the next line
   * - last pixel (slot 129)
     - one cycle after its tick
     - seven cycles later
   * - trailer
     - two cycles after the tick of the last CRC word (slot 131)
     - two cycles later, at the tick of slot 133

Ticks are at least two cycles apart and the SYNC is taken no earlier than slot 133, after one idle word. Only the trailer can therefore be missing from the level, and a line that starts at a level of 893 ends at 893 + 1 + 130 = 1,024 words, which the FIFO holds. The last pixel would be missed only with a level more than six cycles old.

.. list-table:: Line FIFO word
   :header-rows: 1

   * - bits 17:16
     - word
     - bits 15:0
   * - 01
     - header
     - line stamp
   * - 00
     - pixel (128 in column order)
     - bits 9:0 pixel
   * - 10
     - trailer
     - bit 15 CRC good, bit 14 first line after lock, bits 9:0 line number

Link counters
-------------

Each receiver counts its good lines, CRC errors, losses and FIFO overflows in four 4-bit counters in rx_clk. The counters have no reset and wrap at 16. The counter unit keeps the 32-bit counts in proc_clk in one DP16KD and brings them up to date by a scan. For each link in turn it asks both sides at once, each through its own sync_handshake, for that link's counters and bit offset. Then, for each side that answered, it adds to each 32-bit count the difference, modulo 16, between the narrow value just read and the narrow value of the last read, all through one adder. The RAM holds one word per register at bits 6:0 of its address, and a count word keeps the narrow value of the last read in bits 35:32.

A counter can step at most once per line, and a line takes at least 133 word slots (332.5 rx_clk cycles), so the difference is exact while each link is read at least once every 4,980 rx_clk cycles (15 lines, 40 us). A link is read about every 420 rx_clk cycles while both receive clocks run (``tb_counter_unit`` measures 417), so a narrow counter moves by at most two between reads, and four bits leave a margin of about 12.

Because the narrow counters keep their value through a receive reset, the counts of a side neither lose nor repeat an event across that reset. A side that refuses, because it is in reset or its clock has stopped, is passed over until the next round, and its last counts stay readable meanwhile. After a proc_clk reset the first read of each link records the narrow values without counting, so every count restarts at zero, and a side reads zero until each of its links has been read once. Events before that first read are not counted.

.. list-table:: link_rx_side scan port
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - scan_link
     - in
     - 3
     - rx_clk
     - link to report
   * - scan_counts
     - out
     - 20
     - rx_clk
     - one cycle after scan_link: bits 19:16 bit offset, then the overflow, loss, CRC error and line counters, 4 bits each, the line counter in bits 3:0

.. list-table:: counter_unit
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - proc_clk, proc_reset
     - in
     - 1
     -
     - processing clock and its reset
   * - rx_clk, rx_reset
     - in
     - 2
     -
     - receive clocks and resets per side
   * - scan_link
     - out
     - 6
     - rx_clk[side]
     - link asked of side s in bits 3s + 2 to 3s
   * - scan_counts
     - in
     - 40
     - rx_clk[side]
     - answer of side s in bits 20s + 19 to 20s
   * - link_locked, link_lost
     - in
     - 16
     - proc_clk
     - link state of beamlet b, as given to the resamplers
   * - count_read
     - in
     - 1
     - proc_clk
     - read strobe, never high in two consecutive cycles
   * - count_addr
     - in
     - 7
     - proc_clk
     - bits 6:0 of the register address (0x080 to 0x0BF and 0x0E0 to 0x0EF)
   * - count_data
     - out
     - 32
     - proc_clk
     - register word, valid in the second cycle after count_read
   * - overflow_event
     - out
     - 1
     - proc_clk
     - one-cycle pulse when a scan finds a new FIFO overflow (ERRORS bit 1)

A register read takes the RAM read port in the cycle of count_read, and the scan waits for the next cycle. The LINK_STATUS word takes bits 1:0 from link_lost and link_locked as they are two cycles before count_data, and the bit offset from the last scan. Addresses of other groups read zero.

Each count takes the steps ISSUE, PENDING, LOADED and ADD, and each side ends with OFFSET, which writes the LINK_STATUS word. A count word is formed in ADD from registers set in LOADED: the narrow value just read, the difference, the old count, and the flags that select between a count and the zero count of a first read. The LINK_STATUS word is formed in OFFSET, with its selects taken from flags set in ADD. The count field is zeroed through the LSR of its flip-flops, and that select is a flip-flop of its own rather than the lookup of the first-read flags, which had reached the LSR through four LUTs.

Position link
-------------

The position link (``pos_link``) keeps only the capture in pos_clk. A toggle and a 4-bit register gather two cycles of ``pos_bits`` into an 8-bit word, the earlier cycle in bits 7:4, and the word is written into the word FIFO (``async_fifo``, 16 words in distributed RAM) every second pos_clk cycle, 100 M words/s. The FIFO is read in proc_clk whenever it holds a word. proc_clk at 112.5 MHz is faster than the word rate, so the FIFO never fills and the capture side has no flow control. The capture side is held in a box beside the position pins (*Resources and area*).

``pos_rx`` frames the words in proc_clk. Each lane gives four bits of a word, and the window of a sample is the latest 40 bits of each lane, taken from the raw bits and the word being read, s bits before the latest bit (slip s, 0 to 3). A sample is exactly ten words, so the window is taken with every tenth word. The CRC is formed as 16 parities of fixed sets of sample bits in the cycle after the window is taken, and the verdict follows a cycle later. A failed trial in the hunt moves the next window one bit later: the slip drops by one, and from slip 0 it becomes 3 and the next word is not counted. The verdict arrives three cycles, and so at most three words, after the word that completed the window, well before the next window is due. Lock, loss and the counters follow *Link and packet formats*.

Good samples from the second sample of a lock on enter a sample FIFO of 512 words in two block RAMs and a head register in proc_clk, which drives the interpolator's ``sample_data``, ``sample_empty`` and ``sample_read``. The depth covers a relock's wait in the interpolator (*Position interpolator*), 5,760 cycles of samples at 10 MS/s. A sample that finds the FIFO empty goes straight to the head. The RAM is read at the fetch address from a register, so after a fetch, or a write to that address, the next fetch waits a cycle, which costs no rate because the interpolator takes a sample at most every eight cycles. A sample that finds the FIFO full is dropped and raises ``sample_overflow`` (ERRORS bit 2). ``locked`` is the framer's LOCK state itself.

A sample is one 72-bit word: bits 71:56 stamp, 55:52 counter, 51:24 Y, 23:0 X.

The stamp is ``tbase[15:0]`` in the cycle after the word that completes the sample is read, less 9, which places it about three cycles before the arrival of the sample's last bit at the pins, the latency for which POS_LATENCY of the cases was set. Its error against the ideal stamp comes from three parts:

.. list-table:: Sample stamp error
   :header-rows: 1

   * - part
     - variation
     - reason
   * - place of the sample in its word
     - constant while locked, 0 to 0.84 cycles between locks
     - a sample is ten words, so its last bit lies 0 to 3 bit times (0 to 7.5 ns) before the end of its word, and the gather toggle changes that place only when it restarts with pos_reset
   * - gather and FIFO write
     - constant
     - a fixed number of pos_clk cycles
   * - word FIFO crossing
     - 0 to 1 cycle
     - the write pointer is seen at the first proc_clk edge after it changes, or one edge later when the first synchronizer stage resolves late. Words come 10 ns apart against the 8.89 ns cycle, so every word is read in the cycle it appears and no backlog adds to it.

The stamps of one lock therefore spread over one cycle, and a relock after a position reset can move them by 0.84 cycles more. Against the testbench's latency, the mean of its first 32 stamps, a stamp deviates by at most 0.5 + 0.84 = 1.34 cycles, within the bound of two cycles of *Data path arithmetic*.

.. list-table:: pos_link ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - pos_clk, pos_reset
     - in
     - 1
     -
     - capture clock and its reset, through a reset copy of the link
   * - pos_bits
     - in
     - 4
     - pos_clk
     - lane i at 2i + 1 (earlier) and 2i
   * - proc_clk, proc_reset
     - in
     - 1
     -
     - processing clock and its reset
   * - tbase
     - in
     - 16
     - proc_clk
     - time base for the stamps
   * - sample_read, sample_data, sample_empty
     - in, out, out
     - 1, 72, 1
     - proc_clk
     - head of the sample FIFO, taken by ``pos_interp``
   * - locked, sample_overflow
     - out
     - 1
     - proc_clk
     - the link is locked, and a one-cycle pulse for a sample dropped for lack of room
   * - sample_crowded
     - out
     - 1
     - proc_clk
     - 448 samples or more wait in the FIFO, registered
   * - stat_addr, stat_data
     - in, out
     - 2, 32
     - proc_clk
     - POS_SAMPLES (0), POS_ERRORS (1) or POS_LOSSES (2), registered one cycle after stat_addr

A reset of either side restarts the word FIFO at both ends (*Clock-domain crossings*). While the FIFO restarts, and for a cycle after, the framer and its counters are held clear, so the link relocks from the hunt and a sample is never framed from words on both sides of the gap. A pos_clk reset alone therefore drops the lock, clears POS_SAMPLES, POS_ERRORS and POS_LOSSES without counting a loss, and leaves samples already in the sample FIFO to the interpolator. A proc_clk reset alone clears the framer, the counters and the sample FIFO with the rest of proc_clk, and the link then relocks from the hunt, within 43 sample periods (4.3 us) of the end of the reset.

Position queries
----------------

Each resampler asks ``pos_interp`` for the position of every line it takes from its FIFO, and has at most one
query outstanding.

.. list-table:: pos_interp query ports (per resampler b)
   :header-rows: 1

   * - port
     - dir (at pos_interp)
     - meaning
   * - query_valid[b], query_stamp[b] (16)
     - in
     - held until query_ready[b]
   * - query_ready[b]
     - out
     - one-cycle acknowledge, at most one resampler per cycle
   * - answer_valid[b]
     - out
     - one-cycle answer, queries answered one at a time in the order of their acknowledge
   * - answer_y (40), answer_x (26), answer_invalid
     - out
     - shared by all resamplers, qualified by answer_valid[b]
   * - y_now (40), position_invalid
     - out
     - position of a line stamped in the request cycle of the tick, and its POSITION_INVALID, changed only with
       line_tick
   * - y_now_fraction
     - out
     - y_now[15:0] is not zero, registered with y_now
   * - line_tick
     - out
     - one-cycle pulse in the cycle that y_now and position_invalid take a new value, once per 300 cycles

Position interpolator
---------------------

Each sample is converted as it leaves the sample FIFO, with one multiplier used four times, and its stamp is
extended to 32 bits against tbase. The converted sample is written into a history of 512 entries held in four
block RAMs as 1,024 words of 72 bits: entry i holds t and y in word 2i, and x, RG[g] of the gap to the sample
before it and the flag that g lies from 1 to 63 in word 2i + 1. The gap is taken to the last sample committed,
and RG[g] is read from a 64-entry table in a block RAM of its own. The run state is updated only after both words
are written, so a search never reads an entry that is being written.

Requests are acknowledged one per cycle, the lowest resampler first among those seen in the same cycle, into a
16-entry arrival queue. The time of the queue head, ``t = stamp - POS_LATENCY``, is computed while the line
before it is placed. Lines are placed one at a time. Registers describe the current run and the run before it:
first and newest stamp, the newest sample, the extrapolation velocity v and base y, R0 and t_z.

.. list-table:: Placement of one line
   :header-rows: 1

   * - line time t
     - action
   * - at or after the newest sample of a run that has not ended
     - waits for the next sample or for the loss, while the line-pitch ticks go on
   * - after the newest sample of an ended run, or between two runs
     - extrapolated (*Data path arithmetic*, Lost position link)
   * - inside the pair used last
     - interpolated from that pair
   * - elsewhere in a run
     - the pair is searched in the history, then interpolated

The window holds the newest 508 entries of the current and the previous run, and the window of a run is its
entries among them. After a START the window holds only the newest 252 entries at ``frame_load`` and those
committed since, so it grows by one entry with each commit until it holds 508 again (below). A commit writes the
entry 511 behind the newest sample, so the entries between the window and that one keep what a search reads
intact while samples are committed during the search.

A line is read first at a guessed pair. The guess counts back from the last sample of the line's run one entry
per 11.25 cycles, the 10 MS/s sample period, as ``(t_b - t) * 91 >> 10`` entries, where t_b is the newest sample
for a line of the current run and the last sample of the previous run for a line of that run. A line 5,751 cycles
or more behind t_b, and a guess outside the run's entries in the window, are read at the oldest entry of those
entries instead. The age is taken on 20 bits, so a line 2^19 cycles or more behind t_b is read at some other guess
and searched back to the oldest entry. The guess is formed from the time of the next job, for both runs at once on
a multiplier each, while the line before it is placed. The queue head is not taken before its guess is ready, five
cycles after its time, and that count starts again whenever the next job's time is another's (a tick or a waiting
line). A line that waited for its sample b is read first at the two newest entries. Both entries of the pair are read in six cycles, and the read checks the
guess. When t lies before the first entry, the search goes on backward from the entry before it down to the
oldest entry of the run in the window, and when t lies at or after the second entry, forward from the entry
after it up to the run's last entry, one entry per cycle, and the pair is then read again. A backward search
also ends at the first entry that it reads 507 or more entries behind the newest sample of that cycle.

A line that lies before every entry searched is answered with the y and x of the oldest entry searched, and
POSITION_INVALID is set. This holds for a line older than the window of its run, which is answered from the
first read without a search, for a line of the previous run when no entry of that run is left in the window,
and for a line before the first sample after reset. A line of the previous run that lies after its
last sample is extrapolated, and any other line of the previous run is interpolated by the rules of that run.

A run start pushes the run before the current one out of the window and the run registers, so a relock waits for
the lines that still need that run. These are the lines whose t lies before the first sample t_c of the current run
and which were received before the new run's first sample. The arrival queue keeps a flag with each line, set when
its stamp lies before ``t_c + POS_LATENCY`` on 16 bits, that is when its t lies before t_c, while the current run
is younger than 8,192 cycles of line time (``tbase - POS_LATENCY - t_c``), and on every line accepted in the five
cycles from a run start, before the comparison sees the new t_c.
Each resampler has a bit that is set when it asks an unflagged line and cleared at every run start. While the
current run is lost, a sample stamped after its loss is not read as long as a flagged line waits in the queue or,
with the run younger than 8,192 cycles, some resampler's bit is clear. A sample stamped at or before the loss is
read, and the loss is not taken while such a sample waits at the head of the FIFO, so every sample of the ended run
is committed. The wait opens on the first sample at the head that is known to be stamped after the loss, a cycle
after it reaches the head. Once it has opened, its stamp is kept, a line stamped at or after
it sets its resampler's bit and is not flagged, and the clear bits stop holding the samples once no resampler with
a clear bit has asked a line for three line-pitch ticks outside a frame change, because a resampler whose beamlet
is lost asks none. The samples are then read and the run starts. Lines placed during the wait are placed in the
ended run and the run before it, so a line whose t lies after the ended run's last sample is extrapolated, as any
line placed before a run starts is. A loss of the new run during the wait takes its stamp and keeps the wait, and
the new run starts with its loss seen, so its own samples are committed and the next run's wait for them. A second
loss ends the wait, and so does a sample FIFO of 448 samples or more (``sample_crowded``), which a wait reaches only
across STARTs closer than a hold. The run then starts before the lines it held, and such a line is answered from
the oldest entry of the run after its own, with POSITION_INVALID. The hold is registered, and a line entering the queue holds it for that cycle before its flag
is counted, so that the hold stays off the FIFO's fetch. The samples wait in the sample FIFO, and after the start they are committed one per nine cycles
against one per 11.25 arriving, so a lag of D cycles is cleared about 4 D cycles after the start, and a line of the
new run waits for its sample until then.

An interpolation leaves the pipeline after its last operands have gone into the multiply-accumulate units, and
its answer is formed three cycles later, while the next line is taken and its pair is read. A recovering line
whose pair is read forms SLEW_RATE min(t - t_c, 2^24 - 1) during the read, because R(t) depends only on the line's
time and its run, so it leaves the pipeline in the same way. A recovering line inside the pair used last forms that
product in its arithmetic ahead of dx f and is answered at the end of it.

The placement time of a line runs from the cycle in which it is taken from the arrival queue, or woken after
waiting for its sample b, to the cycle of its answer_valid. It depends on the path of the line and on the number
n of entries read by the search up to the one that decides it.

.. list-table:: Placement time of one line (proc_clk cycles)
   :header-rows: 1

   * - path
     - without recovery
     - recovering run
   * - no run yet
     - 4
     - 4
   * - inside the pair used last
     - 9
     - 13
   * - before the pair used last, which starts at the oldest entry
     - 10
     - 10
   * - extrapolated
     - 14
     - 14
   * - guessed pair, answered from the oldest entry
     - 11
     - 11
   * - guessed pair, interpolated
     - 16
     - 16
   * - n entries searched, answered from the oldest entry
     - 20 + n
     - 20 + n
   * - n entries searched, interpolated
     - 25 + n
     - 25 + n

A search reads at most 506 entries, because the guessed pair lies inside its run's entries in a window of 508.
Every line is therefore placed within 531 cycles (a line whose pair is found at the far end of its run's
entries). While the stage controller sends every sample, the guess lies within an entry or two of the pair.
A search of more than about 270 entries takes a guess that is that far off, with samples missing inside a run,
and a placement that then lasts more than a line pitch holds the waiting line-pitch request until the next
request replaces it.
Commits go on during a placement. The time that a line waits for its sample b, for the lines ahead of it in the
queue, for a line-pitch tick, for the start of a run and for a loss is not part of this bound. The bound is the
interpolator's; its answer reaches the strips a cycle later through the copy per group of four strips (*Signals
between units*).

The placement takes three 18 x 18 multipliers besides the one of the conversion. One forms e RG[g]. The two
others are serial multiply-accumulate units that build each wide product from 17-bit limbs, one diagonal of
partial products per shift: dy f and v min(t - t_b, 2^24 - 1) on the first, dx f and SLEW_RATE min(t - t_c,
2^24 - 1) on the second. Two more form the guesses of the queue head, one for each run, and the two of the
rewrite pipeline convert entries and the samples of a loss, eight in all.

Every multiplier of the unit, the conversion's included, is a signed MULT18X18D that holds its operand and product
registers, so a product is ready two cycles after its operands. The conversion presents its operands straight from
their selects, so its products keep their cycles. The multiplier of e RG[g] takes the registers of e and RG[g], and
the pair read leaves time for its product. A line inside the pair used last goes from the idle state straight to
the arithmetic, so while the sequencer is idle the multiplier takes e from the differences of the queue head and of
a waiting line to the first sample of the pair, registered while they wait. A tick always reads its pair. The
signed operands take 17 bits of an unsigned value, so the conversion adds the top bit of Y_SCALE or X_SCALE times
the whole difference with its offset, and e times the top four bits of RG[g] is added to the product of e RG[g].

Wide carry chains and their fan-out take separate cycles. The difference R0 - R(t) is registered before the borrow
that clears R(t) gates the term. A recovering line whose pair is read adds that term to the first sample of the
pair in the second cycle of the tail, and the interpolation term with the carry of a subtracted R(t) in the last.
A recovering line inside the pair used last adds the interpolation term first, and its y is written with its x in
the last cycle of its arithmetic. The clamp of dy is tested at the pair read and applied in the first cycle of the
arithmetic, and the result, base and operand registers are written from flags set a cycle ahead.

Every y answer leaves one 40-bit adder, whose operands are gated by the flags that select them: the placed base
and term, the first sample of the pair, and the interpolation term. The placed base of an interpolation is the sum
of the first sample of the pair and the same gated term, on an adder of its own. Each ten bits of the answer adder
take these selects and the write of answer_y from five flip-flops of their own, which load the next value of the
flags, so no select drives more than ten gates. Synthesis keeps the four groups apart. The unit testbench checks in every cycle that
each group equals the flags.

The sequencer's state and flags are reset by proc_reset. The data registers have no reset, and proc_reset is in
none of their enables. They can load while proc_reset is asserted, and each is written again before it is used,
so answer_y, answer_x, answer_invalid and the data of obs_sample and obs_locked can change during a reset while
answer_valid, obs_sample and obs_locked stay low.

When the link is declared lost, the unit reads the window sample, converts the raw y of b and w and the raw x of b
with the active settings, and divides one quotient bit per cycle, 57 cycles in all. At the first sample of the next
run it extrapolates the ended run to t_c for R0 and finds t_z by a 24-step division, about 40 cycles. Lines wait
during both.

Every position that a swath uses is in that swath's frame, the Y_ORIGIN, Y_SCALE, X_ORIGIN, X_SCALE and SLEW_RATE
that the register bank makes active at its START, whatever POS_LATENCY is. The raw y and x of every entry, x
sign-extended, are kept beside the history in two more block RAMs at the same addresses. The bank marks the cycle in
which START makes its settings active with ``frame_load``. From the next cycle on the unit takes no line and no
line-pitch tick until its window and run state are in the new frame, and a line or tick being placed at that cycle is
answered in the old frame. ``frame_load`` also cuts the window back to its newest 252 entries, so every older entry,
which is not converted again, leaves it. The count of the current run and the count of the window are cut as soon
as no commit is in flight, a few cycles later, because a run start copies its counts several cycles before the first
sample of the run is committed, and an entry committed meanwhile stays in the window with the 252. The window then
grows by one entry with each commit up to 508. The time t of the queue head and of a line that waits for its sample
b is formed when the line reaches the head of the queue, so a line that reached it before ``frame_load`` keeps the
POS_LATENCY of the swath before. Such a line reached its resampler before swath_start and enters no row of the new swath. Every sample
converted after ``frame_load`` is converted with the new settings.

The run state is taken again from raw samples that the unit keeps with each run, so it needs no entry of the
history and holds for any run length and any number of earlier losses. Each run has a slot of four 39-bit words in
a distributed RAM, four slots in all: the y of its first sample c, the y and the x of its newest sample (b once the
run has ended), written at every commit, and at its loss the y of the window sample w with the span t_b - t_w and
the flag that it lies from 1 to 1,023. A run starts in the slot after that of the run before it, so the previous
run and the run before that keep theirs.

Once the line being placed at ``frame_load`` is answered, the unit plans the jobs of the new frame from the runs that
exist, and it plans them again when a run starts before they are done, because the start moves every run one slot
back, and when another ``frame_load`` comes. The jobs run one at a time, in this order:

#. a current run that ended before ``frame_load`` takes its loss again;
#. when the previous run was itself recovering, the loss of the run before it is taken from that run's slot, and the
   previous run's R0 and t_z from its first sample, on the current run's registers, which are then copied;
#. the previous run's loss is taken from its slot, and the current run's R0 and t_z from the current run's first
   sample.

A loss of the current run and the first sample of a run go ahead of these jobs, and commits go on during the jobs of
earlier runs. Every loss, at any time, reads its words from the slot and converts them on the pipeline that rewrites
the entries (below), entered beside the raw history word, so a loss after ``frame_load`` is in the new frame. The
loss writes w and the span into the slot first. SLEW_RATE is taken into a register of the unit when the jobs are
planned, so a line placed across ``frame_load`` keeps the old rate with the old R0.

Last the entries that were in the window at ``frame_load`` are rewritten, oldest first, once the sample that was
converting at ``frame_load`` has been committed. They are the oldest entries of the window, at most 252 and one more
for each sample that was being committed or converted at ``frame_load``, so the rewrite takes the oldest 254 entries
of the window, or all of them while it holds fewer, and an entry of the new frame among them keeps its values. An
entry is read in the first two cycles of
every three, y then x, and written seven cycles after its read with the new y and x, keeping t, RG[g] and the gap
flag, and a commit is taken only in the third cycle of each three, so that its two writes fall between those of the
rewrite. 254 entries take 762 cycles. A loss of the link, or another ``frame_load``, stops the rewrite within eight
cycles. The loss is then taken, or the jobs planned again, and the rewrite starts again from the oldest entry, so the
first sample of a run waits at most about 70 cycles behind a loss. Jobs resume at most about 1,910 cycles after
``frame_load``: up to 531 for a line being placed, 57 for the loss of an ended run, about 100 for each of the two
earlier runs, twice when a run starts during the jobs with its own job of about 45 cycles, and 770 for the
rewrite. A loss during the rewrite adds about 65 cycles and the time the rewrite had taken.

A line asked after ``frame_load`` whose t lies within the newest 252 entries is inside the cut window, and it stays
inside until 256 more samples have been committed (508 less 252), 2,880 cycles at 10 MS/s. Each resampler has one
query outstanding, so at most 15 lines and a tick are placed ahead of it once jobs resume, about 16 x 20 = 320 cycles
while their guesses hold.

.. list-table:: Answer of a line asked after ``frame_load`` (proc_clk cycles from ``frame_load``)
   :header-rows: 1

   * - case
     - hold
     - answered within
     - samples committed
   * - no loss during the hold
     - 1,910
     - 2,230
     - about 199 of 256
   * - a loss during the rewrite
     - 1,910 + 65 + up to 770
     - 3,065
     - about 269 of 256

The link stays lost for at least four sample periods, in which nothing is committed. The second case therefore fits
only when the loss came no later than about 630 cycles into the rewrite, or when the other terms stay below their
bounds by about 140 cycles together, as they do when the line being placed at ``frame_load`` is found within
about 360 entries of its guess. With every term at its bound together (a line searched through the whole window at
``frame_load``, two recovering runs taken again with a relock during the jobs, and a loss at the end of the
rewrite) the line can leave the window before its answer and is answered from the oldest entry with
POSITION_INVALID.

The window holds only the current and the previous run. A line of the previous run that waits through a relock
during the hold lies in a run that is no longer kept when it is placed, and it is answered from the oldest entry of
the previous run with POSITION_INVALID, however young it is.

A reset of the position domain drops the lock while the last sample taken before it may still be in the
converter. The loss therefore starts only when no sample stamped before the loss is being converted or waits to
be committed, and such a sample is committed to the ending run. No sample is committed while the loss is
worked out. A sample stamped before the loss that is converted only after the run has ended is dropped, so it
neither joins the ended run nor starts the next one, and the gap of the next sample is taken to the last sample
committed.

In the unit testbench, sixteen resamplers with a line every 286 cycles (+5 %) get every answer within 204
cycles of the query. Sixteen resamplers that each ask again at once after an answer get one answer per 12.55
cycles for lines 60 to 120 cycles old and per 13.04 cycles for lines 60 to 2,460 cycles old, against the
testbench's bound of 16. Sixteen lines per 300-cycle pitch need one answer per 18.75 cycles, and the margin drains
a backlog after a stall.

The unit testbench also places lines one at a time after a run of 533 samples: 39 lines from 100 to 30,000 cycles
old, among them the ages of 3,276 to 4,097 cycles, the ages of 5,700 to 5,800 cycles at the edge of the window and
where the guess reaches 511 entries, and the ages around 8,192 cycles where the guess's operand overflows, then 40
lines of random age between 2,800 and 4,200 cycles and 40 between 5,400 and 6,400 cycles, and after a loss and 133
samples of the next run, 15 lines of the previous run from 1,600 to 8,000 cycles old. The check takes as the oldest
entry reached the entry 507 behind the newest sample in any cycle of the placement, the oldest entry that the last
START kept, or the first of the run. A line older than it must be answered with its y and x and POSITION_INVALID,
within 11 cycles in the current run, and every line is held to 531 cycles from its take off the arrival queue to its
answer. While these lines are placed, line ticks may lie from 1 to 831 cycles apart, because a tick waits for the
line being placed.

The testbench also changes the settings seven times without a reset while lines go on at a POS_LATENCY of 2,700
cycles, so that the lines placed after a change lie before it, between samples converted before it: Y_ORIGIN alone in
a run whose window is full, Y_SCALE, X_ORIGIN and X_SCALE together, SLEW_RATE, Y_SCALE and X_ORIGIN 178 samples after
a relock, with lines in the previous run's extrapolation and in the recovery, twice while the link is lost, the
second time with the link back 400 cycles after the change, during the rewrite, then a loss 45 cycles after a change
in a run that relocked 170 samples before it, while the run before is taken again, and a loss with a sample still
converting just after a change in the first run of a section. Three more sections relock around a change: a change
50 samples after a second relock, the run between the two losses still recovering when it was lost; a relock at the
change after a 1,600-cycle loss with sixteen resamplers asking at the line rate; and 21 sections after a reset each,
in which the first sample of the run after a second loss is committed from 10 cycles before to 10 cycles after the
change. The check converts every sample with the new settings and derives the runs, R0, t_z and the velocities
again. It takes the old frame only for an answer or tick within 536 cycles of the change, holds the first answer of
a line asked after the change to 1,650 cycles, below the bound derived above because no section has a long search
under way at a change, and lets the tick gap across a change reach a line pitch plus 1,650 cycles. At the line rate, from 7,000 cycles after the change no line may wait 1,650 cycles or more, every line asked
from then on is answered within a line pitch, and no line whose t lies in the window a line pitch after its query
is answered from the oldest entry.

A further section changes the settings twice in a locked run of more than 508 samples, at a POS_LATENCY of 2,700 cycles
with sixteen resamplers asking at the line rate, so that the lines asked from the change on lie about 240 entries
behind the newest sample and wait through the whole hold. One more line of each resampler, added at the change, lies
up to 253 entries back. The second change comes with a loss of the link 300 cycles after it, during the rewrite, and
a relock 22 cycles later. Every line asked from the change on whose t lies within the newest 252 entries when it is
asked must equal the model's placement in the new frame exactly. The testbench queues the lines of a resampler
behind its own earlier ones and asks for the next line as soon as the last one is acknowledged, so its lines wait
longer than with one query outstanding.

Two more sections relock the link 1,000 and 2,000 cycles before a change of the settings, at a POS_LATENCY of 2,700
cycles with sixteen resamplers asking at the line rate, and lose it again about 150 cycles into the rewrite, with
samples back 120 cycles later. The lines taken around the change lie in the run before the first relock and wait
through the second. The window of a line is fixed when the unit takes it (query_ready). It holds the current run,
the newest one whose first sample has reached the head of the sample FIFO by then, and the run before it. A line
whose t lies in either must be placed by the rules of that run, whatever runs start before its answer, and a line of
an older run may also be answered from the oldest entry of a later run in the window, with POSITION_INVALID. A line
taken within two cycles of the arrival of a first sample is held to what both windows keep. The arrival queue is
full during the hold, so most lines asked meanwhile are taken only after the hold and see the later window. The
testbench's sample FIFO holds 512 samples, and a sample pushed into a full FIFO fails the run.

Twelve sections take the cases of the relock wait's review (*Design review*, J1 to J9): a run 12,000 and 3,000
cycles old lost with lines queued and two runs started, the new run lost during its wait, a run lost while the
samples of its wait are still queued, a sample stamped before the loss reaching the FIFO head late, lines before
the first sample after power-up, a line taken from one cycle before to five after a run start, a START in an old
run with two relocks in its hold, a START with a relock in the hold and the new run lost in its wait, a relock in
the hold at POS_LATENCY -14, and STARTs 900 cycles apart during a wait. In each, every pushed sample must be
committed in order, with only the testbench's late sample dropped, every run must start once with its first
sample at the FIFO head, every line of a run that its window kept must be placed by that run, no control output
may be unknown after reset, and each section must reach its own case. A loss that waits for the queued samples of
its run takes no tick, so that section allows ticks up to three line pitches apart, and STARTs closer than a hold,
or a run started in the hold, are held to the bounds of the hold above. The latency of the new run's lines at
POS_LATENCY -14 is reported and not bounded.

Last, three sections after a reset each, at a POS_LATENCY of +1,500, +2,700 and -14 cycles with lines of every
resampler, check y_now before the first sample and with t_now before it, inside the run, across a loss of 600
cycles with t_now inside the ended run and one of 3,300 cycles with t_now after it, between the runs and in the
recovery after each relock. The check takes the newest sample and whether the run had ended from the cycle in
which the tick was taken, requires the newest sample to be the last one committed by then, and holds each tick to
the answer of a line at t_now, under the same window rule, or to the newest pair as above. It requires every path
that the latency allows to be reached.

Line-pitch tick
---------------

A counter started by proc_reset requests a new y_now every 300 cycles and records ``t_now = tbase -
POS_LATENCY`` of the request cycle, the time of a line stamped in that cycle. The request is served before the
next line, and y_now is placed at t_now as that line would be, on the same path and with its POSITION_INVALID
(*Placement of one line* above), whether t_now lies inside the run, in the previous run, in a recovery or after
an ended run. A tick never waits for a sample. When t_now lies at or after the first sample of the newest pair of
a run that has not ended, y_now is the interpolation of that pair, less R(t_now) in a recovering run, with f
saturating at 65,535 beyond t_b, and a run of one sample gives that sample's y with position_invalid set. Before
the first sample is committed, and for a t_now before the first sample after reset while the first run is still
the current one, y_now is 0 and position_invalid is set. Once a later run has started, a t_now before every entry
kept is answered from the oldest entry of the previous run with position_invalid set, as a line would be.

The tick forms the guess of its pair on the two multipliers of the queue head's guess in the four cycles after
its request, and it is taken once the guess is ready. The queue head's guess is then formed again, which the head
waits for as before. A tick inside the pair used last reads the pair again, so it is placed in 16 cycles, in a
recovering run as well. A tick before the first sample writes its zero in the cycle after DECIDE, so no tick is
taken in the cycle after an interpolation has left its last steps to the tail.

A tick waits up to 531 cycles for the line being placed and is then placed in 4 to 531 cycles as a line is, so line
ticks lie 300 plus or minus 1,062 cycles apart. The guess mostly finds the pair or its neighbour, and in the unit
testbench every tick is placed within 30 cycles of its take. Unless a loss, the start of a run, the jobs of a new
frame or a placement longer than a line pitch come first, a tick is taken within 300 cycles of its request, before
the next request, so the requests stay exactly 300 cycles apart. A placement takes longer than a line pitch only
when its guess is more than about 270 entries off, which needs samples missing inside a run, and the next request
then replaces the waiting one, so that tick is lost.

Halo entries
------------

A halo entry holds a head word (a 2-bit row tag, the written and no-data marks, dx8 and the row flags) and six along pixels, one pixel to a word with its bad bit, the pixel nearest the seam first. The non-owner writes an entry for every row it completes, filled rows with the no-data mark and no pixels, so slot r mod 64 holds row r or row r - 64 and bits 7 to 6 of the row tell them apart (*Resources and area*, Halo slots). ``seam_store`` s joins segments s and s + 1 and has one write port (the non-owner) and one read port (the owner), both in proc_clk. It is one EBR organised as 1,024 words of 18 bits: RT[h] at address h for h = 64 to 512, and word w of slot s at 512 + 64 w + s for w = 1 to 7, the head word at w = 1. The layout and the timing are in *Correction and resampler*.

Swath buffer ports
------------------

Each resampler has three write ports into the buffer: its own segment, the left neighbour's segment (the three columns 125 to 127 of segment b - 1, used when b owns seam b - 1) and the right neighbour's segment (columns 0 to 2 of segment b + 1, used when b owns seam b). A write carries the row slot (row mod 64), the column and the eight-bit pixel, and waits for ready. The buffer computes the parity. The own port has a queue of four writes and a seam port a single register, and each shows ready low while it is full. A seam writer therefore writes at most every second cycle, which is also the pixel rate of the resampler. A resampler publishes row r (raises its published tag to r + 1) only after every write of row r has been accepted and the buffer holds none of its writes outside the block RAM, which the buffer reports per resampler (write_idle[b]). write_idle[b] is low from the cycle after an accepted write until that write is in the RAM.

.. list-table:: swath_buffer ports (b is the resampler, s the transmit side)
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - own_valid[b], own_slot (6), own_column (7), own_pixel (8), own_ready[b]
     - in, out
     - proc_clk
     - write into segment b
   * - left_* and right_*, the same fields
     - in, out
     - proc_clk
     - write into segment b - 1 (columns 125 to 127) or b + 1 (columns 0 to 2)
   * - write_idle[b]
     - out
     - proc_clk
     - no write of resampler b is waiting in a queue, a seam register or the write stage
   * - flag_valid[b], flag_slot (6), flags (3)
     - in
     - proc_clk
     - own flags of a row (SEGMENT_INVALID, POSITION_INVALID, SHIFT_CLAMPED)
   * - seam_flag_valid[s], seam_flag_slot (6), seam_degraded[s]
     - in
     - proc_clk
     - SEAM_DEGRADED of seam s, written by its owner
   * - published (16 x 8)
     - in
     - proc_clk
     - tag of each resampler's published row, rows below it are finished
   * - swath_start, swath_run, swath_rows (24)
     - in
     - proc_clk
     - swath control from the register bank
   * - completion (24)
     - out
     - proc_clk
     - completion counter C, read as COMPLETION
   * - free_pointer (24)
     - out
     - proc_clk
     - the lower free pointer F of the two sides, for the start limit
   * - swath_sent, tx_in_reset (2), rows_dropped (2 x 32)
     - out
     - proc_clk
     - end of the swath, STATUS bits 6 and 7, ROWS_DROPPED_L and ROWS_DROPPED_R
   * - tx_reset (2), tx_run (2), tx_completion (2 x 24), tx_completion_valid (2), tx_follow (2), tx_hold_request (2)
     - in, out
     - tx_clk[s]
     - reset of each side and the levels and pointer that cross into it
   * - hold_run (2)
     - out
     - proc_clk
     - swath_run as it was when the side's load was requested, held with the request
   * - tx_free (2 x 24), tx_free_hold (2), tx_resetting (2), tx_loaded (2)
     - in
     - tx_clk[s]
     - free pointer of each side and its state
   * - read_slot (2 x 6), read_column (2 x 7)
     - in
     - tx_clk[s]
     - read address of each side
   * - read_data (16 x 9), read_flags (16 x 5)
     - out
     - tx_clk[s]
     - pixel with parity five cycles after the address, and the flag bits of the slot two cycles after it

.. list-table:: Flag tables (64 slots each)
   :header-rows: 1

   * - table
     - bits
     - written by
   * - own, one per segment
     - SEGMENT_INVALID, POSITION_INVALID, SHIFT_CLAMPED
     - the segment's own resampler, once per row, before it publishes
   * - seam, one per seam (seam 7 has a copy on each side)
     - SEAM_DEGRADED
     - the owner of the seam

A packet's SEAM_DEGRADED is the OR of the tables of the segment's two seams, and its PARITY_ERROR comes from the framer. Each side has one read port into the buffer, addressed by slot and column, that returns the pixels of its eight segments together four tx_clk cycles later. The three banks of a segment that the slot does not address clear their outputs (RSTB of the DP16KD), so the segment combines its four banks by OR. The clear also blanks the read in progress, so the first word read after a change of slot is zero. A side changes its slot only when a packet starts, while it reads columns 126 and 127, which that packet does not send.

Pointers
--------

Every resampler publishes an 8-bit tag P_b (rows below it are finished). The completion counter C is 24 bits wide and advances by one when every published tag lies ahead of C's tag, their difference modulo 256 read as a signed number and greater than zero. The test is registered twice, so C waits two cycles after each step and advances at most once every three proc_clk cycles. C stays the minimum of the published rows and returns to zero at swath start.

Each transmit side keeps a 24-bit free pointer F (rows below it are sent or dropped) and returns it to proc_clk as a Gray code. F steps in the cycle after a row's closing edge (*Interface*, Resets), from a flag that the side registers at that edge. The flag, F, and F's value copy and Gray register carry no reset and start at zero with the configuration, so the side's reset leaves F at the last row freed and never stops a step that the closing edge has started. F's crossing restarts with a proc_clk reset and under the hold of a load, never with the side's reset, so proc_clk keeps seeing the side's last freed row while the side is in reset. The buffer sends the lower of the two free pointers to the core, which broadcasts the start limit min(F + 64, SWATH_ROWS) as a tag, and a resampler may start row r only when r lies behind it (*Resources and area*). Row r occupies slot r mod 64, which is bank r mod 4 of its segment at address 128 ((r div 4) mod 16) + c. Row numbers count from the swath start.

Each side receives its own 24-bit Gray copy of C. The copy steps by one per proc_clk cycle until it reaches C, and the side sends a row once the copy is above it. The side decodes the copy in two tx_clk cycles after its synchronizer, first within each group of eight bits and then across the groups, and its valid flag waits for the same two cycles. In proc_clk the buffer keeps a mode per side:

.. list-table:: Pointer exchange modes
   :header-rows: 1

   * - mode
     - freed rows of the side
     - the copy of C
     - leaves when
   * - COPY
     - the crossed free pointer, or its last value while the crossing restarts
     - follows C
     - ten cycles after the side is first seen in reset (FOLLOW), or a swath starts and the side has no load pending (HOLD)
   * - FOLLOW
     - the copy of C, so the writers never wait for the side
     - starts at the freed rows, which are then the side's last freed row, and follows C, and each step counts one dropped row
     - the side is seen out of reset and no swath is starting (HOLD)
   * - HOLD
     - the copy of C
     - stands still
     - the side has loaded and its crossed free pointer equals the copy, or a swath has started meanwhile (COPY), or the side is seen in reset (FOLLOW)

The ten cycles in COPY after the reset is seen let the crossed free pointer catch up. When a row's closing edge comes just before the reset asserts, F steps at most one tx_clk cycle after the reset, and the step reaches the freed rows at most three tx_clk and five proc_clk cycles after the reset asserts: F, its value copy and its Gray register in tx_clk, then two synchronizer stages, a cycle of late resolution, the decode and the freed rows in proc_clk. That is 3 x 8 + 5 x 8.889 = 68.4 ns, or 7.7 proc_clk cycles. proc_clk sees the reset one cycle after it asserts at the earliest and enters FOLLOW ten cycles after that, at least 11 cycles (97.8 ns) after the reset asserts, which leaves 3.3 cycles (29.3 ns) of margin. FOLLOW therefore starts at the side's last freed row and counts exactly the rows that the side did not send. The exchange model of *Protocol models* enters FOLLOW once the crossed free pointer equals the side's, so only this count covers the wait, and the swath buffer testbench checks it (case 8 of *Protocol models*, Tests). The freed rows take no value below the last in that time, so the lower free pointer never falls within a swath. FOLLOW and HOLD are registered in proc_clk before their synchronizers, and HOLD reaches the side one cycle after the Gray register has taken the frozen copy. A side that sees HOLD waits three more tx_clk cycles, then loads its free pointer and its row counter from the crossed copy, all 24 bits, together with swath_rows and hold_run. Both Gray pointers move by one step at a time except under the hold input of their synchronizer: the copy of C jumps at swath start and when its side enters FOLLOW, and the free pointer when the side loads. While a crossing restarts, its far end shows no valid value.

Transmit side ports
-------------------

Every port of ``tx_side`` is in its own tx_clk. The inputs that come from proc_clk arrive through the synchronizers of the swath buffer, except hold_run and swath_rows, which stay still while the load is requested.

.. list-table:: tx_side ports
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - clk, reset
     - in
     - tx_clk and tx_reset of the side
   * - run
     - in
     - swath_run after its synchronizer, lanes fall idle within a byte when it falls
   * - completion (24), completion_valid
     - in
     - the crossed copy of C, valid once its crossing has restarted
   * - follow, hold_request
     - in
     - the FOLLOW and HOLD levels of the side's mode
   * - hold_run, swath_rows (24)
     - in
     - loaded with the free pointer
   * - free (24), free_hold
     - out
     - free pointer, kept through the side's reset, and the hold input of its synchronizer, high in the cycle after a load
   * - resetting, loaded
     - out
     - the side has left reset once proc_clk follows it, and has loaded
   * - read_slot (6), read_column (7), read_data (8 x 9), read_flags (8 x 5)
     - out, in
     - read port into the buffer
   * - bits (32)
     - out
     - four bits per lane and cycle, bit 4b + 3 first
   * - stat_addr, stat_data (32)
     - in, out
     - ROWS_SENT (0) or PARITY_ERRORS (1), for the register handshake

The lane framers of a side run one tx_clk cycle behind its byte sequencer. A framer registers the header, pixel or flag byte in the first cycle of the byte and shifts it by four bits for the second, and after the flag byte its CRC register shifts out four bits per cycle in the same way, so each nibble on ``bits`` comes from a register through one level of logic. The buffer word and the flags are still taken at the sequencer's byte boundary, so the read timing above is unchanged.

Observation signals
-------------------

The top-level testbench records the decisions that depend on clock phases through these signals, by hierarchical reference, and gives them to the reference model. Each is a one-cycle pulse in proc_clk with its values.

.. list-table:: Observation signals
   :header-rows: 1

   * - unit
     - pulse
     - values
   * - resampler (instance ``resampler_b`` inside the core generate block ``beamlet[b]``)
     - obs_line
     - obs_line_stamp[31:0] (extended stamp), obs_line_number[9:0], obs_line_crc_ok, obs_line_first
   * - resampler
     - obs_row
     - obs_row_number[23:0], obs_row_fill (1 when the row was written in fill mode)
   * - pos_interp (instance ``pos_interp_0``)
     - obs_sample
     - obs_sample_stamp[31:0], obs_sample_counter[3:0], obs_sample_y[27:0], obs_sample_x[23:0]
   * - pos_interp
     - obs_locked
     - obs_locked_stamp[31:0] (the sample stamp t_c at which the link counts as locked again)
