Clock-domain crossings
======================

Every signal that passes from one clock domain to another passes a synchronizer of the crossing library (``rtl/lib``) or of the I/O and clock layer (``rtl/io``). Pixel data crosses in three places: the sixteen line FIFOs from the receive clocks into proc_clk, the position word FIFO from pos_clk into proc_clk, and the swath buffer, whose block RAMs are written in proc_clk and read in the transmit clocks. The row pointers, the link status, the register accesses and the resets cross as levels, events, Gray-coded pointers and handshakes. The domains are those of *Clocks and resets*, with the PLL LOCK outputs and the pins as one asynchronous source.

Synchronizers
-------------

.. list-table:: Synchronizer kinds
   :header-rows: 1
   :widths: 14 18 34 20 14

   * - kind
     - modules
     - rule at the source
     - structure required
     - bound
   * - two-flop level
     - sync_bit, io_bit_sync
     - each bit is a level that lasts at least two destination cycles, or a bit that is acted on alone
     - one source flop per bit, and the first stage feeds only the second
     - dst
   * - toggle event
     - sync_pulse, io_clock_monitor
     - events at least three destination cycles apart
     - as for a level
     - dst
   * - Gray pointer
     - sync_gray, async_fifo
     - the pointer moves by at most one per source cycle, except in reset or while held
     - as for a level, from the Gray register
     - min(src, dst)
   * - dual-clock FIFO
     - async_fifo
     - a word is written a cycle before the pointer that publishes it
     - pointers as above, and the memory word is the held payload
     - min(src, dst)
   * - handshake with held payload
     - sync_handshake, tx_side, lane_framer, swath_buffer_bank
     - the payload stays still from before its qualifier rises until after the destination has taken it
     - the capture register loads on a condition, unless it reads a memory word, which is then the held payload
     - 2 dst
   * - reset synchronizer
     - io_reset_sync, reset_sync
     - asynchronous assertion, release through two flops of the destination clock
     - the source reaches only asynchronous pins, of a chain of at least two flops
     - dst
   * - quasi-static with a change event
     - io_delay_control, io_edge_start
     - the value changes rarely, and the destination acts only after an event (two equal samples, a step of the start-up sequence)
     - a register with a load condition, a plain two-flop sample, or an asynchronous input of an I/O primitive
     - per crossing

In the bound column, src and dst are the periods of the source and destination clocks. A bound limits the routed delay from the launching flop to the first capturing flop, clock-to-output and setup included.

Crossings
---------

Each row of the crossing table is one synchronizer, or one family of synchronizers built by a generate loop, in one direction. The ``instance`` column gives the hierarchical path in the flattened design, where ``*`` stands for any text. The patterns that select the capture and launch flops of each row are in ``constr/crossings.tsv``, and the clock domains with their netlist sources and routed clock nets in ``constr/crossing_domains.tsv``.

.. include:: crossings_table.rst

Bounds
------

A Gray pointer that moves by at most one per source cycle changes one bit per source period. If every bit reaches its first capture flop within the shorter of the two periods, no destination edge can see two changes in flight, so the pointer that is seen is either the old or the new value and is at most one destination cycle old. The time base, the FIFO pointers and the row pointers all use min(src, dst). For the pointers of the position word FIFO that is 5 ns, and for every other pointer 8 ns.

A held payload is loaded at a source edge no later than the edge that raises its qualifier. The qualifier passes two flops of the destination clock, and the capture register loads on the edge after the second, so at least two destination periods pass between the payload change and its capture. The sync_handshake payload has one source cycle more, because the request rises a cycle after the payload is loaded. A line FIFO word is written a cycle before the pointer that publishes it and read at least two destination cycles after that pointer reaches the first synchronizer stage, so the FIFO row takes the tighter bound of its pointer. The row flags and pixels of the swath buffer are written before the row is published and read only after the completion pointer has passed the completion counter (three proc_clk cycles), its crossed copy and its own synchronizer, so 2 dst is a conservative bound for them.

A reset synchronizer asserts asynchronously and releases through its own two flops, so no delay can make a metastable release reach the domain. The bound of one destination period keeps the reset figures of *Clocks and resets* (release two cycles after the last source ends) exact to one cycle.

The start-up sequence changes STOP and the divider resets in steps of four osc_clk cycles, and each control must settle within its step (160 ns). The input delay controller sends one-cycle LOADN and MOVE pulses at most every second osc_clk cycle, so each pulse must arrive within one oscillator period (40 ns). A tap request is taken after two successive equal samples. A mixed value can pass that filter only if two bits arrive more than about one oscillator period apart, so every bit must arrive within 40 ns.

Each clock pair that has a crossing has the bound of its tightest row, listed in the table of pairs above. The routed-delay check judges each pair by that bound.

Clock domains in the netlist
----------------------------

A flop's domain is found by tracing the net on its clock pin backwards through wires, buffers, DCCA and ECLKSYNCB cells to the first clock source: a pin, a PLL output or a CLKDIVF output. Each source belongs to exactly one domain of the domain table, and a clock that comes through any other logic fails the check. A clock net that is also used as data fails it as well.

The ECP5 primitives are placed in domains by their clock pins. IDDRX1F and IDDRX2F outputs are launched, and ODDRX1F and ODDRX2F inputs captured, by SCLK, and their RST is an asynchronous input in the SCLK domain, as nextpnr times it. The LOADN, MOVE and DIRECTION inputs of a DELAYF belong to the SCLK domain of the input cell that its output feeds. STOP of an ECLKSYNCB and RST of a CLKDIVF belong to the domain of their input clock. The ports of a DP16KD belong to CLKA and CLKB, and a block written on one port and read on the other in another clock is a crossing from the writing port to the reading port. The PLL LOCK outputs and every pin that reaches fabric logic directly belong to the asynchronous source. Pad inputs of input cells, and pad outputs, belong to the external interface budgets of *I/O timing* and are not crossings.

Structural check
----------------

``make crossings`` elaborates the whole design from ``rtl/lib``, ``rtl/io``, ``rtl/core``, ``rtl/host`` and ``rtl/top`` with read_slang, flattened and without any optimization, so that logic behind a tied-off port still counts. The ECP5 primitives are black boxes, taken from the Yosys ECP5 library. From every capture point (a flop input, a memory write port, a clocked memory read port or a primitive input), the check traces the input cone back through logic to its launch points (flops, memory contents, primitive outputs and pins). A launch point in another domain makes a crossing, and the crossings are grouped by capture register, source domain and pin class (data or asynchronous). A MULT18X18D is accepted only with its A and B inputs and its output registered on CLK0, as ``dsp_multiply`` builds it, so that its inputs are capture points and its products launch points in the domain of CLK0.

Each group must match a row whose source and destination domains cover the pair, whose capture pattern names the capture register and whose launch patterns name every launching register. A group that matches no row fails as unlisted, and a row that matches no group fails as unused. The rules of the row's kind are then applied:

.. list-table:: Structural rules
   :header-rows: 1

   * - violation
     - rule
   * - unlisted
     - a crossing that no row lists
   * - unused
     - a row that lists no crossing of the design
   * - logic
     - a level, toggle, Gray or FIFO pointer bit that is fed through logic by more than one source bit, or by sources in more than one other domain
   * - fanout
     - a first synchronizer stage that feeds anything other than one second-stage flop
   * - hold
     - a held payload or quasi-static register that loads a register of another domain on every cycle
   * - async_pin
     - an asynchronous set or reset driven from another domain outside a reset synchronizer
   * - reset_data
     - a reset synchronizer that takes its source on a data pin
   * - reset_chain
     - a reset synchronizer that is not one chain of at least two flops, each loading a constant or the stage before it

The listing of every crossing group with its row is written to ``build/crossings/crossings.tsv``. The check takes about 40 s and can run in CI. ``make crossings`` also fails when ``crossings_table.rst`` differs from what the tables give (``make crossings-table`` rewrites it).

Routed-delay check
------------------

The place-and-route script runs nextpnr-ecp5 with ``--report`` and ``--detailed-timing-report``. The detailed section lists every net that reaches a timing endpoint, with the latest arrival at each endpoint for each pair of launching and capturing clocks, clock-to-output, logic and routing included. The check maps each clock net to a domain through the routed clock net column of the domain table and skips endpoints within one domain and output pads. Every endpoint reached from another domain must pass three tests:

* at least one row of the crossing table covers its pair of domains,
* it is a capture register of one of those rows. Flops are matched by the instance and capture patterns, without the index that synthesis drops from a flop's name, and I/O cells and renamed flops by the routed names of the row. A capture that is a pin of a block, such as a RAM's read data, is matched with its pin name,
* its arrival plus the largest setup time found in the report's critical paths is within the bound of each row that owns it.

nextpnr gives an endpoint one arrival for each launching clock but names only the first launch of the net. An endpoint with more than one arrival, such as a first stage behind a synchronous clear from its own domain, is therefore judged with its launch left open: it must be a capture of a row into its domain, and every one of its arrivals is held to the tightest bound of those rows over their source domains. The summary marks such rows with "launch not named".

Every row whose ``timing`` column is ``path`` must own at least one routed endpoint, so a synchronizer stage that synthesis renamed or removed fails as "unrouted" as well as "unmatched". A row is ``memory`` when its word passes through a RAM, whose write and read nextpnr does not join into one path (``row_pixels``, ``row_flags``, ``host_frame_descriptor`` and ``host_frame_bytes``), and ``untimed`` when nextpnr gives its source pin no timing arc (``pll_lock``). Such a row must own no routed endpoint. The worst path of each clock pair in the ``critical_paths`` section must also appear among the detailed endpoints, which guards against a short detailed section.

Any other outcome fails, and so does a report without either section, an endpoint without its clock event or a numeric delay pair, a clock net that no domain lists, a report without a setup step or one with no cross-domain endpoint. A report of an out-of-context unit run names its cells from the unit's top level, and ``--prefix`` adds the unit's instance path (``core.buffer.``) before matching. Only the rows under that prefix must then own a routed endpoint. The full place-and-route target calls ``$(call crossings_routed,REPORT,FOLDER)`` on each seed, and ``make crossings-routed CROSSINGS_REPORT=...`` runs the check alone. The summary gives, for each row, the number of endpoints, its worst pair, bound, arrival and endpoint, and goes to ``crossings_routed.tsv`` in the given folder.

A write into a block RAM and its read on the other port are not one routed path, so the pixels of the swath buffer, and the words of any FIFO that synthesis places in block RAM, are bounded only by their pointers and qualifiers, which are routed paths. The same holds for distributed RAM: on netlist Z20 the detailed report shows no arrival from proc_clk at the flag registers read from the swath buffer's flag tables, nor from eth_rx_clk at the engine's descriptor registers, so nextpnr does not time a distributed RAM from its write clock to its read data.

Results
-------

The structural check was run with the register bus tied off at the top level, and with the earlier resamplers, which still publish 24-bit rows. The host port is not yet part of the top level, so its crossings are not in the table. The check finds 392 crossing groups in the 32 rows and passes. The FOLLOW and HOLD levels of each side are registered in proc_clk before ``control_sync``, so no synchronizer takes a decode of a state register. With the old decode put back into a copy of the buffer, the check fails on ``control_sync`` of both sides, and the crossing check's own cases include a decoded state (``crossing_logic``).

Two Gray sources move by more than one step, and both do so only under the ``src_hold`` input of their sync_gray, which restarts the crossing so that the far end shows no valid value until the new value is in the Gray register. The crossed completion pointer returns to zero at swath start and steps back to the freed rows when its side enters FOLLOW (``crossing`` in ``swath_buffer``). The free pointer of a transmit side jumps when the side loads it from the crossed completion pointer (``free_hold`` of ``tx_side``, high in the cycle after the load). Whether each source otherwise moves by one is left to the unit testbenches, as the limits below say. The swath buffer's unit testbench runs without the random synchronizer delay of sync_bit (``CDC_RANDOM_DELAY``).

The routed-delay check in its earlier form, which read only the worst path of each clock pair, was run on its own cases, on the out-of-context runs of regbank and swath_buffer and on the I/O ring run. The unit runs passed with ``--prefix core.registers.`` and ``--prefix core.buffer.``:

.. list-table:: Routed-delay check of the unit runs
   :header-rows: 1

   * - run
     - clock pairs
     - worst path, ns
     - tightest bound, ns
   * - regbank
     - 10
     - 1.451 (pos_clk to proc_clk, register_result)
     - 5.0
   * - swath_buffer, seeds 1 to 4
     - 4
     - 1.183 (tx_clk[1] to proc_clk, free, seed 3)
     - 8.0

The I/O ring has its own top level, so its names and some of its pairs do not belong to the design, and the check fails on it as it should. The check of every endpoint was first run on the six seeds of netlist Z20, each with 1,547 cross-domain endpoint arrivals, and passed on all of them once the routed name of ``register_address`` was added: synthesis names the first stage of the address of the transmit sides' register accesses after the lanes' ``stat_addr``, which it drives, and the earlier check never saw that path. The results of each full run are in its run record.

Limits
------

* The structural check reads the elaborated RTL, not the synthesized netlist. A flop that synthesis duplicates or merges is checked as written.
* Whether a Gray source moves by one, whether events are far enough apart and whether a payload is held are properties of the source logic, left to the unit testbenches of the library and to the top-level testbench. A binary count passed through a level row passes the structural check.
* The launch of an endpoint with several arrivals is not named in the report, so each of its arrivals, the one from its own domain included, is held to a crossing bound. This is stricter than needed and has not failed a run.
* The largest setup time of the report is added to every arrival, where each capture has its own.
* Endpoint names in the routed report come from synthesis, and a flop named after a net outside its synchronizer (such as a reset synchronizer's last stage, named after the reset it drives) needs a routed name in its row.
* Transfers inside IDDRX2F and ODDRX2F between the edge clock and the word clock are not crossings of this table, as *Clocks and resets* explains.
