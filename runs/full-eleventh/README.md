# Release 1.2, first closure round

The first full-size run of the release 1.2 sources: bad-column maps in the register bank and the strips, the
substitution in the across pass, the shortened seam path, the SLEW_RATE clamp, SOFT_RESET bit 5 applied after its
reply, and ROWS_DROPPED at the closing edge. `make full` ran on commit 145c22b (netlist R1) in release mode; the
commits after it change only tests, documents and the fault table. Tools as in `runs/release-1.1`.

No seed meets every clock, so `make full` fails on the release bar, and release 1.1 stays the image to program.

## Area

| resource | release 1.1 | R1 | budget of release 1.2 |
|---|---|---|---|
| TRELLIS_COMB | 55,824 | 59,134 | 60,000 |
| DP16KD | 181 | 183 | 190 |
| MULT18X18D | 100 | 100 | 156 |

Out of context the resampler grew from 1,975 to 2,145 TRELLIS_COMB (+170 against the limit of 197), four seeds at
167.4 to 173.3 MHz against 150, and the register bank from 1,916 to 2,223 (+307, of which the maps take about 219,
against the share of 400), four seeds at 185.9 to 193.9 MHz. The swath buffer took 4,139 (+49), a transmit side
687 (+31), the host port 3,349 (-11). Most of the resampler's growth is the substitution stage of the across pass
(about 154 cells); the seam unit's copy sequencer took about 29 and the along pass 11 and two distributed RAM cells.

## Timing

The table that `make full` wrote (`build/full/timing.txt`):

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5     99.5*    106.6*     93.9*     92.7*         -     83.5*
rx_clk[0]          125.0    143.3    157.1    144.1    134.9         -    156.3
rx_clk[1]          125.0    137.3    156.7    123.1*    155.5         -    144.4
tx_clk[0]          125.0    152.5    147.4    152.9    158.8         -    148.9
tx_clk[1]          125.0    151.6    148.8    156.2    144.4         -    158.3
pos_link_clk       200.0    199.1*    186.6*    193.0*    187.8*         -    168.1*
rgmii_rxc          125.0    159.6    133.3    157.4    150.9         -    138.4
eth_tx_clk         125.0    121.1*    149.0    136.6    138.8         -    146.9
osc_global          25.0    121.8    115.8    132.9    151.6         -    188.4
hold lines                       0         0         0         0         0         0
crossing check              passed    passed    passed    passed    FAILED    passed
bitstream SHA-256                -         -         -         -         -         -
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
```

Seed 4's router2 did not converge: after 130 iterations its overused wires grew from 9,516 to 12,544, and the run
was stopped after 34 minutes, so it has no report. The routed crossing check passed on the other five seeds, each
holding every endpoint of every crossing, the new crossings of SOFT_RESET bit 5 included. No hold violation was
reported. The placement of seed 6, drawn from its routed netlist by `flow/draw_placement.py`, is `placement-r1.png`.

The worst paths are new: proc_clk fails inside the resamplers' seam unit (seed 6, `seams.step` into `seams.step`,
10.05 ns with 8.76 ns of routing; seed 5, `seams.step` into the seam state, 11.98 ns; seed 1, the seam side flag
into the weight table's address, 9.38 ns), where the copy sequencer now shares the store port with the engine. pos_link_clk,
met on every seed of release 1.1, fails on every seed on the position word FIFO's reset exchange into the enable of
its write count (5.02 to 5.95 ns against 5.0, 4.1 to 5.1 ns of it routing), and eth_tx_clk on seed 6 on the host
bus crossing's exchange flag into the enable of its read data (8.26 ns). These two reset exchange paths did not
change; the larger core moved them.

The next round has to register the seam unit's step and side decisions before they fan out to the store ports and
the weight table, and give the two reset exchange flags a stage before the enables of the FIFO count and the
result word.

## Checks on the R1 sources

| check | result |
|---|---|
| unit testbenches (`make test` within `make ci`) | pass; the resampler's 24 cases with the 9 substitution cases written from the specification, `rate_nine` at 269.0 cycles a row on average and 274 at most (release 1.1: 286.0 and 290); the register bank 2,089 checks; the swath buffer 240 with cases 8 and 9; the soft reset bench 2,041; the host port 31 |
| `make model` (Murphi) | four models without error, 31 planted faults reported; the finding dropped-count is gone from the fixed exchange model |
| CI cases | 38 of 40 pass bit-exactly; `position_drop` a listed miss on latency, `position_drop_slew_limit` a listed miss on one pixel and one recovery line (known issue 21) |
| crossings | structural check passed, 375 groups in 57 rows |
| planted faults | F1 to F9 caught, F4 equivalent; F7 to F9 drawn over the files of the change |
| pack check | 59,134 TRELLIS_COMB within 60,000 |

## Not run

The bitstreams of R1 (release mode stops a seed that misses a clock before ecppack), seed 4 to the end, the long run, coverage, the four-state run and the netlist smoke test on the R1 sources, `make position-phases`
on them. `.ci/run` passed in a fresh clone of commit de0d18a with an empty HOME in 657 s.
