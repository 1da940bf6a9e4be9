Protocol models
===============

Two protocols of the line assembler are checked by explicit-state model checking: the ordering of rows in the swath buffer and the replay rule of the host port. The swath buffer is checked by three models: one of its row messages, one of the pointer exchange with the transmit sides, and one of the proc_clk write path cycle by cycle. The models are written in Murphi and checked with rumur. Each uses the smallest configuration at which requests collide, and data is represented by row tags, so a model checks which row every column and every halo word holds and never a pixel value.

A clock crossing is modelled as a copy that is updated, at any time, to the current value of its source. The destination therefore sees every older value for as long as it likes, which covers every delay of a Gray-coded pointer or a synchronized level. Signals that cross in one synchronizer are copied together. Disturbances (link loss and relock, transmit resets, packet loss and duplication, tool restarts) can happen until a rule ends them for good. After that rule the models require the swath or the exchange to finish. A rumur ``liveness`` property requires that a state satisfying it can be reached from every reachable state. Each model also lists ``cover`` properties for the scenarios it exists to reach, and an unreached cover is reported as an error, so a model that never reaches the interesting states fails.

Every row pointer of the design is an 8-bit tag compared by its signed difference, which is exact while the rows lie less than 128 apart, over 64 slots. The models keep the same ratio at their size: tags of 8 over 2 slots, so a comparison is exact while the rows lie less than 4 apart. The row model keeps full row numbers, makes every comparison through a function that fails when the two rows lie 4 or more apart ("row tags compared out of range"), and so checks the window argument of *Resources and area*, Row tags.

Swath buffer rows
-----------------

``formal/murphi/swath_order.m`` models the row messages of *Units and internal interfaces* and *Correction and resampler*: the published pointers P, next_row and live of each resampler, the halo head words and pixel words, the completion pointer C, the live floor L, the start limit, the fill pacing of a lost link and the seam owner rule.

.. list-table:: State of the row model
   :header-rows: 1

   * - actor
     - state
   * - resampler (2, one seam, either owner)
     - link (up, up without a history, lost for less than 100 line times, lost for longer), live, a row in the along pass, next_row, P, the fill mode of each row in flight, the owner's seam step (waiting for the head word, engine done)
   * - seam store (2 slots)
     - row of the head word, its no-data mark, the row of the pixel words (unknown while the along pass writes them)
   * - swath buffer (2 slots)
     - the row of each segment's own columns and of the seam zone columns
   * - live floor
     - L
   * - transmit side (2)
     - free pointer F and its copy in proc_clk, the copy of C in tx_clk and the crossing of C in proc_clk

A resampler starts row r (the sequencer decides it and the along pass takes it) when r lies behind the start limit min(F + 2, ROWS), F being the lower of the two sides' free pointers as proc_clk sees them, and when the seam unit has passed its previous row on. A row is computed when the link is up with a history and filled otherwise. A filled row is due when its own position has passed it, which the model leaves free, or, after 100 line times of loss, when it lies behind L. The non-owner writes its head word with the row and the no-data mark as the row starts, and its pixel words as the along pass ends, when next_row passes the row. A resampler is live while its link is up or a computed row is in its along pass. L follows the published rows of the live resamplers and is loaded from C while none is live.

The owner of the seam first waits until the head word of row r carries the tag of r, or the neighbour is not live (the weight engine's wait). The tag is (r / 2) mod 2, the lower of the design's two tag bits at the model's scale: an entry that matches both bits matches the lower one, so every entry that the design takes for row r the model also takes, and the model checks each against the full row. The owner then waits while the neighbour is live and its next_row has not passed r (the owner rule), reads the head word and the pixel words again, writes its own columns and both zones and publishes the row in one step. A non-owner writes its columns and publishes in one step. A link can be lost or relocked at any time before the disturbances end.

Transmit sides send row F when F lies below their copy of C, and their resets are left to the exchange model. C crosses to a side through the crossing in proc_clk, which steps by one towards C.

Pointer exchange
----------------

``formal/murphi/swath_exchange.m`` models the exchange of *Units and internal interfaces*, Pointers, between proc_clk and two transmit sides, both of which can be reset. The resamplers are one writer that writes and publishes whole rows in order, so C is its published count, and starts row r only when r lies below a copy of the lower free pointer plus 2.

.. list-table:: State of the exchange model
   :header-rows: 1

   * - actor
     - state
   * - transmit side (2)
     - resetting and waiting for FOLLOW, waiting for HOLD, running; loaded; free pointer and the flag of a step still to come after a closing edge; the copy of C (none while its crossing restarts); the copy of FOLLOW and HOLD
   * - proc_clk view of a side
     - mode (COPY, FOLLOW, HOLD), the crossing of C, the freed rows, the rows counted as dropped since the side last loaded, the copy of the side's resetting and loaded, and whether the free pointer has crossed since the load
   * - buffer
     - the row in each slot

A running side sends a row at its closing edge and steps its free pointer after it. A reset can assert between the two, and the step is then made during the reset. A reset clears the side's copies of C, FOLLOW and HOLD, sets resetting and leaves the side's free pointer, the step still to come and the pointer's crossing as they are. The side leaves resetting when it sees FOLLOW and loads its free pointer from its copy of C when it sees HOLD without FOLLOW, not yet loaded, with a valid copy. proc_clk enters FOLLOW when it sees the side resetting and its crossed free pointer equals the side's with no step to come, or at once from HOLD, taking its freed rows as the crossing (from COPY the crossing jumps to the freed rows), steps the crossing towards C in COPY and FOLLOW, enters HOLD when it sees the side out of reset, and returns to COPY when it sees the side loaded and the crossed free pointer equal to the crossing.

.. list-table:: Properties of the swath buffer models
   :header-rows: 1

   * - property
     - checked as
   * - ownership
     - A write of row r finds every running side past row r - 2 ("slot written while its old row may still be read"). Every column takes rows r, r + 2, r + 4 in turn, each once ("column written twice or out of order", "slot skipped a row"). A head word is written only after its owner has published the row that the slot held ("halo overwritten before its owner used it", "halo written out of order").
   * - data
     - A side sending row r finds r in every column of the slot ("row sent with a stale segment", "row sent with a stale seam zone", in the pipeline model "row sent with a stale column" and "row sent with stale flags"). An entry that the owner takes for row r holds row r ("seam zones from the halo of another row") and its pixel words are complete ("seam zones from a partly written halo"). Fill taps are used only when the neighbour is not live or wrote row r with the no-data mark ("seam degraded while its neighbor was live"). A write carries the slot of its own row ("write carries the slot of another row").
   * - order
     - A side loads exactly the value that proc_clk holds in HOLD ("side loaded a value proc_clk does not hold") and never below its free pointer before the reset ("reset end moved the side back"). A running side never sees FOLLOW ("follow seen by a running side"). Every row that proc_clk counts as dropped for a side is one that the side has neither sent nor had counted before ("rows sent counted as dropped"), and every row that a load skips has been counted ("rows skipped but not counted as dropped"), so ROWS_DROPPED equals the rows that the side did not send. The freed rows and the start limit never move back ("free pointer moved back", "start limit moved back"), tag comparisons stay within their window, and the freed rows never pass C (invariants).
   * - deadlock
     - No state short of the end of the swath lacks an enabled rule (rumur ``--deadlock-detection stuck``), and once disturbances end the swath completes (liveness).

Swath buffer write path
-----------------------

``formal/murphi/swath_pipeline.m`` models the proc_clk write path one cycle per rule, with three resamplers, two seams and all four ownership patterns, so the middle segment takes writes from its own resampler and from the owners of both its seams. Every decision in a cycle uses the values at the start of the cycle, as registers do.

.. list-table:: Tables of the pipeline model
   :header-rows: 1

   * - table
     - model
     - design
   * - own queue of a segment
     - 2 writes
     - 4 writes
   * - seam register of a segment, per neighbour
     - 1 write
     - 1 write
   * - write stage of a segment
     - 1 write, round robin over own, left and right from the port granted last
     - the same
   * - write queue of a resampler, in column order, one port at a time
     - 2 writes
     - 16 writes in flight or queued
   * - columns of a segment
     - 2 own, 1 zone of each owned seam, 2 zone columns in the neighbour's segment
     - 122 to 128 own, 3 and 3
   * - halo slot, flag tables, buffer
     - 2 slots
     - 64 slots

A segment first writes its write stage into the block RAM, then grants one queued write into the stage. A resampler offers the head of its queue to its port, which takes it when the port had room at the start of the cycle, and blocks the queue after the last write of a row until the row is published. The publication writes the own flags and the seam flags of owned seams, waits two cycles, then waits for write_idle (the own queue and stage, and the seam registers and stages of this resampler in both neighbours' segments, empty).

The front of each row takes one step per cycle while the resampler's lines or pass are ready (chosen freely each cycle): the start with the start limit, the along pass, which writes the non-owner's head words, the pixel words, then next_row a cycle later, and for each owned seam the wait for the head word and the owner rule on the neighbour's next_row as registered a cycle earlier, followed by the read of the pixel words. The across pass then adds one write per cycle to the queue. The specification states no bypass, and the model has none. The transmit side reads a row one column per step in its own clock and checks the flags with the last column.

Host port replay rule
---------------------

``formal/murphi/host_replay.m`` models the request protocol of *Link and packet formats* between the host tool, another machine on the network (the peer) and the device.

.. list-table:: State of the replay model
   :header-rows: 1

   * - actor
     - state
   * - host tool
     - source port (0 or 1), next sequence number (1 or 2), the request waiting for a reply, requests sent
   * - peer
     - its one request (any sequence number, port and payload) and whether it waits for a reply
   * - device
     - host address (tool or peer), stored entry (the host's last executed request and its reply), SOFT_RESET bit 5, eth_reset_go
   * - network
     - two packets each way, in order for the tool's traffic and in any order for the peer's, with loss and duplication

A payload is one of a read, two different write lists (WRITE_A, WRITE_B), the two host-address writes (host address set to the tool or to the peer) and a write of SOFT_RESET bit 5, and its CRC is taken to identify it. The tool sends write requests one at a time and retransmits the waiting one at any time. It may restart, which sets the sequence number back to 1 on either port and forgets the waiting request. It accepts a reply only at its current port and only when the reply's sequence number, operation and entries equal those of the waiting request. The peer never hands the host address back to the tool and never writes SOFT_RESET.

The device serves one request at a time in arrival order, and it may reset its port: at its own request after the reply to a write of SOFT_RESET bit 5 has been sent, which keeps the stored entry, and for any other cause at any time, which clears it. A request is served in one step, so a request in hand that a reset cuts is seen as a lost request or a lost reply. A write of bit 5 sets the bit, and the engine, which then takes no frame, raises eth_reset_go. The port's own reset clears eth_reset_go and bit 5 and loses every request in flight, because the link is down while the PHY is in reset. An eth_tx reset of another cause clears them as well, and a proc_clk reset clears bit 5 and returns the host address to the tool, but leaves eth_reset_go. Both clear the stored entry, and a write executed before them may then execute once more.

#. When the stored entry has the same source address, sequence number, source port and payload CRC, it answers with the stored reply and executes nothing.
#. Otherwise a write from an address other than the host's is dropped and counted.
#. Otherwise it executes the request. A host-address write clears the stored entry when it executes. The request and its reply are then stored when the request came from the host configured before it, and the reply is sent.

``host_engine`` follows these rules: the stored entry is matched on source MAC, source IP, UDP port, sequence number and payload CRC ahead of the host filter, the host is judged before the request executes, the entry is cleared when a host request starts to execute and again by the host-address write, and a request from the host is stored when it finishes.

.. list-table:: Properties of the replay model
   :header-rows: 1

   * - property
     - checked as
   * - at most once
     - No write request is executed twice between two resets that clear the stored entry, retransmissions and duplicates included ("write executed twice"). One execution of a write of SOFT_RESET bit 5 gives at most one eth reset, of whatever cause ("port reset twice for one request").
   * - write filter
     - A write is executed only for the configured host ("write executed for another machine").
   * - replay
     - The stored reply is sent only for the request it was made for ("stored reply sent for a different request"), and never for a write that a proc_clk reset has undone ("stored reply for a write that a reset undid"). The cover "sequence number reused with new content" shows that a restarted tool's new request with a used sequence number is executed, and the cover "retransmission after the port's own reset" that the stored reply answers after that reset.
   * - reply
     - A reply accepted by the tool or the peer was made for its waiting request ("reply taken for another request").
   * - deadlock
     - Once the network settles, the tool and the peer each get their reply, except for a write from a machine that is not the host (two liveness properties).

Sizes and results
-----------------

The results are from ``make model`` with rumur 2025.02.02 on three threads, with other jobs keeping the build machine at a load of 5 to 26. Times vary with that load.

.. list-table:: Model sizes
   :header-rows: 1

   * - model
     - size
   * - swath_order
     - 2 resamplers, 1 seam (either owner), 2 slots, a swath of 5 rows, tags of 8, a halo tag of 1 bit, 2 transmit sides without reset
   * - swath_exchange
     - 1 writer, 2 slots, 6 rows, 2 transmit sides with resets
   * - swath_pipeline
     - 3 resamplers, 2 seams (4 ownership patterns), 3 segments, 2 slots, 4 rows, 15 columns, 1 transmit side
   * - host_replay
     - 2 tool requests, sequence numbers 1 and 2, ports 0 and 1, 6 payloads, 1 peer request, 2 packets in flight each way, resets of the port

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - state size
   * - swath_order
     - 2,024,704
     - 10,989,444
     - 84 s
     - 103 bits
   * - swath_exchange
     - 2,705,414
     - 17,810,049
     - 62 s
     - 82 bits
   * - swath_pipeline
     - 440,758
     - 3,761,372
     - 111 s
     - 446 bits
   * - host_replay
     - 13,849,660
     - 105,075,422
     - 112 s
     - 73 bits

Every model reported no error and reached all its covers. The row model with transmit resets in it did not finish in five minutes with four rows (28 million states seen), and the resets were moved into the exchange model. The pipeline model with one own column gave 324,181 states with own queues of 2, 3 and 4 alike, because the queue never held more than two writes, so it keeps 2, with two own columns so that the queue fills. With four own columns it finished in 287 s on one thread.

The first exchange model of release 1.2 kept the crossed free pointer in every mode and took 14,256,366 states without its liveness check. It now keeps it only in COPY and, outside COPY, only whether it has crossed since the load, as before, because the freed rows are then the copy of C. The first replay model took SOFT_RESET bit 5, the engine's copy of it and the held eth resets as steps of their own and let the peer write the bit. It took 38,446,640 states without its liveness check and did not finish in five minutes with it. The resets are now single steps, the peer never writes the bit, and the mark of a write that can no longer reach the device is cleared.

What the models leave out
-------------------------

The row model has one seam, so a resampler owning two seams and chains of waits across seams are checked only in the pipeline model, where links are never lost. It folds the owner's read of the halo, its across pass and its publication into one step, and the fill tick into the fill step, because the tick paces only the rate. Its resamplers see L, the other resamplers' live and next_row and the start limit at once, where the design registers each, so the model checks the rules and the cycle model their timing, without link loss. No swath buffer model resets proc_clk, starts or aborts a swath (so the seam store's clear walk and the start limit held after START are not checked), or runs long enough for a 24-bit pointer to wrap. Latency (R1 and A6 of *Design review*) is not checked, because a lost resampler may fill at any time.

The exchange model has a single writer, so it checks no seam, and its transmit side loads and sends at once, where the design waits three cycles with HOLD in view. Pixel values, parity, the intermediate values of a Gray code in flight and the exchange at swath start (restart) are left out. In the pipeline model the queues are shorter than the design's and the rows have few columns, so no write waits in a segment longer than the two cycles that the publication waits before it reads write_idle, and dropping write_idle alone from the publication is not reported: the fault publish-before-landing drops the two cycles as well.

The replay model has no ARP, checksums, frame drops by cause, timeouts, read side effects or registers other than the host address and SOFT_RESET bit 5. It has no CRC collisions, one stored entry, and a host address that the host-address writes move at most once (from the tool to the peer) and a proc_clk reset returns to the tool. The eth resets are single steps, so eth_reset_go is not followed through osc_clk, the engine's synchronizer of bit 5 is not modelled, and a reset of another cause loses no request in flight, which the loss of packets before the network settles covers.

Decisions
---------

The models needed the following choices. The first four are stated in *Correction and resampler* and *Units and internal interfaces*, and the next three are timing properties of the design that the message models assume and the testbenches check.

* A row keeps the mode in which it started, and a filled row writes its head word with the no-data mark, so a halo slot holds row r or r - 64 (A3).
* A lost owner follows the owner rule, and the owner's waits read the neighbour's live and next_row, never its published pointer. A resampler stays live while a computed row is in its along pass.
* The live floor counts only live resamplers and is loaded from C while none is live, so a resampler lost for good reaches the end of the swath with no help from its own position. After the disturbances end the row model lets a resampler lost for more than 100 line times fill only by L while any resampler is live, which checks this.
* A side loads the value that proc_clk holds in HOLD, and proc_clk leaves HOLD only when the crossed free pointer equals that value.
* A side loads only while proc_clk sees it out of reset. A second reset that follows a first within a few cycles can leave proc_clk in HOLD on an old view of resetting while the side, reset again, sees an old FOLLOW (counterexample M9). The side's three cycles of HOLD in view exceed the two-stage crossing of its reset state.
* A side's reset leaves its free pointer and that pointer's crossing alone, and proc_clk enters FOLLOW only once the crossed free pointer has caught up with the side's, which the design bounds by ten cycles after it sees the reset (M10). This includes the step of a row whose closing edge came just before the reset (*Interface*, Resets). The model takes this catch-up as given: it enters FOLLOW on that equality with no step to come and does not count the cycles, so the bound rests on the count of *Units and internal interfaces*, Pointers, and on case 8 below.
* The engine sees SOFT_RESET bit 5 before the reply to the request that wrote it has left, and the eth resets last longer than the register bank takes to clear the bit, so the model sets the bit as the request executes and clears it with the reset. The unit test ``eth_reset`` and case ``host_soft_reset`` of *Host port*, Verification, exercise both.
* The replay check compares the source address stored with the entry, and runs before the host filter (M4).
* A host-address write clears the stored entry before its own reply is stored (M5).
* The tool accepts a reply only when its sequence number, operation and entries equal those of the waiting request (M7).
* The tool does not send a new request that repeats an earlier request's sequence number, source port and payload. The model assumes it, because the rule cannot tell such a request from a retransmission.

Counterexamples and fixes
-------------------------

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 5 45 50

   * - id
     - failing case
     - fix
   * - M1
     - The owner waits whenever the halo entry holds no data. The non-owner is lost and fills its rows, the owner waits for pixels that never come, and the swath cannot complete (fault owner-waits-for-halo).
     - The owner waits only for a live neighbour that has not passed the row.
   * - M2
     - A side leaving reset loads its own copy of C, which lags what proc_clk has freed, and a writer overwrites a row that the side has still to send.
     - The side loads the crossing that proc_clk holds in HOLD (fault completion-kept-at-follow).
   * - M3
     - A non-owner lost for more than 192 rows left entries tagged row mod 256 that matched again.
     - Superseded by A3. The fault filled-row-no-head shows that a filled row without a head word lets the owner take a missing entry, and halo-tag-ignored a stale entry taken for the current one.
   * - M4
     - The replay check without the source address. The tool, as host, writes WRITE_A with sequence 1 from port 0, and the peer sends the same payload with the same sequence number and port. The peer gets the tool's stored reply, so its write is reported done and is neither executed nor counted as refused (fault key-without-source). With the check restricted to requests from the current host, the tool hands the host address to the peer with sequence 1 from port 0, and the peer's first request, the same payload with the same sequence number and port, is answered with the tool's reply and not executed (fault key-for-current-host).
     - Store the source IP and MAC address with the entry and compare them with the request's. The check stays ahead of the host filter, so the old host's retransmission of a handover write is still answered from the stored reply.
   * - M5
     - The stored entry is cleared after the reply of a host-address write is stored. The tool's retransmission of that write then finds no entry and executes again (fault clear-after-store).
     - Clear first, then store the request's own reply.
   * - M6
     - The tool's retransmission of sequence 1 is delivered after its sequence 2 request. The stored entry now holds sequence 2, so sequence 1 executes a second time (fault network-reorders).
     - None in the device. The rule relies on in-order delivery of the host's datagrams, which a direct link or a single switch gives.
   * - M7
     - The tool matches replies by sequence number alone. It sends WRITE_A with sequence 1, restarts on the same port and sends WRITE_B with sequence 1. The delayed reply to WRITE_A is taken as the reply to WRITE_B (fault reply-by-sequence).
     - The tool compares the sequence number, the operation and the entries of the reply with its request.
   * - M8
     - The replay check on the sequence number alone (R6 of *Design review*). A restarted tool's WRITE_B with sequence 1 is answered with the reply to WRITE_A (fault key-sequence-only).
     - The key of sequence number, source port and payload CRC.
   * - M9
     - Side 0 is reset and proc_clk enters FOLLOW. The side sees FOLLOW, leaves resetting, and is reset again. proc_clk, on the old view, enters HOLD. The side, on its old view of FOLLOW, leaves resetting again, sees HOLD and loads. proc_clk then sees the second reset, enters FOLLOW, and the running side sees FOLLOW ("follow seen by a running side").
     - None needed: the side waits three cycles with HOLD in view, far longer than proc_clk stays in such a HOLD. The exchange model assumes it (fault load-ignores-reset-view), and case 7 of the swath buffer testbench resets a side again 0 to 7 cycles after it has seen FOLLOW.
   * - M10
     - Side 0 sends row 0 and is reset before its free pointer has crossed. proc_clk enters FOLLOW with the crossing set to its old freed rows, 0, and counts each step to C as a dropped row, so row 0, which was sent, is counted in ROWS_DROPPED (fault follow-at-once). The freed rows also fall by one for a cycle when the new free pointer arrives in the cycle in which the reset is seen.
     - Fixed in release 1.2. The side's free pointer is kept through its reset and its crossing is not restarted by it, and proc_clk enters FOLLOW ten cycles after it first sees the reset, once the crossed pointer has caught up (*Units and internal interfaces*, Pointers). Release 1.1 counted 8 rows where the resets of case 8 of the swath buffer testbench skipped 4, and its lower free pointer fell from 32 to 31 and from 34 to 33. FOLLOW no longer needs to last five cycles, which release 1.1 relied on so that the crossing passed a row freed just before the reset.

M1, M2, M4, M5, M8 and M10 are fixed in the design. M6 is an assumption of *Link and packet formats*, and M7 a rule of the host tool.

Limits of the replay rule
-------------------------

The rule cannot tell a retransmission from a new request that repeats the host's last sequence number, source port and payload CRC. Such a request is answered from the stored reply and not executed. This happens when a restarted tool on a fixed port repeats the last request of its previous session, when a tool reuses a sequence number for a repeated pulse write (fault tool-repeats-request shows the tool taking the old reply), and in 1 of 65,536 cases when a different payload has the same CRC-16. A duplicate delivered after the host's next request executes again (M6). When the host address moves to another machine and back while the old host still has a request in flight, that request can execute twice (fault peer-hands-back). After a handover the old host's retransmissions are answered only until the new host's first request replaces the stored entry, so a tool confirms a handover by reading HOST_IP, which any sender may read.

Planted faults
--------------

``make model`` also runs each fault below on a copy of its model made with ``sed`` in ``build/model/fault/``, and fails unless the checker reports the listed error. The faults run on one thread, so the first error found is always the same one, and without their covers, because rumur checks liveness only once every cover has been hit. An edit that no longer applies, a clean run or a time-out fails the target. The check of M10 is part of the exchange model, and the fault follow-at-once must make it fail.

.. list-table:: Planted faults
   :header-rows: 1

   * - fault
     - model
     - change
     - error reported
   * - owner-no-wait
     - swath_order
     - the owner never waits for its neighbour
     - seam zones from a partly written halo
   * - owner-waits-for-halo
     - swath_order
     - the engine waits for an entry with data (M1)
     - liveness "swath completes once disturbances end" violated
   * - filled-row-no-head
     - swath_order
     - a filled row writes no head word (A3)
     - seam degraded while its neighbor was live
   * - halo-tag-ignored
     - swath_order
     - the owner takes any written entry of the slot
     - seam zones from the halo of another row
   * - free-check-one-side
     - swath_order
     - the start limit follows the higher free pointer
     - slot written while its old row may still be read
   * - floor-counts-lost
     - swath_order
     - L counts lost resamplers (A6, A7)
     - deadlock
   * - live-drops-mid-row
     - swath_order
     - live falls with the link, even with a computed row in the along pass
     - seam zones from a partly written halo
   * - completion-kept-at-follow
     - swath_exchange
     - the side's copy of C survives FOLLOW (M2)
     - side loaded a value proc_clk does not hold
   * - hold-keeps-stepping
     - swath_exchange
     - the crossing steps in HOLD
     - side loaded a value proc_clk does not hold
   * - load-ignores-reset-view
     - swath_exchange
     - the side loads while proc_clk may see it in reset (M9)
     - follow seen by a running side
   * - publish-before-landing
     - swath_pipeline
     - a row is published the cycle after its flags, without write_idle
     - row sent with a stale column
   * - owner-wait-off-by-one
     - swath_pipeline
     - the owner waits only while the neighbour's next_row is below r
     - seam zones from a partly written halo
   * - next-row-unblocked
     - swath_pipeline
     - the next row's writes leave before the row is published
     - write carries the slot of another row
   * - pipeline-halo-tag-ignored
     - swath_pipeline
     - the engine starts on any written entry of the slot
     - seam zones from the halo of another row
   * - key-sequence-only
     - host_replay
     - replay key of the sequence number alone (M8)
     - stored reply sent for a different request
   * - key-without-source
     - host_replay
     - replay key without the source address (M4)
     - stored reply sent for a different request
   * - key-for-current-host
     - host_replay
     - replay only for requests from the current host (M4)
     - stored reply sent for a different request
   * - clear-after-store
     - host_replay
     - a host-address write clears the entry after storing its reply (M5)
     - write executed twice
   * - reply-by-sequence
     - host_replay
     - the tool matches replies by sequence number (M7)
     - reply taken for another request
   * - network-reorders
     - host_replay
     - the device takes the tool's newest datagram first (M6)
     - write executed twice
   * - tool-repeats-request
     - host_replay
     - the tool may repeat an earlier request exactly
     - reply taken for another request
   * - peer-hands-back
     - host_replay
     - the peer may hand the host address back
     - write executed twice
   * - follow-at-once
     - swath_exchange
     - proc_clk enters FOLLOW as soon as it sees the side resetting (M10)
     - rows sent counted as dropped
   * - follow-before-step
     - swath_exchange
     - proc_clk enters FOLLOW from COPY while a step of the side's free pointer is still to come (*Interface*, Resets)
     - rows sent counted as dropped
   * - step-cut-by-reset
     - swath_exchange
     - the side's reset clears the flag of its closing edge, so the free pointer does not step (*Interface*, Resets)
     - rows sent counted as dropped
   * - free-cleared-by-reset
     - swath_exchange
     - the side's reset clears its free pointer
     - free pointer moved back
   * - reply-cleared-by-own-reset
     - host_replay
     - the port's own reset clears the stored entry (D1)
     - write executed twice
   * - go-kept-by-own-reset
     - host_replay
     - the eth resets leave eth_reset_go set
     - port reset twice for one request
   * - bit-kept-by-own-reset
     - host_replay
     - SOFT_RESET bit 5 is still set when the engine samples it after the port's own reset
     - port reset twice for one request
   * - bit-kept-by-other-reset
     - host_replay
     - an eth_tx reset of another cause leaves SOFT_RESET bit 5 set (*Host port*, Eth reset)
     - port reset twice for one request
   * - store-kept-by-proc-reset
     - host_replay
     - a proc_clk reset keeps the stored entry
     - stored reply for a write that a reset undid

Tests
-----

Each counterexample in the design as built gives a case of the swath buffer testbench. Every load there is checked against the value that proc_clk holds in HOLD and against the side's free pointer before its reset, a loaded side must never see FOLLOW, and the lower free pointer must never fall within a swath.

#. Case 7 resets the left side again 0 to 7 cycles after it has seen FOLLOW, eight times in one swath. The side resumes to the end of the swath, and ROWS_DROPPED_L equals the rows skipped (M9).
#. Case 8 resets the right side 0 to 7 cycles after a row is freed, and once more in the last tx_clk cycle before F steps, at each of eight phases of tx_clk against proc_clk. The side resumes to the end of the swath, ROWS_DROPPED_R must equal the rows skipped, and the lower free pointer must not fall (M10).
#. Case 9 covers a window that the exchange model cannot show, because it has no packets. It resets the left side 0 to 7 tx_clk cycles after the closing edge of a row, and 1 to 3 cycles before it, once per row over 24 rows. The testbench captures the lanes and requires ROWS_DROPPED_L to equal the rows whose packets are not complete on all eight lanes (*Interface*, Resets).

The resampler unit cases of a short loss and of a loss past the tag's wrap, and case ``drop_non_owner``, cover the halo rules of the row model, and the host port's unit tests and case ``host_replay`` cover M4, M5 and M8.

Running
-------

``make model`` needs rumur and a C compiler on the path. It writes the checker sources, binaries and logs to ``build/model/`` and the planted faults to ``build/model/fault/``. A model passes when its checker exits with status zero within ``MURPHI_TIME`` (300 s) and its log has the "No error found" line and a state count. The models run on ``MURPHI_THREADS`` threads (3). The target is not run in CI and takes about nine minutes in all, of which the faults take three. One model is run with ``make build/model/swath_order.pass``.
