Link and packet formats
=======================

The beamlet link, position link and output lane formats below are the project's own assumptions, because the front-end boards, the stage controller and the image computer are specified only by their rates. They are fixed here so that the board, the image computer and this design can be built to one definition. Every field is sent most significant bit first.

CRC-16 means the CRC-16/CCITT-FALSE code throughout: polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR, computed over the bit sequence in transmission order.

Beamlet link
------------

Each beamlet sends ten-bit words at 50 Mword/s (500 Mb/s) on one LVDS pair, double data rate against its side's 250 MHz forwarded clock. A line is 132 words. Lines are separated by one or two IDLE words, so a line start follows the previous one after 133 or 134 word slots, 133.33 on average, which gives 375,000 lines/s.

.. list-table:: Line words
   :header-rows: 1

   * - word
     - content
   * - 0
     - SYNC, 0x305
   * - 1
     - line number modulo 1,024 (the front end's own line counter)
   * - 2 to 129
     - pixels 0 to 127, ten-bit unsigned
   * - 130
     - bits 9 and 8 zero, bits 7 to 0 the upper byte of the CRC-16
   * - 131
     - bits 9 and 8 zero, bits 7 to 0 the lower byte of the CRC-16

IDLE is 0x0FA. The CRC-16 covers words 1 to 129 as 1,290 bits. A line is good when its CRC matches and the two zero fields of words 130 and 131 are zero.

Pixel c of a line is scanned at the start of word c + 2. The per-column timing that the resampler assumes is the nominal word rate, 133.33 word slots per line pitch (see the along pass in the data path specification).

The receiver does not trust SYNC alone, because pixel words may take any value. It hunts at all ten bit offsets in parallel for an IDLE word followed by SYNC, takes an offset after a SYNC whose line has a good CRC, and declares the link locked after two more good lines at that offset. In lock it expects SYNC after one or two IDLE words. Any other word there, a missing line start within 1.5 line pitches (200 word slots), or two bad lines in a row make the link lost, and the hunt restarts.

A SYNC whose line fails its check returns the receiver to the hunt after that line's last word, so a pixel word equal to SYNC can delay the lock by one line. The two confirming lines must follow with the gap of one or two IDLE words, or the hunt restarts. Lines enter the line FIFO from the line after the third good line, which is marked first after lock. A bad line in lock is written with its CRC flag clear, and the second of two bad lines is written before the link is declared lost.

Position link
-------------

The stage controller sends one 80-bit sample every 100 ns (10 MS/s) on two LVDS lanes at 400 Mb/s, double data rate against a 200 MHz forwarded clock. Lane 0 carries bits 79 to 40 and lane 1 bits 39 to 0, both lanes in step. The link has no idle time.

.. list-table:: Position sample
   :header-rows: 1

   * - bits
     - field
   * - 79 to 72
     - SYNC, 0xB5
   * - 71 to 68
     - sample counter modulo 16
   * - 67 to 40
     - Y, along-scan stage position, 28-bit two's complement, stage units
   * - 39 to 16
     - X, cross-scan beam position, 24-bit two's complement, stage units
   * - 15 to 0
     - CRC-16 over bits 79 to 16

The receiver tries each of the 40 bit offsets in turn, one per sample period, until a sample with SYNC and a good CRC is found, and locks after a second good sample 40 bits later. Good samples enter the sample FIFO from that second sample on, so the sample that completes the lock is the first of a new run. Four missing or bad samples in a row make the link lost. The sample counter is not used for framing. A counter gap is counted as a missed sample.

Output lane
-----------

Each output lane sends eight-bit bytes at 500 Mb/s, double data rate against its side's 250 MHz forwarded clock, which is centred on the data eye (90 degrees). One packet carries one 128-pixel segment of one row.

.. list-table:: Row packet
   :header-rows: 1

   * - byte
     - content
   * - 0, 1
     - SYNC, 0xB5 then 0x4C
   * - 2 to 4
     - row number, 24 bits
   * - 5 to 132
     - pixels 0 to 127 of the segment, eight-bit unsigned
   * - 133
     - flags (table below)
   * - 134, 135
     - CRC-16 over bytes 0 to 133, upper byte first

Between packets the lane sends IDLE bytes (0x00). A packet is 1,088 bits, 2.176 us. The flags and the CRC trail the pixels because the parity result is known only after the last pixel has been read.

.. list-table:: Flag byte
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - SEGMENT_INVALID
     - the segment's pixels are fill values (link lost or recovering) or one of the segment's own lines k - 2 to k + 2 had a bad CRC
   * - 1
     - SEAM_DEGRADED
     - a seam of this segment was computed with fill taps or with a cross-scan shift difference above SEAM_DX_LIMIT
   * - 2
     - POSITION_INVALID
     - the row position was extrapolated or is converging after a position link loss
   * - 3
     - PARITY_ERROR
     - a pixel read from the swath buffer failed its parity check
   * - 4
     - SHIFT_CLAMPED
     - the cross-scan shift was outside the correction range and was clamped
   * - 5 to 7
     - zero
     -

Host protocol
-------------

Register access travels in UDP datagrams to port 0x4C41 (19521) of the assembler's own IP address. Every field is big-endian.

.. list-table:: Request and reply payload
   :header-rows: 1

   * - bytes
     - field
   * - 0, 1
     - magic 0x4C41
   * - 2, 3
     - sequence number
   * - 4
     - operation: 1 read, 2 write (requests); the operation with bit 7 set (replies)
   * - 5
     - count n of registers, 1 to 64
   * - 6, 7
     - status, zero in requests (reply: 0 ok, 1 refused, 2 timeout on some access, 3 bad request)
   * - 8 on
     - n entries of address (4 bytes) and data (4 bytes); read requests carry zero data, replies carry the data read or written

Reads are answered to any sender. Writes are executed only from the configured host IP and MAC address, and a write from any other source is dropped and counted. The stored reply is kept with the source IP address, source MAC address, UDP source port, sequence number and payload CRC-16 of the request that made it. A request that matches all five is answered from the stored reply without executing again, and the check is made ahead of the host filter. Writing the HOST_IP or HOST_MAC registers clears the stored reply before the reply to that write is stored.

The rule assumes that the host's datagrams arrive in the order sent, which holds on a direct link. A duplicate delivered after the host's next request would execute again, and no single stored reply can prevent it. A host tool must therefore let its old datagrams drain before it restarts, and it must match a reply to its request by sequence number, operation and entries, not by sequence number alone.
