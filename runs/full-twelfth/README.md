# Release 1.2, second full-size round

Two runs of `make full` in release mode, each from a fresh clone. The first took the sources of commit 944e723
(netlist R1b): the reply of a SOFT_RESET bit 6 write held until the host port's answer has crossed, and the timing
table's count of three fixed seeds. The second took commit 973abf6 (netlist R2), which adds the conversion of the
position window at START (README known issue 23). The commits after 973abf6 change only the comparison script, the
position unit test's check and documents. Tools as in `runs/release-1.1`.

No seed meets every clock on either netlist, so `make full` fails on the release bar, and release 1.1 stays the
image to program.

## Area

| resource | R1 (`full-eleventh`) | R1b | R2 | budget of release 1.2 |
|---|---|---|---|---|
| TRELLIS_COMB | 59,134 | 59,164 | 59,877 | 60,000 |
| DP16KD | 183 | 183 | 184 | 190 |
| MULT18X18D | 100 | 100 | 102 | 156 |

Out of context on the sources of 973abf6 (`make ooc-position`, seeds 1 to 4) the interpolator takes 5,081
TRELLIS_COMB against 4,394 before and meets 158.3, 169.1, 171.0 and 168.8 MHz against 150. The position link is
unchanged (953). The register bank took 2,266 (2,223 on R1) and met 188.8 MHz on seed 1.

## Timing

The table that `make full` wrote for R2:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5     94.3*     95.5*         -         -         -     98.0*
rx_clk[0]          125.0    155.1    153.6         -         -         -    146.5
rx_clk[1]          125.0    146.3    161.7         -         -         -    133.2
tx_clk[0]          125.0    137.6    144.7         -         -         -    138.3
tx_clk[1]          125.0    126.4    122.4*         -         -         -    150.9
pos_link_clk       200.0    252.3    302.0         -         -         -    262.7
rgmii_rxc          125.0    147.9    150.6         -         -         -    172.2
eth_tx_clk         125.0    133.7    124.1*         -         -         -    138.8
osc_global          25.0     86.8    169.6         -         -         -    167.1
hold lines                       0         0         0         0         0         0
crossing check              FAILED    passed    FAILED    FAILED    FAILED    passed
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
counted                        yes       yes       yes       yes     shown     shown
```

and for R1b:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5    105.6*    104.8*    101.1*    101.7*    106.5*    105.5*
rx_clk[0]          125.0    147.0    135.0    155.4    148.0    142.0    139.9
rx_clk[1]          125.0    139.6    148.8    146.0    135.5    148.7    132.9
tx_clk[0]          125.0    136.9    148.5    151.5    140.3    146.9    152.3
tx_clk[1]          125.0    120.0*    123.5*    126.0    106.2*    103.6*    114.4*
pos_link_clk       200.0    221.3    214.1    239.5    264.6    221.5    192.1*
rgmii_rxc          125.0    170.2    133.1    150.5    158.6    137.4    161.8
eth_tx_clk         125.0    141.5    131.5    129.9    154.7    143.1    132.8
osc_global          25.0    128.6    122.5    158.0    130.9    153.6     78.4
hold lines                       0         0         0         0         0         0
crossing check              passed    passed    passed    passed    passed    passed
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
```

On R2 router2 did not converge on seeds 2, 3 and 4. Seed 2 had 37 overused wires after 99 iterations and 5,257
after 215, seeds 3 and 4 reached 15,563 and 16,436 after 54 and 71 iterations, and the three runs were stopped after
about 40 minutes of routing, so they have no report. On R1b every seed routed. The 713 cells that R2 adds bring the
fill to 71.6 %, and its routing is the harder for it.

The routed crossing check failed on seed 6 of R2 on one endpoint:

```
crossing_check: [over] reply_clear: (launch not named) -> eth_tx_clk path into clocks.reply_clear_TRELLIS_FF_Q.LSR
    (net clocks.reply_clear_sync.reset_in, 8.180 ns) exceeds the bound 8.000 ns
```

It passed on seeds 1 and 5 of R2 and on all six seeds of R1b. No hold violation was reported. The placement of seed
6 of R2, drawn from its routed netlist by `flow/draw_placement.py`, is `placement-r2.png`.

The worst paths are routing. On R2 proc_clk fails on seed 6 inside the interpolator (`y_mac.sum` into `y_sum`,
10.61 ns with 8.81 ns of routing), on seed 1 in a resampler's intake (`answer_x_held` into its table RAM, 9.17 ns of
routing) and on seed 5 in the seam unit (`early_shift` into the weight table's address, 8.27 ns of routing).
tx_clk[1] fails on seed 1 of R2 and on five seeds of R1b on the lane framer's `sending` flag, 6.50 to 7.98 ns of
routing, and eth_tx_clk on seed 1 of R2 on `eth_tx_reset`, 7.37 ns of routing. On R1b proc_clk fails in the seam
unit and a resampler's sequencer state (8.18 and 8.27 ns of routing).

## Release checks of 973abf6

Each from a fresh clone, beside the place and route runs.

| check | result |
|---|---|
| `.ci/run`, empty HOME | failed on 973abf6 on the model's ideal run of `position_drop_origin`; passed on 12d02e0 in 697 s, 42 of 44 short cases equal to the model, the two listed misses of known issues 6 and 21, faults F1 to F3 and F5 to F9 caught, 59,877 TRELLIS_COMB packed |
| `make sim-long` | 985 rows at +5 %, 15,760 packets bit-exact, 393,676 rows/s, 428.3 Mb/s per lane, worst latency 8.778 us, line stamps within 0.77 cycles, sample stamps within 0.55 |
| `make coverage` | 94.3 %, 4,657 of 4,939 lines |
| `make sim-x` | no X or Z on any output in the 77.71 us after the last reset |
| `make sim-netlist` | the three cases equal to the model on the netlist |
| `make model` | four models without error, every planted fault reported |
| `make ioring` | every clock met, ring and input delay checks passed |
| `make position-phases` | `position_drop` passes on 4 of 13 phases (18.9 to 19.7 us) and fails on 9 (20.4 to 23.3 us), at 1.00 ns line 552 of beamlet 12 never reached its resampler; `position_drop_slew_limit` fails on all 13 on the comparison of lanes and recovery |
| units out of context | every unit met its clocks a third above on every seed run |
