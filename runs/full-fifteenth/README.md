# Release 1.2, full-size runs of the relock wait and the recovering line's tail

Runs of `make full` in release mode, each from a fresh clone, on the RTL that mends two defects of the position
interpolator: a relock's run start now waits for the lines of the run that it pushes out of the window, with the
samples held in a sample FIFO of 512 in block RAM, and a recovering line whose pair is read leaves its last steps
to the tail. Netlist U2 is the RTL of commit bd601f3, the sources on `main`. No seed meets every clock, so `make
full` fails on the release bar, and release 1.1 stays the image to program.

## Netlists

| netlist | commit | TRELLIS_COMB | DP16KD | MULT18X18D | run |
|---|---|---|---|---|---|
| T1 (`full-fourteenth`) | cd9a81e | 59,918 | 187 | 104 | every seed routed |
| U0 | 3d6b2a7 | 60,116 | 189 | 104 | stopped: above the budget of 60,000 |
| U1 | af843d5 | 59,999 | 189 | 104 | every seed routed |
| U2 | bd601f3 | 59,971 | 189 | 104 | every seed routed |

U0 was the first form of the wait after its review. Out of context its units together had lost about 90 cells
against T1, and the whole design packed 198 more. Its place and route was stopped after five seeds had routed,
when the count was known. On seed 5 its worst proc_clk path ran from `run_age` through the comparison of a line's
age into the count of waiting lines (84.5 MHz). U1 takes the framer's write a cycle ahead into the FIFO, whose
output register is then the head with no fabric bypass, and sets a line's flag in the cycle of its choice. U2
opens the wait only on a sample known to be stamped after the loss, a fault that a section of the unit test found
on U1 (design review J4).

## Timing

U1, the table that `make full` wrote:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5    102.3*     85.8*    103.7*     90.9*     90.2*    101.1*
rx_clk[0]          125.0    161.9    122.3*    146.1    150.5    131.8    141.6
rx_clk[1]          125.0    150.5    158.6    150.9    152.1    135.1    141.9
tx_clk[0]          125.0    140.8    153.4    154.6    165.5    144.4    128.3
tx_clk[1]          125.0    141.6    135.8    144.9    143.6    145.7    142.9
pos_link_clk       200.0    289.8    304.6    195.9*    252.4    253.4    244.1
rgmii_rxc          125.0    134.2    154.6    142.9    164.0    115.3*    146.7
eth_tx_clk         125.0    134.6    131.5    130.9    146.5    144.6    134.0
osc_global          25.0    136.4    164.7    160.6    136.0    130.9    121.8
hold lines                       0         0         0         0         0         0
crossing check              passed    passed    passed    passed    passed    passed
bitstream SHA-256                -         -         -         -         -         -
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
```

U2:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5    104.0*     98.8*     99.2*    101.7*     99.2*    100.5*
rx_clk[0]          125.0    135.7    144.3    151.3    133.8    138.9    132.0
rx_clk[1]          125.0    137.5    147.3    173.2    146.7    143.9    130.1
tx_clk[0]          125.0    148.4    154.3    163.8    134.3    143.7    150.6
tx_clk[1]          125.0    140.9    146.6    132.5    157.5    149.5    131.4
pos_link_clk       200.0    299.0    265.6    227.0    275.2    203.9    275.5
rgmii_rxc          125.0    127.7    148.5    150.6    165.8    115.2*    148.6
eth_tx_clk         125.0    126.3    151.4    134.5    121.3*    134.8    153.0
osc_global          25.0    153.0    104.8    166.7    163.2    139.4    126.4
hold lines                       0         0         0         0         0         0
crossing check              passed    passed    passed    passed    passed    passed
bitstream SHA-256                -         -         -         -         -         -
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
```

Every seed of U1 routed, with the crossing check passed and no hold violation. proc_clk reaches 85.8 to 103.7
MHz, where T1 reached 78.9 to 110.3: seeds 6 and 3 are faster (102.3 and 103.7 against 99.5 and 78.9), and seeds
1, 2, 4 and 5 slower (85.8, 90.9, 90.2 and 101.1 against 90.0, 102.7, 105.5 and 110.3).

Every seed of U2 routed as well, with the crossing check passed and no hold violation. proc_clk reaches 98.8 to
104.0 MHz. Against T1, seeds 6, 1 and 3 are faster (104.0, 98.8 and 99.2 against 99.5, 90.0 and 78.9) and seeds 2,
4 and 5 slower (101.7, 99.2 and 100.5 against 102.7, 105.5 and 110.3), so the slowest seed gains 19.9 MHz and T1's
figure is not kept on three seeds. eth_tx_clk misses on seed 2 (121.3 MHz) and rgmii_rxc on seed 4 (115.2).

| seed | worst proc_clk path of U2 | delay, of it routing |
|---|---|---|
| 6 | the sample FIFO's block RAM output into the converter's `stamp_wrapped` | 9.62 ns, 4.10 |
| 1 | the sample FIFO's block RAM output into the wait's `head_before` | 10.12 ns, 4.80 |
| 3 | the counter unit's `item` into `step` | 10.09 ns, 8.97 |
| 2 | the sample FIFO's block RAM output into `head_before` | 9.83 ns, 4.51 |
| 4 | the sample FIFO's block RAM output into `stamp_wrapped` | 10.08 ns, 4.90 |
| 5 | the FIFO's `fetched` into the block RAM's read address | 9.96 ns, 7.78 |

### Worst proc_clk paths of U1

| seed | path | delay, of it routing |
|---|---|---|
| 6 | resampler 2's sequencer, `counted` into `behind_floor` | 9.77 ns, 7.80 |
| 1 | the sample FIFO's block RAM output into the converter's `stamp_wrapped` | 11.66 ns, 6.20 |
| 3 | the sample FIFO's block RAM output into the wait's `head_before` | 9.64 ns, 4.21 |
| 2 | the sample FIFO's block RAM output into `head_before` | 11.00 ns, 5.74 |
| 4 | the sample FIFO's block RAM output into the converter's `y_difference` | 11.09 ns, 5.64 |
| 5 | the interpolator's `record_inject` into `rewrite_difference` | 9.89 ns, 7.78 |

On four seeds of U1, and four of U2, the worst path leaves the sample FIFO's block RAM, whose output is the head: 4.26 ns from the clock
to the RAM's output, up to 5.73 ns of routing to the interpolator and a carry chain. T1 read its head from a
fabric register. A register after the RAM would make every sample reach the interpolator a cycle later, which
moved `position_drop_slew_limit` from 7 of 13 passing phases to none (known issue 21), and a fabric head with a
bypass for a sample that finds the FIFO empty costs about 100 cells, which the area budget does not hold. A write
of the framer's candidate sample two cycles ahead, with the RAM's output register as the head, would keep both.
It is not built.

The placement of seed 6 of U2, drawn from its routed netlist by `flow/draw_placement.py`, is `placement-u2.png`.

## Release checks

Each check ran from a fresh clone of bd601f3 beside the place and route run of U2.

| check | result |
|---|---|
| `.ci/run`, empty HOME | passed in 1,076 s beside the place and route: 51 short cases, 50 equal to the model and `position_drop_slew_limit` a listed miss that passed at the CI phase; faults F1 to F3 and F5 to F9 caught; 59,971 TRELLIS_COMB packed |
| `make unit-position` | 36,347 passed, 0 failed |
| `make position-phases` | `position_drop` passes on all 13 phases, each with its worst row at 10.004 us and every line delivered; `position_drop_slew_limit` passes on 7 of 13 (1.00 to 9.00 ns) and fails on 6 on lanes and recovery |
| `make sim-long` | 985 rows at +5 %, 15,760 packets bit-exact, 393,676 rows/s, worst latency 8.778 us |
| `make coverage` | 94.3 % over 51 cases |
| `make sim-x` | passed, no X on any output after reset |
| `make sim-netlist` | the three cases equal to the model on the netlist |
| `make ooc-position` | the link 682 TRELLIS_COMB at 195.7 to 205.1 MHz against 150; the interpolator 5,335 at 137.3, 162.7, 162.1 and 148.1 MHz, missed on seeds 1 and 4 (`cur_lost` through the take of the queue head into the count of waiting lines, 7.28 ns with 5.25 of routing, and `before_cur_c` into `ext_x_b`, 6.76 ns with 5.64); the unit's budget of 3,300 is missed as before (6,017) |

Not run on these sources: `make model`, `make ioring` and `make regbank-proof`, whose units the change leaves alone.
