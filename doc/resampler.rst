Correction and resampler
========================

Each of the 16 resamplers (``resampler``, parameter INDEX 0 to 15) turns the lines of one beamlet into one
128-column segment of every row, by the arithmetic of *Data path arithmetic*. It runs in proc_clk and has five
parts:

* the line intake takes the words of the line FIFO from the sender beside the FIFO, asks ``pos_interp`` for each
  line's position, corrects the pixels and writes them into an eight-line history,
* the row sequencer decides for every row whether it is computed or filled, finds its base line k and divides
  out the along fraction u0,
* the along pass reads four history taps per column and writes one row of along pixels into a row buffer, and
  writes the halo entries of the seams that the resampler does not own,
* the seam unit serves the seams that the resampler owns: it reads the neighbour's halo entry, builds the
  row's weight sets in the weight engine and copies the halo pixels beside the row,
* the across pass filters the row across with the prepared weight sets, writes the buffer and publishes the
  row.

The row buffer holds two rows, so the along pass of row r + 1 runs while row r is filtered across. Each pass
takes two cycles per pixel with two multipliers. The correction and the weight engine have one multiplier each,
six in all. Five EBRs hold the two history copies, the two copies of the row buffer and the cubic table, and a
distributed RAM of 128 bits holds the strip's bad-column map in force.

The multipliers of the correction and of both passes are ``dsp_multiply`` instances, which place the operand
registers and the product register inside the MULT18X18D (input registers A and B and the output register, all
on CLK0). The product of the operands presented in one cycle is available two cycles later, as it was with the
registers in the fabric. This keeps the placer from pulling the product register away from its block. The weight
engine's multiplier is inferred and stays unregistered.

Rows are kept modulo 1,024 inside the resampler and every row pointer that leaves it is the row modulo 256
(*Resources and area*, Row tags). Positions are compared as Q10.16 values, so only bits 25 to 0 of
``answer_y`` are used, and of ``y_now`` only bits 25 to 16 with ``y_now_fraction`` in place of the other sixteen. Data registers carry no reset.

Between two resamplers sits a ``seam_store`` for each of the 15 seams. The non-owner writes its halo entry
for each row into it, and the owner reads the entry back together with the seam reciprocal table.

Ports
-----

Signals of other resamplers (the neighbours' ``live`` and ``next_row``), of the seam stores and of the core's
broadcast (``y_now``, ``line_tick``, ``fill_tick``, ``live_floor``, ``any_live``, ``start_limit``) may come from
the far side of the die. Each is registered once before it enters arithmetic. The reset, the settings
(``stagger``, ``offset``, ``gain``, ``pixel_slope``, ``seam_dx_limit``, ``fill_value``, ``swath_rows``) and
``tbase`` are also taken into local registers first: the reset is asserted at once and released one cycle later,
the settings change only when START copies the shadows, at least two cycles before ``swath_start``, and a line
stamp is always older than the one cycle by which the local time base trails. A byte of the bad-column map lands in
a kept register of the strip and is written into the map RAM a cycle later. The free-running beat and the
reset copy carry a keep attribute: they are alike in all sixteen resamplers, and synthesis otherwise merged them
into one register whose nets spanned the die. The copies of the shared settings and of the time base are alike
as well and are still merged into one copy for all sixteen.

The owner bits come from registers beside the neighbour strips, and the store of seam INDEX - 1 sits in the
left neighbour's strip. The seam unit therefore registers both halo read words and the owner bits before any
logic, and the across pass keeps an owner copy of its own. The owner copies carry a keep attribute by name, so
that each strip has its own. A new owner is seen one cycle later than at the port, which does not matter because the owners change only after START, before
``swath_start``.

.. list-table:: resampler ports (all in proc_clk)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, reset
     - in
     - 1
     - proc_clk and its synchronous reset
   * - tbase
     - in
     - 32
     - proc_clk time base, to extend the 16-bit line stamps
   * - line_word, line_valid
     - in
     - 18, 1
     - a word of the line FIFO from the sender beside it, registered at both ends
   * - header_taken
     - out
     - 1
     - one-cycle pulse when a header leaves the intake, registered
   * - sender_reset
     - in
     - 1
     - a copy of the proc_clk reset of the sender's receive side, with the same release
   * - link_locked, link_lost
     - in
     - 1
     - link status, the link counts as up while locked and not lost
   * - query_valid, query_stamp, query_ready
     - out, out, in
     - 1, 16, 1
     - position query of each line, held until ``query_ready``
   * - answer_valid, answer_y, answer_x, answer_invalid
     - in
     - 1, 40, 26, 1
     - answer to the oldest query (y_line Q24.16, x_line Q9.16, position invalid)
   * - y_now, line_tick
     - in
     - 40, 1
     - position of a line stamped in the cycle of the last line-pitch request, and a one-cycle tick once per line
       pitch when it is updated
   * - y_now_fraction
     - in
     - 1
     - y_now[15:0] is not zero, from a register beside y_now's
   * - fill_tick
     - in
     - 1
     - one cycle in every 256
   * - live_floor, any_live
     - in
     - 8, 1
     - tag of the live floor L, and at least one resampler is live
   * - start_limit
     - in
     - 8
     - tag of min(F + 64, SWATH_ROWS), row r starts only while it lies behind it
   * - stagger, offset, gain, pixel_slope, seam_dx_limit, fill_value, swath_rows
     - in
     - 6, 10, 16, 10, 10, 8, 24
     - active configuration of the swath
   * - map_write, map_address, map_data
     - in
     - 1, 4, 8
     - byte of the bad-column map in force for columns 8 map_address to 8 map_address + 7, from the register
       bank's copy after START
   * - owner_left, owner_right
     - in
     - 1
     - this resampler owns seam INDEX - 1 or seam INDEX, fixed for the swath
   * - swath_start
     - in
     - 1
     - one-cycle pulse, rows restart at 0 with an empty history
   * - swath_abort
     - in
     - 1
     - while high the row pipeline is held empty and no row starts
   * - published
     - out
     - 8
     - tag of the rows below which every row is written, flagged and in the buffer
   * - live
     - out
     - 1
     - the link is up, or a computed row is still in the along pass
   * - next_row
     - out
     - 8
     - tag of the rows below which every row has left the along pass with its halo entries written
   * - left_live, left_next_row, right_live, right_next_row
     - in
     - 1, 8, 1, 8
     - ``live`` and ``next_row`` of the neighbours, for the owner rule
   * - left_halo_write, left_halo_write_address, left_halo_write_data
     - out
     - 1, 10, 18
     - word write into the store of seam INDEX - 1, used only when not its owner
   * - left_halo_read, left_halo_read_address, left_halo_read_data
     - out, out, in
     - 1, 10, 18
     - word read from the store of seam INDEX - 1, used only by its owner
   * - right_halo_write, right_halo_write_address, right_halo_write_data
     - out
     - 1, 10, 18
     - word write into the store of seam INDEX
   * - right_halo_read, right_halo_read_address, right_halo_read_data
     - out, out, in
     - 1, 10, 18
     - word read from the store of seam INDEX
   * - own_write_valid, own_write_slot, own_write_column, own_write_pixel, own_write_ready
     - out, out, out, out, in
     - 1, 6, 7, 8, 1
     - buffer write into segment INDEX
   * - left_write_valid, left_write_slot, left_write_column, left_write_pixel, left_write_ready
     - out, out, out, out, in
     - 1, 6, 7, 8, 1
     - buffer write into columns 125 to 127 of segment INDEX - 1
   * - right_write_valid, right_write_slot, right_write_column, right_write_pixel, right_write_ready
     - out, out, out, out, in
     - 1, 6, 7, 8, 1
     - buffer write into columns 0 to 2 of segment INDEX + 1
   * - write_idle
     - in
     - 1
     - the buffer holds no write of this resampler in its queues
   * - flag_write, flag_slot, flags
     - out
     - 1, 6, 3
     - own flag table, bit 0 SEGMENT_INVALID, bit 1 POSITION_INVALID, bit 2 SHIFT_CLAMPED
   * - left_seam_flag_write, left_seam_flag_slot, left_seam_degraded
     - out
     - 1, 6, 1
     - SEAM_DEGRADED of seam INDEX - 1 for both its segments, written by its owner
   * - right_seam_flag_write, right_seam_flag_slot, right_seam_degraded
     - out
     - 1, 6, 1
     - SEAM_DEGRADED of seam INDEX
   * - obs_line, obs_line_stamp, obs_line_number, obs_line_crc_ok, obs_line_first
     - out
     - 1, 32, 10, 1, 1
     - one pulse per line taken, see *Units and internal interfaces*
   * - obs_row, obs_row_number, obs_row_fill
     - out
     - 1, 24, 1
     - one pulse per row published, with the 24-bit row number counted from the swath start
   * - buffer_full
     - out
     - 1
     - pulse once for each row that a live resampler cannot start because of the start limit, never at the
       end of the swath
   * - history_overflow
     - out
     - 1
     - pulse when a line waits in the FIFO because its history slot is still needed

A resampler drives a halo write port only for a seam it does not own and a halo read port only for a seam it
owns, so the core connects each store to the right side by the owner bit. Flag writes are always accepted.
``write_idle`` must fall within two cycles of an accepted write and stay low until the write is in the RAM.

Line intake
-----------

A line is a header, 128 pixels and a trailer (*Units and internal interfaces*). The header is taken only when
the previous line is complete and its position answered, so one query is outstanding at a time. The stamp is
extended to 32 bits against ``tbase`` when the header is taken. Each pixel passes the correction in three
registered steps and is written into line slot n mod 8 of both history EBRs, which hold the same content so that
two taps are read per cycle. The answer fills the line's entry of an eight-entry position table: y_line modulo
1,024 rows, dx8 with its clamp flag, and POSITION_INVALID. The trailer sets the line's bad mark when the CRC
failed or the line had other than 128 pixels, and raises ``obs_line`` four cycles later. A header that arrives
inside a line, as after a receive reset, discards that line.

The gain is registered in the multiplier's B register beside the difference, so a new gain reaches the product
one cycle later than it did through the fabric register. The gain changes only when START copies the shadows, at
least two cycles before ``swath_start``, and the history is dropped at ``swath_start``, so every pixel of a
history is corrected with one gain.

The history starts again at the first line after lock (trailer bit 14) and at the first line whose header is
taken after ``swath_start``, provided the link is up when the line completes. That line is reported with
``obs_line_first`` set. A history is dropped at once when the link goes down and at ``swath_start``. A header
waits in the intake, with the following words in the FIFO, while its slot still holds a line that a row in flight
needs, and ``history_overflow`` marks the start of each such wait.

Line FIFO transfer
~~~~~~~~~~~~~~~~~~

The line FIFOs sit in the receive sides, and each one is read by a small sender beside it. The sender and the
intake pass words and header takes through registers only, so every signal between them leaves a flip-flop and
enters one, and the FIFO's read logic sees no signal of the strip in the same cycle.

.. list-table:: Signals between a sender and its intake
   :header-rows: 1

   * - signal
     - from
     - registers
   * - line_word, line_valid
     - sender
     - sender output, intake landing (``fifo_data``, ``arrived``)
   * - header_taken
     - intake
     - intake output, sender landing
   * - intake reset, sender reset
     - each end
     - a reset copy of their own with the same release as the end's reset, landing register at the far end

The intake takes a pixel, a trailer or an unknown word in the cycle it arrives. Only a header can wait, for
the previous line to complete, for the answer to its query, or for its history slot. The sender therefore holds
one credit, for headers. It sends a word in every cycle in which the FIFO holds one, except that after a header
it sends nothing until that header's ``header_taken`` arrives. The sender's read request leaves out the FIFO's
empty flag, which the FIFO applies itself, so the enable of the FIFO's output register depends on flip-flops of
the sender and of the output stage only, and not on the FIFO's restart logic. A waiting header stays in the
landing register, because nothing follows it, and ``waiting`` keeps it valid, so the intake holds at most one
word and needs no further queue.

The credit's round trip is four cycles. A header sent in cycle t is in the sender's output register in t + 1 and
in the intake's landing register in t + 2, where it can be taken at once. ``header_taken`` is registered in t + 3,
landed at the sender in t + 4, and the sender sends again in that cycle. A word reaches the intake two cycles
after it leaves the FIFO, and each header costs the sender three idle cycles. The first pixel then arrives four
cycles after its header is taken and the trailer 132 cycles after it, and with the close delay the next header
is taken 138 cycles after the previous one, three more than with a direct read of the FIFO. A line at +5 %
velocity arrives every 285.7 cycles, so the intake drains a backlog at twice the line rate.

A credit for every word, with a queue in the strip sized for the same round trip, would sustain one word per
cycle across headers as well. It needs four words of queue with an 18-bit read choice, and a queue of eight words
in distributed RAM with its landing registers and pointers packs to 60 TRELLIS_COMB out of context, 960 for the
sixteen strips, more than the whole design's margin (*Resources and area*). The header credit keeps one word
per cycle inside a line, which is the rate that the intake can use.

Each end holds its side of the transfer while it sees the other end's reset through its landing register: the
sender sends nothing, and the intake neither takes a word nor keeps one waiting. The proc_clk resets of the two
ends are copies of one root and assert in the same cycle, but they release on different cycles. With the hold,
a word or a ``header_taken`` that was in flight at the reset always reaches an end that is still held, and
neither end leaves its hold before the other can see it, so the credit is back at the sender and the intake is
empty when both run again, in either release order. The receive side's testbench resets both ends in
mid-traffic and releases them 1, 3 and 300 cycles apart in each order.

A receive reset restarts the line FIFO only. The words already sent, at most two in flight or a waiting header,
are words of the line before the reset and reach the intake as usual. The next header, the first after the
restart, then finds the line open and cuts it (``cut``), as a header read from a restarted FIFO did before.

Row sequencer
-------------

The sequencer decides the rows in order. Row r may start only while it lies behind ``start_limit`` and below
SWATH_ROWS. Otherwise, when the resampler is live and rows remain, ``buffer_full`` pulses once for the row.
The decision then depends on the link and on the history, whose first line is h:

.. list-table:: Row decision
   :header-rows: 1

   * - state
     - row r is
   * - link down, or link up and line h + 2 not yet received
     - filled by the fill rules below
   * - line h + 2 received and y(h + 2) > r << 16
     - filled at once, because it needs a line before h
   * - otherwise
     - computed once line k + 2 is received, where k is the newest line with y(k) <= r << 16

Positions are compared as (r + STAGGER) << 16 against y_line, both modulo 1,024 rows, by the sign of their
26-bit difference. The base line k only moves forward, one line per three cycles of search. For a computed row
the sequencer reads y(k) and y(k + 1), clamps their spacing d, and divides ((r << 16) - y(k)) << 16 by d with
a restoring divider. Its first step compares the distance itself with d and gives u0 = 65535 when it is not
smaller, and a distance of more than two rows gives u0 = 65535 without dividing. The decision and the division
of the next row run while the along pass works on the current one.

A computed row carries SEGMENT_INVALID when any of lines k - 2 to k + 2 has a bad mark, POSITION_INVALID
when any of them was placed with an invalid position, and SHIFT_CLAMPED when dx8 of line k was clamped. A
filled row carries SEGMENT_INVALID only.

The fill rules of *Data path arithmetic* are kept with a counter of line ticks since the link went down, held
at 100, which returns to zero while the link is up:

.. list-table:: Fill pacing
   :header-rows: 1

   * - line ticks since the loss
     - row r is filled
   * - fewer than 100, or the link up without a history
     - when y_now - (STAGGER << 16) > (r + 2) << 16
   * - 100
     - in the cycle after a fill tick, when r lies behind ``live_floor`` (and ``any_live`` is set) or its own
       position has passed it

A fill tick that finds the sequencer busy with the previous row, or the row not yet due, is lost, so a lost
resampler fills at most one row per tick.

The step count of the division runs 31 (spacing clamp), 30 (remainder load), 17 (first step) and 16 to 1, one
quotient bit each, and the row is handed out at 0. A saturation sets a flag of its own, loaded from the
distance test at step 30 and set at step 17 when the distance is not below d, and the count then jumps to 0.
The quotient is a plain shift register that takes a bit in every cycle, and the row takes 65535 in place of
it when the flag is set.

Only the control registers take the reset, SWATH_START and SWATH_ABORT. Every data register loads on the
state or the step count alone and carries no reset. A reset, a swath pulse or a new history returns the
sequencer to DECIDE, and DIVIDE is reached again only through FETCH_BASE, FETCH_NEXT and PREPARE, which load
every operand of the division before it is read. The comparison of a line position with the row is
registered beside their difference, and the end of the division is decided a step ahead, so each decision
that hands out a row starts at flip-flops. The line spacing is registered before it is clamped.

The hand-out decode drives three flip-flops only: row_valid, ``counted`` and ``idle``. The counts
(``rows_started`` and ``target``) add ``counted`` in the cycle after the hand-out, so their carry chains start
at a flip-flop. ``idle`` is registered a cycle ahead and is high when the settle flag is low and row_valid is
low in this cycle and the one before. It is the only one of these terms that the decision reads. Because the
counts trail by one cycle, each reader that can act in that cycle adds ``counted`` back, and the sequencer's
ports are the same, cycle for cycle, as those of a sequencer whose counts step in the hand-out cycle:

.. list-table:: Readers of the row counts
   :header-rows: 1

   * - reader
     - value read
   * - ``row_tag_next``, the floor compare
     - ``rows_started + counted``, which is also the D input of the count
   * - the own-position test
     - now_rows - (``target`` + ``counted``), in one adder that takes ``!counted`` as its carry
   * - ``rows_remain``
     - ``rows_started`` against swath_rows of the cycle before, so it changes three cycles after a hand-out
   * - ``room``, the line compare
     - the trailing count

After a hand-out in cycle t the counts are one behind in cycle t + 1 only. The values that ``room`` and the
line compare take from them then are registered in t + 2 and replaced in t + 3. ``idle`` is low
in t + 1 and t + 2, so no decision reads them, and the first line compare after a hand-out is read in t + 5.
The settle flag follows a reset, a swath pulse and each change of k, but not a hand-out, because ``idle``
already holds the decision for the two cycles after it. ``full_counted`` is cleared by ``counted``, in t + 1,
while ``idle`` is low.

.. list-table:: Sequencer registers
   :header-rows: 1

   * - registers
     - cleared by
     - loaded
   * - state, active, rows_started, target, counted, settle, idle, recovered, full_counted, row_valid,
       buffer_full
     - reset, START, ABORT
     - by the row decision; rows_started and target add counted, the hand-out of the cycle before
   * - base
     - none
     - on a new history, and in SEARCH when the row lies before line k + 1
   * - sample_y, sample_ahead, sample_beyond
     - none
     - every cycle
   * - base_shift, base_clamped
     - none
     - FETCH_BASE
   * - base_y
     - none
     - FETCH_NEXT
   * - spacing_raw (y(k + 1) - y(k)), distance, distance_large, count
     - none
     - PREPARE, and count steps in DIVIDE
   * - division_done (count is 0 in DIVIDE)
     - none
     - every cycle, from the count of the cycle before
   * - spacing
     - none
     - step 31
   * - remainder, quotient
     - none
     - every cycle, the remainder from the distance at step 30
   * - saturation flag
     - none
     - steps 30 and 17
   * - row_tag, row_fill, row_flags
     - none
     - every cycle while row_valid is low
   * - row_base, row_fraction, row_shift
     - none
     - with division_done

The row outputs are read only while row_valid is asserted, and every row is handed out while it is low. The
hand-out cycle and every value read with row_valid asserted are therefore those of a sequencer that loads its
outputs with the row. While row_valid is low the outputs may change, and a filled row may show the base,
fraction and shift of a division that a reset or a new history cut short at its last step.

Along pass
----------

The along pass takes a row when the seam unit can accept it. A row that was computed by the sequencer is filled
instead when the link has gone down or the history was dropped since. For each column c it keeps
uc = u0 - c * PIXEL_SLOPE, takes base line k or k - 1 by the sign of uc and the phase from bits 15 to 10 of
uc, and reads the four taps in two cycles, lines base - 1 and base in the first, base + 1 and base + 2 in the
second. Port A of the cubic table EBR gives word 2p of the phase in the first cycle and word 2p + 1 in the
second.

W1 is never formed. Because W1 = 4096 - W0 - W2 - W3, the sum of the four products is

| ``4096 t1 + W0 (t0 - t1) + W2 (t2 - t1) + W3 (t3 - t1)``

so multiplier A forms W0 (t0 - t1) and W2 (t2 - t1), multiplier B forms 4096 t1 and W3 (t3 - t1), and one
three-input adder takes both cycles' products, starting from the rounding constant 2^11. The clamped along
pixel is written into the row buffer seven cycles after its first tap, on beat 1, with its column's bit of the
map in force beside it. The map RAM is read asynchronously at word c >> 3 of the written column c, and bits 2 to 0
of c choose the bit.

A filled row takes the along pass for one cycle only: it writes its halo head words and passes to the seam
unit.

The row's values (tag, base, u0, shift, flags, the fill decision and the halo head word) load in every idle
cycle, and only the state, the push pulse and the head word's write follow the take of the row, so the take
enables none of the row registers. Outside IDLE they are read only after a take.

Row buffer
----------

Each copy of the row buffer is one DP16KD of which 512 words of 18 bits are used. Half p, which alternates from
row to row, holds along pixel m of its row at address 256 p + m + 8 (the place m + 8), for m = -6 to 133: the own pixels at 0 to 127, the
left neighbour's halo pixels at -6 to -1 and the right neighbour's at 128 to 133. Both copies are written alike
and read by the across pass, one tap of a pair from each.

.. list-table:: Row buffer word
   :header-rows: 1

   * - bits
     - field
   * - 17:11
     - unused
   * - 10
     - bad, the pixel's column is marked in the map of the beamlet that produced it
   * - 9:0
     - along pixel

The along pass writes the own pixels with the strip's own map bit, and the seam unit writes the halo pixels with
bit 10 of their halo word, which carries the neighbour's bit. A bit therefore belongs to the row that it came
with. A register of the halo bits per seam would not, because the halo of row r + 1 is copied while row r is
still filtered across.

Halo entries
------------

A non-owner writes its halo slot for every row it completes, filled rows included. The head word goes out
when the along pass starts the row. Pixel i nearest the seam (column i for the left seam, column 127 - i for the
right one) goes out as word 2 + i in the cycle it is written into the row buffer, with the same bad bit. A filled
row writes the head word only. ``next_row`` moves past the row one cycle after its last halo word.

.. list-table:: Halo pixel word
   :header-rows: 1

   * - bits
     - field
   * - 17:11
     - zero
   * - 10
     - bad, from the non-owner's map in force
   * - 9:0
     - along pixel

Bit 10 was unused in release 1.1, where a pixel word was written as eight zero bits above the pixel and the seam
unit read bits 9 to 0 only. It stays zero in the head word.

.. list-table:: Halo head word
   :header-rows: 1

   * - bits
     - field
   * - 17
     - written since the last ``clear``
   * - 16
     - no data, the row was filled
   * - 15:14
     - bits 7 and 6 of the row
   * - 13, 12, 11
     - SEGMENT_INVALID, POSITION_INVALID, SHIFT_CLAMPED of the row
   * - 9:0
     - dx8, zero for a filled row

The slot of row r holds row r or row r - 64, which differ in bit 6, so an entry is taken for row r when its
head word is written and its tag equals bits 7 and 6 of r.

.. list-table:: seam_store ports (all in proc_clk)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, reset
     - in
     - 1
     - proc_clk and its synchronous reset
   * - clear
     - in
     - 1
     - ``swath_start``, marks every slot unwritten
   * - write_enable, write_address, write_data
     - in
     - 1, 10, 18
     - halo word w of slot s at address {1, w, s}
   * - read_enable, read_address, read_data
     - in, in, out
     - 1, 10, 18
     - any word, returned one cycle after the read

The store is one EBR organised as 1,024 words of 18 bits. The seam reciprocal table RT[h] for h = 64 to 512
sits at address h and is loaded with the bitstream from ``seam_reciprocal`` of ``rtl/core/cubic_table.svh``.
The halo words of slot s sit at 512 + 64 w + s for w = 1 to 7, the head word at w = 1. A clear rewrites the 64
head words in 64 cycles, during which no halo is written, because the first entry of a swath follows three
lines after ``swath_start``.

Seam unit and weight engine
---------------------------

The seam unit takes each row from the along pass when it starts and holds it until the across pass takes it.
It first reads the four weights of the own phase from port B of the cubic table EBR into the interior set. A
resampler that owns no seam then only waits for the along pass to finish the row.

For each owned seam, the left one first, the unit reads the neighbour's head word for the row until it is
tagged r, or at once when the neighbour is not live. A tagged word without the no-data mark gives the
neighbour's dx8, and otherwise the seam is taken as missing. The weight engine then builds the sets of the
seam's six columns in the order the across pass filters them: columns -3 to 2 of the own frame for the left
seam and 125 to 130 for the right one, where -3 to -1 and 128 to 130 are the neighbour's columns 125 to 127 and
0 to 2. For each column it

#. reads the four tap weights one per cycle from the spare words of the cubic table, which hold weight j of
   phase p at word 256 + 4 p + j, taking the frame's weight for a tap in the frame's own segment, the other
   segment's weight at its own distance (or zero) for a tap in the other segment, and the frame's weight for
   every tap when the other segment is missing or filled,
#. sums them and finds the pivot, the largest weight and the lowest j on a tie,
#. when the sum is not 4,096, reads RT[h] and RT[h + 1] through the seam's halo read port and forms
   ``NR = (16 RT[h] + 8 - (RT[h] - RT[h + 1]) l) >> 4``, one product on the sixth multiplier, which equals the
   interpolation of *Data path arithmetic*, and NR = 4,096 otherwise,
#. multiplies each weight by NR on the sixth multiplier and rounds it, subtracts every result but the pivot's
   from 4,096, and writes the set as two words {n1, n0} and {n3, n2}, the pivot replaced by the remainder.

With NR = 4,096 the rounding returns every weight unchanged, so a column of one segment keeps its weights and
its sum. A column whose sum is 4,096 takes 12 cycles, a normalised one 20. A resampler that owns one seam adds
12 empty words, so that every row leaves 24 words.

The set words are written into a distributed RAM of 48 words (TRELLIS_DPR16X4) in two halves of 24, one per row
parity, while the across pass reads the previous row's words from the other half. Words 0 to 15 of each half have
a bank of their own, and words 16 to 23 of both halves share the third. The RAM is read asynchronously and the
word is registered in the across pass's first stage, in the cycle the column issues. The write counter runs from
0 to 23 and is cleared only by a reset or flush, and the read counter is cleared when the across pass takes a
row. The first stage registers the RAM word without a select, and the second stage chooses between it and the
column's interior pair. This relies on every engine pass writing exactly 24 words, so a second engine run for the row overwrites the
words of the first. The engine of row r + 1 writes the half of row r - 1, whose across pass has finished because
the along pass of row r + 1 starts only after the across pass has taken row r.

The halo copy of an owned seam applies the owner rule: while the neighbour is live and its ``next_row`` has not
passed r, it waits. It then reads the head word again and the six pixel words, one on each beat 0, and writes
each pixel of a found entry with its bad bit into the row buffer beside the row two cycles later, again on beat
0, where the along pass never writes (left pixel i at index -1 - i, right pixel i at 128 + i).

A copy reads through the halo read port of its own seam, which the engine uses only while it builds that seam's
sets. The left seam's copy therefore starts once the engine has finished the left seam's six sets and runs while
the engine builds the right seam's, on the left store's port. The right seam's copy starts once the engine and
the left copy have both finished, so the two copies never write the row buffer in the same cycle. A resampler that
owns one seam copies it after the engine, as the port is the engine's until then.

When an entry is found by its copy but was missing when the engine ran, as when the neighbour relocked or turned
live meanwhile, the engine runs again for the row once both copies have ended, and both copies follow it again. A
found entry never changes, because a head word is written once per row. The seam is degraded for the row when
the row is filled, the entry is missing, or ``|dx8 - dx8_N|`` exceeds SEAM_DX_LIMIT.

The registers of the interior set and of the neighbours' dx8 are spread along the strip, so their enables are
decoded a cycle ahead and come from flip-flops. The neighbour's dx8 is loaded on every poll of its head word,
and the poll that starts the engine is the last one. A dx8 found only by the halo copy is loaded in the decision
step that starts the second engine run, which is the first step to read it. The compare of the weight sum with
4,096 is registered in the last tap cycle. A reset or flush clears only the state, the set half and the done and
found flags, so neither pulse enters the enable of a data register. None of this moves a cycle at the
resampler's ports.

Across pass
-----------

The across pass takes the prepared row once its along pass has finished and the previous row has issued its
last column. Output columns run in one sequence in the segment's own indices: -3 to -1 (only when the left seam
is owned), 0 to 127, and 128 to 130 (only when the right seam is owned). Own columns 0 to 2 and 125 to 127 are
skipped when their seam belongs to the neighbour.

.. list-table:: Column classes
   :header-rows: 1

   * - columns
     - weights
     - cycles
   * - seam zones of an owned seam (-3 to 2, 125 to 130)
     - the next two words of the row's half of the weight memory
     - 2
   * - other own columns, computed row
     - the interior set
     - 2
   * - other own columns, filled row
     - none, FILL_VALUE
     - 1

A column in the frame of segment F (own or neighbour) reads its four taps at indices
m = c + (dx8_F >>> 8) - 1 to m + 3 as two pairs from the two copies of the row buffer, at m + 8, the first tap of a pair from one copy and the second from the other. The
pixel nearest a swath edge, or nearest a missing neighbour, is read in place of the neighbour's pixels, and a
filled owner reads the halo pixel nearest the seam in place of its own. FILL_VALUE replaces every own column of a
filled row and every column of a missing neighbour. The two multipliers form two products per cycle, and one
three-input adder takes both cycles of a column from the rounding constant 2^13. The clamped pixel is queued,
and the queue holds 16 writes and sends each to its port.

Every tap brings bit 10 of the place that it was read from, and a tap read at places 8 to 135 lies in the own
segment, one read at places 2 to 7 or 136 to 141 in the neighbour's. A repeated pixel therefore carries the bit
and the segment of the pixel that it repeats, as *Data path arithmetic* requires. For example, beamlet 5 owns
seam 4 and fills row r, beamlet 4 marks its column 127 bad, and both dx8 are +320 (offset +1, phase 16). Output
column 127 of segment 4 is column -1 of the owner's frame, with its taps at places 7 to 10. Places 8 to 10 belong
to the filled owner, so all four taps read place 7, the halo pixel 4:127 with its bad bit, and the column is
FILL_VALUE. Column 126 reads 4:126 and three copies of 4:127, and its bad taps all take the value of 4:126.

The substitution takes one registered stage ahead of the multipliers. The first pair of a column is held for a
cycle with its bits and places. When the second pair arrives, the stage forms the four substituted taps and the
column's fill decision and registers them. The multipliers take the first substituted pair in the next cycle and
the second in the cycle after, and the column's weights are delayed to match. A pair's row buffer words arrive
three cycles after its issue, so the first pair of a column issued in cycle t arrives in t + 3, the second in
t + 4, and the stage registers the taps at the end of t + 4. The first pair reaches its multiplier in t + 5 and
the second in t + 6, where release 1.1 presented them in t + 3 and t + 4. Every operand therefore reaches its
multiplier exactly two cycles later, and every later stage follows by the same two cycles. No column
takes a cycle more, and the next row's first column does not wait for the stage, so a row is published exactly
two cycles later and the row time is unchanged. A column of one cycle passes the stage unchanged, because its
output is FILL_VALUE. A column whose window holds no good tap is queued as FILL_VALUE.

The class of a column (frame, seam zone, filled, one cycle, last of the row) is decoded from the column before it
and registered as the column advances, and at a take from the prepared row. The issue, the column count and the
capture of the finished row's flags thus start at flip-flops. The row and flag data registers carry no reset, as
every one of them is read only under a valid or write strobe that the reset and flush clear.

The row is published when its last write has been accepted, its own and seam flags written, and
``write_idle`` seen no earlier than two cycles later. ``published`` is the low byte of a 24-bit count of
published rows, which also gives ``obs_row_number``.

Cycle budget
------------

.. list-table:: Cycles per row
   :header-rows: 1

   * - part
     - work
     - cycles
   * - along
     - 128 columns at two cycles, one cycle to start, up to one to meet beat 0, seven until the last halo word
       and ``next_row`` are out
     - 265
   * - across
     - 134 columns at two cycles (owner of both seams), one cycle to take the prepared row
     - 269
   * - weight engine, owner of both seams
     - own phase 6, per seam 4 to read the head word and 9 to drain, 12 cycles a column or 20 when normalised
     - at most 6 + 2 x 13 + 9 x 20 + 3 x 12 = 248
   * - halo copy of the left seam
     - head word and six pixel words on beat 0, after the owner rule, while the engine builds the right seam's
       sets (at least 13 + 6 x 12 = 85 cycles)
     - 15, not in series
   * - halo copy of the right seam
     - the same, after the engine
     - 15

At most nine of the twelve seam columns mix two segments, because the own zones together hold three such
columns for every dx8. The engine and the copies run while the along pass of the same row works, but the seam
unit holds the row until the across pass takes it, and the along pass of the next row starts only then. The seam
path of a row is therefore in series with the row time, while the along and across passes overlap.

In release 1.1 both copies followed the engine. A resampler b that owns both seams, with staggers 0, 48 and 24 and
dx8 of +320, +64 and -448 for beamlets b - 1, b and b + 1 (integer offsets +1, 0 and -2, all at phase 16), has
nine normalised columns and took about 286 cycles a row: 248 in the engine, 30 in the copies and about 8 to hand
the row to the across pass and start the next (*Design review*, D2). With the left copy under the engine's right
seam, 15 cycles of copy stay in series, and the row takes about 248 + 15 + 8 = 271 cycles. The across pass needs
269, so both paths now set the row time, and the worst row time T, the mean time between publications in this
configuration with rows always waiting, is derived as 271 cycles.

The resampler must keep 2 % of margin on T at the peak row rate and during position recovery. The margin covers
the stamp uncertainty of two cycles in a line pitch (0.7 %) and the spread of the row time with the buffer's
ready pattern.

.. list-table:: Row time limits
   :header-rows: 1

   * - condition
     - row period (cycles)
     - worst row time T allowed
   * - +5 % velocity, 1.05 rows per line
     - 285.7
     - 280.1
   * - position recovery at +5 % with the reset SLEW_RATE, 1.07 rows per line
     - 280.4
     - 274.8

During recovery the row rate is the measured rate plus SLEW_RATE, 1.05 + s rows per line at +5 % velocity with
s = 300 SLEW_RATE / 2^32. The resamplers keep up with the margin while 300 / (1.05 + s) >= 1.02 T. SLEW_LIMIT is
the largest register value that meets it:

| ``SLEW_LIMIT = floor(2^32 (1 / (1.02 T) - 1.05 / 300))``

For the derived T = 271 it is 505,445 (0x0007B665, 0.0353 rows per line, a recovery row period of 276.4 cycles).
T is entered once, as the mean of ``rate_nine`` rounded up to a tenth of a cycle, in the model's register layer
(``model/la_model/regs.py``). ``make cubic-table`` writes the SLEW_LIMIT computed from it into
``rtl/core/cubic_table.svh`` for the register bank, the model clamps a SLEW_RATE write with the same value, and
``make model-test`` writes the include again and fails when it differs from the committed one. The unit
testbench measures 269.0 cycles for ``rate_nine``, below the derived 271, and the committed T stays 271 until the
next change of the resampler, so SLEW_LIMIT is 505,445, below the 620,968 that 269.0 would give. A write of SLEW_RATE above SLEW_LIMIT stores
SLEW_LIMIT, and a read returns the value stored. The reset value 0x00045E7B (0.02 rows per line) stays at or below
SLEW_LIMIT while T is at most 274.8 cycles, which is the binding target for the resampler.

A row time within these limits is needed for the latency bound of 20 us during a recovery, but it does not
ensure it. Every row of ``position_drop`` must leave within 20 us of its last contributing line at every phase of
the position clock (``make position-phases``), with the reset SLEW_RATE and with a SLEW_RATE written above
SLEW_LIMIT (``position_drop_slew_limit``, *Verification*). Release 1.1 missed it. In ``position_drop`` (mixed
staggers, an x offset of 0.3 px and no vibration) every beamlet has dx8 = 77, no seam column is normalised and
the seam path of an owner of both seams takes 6 + 2 x 13 + 12 x 12 + 2 x 15 + 8 = 214 cycles, so the across pass
sets the row time, as in ``rate`` (269.0 cycles on average and 273 at most, below both 274.8 and 280.4). Its
rows still left 19.4 to 25.0 us after their last lines and missed the bound on 11 of 13 phases. The shorter seam
path does not change this configuration, and the substitution stage adds two cycles to every row, so the row
time does not explain these rows. Their cause must be found from the breakdown of each late row at a failing
phase into the end of line k + 2, the take of that line, its position answer, the publication by each beamlet,
completion and the start of each packet (*Reference model and cases*, Comparison). Until that cause is found and
fixed, ``position_drop`` stays a listed miss with its figures, and so does its variant while it fails for the
same reason. No latency figure is claimed for the recovery.

The unit case ``rate`` feeds two rows per line with a 70 % random ready on the buffer ports, and measures the time
between consecutive publications. ``rate_wide`` repeats it with the owner's dx8 at -1.5 px and its left
neighbour's at +1.5 px, so that all six columns of the left seam zones are normalised. ``rate_nine`` runs three
resamplers with the staggers and dx8 of the worst case above, so that nine columns are normalised on every row.
Every rate case fails when the largest interval exceeds 280 cycles, the whole cycles within the 280.4 of a
recovery at the reset SLEW_RATE, or when the mean exceeds the 274.8 allowed for T. ``rate_nine`` is also judged
against the row period at +5 % velocity, 285.7 cycles, which it missed in release 1.1, and reports the two checks
of the largest interval apart. The largest interval follows the phase at which the lines complete, so it moves
by a few cycles with the intake's timing while the mean does not.

.. list-table:: Measured row time (cycles)
   :header-rows: 1

   * - case
     - resampler
     - columns written
     - release 1.1 mean, largest
     - release 1.2 mean, largest
   * - ``rate``
     - owner of both seams
     - 134
     - 269.0, 273
     - 269.0, 274
   * - ``rate``
     - owner of no seam
     - 122
     - 266.0, 271
     - 265.9, 271
   * - ``rate_wide``
     - owner of both seams, six normalised columns
     - 134
     - 270.0, 279
     - 269.0, 274
   * - ``rate_nine``
     - owner of both seams, nine normalised columns
     - 134
     - 286.0, 290 (a listed miss)
     - 269.0, 274

Stalls
------

.. list-table:: Stalls
   :header-rows: 1

   * - cause
     - effect
   * - row r not behind the start limit
     - the sequencer waits, ``buffer_full`` once per row when live
   * - line k + 2 not yet received
     - the sequencer waits
   * - the seam unit holds a row the across pass has not taken
     - the along pass waits
   * - the neighbour's head word not yet tagged r while the neighbour is live
     - the weight engine waits
   * - owner rule, a live neighbour has not passed the row
     - the halo copy waits, and the across pass with it
   * - the left seam's copy still running when the engine ends
     - the right seam's copy waits
   * - a buffer port not ready
     - the queue fills, and columns stop issuing at 16 queued or in flight
   * - history slot still needed
     - the next header waits in the intake and the sender sends nothing, ``history_overflow`` once per wait

Fill mode
---------

A resampler whose link is down fills every row it starts, paced by the fill rules above. A filled row writes
FILL_VALUE with SEGMENT_INVALID into the segment's own columns, except the seam zones that neighbours own, at
one column per cycle. It writes the head word of each halo entry it owes, with the no-data mark. A filled owner
still runs the weight engine and the across pass for the neighbour zones of its seams, from the halo entry when
it is tagged r and with FILL_VALUE when it is not, and marks both seams degraded. ``live`` falls as soon as the
link is down, except that a row already in the along pass is finished first, so a neighbour that waits on it
always finds its halo entry.

After relock the history starts at the first line after lock. Rows that need an earlier line are filled at
once when line h + 2 arrives, and rows after them are computed as their lines arrive.

Resources and timing
--------------------

Out of context the resampler of release 1.1 packs into 1,975 TRELLIS_COMB and closes at 150 MHz on four seeds
(163.6 to 169.2 MHz) with Yosys 0.69 and nextpnr 0.11.1. Release 1.2 adds the
map RAM (two TRELLIS_DPR16X4) with its landing register, the bad bit of the along pass and of the halo copy, the
substitution stage and the left copy beside the engine, and must grow by less than a tenth at the same tool
versions and options: at most 2,172 TRELLIS_COMB (1,975 + 197), closing at 150 MHz on four seeds. Every cell that
the change adds to a strip counts. The map RAM itself takes about 12 cells, 4 LUTs that hold the words and 2
cells under the write port for each TRELLIS_DPR16X4, and its read choice of eight to one a few more.

.. list-table:: Out-of-context figures of release 1.2
   :header-rows: 1

   * - TRELLIS_COMB
     - TRELLIS_FF
     - distributed RAM cells
     - DP16KD
     - MULT18X18D
     - Fmax, seeds 1 to 4 (MHz)
   * - 2,145
     - 2,254
     - 38
     - 5
     - 6
     - 173.3, 171.7, 167.4, 167.6

The figures, their breakdown per part and the cuts that reached them are in the run record of the out-of-context
runs.
