Host port
=========

The host port (``host_port``, ``rtl/host``) carries register access over UDP on the gigabit RGMII link. It runs in three clocks. The receive side in eth_rx_clk takes the bytes of ``rgmii_io``, checks the preamble, the FCS, the IPv4 header and the UDP checksum as the frame arrives, and stores a frame that it accepts in one of two 1,024-byte slots of a block RAM. Only a whole frame whose checks have all passed is handed on, so nothing is executed from a frame that later turns out to be bad, as in the packet memory of *Increasing the Security of Network Data Transmission with a Configurable Hardware Firewall Based on Field Programmable Gate Arrays* (section 3). The engine in eth_tx_clk takes the accepted frames one at a time in arrival order, answers ARP, executes register requests through a handshake into proc_clk, keeps the stored reply for the replay rule and builds each reply in a second block RAM, from which the transmitter sends it with its headers, checksums and FCS. The engine also drives the MDIO master and the PHY reset.

The host port is the only master of the core's register bus. Its own registers (MDIO_COMMAND, MDIO_DATA, PHY_RESET) are answered inside the port and never reach the bus.

Ports
-----

.. list-table:: host_port
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - eth_rx_clk, eth_rx_reset
     - in
     - 1, 1
     -
     - receive clock from ``rgmii_io`` and its reset
   * - rx_data, rx_dv, rx_er
     - in
     - 8, 1, 1
     - eth_rx_clk
     - received byte per cycle, from ``rgmii_io``
   * - stat_addr
     - in
     - 3
     - eth_rx_clk
     - ETH_DROPS index, from the far end of the register bank's handshake
   * - stat_data
     - out
     - 32
     - eth_rx_clk
     - ETH_DROPS counter selected by stat_addr one cycle earlier, zero in reset
   * - eth_tx_clk, eth_tx_reset
     - in
     - 1, 1
     -
     - transmit clock (PLL_LL CLKOS2) and its reset
   * - tx_data, tx_en, tx_er
     - out
     - 8, 1, 1
     - eth_tx_clk
     - transmitted byte per cycle, to ``rgmii_io`` (tx_er is always low)
   * - mdc
     - out
     - 1
     - eth_tx_clk
     - management clock, eth_tx_clk / MDC_DIVIDER, low when idle
   * - mdio_out, mdio_enable
     - out
     - 1, 1
     - eth_tx_clk
     - drive of the ``mdio`` pin, released when mdio_enable is low (the top level places the tristate buffer)
   * - mdio_in
     - in
     - 1
     - asynchronous
     - the ``mdio`` pin
   * - phy_reset_n
     - out
     - 1
     - eth_tx_clk
     - PHY reset, low during eth_tx_reset and for PHY_RESET_CYCLES after it or after a PHY_RESET write
   * - eth_reset_go
     - out
     - 1
     - eth_tx_clk
     - asks ``clock_reset`` for one reset of both eth domains, raised in idle after the reply and held until the eth_tx reset clears it
   * - reply_clear
     - in
     - 1
     - eth_tx_clk
     - reset of the stored reply from ``clock_reset``, asserted asynchronously with proc_reset and with every source of eth_tx_reset except the port's own request
   * - proc_clk, proc_reset
     - in
     - 1, 1
     -
     - processing clock and its reset
   * - own_mac, own_ip, host_mac, host_ip
     - in
     - 48, 32, 48, 32
     - proc_clk
     - host_config, the register bank's OWN_MAC_HI and OWN_MAC_LO, OWN_IP, HOST_MAC_HI and HOST_MAC_LO, HOST_IP
   * - host_address_written
     - in
     - 1
     - proc_clk
     - one-cycle pulse for every write of HOST_IP, HOST_MAC_HI or HOST_MAC_LO, also of an unchanged value
   * - eth_reset_request
     - in
     - 1
     - proc_clk
     - SOFT_RESET bit 5, a pending request for an eth reset
   * - reg_valid, reg_write, reg_addr, reg_wdata
     - out
     - 1, 1, 12, 32
     - proc_clk
     - register request to the core, reg_valid held until reg_ready and dropped in the cycle after it
   * - reg_ready, reg_rdata, reg_status
     - in
     - 1, 32, 2
     - proc_clk
     - completion from the core (status 0 ok, 1 refused, 2 timeout)
   * - reg_pending
     - out
     - 1
     - proc_clk
     - high from an access's arrival at the proc_clk end of the crossing until the eth_tx_clk side has taken its answer

In ``line_assembler_top`` the port sits between ``rgmii_io`` and the core. Its register bus is the core's only one, the host_config inputs and host_address_written come from the register bank, and stat_addr and stat_data are the far end of the register bank's sixth counter handshake, which runs in eth_rx_clk and eth_rx_reset. ``mdio`` is driven through the tristate buffer of its LVCMOS25 pin by mdio_out and mdio_enable. eth_rx_clk is ``rgmii_rxc`` as ``rgmii_io`` passes it on, and eth_tx_clk and its 90 degree copy come from PLL_LL (*Clocks and resets*).

.. list-table:: Parameters
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - REGISTER_TIMEOUT
     - 256
     - eth_tx_clk cycles (2.05 us) after which an access to the core ends with status 2
   * - MDC_DIVIDER
     - 64
     - eth_tx_clk cycles per mdc period (1.95 MHz, under the 2.5 MHz of clause 22)
   * - PHY_RESET_CYCLES
     - 1,250,000
     - eth_tx_clk cycles of a PHY reset pulse (10 ms)

The reset values of the address registers are build parameters of the register bank: own MAC 02:00:00:4C:41:01, own IP 192.168.10.2, host IP 192.168.10.1 and host MAC 02:00:00:4C:41:FE. Both testbenches use these values.

Receive and drop causes
-----------------------

A frame begins after one or more preamble bytes (0x55) and the SFD (0xD5) with RX_DV high, and ends when RX_DV falls. Bytes are counted from the first destination address byte, and the FCS is checked over every byte including the FCS itself. A frame is taken when it reaches the own MAC address, or the broadcast address for ARP, and passes the checks below. Every other frame is dropped and counted once, under the first cause that applies in this order: runt (7), FCS (0), destination MAC address (5), an ARP packet that is not a request for the own IP address (5), an ethertype other than ARP and IPv4 (5), IPv4 header (1), protocol, destination IP address and UDP port (5), UDP (2), bad request (3), overrun (6). The cause numbers are the ETH_DROPS offsets.

.. list-table:: Drop causes
   :header-rows: 1

   * - ETH_DROPS
     - cause
     - rule
   * - 7
     - runt
     - fewer than 64 bytes including the FCS
   * - 0
     - FCS
     - bad FCS, or RX_ER during the frame
   * - 5
     - not for us
     - another destination MAC address, an ethertype other than ARP and IPv4, an ARP packet that is not a request (hardware 1, protocol 0x0800, lengths 6 and 4, operation 1) for the own IP address, a protocol other than UDP, another destination IP address or another UDP port than 0x4C41
   * - 1
     - IPv4 header
     - version and IHL other than 0x45, a header checksum that does not sum to 0xFFFF, the reserved or more-fragments flag or a fragment offset set, a total length under 20 or beyond the frame
   * - 2
     - UDP
     - UDP length under 8 or other than the IPv4 total length less 20, or a non-zero checksum that fails over the pseudo-header, header and payload (a zero checksum is not checked)
   * - 3
     - bad request
     - payload under 8 bytes or magic other than 0x4C41 (dropped), or an operation other than 1 and 2, a count outside 1 to 64, a payload length other than 8 + 8 x count, a non-zero status field or an entry address above 0xFFF (answered with status 3 and counted)
   * - 6
     - overrun
     - a frame that would be taken while both slots were in use at its start, or while the crossing into eth_tx_clk was restarting
   * - 4
     - write from another source
     - a write that is neither from the host nor answered from the stored reply, counted by the engine (below)

Because the IPv4 header is checked before its destination address, a corrupted header counts as an IPv4 error even when its address no longer names this port. ETH_DROPS are 32-bit counters that wrap and are cleared by eth_rx_reset.

Requests
--------

A request with a good format is judged in the engine. A write (operation 2) is executed only when its source MAC and IP address are those of HOST_MAC and HOST_IP, taken when the engine starts the request, so a request queued behind one that changes the host is judged by the new host. A write from any other source that the stored reply does not answer (below) is dropped, counted under cause 4 and not answered. A read (operation 1) is executed for every source.

The entries are executed in order, each after the previous one has completed. Addresses 0x118 to 0x11A are answered inside the port, every other address goes to the core. A reply entry carries the address and the data read, or the data written. The status of the reply is 2 when any access ended with a timeout (of the core or of the host port's own handshake), otherwise 1 when any access was refused (proc_clk in reset, the core's status 1, or MDIO_COMMAND written while busy), otherwise 0. A read that does not end with status 0 returns zero. A bad request with a good magic number is answered with status 3, its sequence number, operation and count echoed and no entries, whatever its source.

An access that reaches the host port's timeout leaves the crossing waiting for the late answer, and the crossing refuses every access until that answer has come. The following entries of the request, and of the next requests, are then refused. With the register bank this does not occur, because the bank answers every access within 65 proc_clk cycles (0.58 us) of its request, a map access held by the copy or the clear of the bad-column maps included, far inside REGISTER_TIMEOUT.

The engine reads the request buffer through a register after the block RAM, so each byte of a request or an entry arrives three cycles after its address. An entry takes about 37 eth_tx_clk cycles (0.30 us) with an access to a register of proc_clk, so a request of 64 entries is executed in about 19 us. The reply starts about 0.1 us after the last entry.

Stored reply
------------

The rules below are those of the Murphi model of the replay rule, which includes the port's reset at its own request and finds no error in 13,849,660 states (*Protocol models*). The RTL follows its decisions, which the tests retransmission, restarted_tool, host_address_clears, host_handover and eth_reset exercise, but the RTL itself is not model-checked.

* Requests are served one at a time in arrival order.
* A request whose sequence number, UDP source port, payload CRC-16 and source MAC and IP address equal those of the stored request is answered with the stored reply and not executed. This check comes before the host filter.
* A request from the host clears the stored reply when it begins to execute and stores its own reply when it has finished. This also holds for a request that writes HOST_IP or HOST_MAC: the write clears the stored reply, and the reply of that request is then stored for the host that sent it, so a retransmission of a host handover is still answered after the host has changed.
* host_address_written, a reset of proc_clk and a reset of eth_tx_clk clear the stored reply, except an eth reset that the port requested itself through SOFT_RESET bit 5, which keeps the stored request and its reply. Whether the reply of a request that writes SOFT_RESET bit 6 is stored before or after the reset that the write causes is free, so a retransmission of such a request may be executed again and reset proc_clk once more.
* Replies to other sources and replies with status 3 are never stored.

A host tool that restarts at sequence number 1 with new content differs in the payload CRC, and one that restarts on a new UDP port differs in the port, so both are executed. A restarted tool that repeats exactly the content and port of the last executed request is answered from the stored reply, as a retransmission would be.

The pulse of host_address_written that a write of the host port itself causes must reach the engine before the reply of that request is stored, or it would clear that reply. The engine stores a reply at least 18 eth_tx_clk cycles after the completion of the request's last access reaches it. The pulse crosses in one proc_clk and three eth_tx_clk cycles, and the completion in two proc_clk and three eth_tx_clk cycles after reg_ready, so the register bank must raise host_address_written no later than 14 proc_clk cycles after the reg_ready of the write. The register bank raises it one cycle before that reg_ready. The host_handover test checks the order with a stand-in that raises it together with reg_ready, and the top-level case host_replay with the register bank itself.

Replies
-------

A reply leaves from the own MAC and IP address that the request reached, so the reply to a write of OWN_MAC or OWN_IP still comes from the old address. It goes to the source MAC address, IP address and UDP port of the request.

.. list-table:: Reply headers
   :header-rows: 1

   * - field
     - value
   * - IPv4
     - version 4, IHL 5, TOS 0, identification 0, don't fragment, TTL 64, protocol 17, header checksum
   * - UDP
     - source port 0x4C41, checksum over the pseudo-header, header and payload (0xFFFF sent for a zero result)
   * - ARP reply
     - operation 2, sender the own MAC and IP address, target the requester's
   * - length
     - frames under 60 bytes are padded with zeros, then the FCS follows and at least 12 idle cycles

Management interface and PHY reset
----------------------------------

A write of MDIO_COMMAND starts one clause 22 frame: 32 ones of preamble, start 01, operation (10 read, 01 write), PHY address, register address, turnaround and 16 data bits, 64 mdc periods (32.8 us) in all. mdio changes at the falling edge of mdc, where the PHY samples it at the rising edge. In a read the port releases mdio from the first turnaround bit on and takes each data bit two eth_tx_clk cycles before the rising edge that follows the bit, after the two-flop synchronizer of mdio_in, which allows the PHY 300 ns from the previous rising edge. MDIO_DATA bit 16 shows the frame under way.

phy_reset_n is low while eth_tx_reset is asserted and for PHY_RESET_CYCLES after it, so the PHY leaves reset 10 ms after the transmit clock is running and also after SOFT_RESET bit 5. A write of 1 to PHY_RESET bit 0 starts the same pulse once the reply to that request has left, because the link drops while the PHY is in reset.

Eth reset
---------

A write of SOFT_RESET with bit 5 set requests one reset of both eth domains, and the port applies it as it applies PHY_RESET, after the reply to the request has left. The register bank holds the request in bit 5 and passes it on as eth_reset_request. The engine acts on the request only in its idle state, which it reaches after the reply of the request in hand has been sent with its FCS and the 12 idle cycles after it. There it raises eth_reset_go instead of taking the next frame. ``clock_reset`` takes eth_reset_go through a two-flop synchronizer in osc_clk and holds both eth resets for four osc_clk cycles from the first cycle in which it sees it. The resets clear eth_reset_go, and they are released as for any other source (*Clocks and resets*). The register bank clears bit 5 when it sees eth_reset_applied, which is high while any source holds eth_tx_reset, and bit 5 reads 0 from then on. A write with bit 5 clear does not withdraw a pending request. The engine's synchronizer of eth_reset_request is cleared by the eth_tx reset and samples bit 5 only after the bank has cleared it, so one request gives one reset.

The stored request and reply live in registers that the eth resets do not clear and in the reply buffer, whose block RAM keeps its words. Only reply_clear, host_address_written and the start of a request from the host clear them. reply_clear asserts with proc_reset and with every other source of eth_tx_reset (osc_reset and PLL_LL unlocked), so the stored reply survives only the port's own request.

.. list-table:: What the host sees after a write of SOFT_RESET bit 5
   :header-rows: 1

   * - event
     - when
   * - the reply to the request leaves, with status 0 and the data written in its entry, and is stored
     - as for any write
   * - both eth resets assert
     - within 0.3 us after the last FCS byte of that reply (96 ns of idle cycles, up to 16 ns to raise eth_reset_go and up to 160 ns through osc_clk), before any later frame is taken
   * - SOFT_RESET bit 5 reads 0
     - within 0.1 us after the resets assert
   * - the resets end, and frames are taken again once proc_clk has sent the own address anew
     - about 0.2 us after the resets assert
   * - phy_reset_n is low, so the link is down
     - from the eth_tx reset until 10 ms after its end
   * - a retransmission of the request (same sequence number, source port, payload CRC-16, MAC and IP address)
     - answered from the stored reply and not executed, so the port is not reset again
   * - any other request
     - executed

A reset of another cause can meet a pending request, with the outcomes below. In none of them does one execution of the request reset the port twice.

.. list-table:: Other resets and a pending SOFT_RESET bit 5
   :header-rows: 1

   * - reset
     - outcome
   * - eth_tx reset of another cause (osc_reset, PLL_LL unlocked) before ``clock_reset`` has seen eth_reset_go
     - The reset takes the place of the request. It clears eth_reset_go and, through eth_reset_applied, bit 5, so the port is not reset again after it. reply_clear clears the stored reply, so a retransmission of the request is executed and resets the port once more after its reply.
   * - proc_clk reset before eth_reset_go rises
     - The request is withdrawn with bit 5 and the port is not reset, although the host may already hold the reply with status 0. The stored reply is cleared, so a retransmission executes and requests the reset again.
   * - proc_clk reset after eth_reset_go has risen
     - The eth resets follow as requested, because ``clock_reset`` already holds or will see eth_reset_go, and bit 5 is already clear when the engine's synchronizer samples it again. The stored reply is cleared, so a retransmission executes again and resets the port a second time.

Clock crossings
---------------

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - method
     - bound
   * - own address
     - proc_clk
     - eth_rx_clk
     - held copy with a change toggle and an acknowledge (``host_config_sync``)
     - the copy is taken at least two eth_rx_clk cycles after its toggle changes, so its routed delay must stay under 16 ns
   * - own and host address
     - proc_clk
     - eth_tx_clk
     - as above
     - as above, in eth_tx_clk
   * - host_address_written
     - proc_clk
     - eth_tx_clk
     - toggle (``sync_pulse``)
     - pulses at least three eth_tx_clk cycles apart, which writes through the bus always are
   * - accepted frames
     - eth_rx_clk
     - eth_tx_clk
     - two slots counted in Gray code, descriptors (kind and payload CRC) in registers, frame bytes in the block RAM (``host_frame_queue``)
     - a descriptor is written with its counter and taken at least two eth_tx_clk cycles after the counter is seen, so its routed delay must stay under 16 ns
   * - register access
     - eth_tx_clk
     - proc_clk
     - ``sync_handshake`` with 12 address and 34 data bits (data and status)
     - REGISTER_TIMEOUT
   * - refused writes
     - eth_tx_clk
     - eth_rx_clk
     - toggle (``sync_pulse``)
     - one per request
   * - ETH_DROPS
     - proc_clk
     - eth_rx_clk
     - the register bank's handshake to stat_addr and stat_data
     - the bank's 65 cycles
   * - mdio_in
     - pin
     - eth_tx_clk
     - two-flop synchronizer
     - a bit held for 32 eth_tx_clk cycles
   * - eth_reset_request
     - proc_clk
     - eth_tx_clk
     - two-flop synchronizer, cleared by the eth_tx reset
     - a level held until the resets are applied
   * - eth_reset_go
     - eth_tx_clk
     - osc_clk
     - two-flop synchronizer in ``clock_reset``
     - a level held until the eth_tx reset clears it
   * - reply_clear
     - osc_clk (and proc_clk for SOFT_RESET bit 6)
     - eth_tx_clk
     - reset synchronizer, asynchronous assertion
     - asserts at once

Each crossing restarts both of its ends when either side resets (``reset_bridge``), so a frame, a request or a counter read from before a reset is never acted on after it. The out-of-context runs report 1.8 ns as the largest routed delay between any two of the three clocks. In the top level the rows ``eth_register_*`` and ``host_*`` of ``constr/crossings.tsv`` list these crossings, and the structural crossing check of the elaborated top level finds every one of them and no other crossing of the port. The routed delays inside the full design are not known, because it does not fit the device yet.

Resets
------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - eth_rx_reset
     - The frame under way is lost and ETH_DROPS are cleared. The engine abandons a request whose slot could be written again, without a reply. Frames are taken again once proc_clk has sent the own address anew, a few cycles after the restart.
   * - eth_tx_reset
     - The engine, the transmitter and the MDIO master restart, and the stored reply is cleared unless the port requested the reset. A reply under way is cut, and the PHY sees a frame with a bad FCS. A frame that arrives during the restart of the frame queue is counted as overrun. The PHY reset pulse starts again.
   * - proc_reset
     - Every access to the core is refused (status 1) while proc_clk is in reset, and accesses to the port's own registers still execute. The eth domains keep their copies of the addresses until the register bank sends its build parameters after the reset. The stored reply is cleared.

The first access after each reset was run in the testbench: a counter read in the first proc_clk cycle after eth_rx_reset ends returns zero or is refused, a request right after an eth_tx_reset whose predecessor's access was still open in the core gets its own data, and a 64-entry request that spans a proc_clk reset continues with good accesses after it.

Timing and resources
--------------------

The port was placed and routed out of context with ``make ooc-host`` (nextpnr-ecp5, LFE5U-85F-8BG756, static placer) at 167 MHz for both eth clocks and 150 MHz for proc_clk, which is the same 1.34 margin on 125 MHz and 112.5 MHz. Every clock meets its figure on seeds 1 to 4. With the carry chain flow and the flip-flop control sets of *Resources and area* nextpnr packs the port into 3,375 logic cells, 2,959 flip-flops, 5 distributed RAMs (the descriptors) and 2 DP16KD (the request and the reply buffer), within the 3,600 TRELLIS_COMB that the area budget allows the port, against the requirement's estimate of 3,500 LUTs and 4 RAMs (commit ebb8038). The run record in ``runs/ooc-host`` has the tables.

Inside the whole design the placer spreads the port over the top band of the die, so its registers are built to need little logic between flip-flops. The request fields, the MDIO frame, the checksum terms and the drop counters have no reset term in their enables. The engine shifts request bytes into its field and entry registers on flags that are set a cycle ahead from the fetch states. The MDIO master loads the command into its frame register in every idle cycle and shifts it on the registered point of the mdc period. The transmitter loads the checksum terms into a shift register when a frame starts, and each sum adds the head of that register on a flag set from the step count a cycle earlier. The fixed header words are the start values of the sums, and the IPv4 total length and the doubled UDP length are one term each, so both checksums are final three bytes into the frame.

The ETH_DROPS counters clear through their own enable flags, from a copy of the reset registered a cycle later, because the enable of an ECP5 flip-flop also gates its synchronous reset. The reset copy of eth_rx_clk lasts at least two cycles, so the counters read zero before eth_rx_reset ends.

Verification
------------

``make unit-host`` runs the Icarus testbench ``tests/unit/host/tb_host_port.sv`` with ``rgmii_io`` and behavioural IDDRX1F and ODDRX1F cells. A behavioural PHY drives RXD and RX_CTL at 125 MHz DDR, 2 ns ahead of each RXC edge, and samples TXD on both TXC edges. eth_tx_clk runs 250 ppm slower than RXC, and proc_clk at 112.5 MHz. A stand-in for the register bank answers after a random delay of up to four cycles, drives the host_config inputs from its registers 0x100 to 0x105 and pulses host_address_written on their writes. A second handshake reads ETH_DROPS through stat_addr and stat_data, and a clause 22 PHY model answers MDIO. The frames, the expected replies and the expected counters come from ``tests/cases/host/make_frames.py``, a reference model with its own checksums, which writes them to the build folder with the list of steps. Every reply is compared byte for byte, FCS included.

.. list-table:: Tests
   :header-rows: 1

   * - test
     - checks
   * - outputs_after_reset
     - no unknown control output four cycles after the resets end
   * - arp_request
     - ARP request for the own IP answered, one for another IP counted as not for us
   * - good_read, good_write
     - a read and a write from the host, register values and access counts
   * - read_from_other, write_from_other
     - a read from another machine answered, a write dropped, counted, not executed
   * - bad_fcs, receive_error, runt
     - causes 0 and 7
   * - bad_ipv4_checksum
     - header checksum, fragment and IHL 6 counted under cause 1
   * - bad_udp_checksum, udp_checksum_zero
     - cause 2, and a zero checksum accepted
   * - not_for_us
     - other IP, other port, other MAC
   * - bad_request
     - count zero and a high address answered with status 3, a bad magic dropped
   * - retransmission
     - a repeated write answered from the stored reply and not executed (the register was changed in between)
   * - restarted_tool
     - sequence 1 again with new content executed, and the same content from a new port executed
   * - host_address_clears
     - host_address_written clears the stored reply, and a write of HOST_IP keeps its own reply
   * - host_handover
     - the host moves to another machine, the former host's retransmission is answered from the stored reply, its new write is refused, the new host writes and hands back
   * - register_timeout
     - status 2 from the core, and the host port's own timeout with the following access refused
   * - overrun
     - a third frame behind a 64-entry request counted as overrun, the other two answered
   * - own_address_change
     - a write of OWN_IP answered from the old address, the new address answered, the old one not for us
   * - mdio_write, mdio_busy, mdio_read, phy_reset
     - management frames against the PHY model, a second command refused while the first runs, and the PHY reset pulse after the reply
   * - proc_reset_refused, proc_reset_mid_request
     - status 1 while proc_clk is in reset, the stored reply cleared, a 64-entry request across the reset
   * - receive_reset
     - eth_rx_reset during a frame, counters cleared, a counter read in the first cycle after it
   * - transmit_reset, transmit_reset_open_access
     - eth_tx_reset during a reply and during an open access to the core
   * - eth_reset
     - a write of SOFT_RESET bit 5 with a stand-in of ``clock_reset``: eth_reset_go only after the reply has left, bit 5 cleared, a retransmission answered from the stored reply after the reset and not executed, a new request executed; an eth_tx reset with reply_clear clears the stored reply; an eth_tx reset with reply_clear and eth_reset_applied between the reply and eth_reset_go, after which the port is not reset again once that reset ends

``make unit-host-faults`` runs the testbench on 30 copies of the RTL, each with one planted fault listed in ``tests/unit/host/planted_faults.py``, and fails unless the test named for each fault fails. Each test has been seen to fail on its fault.

The unit testbench's PHY drives the data 4.5 ns ahead of each RXC edge rather than 2 ns, because ``rgmii_io`` delays it by the 2.5 ns that RXC has on the board and not in the simulation.

Top-level cases
~~~~~~~~~~~~~~~

The top-level testbench has a host and PHY model (``tests/tb/rgmii_host.sv``) on the RGMII, MDC, MDIO and PHY reset pins. Without the plusarg ``+backdoor``, which ``scripts/run_case.py`` passes unless the case's ``case.json`` sets ``register_path`` to ``rgmii``, every register access of the testbench is a UDP request from the configured host. The model first reads ID until the core answers, then sends the writes of ``regs.txt`` that are due together in one request of up to 64 entries, and at the end reads the final registers in the same way. Every reply is compared byte for byte, FCS included, with a frame that the model builds itself. A write reply is expected in full, status included; a read reply takes its status and read data from the reply, and the register check of the model judges those values.

The cases ``host_*`` are written by ``tests/cases/host_cases.py``. They run a 24-row swath with every stagger 0 and unity gain, so that only seven writes and START go over RGMII and START reaches the core at about 28 us, before the links lock. From 40 us on, ``host_steps.txt`` sends frames built by the reference model of ``tests/cases/host/make_frames.py`` and compares each reply with the model's frame. ETH_DROPS are compared as their rise since the first step, because requests sent while the port starts up may already be counted, and the testbench counts the completed accesses on the core's bus. ``make host-cases-check`` fails when the committed cases differ from what the script writes. The PHY model answers management frames although phy_reset_n is still low, because the 10 ms reset pulse outlasts every case.

.. list-table:: Top-level host cases
   :header-rows: 1

   * - case
     - checks
   * - host_arp
     - ARP request for the own IP answered, one for another IP counted as not for us
   * - host_registers
     - two writes from the host and their read back with ID and OWN_IP, four core accesses
   * - host_bad_frames
     - bad FCS, bad IPv4 header checksum and bad UDP checksum counted under causes 0, 1 and 2, no access, FILL_VALUE unchanged
   * - host_other_source
     - a write from another machine dropped and counted under cause 4 and not executed, its read answered
   * - host_replay
     - a retransmission answered from the stored reply without an access, sequence 20 again with a new payload executed, a stored read answered again, a write of HOST_IP answered again from its stored reply, and the earlier stored read executed again after it
   * - host_mdio
     - clause 22 write seen by the PHY model and a read of its register through MDIO_COMMAND and MDIO_DATA
   * - host_soft_reset
     - a write of SOFT_RESET bit 5 whose reply the host model drops, eth_tx_reset asserted within 0.3 us of the last FCS byte of that reply on the pins, the retransmission after the reset answered from the stored reply byte for byte with no core access, then reads of SOFT_RESET (bit 5 clear) and ID answered
   * - host_proc_reset
     - FILL_VALUE written to 0x5A, then a write of SOFT_RESET = 0x40 whose reply is expected byte for byte with status 0 and the data written, then 1 us later a read of FILL_VALUE answered with status 0 and the value 0, one core access each

Each of these checks was seen to fail once: a reply file with one byte changed, a counter rise of 0 where 1 is due, and a PHY register value that the PHY model does not hold.

``stagger_neighbours_48`` configures its whole swath over RGMII: its 60 writes go out as one request and START in a request of its own. START reaches the core about 1 us after its request, so the testbench records every START the core takes (``starts.txt``) and the comparison of an RGMII case takes START's time from the run, failing when the file is missing or empty. The case queues START at 50 us, so that the core takes it before the links lock and no row is filled at the start. The other data-path cases use ``+backdoor``, because the reset cases need an access in the first cycle after a reset, which only the back door can make.

The following are not run: frames with an inter-frame gap shorter than 12 bytes, VLAN-tagged or jumbo frames, a stopped RXC, an eth_tx reset of another cause during a request in the top-level testbench, the port on the synthesized netlist, and a gate-level simulation.

Limitations
-----------

Writes from other machines take a frame slot and the engine's time before they are refused, so a flood of them can delay the host. A refused write whose report is lost in a restart of its crossing is not counted. Frames longer than 2,047 bytes count their later bytes at offset 2,047, which only affects frames that are dropped anyway. The port answers only at 1,000 Mb/s, because the clock monitor rejects the slower RXC rates.
