# Full-size runs, seventh round (netlist Z9)

The seventh round of proc_clk closure started from nextpnr's detailed reports of netlist Z8 (`runs/full-sixth`),
rebuilt from commit 0fabd1d, whose six bitstreams equal those of the sixth round's record. The endpoints above the
period were grouped by the register they end at, and the classes with the most endpoints were treated at their
cause, each in its own unit. Netlist Z9 is commit 8ed8b0b. It was synthesized with `make synth` and placed and
routed on the six seeds side by side with `make full FULL_MODE=quick PNR_EXTRA=--detailed-timing-report`.

## Classes treated

Endpoints above 8.89 ns over the six seeds of Z8 (arrival at the endpoint, worst seed; the last net named):

| class | endpoints | arrival (ns) | change in Z9 |
|---|---|---|---|
| the sequencer's hand-out into rows_started, target and the row outputs, the division's quotient set, spacing and operands | 560 | 11.52 | saturation flag instead of a synchronous set, data registers loaded on state and count alone, registered row compare and end of division (`doc/resampler.rst`, Sequencer) |
| the position interpolator: the residual term, the MAC's sum, the conversion and fraction products, the run operands and selects | 243 | 11.69 | the residual's borrow, the run operands and the selects registered a cycle ahead, the products in the DSP blocks (`doc/units.rst`) |
| the along multipliers' product registers, 13 columns from their DSP | 27 | 12.45 | operand and product registers inside the MULT18X18D (`rtl/lib/dsp_multiply.sv`) in the along and across passes, the correction and the interpolator |
| the line FIFO's restart and read logic through the intake's header take | 29 | 10.90 | a registered transfer: a sender beside the FIFO, a landing register in the strip, one header credit (`doc/resampler.rst`, Line FIFO transfer) |
| short paths of eth_tx_clk, tx_clk[0], tx_clk[1] | 26 | 9.84 | the host transmitter's byte choice, the request buffer's RAM output, the MDIO flags, the lane framer's byte and CRC, the completion crossing's decode in two cycles |

The design review of these changes found no fault (rows C20 to C24 of the review table).

## Timing

Netlist Z9 (commit 8ed8b0b), 55,925 TRELLIS_COMB (55,780 on Z8), 52,834 TRELLIS_FF, 181 DP16KD, 100 MULT18X18D,
the committed seed 3 first:

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5    101.7*    107.6*     96.2*     96.4*    104.6*     95.3*
rx_clk[0]          125.0    147.8    140.6    147.9    151.4    126.6    147.4
rx_clk[1]          125.0    142.5    137.3    134.8    130.7    144.4    110.3*
tx_clk[0]          125.0    134.3    120.8*    121.5*    138.3    152.2    144.8
tx_clk[1]          125.0    154.3    157.8    123.7*    146.1    146.2    160.8
pos_link_clk       200.0    226.8    241.1    291.4    250.6    264.9    293.7
rgmii_rxc          125.0    156.8    134.7    159.5    122.6*    156.6    133.3
eth_tx_clk         125.0    116.0*    141.8    132.8    105.5*    136.4     98.7*
osc_global          25.0    117.7    150.4    173.4    146.9    120.2    139.8
hold lines                       0         0         0         0         0         0
```

proc_clk endpoints above the period (seeds 3, 1, 2, 4, 5, 6): 25, 19, 41, 81, 67 and 86, against 159, 110, 98,
184, 69 and 558 on Z8. Seed 5 meets every clock but proc_clk. Every seed routed (router2 147 to 237 s) with no
hold violation and passed the routed crossing check.

Worst proc_clk path of each seed (logic and routing in ns):

| seed | MHz | path | logic, routing |
|---|---|---|---|
| 3 | 101.7 | a swath abort copy through the across pass's ready into the seam unit's `p_interior` enable | 0.94, 8.90 |
| 1 | 107.6 | the register bank's `line_settings` through the read choice into `page_copy[0]` | 1.30, 7.99 |
| 2 | 96.2 | the interpolator's `state` through the settling decision into the `cur_t_z` enable | 1.67, 8.73 |
| 4 | 96.4 | a strip's reset through the along pass's `start` into the LSR of `column` | 1.22, 9.15 |
| 5 | 104.6 | a neighbour's `owner_left` into the across pass's `s2_found_right` | 2.08, 7.48 |
| 6 | 95.3 | the history block RAM's output into the along pass's `tap_even` | 4.26, 6.24 |

The largest remaining classes are the seam unit's `early_shift` (71 endpoints on four seeds), the interpolator's
`cur_t_z` enable (42), the along pass's row take into its row registers (34), the sequencer's counts (40), the
halo read address (17) and the row buffer's second address (16). The other clocks miss on the host transmitter's
checksum terms and byte choice, the host engine's field enable and the MDIO frame enable (eth_tx_clk, seeds 3, 4,
6), a lane framer's flags (tx_clk[0]) and a receive side's FIFO room (rx_clk[1]).

SHA-256 of each Z9 bitstream:

| seed | SHA-256 of `line_assembler.bit` |
|---|---|
| 3 (committed) | d4b365dc79f00650a700c9a52cab408a26594952a4e8645103004cbebc8f56e7 |
| 1 | f98461b8e356b85e5ce094280608391fabc2630c5b17e16fe26b5c26a4f07e85 |
| 2 | d66125af13e98e57669ead9ffac82852a835b96485a2b30fa62e6240d8467243 |
| 4 | bc2b2b6ff86a31a503906ebbb70e9c622a179cc34daf11e9093ce83e11234da2 |
| 5 | dd3c186e4e82ee950962f955466710cc67209ced23ce8ffb2c576c77761c2dd3 |
| 6 | ffca1f84b0ac72497dfd1264dbaa40b83540bbc8c312572d88cb67b9a50ac6ea |

The placement of seed 3 is `placement-z9.png`.

## Not run

The release mode of `make full` and the I/O ring alone.
