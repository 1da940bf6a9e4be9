Verification
============

The top-level testbench (``tests/tb/tb_top.sv``) drives every input pin of ``line_assembler_top`` at bit level and captures every output lane at bit level. The ECP5 I/O and clock primitives are the behavioural models of ``sim/ecp5/``, so the receive gearboxes, the PLLs, the edge clock dividers and the output serializers run as they would on the board. The testbench records the decisions that depend on clock phases through the observation signals of *Units and internal interfaces*, checks what can be checked without the model while the run is in progress, and writes the run folder of *Reference model and cases*. The model comparison then checks every byte of every packet.

One testbench serves three simulators. Verilator runs the cases, Icarus runs a short four-state run, and Verilator runs three cases again on the synthesized netlist.

Structure
---------

.. list-table:: Testbench parts
   :header-rows: 1

   * - part
     - function
   * - clock generators
     - oscillator, PHY receive clock and the three forwarded clocks, each with its own drift
   * - beamlet drivers
     - one per side, 8 beamlets each, words from ``beam.txt``, clock stops
   * - position driver
     - two lanes from ``pos.txt``
   * - register bus master
     - ``regs.txt``, event writes, accesses after resets, reads at the end of the run
   * - observers
     - ``obs_line``, ``obs_row``, ``obs_sample`` and ``obs_locked`` of every resampler and of the interpolator, sampled at the falling edge of proc_clk
   * - lane receivers
     - one per side, 8 lanes each, on both edges of the forwarded lane clock
   * - checkers
     - stamps, packets, row latency, relock, registers, unknown values

Register access takes one of two paths, chosen by ``register_path`` in ``case.json``. On the ``rgmii`` path the host and PHY model of *Host port* (``tests/tb/rgmii_host.sv``) sends every access as a UDP request through the RGMII pins. On the default ``backdoor`` path, which ``scripts/run_case.py`` selects with the plusarg ``+backdoor``, the bus master forces the core's ``reg_valid``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` by hierarchical reference and reads ``reg_ready``, ``reg_rdata`` and ``reg_status``. A request then starts at a falling edge of proc_clk, ``reg_valid`` is held until a one-cycle ``reg_ready``, and one idle cycle separates two requests. No request starts while proc_clk is in reset. The back door is needed for an access in the first cycle after a reset. On that path the PHY receive clock runs with an idle receive interface, and MDIO has a pull-up.

``scripts/run_case.py`` prepares the run folder and the bench file, runs the simulator, reads the testbench's verdict from ``result.txt`` and runs ``scripts/compare_run.py``. A time-out, a crash, a missing verdict or a missing compare script fails the case.

Clocks and drift
----------------

.. list-table:: Testbench clocks
   :header-rows: 1

   * - clock
     - nominal
     - unit interval
     - drift of the default plan
   * - osc
     - 25 MHz
     - 20 ns half period
     - offset within 20 ppm, wander up to 5 ppm
   * - beam_left, beam_right
     - 250 MHz, data at 500 Mb/s
     - 2 ns bit
     - offsets of 40 to 80 ppm of opposite sign on the two sides, wander 5 to 20 ppm
   * - pos
     - 200 MHz, data at 400 Mb/s
     - 2.5 ns bit
     - offset within 80 ppm, wander 5 to 20 ppm
   * - rgmii (PHY RXC)
     - 125 MHz
     - 4 ns half period
     - offset within 50 ppm

Every unit interval is computed at its own start time t as ``nominal / (1 + ppm(t) 1e-6)`` with ``ppm(t) = offset + wander sin(2 pi t / T + phase)``, and the edges are placed on the accumulated time, so the error does not build up. The wander period T lies between 50 and 400 us, and each clock starts at its own phase within the first 20 ns. The beamlet sides therefore drift against each other by up to 200 ppm, and each drifts against proc_clk by up to 120 ppm. The plan is drawn from the case name, so a case always runs with the same clocks, and a case can replace any entry through the ``clocks`` key of ``case.json`` (offset and wander in ppm, period in us, phase in degrees, start in ps).

The data of a forwarded link changes at the boundaries of its unit intervals, and the clock toggles in the middle of each, so the clock is 90 degrees from the data.

A case can also set its run length (``end_ns``) and add lines to the bench file (``bench``), such as ``expect ADDR VALUE MASK`` for a register read at the end or ``relock MASK FROM_NS`` for a link expected back. Without ``end_ns`` the run lasts until the later of the stimulus and the last event or register write, plus 30 us. A relock check is added for every drop that the case expects to relock, for every position drop, for every clock stop and for every receive or position reset.

Stimulus
--------

Each side sends its eight beamlets' words from ``beam.txt``, one line per word slot, most significant bit first, ten bits per word and so five clock periods per word. After the last slot the links send IDLE. A ``clock_stop`` event stops a forwarded clock (``left``, ``right`` or ``both`` sides) or the PHY receive clock (``rgmii``). A stopped beamlet clock freezes the side's data for every word whose start falls inside the stop, and those words are not sent. The position driver sends bits 79 to 40 of each ``pos.txt`` sample on lane 0 and bits 39 to 0 on lane 1 in step, and zeros after the last sample.

``regs.txt`` is applied in order of time. A ``soft_reset`` event writes its mask to SOFT_RESET at its time and zero at its end. The proc bit and bit 5 clear themselves, so a mask of only those bits gets no second write, and the access that asserted a proc reset may be cut by it. A ``start_at_done`` event makes the bus master watch ``swath_run`` and ``swath_sent`` of the register bank from the event's time on and issue a START in the last cycle of the swath (or the given number of cycles later), so the write takes effect in the first cycle without a swath. It needs the back door and an idle bus in that cycle.

The testbench tracks each beamlet's stream as it is sent. A line starts at a SYNC word sent outside a line and takes the 131 words after it, and its end time is the end of its last bit. A line cut by a clock stop is not listed.

Capture and run files
---------------------

A lane receiver hunts for the SYNC bytes 0xB5 0x4C and then takes the rest of the 136-byte packet. After the first packet every bit between packets must be zero, so a one must be the first bit of a SYNC. A reset of the side's transmit domain or of proc_clk may cut a packet, so the receivers of that side hunt afresh, and a packet with a bad CRC that overlaps such a reset is counted as aborted and not written.

The run folder holds the files of *Reference model and cases* (``lines.txt``, ``samples.txt``, ``pos_locked.txt``, ``rows.txt``, ``packets.txt``, ``line_times.txt``, ``completion.txt``, ``registers.txt``) and these of the testbench. ``completion.txt`` gives each row the time of the proc_clk edge at which the swath buffer's completion pointer C (``core.completion``) passed it, and a START restarts the count.

.. list-table:: Testbench run files
   :header-rows: 1

   * - file
     - content
   * - ``bench.txt``
     - case folder, slot counts, end time, clock plan, relock checks and register expectations
   * - ``sim.log``
     - simulator output with every register access and the summary of the checks
   * - ``registers_end.txt``
     - the reads of ``registers.txt``, one line per register in address order (format below)
   * - ``result.txt``
     - ``PASS``, or ``FAIL`` with the first failure
   * - ``epoch1/``
     - the observation, packet and completion records after a proc reset
   * - ``proc_resets.txt``
     - the first and last proc_clk edge (ps) of every proc reset after power-on, from which the comparison times a reset that the host steps request
   * - ``compare.log``, ``summary.json``
     - model comparison and run summary

At the end of every run the testbench reads STATUS, ERRORS, ROW_COMPLETE, every LINK_STATUS_b and every counter over the register bus: 0x002 to 0x005, 0x080 to 0x0BF, 0x0C0 to 0x0C2, 0x0D0 to 0x0D5, 0x0E0 to 0x0EF, 0x0F0 and 0x110 to 0x117. The four-state run reads only ERRORS, BUFFER_FULL_STALLS and FIFO_OVERFLOWS_b. Each line of ``registers_end.txt`` holds the word address as three lower-case hex digits, the value as eight and the status as one decimal digit, separated by single spaces, for example ``0d2 00000003 0``. A read that ended with status 2 shows value zero.

Checks
------

Each check ends the run at its first failure with a message and a non-zero exit code.

.. list-table:: Testbench checks
   :header-rows: 1

   * - check
     - passes when
     - design review
   * - line stamp
     - every ``obs_line_stamp`` lies within 2 proc_clk cycles of the line's ideal stamp plus the latency
     - R9, R12
   * - sample stamp
     - every ``obs_sample_stamp`` lies within 2 cycles of the sample's ideal stamp plus the latency
     - R9
   * - lines and samples
     - every line taken was sent with that line number since the previous line taken, and every sample taken was sent with that counter, Y and X
     - R2
   * - lane format
     - every packet has a good CRC, and only IDLE bits lie between packets
     - R11
   * - unknown lane values
     - no X or Z on ``lane_data`` or ``lane_clk`` after the first packet
     -
   * - row latency
     - every row is complete on all 16 lanes within 20 us of the newest line that any of its segments had taken when it was written, except for as many rows as the case's ``late_rows`` allows
     - R1, A1
   * - relock
     - a link that returns writes a row in normal mode within 100 line times (266.7 us), and a returning position link locks within 100 line times
     - R1, R2, R5
   * - stopped clock access
     - a read of LINE_COUNT 0.2 us into a beamlet clock stop returns its held count with status 0, and a read of ETH_DROPS_0 0.2 us into a stop of the PHY receive clock returns status 2
     - R3
   * - first-cycle access
     - the access issued in the first proc_clk cycle after a domain's reset ends returns status 0 with the right value, or status 2
     - R3, R4
   * - bus
     - every access gets ``reg_ready`` within 256 cycles
     - R3
   * - idle after a proc reset
     - no packet starts after a proc reset before a new START
     - R4
   * - swath start
     - a START made by ``start_at_done`` starts the swath 16 or 17 cycles after the last cycle of the swath before (the 16 quiet cycles, and one more for the registered start pulse), and every such START is made and taken
     -
   * - first row after START
     - no resampler writes a row within 64 cycles of swath_start, while the seam stores clear their head words
     -
   * - registers at the end
     - ERRORS reads 0 (bit 3 set exactly when an access has timed out), every FIFO_OVERFLOWS_b and BUFFER_FULL_STALLS read 0, and every expectation of the bench file holds
     - R4, R5
   * - unknown values after reset (four-state run)
     - no X or Z on any output pin, on the register outputs, resets, ``tx_bits``, ``rx_clock_present`` and observation pulses of the core, from 2 us after the last reset of the core ends, and every lane has sent a packet
     -
   * - ports in reset
     - no port takes a transfer while the logic behind it is in reset (table below), and every port of a domain that the case resets is watched for at least one edge of that reset
     - R3, R4
   * - lines owed
     - every line that a link sends while it is delivering lines reaches its resampler
     - R1, S1, S4
   * - rows of a side
     - the eight lanes of a side end each packet on the same edge with the same row number
     -
   * - rows after a transmit reset
     - every row from the first one that the reset side sends after its reset up to the newest row is on all 16 lanes
     - R4

The ideal stamp of a line is the arrival of the last bit of its SYNC word at the pin, and that of a sample the arrival of its last bit, both expressed in proc_clk cycles of ``tbase``. The testbench counts proc_clk cycles from the end of proc_reset, as ``tbase`` does, and interpolates between edges. The latency is the mean offset of the first 32 stamps, and every stamp, these included, is then checked against it. Stamps of lines or samples sent before or within 1 us after a proc reset are not checked, because the time base restarts. A run with fewer than 32 checked stamps of either kind fails.

A link is delivering once a line of it has reached its resampler since its last disturbance. A disturbance is a stopped clock of its side, a word outside a line that is neither IDLE nor SYNC (a dropped link sends such words), an rx reset of its side or a proc reset. A line sent while the link is delivering and not followed by a disturbance fails the run when a later line of the link arrives without it, or when it is still missing 20 us before the end. The lines that lock a link are never delivered and are not owed. The rows of a side are not compared within 2.24 us after a transmit or proc reset, because a reset may cut a packet. The rows after a transmit reset are compared only when no proc reset follows it, because the next START clears the row records, and the log says so.

The row latency check is looser than the model's, which measures from line k + 2 of each segment, because the newest line taken is never older than line k + 2. Rows are exempt while a transmit or proc reset has been active since their newest line. A watchdog also fails a row that all 16 resamplers have written but that is still incomplete 20 us after its newest line. A case with a ``latency_allowance`` in ``case.json`` may have up to ``late_rows`` such rows, which ``scripts/run_case.py`` passes to the testbench as ``late_rows N`` in the bench file. The testbench logs each late row and fails at the first one beyond the allowance, and the model comparison then judges the late rows and the lane queue depth by its own measure. A case without the key fails at its first late row.

.. list-table:: Accesses in the first cycle after a reset
   :header-rows: 1

   * - domain
     - register read
     - accepted with status 0
   * - rx left, rx right
     - LINE_COUNT_0, LINE_COUNT_8
     - 0
   * - position
     - POS_SAMPLES
     - at most 8
   * - tx left, tx right
     - ROWS_SENT_L, ROWS_SENT_R
     - 0
   * - proc
     - ID
     - 0x4C413031
   * - eth rx, eth tx
     - ETH_DROPS_0
     - 0

No register of the core lives in eth_tx, so the access after an eth_tx reset reads ETH_DROPS_0 through eth_rx. An access follows the end of every reset of the core and of both eth domains, the resets at power-up included. A reset that ends in the cycle in which another access completes gets its access one cycle later, because the register bank is still answering and cannot take it sooner. When two resets end in the same cycle, or one ends while the access after another is under way, only the first gets its access and the other is logged. For a domain named in a ``soft_reset`` event or reset by a ``clock_stop``, the first end of its reset after the event must get its access, and a bus busy with anything but another first-cycle access then fails the run. SOFT_RESET bit 5 names both eth domains, and a ``clock_stop`` of ``rgmii`` names eth rx, because the PHY receive clock's monitor holds eth_rx_reset. The access after a proc_clk reset reads ID, which the bank takes at once while it clears the bad-column maps.

Ports in reset
^^^^^^^^^^^^^^

``tests/tb/tb_reset_ports.svh`` binds a checker to each module below by type, so every instance is watched. At every edge of the port's clock at which its own reset is high, the port must take no transfer. A reset of the far side of a FIFO or queue reaches this side through a two-flop synchronizer, so the port may still take a transfer during the first four edges of a far reset. Icarus has no ``bind`` and the netlist keeps none of these modules, so the checks run in the Verilator RTL build only. A run in which none of them is bound (the stand-in) logs that, and otherwise every reset of the case must find its ports watched.

.. list-table:: Ports checked in reset
   :header-rows: 1

   * - check
     - module
     - transfer
     - resets
     - watched for
   * - 0
     - ``async_fifo``, 1,024 words
     - a word taken on the write side
     - rx side, or proc_clk after four edges
     - rx
   * - 1
     - ``async_fifo``, 1,024 words
     - a word taken on the read side
     - proc_clk, or rx side after four edges
     - proc
   * - 2
     - ``async_fifo``, 16 words
     - a position word taken on the write side
     - pos_clk, or proc_clk after four edges
     - position
   * - 3
     - ``async_fifo``, 16 words
     - a position word taken on the read side
     - proc_clk, or pos_clk after four edges
     - proc
   * - 4
     - ``regbank``
     - ``reg_ready``, or a request taken
     - proc_clk
     - proc
   * - 5
     - ``sync_handshake``
     - a request issued at the far end
     - the far domain
     - rx, tx, eth rx
   * - 6
     - ``sync_handshake``
     - a request in progress or completed at the near end
     - the near domain
     - proc
   * - 7
     - ``tx_side``
     - a packet read from the swath buffer, a row freed, or a one on ``tx_bits``
     - tx side
     - tx
   * - 8
     - ``host_frame_queue``
     - a request frame committed by the receive side
     - eth_rx, or eth_tx after four edges
     - eth rx
   * - 9
     - ``host_frame_queue``
     - a request frame released to the transmit engine
     - eth_tx, or eth_rx after four edges
     - eth tx
   * - 10
     - ``resampler_intake``
     - a line word taken from the sender beside the line FIFO
     - proc_clk of the strip, or of the sender's receive side after one edge
     - proc

Cases
-----

The cases of *Reference model and cases* are written by ``tests/gen_cases.py``, and the reset cases by ``tests/gen_reset_cases.py``. The reset cases are copies of ``stagger_equal`` (staggers 20, 100 rows) that share its ``beam.txt`` and ``pos.txt`` through links, each with one domain reset in mid-swath while rows flow on every lane. ``make sim-ci`` first writes them again into ``build/sim`` and fails if a committed copy differs.

.. list-table:: CI cases
   :header-rows: 1

   * - case
     - content
     - design review
   * - ``stagger_equal``, ``stagger_alternating``, ``stagger_ramp``, ``stagger_random``
     - staggers all 20, 0 and 48 alternating, 0 to 45, random
     - R8, R9, R12, S3
   * - ``stagger_neighbours_48``
     - 48 rows between beamlets 7 and 8 and between 3 and 4, the whole swath configured over RGMII
     - R8
   * - ``velocity_plus5``, ``velocity_minus5``, ``velocity_profile``
     - +5 %, -5 %, a profile within 5 %
     - R8
   * - ``vibration``
     - 1 px at 1 kHz across the scan
     - R10
   * - ``flat_seams``
     - flat field, unequal shifts at the seams
     - S2
   * - ``drop_laggard``
     - the stagger-48 link drops at +5 % with the others at 0 and returns, 36 late rows allowed
     - R1, A1, A8
   * - ``drop_laggard_permanent``
     - the stagger-48 link drops at +5 % and stays lost, 150 rows, 121 late rows allowed
     - A1, A6
   * - ``drop_non_owner``
     - a non-owner drops and stays lost
     - S1
   * - ``drop_leader``
     - a beamlet running ahead drops and returns
     - S4
   * - ``clock_stop_left``, ``clock_stop_right``
     - the left or the right forwarded clock stops mid-line for 15 us
     - R2, R3
   * - ``clock_stop_both``
     - both forwarded clocks stop for 160 us at +5 % and every link relocks, 80 late rows allowed
     - A5, A7
   * - ``position_drop``
     - the position link is lost for 60 us during a velocity ramp; the residual of every line placed after the return stays within 1/256 row of abs(R0) - SLEW_RATE (t - t_c), POSITION_INVALID clears 1,200 cycles after the residual reaches zero, within 2 cycles, and every row leaves within 20 us. A listed miss of release 1.1 on its latency (known issue 6), which stays listed until the cause of its late rows is found (*Correction and resampler*, Cycle budget).
     - R5, S5, D2
   * - ``position_drop_slew_limit``
     - the same with SLEW_RATE written above SLEW_LIMIT, which must read back as SLEW_LIMIT at the end, every line placed with SLEW_LIMIT and every row within 20 us
     - D2
   * - ``bad_crc``
     - one bad line on each of two beamlets
     -
   * - ``bad_columns``
     - staggers 0 and 48 alternating, bad columns in the seam zones of owners and non-owners and inside every segment, and a filled owner whose neighbour's column 127 is bad (*Reference model and cases*)
     - D3
   * - ``bad_columns_swaths``
     - two swaths without a reset, each with its own map, the second written during the first swath, and a map write and a PIXEL_SLOPE write requested right after the second START, which belong to no compared swath, with a cross-scan vibration so that seam columns mix two phases
     - D3, D4
   * - ``reset_rx_left``, ``reset_rx_right``
     - receive reset of one side for 2 us at 180 us. The model expects that side's eight links lost and locked again, with their rows filled meanwhile.
     - R2, R3
   * - ``reset_position``
     - position reset for 2 us at 180 us. The model expects the link lost and rows extrapolated with POSITION_INVALID until the recovery ends.
     - R3, R5
   * - ``reset_tx_left``, ``reset_tx_right``
     - transmit reset of one side for 5 us at 180 us. The model expects the rows completing meanwhile to be missing on all eight lanes of that side only, and every other row complete.
     - R3, R4
   * - ``reset_eth_tx``
     - SOFT_RESET bit 5 written at 180 us through the back door, with the host port idle, which resets eth_rx and eth_tx together at once and clears the bit. The swath and every link run on untouched.
     - R3
   * - ``reset_eth_rx``
     - the PHY receive clock stops for 3 us at 180 us, so its monitor resets eth_rx alone until the clock has been stable for 10 us. The swath and every link run on untouched.
     - R3
   * - ``reset_proc``
     - proc reset at 150 us. The swath is aborted and the lanes stay idle. The testbench writes every register again with the grid origin moved to the stage position and starts a second swath of 40 rows at 160 us.
     - R3, R4
   * - ``host_arp``, ``host_registers``, ``host_bad_frames``, ``host_other_source``, ``host_replay``, ``host_mdio``, ``host_soft_reset``
     - every register access goes over RGMII (``register_path`` is ``rgmii``), with the frames and steps of *Host port*
     - R6, D1
   * - ``host_proc_reset``
     - SOFT_RESET bit 6 written over RGMII as soon as the port answers, before any setting, and a swath of one row configured and started over RGMII from 50 us on, with the grid origin moved to the stage position. ``case.json`` sets ``host_proc_resets`` to 1, so the comparison takes the reset from ``proc_resets.txt`` and the records of ``epoch1/``.
     - C4
   * - ``swaths_rgmii``
     - three swaths without a reset, each configured over RGMII while the one before runs, with new staggers (random, alternating 0 and 48, falling from 30 to 0), velocity (1.0, 1.05, 0.95), SWATH_ROWS, FILL_VALUE and Y_ORIGIN; beamlet 6 drops and relocks in the second swath
     - R1, R8
   * - ``swaths_earliest``
     - three swaths without a reset, the second and third started in the last cycle of the swath before, with new staggers, velocity and settings; beamlet 2 drops in the second swath and relocks in the third, so it is down at the third START
     - R1, R2

   * - ``swath_origin_latency``
     - POS_LATENCY +2700 (nine line pitches), staggers 0 to 30, the stage from 0.95 to 1.05 rows per line, configured over RGMII, with Y_ORIGIN written in the request that clears ERRORS and gives START, so the first lines of the swath lie between samples that arrived before START
     -
   * - ``swaths_grid_latency``
     - two swaths without a reset at POS_LATENCY +1500 with a 0.4 px vibration, the second with Y_SCALE 266, X_ORIGIN 0.9 px lower and X_SCALE 248
     -
   * - ``position_drop_origin``
     - the position link is lost for 22 us during a velocity ramp and back 18 us before the START that writes Y_ORIGIN, at POS_LATENCY +2700, so the extrapolation and the recovery reach the first lines of the swath. The recovery check takes the lines stamped from START on, and leaves out a line inside a run that was older than the core's window when it was answered (the newest 508 samples, cut back at START to the newest 252 and growing with each sample since), which the core answers from the oldest entry (README known issue 9).
     -
   * - ``swath_start_latency_window``
     - POS_LATENCY +2700, staggers 0 to 3 (four beamlets each), Y_ORIGIN and the stage from 0.95 to 1.05 rows per line, configured over RGMII. A START with SWATH_ROWS 0 at 50 us makes the settings active, and 55 us later SWATH_ROWS 40 is written and a second request writes the same Y_ORIGIN, clears ERRORS and gives START. Y_ORIGIN puts row 0 at the position of beamlet 0's line stamped nearest three line pitches after START, so the first lines of every history, which START holds, enter rows. No row may carry POSITION_INVALID (``position_valid`` in ``expect``).
     -
   * - ``drop_relock_latency``
     - POS_LATENCY +2700, staggers 2b with beamlet 5 at 25, the stage from 0.95 to 1.05 rows per line, START at 50 us and row 0 at beamlet 0's line stamped nearest ten line pitches after it. Beamlet 5 drops for 12 line times from the moment at which every lane has sent 12 rows and relocks, and every row whose lines k - 2 to k + 2 follow the relock must be computed (*Data path arithmetic*, Lost link and fill).
     - R1
   * - ``swath_start_latency_fill``
     - the settings and STARTs of ``swath_start_latency_window`` with Y_ORIGIN at the raw Y of the newest sample at START, so that the lines of row 0 arrive about 9 to 11 line pitches after START, as the samples carry the stage position of 2,700 cycles later. Every row from the first one whose lines k - 2 to k + 2 lie in its link's history must be computed.
     -

The model does not cover an aborted swath. For ``reset_proc`` the testbench writes the records after the reset into ``epoch1/``, and the comparison takes the register writes after the reset and the records of ``epoch1/``, as *Reference model and cases* states. The aborted swath itself is checked by the testbench alone.

``tests/gen_cases.py`` also writes ``swath_start_relock_hold``, a CI case. At POS_LATENCY +2700,
with staggers 0 (beamlets 0 to 7), 1 (8 to 14) and 2 (15), the stage at 1.0 rows per line and content that changes
across the scan only, one RGMII request writes every setting with SWATH_ROWS 0 and gives START. SWATH_ROWS 40 is
written later, and the START of the swath is taken about 62 us after the first one, with row 0 at beamlet 0's
first line after it. Six samples with a bad CRC end the position run 17.8 us before that START's
``frame_load`` and the link relocks about 13 us before it. Eight more from 6.7 us after ``frame_load`` lose the link
during the hold at START, and it relocks about 11.3 us after ``frame_load``, while the hold lasts about 14.6 us. The
first lines of the swath lie in the run before the first relock and wait through the second, and each must be placed
by the rules of its own run (design review H1). The recovery check judges both returns of the link by the lines of
the swath.

After the hold each resampler takes its waiting lines about 1.8 us apart, while y_now follows the stage. y_now
therefore passes rows 2 and 3 of segments 0 to 7, rows 1 and 2 of segments 8 to 14 and rows 0 and 1 of segment 15
before their line h + 2 is received, and the row decision fills them. On segment 0 row 2 needs a line before the
history, so only row 3 lies inside it. The comparison accepts these rows by the rule for a filled row inside a history
(*Reference model and cases*, Comparison), and every row that y_now passes only after its line h + 2 has arrived
must be computed. The run record ``relock-hold`` breaks these rows down.

Running
-------

.. list-table:: Targets
   :header-rows: 1

   * - target
     - action
   * - ``make sim CASE=<name>``
     - one case (a name in ``tests/cases/`` or a folder), run folder ``build/sim/runs/<name>``
   * - ``make sim-ci``
     - every CI case side by side (``SIM_JOBS``, 15 by default), each limited to ``SIM_TIMEOUT`` (600 s), with a summary table and the closing line ``N passed, N failed``
   * - ``make sim-long``
     - writes the long case (about 1,000 lines per beamlet at +5 %) into ``build/sim/long`` and runs it with its rates
   * - ``make coverage``
     - the CI cases on a line-coverage build, merged, as a percentage of the lines of ``rtl/``, failing below 90 %
   * - ``make sim-x``
     - Icarus, four-state, the first 100 us of ``stagger_equal`` with the unknown-value check, in which every lane sends rows
   * - ``make sim-netlist``
     - synth_ecp5 of the whole design, then ``stagger_equal``, ``drop_non_owner`` and ``stagger_neighbours_48`` (configured over RGMII) with their comparisons on the netlist
   * - ``make sim-selftest``
     - the testbench on a behavioural stand-in with planted faults (below)
   * - ``make sim-reset-cases``
     - writes the reset cases into ``tests/cases/``
   * - ``make position-phases``
     - outside CI, ``position_drop`` and ``position_drop_slew_limit`` thirteen times each with the start of the position clock moved by 1 to 17 ns in steps of 4/3 ns (``clocks`` of ``case.json``), each with its comparison and the breakdown of every late row, and a table of each phase's worst row latency and result (below)

In the phase sweep the testbench lets late rows pass, so that every run reaches the comparison, and the worst
latency of a phase is the comparison's or a late row that the testbench reported above it. The target judges
``position_drop`` alone. It passes when every phase passes within 20 us, or when at least 4 of the 13 phases do and
every other phase fails on latency alone, at most 23.313 us after the row's last contributing line, with no line lost
(a line that never reaches its resampler). A phase that fails any other check, crashes or gives no figure fails the
target. The second arm does not meet the 20 us bound, and the summary says so when it decides.
``position_drop_slew_limit`` is a listed miss (README known issue 21), so its table is printed and not judged.

The soft resets of ``clock_reset`` have a unit testbench of their own (``tests/unit/cdc/tb_soft_reset.sv``, ``make unit-soft-reset``, part of ``make test``), which runs the unit with the models of ``sim/ecp5/`` in Icarus once the power-on reset is over and every monitored clock is stable. Each SOFT_RESET bit is set for 1, 3, 4 and 12 proc_clk cycles from each of the nine phases of proc_clk against osc_clk, bit 5 to show that it resets no domain by itself, and bit 2 runs a second time with the forwarded clocks at other phases. pos_reset must assert within 40 ns of the bit rising, because a domain reset asserts with its copy, and must release no sooner than 80 ns and no later than 120 ns plus two cycles of its own clock after it falls. eth_reset_go is raised at each of the five phases of eth_tx_clk against osc_clk, four times each, and falls with eth_tx_reset: both eth resets must assert within 160 ns of it rising and last four osc_clk cycles plus their release, eth_reset_applied must follow them, the request must not repeat, and reply_clear must stay low, while it must assert with a proc_clk reset and with an unlocked PLL_LL. A proc_clk reset 0 to 4 osc_clk cycles after eth_reset_go rises must leave exactly one eth request of four cycles, and an unlocked PLL_LL before eth_reset_go is seen must raise eth_reset_applied and reply_clear and give no request of the port. The resets of the other bits must assert in the same time step as the bit and release one to two cycles of their clock after it. No other domain reset may assert. The testbench fails on a copy of ``clock_reset`` in which bit 2 passes a two-flop synchronizer, because a request of one proc_clk cycle then leaves pos_reset low on seven of the nine phases.

A case that fails for a known reason is listed in ``tests/listed_misses.tsv`` with a part of its failure message and the reason. ``make sim-ci`` and the resampler's unit testbench (``make unit-resampler``) count it as a miss only when its failure contains that text, fail on any other failure, and note a listed case that passes.

Line coverage counts each line of ``rtl/`` once, hit when any of its coverage points was hit in any CI case, and a failing case still contributes its coverage. Functions that only compute constants at elaboration (``cubic_weight`` and ``table_rows``) never run in simulation and are left out of the count, and the script fails if one of them shows a hit.

The Verilator build uses ``--binary --timing`` with the C++ at -O2. The design's lint waivers apply, and ``tests/tb/tb.vlt`` waives ZERODLY for the testbench's run-time delays. Zero-delay scheduling stays enabled, because the ECP5 models execute ``#0``.

For the netlist run ``scripts/sim_netlist.py`` runs the synthesis flow's own script with two changes: the core's observation wires, completion pointer, swath_start and position answers (answer_valid, query_stamp, answer_y, answer_invalid) are kept, and a Verilog netlist is written in place of the JSON one. The testbench writes START's time and the line placements from the kept wires, as the RTL build does from the signals, so a case configured over RGMII gets the time at which the core took START. The line ticks are not kept, so a netlist run has no ``ticks.txt``, which none of its three cases needs. The core keeps its level of hierarchy there, and the script writes the observer for the netlist names of the kept wires. The logic cells come from Yosys's ``cells_sim.v`` and the I/O and clock cells from ``sim/ecp5/``. Yosys has no simulation model of MULT18X18D, so ``tests/tb/netlist/mult18x18d.v`` models the unregistered multiply that synth_ecp5 maps to it and the registered one of ``dsp_multiply`` (input registers A and B and the output register on CLK0, with CE0 and RST0), and stops the run on any other setting. Its testbench in ``tests/unit/ecp5_models`` checks both modes against a reference, with CE0 and RST0 driven at random. Before the top-level cases, ``make sim-netlist`` runs two sets of shapes on their synthesized netlists beside their RTL: three memories on the block RAM model and three multiplier widths of ``dsp_multiply``, which must map to three MULT18X18D with no flip-flop beside them. Each set also runs once with a wrong cell model (Yosys's block RAM black box, and the multiplier without its output register), and that run must fail.

Run time
^^^^^^^^

.. list-table:: Measured run times (15 cases at a time, shared machine)
   :header-rows: 1

   * - step
     - time
   * - Verilator build of the RTL testbench
     - 1.5 to 3 min
   * - RTL simulation speed
     - 11 to 15 us of simulated time per second
   * - one CI case (191 to 618 us simulated) with its comparison
     - 16 to 68 s
   * - ``make sim-ci`` after the build (33 cases)
     - 80 to 115 s
   * - ``make sim-ci SIM_JOBS=3`` after the build (35 cases, lightly loaded machine; 36 since ``clock_stop_position``)
     - 175 to 191 s
   * - ``make sim-long`` (2.72 ms simulated)
     - 115 s of simulation
   * - ``make sim-x`` (100 us, Icarus)
     - 209 s on a loaded machine
   * - synthesis for ``make sim-netlist``
     - 7 to 18 min
   * - Verilator build of the netlist testbench
     - 13 min with three jobs
   * - netlist simulation of the three cases (384, 512 and 548 us)
     - 46, 61 and 72 s

The full-length cases therefore need no cut. A case of 200 lines per beamlet takes under a minute at bit level, and the long case runs its 1,000 lines in under two minutes. The long case showed 394,141 rows/s and 428.8 Mb/s per lane over its middle half of 492 rows, against 393,750 rows/s and 428.4 Mb/s at +5 % (a line yields one or two rows, so the estimate is good to about 0.2 %), and 375,018 lines/s on beamlet 0.

Checks of the checks
^^^^^^^^^^^^^^^^^^^^

``make sim-selftest`` runs the testbench on a behavioural stand-in of the top level (``tests/tb/standin/``) with the same pins and observation names, first without a fault, then with one planted fault per run. Each run must fail with the expected message.

.. list-table:: Planted faults
   :header-rows: 1

   * - fault
     - check that fails
   * - one line stamp 3 cycles late
     - line stamp
   * - one sample stamp 3 cycles late
     - sample stamp
   * - one packet bit flipped
     - lane format (CRC)
   * - a one between packets
     - lane format (IDLE)
   * - one row held back 24 us
     - row latency
   * - ERRORS bit 1 set
     - registers at the end
   * - no ``reg_ready`` for one register
     - bus
   * - wrong ID after a proc reset
     - first-cycle access
   * - a beamlet that never leaves fill mode
     - relock
   * - a line taken with a number that was not sent
     - lines and samples
   * - a held link count that times out during a clock stop
     - stopped clock access
   * - a packet soon after a proc reset
     - idle after a proc reset
   * - an X on a lane (Icarus)
     - unknown lane values

The checks of resets, lines and rows need the real design, so each was shown to fail once outside CI, on a copy of the RTL with a planted fault switched on by a plusarg or on a bad case.

.. list-table:: Reset, line and row checks against planted faults
   :header-rows: 1

   * - fault or bad input
     - case
     - check that fails
   * - a FIFO that takes words while its write side is in reset
     - ``reset_rx_left``
     - ports in reset (0)
   * - ``reg_ready`` asserted during a proc reset
     - ``reset_proc``
     - ports in reset (4)
   * - a register crossing that issues its far request in reset
     - ``reset_rx_left``
     - ports in reset (5)
   * - ones on ``tx_bits`` during a transmit reset
     - ``reset_tx_left``
     - ports in reset (7)
   * - the 70th line after lock of every link refused without an overflow
     - ``stagger_equal``
     - lines owed
   * - lane 0 silent for the packet of row 30
     - ``stagger_equal``
     - rows of a side
   * - both transmit sides reset, 20 us apart
     - ``reset_tx_left`` with a second event
     - rows after a transmit reset
   * - the right clock stopped for 15 us and the run cut 23.8 us after it returns
     - ``clock_stop_left`` with the right side stopped
     - relock (beamlet 8)
   * - the four-state run cut at 45 us
     - ``stagger_equal`` in Icarus
     - every lane has sent a packet
   * - a design without the host port
     - ``reset_eth_rx``, ``reset_eth_tx``
     - ports in reset (8 is never bound)
   * - an allowance of 3 late rows in place of 36
     - ``drop_laggard`` with ``late_rows 3`` added to the bench file
     - row latency (late row 4 of 3 allowed)
   * - every time in ``completion.txt`` moved 20 us earlier
     - ``stagger_equal``, comparison only
     - lane queue of the model comparison (8 rows against 2)
   * - the first-row limit raised from 64 to 5,000 cycles in a copy of the testbench
     - ``swaths_earliest``
     - first row after START (row 0 of beamlet 13, 4,905 cycles)
   * - the STARTs written 20 cycles after the last cycle of the swath
     - ``swaths_earliest`` with ``start_at_done 20``
     - swath start (23 cycles)
   * - the model told STAGGER_5 = 6 for the second swath where the case writes 5
     - ``swaths_earliest``, comparison only
     - packets of the second swath alone (41 failures on lanes 4 to 6)

What is not covered
-------------------

Only the ``host_*`` cases drive the host port, so the other cases reach the registers through the core's bus by force, and the replay rule (R6) is left to ``host_replay`` and the host port's own tests. Apart from ``host_soft_reset``, whose reset follows a reply, the eth resets run with the host port idle, so no frame is in flight when they start. The bus master offers no request while proc_clk is in reset, so check 4 sees only the bus's own outputs in a proc reset. A transmit reset during a START, a loss of lock of a transmit PLL (after which ROWS_DROPPED is not defined), two sides reset in the same case and a START ignored because it came one cycle too early are not run. A change of the conversion registers between swaths runs only in ``swaths_grid_latency``, a listed miss. The DELAYF taps stay at zero, and the pins see no skew, jitter or duty-cycle error beyond the drift, so input timing margins are not tested here. A planted parity error (R11) is left to the lane framer's unit test, and a full line FIFO or swath buffer is not provoked. Verilator is a two-state simulator, so unknown values are checked only in the short Icarus run. The netlist run uses zero-delay cell models and three cases. Accesses in the first cycle after the resets at power-up are made only where the bus is free. The long case runs only in ``make sim-long``.
