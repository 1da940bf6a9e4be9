# Release 1.1 image

Release 1.1 was built from commit 9715f09 with `make full` in two fresh clones side by side, each with an empty
build folder: synthesis, six seeds of place and route in release mode (no `--timing-allow-fail`), the routed
crossing check of every seed, the SHA-256 of every bitstream and the timing table. The RTL is that of commit
7f28501, netlist Z20 of the tenth round (`runs/full-tenth`); the release adds no change of function. Commit 9715f09
adds to it the routed crossing check of every endpoint, the release bar of `make full` and the resampler case
`rate_nine`. Tools: Yosys 0.69+post with read_slang, nextpnr-ecp5 0.11.1, ecppack of the same Trellis, Verilator
5.046, Icarus Verilog 13.0, sby 0.68, rumur from Debian.

Both runs of `make full` exited 0: the committed seed 6 and seeds 2 and 4 meet every clock with no hold violation,
pass the routed crossing check and have a bitstream. Seeds 1, 3 and 5 miss proc_clk, so nextpnr stopped them before
the bitstream. The two clones gave the same bitstream for each of the three seeds that wrote one, and these are the
bitstreams of the tenth round's record.

```
git clone <repository> line-assembler && cd line-assembler && git checkout 9715f09
make full
```

## Timing

The table that `make full` wrote (`build/full/timing.txt`), equal in both clones:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5    119.1    106.3*    106.3*    113.9    113.3    109.0*
rx_clk[0]          125.0    163.0    156.2    151.3    158.4    155.2    147.9
rx_clk[1]          125.0    157.1    166.1    127.0    147.7    132.6    154.4
tx_clk[0]          125.0    153.1    134.2    142.1    139.5    158.4    159.4
tx_clk[1]          125.0    147.8    147.5    150.4    150.2    150.7    156.5
pos_link_clk       200.0    267.0    297.5    266.2    251.4    276.9    266.0
rgmii_rxc          125.0    127.2    134.1    132.2    147.8    168.5    150.2
eth_tx_clk         125.0    155.5    106.9*    145.7    149.0    149.1    145.2
osc_global          25.0    140.3    150.5    169.7    163.8    192.5    189.4
hold lines                       0         0         0         0         0         0
crossing check              passed    passed    passed    passed    passed    passed
bitstream SHA-256         e60b8456         -         -  086238b5  4f262cb8         -
result                         met    MISSED    MISSED       met       met    MISSED
release bar: met by seed6 (committed) and seed2, seed4
```

Seed 6 in `pnr.log`:

```
Info: Max frequency for clock                   '$glbnet$proc_clk': 119.09 MHz (PASS at 112.51 MHz)
Info: Max frequency for clock    '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 127.21 MHz (PASS at 125.00 MHz)
Info: 	        TRELLIS_COMB:   55824/  83640    66%
Info: 	              DP16KD:     181/    208    87%
```

The seeds that miss do so on the paths of the tenth round's record. The endpoints over the period were counted from
the detailed net timings (arrival plus the setup time of the clock's worst path), which leaves out clock skew:

| seed | clock | worst path, ns | endpoints over the period | worst path |
|---|---|---|---|---|
| 1 | proc_clk | 9.410 | 14 | the bank's line copy `line_links` into the counter unit's choice of a link's state (`read_link_state`) |
| 1 | eth_tx_clk | 9.356 | 2 | the engine's `from_host` into the enable of its address cache |
| 3 | proc_clk | 9.406 | 2 | a resampler intake's `in_line` into the enable of its query stamp |
| 5 | proc_clk | 9.171 | 1 | the counter unit's `item` into its `difference` register |

## Routed crossings

The check now reads nextpnr's detailed net timings and bounds every routed endpoint of every listed crossing
(*Clock domain crossings*, Routed-delay check). Each seed has 1,547 cross-domain endpoint arrivals, every one owned by
a crossing and within its bound. The four crossings through RAM and the PLL lock have no routed path, as the table
marks them. The smallest slack of each seed:

| seed | crossing | arrival and setup, ns | bound, ns |
|---|---|---|---|
| 6 | word_fifo_return | 2.257 | 5.0 |
| 1 | domain_reset | 6.251 | 8.889 |
| 3 | domain_reset | 2.021 | 5.0 |
| 2 | domain_reset | 2.568 | 5.0 |
| 4 | word_fifo_return | 2.331 | 5.0 |
| 5 | domain_reset | 5.837 | 8.889 |

The 6.251 and 5.837 ns of `domain_reset` are arrivals at the proc_clk reset synchronizer, which takes both the
osc_clk power-on copy and SOFT_RESET bit 6 from proc_clk, so nextpnr does not name the launch and the check holds the
proc_clk arrival to the crossing's bound as well. The first run of the check on the six seeds of Z20 failed on
`register_address`, whose first stage on the transmit sides synthesis names after the lanes' `stat_addr`; the row
now lists that name. The check was seen to fail on two planted inputs from seed 6's report: the bound of
`completion` cut to 1.5 ns (24 endpoints over it, the worst 1.666 ns) and the first stages of side 0's completion
synchronizer renamed (24 endpoints that no crossing lists).

## Bitstreams and times

| seed | SHA-256 of `line_assembler.bit`, both clones |
|---|---|
| 6 (release) | e60b84565ee6c6c00bdb247770e1bbf968c6115110414e3e63895365563fde2f |
| 2 | 086238b51a01945d8bfe7cc344c2c0c2be14d86348e24b895e8707276f3d4d92 |
| 4 | 4f262cb8a8dcc1b64c9d040c0649319cbe4173c75f3888b66095b8d6e1e2d785 |

Each `make full` took 39 minutes, with the other clone, `.ci/run` and the long simulations on the same 15 cores:
synthesis 11 minutes, then 22 to 27 minutes for the six seeds side by side (router2 231 to 331 s). The placement of
seed 6 is `placement.png`.

## Checks at the release sources

Every check ran on commit 9715f09 in fresh clones, most of them beside the place and route runs.

| check | result | wall time |
|---|---|---|
| `.ci/run`, empty HOME | passed; 35 of 36 cases bit-exact, `position_drop` the listed miss (15 late rows, 22.209 us); planted faults F1, F2, F3, F5 and F6 caught, F4 equivalent | 718 s |
| `make sim-long` | 985 rows at +5 %, 15,760 packets bit-exact, 393,676 rows/s, 428.3 Mb/s per lane, worst latency 8.775 us, line stamps within 0.77 cycles, sample stamps within 0.55 | 345 s |
| `make coverage` | 93.7 %, 4,217 of 4,501 lines over 36 cases | 299 s |
| `make sim-x` | no X or Z on any output during the 77.71 us after the last reset | 131 s |
| `make sim-netlist` | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` (configured over RGMII) on the synthesized netlist equal the model, synthesis and testbench build included | 21 min |
| `make regbank-proof` | full-size proof of the 65-cycle access bound PASS, its failing twin FAIL as it must | 42 min |
| `make model` | the four Murphi models without error (swath_order 2,024,704 states, swath_exchange 2,570,870, swath_pipeline 440,758, host_replay 3,637,360), 22 planted faults and the finding dropped-count reported | 407 s |
| `make ioring` | seed 1, every clock met, ring and input delay checks pass | 16 s |
| `make unit-resampler` | 13 passed, `rate_nine` a listed miss: 286.0 cycles a row on average and 290 at most against 285.7 | in CI |

## Units out of context

Each unit placed and routed alone with a clock a third above its own (150 MHz for proc_clk, 167 for 125 MHz, 267
for pos_clk). Every unit met every clock on every seed run; the position unit's target fails on its area budget
(known issue 1).

| unit | seeds | TRELLIS_COMB | TRELLIS_FF | Fmax, MHz |
|---|---|---|---|---|
| resampler | 4 | 1,975 | 2,023 | 163.6 to 169.2 |
| link_rx_side (receive side) | 4 | 3,879 | 3,499 | proc_clk 170.2 to 178.7, rx_clk 217.2 to 231.2 |
| link_rx | 4 | 283 | 147 | 264.8 to 275.9 |
| counter_unit | 4 | 429 | 448 | proc_clk 181.6 to 185.8, rx_clk 288.0 to 330.4 |
| pos_rx | 4 | 502 | 387 | 269.6 to 283.8 |
| pos_link | 4 | 953 | 623 | pos_clk 301.5 to 345.5, proc_clk 212.8 to 221.0 |
| pos_interp | 4 | 4,394 | 3,809 | 162.9 to 174.9 |
| swath_buffer | 1 | 4,090 | 2,364 | proc_clk 184.2, tx_clk 202.0 and 213.9 |
| tx_side | 1 | 656 | 696 | 242.4 |
| lane_framer | 1 | 46 | 62 | 394.8 |
| regbank | 1 | 1,916 | 3,972 | proc_clk 207.2, tx_clk 273.7 and 318.8, eth_rx_clk 315.7 |
| host port | 4 | 3,360 | 3,234 | eth_rx_clk 200.4 to 210.6, eth_tx_clk 185.4 to 187.4, proc_clk 240.5 to 282.6 |

The resampler's 1,975 cells are the baseline against which the growth of the bad-column change is measured.

## Not run

The I/O ring ran on seed 1 only. The position-clock phase sweep of `position_drop` does not exist yet (known issue 6).
The planted faults of the host port, the resampler and the receive side (`make unit-resampler-planted` and the like)
are outside CI and were not run at the release, except the resampler's (14 caught, on commit 9715f09's sources in the
working tree).
