Registers
=========

Registers are 32 bits wide at word addresses on the register bus in proc_clk. Bits above a register's width ignore writes and read as zero, except in Y_ORIGIN and X_ORIGIN, which read back sign-extended. A read of an unmapped address returns zero with status ok. Registers marked *shadow* are written into a shadow copy that takes effect at the next swath start, so a write during a swath never changes the swath in progress. Registers in another clock domain are reached through a synchronized handshake. An access to a domain that is in reset or has no clock returns status 2 (timeout) within 65 proc_clk cycles of the request. A local write completes three cycles after it is taken, and a local read four, except a read of LINK_STATUS_b or of a link counter, which takes five, and a read of a bad-column map register, which takes nine: the bank starts the counter unit's read and the map RAM's reads from registers, so that the requester's signals do not cross the die to those block RAMs. A map access that is requested while the bank copies or clears the bad-column maps waits until they are done, at most 32 cycles (*Bad-column maps* below), and every access still completes within 65 proc_clk cycles of its request. ROWS_DROPPED_L and ROWS_DROPPED_R are counted in proc_clk. LINK_STATUS_b and the link counters are kept in proc_clk by the counter unit (see *Link counters* below), so they are read as local registers even while their receive side is in reset or has no clock. POS_SAMPLES, POS_ERRORS and POS_LOSSES are kept in proc_clk by the position link and are read as local registers too (see *Position counters* below).

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4C413031
     - "LA01"
   * - 0x001
     - CONTROL
     - W
     - 0
     - bit 0 START (starts a swath with the shadow registers), bit 1 ABORT; both read as zero
   * - 0x002
     - STATUS
     - RO
     -
     - bit 0 swath active, bit 1 swath done, bit 2 position link locked, bit 3 position invalid, bits 5:4 receive clock present (left, right), bits 7:6 transmit side in reset (left, right)
   * - 0x003
     - ERRORS
     - RW1C
     - 0
     - sticky: bit 0 buffer full met by a live resampler, bit 1 line FIFO overflow, bit 2 sample FIFO overflow, bit 3 register access timeout
   * - 0x004
     - SWATH_ROWS
     - RW shadow
     - 0
     - rows in a swath, 24 bits
   * - 0x005
     - ROW_COMPLETE
     - RO
     - 0
     - completion pointer (rows below it are complete)
   * - 0x006
     - SOFT_RESET
     - RW
     - 0
     - level reset requests: bit 0 rx left, bit 1 rx right, bit 2 position, bit 3 tx left, bit 4 tx right, bit 6 proc (self-clearing after 16 cycles); bit 5 requests one reset of both eth domains after the reply to its request has left and clears itself when an eth_tx reset of any cause is seen (*Host port*, Eth reset)
   * - 0x008
     - Y_ORIGIN
     - RW shadow
     - 0
     - 28-bit signed, read back sign-extended
   * - 0x009
     - Y_SCALE
     - RW shadow
     - 0x10000
     - Q0.18 rows per stage unit (0.25 at reset)
   * - 0x00A
     - X_ORIGIN
     - RW shadow
     - 0
     - 24-bit signed, read back sign-extended
   * - 0x00B
     - X_SCALE
     - RW shadow
     - 0x10000
     - Q0.18 pixels per stage unit
   * - 0x00C
     - POS_LATENCY
     - RW shadow
     - 0
     - cycles subtracted from a line stamp, 16-bit two's complement, read back with zeros above bit 15
   * - 0x00D
     - SEAM_DX_LIMIT
     - RW shadow
     - 128
     - Q.8 pixels (0.5), 10 bits
   * - 0x00E
     - FILL_VALUE
     - RW shadow
     - 0
     - eight-bit fill pixel
   * - 0x00F
     - PIXEL_SLOPE
     - RW shadow
     - 492
     - Q0.16 line fraction per pixel, at most 516
   * - 0x010
     - SLEW_RATE
     - RW shadow
     - 0x00045E7B
     - Q.32 rows per cycle, at most SLEW_LIMIT (a larger value is stored as SLEW_LIMIT)
   * - 0x020 + b
     - STAGGER_b
     - RW shadow
     - 0
     - 0 to 48 rows (larger values are taken as 48)
   * - 0x030 + b
     - OFFSET_b
     - RW shadow
     - 0
     - ten-bit unsigned
   * - 0x040 + b
     - GAIN_b
     - RW shadow
     - 0x4000
     - Q2.14
   * - 0x050 + i
     - DELAY_i
     - RW
     - 0
     - DELAYF tap (0 to 127) of input i: 0 to 15 beamlets, 16 and 17 position lanes
   * - 0x080 + b
     - LINK_STATUS_b
     - RO
     -
     - bit 0 locked, bit 1 lost, bit 2 recovering: set from the relock until the link's resampler computes a row, also after the swath ends, bits 11:8 bit offset
   * - 0x090 + b
     - LINE_COUNT_b
     - RO
     - 0
     - good lines received
   * - 0x0A0 + b
     - CRC_ERRORS_b
     - RO
     - 0
     - lines with a bad CRC
   * - 0x0B0 + b
     - LOSS_COUNT_b
     - RO
     - 0
     - times the link was declared lost
   * - 0x0C0
     - POS_SAMPLES
     - RO
     - 0
     - good samples
   * - 0x0C1
     - POS_ERRORS
     - RO
     - 0
     - bad or missed samples
   * - 0x0C2
     - POS_LOSSES
     - RO
     - 0
     - times the position link was declared lost
   * - 0x0D0, 0x0D1
     - ROWS_SENT_L, ROWS_SENT_R
     - RO, tx domain
     - 0
     - rows sent by each side
   * - 0x0D2, 0x0D3
     - ROWS_DROPPED_L, ROWS_DROPPED_R
     - RO
     - 0
     - rows that a side freed without sending them (*Interface*, Resets)
   * - 0x0D4, 0x0D5
     - PARITY_ERRORS_L, PARITY_ERRORS_R
     - RO, tx domain
     - 0
     - packets sent with PARITY_ERROR
   * - 0x0E0 + b
     - FIFO_OVERFLOWS_b
     - RO
     - 0
     - lines lost to a full line FIFO
   * - 0x0F0
     - BUFFER_FULL_STALLS
     - RO
     - 0
     - rows a live resampler could not start because the buffer was full, counted two cycles after the stall (ERRORS bit 0 likewise)
   * - 0x100, 0x101
     - OWN_MAC_HI, OWN_MAC_LO
     - RW
     - build parameter
     - own MAC address, 16 and 32 bits
   * - 0x102
     - OWN_IP
     - RW
     - build parameter
     - own IPv4 address
   * - 0x103
     - HOST_IP
     - RW
     - build parameter
     - host IPv4 address (a write clears the stored reply)
   * - 0x104, 0x105
     - HOST_MAC_HI, HOST_MAC_LO
     - RW
     - build parameter
     - host MAC address (a write clears the stored reply)
   * - 0x110 to 0x117
     - ETH_DROPS
     - RO, eth domain
     - 0
     - frames dropped by cause: FCS, IPv4 checksum, UDP checksum, bad request, write from another source, not for us, overrun, runt
   * - 0x118
     - MDIO_COMMAND
     - RW, host port
     - 0
     - bits 15:0 data to write, bits 20:16 PHY register, bits 25:21 PHY address, bit 26 read (1) or write (0). A write starts one clause 22 management frame and is refused (status 1) while a frame is under way.
   * - 0x119
     - MDIO_DATA
     - RO, host port
     - 0
     - bits 15:0 data of the last read frame, bit 16 busy
   * - 0x11A
     - PHY_RESET
     - RW, host port
     - 0
     - writing 1 to bit 0 holds ``phy_reset_n`` low for 10 ms, starting once the reply to that request has been sent. Bit 0 reads 1 while the pulse is pending or running.
   * - 0x200 + 4b + w
     - BAD_COLUMNS_b_w
     - RW shadow
     - 0
     - bit i marks column 32w + i of beamlet b bad (w = 0 to 3)

MDIO_COMMAND, MDIO_DATA and PHY_RESET are kept in the host port and are answered there, so they never appear on the register bus of the core and can be used while proc_clk is in reset.

Link counters
-------------

LINE_COUNT_b, CRC_ERRORS_b, LOSS_COUNT_b and FIFO_OVERFLOWS_b are 32-bit counters that wrap. A line is counted once, at its last word, as good or as a CRC error, and only while the link is locked. A loss is counted each time the locked link is declared lost, and an overflow for each line start that finds no room in the line FIFO. The line that completes the lock is not counted. A receive reset or a stopped receive clock counts no loss.

The counters are cleared by a proc_clk reset and by nothing else. A receive reset or a stopped receive clock leaves them at their value, and the counting goes on after it without a lost or repeated event. A counter trails its events by at most one scan, about 3.5 us while both receive clocks run. After a proc_clk reset every counter reads zero, including in the first cycle after the reset, and counts the events that follow the first read of its link (the first scan ends a few microseconds after both the proc_clk reset and the receive reset are over). ERRORS bit 1 is set by the same scan that counts an overflow.

LINK_STATUS_b bits 1:0 follow the link within two proc_clk cycles and read zero while the receive side is in reset. Bits 11:8 give the bit offset as of the last scan of the link. They hold their value while the side is in reset or has no clock and read zero after a proc_clk reset until the first scan.

Position counters
-----------------

POS_SAMPLES, POS_ERRORS and POS_LOSSES are 32-bit counters in proc_clk that wrap. A good sample is counted from the second sample of a lock on, a bad or missed sample and a counter gap only while the link is locked, and a loss each time the locked link is declared lost. The counters are cleared by a proc_clk reset and by a pos_clk reset, which reaches them as the restart of the word FIFO a few cycles of both clocks after it starts, and they stay clear until the restart is over. A loss of lock caused by a reset is not counted. ERRORS bit 2 is set for every sample that finds the sample FIFO full.

Bad-column maps
---------------

Each beamlet has a map of 128 bits, one per input column, in the four registers BAD_COLUMNS_b_0 to BAD_COLUMNS_b_3. A set bit marks the column bad, and the across pass replaces its pixels as *Data path arithmetic* states. The whole map of the image is 64 registers, so it fits one host request of 64 entries. The addresses 0x200 to 0x23F were unmapped in release 1.1 and read as zero: every decode of the bank compares the whole address or bits 11 to 8 with zero or one, the counter unit decodes 0x080 to 0x0BF and 0x0E0 to 0x0EF, and the host port answers 0x118 to 0x11A itself.

The maps follow the shadow rule. A write is stored at once and a read returns the value written last, also during a swath. The map in force for a swath is the one that every map write taken before the bank takes its START has made. A map write taken later belongs to the next swath. A START that is ignored, because a swath is active or ABORT is set in the same write, copies nothing.

.. list-table:: Map storage
   :header-rows: 1

   * - store
     - content
     - written
   * - written maps, one DP16KD per half of the die, used as a 512 x 36 pseudo-dual-port memory with byte enables
     - 32 words, of which byte lane g of word 16 s + q holds columns 8q to 8q + 7 of beamlet 8h + 2g + s in half h
     - a byte a cycle by a register write, from the fifth cycle after it is taken
   * - map in force, one distributed RAM in each strip (two TRELLIS_DPR16X4)
     - 16 words of 8 bits, columns 8k to 8k + 7 at word k
     - by the copy after START

The four bytes of BAD_COLUMNS_b_w lie in words 16 s + 4 w to 16 s + 4 w + 3 of lane g, where g = (b mod 8) >> 1 and s = b mod 2, so that the copy reads the bytes of four strips in one word. A map write completes in three cycles, and its bytes are written in cycles 5 to 8 after it is taken, at least two cycles before a later access or the copy of a later START can read them. A map read takes nine cycles, because its four words are read one a cycle and their bytes gathered beside the RAM before the word goes to the bank's answer register.

Cycles are counted here from the one in which the bank takes START. The shadows are copied in cycle 2, and the copy reads word n of both RAMs in cycle n + 2, for n = 0 to 31. Each word goes out as four bytes at once, one on each lane, with the strip's bit s and the strip word q. A lane runs through a kept register of its half and a kept stage beside its pair of strips, which decodes s, into the kept landing register of the strip, which writes the byte into the strip's RAM a cycle later. Every strip takes one byte a cycle for 16 cycles, and every byte is in its strip by cycle 40. A history starts at the first line whose header is taken after swath_start, headers are taken at least 138 cycles apart, and the first column of a swath is written only once line h + 2 of that history is complete, more than 400 cycles after swath_start, so every strip holds its map before it reads it.

The copy uses the RAMs' read ports, so the bank takes no map access (an address from 0x200 to 0x23F) from the cycle in which it takes START to cycle 33. A map access requested meanwhile waits and is taken in cycle 34, and every other access is taken at once. The first request after START can be made in cycle 4, so a map access waits at most 30 cycles and completes at most 39 cycles after its request, within the 65 cycles of the bus. A map write made during the copy therefore belongs to the next swath. A START taken while a copy runs, after an ABORT, leaves the copy running, because no map write can have been taken since the START that began it.

A proc_clk reset clears the maps. When the bank leaves reset it writes zero into the 32 words of each RAM in the 32 cycles from the first, and takes no map access in those cycles. Every other access is taken at once, and a map access requested in the first cycle after the reset completes 41 cycles later. The strips' maps are not cleared, because the copy of the next START overwrites them before they are read. A proc_clk reset during a copy leaves the strips with part of the old and part of the new map, which the next START overwrites as well.

The register bank's unit testbench writes every map register and reads it back, and compares the bytes that reach a model of the sixteen strip RAMs after each START with the maps written before that START. In separate runs it requests a map read, a map write or a read of another register in each cycle of the copy and of the clear after a reset, and checks the completion time of each against the figures above and the map in force against the order in which the writes were taken. Its alias check writes markers to the page-0 addresses with bit 9, 10 or 11 set, among them the map registers 0x204, 0x208 to 0x210 and 0x220 to 0x23F, then writes every setting of page 0 again and reads back both the settings and all 64 map registers, each of which must hold the last value written to its own address. A copy of the bank whose map select ignores address bit 9 must fail this check, because a write of STAGGER_0 (0x020) then also writes BAD_COLUMNS_8_0 (0x220). The testbench also checks that a write of SLEW_RATE above SLEW_LIMIT reads back as SLEW_LIMIT, and that SOFT_RESET bit 5 clears when eth_reset_applied rises, whether or not the port asked for the reset.

The bound of 65 cycles from a request to reg_ready is also proved with sby. The small proof in ``make test`` builds the bank with a remote timeout of 12 cycles and maps of four words per half, so that its copy and clear take four cycles, and asserts 13 cycles. The full proof (``make regbank-proof``) builds it as released and asserts 65. In both, the harness can issue START, ABORT and a proc_clk reset at any cycle and any request in the first cycle after a reset, its counter of waiting cycles does not saturate below the bound it checks, and a failing twin that asserts one cycle less must find a counterexample. Both proofs are k-inductions. The harness
adds invariants that tie its count of waiting cycles to the bank's own state (the state of the access, the remote
timer, the map hold and the map read stages), and each invariant is proved with the bounds.
