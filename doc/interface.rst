Interface
=========

The line assembler is seen from outside through its pins and its register bus. The pins carry sixteen beamlet links and one position link in, sixteen output lanes and two forwarded lane clocks out, the 25 MHz oscillator and the RGMII host port. The register bus is the proc_clk port of the core (``line_assembler_core``), which the host port drives. The bit formats on the pins are defined in *Link and packet formats*, the registers in *Registers*, the sites and banks in *Pin and bank plan* and the clocks in *Clocks and resets*.

Pins
----

.. list-table:: Pins of line_assembler_top
   :header-rows: 1

   * - pin
     - dir
     - standard
     - clock
     - content
   * - osc_clk
     - in
     - LVCMOS25
     -
     - 25 MHz reference of every clock that is not forwarded
   * - beam_clk[1:0]
     - in
     - LVDS, 100 ohm termination
     -
     - 250 MHz forwarded clock of beamlets 0 to 7 (index 0) and 8 to 15 (index 1), centred on the data eye
   * - beam_data[15:0]
     - in
     - LVDS, 100 ohm termination
     - beam_clk[b / 8], both edges
     - beamlet link b, 500 Mb/s
   * - pos_link_clk
     - in
     - LVDS, 100 ohm termination
     -
     - 200 MHz forwarded clock of the position link
   * - pos_link_data[1:0]
     - in
     - LVDS, 100 ohm termination
     - pos_link_clk, both edges
     - position lanes 0 and 1, 400 Mb/s
   * - lane_data[15:0]
     - out
     - LVDS
     - lane_clk[b / 8], both edges
     - output lane b, 500 Mb/s, one 128-pixel segment of a row per packet
   * - lane_clk[1:0]
     - out
     - LVDS
     -
     - 250 MHz forwarded clock of lanes 0 to 7 and 8 to 15, its edges in the middle of the bits
   * - rgmii_rxc, rgmii_rx_ctl, rgmii_rxd[3:0]
     - in
     - LVCMOS25
     -
     - RGMII receive at 1,000 Mb/s into the host port, rgmii_rxc also feeds its clock monitor
   * - rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - LVCMOS25
     -
     - RGMII transmit of the host port's replies
   * - mdc, mdio
     - out, inout
     - LVCMOS25
     -
     - clause 22 management, mdc low and mdio released (pulled up) between frames
   * - phy_reset_n
     - out
     - LVCMOS25
     -
     - PHY reset, low during eth_tx_reset and for 10 ms after it or after a PHY_RESET write

Beamlet and position links
--------------------------

A beamlet link is taken once the receiver has found SYNC with a good CRC at one of the ten bit offsets and two more good lines at that offset. Until then, and from the moment it declares the link lost, its segment is filled with FILL_VALUE and flagged SEGMENT_INVALID in every row that it contributes to. The position link is taken after a sample with SYNC and a good CRC and a second one 40 bits later. The rules of loss and recovery and their effect on the rows are given in *Data path arithmetic*.

Output lanes
------------

A side sends row r once every resampler has published it (the completion pointer C is above r), the side has sent row r - 1, and r is below SWATH_ROWS. The eight lanes of a side start a row in the same tx_clk cycle, so the first bit of every packet of a row leaves on all eight lanes of the side together. Lane b sends segment b of the row. The two sides run on separate clocks and start a row independently, each as soon as it has finished its previous row.

.. list-table:: Lane timing
   :header-rows: 1

   * - quantity
     - value
   * - packet
     - 136 bytes, 272 tx_clk cycles (2.176 us)
   * - gap between packets of one lane
     - at least one IDLE byte, and a side with rows waiting starts a packet every 280 tx_clk cycles (2.24 us)
   * - byte grid
     - every lane of a side sends whole bytes on one grid from the side's reset on, IDLE bytes included
   * - completion to first bit
     - at most 16 proc_clk cycles and 12 tx_clk cycles (0.24 us) from the publication that completes the row, when the side is idle
   * - row period at +5 % stage velocity
     - 2.54 us, which leaves each lane idle at least 0.30 us per row

The flag byte of a packet is the OR of what the row's own resampler and the owners of the segment's two seams wrote for the row, plus PARITY_ERROR when any of the 128 pixels read from the swath buffer failed its even parity. ROWS_SENT counts every row a side has sent, and PARITY_ERRORS every packet sent with PARITY_ERROR.

Register bus
------------

.. list-table:: Register bus of line_assembler_core, all in proc_clk
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - reg_valid
     - in
     - 1
     - request, held with the other inputs until reg_ready
   * - reg_write
     - in
     - 1
     - 1 write, 0 read
   * - reg_addr
     - in
     - 12
     - word address
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ready
     - out
     - 1
     - one-cycle completion
   * - reg_rdata
     - out
     - 32
     - read data, valid with reg_ready, zero for a write
   * - reg_status
     - out
     - 2
     - 0 ok, 2 timeout, valid with reg_ready (the core never answers 1, which the host port reports for an access refused while proc_clk is in reset)
   * - reg_pending
     - in
     - 1
     - the master has not yet taken the answer of its access, which holds back the reset of a SOFT_RESET bit 6 write

The bus takes a request in the first cycle in which reg_valid is high and no access is in progress, and registers it. reg_valid may stay high in the cycle of reg_ready, and the bus does not take it again. A write of CONTROL, ERRORS, SOFT_RESET or a host address takes effect at the end of the cycle after the one in which it is taken, one cycle before reg_ready. A write of any other register takes effect a cycle later, with reg_ready, because its decode is registered, except that a write of STAGGER_b, OFFSET_b or GAIN_b reaches its shadow, and a write of DELAY_i reaches delay_tap, two cycles after reg_ready, through the copies that carry the write across the die. A read of a register in proc_clk returns its value at the end of the cycle after the one in which it is taken.

.. list-table:: Completion of an access
   :header-rows: 1

   * - access
     - reg_ready, cycles after the request is taken
     - status
   * - write of any register kept in proc_clk
     - 3
     - 0
   * - read of a register kept in proc_clk
     - 4, and 5 for LINK_STATUS_b or a link counter
     - 0
   * - read of a bad-column map register
     - 9
     - 0
   * - write to any read-only register, including one of another domain
     - 3
     - 0, the write is ignored
   * - read of a register of the tx or eth domain, domain running
     - 10 to 14
     - 0
   * - the same while that domain is in reset, or in the first cycles after its reset ends
     - 4
     - 2, and ERRORS bit 3 is set
   * - the same while that domain's clock is stopped without a reset
     - at most 65
     - 2, and ERRORS bit 3 is set
   * - read of an unmapped address
     - 4
     - 0, data zero
   * - read or write of a bad-column map register requested while the bank copies the maps after START or clears them after a proc_clk reset
     - as above, from its take in cycle 34 after START's take or in cycle 32 after the reset, at most 39 and 41 cycles after the request
     - as above

ROWS_DROPPED_L and ROWS_DROPPED_R are kept in proc_clk, because they count rows that proc_clk frees for a side in reset, so they are read like any register of proc_clk. A write of more than 48 to STAGGER_b stores 48, a write of more than 516 to PIXEL_SLOPE stores 516, and a write of more than SLEW_LIMIT to SLEW_RATE stores SLEW_LIMIT (*Correction and resampler*, Cycle budget). A read returns the value stored.

A read that ends with status 2 returns zero. A request that has reached another domain is never executed there after that domain's reset, because both ends of the crossing restart together. The crossings of the tx domains are those of *Clocks and resets*. POS_SAMPLES, POS_ERRORS and POS_LOSSES are kept in proc_clk and read like any register of proc_clk. ETH_DROPS are read from the host port's receive side through the same kind of crossing into eth_rx_clk. LINK_STATUS_b is read through the receive domain of beamlet b, because its bit offset is kept there, and its bit 2 (recovering: locked while the resampler still fills rows) is added in proc_clk.

The host port is the only master of the bus in the top level. It holds reg_valid until reg_ready, as the table of *Host port* states, and each UDP request becomes one access per entry, executed in order. The register bank raises host_address_written for every write of HOST_IP, HOST_MAC_HI or HOST_MAC_LO one cycle before the reg_ready of that write, inside the 14 cycles after reg_ready that the host port allows. With the plusarg ``+backdoor`` the top-level testbench forces ``core.reg_valid``, ``core.reg_write``, ``core.reg_addr`` and ``core.reg_wdata`` and reads the completion from the core instead, which it needs for an access in the first cycle after a reset.

Swath control
-------------

A write of CONTROL bit 0 (START) while no swath is active copies every shadow register to its active copy by the cycle of its reg_ready, and starts the swath once the previous one has been inactive for 16 proc_clk cycles. Both transmit sides then restart at row 0. A swath ends when both sides have sent (or, in reset, freed) SWATH_ROWS rows, and STATUS then shows bit 1 (done) until the next START. CONTROL bit 1 (ABORT) ends an active swath at once: the resamplers stop, and both sides stop their lanes within 5 tx_clk cycles and send IDLE. ABORT leaves bit 1 clear. With SWATH_ROWS 0 the swath ends at once and no row is sent.

Resets
------

Each clock domain can be reset alone through SOFT_RESET or by its own clock and reset logic (*Clocks and resets*). No port accepts a transfer while the logic behind it is in reset. While either domain of a line FIFO or of the position word FIFO is in reset, and for a few cycles of both clocks after it, the FIFO restarts, with the time base that stamps the words of a line FIFO, and the receiver drops every line or position word that arrives. These drops are counted neither in FIFO_OVERFLOWS nor in ERRORS, which count only lines and samples that a running FIFO refuses for lack of room.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - domain
     - during the reset
     - after the reset
   * - proc_clk
     - Every register returns to its reset value, shadows, active copies and host addresses included. The swath is aborted. The register bus takes no request, and an access in progress ends without reg_ready. Both sides stop their lanes within 5 tx_clk cycles and send IDLE. The line FIFOs and the position word FIFO restart at both ends, and the position framer, its counters and the sample FIFO are cleared.
     - The bus takes a request from the first cycle. The bank clears the bad-column maps in the 32 cycles after it leaves reset, and a map access requested meanwhile waits for the clear. The lanes send IDLE until the next START. The position link locks again as on a new link, within 43 sample periods (4.3 us), and a line that arrives before its first sample is answered with position zero and POSITION_INVALID.
   * - rx side i
     - The side's eight links are lost: their bits are ignored, their line FIFOs restart at both ends, and their resamplers fill their rows with SEGMENT_INVALID without holding back any other segment.
     - Each link relocks as on a new link, and its rows become valid again as in *Data path arithmetic*.
   * - pos_clk
     - No position word is written. Once proc_clk sees the word FIFO restart, a few cycles of both clocks after the reset starts, the lock drops without a loss being counted, POS_SAMPLES, POS_ERRORS and POS_LOSSES read zero, and the interpolator extrapolates and flags POSITION_INVALID as for a lost link. Samples already in the sample FIFO still reach the interpolator.
     - The link hunts from its first word and locks on two good samples 40 bits apart, within 43 sample periods, and positions converge as in *Data path arithmetic*.
   * - tx side i
     - The side's lanes send zero (IDLE). From ten proc_clk cycles after proc_clk sees the reset, rows that complete are freed at once and counted in ROWS_DROPPED, so the resamplers never wait for this side. ROWS_SENT and PARITY_ERRORS of the side return to zero. STATUS bit 6 + i is set from the first proc_clk cycle that sees the reset.
     - When proc_clk sees the reset end, it stops the side's copy of C, and the side loads all 24 bits of that copy as its next row and sends rows from there on. Rows below it that the side had not sent are counted as dropped. STATUS bit 6 + i clears when proc_clk sees the reset end, a few cycles of both clocks after it.
   * - eth_rx
     - The frame under way is lost, ETH_DROPS return to zero, and a read of them answers with status 2 until the crossing has restarted. A request in the engine whose slot could be written again is abandoned without a reply.
     - Frames are taken again once proc_clk has sent the own address anew, a few cycles after the restart.
   * - eth_tx
     - The engine, the transmitter and the MDIO master restart, the stored reply is cleared unless the port requested the reset (SOFT_RESET bit 5), and a reply under way is cut, so the host sees a frame with a bad FCS. A request whose access is still open in the core gets no reply, and the next request gets its own data. phy_reset_n goes low.
     - The PHY reset pulse of 10 ms starts again, and requests are served again at once.

A SOFT_RESET write of bit 6 is answered with reg_ready before the reset starts, and the reset waits until the master has taken the answer. The host port holds reg_pending high from the arrival of an access at its proc_clk end until its eth_tx_clk side has taken the answer, so the reply carries the write's own status. The 16-cycle request starts three cycles after reg_pending is first low after the write (two cycles after reg_ready when reg_pending is already low), the proc_clk reset starts with it and ends two cycles after the request clears. Bits 0 to 4 are levels, and a proc_clk reset clears them. Bits 0, 1, 3 and 4 assert their resets asynchronously in the cycle after the write. Bit 2 reaches the position reset through osc_clk, at most 40 ns after the bit is set, so an access that must find that domain in reset follows the write by at least five proc_clk cycles (*Clocks and resets*). Bit 5 requests one reset of both eth domains, which the host port applies only after the reply to the request that wrote it has left, and it clears itself when proc_clk sees an eth_tx reset of any cause (*Host port*, Eth reset).

A side's ROWS_DROPPED counts every row of a swath that proc_clk frees for the side without the side having sent it: the rows that complete while the side is in reset, the rows below the row at which it resumes, and the row whose packets its reset cut. A row counts as sent at its closing edge, the tx_clk edge at which the lanes' output registers pass the row's last CRC nibble to the output serializers (ODDRX2F). The side's reset does not reach the serializers, so that nibble leaves the pins in the next tx_clk cycle whatever the reset does. A reset that asserts after the closing edge leaves the packets complete on the pins, and the row is never counted. A reset that asserts before it cuts the packets, and the row is counted. A reset that asserts at the closing edge itself, inside the recovery time of its flip-flops, can give either outcome. A row is never counted twice. The free pointer steps in the cycle after the closing edge and the side's reset does not clear it, so the rule needs tx_clk to run for one cycle after the reset asserts, as it does for SOFT_RESET bits 3 and 4. When the side's PLL loses lock, tx_clk can run out of frequency for up to 120 ns before the side's reset asserts, and the count is then not defined for the rows that end in that time.

An access in the first cycle after a domain's reset ends is completed as in the table of accesses. A register of proc_clk answers with its reset value. A register of another domain answers with status 2 until both ends of its crossing have restarted, which takes a few cycles of both clocks, and with its value from then on.

Where requests meet
-------------------

.. list-table:: Requests on one address or resource
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - buffer segment write port
     - the segment's own resampler and the owners of its left and right seams, in one cycle
     - One write per cycle, granted round robin starting after the writer last granted. The own writer has a queue of four writes and a seam writer a single register, and each sees ready low while its queue or register is full. The three writers never write the same column of a row, so the order between them is free. One writer's writes are kept in its order.
   * - buffer slot, write and read
     - a resampler writing row r and a lane reading row r - 64 of the same slot
     - Cannot happen: a resampler starts row r only when r is below both sides' free pointers plus 64, and a side frees row r - 64 only after its last read of it. The flag tables follow the same rule.
   * - buffer row, publication
     - a resampler's last write of row r and its publication of row r
     - A resampler publishes row r only when its writes of the row are accepted and none of them waits outside the block RAM (write_idle), so every pixel of a row is in the buffer before C can pass it.
   * - seam store slot, write and read
     - the non-owner writing the halo entry of row r and the owner reading slot r mod 64
     - The owner reads the slot for row r only after the non-owner's sequencer has passed row r, so the entry is written before it is read. When the non-owner is lost it writes nothing, the owner finds the slot tagged with another row, and the seam is computed from fill taps with SEAM_DEGRADED on both segments.
   * - completion and free pointers
     - a tx side leaving reset while rows complete
     - The side resumes at its copy of C as it stood in the cycle in which proc_clk saw the reset end, all 24 bits, so every lane of the side numbers its rows as the other side does. Rows completed up to that cycle are freed and counted as dropped, and rows completed later are sent by the side in order. The side's free pointer stays at that value until its first row is sent.
   * - completion and free pointers
     - a START while a side is in reset
     - The side joins the new swath at C when its reset ends, and the rows of the new swath below C are counted as dropped.
   * - completion pointer
     - a proc_clk reset while a side sends a row
     - The row is cut, the lanes send IDLE, and the side's free pointer stays below the cut row. The receiver sees a packet with a bad CRC.
   * - register
     - a bus write and a hardware update of one register in one cycle
     - The bus carries one access at a time, so a bus read and a bus write never meet. In ERRORS a bit set by hardware in the cycle of a write of one to that bit stays set. A counter read in the cycle of an increment returns the value before the increment.
   * - shadow register, bad-column map
     - a shadow or map write and START
     - The shadows are copied one cycle after the START write takes effect, before the next access can be taken, and the maps are read out from the same cycle on, while the bank takes no map access. A shadow or map write taken earlier belongs to the swath, and any later one, also while the start waits for the 16 quiet cycles, to the next swath. A shadow write can be taken before swath_start and still belongs to the next swath. A map write requested during the copy is taken once the copy has ended, so it too belongs to the next swath.
   * - bad-column map RAMs
     - a map access and the copy of the maps after START or their clear after a proc_clk reset
     - The map access waits, held by the host port or the testbench, and is taken once the copy or the clear has ended, within the times of the table of accesses. Every other access is taken at once. A START taken during a copy, after an ABORT, leaves the copy running, and the map that it delivers is that of the new swath, because no map write can be taken during a copy.
   * - SOFT_RESET bit 5
     - its write and the reply to the request that wrote it
     - The eth resets start only after that reply has left the port. The reply is stored as any reply to the host is, and kept through these resets, so a retransmission of the request is answered from the stored reply and does not reset the port again. The outcomes when another reset meets the request are those of *Host port*, Eth reset.
   * - CONTROL
     - START during an active swath, START and ABORT in one write
     - START during an active swath is ignored. ABORT wins over START in one write, and no swath starts.
   * - register of another domain
     - a read and that domain entering reset
     - The read ends with status 2 as soon as proc_clk sees the restart of the crossing, within 65 cycles of the request. The domain never executes the request after its reset.
   * - replay cache (host port)
     - a request that repeats the host's last executed request, and a write of the host address
     - Requests are served one at a time in arrival order. A request whose sequence number, UDP source port, payload CRC-16 and source MAC and IP address equal those of the stored request is answered from the stored reply and not executed again. This check comes before the host filter. Otherwise a write from another source is dropped and counted under ETH_DROPS 4, and a read from any source is executed. A request from the host clears the stored reply when it starts and stores its own reply when it ends, also when it writes HOST_IP or HOST_MAC, so a retransmission of that write is still answered from the stored reply. The stored reply survives an eth reset that the port requested through SOFT_RESET bit 5.
   * - host port frame slots
     - a third accepted frame while two wait or execute
     - The frame is dropped and counted as overrun (ETH_DROPS 6). The two earlier frames are served in arrival order.

Lane skew across sides
----------------------

Each side takes C through its own crossing and runs on its own clock, so the two halves of a row leave at different times. When both sides are idle, the first bits of a row on the two sides lie within 16 proc_clk cycles and 12 tx_clk cycles of each other (0.24 us). When a side is still sending its previous row, its half of the row follows as soon as that packet and its IDLE byte have ended, at most 2.24 us later. The image computer must pair the packets of a row by their row number.
