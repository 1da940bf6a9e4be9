# Router2 congestion on netlist S1, the interpolator held together, and the across pass registers

Netlist S1 (`full-thirteenth`, commit dca37d7) left router2 diverging on the three counted seeds 1, 3 and 2. Seeds 1
and 3 were placed and routed again on the S1 netlist exactly as `flow/pnr.sh` runs them in release mode, with
`--router2-heatmap`, which writes the overused wires of every iteration by tile, by net and by wire type. A
pre-route script wrote the placement, because a diverged run writes no routed netlist. Both runs repeated the
recorded ones iteration for iteration and were stopped where the recorded runs had been stopped, after 26 and 29
minutes of routing.

| seed | overuse at iteration 10 | 20 | 30 | 40 | 50 | 60 | stopped |
|---|---|---|---|---|---|---|---|
| 1 | 2,611 | 601 | 360 | 381 | 927 | 4,679 | 15,025 at 69 |
| 3 | 2,623 | 728 | 686 | 1,457 | 5,777 | 16,373 | at 60 |

## Where the overuse lies

The overuse gathers on the position interpolator. The interpolator's 5,077 cells are spread over 43 blocks of
6 by 6 tiles that hold 20 or more of its cells each (X30 to X77, Y12 to Y71 on seed 1, X36 to X89, Y12 to Y59 on seed
3), across the strips of beamlets 5 to 10 and around their along passes. Its four block RAMs and eight
multipliers are placed freely, over 38 to 43 columns of the rows at Y34 and Y46, with one multiplier at Y58.

| seed, iteration | overuse | on the interpolator's blocks | within one block of them |
|---|---|---|---|
| 1, 30 | 719 | 84 % | 91 % |
| 1, 61 | 11,679 | 79 % | 97 % |
| 3, 30 | 1,371 | 87 % | 97 % |
| 3, 58 | 27,402 | 66 % | 90 % |

By net, the interpolator's own nets take most of the overused wires at iteration 30, and the along passes around
them come second:

| unit | seed 1 | seed 3 |
|---|---|---|
| position interpolator | 61.5 % | 54.5 % |
| along passes, with their table and history words | 10.1 % | 16.6 % |
| register bank | 3.6 % | 5.0 % |
| intakes | 2.5 % | 4.6 % |
| receive sides | 4.4 % | 0.9 % |
| seam units and seam stores | 3.7 % | 1.9 % |
| across passes | 1.9 % | 0.4 % |
| all others | 12.2 % | 16.2 % |

The overused wires are the general routing of length 2 and 6 (H02, V02, V06 and H06 in that order), then the
local connections and the length-1 wires, so the region lacks routing, not pin access. The interpolator's nets
with the largest fan-out on seed 4 of S1 are enables and flags: `job_tick`'s enable (245 loads), `commit_busy`
(189), `pair_e`'s enable (104), a `loss_record` term (100), `cur_v` (98), `answer_pair_next` (77) and `divisor`'s
enable (75). R1b, whose interpolator was some 700 cells smaller, routed on every seed (`full-twelfth`).

On seed 4 of S1, which routed, the same area (X36 to X65, Y18 to Y47) uses 13 to 14 of the 16 vertical length-2
wires of each tile, as does the left edge strip of beamlets 0 and 1 at Y54 to Y77, against 10 to 12 over most of
the die.

## Interpolator held together

A trial floorplan fixed the interpolator's block RAMs at the four sites X58 to X64 of the row at Y46 and its
eight multipliers at X53 to X70 of the row at Y34, and gave the strips the other sites of those rows, each strip's
two cells on neighbouring sites (the even share of the floorplan puts two cells of strip 0 on one site once eight
sites of a row are held, and the static placer then stops on an assertion). The S1 netlist was placed and routed
with it on seeds 1, 3, 2 and 6, as `flow/pnr.sh` runs them otherwise.

| seed | S1 | S1 with the interpolator held together |
|---|---|---|
| 6 | routed at iteration 82; proc_clk 98.0, eth_tx_clk 122.0, pos_link_clk 199.6 | routed at 68; proc_clk 103.6, pos_link_clk 174.9, every other clock met |
| 1 | 360 at iteration 30, 15,025 at 69, stopped | 490 at 30, 5,250 at 50, stopped |
| 3 | 686 at 30, 16,373 at 60, stopped | routed at 58; proc_clk 105.9, every other clock met |
| 2 | 674 at 30, 18,405 at 61, stopped | routed at 68; proc_clk 105.7, pos_link_clk 171.6, rgmii_rxc 118.1 |

No routed seed of the trial had a hold violation, and the routed crossing check passed on all three.

On seed 3 the interpolator's share of the overused wires fell to 13 % at iteration 20, and router2 converged at
iteration 58 after about four minutes of routing. Every clock but proc_clk met its target, with no hold violation,
and the routed crossing check passed. proc_clk reached 105.9 MHz, on resampler 1's intake: `line_head` through
the compare of `protect_valid` into `overflow_stall` (9.44 ns, 6.97 ns of it routing around X13/Y33). On seed 1
the overuse moved to the left edge instead: at iteration 45, 91 % of it lay in X0 to X23, Y48 to Y83, and the
across passes and seam units of beamlets 0 to 2 took 31.5 % and 30.9 % of the overused wires, against 4 % for
the interpolator. That strip is also where the worst paths of seeds 4 and 5 of S1 ran, and where seed 4 used the
most routing.

The worst paths of the trial are the interpolator's `answer_y` through the subtraction of `residual` (seed 6,
9.65 ns, 4.29 ns of it on one hop), the position link's `written` through five levels into `fetch` (seed 2,
9.46 ns), the word FIFO's reset exchange through `write_accept` into the enable of its write count, placed 44 and
49 rows from the write side (seeds 2 and 6), and the host receive filter's `decided_cause` into `decided_drop`
across 43 columns (seed 2, rgmii_rxc).

## Failing paths of the routed seeds of S1

| seed, clock | path | cause |
|---|---|---|
| 4, proc_clk | resampler 0's across pass, `s2_frame` through the place choice and its carry chain into the row buffer address (7.88 ns on one hop of two tiles) | logic in front of a block RAM on a detour around congestion at the left edge |
| 5, proc_clk | resampler 1's across pass, `window_bad` through the tap choice into multiplier B (5.46 ns on one hop of one tile) | logic in front of the multiplier row on a detour |
| 6, proc_clk | the interpolator's `commit_busy` (189 loads) through `start_commit` into the enable of `run_slot`, 23 rows away (5.75 ns) | high fan-out and a register placed away from its logic |
| 6, eth_tx_clk | the engine's `send_start` and `send_arp` into the synchronous reset of the transmitter's `fcs_end`, placed at X54/Y44 (4.22 ns) | a constant load mapped to LSR, whose flip-flops need slices of their own |
| 5, eth_tx_clk | the engine's reset copy through a LUT into the enable of `source_mac` (5.03 ns for four tiles) | congestion beside the host port |
| 6, pos_link_clk | the word FIFO's `src_busy` through `wr_clear` and `write_accept` into the enable of the write count, 22 rows away (2.03 ns) | the capture side is placed freely and spreads |
| 5, rx_clk[0] | a receiver's `recent` at X5/Y42 into `candidate_phase` at X34/Y7 (4.91 ns) | a path across the die inside one receiver |

## Across pass

The across pass now registers its row buffer addresses and its multiplier operands in the fabric. The place
choice is registered in a read stage before the row buffer is read, and the substituted taps and their weights
are registered once more before the operand registers of the multipliers, so both routes that failed on seeds 4
and 5 start at a flip-flop and have a cycle of their own. A row is published two cycles later than on S1, and the
row time is unchanged (*Correction and resampler*, Across pass). A simulation
check in the resampler fails on a row buffer write into the half that a read in flight reads, and it fired on a
copy of the sources whose read stage addressed the other half.

Out of context (`flow/ooc/resampler.sh`, seeds 1 to 4 two at a time):

| | seed 1 | seed 2 | seed 3 | seed 4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| before (dca37d7) | 173.3 | 171.7 | 167.4 | 167.6 | 2,145 | 2,254 |
| after | 168.5 | 175.4 | 165.5 | 173.8 | 2,150 | 2,376 |

The worst path out of context is still the seam unit's side and column through its tap choice into the weight
table address (5.9 to 6.0 ns against 6.67), the class that failed on seed 6 of R3.

The whole design packs into 59,910 TRELLIS_COMB (59,866 on S1), within the budget of 60,000, with 1,952 more
flip-flops.

Seeds 6 and 1 of the new netlist were placed and routed as `flow/pnr.sh` runs them, with the heatmaps. Router2
diverged on both from iteration 20, and both runs were stopped after about ten minutes of routing. The overuse lay
again on the interpolator's blocks (88 % and 66 % at iteration 30, 97 % and 90 % within one block of them),
and the interpolator's nets took 55 % and 42 % of the overused wires. The across passes created no new hot spot,
but they did not help either, and the extra flip-flops (74 % of the device against 72 %) may have added to the
pressure. Two seeds cannot tell this from the spread between placements, which on S1 routed three seeds of six.

| netlist, seed | overuse at iteration 10 | 20 | 30 | 40 |
|---|---|---|---|---|
| S1, 6 | 2,877 | 455 | 189 | 67, routed at 82 |
| new, 6 | 3,884 | 1,507 | 3,497 | 6,394 at 34, stopped |
| new, 1 | 3,559 | 1,032 | 1,575 | 6,051, stopped at 41 with 6,964 |

| check | result |
|---|---|
| resampler unit cases | 24 passed; `rate` 265.9 and 268.97 cycles a row on average as before, at most 272 and 276 (271 and 274 before) |
| resampler specification cases | 5 passed |
| `stagger_equal`, `stagger_alternating`, `bad_columns`, `drop_laggard` | equal to the model |
| `make lint` | passed |
| `make unit` | 37,508 passed, 0 failed |

The across pass change is therefore not carried by the sources. The interpolator held together is: `flow/floorplan.py`
fixes its block RAMs, seven since the history grew to 512 entries, and its eight multipliers on the sites nearest
X62 of the rows at Y46 and Y34, and the full-size run of those sources is `full-fourteenth`.

## Not run

Seeds 2, 3, 4 and 5 of the netlist with the across pass change, that netlist with the interpolator held together,
and seeds 4 and 5 of S1 with the trial floorplan.
