# Relock during the hold at START

`swath_start_relock_hold` makes its settings active with a START of SWATH_ROWS 0 and then starts a swath of 40 rows
at POS_LATENCY +2700. The position link relocks 13 us before the swath's START and is lost again during the hold
at that START. On the RTL of commit ca2c4f2, where a run start waits for the lines of the run it pushes out, every
packet equals the model, and the Verilator run still failed the comparison on 17 checks:

```
FAIL swath 2 rows: beamlet 0: 1 rows filled although lines k-2 to k+2 lie in the link's history and it was not lost before they were written, rows [3]; row 3 filled at 127.324 us, 4.187 us after the history began with line #409, lines #409 to #413 taken up to 130.364 us
FAIL swath 2 rows: beamlet 1: 2 rows filled although lines k-2 to k+2 lie in the link's history and it was not lost before they were written, rows [2, 3]; row 2 filled at 127.342 us, 15.467 us after the history began with line #532, lines #532 to #536 taken up to 129.902 us
FAIL recovery: the recovery check covers one swath
758 passed, 17 failed
```

The emulated run failed `make model-test` as well. It filled row 0 of every beamlet at the loss that ends the
stimulus, so all 40 rows completed at 262.9 us, late by up to 144 us, and lane 8 held 40 rows.

## Cause

A bind module that printed the sequencer's hand-outs, its line-done pointer and every line tick of the
interpolator was compiled into a copy of the testbench for this run alone and is not kept. It gives this
sequence, with `frame_load` at 107.058 us:

| event | time (us) |
|---|---|
| `frame_load` of the swath's START | 107.058 |
| position link lost | 114.195 |
| position link locked again, relock wait begins | 118.498 |
| hold at START ends | 121.644 |
| first tick after the hold, y_now 3.78 (no row filled before the second) | 121.787 |
| second tick, y_now 4.78 | 122.507 |
| third tick, y_now 5.78 | 125.147 |
| fourth tick, y_now 6.78 | 127.875 |
| relock wait ends, the new run starts | 129.795 |

The lines that arrived during the hold wait in the line FIFOs. After it, every resampler has a query outstanding
whenever it may ask, and the interpolator answered 67 lines from 122.5 to 130.5 us, one per about 13 cycles. Each
resampler therefore gets an answer about every 200 cycles and takes its lines 1.6 to 1.9 us apart. Lines h to h + 4 of every history were answered from 122.0 to 131.4 us,
about 12 us after their stamps. y_now follows the stage, because it is placed as a line stamped in the tick's
request cycle, and it passed rows r + 2 before line h + 2 of the history reached the sequencer.

| beamlet | lines h to h + 4 | answered (us) | line h + 2 seen by the sequencer (us) |
|---|---|---|---|
| 0 | #409 to #413 | 123.635, 125.422, 127.155, 129.111, 131.351 | 127.209 |
| 1 | #532 to #536 | 123.315, 124.915, 126.693, 128.649, 130.960 | 126.747 |
| 2 | #500 to #504 | 123.422, 125.244, 126.924, 128.880, 131.173 | 126.978 |
| 3 | #110 to #114 | 121.991, 123.742, 125.529, 127.271, 129.227 | 125.582 |
| 4 | #370 to #374 | 122.382, 124.062, 125.813, 127.618, 129.591 | 125.867 |
| 5 | #286 to #290 | 122.889, 124.489, 126.231, 128.187, 130.409 | 126.284 |
| 6 | #858 to #862 | 122.142, 123.849, 125.635, 127.387, 129.342 | 125.689 |
| 7 | #721 to #725 | 123.209, 125.022, 126.809, 128.764, 131.067 | 126.862 |
| 8 | #232 to #236 | 123.102, 124.702, 126.462, 128.418, 130.747 | 126.515 |
| 9 | #427 to #431 | 122.275, 124.169, 125.920, 127.733, 129.698 | 125.973 |
| 10 | #631 to #635 | 122.755, 124.595, 126.347, 128.302, 130.640 | 126.400 |
| 11 | #21 to #25 | 122.098, 123.955, 125.680, 127.502, 129.458 | 125.733 |
| 12 | #8 to #12 | 122.995, 124.809, 126.578, 128.533, 130.853 | 126.631 |
| 13 | #542 to #546 | 123.529, 125.289, 127.040, 128.995, 131.218 | 127.093 |
| 14 | #809 to #813 | 122.711, 124.275, 126.009, 127.955, 129.804 | 126.062 |
| 15 | #186 to #190 | 122.604, 124.382, 126.142, 128.071, 130.302 | 126.195 |

Every one of the 31 rows was handed out at the second or third tick, with the link up, a history, line h + 2 not
yet seen and the own position past the row (`fill_now`, `link_ok`, `history_valid` and `own_passed` set,
`base_done` and `recovered` clear). That is the first row of the row decision, a link up whose line h + 2 has
not been received, paced by the first row of the fill pacing, y_now - (STAGGER << 16) > (r + 2) << 16 with the
loss counter at zero (*Correction and resampler*, Row sequencer). The rows are filled by the rules.

| beamlets | row | decided (us) | y_now - STAGGER - (r + 2) | line h + 2 seen (us) | published (us) |
|---|---|---|---|---|---|
| 0 | 3 | 125.173 | +0.78 | 127.209 | 127.324 |
| 1 to 7 | 2 | 123.653 | +0.78 | 125.582 to 126.978 | 127.342 to 127.360 |
| 1 to 7 | 3 | 125.173 | +0.78 | 125.582 to 126.978 | 128.542 to 128.551 |
| 8 to 14 | 1 | 122.560 | +0.78 | 125.733 to 127.093 | 126.142 |
| 8 to 14 | 2 | 125.173 | +0.78 | 125.733 to 127.093 | 127.591 |
| 15 | 0 | 122.533 | +0.78 | 126.195 | 124.969 |
| 15 | 1 | 125.173 | +0.78 | 126.195 | 127.618 |

Row 4 of beamlet 0 needed y_now above 6, which the fourth tick brought at 127.875 us, after line h + 2 at
127.209 us, and it was computed. The model takes the fill decisions from `rows.txt`, so it fills the 31 rows as
the run did, and all 640 packets were equal. The emulator does not hold the lines at START and computes these rows.

The comparison's rule assumed that line h + 2 is taken before y_now can pass a row whose lines all lie in the
history, which holds while lines are taken about a line time after their stamp. It failed rows that the
specification fills.

## Fix

The testbench now records every line tick with its y_now (`ticks.txt`). The rows check fails a filled row whose
lines lie in one history unless a tick of its swath brought y_now beyond (r + 2 + STAGGER) << 16 before line h + 2
of the history was taken and answered, with 0.1 us for the registers to the sequencer (*Reference model and cases*,
Comparison). The 31 rows passed with 0.39 to 4.54 us to spare, and row 4 of beamlet 0, filled in a copy of the run,
fails, because the tick that passes it came at 127.867 us, after line #411 at 127.155 us. The recovery check runs
for every swath with rows on the lines stamped from its START. The emulator fills the rows that need a line before
the history of a link that is up at START by its y_now or at the arrival of line h + 2, and writes every answer and
tick in the frame of its swath.

| run | before | after |
|---|---|---|
| Verilator, `swath_start_relock_hold` | 758 passed, 17 failed | 786 passed, 0 failed |
| `make model-test` | 170 passed, 1 failed | 173 passed |
| `make sim-ci` (49 cases) | 49 passed, 0 failed | 49 passed, 0 failed |

In `make sim-ci` the results and counts of every case are unchanged, except that the five cases of several swaths
count one check fewer, the recovery check that a case without a position outage no longer makes. The new unit
tests hold back line h + 2 of the laggard's relock in a copy of `drop_laggard`, where a row that the ticks pass
before it arrives may be filled and the next may not, and the fill fails without `ticks.txt`. A line of
`swath_start_relock_hold` placed 1/16 row off after the second return fails the recovery check of swath 2.

## Not checked

The netlist run keeps no line tick and writes no `ticks.txt`, and its three cases fill no row inside a history. The
netlist run, coverage and the position phases were not run. The case is not in `make sim-ci`.
