# Protocol models

`make model` generated the four checkers with rumur v2025.02.02-1 (`--deadlock-detection stuck`, three threads),
compiled them with cc 12.4.0 (`-std=c11 -O2 -mcx16`), ran each with a limit of 300 s, then ran the 22 planted
faults and the one finding on one thread each. Everything passed in 6 min 34 s from an empty `build/model`, with
other jobs keeping the machine at a load of 10 to 17.

`make model` ran again on the sources of commit 4e23219 (the sixth closure round), on a new machine with rumur
v2025.02.02-1 installed from Debian: the same state counts (swath_order 2,024,704, swath_exchange 2,570,870,
swath_pipeline 440,758, host_replay 3,637,360), and every planted fault and the finding reported its error. The
models do not describe the registered copies that the round added; that the copies add latency but no new order
of events to the protocols modelled was reasoned from the RTL, not checked.

The swath models were rewritten for the design as built: the 2-bit halo tag with no-data entries, the owner rule
on next_row and live, the live floor and the start limit (row model), the COPY, FOLLOW and HOLD exchange with the
crossed copy of C (a new exchange model), and the own queue, single seam register, write stage and publication
after write_idle (pipeline model). The replay model is unchanged, and its rule was checked against `host_engine`.

| model | states | rules fired | time | state | result |
|---|---|---|---|---|---|
| swath_order | 2,024,704 | 10,989,444 | 76 s | 103 bits | no error, 7 covers hit |
| swath_exchange | 2,570,870 | 16,794,391 | 54 s | 66 bits | no error, 4 covers hit |
| swath_pipeline | 440,758 | 3,761,372 | 106 s | 446 bits | no error, 6 covers hit |
| host_replay | 3,637,360 | 23,323,014 | 25 s | 67 bits | no error, 4 covers hit |

```
swath_order      2024704 states, 10989444 rules fired in 76s.
swath_exchange   2570870 states, 16794391 rules fired in 54s.
swath_pipeline   440758 states, 3761372 rules fired in 106s.
host_replay      3637360 states, 23323014 rules fired in 25s.
fault owner-waits-for-halo: liveness property "swath completes once disturbances end" violated
fault floor-counts-lost: deadlock
fault load-ignores-reset-view: follow seen by a running side
fault publish-before-landing: row sent with a stale column
fault dropped-count: rows sent counted as dropped
```

All 22 planted faults were reported with their expected errors, 14 of them new (7 in the row model, 3 in the
exchange model, 4 in the pipeline model), and the 8 of the replay model as before. Each was found within 430,000
states and 44 s; owner-waits-for-halo takes longest, because it shows only in the liveness check.

The target was seen to fail twice on bad input, and the model was restored each time. With the edit of
owner-no-wait replaced by one that changes only the first comment line, it stopped on
`fault owner-no-wait: not reported`. With the live floor counting lost resamplers written into
`swath_order.m` itself, the model stopped on a deadlock
(`swath_order: checker failed with status 1`).

## Previous record

| model | states | time | against |
|---|---|---|---|
| swath_order | 2,781,744 | 48 s (15 threads) | 24-bit halo tag, plan's FOLLOW on C, transmit resets inside |
| swath_pipeline | 338,689 | 27 s (15 threads) | queues of one write at each port |
| host_replay | 3,637,360 | 21 s (15 threads) | same model |

## Cutting the swath models down

The first rewrite of the row model kept both transmit sides with their resets and the exchange as built. With five
rows it passed 54 million states in 600 s without finishing, and with four rows 28 million in 300 s. Without the
resets it took 1.2 million states in 16 s (four rows, no liveness check), so the resets were moved into a model of their own with one writer
(2.6 million states). Folding the owner's read of the halo into its publication, dropping the flags that no check
read and keeping the loss and history states in one variable took the row model to 2.0 million states with five
rows.

The pipeline model with one own column gave 324,181 states with own queues of 2, 3 and 4 alike, because the queue
never held more than two writes. It now has two own columns, so the queue of 2 fills (440,758 states).

## Counterexamples

The exchange model's first runs stopped on two races that the design rules out by timing, and each is now a
stated assumption and a testbench case. In the first, a second transmit reset a few cycles after the side had
seen FOLLOW left proc_clk entering HOLD on an old view of the reset while the side, on an old view of FOLLOW,
loaded, so the running side then saw FOLLOW (M9). In the second, a reset right after a row was freed made
proc_clk start FOLLOW from its old free pointer and enter HOLD at once, so the side loaded a row it had already
sent (M10).

The second race is partly real. The swath buffer's FOLLOW always lasts long enough for the crossing to pass the
sent row, so the side never goes back, but each step of the crossing in FOLLOW counts a dropped row, and the first
steps count rows that were sent. Case 8 of the swath buffer testbench, which resets the right side 0 to 7 tx_clk
cycles after a row is freed, shows it:

```
3740537020: free pointer fell from 32 to 31
3745816492: free pointer fell from 34 to 33
ROWS_DROPPED_R counted 8, the resets skipped 4
MISS 4671417256: ROWS_DROPPED_R equals the rows skipped by resets at row ends (listed miss)
MISS 4671417256: the lower free pointer never falls within a swath (listed miss)
128 passed, 0 failed
```

The RTL was not changed. Both checks are listed misses, and the model keeps the check as the finding dropped-count,
which must fail until the design is fixed. Case 7 (a second reset 0 to 7 cycles after FOLLOW) passes.

The row and pipeline models found no counterexample in the design as built.

## Not checked

The models leave out what *Protocol models* lists: proc_clk reset, swath start and abort (with the seam store's
clear walk), link loss in the pipeline model, seam chains with link loss, latency, pixel values, the design's
queue depths and column counts, and more than one handover. In the pipeline model dropping write_idle alone from
the publication is not reported, because no write there waits longer than the two cycles before the publication
reads it. The resampler unit cases were not run for this record, and `make test` was run only for the swath
buffer testbench (`make unit-buffer`).
