# Release 1.2, full-size runs of the reset, seed-count and position frame fixes

Three runs of `make full` in release mode, each from a fresh clone:

- R1b, commit 944e723: the reply of a SOFT_RESET bit 6 write is held until the host port's answer has crossed,
  and the timing table counts three fixed seeds.
- R2, commit 973abf6: adds the conversion of the position window at START (README known issue 23).
- R3, commit 17f1a61: adds the fix of two faults of that sequence, found after R2, in which a loss declared during
  it read entries of the old frame. R3 is the netlist of the sources on `main`. The commits after 17f1a61 change
  only tests and documents.

Tools are as in `runs/release-1.1`. None of the runs carried a change for timing. No seed of any run meets every
clock, so `make full` fails on the release bar, and release 1.1 stays the image to program.

## Area

| resource | R1 (`full-eleventh`) | R1b | R2 | R3 | budget of release 1.2 |
|---|---|---|---|---|---|
| TRELLIS_COMB | 59,134 | 59,164 | 59,877 | 59,881 | 60,000 |
| DP16KD | 183 | 183 | 184 | 184 | 190 |
| MULT18X18D | 100 | 100 | 102 | 102 | 156 |

Out of context (`make ooc-position`, seeds 1 to 4) the interpolator takes 5,097 TRELLIS_COMB on the sources of
17f1a61, against 4,394 before the change. It meets 172.0, 171.4, 157.7 and 166.7 MHz against 150, and 158.3 to 171.0
MHz with 5,081 cells on 973abf6. The position link is unchanged at 953 cells. On 973abf6 the register bank took 2,266
cells (2,223 on R1) and met 188.8 MHz on seed 1.

## Timing

The table that `make full` wrote for R3:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5     85.4*    106.6*         -     99.6*    103.7*         -
rx_clk[0]          125.0    138.3    134.6         -    154.2    149.6         -
rx_clk[1]          125.0    127.1    143.4         -    121.5*    128.1         -
tx_clk[0]          125.0    145.4    150.3         -    147.2    141.6         -
tx_clk[1]          125.0    149.8    165.1         -    154.0    158.9         -
pos_link_clk       200.0    191.5*    263.7         -    231.9    218.3         -
rgmii_rxc          125.0    146.2    135.6         -    153.0    124.0*         -
eth_tx_clk         125.0    140.6    141.8         -    127.2    145.3         -
osc_global          25.0     79.4     81.5         -     81.9    138.1         -
hold lines                       0         0         0         0         0         0
crossing check              passed    passed    FAILED    passed    passed    FAILED
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
counted                        yes       yes       yes       yes     shown     shown
```

For R2:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5     94.3*     95.5*         -         -         -     98.0*
tx_clk[1]          125.0    126.4    122.4*         -         -         -    150.9
pos_link_clk       200.0    252.3    302.0         -         -         -    262.7
eth_tx_clk         125.0    133.7    124.1*         -         -         -    138.8
crossing check              FAILED    passed    FAILED    FAILED    FAILED    passed
```

For R1b:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5    105.6*    104.8*    101.1*    101.7*    106.5*    105.5*
tx_clk[1]          125.0    120.0*    123.5*    126.0    106.2*    103.6*    114.4*
pos_link_clk       200.0    221.3    214.1    239.5    264.6    221.5    192.1*
crossing check              passed    passed    passed    passed    passed    passed
```

The clocks not shown for R2 and R1b met their targets on every seed that has a report.

### Router2 divergence

On R1b every seed routed. The 713 cells of the position frame change bring the fill to 71.6 %, and router2 then
diverged on half the seeds:

| netlist | seeds | overused wires |
|---|---|---|
| R2 | 2, 3, 4 | seed 2 went from 37 after 99 iterations to 5,257 after 215; seeds 3 and 4 reached 15,563 and 16,436 after 54 and 71 |
| R3 | 3, 5 | from 381 and 589 after 30 iterations to 13,410 and 21,037 after 63 |

These runs were stopped after 20 to 40 minutes of routing and have no report. The crossing check then finds no
routed endpoint, so the table marks them FAILED.

### Crossing check

On seed 6 of R2 one endpoint exceeds its bound:

```
crossing_check: [over] reply_clear: (launch not named) -> eth_tx_clk path into clocks.reply_clear_TRELLIS_FF_Q.LSR
    (net clocks.reply_clear_sync.reset_in, 8.180 ns) exceeds the bound 8.000 ns
```

The check passed on every other seed that routed, on all three netlists. No hold violation was reported.

The placement of seed 6 of R3, drawn from its routed netlist by `flow/draw_placement.py`, is `placement-r3.png`.

### Worst paths

Every failing path is mostly routing.

R3, proc_clk:

- seed 6: the seam unit's `side` flag into the weight table's address (10.02 ns of routing);
- seed 1: a resampler intake's `answer_x_held` into its table RAM (8.09 ns);
- seed 2: the position receiver's sample into its CRC (9.09 ns);
- seed 4: a weight table's output into the along pass's `first_word` (4.10 ns of block RAM output and 5.55 ns of routing).

R3, other clocks: pos_link_clk on seed 6 fails on the word FIFO's `dst_acknowledge_seen` into the reset of its read
pointer view (4.24 ns of routing).

R2: proc_clk fails on seed 6 inside the interpolator (`y_mac.sum` into `y_sum`, 8.81 ns of routing). tx_clk[1] fails
on seed 1 of R2 and on five seeds of R1b on the lane framer's `sending` flag (6.50 to 7.98 ns of routing).

## Release checks

Each check ran from a fresh clone, beside the place and route runs.

Checks of 17f1a61:

| check | result |
|---|---|
| `.ci/run`, empty HOME | passed in 673 s: 42 of 44 short cases equal to the model, with the two listed misses of known issues 6 and 21; faults F1 to F3 and F5 to F9 caught; 59,881 TRELLIS_COMB packed |
| `make sim-long` | 985 rows at +5 %, 15,760 packets bit-exact, 393,676 rows/s, 428.3 Mb/s per lane, worst latency 8.778 us, line stamps within 0.77 cycles, sample stamps within 0.55 |
| `make coverage` | 94.3 %, 4,658 of 4,940 lines |
| `make sim-x` | no X or Z on any output in the 77.71 us after the last reset |
| `make sim-netlist` | the three cases equal to the model on the netlist |
| `make position-phases` | `position_drop` passes on 4 of 13 phases (18.9 to 19.7 us) and fails on 9 (20.4 to 23.3 us); at 1.00 ns line 552 of beamlet 12 never reached its resampler; `position_drop_slew_limit` fails on all 13, on lanes and recovery |

`.ci/run` failed on 973abf6 on the model's ideal run of `position_drop_origin`, and 12d02e0 corrected the comparison.

Checks of 973abf6, for the parts that 17f1a61 does not change:

| check | result |
|---|---|
| `make model` | four models without error, every planted fault reported |
| `make ioring` | every clock met; ring and input delay checks passed |
| units out of context | receive side, resampler, swath buffer, transmit side, register bank and host port met their clocks a third above target on every seed run |
| `make regbank-proof` | not decided: after 3 h 30 min of engine time, in its fourth pass, the PDR engine still timed out on the access bound in frame 131, so this is not a pass. The regbank's proof input `reg_pending`, added for SOFT_RESET bit 6, is new since the last full-size pass |
