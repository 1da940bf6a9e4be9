Resources and area
==================

Releases 1.0 and 1.1 were held to 56,000 TRELLIS_COMB (LUT4, carry and distributed RAM cells as nextpnr counts
them), 67 % of the device, and netlist Z20 packs into 55,824. Release 1.2 is held to 60,000 TRELLIS_COMB (72 %,
a fill at which the device routes and closes), 190 DP16KD and 156 MULT18X18D, and CI's pack check fails above
these figures. Bad-column substitution has two budgets of its own. Each resampler grows by less than a tenth of
its release 1.1 figure out of context, 1,975 TRELLIS_COMB, so by at most 197 cells and 3,152 for all sixteen,
and every cell that the change adds to a strip counts, the map's storage and write path included. The register
bank's share of the change (its decode, the storage of the written maps for read-back and their copy to the
strips) is at most 400 TRELLIS_COMB, measured apart. 55,824 + 3,152 + 400 = 59,376 leaves 624 cells for the
fixes of the open defects outside the strips. Each unit is held to its own budget out of context, with timing a
third above its clock on four seeds, and the whole-design figure decides.

.. list-table:: Unit budgets
   :header-rows: 1

   * - unit
     - TRELLIS_COMB
     - block RAM
     - clock, out of context
   * - resampler, each of 16
     - 2,000 (release 1.2: 2,172)
     - 5
     - 150 MHz
   * - receive side, each of 2 (8 links and line FIFOs)
     - 4,000
     - 8
     - 167 MHz
   * - position receiver, link and interpolator
     - 3,300
     - 3
     - 150 MHz (proc_clk part)
   * - swath buffer
     - 4,500
     - 64 and flag tables
     - 150 MHz
   * - register bus, counters, link health
     - 2,200 (release 1.2: and 400 for the bad-column maps)
     - 2 (release 1.2: 4)
     - 150 MHz
   * - transmit sides, both
     - 1,600
     - 8
     - 167 MHz
   * - host port
     - 3,600
     - 4
     - 167 MHz
   * - seam stores, clocks, resets, top
     - 800
     - 15
     -
   * - total
     - 56,000 (release 1.2: 60,000)
     - at most 190 of 208
     -

Multipliers stay within the device's 156 MULT18X18D.

Row tags
--------

The 24-bit row number is kept in two places only: the swath buffer's completion counter and the transmit sides'
row counters. Everywhere else a row is carried as an 8-bit tag, the row number modulo 256, and two tags are
compared by their difference taken modulo 256 and read as a signed number. The comparison is exact while the two
rows lie less than 128 apart.

Inside a resampler the row is kept modulo 1,024, because its positions are compared as Q10.16 values (below),
and its pointers are the lower 8 bits of that row. Every row in flight lies in the window from the lower free pointer F to F + 64, because no resampler starts a
row at or above F + 64 and no row below F is needed again. Every published pointer, every next-row pointer and
every row that a resampler holds lies in that window, so any two of them differ by at most 64. The halo slot of
row r (below) holds r or r - 64, which differ in bit 6 of the tag.

Positions inside a resampler are compared as Q10.16 values, y modulo 1,024 rows, because every line that a
resampler compares with its current row lies within 2 + 50.5 + 64 rows of it (the history's lead, the largest
stagger in lines at -5 %, and the buffer window), well inside the 512 rows that a signed 26-bit difference
resolves. A jump of the position by 512 rows or more within one line can only follow a change of Y_ORIGIN or
Y_SCALE during a swath, which the shadow registers forbid.

The completion pointer C advances by one row whenever every published tag lies ahead of C's tag, so C is still
the minimum of the sixteen published rows and still moves one row at a time. It crosses into each transmit
side as a full 24-bit Gray pointer, so a transmit side that leaves reset labels its rows from C itself.

Central row progress and fill pacing
------------------------------------

The core keeps one more counter like C, the live floor L: it advances whenever every live resampler's published
tag lies ahead of L's tag, and while no resampler is live it is loaded from C. L, a flag that at least one
resampler is live, a fill tick and the start limit are registered in the core and broadcast to all sixteen
resamplers through one more register stage on each side of the die. No resampler scans the pointers of the
others.

The start limit is min(F + 64, SWATH_ROWS), the lower free pointer F plus the buffer depth, or the end of the
swath, sent as a tag. A resampler starts row r only when r lies behind it.

The fill tick pulses once every 256 proc_clk cycles. A lane packet with its idle byte is 1,096 bits, 2.192 us or
246.6 proc_clk cycles, so a catch-up at one row per tick never outruns the lanes.

A resampler whose link is down fills row r by these rules:

#. for the first 100 line times of the loss (100 line-pitch ticks of the position unit, below), when its own
   position has passed r, that is when y_now less its stagger, in rows, exceeds r + 2;
#. after that, at the first fill tick at which r lies behind L or its own position has passed r.

Rule 1 keeps a beamlet whose link relocks within the requirement's 100 line times close to its own lines, so its
rows are computed again within 50.5 line times of relock. Rule 2 lets a laggard that stays lost catch up to the
live resamplers one row per tick, which the lanes absorb, and then follow L within one tick. A lost leader stays
paced by its own position, because L never passes it. While no resampler is live L equals C, which no lost
resampler's row lies behind, so only the own position paces the fill. The latency bound of 20 us is measured from
a row's last contributing line as the requirement states, so a lost stagger-48 laggard makes rows late (see
*Design review*, A1 and A6, for the arithmetic).

A filled row writes FILL_VALUE into the segment's own columns, except the seam zones that neighbours own, at one
column per cycle (122 to 128 cycles) with no along pass. An owner that fills a row still computes the neighbour
zones of the seams it owns: the weight engine builds the neighbour's own set and the across pass filters those
three or six columns from the halo entry, as *Data path arithmetic* says for an owner in fill mode.

Position broadcast
------------------

Once per line pitch (300 proc_clk cycles) the position unit places y_now, the position of a line stamped in that
cycle, whether or not a line has asked for its position, and broadcasts it with a line-pitch tick. A lost resampler
is therefore paced by where its own lines would lie at any POS_LATENCY, and it keeps filling when every link is
down. Line queries are served in arrival order, one at a time, and the sample history lives in block RAM.

Across weights per row
----------------------

The across pass computes no weight per pixel. At the start of each row a serial weight engine builds the weight
sets that the row needs into a double-buffered weight memory (a distributed RAM of two halves of 24 words):

* the interior set, the four cubic weights of the own phase, for every column whose taps all lie in the own
  segment,
* for each seam zone that the resampler owns, the set of each of its (up to twelve) seam-zone columns, with each
  tap weighted at its true distance (*Data path arithmetic*, Seam zones) and the set normalised to a sum of
  exactly 4,096.

Within one seam only two phases occur, the own segment's and the neighbour's, so the engine reads the cubic table
twice per seam. Normalisation uses the seam reciprocal table in the seam store (two reads per column) and the
resampler's sixth multiplier, one product per tap. The largest weight of a set takes 4,096 minus the others, so a
flat field stays exactly flat across every seam. The across pass then reads one set per column by its column
class and multiplies four taps in two cycles, with no selection and no normalisation stage. The arithmetic is
given once, in *Data path arithmetic*, and the model follows it.

The engine writes the sets of row r + 1 only after the across pass of row r - 1, which used the same half of the
weight memory, has finished. The engine needs the neighbour's dx8 of row r. The non-owner writes the dx8 and flag word of its halo entry,
with the tag, when its along pass starts row r, and the pixel words when they are complete. The owner starts the
engine when that word is tagged r, or at once with the own set when the neighbour is not live, so in the tie of
two equal staggers the weights are ready long before the owner's along pass ends. The owner rule for the
pixels is unchanged.

Halo slots
----------

A non-owner writes its halo slot for every row it completes, filled rows included. A filled row's entry carries
the tag and a no-data mark, so a slot never holds an entry one wrap old after a short loss and relock. The slot
of row r then holds row r or row r - 64, and the tag is bits 7 to 6 of the row with the written and no-data
marks.

Bad-column maps
---------------

The register bank keeps the written maps in two block RAMs, one for each half of the die, and each strip keeps
its map in force in a distributed RAM of 16 words of 8 bits, which a copy of 32 cycles fills after START
(*Registers*, Bad-column maps). The other ways of holding the maps cost more cells or longer paths:

* Sixteen maps in flip-flops in the bank, with a read-back choice of 64 words, take about 1,152 cells before
  their decode (*Design review*, D5), three times the bank's share.
* Strips that read a shared RAM each need the bit of their own column at their own time. One RAM port cannot
  serve sixteen strips, and every read would cross the die.
* A map in flip-flops in each strip needs a 128-to-1 choice, about 70 cells, which every strip pays.

The strip's RAM takes two TRELLIS_DPR16X4 and its read choice of eight to one, about 16 cells of the strip's 197.
The copy carries four lanes of 14 bits a half (a byte, its strip word, the strip of the pair and a valid bit)
through a kept register per half of the die and a kept stage per pair of strips, as the settings' writes do, so no
net of it spans the die. Four lanes make the copy short enough that a map access held by it still completes
within the bus's 65 cycles, where one byte a cycle would take 128 cycles. The strips pay nothing for the lanes,
because each strip still takes one byte a cycle. The lanes' timing is relaxed besides, because a strip reads its
map more than 400 cycles after START. Each half's RAM lies
towards its own strips, and the bank reaches the far one for writes and read-back through one register at each
end, as it reaches the counter unit's RAM. The bank's share is the decode, the two RAMs' address, byte enable and
enable logic, the copy counter, the hold of a map access during the copy and the clear, the byte choice of a write,
the lane choice and gathering of a read, and the read path into the answer word. It is the
difference of the bank's out-of-context figures before and after the change, 307 TRELLIS_COMB
against the 400 allowed.

Tables in block RAM
-------------------

The cubic table is held in one DP16KD per resampler in true dual-port mode, which is at most 18 bits wide per
port. Phase p takes words 2p and 2p + 1: W0 and W3 as 10-bit signed values and W2 as 13 bits, 33 bits in all, and
W1 is formed by subtraction. Port A serves the along pass, which reads the two words of a phase over the two
cycles of a pixel. Port B serves the weight engine, which reads single tap weights from words 256 to 511 of the
same block. The seam store holds RT[h] at address h and the halo words at 512 + 64 w + s (word w = 1 to 7 of
slot s: a head word with the tag, marks and dx8, then one pixel per word). The seam reciprocal table stays in the spare words of each seam store.

Counters
--------

Each link keeps its four event counters 4 bits wide in rx_clk, with no reset. The counter unit in proc_clk reads
the same link of both sides at once through one handshake per side, adds the difference since its last read to a
32-bit counter held in one block RAM (one adder for both sides), and serves register reads from that RAM. A link
is read at least once every 417 rx_clk cycles, and the fastest event, one line per about 330 rx_clk cycles,
needs 15 lines (about 4,980 cycles) to wrap a 4-bit counter, a margin of twelve. Because the narrow counters
carry no reset, the unit's last reads stay valid across a receive reset or a stopped clock, and no event is lost
or counted twice. The 32-bit counters are cleared by a proc_clk reset only, and while a side is in reset its
counters read as their last accumulated value.

Registers and data
------------------

Data registers carry no reset. Pipeline stages are added only where a timing report names the path.

Carry chains
------------

nextpnr-ecp5 puts a feed-in CCU2C (two cells) in front of every carry chain whose carry input is connected,
constant or not, and a feed-out CCU2C behind every chain whose last carry output is connected, loaded or not.
synth_ecp5 connects both on every chain, so each adder cost four cells more than its width. The flow removes both
where the logic does not need them:

* Adders with a constant carry-in are mapped by ``flow/cells/carry_map.v``. The low half of the first CCU2C
  generates the carry: its LUT4 is 0, so the half passes on its LUT2 whatever comes in on the carry wire. At odd
  widths the LUT2 holds the constant carry-in and the sum moves up by one half, which fills the top half that
  the standard mapping leaves empty. At even widths with a constant BI the LUT2 forms the carry out of bit 0 from
  the two operand bits, and bit 0 of the sum becomes a LUT.
* ``flow/carry_trim.py`` opens, in the JSON netlist, every COUT with no load and the carry-in of every CCU2C whose
  low half ignores it and whose low sum is not read.

An adder of n bits then costs n cells, or n + 1 at even widths. ``tests/unit/flow/test_carry.py`` proves the
mapped and trimmed adders, subtracters, counters and comparisons of 5 to 13 bits equal to their RTL with the
opened carry-ins left free, and shows the proof failing for a wrong generated carry and for a carry-in opened
while still read.

Flip-flop control sets
----------------------

nextpnr places the eight flip-flops of a tile on one clock and one LSR net. A synchronous set or reset that
drives only a few flip-flops therefore needs tiles of its own, and in the full die the placer found them only far
away: 399 flip-flops had an LSR net of their own, and some sat more than 100 tiles from their logic, on the
worst paths of the receive, transmit and host clocks. ``flow/map_ecp5.ys`` runs synth_ecp5's flip-flop mapping
with ``-minsrst 8``, so a synchronous set or reset shared by fewer than eight flip-flops goes into the D logic.
That cost 281 cells on the whole design and cut the control sets from 1,176 to 483 (``runs/full-fourth``).

Floorplan
---------

Each beamlet has a vertical strip of the die, one sixteenth of its width, beamlet 0 on the left. The block RAMs
and multipliers of a beamlet are fixed in its strip, so that its lines come in at the top, its rows leave at the
bottom and the seam between two neighbours lies at the edge of their strips. The other units' block RAMs and
multipliers are placed freely.

.. list-table:: Sites of a beamlet's block RAMs and multipliers
   :header-rows: 1

   * - row of sites
     - cells of beamlet b
   * - multipliers, Y10
     - intake
   * - block RAM, Y22
     - line FIFO, both history copies
   * - multipliers, Y34
     - along pass (two)
   * - block RAM, Y46
     - weight table, halo store of seam b
   * - multipliers, Y58
     - across pass (two), seam unit
   * - block RAM, Y70
     - both row buffer copies, bank 0 of swath buffer segment b
   * - block RAM, Y82
     - banks 1 to 3 of swath buffer segment b

Without the floorplan the placer spread a resampler's block RAMs over the die, and router2 did not converge on
any placement. The resamplers are flattened into the core in synthesis, which merges alike registers of all
sixteen. The registers that follow the broadcast inputs are kept apart (the reset copies, the copies of the swath
pulses, the local settings, the held position answers, the seen flags and row counts), because merged they fed
every strip from one point, and the swath clear alone drove some 3,000 flip-flops. Kept as a level of hierarchy
each, the resamplers take 4,700 more flip-flops, and neither placer found a legal placement of that netlist.
The registers are kept by patterns on their names in the synthesis script. Each pattern states the number of
flip-flop cells that it matches after proc, and synthesis stops with the pattern and its count when it matches
fewer, so a renamed register cannot lose its keep unnoticed.

The logic outside the strips is placed freely. A box in the top band for the register bank's settings and read
choice took its read off the die-wide paths but left router2 diverging on most seeds, because the top band also
holds the host port and the position unit, so the bank has no box. pos_reset, eth_rx_reset and eth_tx_reset reach
each of their units through a copy of its own (*Clocks and resets*), and the bank's delay taps are written beside the DELAY registers, which
synthesis keeps apart, so that neither a reset nor a setting is pulled across the die by its far users.

The capture side of the position link (its reset copy, the word gathering and the write side of the word FIFO,
some 70 flip-flops and two distributed RAMs) is the only logic in pos_clk, and it is placed freely. A box of X2 to
X7 and Y25 to Y32 beside the position pins held it in the first place-and-route of that link, but the static
placer's strict legalisation then failed on five seeds of six, so the box was removed (fifth round of full-size
runs).

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Every proc_clk signal that passes between units of the core leaves a flip-flop. The table gives the registers on
each path, at the source, between and at the destination, with the copies that synthesis keeps apart. A path of
one register at each end spans at most half the die in the floorplan, and each strip is one sixteenth of its
width.

.. list-table:: proc_clk signals between units of the core
   :header-rows: 1
   :widths: 24 16 16 44

   * - signals
     - from
     - to
     - registers
   * - proc_clk reset
     - clock and reset unit
     - every unit
     - root, one per region (left, centre, right), one per unit; asynchronous assertion, release three cycles later
   * - settings (STAGGER_b, OFFSET_b, GAIN_b, PIXEL_SLOPE, SEAM_DX_LIMIT, FILL_VALUE, SWATH_ROWS)
     - register bank
     - resamplers
     - active register in the bank, kept local copy in each strip; the active STAGGER_b, OFFSET_b and GAIN_b of each
       group of four beamlets take START from a kept copy of their own
   * - START and ABORT pulses
     - register bank
     - resamplers, seam stores, swath buffer, row progress
     - register in the bank, kept copy per group of four strips and one for the central units, kept copy in each
       strip and each seam store and the core's swath_start; every unit sees START two cycles after the bank's
       pulse, all on the same cycle; each strip's sequencer takes its clear (reset, START or ABORT) from a kept
       flip-flop of its own, loaded from the group copies in the same cycle as the strip's copies
   * - swath_run
     - register bank
     - swath buffer
     - register in the bank, kept central copy, the core's swath_run, two cycles after the bank's level like START
   * - SWATH_ROWS
     - register bank
     - swath buffer, row progress
     - register in the bank, none at the destination
   * - live floor, start limit, any live, fill tick
     - row progress
     - resamplers
     - register at the source, kept copy per strip, register in the sequencer
   * - published row, live, next row
     - resamplers
     - row progress, swath buffer, neighbours
     - register in the strip, register at the destination (row progress and buffer compare)
   * - buffer full
     - resamplers
     - register bank
     - kept register in the sequencer, sum of four, sum of the four sums
   * - last row filled, link locked (LINK_STATUS)
     - resamplers, receive sides
     - register bank
     - register at the source, register in the bank
   * - line FIFO words, header taken, the two ends' resets
     - sender beside the line FIFO, resampler intake
     - resampler intake, sender
     - register at each end, no logic between, and a reset copy of its own for each end's reset (*Correction and
       resampler*, Line FIFO transfer)
   * - link locked and lost
     - receive sides
     - resamplers
     - synchronizer at the source, register in the strip
   * - query and answer, broadcast Y, line tick
     - resampler intake, interpolator
     - interpolator, resamplers
     - register at each end (held answer and now copies kept per strip, and y_now_fraction, the OR of
       y_now[15:0], registered beside y_now); the answers pass a kept copy per group
       of four strips between the interpolator and the strips, so each strip sees them a cycle later, all strips
       on the same cycle; the interpolator's choice of query reads a kept copy of query_ready, so that query_ready
       can sit towards the strips
   * - halo write
     - non-owner resampler
     - seam store
     - choice of writer, register at the store
   * - halo read address and data
     - owner resampler
     - seam store
     - register in the resampler (the RT[h] address is loaded in S_CHECK and passes only its carry chain, the
       head and copy words take the row's slot), block RAM output register
   * - buffer writes (own, left, right) and ready
     - resamplers
     - swath buffer segment at the bottom of the strip
     - register in the resampler's output queue, ready from the segment's queue state
   * - completion, free pointer, rows dropped
     - swath buffer
     - row progress, register bank
     - register at the source, register at the destination
   * - register bus
     - host port
     - register bank
     - register at each end, and the read word chosen by page group in a register of its own; the remote-domain
       and counter decodes, one-hot lines for every write select, the local read word and the group choice, and
       a line copy for LINK_STATUS are registered with the request
   * - STATUS, ERRORS, ROW_COMPLETE, SOFT_RESET and ID reads
     - swath control, counters, swath buffer, position link, reset requests
     - register bank read choice
     - copy register beside the choice (read copies of the SOFT_RESET levels and of the proc pulse), chosen by
       one-hot line registers loaded as the request is taken, as an and-or of registers; the settings of
       page 0 are chosen into a word of their own that group 0 reads in the place of page 1
   * - counter read request and address
     - register bank
     - counter unit
     - register in the bank loaded as the request is taken, block RAM address and output register in the counter
       unit; the word reaches the bank two cycles later, in COUNT, into a register of its own
   * - register bank reset
     - register bank
     - its parts: the common shadows, the common active settings, the shadow and active STAGGER_b, OFFSET_b and
       GAIN_b of each group of four beamlets, the read copies with the DELAY registers, the host addresses, each
       delay tap
     - a kept reset copy per part beside it, asserted with the bank's reset and released a cycle later; the
       answer word and status, the read copies' selects and the one-hot lines carry no reset, and the selects
       of the shadows and taps take the bank's reset
   * - bad-column map writes and reads
     - register bus decode in the bank
     - map RAM of each half
     - registered write word, address and enable at the bank and a kept copy beside each RAM, which writes one
       byte a cycle; for a read the RAM's output register, the word gathered beside the RAM from four reads, and
       a register of the bank's answer
   * - bad-column map copy
     - map RAM of each half
     - resamplers
     - RAM output register, kept register of four lanes per half of the die, kept stage per pair of strips,
       which decodes the strip, kept landing register in the strip, which writes the strip's RAM a cycle later
   * - register writes
     - register bus decode in the bank
     - shadows and delay taps; read copies and DELAY registers
     - registered write data and selects for the shadows and taps, and kept copies of both for the read copies,
       so that the write path draws neither part towards the other; the write word reaches the groups of four
       beamlets and the delay taps through a kept copy per half of the die and then a kept stage per group or
       tap, with the selects delayed alike, so no net of the write spans the die and the write lands two
       cycles later

