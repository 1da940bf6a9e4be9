Data path arithmetic
====================

This section defines every value that reaches an output pixel, to the bit. The reference model and the RTL both implement exactly these rules. Shifts written ``>>>`` are arithmetic (floor), ``clamp(v, lo, hi)`` saturates, and ``Qm.n`` is a two's complement value with n fractional bits. Divisions are integer divisions rounded toward zero of non-negative operands.

Time base and stamps
--------------------

A 32-bit counter ``tbase`` runs in proc_clk from its reset. Its lower 16 bits cross into each receive domain as a Gray code. A line stamp is the 16-bit value seen in the receive domain in the cycle that the SYNC word of the line is recognised, and it travels through the line FIFO with the line. A sample stamp is ``tbase[15:0]`` less 9 in the cycle after the position word that completes the sample is read in proc_clk, and it travels with the sample (*Units and internal interfaces*, Position link). Stamps are extended to 32 bits in proc_clk against ``tbase`` on arrival (a stamp is always less than 32,768 cycles old).

The testbench records every stamp, checks that it lies within two proc_clk cycles of its ideal value (the event time plus a constant latency that the testbench measures once), and gives the recorded stamps to the reference model. The arithmetic below starts from the stamps, so the model stays bit-exact whatever the clock phases are.

Position samples
----------------

Each good sample i gives a stamp ``t_i`` and raw positions ``Y_i`` (28 bits) and ``X_i`` (24 bits). Both are converted on arrival with the active registers, and the samples that the interpolator keeps for the new swath are converted again when START changes them, so every position that a swath uses, of lines, of y_now and of the run state, is taken with that swath's registers.

| ``y_i = ((Y_i - Y_ORIGIN) * Y_SCALE) >>> 2``, rows, Q24.16 (40 bits)
| ``x_i = ((X_i - X_ORIGIN) * X_SCALE) >>> 2``, pixels, Q9.16 (26 bits)

``Y_ORIGIN`` and ``X_ORIGIN`` are signed registers of the raw widths, and ``Y_SCALE`` and ``X_SCALE`` are unsigned Q0.18 registers (grid units per stage unit). The differences are taken at full width (29 and 25 bits), the products are exact, and the results wrap to 40 and 26 bits.

Line position
-------------

A line with stamp ``T`` is placed at time ``t = T - POS_LATENCY``, where ``POS_LATENCY`` (cycles, 16-bit two's complement) aligns the stamp with the scan time of pixel 0. It is normally negative, because a sample is stamped later after its measurement than a line after its pixel 0.

The samples taken from one lock of the position link to the next loss form a run. The interpolator uses two samples a, b taken one after the other in the same run with ``t_a <= t < t_b``, and waits for sample b when it has not yet arrived. A sample missed inside a run only widens the gap g.

| ``g = t_b - t_a`` (1 to 63, else the position is invalid)
| ``e = t - t_a``
| ``RG[g] = (2^20 + (g >> 1)) / g``, a 64-entry table read at ``clamp(g, 1, 63)``
| ``f = min((e * RG[g]) >>> 4, 65535)``, Q0.16
| ``dy = clamp(y_b - y_a, -2^23, 2^23 - 1)``, likewise ``dx``
| ``y_line = y_a + ((dy * f) >>> 16)``
| ``x_line = x_a + ((dx * f) >>> 16)``

A line also carries ``pos_invalid`` from the position state (below).

Beamlet b's line n lies at ``y_b(n) = y_line(n) - (STAGGER_b << 16)`` rows, and its pixel m sees wafer column ``128 b + m - dx`` with ``dx = x_line(n)`` in pixels. Output row r and output column c of segment b lie at wafer row r and wafer column ``128 b + c``.

Lost position link
------------------

A query that waits for sample b is answered by extrapolation once the link is declared lost (four missing
samples). Every line whose t lies after the last sample b of a run that ended in a loss, and before the first
sample of the next run, is placed by extrapolation from b and a window sample w, the sample 16 samples before b
in the same run, or the first sample of the run when the run holds fewer than 17:

| ``D = t_b - t_w`` (1 to 1,023, else the extrapolation holds y at y_b)
| ``v = sign(y_b - y_w) * ((|y_b - y_w| << 16) / D)``, rows per cycle, Q.32, with |y_b - y_w| clamped to 2^23 - 1
| ``y_line = y_b + ((v * min(t - t_b, 2^24 - 1)) >>> 16)``
| ``x_line = x_b``

The window spans about 180 cycles, so the stamp uncertainty of two cycles moves v by about 1 %, where a single
pair 11 cycles apart moved it by up to 18 %. The division is done once per loss. y_b and y_w are the converted
samples, also when the run that ended was recovering. The residual of one run therefore depends on no run before
the one that ended, and START can take every residual again from the kept samples of the last three runs. A line
after the loss of a recovering run moves by R(t_b) against the last line placed in that run, and it carries
POSITION_INVALID as every extrapolated line does.

When the link is locked again, sample c is the first sample of the new run. The residual ``R0 = y_c - y_ext(t_c)`` is taken (y_c of sample c itself, y_ext from the old pair), and every line with ``t >= t_c`` is placed at ``y_line = y_meas(t) - R(t)`` with ``R(t) = sign(R0) * max(0, |R0| - ((SLEW_RATE * min(t - t_c, 2^24 - 1)) >>> 16))``, where ``y_meas(t)`` and ``x_line`` are interpolated in the new run. ``SLEW_RATE`` is unsigned Q.32 rows per cycle. Its reset value 0x00045E7B is 0.02 rows per 300-cycle line pitch, which limits the row rate during recovery to the measured rate plus 0.02 rows per line, 1.07 rows per line at +5 % velocity. A larger value is stored as SLEW_LIMIT, the largest rate that the resamplers sustain with margin (*Correction and resampler*, Cycle budget).

POSITION_INVALID is set on every extrapolated line, on every line interpolated across a gap g outside 1 to 63, and on every line of a recovering run with ``t < t_z + 1200`` (four line pitches), where ``t_z`` is the first cycle at or after t_c at which R(t) is zero. The first run after reset has no residual.

Once every 300 proc_clk cycles (a line pitch) the position unit places ``y_now``, the position of a line stamped
in that cycle, at ``t_now = tbase - POS_LATENCY``, and broadcasts it with a line-pitch tick. y_now is placed by
the rules of a line from the samples taken by then, with one exception that keeps the tick from waiting for a
sample: when t_now lies at or after the first sample of the newest pair of a run that has not ended, y_now is the
interpolation of that pair, with f saturating at 65,535. Before the first sample after reset, while no later run
has started, y_now is 0. Lost resamplers pace their fill by y_now (*Resources and area*).

Correction
----------

Each pixel p (ten bits) of beamlet b is corrected as it leaves the line FIFO.

| ``q = clamp(((p - OFFSET_b) * GAIN_b + 2^13) >>> 14, 0, 1023)``

``OFFSET_b`` is ten-bit unsigned, and ``GAIN_b`` is sixteen-bit unsigned Q2.14 (16,384 is unity).

Cubic table
-----------

Both passes use one table of 64 phases of four Catmull-Rom weights in Q.12. For phase i and t = i / 64:

| ``W0 = round(4096 * (-t^3 + 2t^2 - t) / 2)``
| ``W2 = round(4096 * (-3t^3 + 4t^2 + t) / 2)``
| ``W3 = round(4096 * (t^3 - t^2) / 2)``
| ``W1 = 4096 - W0 - W2 - W3``

Rounding is half away from zero. Every phase sums to exactly 4,096. Tap j weights the sample at offset j - 1 from the base sample, so phase 0 is (0, 4096, 0, 0). The table is generated by ``model/cubic_table.py``, which writes the RTL include file.

Along pass
----------

Row r of segment b is interpolated along the scan from the line history of beamlet b. Let k be the newest line with ``y_b(k) <= r << 16``. The row may be processed once line k + 2 has been received.

| ``d = clamp(y_b(k + 1) - y_b(k), 2^15, 2^17 - 1)``
| ``u0 = min((((r << 16) - y_b(k)) << 16) / d, 65535)``, Q0.16

The stage moves during a line, so pixel c was scanned a fraction c / 133.33 of a line pitch after pixel 0 and lies that much further along. Each column therefore has its own phase.

| ``uc = u0 - c * PIXEL_SLOPE``
| when ``uc >= 0``: base line k, phase ``uc >>> 10``
| when ``uc < 0``: base line k - 1, phase ``(uc + 65536) >>> 10``

``PIXEL_SLOPE`` is unsigned Q0.16, reset value 492 (65,536 x 3 / 400), at most 516, so uc never falls below -65,536. The along pixel of column c is

| ``a_c = clamp((sum over j of W_j(phase) * q_{base + j - 1}[c] + 2^11) >>> 12, 0, 1023)``

which uses lines k - 2 to k + 2 in all. The history holds eight lines per beamlet.

Cross-scan shift
----------------

The row's shift is taken from line k: ``dx8 = clamp((x_line(k) + 128) >>> 8, -511, 511)``, Q.8 pixels, so the correction range is -2 < dx < +2. When the value was clamped, SHIFT_CLAMPED is set for the row.

Across pass
-----------

Output column c (0 to 127) of segment b takes position ``s = (c << 8) + dx8``, integer part ``i = s >>> 8`` and phase ``(s & 255) >>> 2``. Its taps are the along pixels at segment-local indices m = i - 1 to i + 2, with tap j = m - i + 1 weighted by ``W_j`` of that phase.

An index below 0 or above 127 lies in a neighbour segment N (b - 1 or b + 1), at N's index m + 128 or m - 128. Because the neighbour saw row r at another time, its taps are weighted at their own distance: with ``sN = (c << 8) + dx8_N``, ``iN = sN >>> 8`` and N's phase ``(sN & 255) >>> 2``, the tap at m gets ``W_{m - iN + 1}`` of N's phase when 0 <= m - iN + 1 <= 3, and zero otherwise. At the swath edges (m < 0 in segment 0, m > 127 in segment 15) the edge pixel is repeated and weighted as an own tap.

The weights of a column sum to ``S``, which is 4,096 except where a seam mixes two phases. Such a column's
weights are normalised once per row, before any pixel is filtered, so that a flat field stays flat across a seam:

| ``Sc = clamp(S, 1024, 8191)``, ``h = Sc >>> 4``, ``l = Sc & 15``
| ``NR = RT[h] + (((RT[h + 1] - RT[h]) * l + 8) >>> 4)``
| ``n_j = (w_j * NR + 2^11) >>> 12`` for every tap but the pivot
| ``n_pivot = 4096 - (sum of the other n_j)``

The pivot is the tap with the largest weight, the lowest j on a tie. ``RT[h] = round(2^20 / h)`` (half up) is a
449-entry table for h = 64 to 512. The reciprocal is interpolated between entries because a reciprocal of S
rounded to 16 weight units errs by up to 0.4 %. A column whose weights sum to 4,096 keeps them unchanged
(``n_j = w_j``), and so does a column whose taps all belong to one segment. Every S that a dx difference within
0.5 px produces lies from 1,664 to 6,528. A larger difference is legal and only flagged, and over every legal
pair of dx8 values S lies from -606 to 8,671 and every normalised weight from -1,212 to 6,520, a 14-bit signed
value. When S is below 1,024 the clamp still applies and the pivot may be a tap of weight zero, and the column
keeps a weight sum of exactly 4,096.

| ``acc = sum over taps of n_j * a``
| ``out_c = clamp((acc + 2^13) >>> 14, 0, 255)``

Here ``a`` is the tap's along pixel after the substitution of bad columns (*Bad columns* below).

The weights of every column sum to exactly 4,096, so a flat field at along level ``a`` gives
``(4096 a + 2^13) >>> 14`` in every column.

Seam zones
----------

Columns 0 to 2 and 125 to 127 form the seam zones. With |dx8| <= 511 no other column reaches a neighbour. Each of the 15 seams has an owner, the beamlet with the larger stagger and the higher-numbered one on a tie, fixed at swath start from the shadowed STAGGER registers. The owner is the later of the two, because a larger stagger means its lines reach row r later.

The non-owner writes a halo entry for each row r it writes in normal mode: its six along pixels nearest the seam (columns 0 to 5 when it is the right segment, 122 to 127 when it is the left), its dx8 and its flags, tagged with r, in slot r mod 64 of that seam's halo store. It writes its own columns except its seam zone, and never waits on the owner.

The owner, at row r, computes both seam zones from its own along pixels and the halo entry: its own zone and the non-owner's zone (each with its own segment's dx8), and writes the non-owner's three columns into the non-owner's segment of the buffer. The owner's rule at row r is:

#. when the neighbour is live and its sequencer has not yet passed row r, wait;
#. else, when the halo slot is tagged r, use it;
#. else, use fill taps: the owner's own pixel nearest the seam repeated into the neighbour's positions, weighted as own taps, for its own zone, and FILL_VALUE for the neighbour's zone, with SEAM_DEGRADED on both segments.

When |dx8 - dx8_N| > SEAM_DX_LIMIT the seam columns are still computed as above and SEAM_DEGRADED is set on both segments of the seam for that row.

An owner that writes row r in fill mode writes FILL_VALUE to its own zone. It still writes the non-owner's zone: from the halo entry when it is tagged r, with the halo pixel nearest the seam repeated into the owner's positions and weighted as the non-owner's own taps, and FILL_VALUE when it is not. SEAM_DEGRADED is set on both segments in either case. It waits by rule 1 as in normal mode.

Bad columns
-----------

The map in force for a swath marks columns of each beamlet bad (*Registers*, Bad-column maps). A bad column's along pixels never reach a row: the across pass replaces them in the four taps of every output column, before the multiplication, and leaves the weights unchanged, so every column keeps its weight sum of 4,096.

Each tap j (0 to 3) of output column c of segment b holds an along pixel of one segment, its source: segment b for 0 <= m <= 127 and the neighbour N otherwise, whose pixels in a seam zone are the halo pixels of N. A pixel repeated in the place of another (the edge pixel at a swath edge, and the pixel nearest the seam for a missing neighbour or a filled owner, as *Seam zones* states) has the segment and the column of the pixel that it repeats. A tap is bad when the map of its source's beamlet marks that column. The distance between taps j and k is ``|j - k|``, from 1 to 3, whatever places they were read from.

#. A good tap keeps its value.
#. A bad tap takes the value of the nearest good tap of its own source segment. When the nearest good taps of that segment lie on both sides at the same distance, at j - d and j + d, it takes ``(a_{j-d} + a_{j+d} + 1) >> 1``, their mean rounded half up.
#. When the window holds no good tap of its source segment, a bad tap takes the value of the nearest good tap of the other segment. The taps of one segment are contiguous in a window, so the other segment lies on one side of the tap and this choice has no tie.
#. When no tap of the window is good, the output column is FILL_VALUE.

Substitutes are taken from good taps only, never from another substitute. A substitution sets no flag. The rules apply to every column that the across pass filters, seam zones included, and not to a column that is FILL_VALUE already.

.. list-table:: Interior column 41, dx8 = +64 (phase 16, weights -288, 3,552, 928, -96), columns 40 to 43 at 400, 520, 600, 640
   :header-rows: 1

   * - bad columns
     - tap values
     - output
   * - none
     - 400, 520, 600, 640
     - 136
   * - 41
     - 400, 500, 600, 640
     - 132
   * - 41 and 42
     - 400, 400, 640, 640
     - 112
   * - 40 to 43
     -
     - FILL_VALUE

.. list-table:: Own column 0 of segment b, own dx8 = 0, left neighbour's dx8 = -128 (normalised weights 1,474, 2,622, 0, 0), taps b-1:127, b:0, b:1, b:2 (segment:column) at 300, 420, 440, 460
   :header-rows: 1

   * - bad columns
     - tap values
     - output
   * - none
     - 300, 420, 440, 460
     - 94
   * - b:0
     - 300, 440, 440, 460
     - 97, tap 1 takes b:1, which lies in its own segment, and not the mean with b-1:127
   * - b-1:127
     - 420, 420, 440, 460
     - 105, tap 0 has no good tap of segment b - 1 in the window and takes b:0

Inside a segment the weight at the edge of a window is below 0.08 (Catmull-Rom), so a bad tap there that takes its one neighbour changes the column little. In a seam zone the normalised weights are larger, and a bad tap that takes a single substitute, because it lies at the edge of the window or at the boundary of its segment, can carry much of the column. The one-neighbour copy is then a coarser estimate. The bounds below are taken over every seam column and every pair of dx8 values, of normalised weights ``|n_j|`` of such taps.

.. list-table:: Weight of a tap with a single substitute in a seam zone
   :header-rows: 1

   * - taps
     - pairs of dx8
     - largest weight
     - example (own column, own dx8, neighbour's dx8, normalised weights)
   * - at the edge of the window (j = 0 or 3)
     - ``|dx8 - dx8_N|`` up to 128 (0.5 px, the reset SEAM_DX_LIMIT)
     - 2,048 (0.5)
     - column 0, -256, -382: 2,048, 2,048, 0, 0, where a bad b-1:126 takes b-1:127
   * - at the edge of the window or of its segment
     - the same
     - 4,932 (1.20)
     - column 1, -336, -208: 0, -381, 4,932, -455, where a bad b:0 takes b:1
   * - either
     - every legal pair, the seam then flagged with SEAM_DEGRADED
     - 6,520 (1.59)
     - column 0, -344, +80: 6,520, 0, -1,212, -1,212, with S = -606 clamped to 1,024

In the seam example above, tap 0 has 1,474 (0.36). The model's unit tests enumerate every pair of dx8 values and every seam column and check the three figures.

Row flags
---------

A row written in normal mode takes SEGMENT_INVALID when any of its lines k - 2 to k + 2 has a bad CRC, POSITION_INVALID when any of them has pos_invalid, and SHIFT_CLAMPED from line k. A row written in fill mode carries SEGMENT_INVALID alone. SEAM_DEGRADED comes from the owners of the segment's two seams (above), and PARITY_ERROR from the framer.

Lost link and fill
------------------

A lost beamlet's sequencer keeps running in fill mode. It writes FILL_VALUE to its columns with SEGMENT_INVALID, and a halo entry with the no-data mark for every seam it does not own. Its own position is ``y_now`` less its stagger, where a line of its own stamped at the last line-pitch tick would lie, and it has passed row r when that exceeds ``(r + 2) << 16``. It fills row r:

#. during the first 100 line-pitch ticks after the link went down, when its own position has passed r;
#. after that, at the first fill tick (one every 256 cycles) at which r is below the live floor L (the row below which every live resampler has published) or its own position has passed r.

The first rule keeps a beamlet that relocks within 100 line times close to its own lines, so it resumes computing rows within 50.5 line times. The second lets a laggard that stays lost catch up with the live resamplers no faster than the lanes send rows and then follow them within one tick, while a lost leader stays with its own position. With no resampler live, L equals the completion pointer and only the own position paces the fill.

After relock the resampler discards its history and resumes at the first row that its sequencer has not yet written. A row whose along taps (lines k - 2 to k + 2) include a line older than the first line after relock is still written in fill mode, so rows become valid again after five good lines. A line with a bad CRC inside a locked link is kept in the history with a bad mark, and every row whose lines k - 2 to k + 2 include it gets SEGMENT_INVALID.
