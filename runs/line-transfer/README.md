# Registered line FIFO transfer

On netlist Z8 of the sixth round (`runs/full-sixth`) two seeds were held by the read handshake between a line
FIFO and its resampler intake. The intake decided the FIFO read from the FIFO's word and its own line state, and
the read went straight into the FIFO's fetch logic, in one proc_clk cycle across the strip:

| seed | proc_clk | path | logic, routing (ns) |
|---|---|---|---|
| 4 | 99.3 MHz | a line FIFO's restart handshake through the intake's header take to `query_stamp` | 1.12, 8.95 |
| 5 | 98.3 MHz | the intake's `awaiting_answer` through the header take to the line FIFO's `word_waiting` | 1.78, 8.39 |

A sender beside each FIFO now reads it and passes each word through its own output register to a landing
register in the intake, and the intake returns `header_taken` the same way (*Correction and resampler*, Line
FIFO transfer). Only a header can wait in the intake, so the sender holds one credit, for headers, and the
intake needs no queue. A credit for every word was measured first: a queue of eight words in distributed RAM,
with its landing registers, pointers and credit pulse, synthesized alone with the flow's mapping and packed by
nextpnr-ecp5 out of context, took 60 TRELLIS_COMB, some 960 for the sixteen strips against the 220 that the
whole design had left under its 56,000.

## Area

`make pack-check` on the whole design:

| | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| before (commit 0fabd1d) | 55,780 | 55,398 | 829 | 181 | 100 |
| after (commit 25f7a70) | 55,953 | 56,102 | 829 | 181 | 100 |
| reset copies per end (commit a69e63b) | 55,904 | 56,134 | 829 | 181 | 100 |

```
TRELLIS_COMB     55904  budget   56000  within
DP16KD             181  budget     190  within
MULT18X18D         100  budget     156  within
```

Out of context, seed 1 of `flow/ooc/resampler.sh` and `flow/ooc/rx_units.sh` on the same tools, before and
after:

| unit | TRELLIS_COMB | TRELLIS_FF | clock | Fmax before | Fmax after |
|---|---|---|---|---|---|
| resampler | 1,992 to 1,967 | 2,133 to 2,155 | clk, 150 MHz target | 168.5 | 151.5 (seed 2: 168.8) |
| link_rx_side | 3,644 to 3,850 | 3,299 to 3,475 | proc_clk, 150 MHz target | 178.5 | 169.4 |
| link_rx_side | | | rx_clk, 167 MHz target | 174.2 | 186.3 |

The resampler's worst path on seed 1 after the change lies in the weight engine (`seams.weight_seen` to
`seams.largest`, 6.60 ns), not in the intake. The receive side's proc_clk path is now local to the sender,
from its landing register `taken_seen` through the send decision to the FIFO's `word_waiting` (5.90 ns). The
figures of the earlier record in `runs/ooc-rx` (3,879 cells, 235.3 MHz) were taken at another commit.

## Simulation

| check | result |
|---|---|
| `make sim-ci SIM_JOBS=4` | 35 cases pass bit-exactly, `position_drop` misses its latency check as listed |
| `position_drop`, worst row latency | 22.017 us on commit 0fabd1d, 22.193 us after, 1735 passed and 1 failed both times |
| line FIFO overflows | FIFO_OVERFLOWS_b zero on every beamlet in `velocity_plus5`, the five stagger cases and the long run |
| reset port check 10 | the intake took no word in reset; `reset_proc` watched it for 352 edges |
| `make sim-long` | 393,676 rows/s, 428.3 Mb/s per lane, 985 rows and 15,760 packets bit-exact, worst latency 8.759 us (8.743 before) |

```
case long_plus5: 393,676 rows/s and 428.3 Mb/s per lane over rows 246 to 738, 375,018 lines/s on beamlet 0
case long_plus5: 985 rows, 15760 packets, 15920 lines, 26633 samples, worst latency 8.759 us
rows complete 985, worst row latency 4.93 us, late rows 0 (0 allowed), packets aborted by a reset 0
```

The receive side's testbench now takes its words through eight resampler intakes. It resets both ends in
mid-traffic and releases them 1, 3 and 300 cycles apart in each order. With the sender's hold on the intake's
reset removed, the side released 300 cycles first sent words into the intake's reset, and every beamlet failed
that case with 156 format errors; the testbench counts them over the run, so the later cases failed as well (100
passed, 33 failed). With the hold, `make unit-rx` passes (665 checks). Removing the intake's hold instead left the test
passing, because both resets assert in the same cycle and the sender's hold alone covers every release order;
the intake's hold covers an assertion one cycle apart, which no test produces.

The resampler unit case `rate_wide` now measures 279 cycles for the largest row interval, against 277 on commit
0fabd1d and the limit of 280, with the same mean (270.0).

## Place and route

`flow/pnr.sh quick` (static placer, router2, timing allowed to fail) on the whole design, one seed at a time
beside other runs:

| netlist | seed | proc_clk | other clocks missed | worst proc_clk path | logic, routing (ns) |
|---|---|---|---|---|---|
| Z8 (`runs/full-sixth`) | 5 | 98.3 | eth_tx_clk | the intake's `awaiting_answer` through the header take to `word_waiting` | 1.78, 8.39 |
| commit 25f7a70 | 5 | 87.7 | rx_clk[1] 123.8 | `beamlet[6].resampler_b.local_reset` through the sequencer to `quotient` | 1.76, 9.65 |
| commit a69e63b | 5 | 91.9 | eth_tx_clk 121.2 | `beamlet[3].strip_reset_copy` through the sequencer to `quotient` (LSR) | 1.76, 9.12 |
| commit 25f7a70 | 1 | not routed | | router2 stopped by hand at iteration 85, overuse rising from 218 to 8,127 | |

No proc_clk path through the line FIFO's read logic or the intake's take is among the worst on either netlist.
On commit 25f7a70 the resampler's `local_reset` also drove the sender's landing register at the die edge, and
its first routing hop was 2.97 ns, so on commit a69e63b each end takes the other's reset from a copy of its own.
The worst path then starts at the strip's reset copy, which still drives the intake's copy for the sender, and
seed 5 is slower than on Z8. A reset path of this kind already set seed 2 of Z8 (99.1 MHz). Taking the intake's
copy from the region reset, as the sender's copy is, would leave the strip's reset inside the strip and would
change the release that the sender sees by one cycle, which the hold tolerates; it was not built or run. The
other seeds were not run, so proc_clk over the six seeds is not known for this change.
