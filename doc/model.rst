Reference model and cases
=========================

The reference model computes every packet of every lane from a case and the records of a simulation run, bit for bit, by the rules of *Data path arithmetic*. Decisions that depend on clock phases are taken from the run: the stamps, the lines each resampler took, the samples the interpolator took, the times the position link locked again, and the mode in which each resampler wrote each row. The model also contains word-level models of the beamlet and position receivers, so that the comparison can check that the run took the lines and samples that the receivers must accept. The model is written in Python 3 with NumPy and lives in ``model/``.

The bad-column maps are settings of the swath. The model takes each swath's maps and shadow values from the register writes that the bank took before it took the swath's START, in the order of ``writes.txt``, as the core does, and applies the substitution of *Data path arithmetic* bit for bit, with each tap's source segment and column taken from the place that the across pass reads, repeated pixels included. Its register layer stores a write of SLEW_RATE above SLEW_LIMIT as SLEW_LIMIT, as the register bank does.

.. list-table:: Model files
   :header-rows: 1

   * - file
     - content
   * - ``model/cubic_table.py``
     - cubic table and seam reciprocal table, writes ``rtl/core/cubic_table.svh`` and the block RAM image of the cubic table
   * - ``model/la_model/files.py``
     - readers and writers of the case and run files
   * - ``model/la_model/regs.py``
     - register addresses, reset values, the clamps of STAGGER_b, PIXEL_SLOPE and SLEW_RATE, the row time T from which SLEW_LIMIT follows, shadow values at START, the bad-column maps in force for each swath
   * - ``model/la_model/link_rx.py``, ``pos_rx.py``
     - receiver models
   * - ``model/la_model/position.py``
     - sample conversion, line placement, extrapolation from the 16-sample window, recovery, ``y_now``
   * - ``model/la_model/datapath.py``
     - correction, along pass, across pass, normalisation of the seam weights, substitution of bad columns
   * - ``model/la_model/health.py``
     - expected end-of-run value of the link-health state and of every counter
   * - ``model/la_model/timing.py``
     - receiver reset windows, the part of a run that follows a proc_clk reset
   * - ``model/la_model/model.py``
     - rows, seams, flags and packets from a case and a run
   * - ``model/la_model/emulate.py``, ``model/emulate_run.py``
     - run records of an ideal core, used to test the comparison
   * - ``tests/gen_cases.py``
     - stimulus generator
   * - ``scripts/compare_run.py``
     - comparison of a run with the model

Cubic table image
-----------------

``make cubic-table`` writes the include file, which holds the functions ``cubic_weight``, ``cubic_word`` and
``seam_reciprocal`` and the constant SLEW_LIMIT, computed from the row time T of the register layer (*Correction
and resampler*, Cycle budget). ``python3 model/cubic_table.py --mem FILE`` writes the same 512-word block RAM image as lines
of five hex digits, for ``$readmemh``. Phase p takes words 2p and 2p + 1 of 18 bits for the along pass. The
33-bit value ``{W3, W2, W0}`` (W3 and W0 10-bit signed, W2 13-bit unsigned) is split low word first, so word 2p
holds W2 bits 7 to 0 above W0, and word 2p + 1 holds W3 above W2 bits 12 to 8 with bits 17 to 15 zero. W1 is
``4096 - W0 - W2 - W3``. Words 128 to 255 are zero. Word 256 + 4p + j holds tap j of phase p alone, as an 18-bit
two's complement value, for the weight engine.

Case folder
-----------

A case is the folder ``tests/cases/<name>/``. All of its files are written by ``tests/gen_cases.py``. Time is given in ns from the start of the stimulus. Lines starting with ``#`` and blank lines are ignored in ``regs.txt`` and ``events.txt``.

.. list-table:: Case files
   :header-rows: 1

   * - file
     - one line per
     - fields
   * - ``case.json``
     - case
     - description of the stimulus (below), not read by the testbench except the optional keys ``clocks``, ``bench`` and ``end_ns``
   * - ``regs.txt``
     - register write, in order
     - ``time_ns addr data``: time decimal, address up to 3 hex digits, data up to 8 hex digits. The START write is included.
   * - ``beam.txt``
     - 20 ns word slot
     - 16 ten-bit words as exactly 3 hex digits each, separated by one space, beamlet 0 first (64 bytes per line)
   * - ``pos.txt``
     - 100 ns sample slot
     - 20 hex digits, bits 79 to 0 of the sample as sent
   * - ``events.txt``
     - event
     - ``time_ns kind args`` (below)

Slot s of ``beam.txt`` is sent from ``20 s`` ns and slot i of ``pos.txt`` from ``100 i`` ns on the nominal time grid. Both sides of the beamlet links count their slots on this one grid, and the testbench drifts the clocks. Every field is sent most significant bit first.

.. list-table:: Events
   :header-rows: 1

   * - kind
     - arguments
     - meaning
   * - ``clock_stop``
     - ``side duration_ns``
     - the forwarded clock of side ``left`` or ``right`` stops at ``time_ns`` for ``duration_ns``. The words of that side whose slots start inside the stop are not sent. Side ``rgmii`` stops the PHY receive clock, which the model does not see. Side ``position`` stops the position link's clock; the position words of the stop are not sent, the link resumes with the word of its time, and the model holds the position receiver in reset, as for a soft reset of the position domain, until the clock has run for 10 us and the domain's reset has ended.
   * - ``soft_reset``
     - ``mask duration_ns``
     - the testbench writes ``mask`` (hex) to SOFT_RESET at ``time_ns`` and writes zero ``duration_ns`` later
   * - ``start_at_done``
     - ``delay``
     - from ``time_ns`` on, the testbench watches for the last cycle of the swath and writes START ``delay`` proc_clk cycles after it, 0 being the earliest START that the core accepts. Back door only.
   * - ``write_after_start``
     - ``delay addr data``
     - the testbench requests the write ``delay`` proc_clk cycles after the reg_ready of the next START that it writes from ``time_ns`` on, 0 being the first cycle in which the bus master can request. Several such events follow the same START in the order of the file. Back door only.

.. list-table:: case.json keys
   :header-rows: 1

   * - key
     - content
   * - ``name``, ``description``, ``seed``
     - case name, one sentence, generator seed
   * - ``swath_rows``, ``start_ns``, ``duration_ns``
     - SWATH_ROWS, time of the START write, length of the stimulus
   * - ``staggers``, ``offsets``, ``gains``
     - the 16 register values written
   * - ``velocity``
     - ``points``: list of ``[time_ns, factor]`` interpolated linearly, ``terms``: list of ``[amplitude, period_us, phase]`` sine terms added to the factor. Factor 1 is one row per line pitch.
   * - ``vibration``, ``x_offset_px``
     - cross-scan position ``x_offset_px + amplitude_px sin(2 pi frequency_hz t + phase)`` in pixels
   * - ``scene``
     - ``{"kind": "wafer"}``, ``{"kind": "flat", "level": L}`` (corrected ten-bit level) or ``{"kind": "columns", "row": R}`` (the wafer scene of wafer row R at every row, so that it changes across the scan only)
   * - ``drops``
     - beamlet links replaced by random words (never SYNC) from ``start_ns`` to ``end_ns`` (null: to the end), with ``start_row``, the beamlet's own row at the drop
   * - ``clock_stops``, ``position_drops``, ``bad_crc_lines``
     - the clock stops written to ``events.txt``, position slots replaced by random bits, lines sent with one bit flipped after the CRC
   * - ``expect``
     - ``lost`` and ``relocked``: the beamlets whose links the receiver model loses and locks again after START, ``flat_output``: the eight-bit output level of a flat case, or null, and optionally ``position_valid``: true when no row may carry POSITION_INVALID
   * - ``latency_allowance``
     - ``late_rows``: rows that may leave more than 20 us after their last contributing line, ``queue_rows``: the deepest lane queue allowed (below). Without the key no row may be late and the queue may hold 2 rows.
   * - ``pos_latency``, ``stage_units_per_row``, ``stage_units_per_pixel``
     - the values the generator assumed
   * - ``generated``
     - optional note that the generator wrote the case, which it also writes as the first line of ``regs.txt`` and ``events.txt``
   * - ``setup_start_ns``
     - time of a START with SWATH_ROWS 0 that makes the settings active before the swath, whose SWATH_ROWS is written 5 us before its own START
   * - ``origin``, ``y_origin``, ``origin_row``
     - how the generator chose Y_ORIGIN (``line_after_start``: row 0 at beamlet 0's line stamped nearest that many line pitches after the expected take of START, ``sample_at_start``: row 0 at the newest sample then), the value written, and row 0 in rows of the default grid
   * - ``bad_columns``
     - the bad columns of each beamlet that the case writes before its first START, as lists keyed by the beamlet number, for the reader; the model takes the maps from ``regs.txt``
   * - ``swaths``
     - one entry per swath of a case that runs several without a reset: ``swath_rows``, ``staggers``, ``fill_value``, ``bad_columns``, ``velocity`` (the factor during the swath), ``start`` (``write`` for a START in ``regs.txt``, ``done`` for ``start_at_done``), ``origin_row`` (the swath's row 0 in rows of the first swath), ``writes_ns`` (time of its settings), ``start_ns`` (START write or event), ``taken_ns`` and ``end_ns`` (expected START and end). The top-level ``swath_rows`` and ``staggers`` are those of the first swath.

Stimulus
--------

The scene is a function of wafer row and column with values 20 to 930: a gradient, a low-frequency pattern, bands along and across the scan, slanted edges and round features of 1.5 to 6 px. A flat case has one level. The stage moves at a velocity of one row per line pitch times the velocity factor, and starts the swath with every beamlet 12 rows before row 0. One row and one pixel are 1,024 stage units, so Y_SCALE and X_SCALE are 256 and the conversion is exact. Y_ORIGIN is 0x0123456 and X_ORIGIN 0x012345.

Each beamlet starts its first line at a random slot below 133, and its lines follow at random gaps of 133 or 134 slots kept within one slot of 133.33 per line. Pixel c of a line is scanned at the start of word c + 2, at the stage position of that instant. Beamlet b's pixel c sees wafer row ``Y - STAGGER_b`` and wafer column ``128 b + c - X`` (the sign of the across pass in *Data path arithmetic*). The scene value is encoded through the inverse of the beamlet's offset and gain, with the raw value chosen whose correction comes nearest. Each beamlet's line counter starts at a random value. Position sample i carries the stage position at ``100 i`` ns, rounded to stage units.

POS_LATENCY is written as -14 cycles, from an assumed line stamp 40 ns after the SYNC word starts and a sample stamp 20 ns after the sample's last bit. A different latency in the core shifts the image along the scan by a fraction of a row and leaves the comparison exact.

.. list-table:: Cases (100 rows each unless stated)
   :header-rows: 1

   * - case
     - content
     - covers
     - simulated
   * - ``stagger_equal``, ``stagger_alternating``, ``stagger_ramp``, ``stagger_random``
     - staggers all 20, alternating 0 and 48, 0 to 45 in steps of 3, random
     - seam ownership, extreme staggers
     - 384, 512, 504, 504 us
   * - ``stagger_neighbours_48``
     - 48 rows between beamlets 7 and 8 and between 3 and 4, configured over RGMII
     - cross-die seam
     - 548 us
   * - ``velocity_plus5``, ``velocity_minus5``, ``velocity_profile``
     - +5 %, -5 %, a profile within 5 %
     - rows per line from zero to two
     - 483, 527, 504 us
   * - ``vibration``
     - 1 px at 1 kHz across the scan, random staggers
     - R10
     - 504 us
   * - ``flat_seams``
     - flat level 800, 0.6 px vibration, staggers 0 and 48, expected output 200 everywhere
     - S2
     - 512 us
   * - ``drop_laggard``
     - beamlet 5 at 48, others at 0, +5 %, drops at its row 20 and returns at its row 45, 36 late rows and a queue of 3 allowed
     - R1, A1, A8
     - 491 us
   * - ``drop_laggard_permanent``
     - 150 rows, beamlet 5 at 48, others at 0, +5 %, drops at its row 30 and stays lost for 120 rows (114 line times), 121 late rows and a queue of 2 allowed
     - A1, A6
     - 618 us
   * - ``drop_non_owner``
     - beamlet 3 at 0 beside owner 4 at 48, drops at its row 15 and stays lost
     - S1
     - 512 us
   * - ``drop_leader``
     - beamlet 0 at 0, others at 48, drops at its row 20 and returns 60 rows later
     - S4
     - 512 us
   * - ``clock_stop_left``, ``clock_stop_right``
     - the left or the right forwarded clock stops mid-line for 15 us, random staggers
     - R2
     - 504 us each
   * - ``clock_stop_both``
     - both forwarded clocks stop for 60 line times (160 us) at +5 %, random staggers, every link relocks, 80 late rows and a queue of 3 allowed
     - A5, A7
     - 483 us
   * - ``position_drop``
     - position link lost for 60 us while the velocity ramps from -5 % to +5 %
     - R5, S5
     - 498 us
   * - ``position_drop_slew_limit``
     - ``position_drop`` with SLEW_RATE written as 0x00100000 before START, above SLEW_LIMIT, so that the recovery runs at SLEW_LIMIT
     - D2, the clamp of SLEW_RATE
     - 498 us
   * - ``clock_stop_position``
     - the position link's clock stops for 20 us at nominal velocity, random staggers; the link relocks after the clock monitor releases pos_reset, and the recovery check applies
     - C11
     - 504 us
   * - ``bad_crc``
     - one bad line on beamlets 4 and 12
     - SEGMENT_INVALID on a locked link
     - 504 us
   * - ``bad_columns``
     - staggers 0 and 48 alternating, x offset 1.25 px (dx8 +320), bad columns 0 to 2 and 125 to 127 on beamlets 0, 1, 4, 5, 8, 9, 12 and 13 (non-owners 0, 4, 8, 12 and owners 1, 5, 9, 13), columns 40, 60 and 61, and 80 to 83 bad on every beamlet, beamlet 5 dropped from its row 20 to its row 60, so that the filled owner of seam 4 repeats the bad pixel 4:127
     - D3, a filled owner
     - 512
   * - ``bad_columns_swaths``
     - two swaths of 40 rows without a reset, the second started by ``start_at_done 0``, random staggers, 0.6 px at 1 kHz across the scan, eight random bad columns per beamlet in each swath with at least one in each seam zone, the second map written halfway through the first swath, and after the second START a write of BAD_COLUMNS_3_0 and one of PIXEL_SLOPE by ``write_after_start 0``, which belong to no compared swath: the map write waits for the copy, and the PIXEL_SLOPE write is taken before swath_start. A copy of the comparison that assigns writes to swaths by ``starts.txt`` must fail on the run
     - D3, D4, the map of each START
     - 624
   * - ``swaths_rgmii``
     - three swaths of 20, 24 and 16 rows without a reset, configured over RGMII: staggers random 0 to 10 at nominal velocity, alternating 0 and 48 at +5 %, falling from 30 to 0 at -5 %; beamlet 6 drops in the second swath and returns
     - back-to-back swaths, shadow writes during a swath
     - 684 us
   * - ``swaths_earliest``
     - three swaths of 20 rows without a reset, the second and third started by ``start_at_done 0``: staggers random 0 to 10, 0 to 15 rising, random 0 to 20, at nominal, +5 % and -5 % velocity; beamlet 2 drops in the second swath and is still down at the third START
     - earliest START, a link down at START
     - 491 us

The simulated time is the stimulus and 30 us of drain, as ``scripts/run_case.py`` sets it. The reset cases of
``tests/gen_reset_cases.py`` share the 384 us stimulus of ``stagger_equal``.

A case of several swaths moves the stage on without stopping. Each later swath gets new staggers, SWATH_ROWS, FILL_VALUE and a Y_ORIGIN that puts the stage 12 rows before its row 0 at its START, all written halfway through the swath before it. The velocity ramps to the new factor in the 15 us after the expected end of the swath before. A START in ``regs.txt`` is queued 20 us after that end, which the generator takes as 10 us after the stage has passed line k + 2 of the last row. Each swath scans a scene of its own through its own staggers.

Every case uses 133- and 134-word gaps (R8) and samples each pixel at its own time (S3). ``make long-case`` writes ``long_plus5`` (about 1,000 lines per beamlet at +5 %, random staggers, 0.5 px vibration) into ``build/model_py/long/``.

Run folder
----------

The testbench writes the run folder. Stamps are the 32-bit extended stamps of the observation signals in *Units and internal interfaces*, as 8 hex digits. Times are in ps of simulation time, decimal. Entries are written in the order of their events.

.. list-table:: Run files
   :header-rows: 1

   * - file
     - one line per
     - fields
   * - ``lines.txt``
     - obs_line pulse
     - ``beamlet stamp32 line_number crc_ok first time_ps``: decimal, hex, decimal, 0 or 1, 0 or 1, decimal
   * - ``samples.txt``
     - obs_sample pulse
     - ``stamp32 counter Y X``: 8, 1, 7 and 6 hex digits (raw Y and X)
   * - ``pos_locked.txt``
     - obs_locked pulse
     - ``stamp32``, equal to the stamp of the first sample of the new run
   * - ``rows.txt``
     - obs_row pulse
     - ``beamlet row fill time_ps``: decimal, decimal, 1 for fill mode, decimal
   * - ``packets.txt``
     - packet received on a lane
     - ``lane end_time_ps bytes``: decimal, decimal, 272 hex digits (bytes 0 to 135)
   * - ``line_times.txt``
     - line sent completely
     - ``beamlet line_number end_time_ps``: decimal, the end of the last bit of word 131
   * - ``completion.txt``
     - row of the swath
     - ``row time_ps``: decimal, the first proc_clk edge at which the completion pointer C exceeds the row
   * - ``registers.txt``
     - register read at the end of the run
     - ``addr data status``: 3 hex digits, 8 hex digits, decimal bus status
   * - ``starts.txt``
     - swath_start pulse
     - ``time_ps tbase``: decimal, 8 hex digits
   * - ``placements.txt``
     - position answer to a resampler
     - ``beamlet stamp16 y40 invalid time_ps``: decimal, 4 hex digits, 10 hex digits, 0 or 1, decimal
   * - ``ticks.txt``
     - line-pitch tick
     - ``time_ps y40``: decimal, 10 hex digits, the y_now that the tick brings
   * - ``writes.txt``
     - register write taken by the bank
     - ``time_ps addr data``: decimal, 3 hex digits, 8 hex digits, the proc_clk edge at which the bank took the write, START included

A line for ``line_times.txt`` starts at any SYNC word sent outside a line and takes the 131 words after it. Lines cut by a clock stop are left out.

Every swath_start adds a line to ``starts.txt``. The row numbers of ``rows.txt`` and ``completion.txt`` start again from 0 at each START, and the other files run on across swaths.

A proc_clk reset aborts the swath. The testbench then writes ``lines.txt``, ``samples.txt``, ``pos_locked.txt``,
``rows.txt``, ``packets.txt``, ``completion.txt``, ``placements.txt``, ``ticks.txt`` and ``writes.txt`` afresh into ``epoch1/`` (``epochN/`` after the Nth proc_clk
reset), with stamps of the restarted time base, and keeps ``line_times.txt`` and ``registers.txt`` in the run
folder.

The end-of-run reads cover ERRORS, STATUS, SWATH_ROWS, SLEW_RATE, ROW_COMPLETE, BUFFER_FULL_STALLS, every LINK_STATUS_b,
LINE_COUNT_b, CRC_ERRORS_b, LOSS_COUNT_b and FIFO_OVERFLOWS_b, POS_SAMPLES, POS_ERRORS, POS_LOSSES, ROWS_SENT,
ROWS_DROPPED and PARITY_ERRORS of both sides. They are made after the stimulus has ended, so every link has
been declared lost by then.

Comparison
----------

``scripts/compare_run.py CASE RUN`` runs the model on the case and the run and prints one line per failure (at most ``--show`` per group, 3 by default), a summary and the closing line ``N passed, N failed``. It exits with 0 when every check passes, with 1 on any failure, and with 2 when a file is missing or a line cannot be parsed. A run with no packet fails.

When the case resets proc_clk, the comparison covers the swath that follows the last such reset: the register
writes after the reset, the START among them, and the records of ``epochN/``. The registers start from their
reset values, the beamlet receivers are not reset, the position link hunts again, and the counters count from
the end of the reset. The aborted swath is checked by the testbench alone.

Settings are assigned to swaths by take order. ``writes.txt`` must hold every write of ``regs.txt`` and of the case's events, and a swath takes the shadow values and bad-column maps of the writes listed before the take of its START, never by the times of ``regs.txt`` or of ``starts.txt``. A write can be taken after START and before its swath_start pulse, and it belongs to the next swath. A case of several swaths is compared swath by swath. A swath of SWATH_ROWS 0 among them only makes its settings active: it takes no row of ``rows.txt``, and no row, packet or completion may fall between its START and the next. The START times come from ``starts.txt``, which must hold one line per START of the case. The rows of a beamlet in ``rows.txt`` begin a new swath where a row number does not rise, a packet belongs to the swath in which it started and a completion to the swath in which it happened. Every line taken is placed with the registers of the swath being compared, as the core converts the samples that it keeps at a START again with the new registers (*Units and internal interfaces*, Position interpolator). The lines, samples and register checks run once over the whole run, the first line of every START is checked as below, and the rows, packet, latency and queue checks run for each swath, with the swath named in every failure. The recovery check runs for each swath with rows, on the lines stamped from its START to the next START, and leaves out a line answered after the next START, which is placed in the next swath's frame. A return whose outage began after the last of these lines is left to the next swath.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - count
     - passes when
   * - packet
     - one per lane and row
     - the lane sent exactly one packet for the row, after the packet of every lower row, equal to the model's in all 136 bytes
   * - latency
     - one
     - at most ``late_rows`` rows end on any lane more than 20 us after the row's last contributing line
   * - queue
     - one
     - no lane ever holds more than ``queue_rows`` complete rows whose packets have not started
   * - lines
     - one per beamlet
     - the lines taken are the lines the receiver model accepts, in order and with the same line number, CRC flag and first flag, from the first one taken (at most 3 line pitches after START) to the last, and each stamp lies ``2.25 n`` cycles after the previous one within 4 cycles and 300 ppm, for lines n slots apart
   * - losses
     - one
     - the beamlets lost and locked again after START are those in ``expect``
   * - samples
     - one
     - every sample taken is a good sample of ``pos.txt``, in order, 11.25 cycles per slot within 4 cycles and 300 ppm, each run starts after a hunt of at most 42 slots, holds every good sample and ends where four bad samples in a row lose the link
   * - rows
     - one per beamlet
     - every row from 0 to SWATH_ROWS - 1 was written once, in order, a normal row has lines k - 2 to k + 2 since the last lock, and a fill row either lacks them or was filled as the row decision allows (below)
   * - registers
     - one per register read
     - the read returned status 0 and the value that the model expects (below)
   * - flat
     - one when ``flat_output`` is set
     - every pixel of every packet without SEGMENT_INVALID equals the level
   * - position
     - one when ``position_valid`` is set
     - no packet carries POSITION_INVALID

A line taken before START belongs to no row. A link that was up at a START restarts its history at one of the
first two lines taken after that START, which must carry the first flag, because the resampler marks the first line
whose header it takes after ``swath_start``. Such a link writes its first rows in fill mode until its line h + 2
has arrived, paced by ``y_now``. The emulator fills a row that needs a line before h when its y_now passes the row
or when line h + 2 arrives, whichever comes first. It does not model the hold at START, so it computes every row whose
lines lie in the history. Its y_now places t_now from the samples stamped by the tick's request, where the core uses
those committed when it takes the tick, so the two can differ by one sample step. The comparison takes the fill
decisions from the run's records and not from the emulator.

A filled row whose lines k - 2 to k + 2 lie in one history passes the rows check when the resampler published it
(``rows.txt``) before the first line of that history was taken (``lines.txt``), or when the receiver model saw a
loss of the link from that take to 0.5 us after the publication. The 0.5 us cover the drift of the word grid, on
which the receiver model places a loss at the word that causes it, against the core, which declares it after that
word. Otherwise the row decision fills such a row only while line h + 2 of the history has not been received, once
y_now less the stagger has passed r + 2 (*Correction and resampler*, Row sequencer). The row therefore fails unless
a line tick of its swath (``ticks.txt``) brought a y_now beyond ``(r + 2 + STAGGER) << 16`` before line h + 2 was
received. A line is received once it has been taken and answered (``placements.txt``), and the check allows 0.1 us
for the registers between the answer and the sequencer. The publication is not compared with either time, because
it can follow the decision by several row times when an owner waits for its neighbour. ``ticks.txt`` is read only
for such a row, and a run without it fails the row.

In normal operation line h + 2 is received about 300 cycles after its stamp, and y_now, the position of a line
stamped in the tick's request cycle, passes the first row whose lines all lie in the history at about the stamp of
line h + 4 or later, so every such row must be computed. The lines of a history can reach the sequencer late. After
the hold at a START (*Units and internal interfaces*, Position interpolator) the resamplers take their waiting lines
about 1.8 us apart while y_now follows the stage, so that y_now can pass the first rows whose lines lie in the
history before their line h + 2 is received, and the rules fill them (``swath_start_relock_hold``).

The last contributing line of a row is the latest of the lines k + 2 of the segments written in normal mode (these include the halos that the owners used). A segment written in fill mode contributes its newest line taken at or before row r + 2, so a row that waited for a link that then dropped is measured from that link's last line. A line's end time is the ``line_times.txt`` entry of its beamlet and number nearest its nominal end, within 5 us. A lane queue holds a row from its time in ``completion.txt`` to the start of its packet on that lane, 2.176 us (1,088 bits) before the packet's end.

Every row that the latency check finds late is printed with its latency broken down by beamlet: the end of line k + 2 (``line_times.txt``), the take of that line (``lines.txt``), the answer to its position query (``placements.txt``), the row's publication (``rows.txt``), its completion (``completion.txt``) and the start of its packet on each lane (``packets.txt``). The breakdown shows which step holds a late row, and it is printed for passing rows too with ``--breakdown``.

A mismatch is printed with its lane, row and byte, and for a pixel with the model's values behind it: lines k - 2 to k + 2 with their stamps, positions and flags, d, u0 and dx8, the along pixels around the column with their phases and corrected taps, and the across taps with their weights, S, acc and NR, and with each tap's source segment, bad bit and substituted value.

Receiver windows
^^^^^^^^^^^^^^^^

A clock stop or receive reset holds the side's receivers in reset from its start until a release between its end and 5 us later, because the hold time after a clock returns is set by the core. The comparison tries every release that gives a different outcome and takes the one that matches. A line that ended less than 3 us before a stop or reset may be missing from the run, because the line FIFO restarts with the domain. A position reset releases within 1 us, and the hunt after it or after a loss takes at most 42 sample slots. A transmit reset of one side allows rows that are missing on all eight lanes of that side, which are reported as dropped.

Late rows and lane queue
^^^^^^^^^^^^^^^^^^^^^^^^

The figures follow from the fill rules of *Resources and area* at +5 % velocity: a line pitch P of 2.667 us, a
row period of 2.540 us, a fill tick of 256 cycles (2.276 us) and a packet with its idle byte of 2.192 us. They
hold for a beamlet L at stagger 48 with the others at 0.

For the first 100 line times of a loss, L fills row r when y_now less its stagger passes r + 2, about 47 rows
after the live beamlets' line k + 2 for r. Its segment contributes its last line before the loss, so every row
that L fills in that time leaves about 120 us after its last contributing line. Only the first four or five rows
after the loss stay within 20 us, because their live lines are older than L's last line.

When L stays lost, the first 100 line times fill 105 rows at its own position. After that L fills one row per
tick and gains ``1 - 2.276 / 2.540 = 0.104`` rows per tick on the stage, so the gap of 47 rows closes in about
452 ticks (1,029 us, 405 rows). The latency of these rows falls from about 123 us by ``0.104 x 2.540 = 0.26`` us
per row and reaches 20 us at a gap of about 9.5 rows, after about 360 rows, so about 465 rows are late in all.
*Design review* A6 gives about 514, which counts every row of the catch-up, and an emulated run of a 650-row
swath with the loss at L's row 30 gives 491. The lanes send a packet in 2.192 us against one fill per 2.276 us,
so a lane never holds more than one filled row, and two when one line completes two rows at +5 %. A case that
ends earlier allows every row from L's row at the loss to the end of the swath.

When L relocks, it fills rows from its last line until its line h + 2 has arrived. From the end of the outage that
takes at most a line to find SYNC, three lines to lock and three more to line h + 2, seven line pitches, so at
most ``ceil(f (t_return - t_loss + 7 P) / P) + 3`` rows are late, where f is the velocity factor. The last 3 are
the rows that still need a line before h and are filled at once when line h + 2 arrives, since y_now, the position
of a line stamped at the last line-pitch tick, lags the newest line by up to one line pitch. These complete
together, so a lane may hold 3 rows. A clock stop adds the receive release, the 10 us that the clock must run and
up to 5 us more, to t_return.

A lost holder makes rows late only when its stagger exceeds every live stagger by more than four rows. With a
gap of g rows each row waits g row periods, up to one line pitch for y_now and about 3.5 us to fill, complete and
send, which is 16.8 us for g = 4 at nominal velocity. With no link live, every segment contributes a line from
before the loss, so every row that completes during the outage may be late. Outages that overlap count as one.

.. list-table:: Allowances written by ``tests/gen_cases.py``
   :header-rows: 1

   * - case
     - arithmetic
     - late rows
     - queue rows
   * - ``drop_laggard``
     - ``ceil(1.05 (23.8 + 7)) + 3``, a 25-row outage of L at 1.05 rows per line
     - 36
     - 3
   * - ``drop_laggard_permanent``
     - rows 29 to 149, L lost from its row 30 to the end
     - 121
     - 2
   * - ``clock_stop_both``
     - ``ceil(1.05 (60 + 5.6 + 7)) + 3``, 160 us and a 15 us release
     - 80
     - 3
   * - every other case
     - no lost holder
     - 0
     - 2

Expected registers
^^^^^^^^^^^^^^^^^^

``la_model/health.py`` gives the value that each end-of-run read must return, from the case, the records and the
receiver models. Where the records leave a count open, as for lines that arrive before START or while a line
FIFO restarts, the model gives a range, and the LINK_STATUS bit offset (bits 11 to 8) is not compared. A
proc_clk reset clears every counter, and the counters count from its end. A receive or position reset keeps
them.

.. list-table:: Expected values
   :header-rows: 1

   * - register
     - expected
   * - ERRORS
     - zero, bit 3 not compared
   * - STATUS
     - swath done, position link not locked, receive clocks present unless a clock stop lasts to the end, no transmit side in reset, bit 3 (position invalid) not compared
   * - SWATH_ROWS, ROW_COMPLETE
     - SWATH_ROWS of the swath
   * - SLEW_RATE
     - the value last written, or SLEW_LIMIT when that value is larger
   * - LINK_STATUS_b
     - lost (bit 1), or locked when the receiver model ends in lock
   * - LINE_COUNT_b, CRC_ERRORS_b
     - the good and the bad lines that the receiver model writes to the line FIFO, over every reset release that matches the lines taken
   * - LOSS_COUNT_b
     - the losses that the receiver model declares, a reset not counted
   * - POS_SAMPLES
     - the samples taken, up to one hunt sample per run and the samples of a restart window more
   * - POS_ERRORS, POS_LOSSES
     - the bad or missed samples inside each run and its four closing misses, and the runs that end in a loss, the end of ``pos.txt`` included
   * - ROWS_SENT_L, ROWS_SENT_R
     - the rows that the side sent after the end of its last transmit reset
   * - ROWS_DROPPED_L, ROWS_DROPPED_R
     - the rows missing on all eight lanes of a side that a transmit reset allowed
   * - PARITY_ERRORS, FIFO_OVERFLOWS_b, BUFFER_FULL_STALLS
     - zero

Receiver model
^^^^^^^^^^^^^^

The beamlet receiver model works on the transmitted word alignment. It follows *Link and packet formats*: a hunt for SYNC after IDLE that resumes after a failed candidate line, lock after three good lines, lines written from the fourth on, loss on a wrong word in the gap or two bad lines in a row. A false SYNC at another bit offset whose line also passes the CRC (about one in 2^26 bit positions) is not modelled. The position receiver model marks each slot good or bad and finds runs as in *Link and packet formats*, with the hunt delay left open.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``make cases``
     - writes every CI case into ``tests/cases/``
   * - ``make cubic-table``
     - writes ``rtl/core/cubic_table.svh``
   * - ``python3 model/cubic_table.py --mem FILE``
     - writes the block RAM image of the cubic table
   * - ``make model-test``
     - regenerates the cases into ``build/model_py/cases`` and the include of ``make cubic-table`` into ``build/model_py``, and requires them equal to the committed ones, then runs the model's unit tests, which include an emulated run of every case through the comparison
   * - ``make long-case``, ``make long-model``
     - writes the long case, and runs an emulated run of it through the comparison
   * - ``python3 scripts/compare_run.py CASE RUN``
     - compares one run
   * - ``python3 model/emulate_run.py CASE RUN``
     - writes the run records of an ideal core

What the model does not cover
-----------------------------

PARITY_ERROR is always clear in the model's packets, so a case with a planted parity error needs its own expectation. A line lost to a full line FIFO and a sample counter gap are not modelled. The aborted swath of a proc_clk reset is not compared. The model places every line with samples converted by the registers of its swath, although a sample that arrived before START was converted with the registers then in force, so a line placed between two samples of different registers is placed in the model alone. No row uses such a line in the cases. A line whose time lies before the first sample taken, which a proc_clk reset allows because the position link hunts again after it, is placed at zero with POSITION_INVALID, as the interpolator answers while it holds no sample, and sorts below every row, so no row of the swath takes it. The emulated runs only approximate the core's timing, so they test the comparison and not the latency of the design. An emulated answer or line tick is placed in the frame of the swath whose START came before it.
