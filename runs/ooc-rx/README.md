# Receive units, out of context

`make ooc-rx` synthesizes each receive unit with Yosys (read_slang, `synth_ecp5` with its default wide-LUT
mapping) and places and routes it with nextpnr-ecp5 `--85k --package CABGA756 --speed 8 --out-of-context
--placer static`, seeds 1 to 4 side by side. `flow/ooc/rx_clocks.py` constrains every clock a third above its
running frequency: rx_clk 167 MHz, pos_clk 267 MHz, proc_clk 150 MHz. `flow/ooc/rx_summary.py` prints Fmax
per clock and the cell use, and fails on a missed target or a missing report. The counter unit is run the same
way, with the receive clocks of both sides (rx_clk[0] and rx_clk[1]) at 167 MHz.

## Results

These tables are those of the area cut below. The figures at commit f36731b are in *Receive side and counter unit
at commit f36731b*; the position rows are from an earlier run, and the current position figures are in
`runs/ooc-position`.

| unit | clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| link_rx | rx_clk | 167 | 260.7 | 263.6 | 261.1 | 272.1 |
| link_rx_side | rx_clk | 167 | 184.0 | 175.3 | 176.2 | 177.7 |
| link_rx_side | proc_clk | 150 | 235.3 | 231.4 | 232.4 | 240.4 |
| counter_unit | proc_clk | 150 | 185.9 | 185.4 | 178.8 | 181.7 |
| counter_unit | rx_clk[0] | 167 | 274.9 | 363.8 | 287.2 | 329.8 |
| counter_unit | rx_clk[1] | 167 | 316.4 | 316.0 | 347.3 | 316.7 |
| pos_rx | pos_clk | 267 | 320.7 | 349.4 | 329.9 | 326.1 |
| pos_link | pos_clk | 267 | 301.7 | 290.1 | 314.2 | 296.6 |
| pos_link | proc_clk | 150 | 302.3 | 312.6 | 306.8 | 311.6 |
| pos_interp | proc_clk | 150 | 142.4 | 137.6 | 137.3 | 139.7 |

| unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| link_rx | 283 | 147 | 0 | 0 | 0 |
| link_rx_side (8 receivers, 8 line FIFOs) | 3,879 | 3,145 | 0 | 8 | 0 |
| counter_unit (both sides) | 438 | 442 | 0 | 1 | 0 |
| pos_rx | 494 | 486 | 0 | 0 | 0 |
| pos_link | 801 | 884 | 18 | 0 | 0 |
| pos_interp | 6,997 | 2,987 | 248 | 0 | 3 |

TRELLIS_COMB counts LUT4 and carry cells and the LUTs that hold distributed RAM. The cell counts are the same on
every seed.

## Receive side and counter unit at commit f36731b

`flow/ooc/rx_units.sh` run alone for link_rx_side and counter_unit, seeds 1 to 4 side by side, with the carry chain
flow and `dfflegalize -minsrst 8` of *Resources and area* and the line FIFO output stage (`async_fifo` with
`OUTPUT_STAGE`). The other units of `make ooc-rx` did not change and were not run again.

| unit | clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| link_rx_side | rx_clk | 167 | 179.4 | 181.0 | 183.6 | 187.5 |
| link_rx_side | proc_clk | 150 | 178.5 | 176.4 | 188.7 | 172.6 |
| counter_unit | proc_clk | 150 | 185.8 | 185.9 | 186.0 | 185.8 |
| counter_unit | rx_clk[0] | 167 | 316.2 | 297.4 | 296.9 | 274.3 |
| counter_unit | rx_clk[1] | 167 | 278.6 | 282.8 | 322.6 | 330.8 |

| unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| link_rx_side (8 receivers, 8 line FIFOs) | 3,662 | 3,299 | 0 | 8 | 0 |
| counter_unit (both sides) | 422 | 442 | 0 | 1 | 0 |

The receive side is within its budget of 4,000 on every seed. The counter unit belongs to the register bus
budget with the register bank (`runs/ooc-core`).

## Area cut of the receive side

A receive side took 6,616 TRELLIS_COMB against its budget of 4,000. Yosys `stat` of the side before the cut
(hierarchy kept) put 1,600 LUT4, 664 PFUMX and 82 L6MUX21 in the side itself, which is the 40-way read of the
32-bit counters into eight registered words, and 512 of the 888 CCU2C in the 32 counters of 32 bits. Eight
sync_pulse crossings, each with its own reset bridge, carried the overflow events into proc_clk.

The counters of each receiver are now 4 bits wide in rx_clk, without reset, and the counter unit keeps the 32-bit
counts in block RAM in proc_clk (*Units and internal interfaces*, Link counters, derives the width). The side
answers the unit with one 20-bit word per link, the four counters and the bit offset, picked from eight and registered. The
overflow crossings are gone, because the unit sees the overflows in its scan. The 11-bit free-space subtraction
ahead of the room check became a compare of the FIFO level with 893, the same rule. Each FIFO pointer keeps its
count one ahead in a register, so one incrementer serves the count and its Gray step. The gearbox word, the CRC,
the line number and the FIFO word carry no reset, and their enables no longer pass through the mode and verdict
decisions.

| link_rx_side | before | after |
|---|---|---|
| Yosys LUT4, CCU2C, PFUMX | 3,902, 888, 585 | 3,029, 296, 500 |
| TRELLIS_COMB | 6,616 | 3,879 |
| TRELLIS_FF | 4,400 | 3,145 |
| rx_clk, seeds 1 to 4 | 191.6 to 207.0 | 175.3 to 184.0 |
| proc_clk, seeds 1 to 4 | 214.1 to 230.1 | 231.4 to 240.4 |

The room check now limits rx_clk, through the level subtraction and the compare, two carry chains:

```
Info: Max frequency for clock   'rx_clk': 175.25 MHz (PASS at 167.00 MHz)
clk-to-q  0.40  0.40 Source beamlet[5].line_fifo.read_count_seen_TRELLIS_FF_Q.Q
```

The counter unit's proc_clk figure is set by the clock-to-output of its block RAM, which has no output
register, into the register that follows it (4.26 ns of 5.59 ns on seed 3). A first version with a RAM, an
adder and a sequencer per side took 511 TRELLIS_COMB, 633 flip-flops and two DP16KD. Both sides now share
the RAM, the sequencer and the adder, which gives 438, 442 and one. The unit belongs to the budget of the
register bus, counters and link health (2,200), from which the register bank loses its two receive
handshakes and its 16 overflow counters of 32 bits.

`make unit-rx` could not be run whole, because the lint of pos_interp stops on modules of the position work
that its rule does not list. The receive testbenches were run by their own commands: tb_link_rx 211 checks,
tb_link_rx_side 84, tb_counter_unit 35, and the library FIFO testbench 147 in each clock order, all passed.
tb_counter_unit measures 417 rx_clk cycles at most between two reads of a link.
Each receive testbench failed on its planted fault: tb_link_rx 39 checks with lock after two good lines,
tb_link_rx_side 8 with the bit offset zeroed in the scan word, and tb_counter_unit 24 with a difference that
drops the wrap of a narrow counter. A copy of link_rx whose narrow counters restart at zero on a receive reset
fails tb_link_rx on 86 checks and tb_link_rx_side on 8, where the counts run 10 or 11 lines ahead of their events
after the reset. No run of the whole design was made, so the pick of count_data in the
register bank and the routing to it are not timed.

## First run and fixes

The first placement missed every target (seed 1):

```
ERROR: Max frequency for clock 'rx_clk': 120.73 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'pos_clk': 214.68 MHz (FAIL at 267.02 MHz)
ERROR: Max frequency for clock 'proc_clk': 96.62 MHz (FAIL at 150.01 MHz)
```

In link_rx the bit offset reported in the status was computed with a multiply and a modulo 10 in the accept
path. It is now a 20-entry table. The slot comparisons of the line parser were then replaced by decode flags
registered a cycle after the slot moves, and the line verdict was moved a cycle after the last CRC word.
Words are at least two cycles apart, so neither change alters behaviour.

In pos_rx the 32-bit counters sat behind the verdict logic. Every counter now advances by one per cycle at
most and is split into halves, the upper half taking a carry found a cycle earlier, so the 32-bit value still
changes in one step. A counter gap is counted one missed sample per cycle. The window capture is driven by a
registered snap flag, the sample word has no clock enable, the CRC runs four bits per cycle, and the 32-bit
advance and the final compare are pipelined. The check now takes 13 of the 20 cycles of a sample period.

pos_interp was restructured several times: one probe of the binary search every two cycles with the read
registered, operands of the multiplier only from registers, the reciprocal table registered, the history
written a cycle after a commit, a gap index stored with each history entry, negations registered before the
additions, the divider's ceiling in its own step, and a one-hot step counter. Wide-LUT mapping was kept,
because `-nowidelut` gave 120.9 MHz against 131.8 MHz on the same source.

| unit | clock | first run | now (seed 1) |
|---|---|---|---|
| link_rx | rx_clk | 120.7 | 236.7 |
| pos_rx | pos_clk | 214.7 | 249.5 |
| pos_interp | proc_clk | 96.6 | 144.0 |
| link_rx_side | rx_clk | 100.8 | 126.7 |
| link_rx_side | proc_clk | 132.5 | 138.8 |
| pos_link | pos_clk | 184.3 | 209.4 |

## Receiver side and position link

The first fixes left link_rx_side at 126.7 to 137.3 MHz on rx_clk and 138.8 to 143.6 MHz on proc_clk, pos_link
at 189.9 to 209.9 MHz on pos_clk, and pos_rx at 249.5 MHz on seed 1. A lone link_rx met its target, so the
receiver logic itself was short enough. Its control paths were pulled apart in link_rx_side, where eight
receivers share one counter read mux:

```
ERROR: Max frequency for clock   'rx_clk': 126.73 MHz (FAIL at 167.00 MHz)
clk-to-q 0.40 0.40 Source beamlet[5].receiver.sync_seen_TRELLIS_FF_Q_1.Q
routing  2.14 5.00 Net beamlet[5].receiver.accept (56,56) -> (28,65)
1.29 ns logic, 6.60 ns routing
```

The 32-bit counters of each receiver were enabled straight from the line verdict and the gap check, and
the counters sat next to the 40-way read select in the middle of the side. Each receiver now raises a
registered event and its counters take it a cycle later. The SYNC search registers the candidate and its
phase, the hunt step no longer holds priority over the verdict (a verdict is raised only at slot 131 outside
the hunt), and the line room check is registered. The counter read registers one word per beamlet and picks
the beamlet after the register with the address of the cycle before, so stat_data still follows stat_addr
by one cycle, and its eight-way pick is timed in the path to the register bus capture flop, outside this
run.

In the library FIFO the synchronized far pointer was decoded, subtracted and compared in the cycle that
enabled the memory. The write side now compares Gray codes into a registered full flag, one count ahead when
a word goes in, and writes the memory a cycle after the word is accepted from registered address, data and
enable. The Gray pointer trails that write by a cycle, as before. The read side registers its word-waiting
flag the same way. The port list, the first-word-fall-through head and the reset exchange are unchanged,
and the FIFO still holds its depth plus the head word. Two latencies grow: a word reaches the read side one
write cycle and one read cycle later than before, and room freed by a read reaches wr_full and wr_level a
write cycle later. The line receiver sees the room of its FIFO a cycle later still, and the one word of
margin in fifo_free then covers the trailer of the previous line.

pos_rx computed snap from the next count through its decrement. Because snap is exactly a count of zero and
the hold of a failed trial comes while the count is 7, snap now follows a count of one. The CRC compare is
split into two registered bytes ahead of the verdict, which keeps the verdict 13 cycles after the window.
The locked outputs of both receivers come from bit 1 of the mode, the only mode with that bit set, so the
link state crosses from one flop.

| unit | clock | target | before, seeds 1 to 4 | after, seeds 1 to 4 |
|---|---|---|---|---|
| link_rx_side | rx_clk | 167 | 126.7 to 137.3 | 191.6 to 207.0 |
| link_rx_side | proc_clk | 150 | 138.8 to 143.6 | 214.1 to 230.1 |
| pos_link | pos_clk | 267 | 189.9 to 209.9 | 290.1 to 314.2 |
| pos_rx | pos_clk | 267 | 249.5 to 301.7 | 320.7 to 349.4 |
| link_rx | rx_clk | 167 | 211.1 to 236.7 | 252.0 to 269.8 |

The stamps are taken in the same cycle as before, and `make unit-rx` reports the same line and sample stamp
latencies (-3 to -2 and -4 to -3 proc_clk cycles) with 2,434 checks passed. `make unit` passes 1,029 checks.
Externally the receivers differ only in the following: the four counters of each line receiver advance a
cycle after their event, and a line whose SYNC meets a FIFO within a few words of the line size can be taken or refused
differently, because the room is seen at another cycle.

The limiting paths of link_rx_side are now the room arithmetic and the write decision of a receiver on
rx_clk and the word-waiting loop of a FIFO on proc_clk. On pos_link they are the time base decode inside
sync_gray (16 bits in four LUT levels) and the sample write of the receiver:

```
Info: Max frequency for clock   'rx_clk': 196.23 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'pos_clk': 301.66 MHz (PASS at 267.02 MHz)
clk-to-q 0.40 0.40 Source time_base.view.stage_TRELLIS_FF_Q_17.Q
setup    0.00 3.32 Source time_base.dst_value_TRELLIS_FF_Q_1.M
0.96 ns logic, 2.35 ns routing
```

pos_link is sensitive to placement. Earlier versions in this round, which differed in small details of
pos_rx or the FIFO, missed 267 MHz on one to three of seeds 1 to 4 by up to 17 MHz, each time on the
sync_gray decode.

LUT use grew by 740 cells in link_rx_side, mostly the Gray count registers and compares of the eight FIFOs
and the per-beamlet read words.

## What still misses

pos_interp misses on control paths of its sequential arithmetic and on the search compare; routing takes
about two thirds of each path. At the running clock of 112.5 MHz every seed has at least 14 % slack. Its cell
use is about three times the requirement's estimate of 2,200 LUTs, mostly the 64-entry history in distributed
RAM with three read ports for the time stamps and two for the positions. Its figures above are from the
working tree of this run and were not part of the receiver changes.

No run of the whole design was made, so none of these figures includes the routing to the pins or to the
other units. The final pick of the counter read is timed only in such a run.
