# Full-size runs, tenth round (netlists Z17 to Z20)

The tenth round started from the failing endpoints of netlist Z14 (`runs/full-ninth`) and of the trials Z15 and
Z16, grouped by class over all eighteen routed seeds. Each netlist was synthesized with `make synth` and placed and
routed on the six seeds side by side with `make full FULL_MODE=quick PNR_EXTRA=--detailed-timing-report`.
Endpoints are counted from nextpnr's detailed report as those whose arrival exceeds the period. The timing tables
list the seeds in the order of `FULL_SEEDS`, the committed seed first.

## Netlist Z17

Netlist Z17 is commit 73c25f5: Z14 with the register bank's one-hot read choice of page 0 and the receive filter's
drop count out of the reset block (the trials Z15 and Z16 of `runs/full-ninth`), and these changes:

| class on Z14 to Z16 | seeds | change in Z17 |
|---|---|---|
| the bank's write word into a far gain shadow or delay tap, 9 to 11 ns of route | Z14 3, 4, 5; Z16 1 | the word of the shadows and taps kept apart from that of the read copies (synthesis had merged them), and a write stage per group of four beamlets and per tap |
| a seam unit's weight sum through its clamp and adder into the neighbour's halo read address | Z14 2, 3, 4, 5; Z15 5; Z16 3, 6 | the RT[h] address registered in S_CHECK |
| a strip's reset or swath pulse through a LUT shared across the strip into the sequencer's state | Z14 4, 5; Z15 2; Z16 1, 2, 4, 6 | the sequencer's clear from a flip-flop per strip, loaded a cycle ahead |
| a transmit side's reset synchronizer into the framers' output registers, 7.7 ns | Z14 6; Z16 3 | a reset copy for the framers |

It packs into 55,846 TRELLIS_COMB, 181 DP16KD and 100 MULT18X18D. Seed 2 meets every clock with no hold violation
and passes the routed crossing check; seed 1 meets proc_clk and misses eth_tx_clk by three endpoints.

```
clock             target     seed1     seed3     seed2     seed4     seed5     seed6
proc_clk           112.5    113.3    102.7*    115.9    101.5*    107.0*     88.4*
rx_clk[0]          125.0    148.8    162.2    150.8    138.7    156.4    144.7
rx_clk[1]          125.0    145.3    151.8    139.8    141.4    136.4    142.5
tx_clk[0]          125.0    154.2    141.7    157.5    160.0    178.7    169.9
tx_clk[1]          125.0    169.8    155.6    140.5    157.5    159.7    152.4
pos_link_clk       200.0    215.0    247.8    269.2    264.4    245.1    267.4
rgmii_rxc          125.0    161.2    146.2    141.1    129.1    153.1    145.9
eth_tx_clk         125.0    118.7*    164.5    137.3    149.2    126.6    155.8
osc_global          25.0    182.0    100.0    125.9    162.3    113.2    110.6
hold lines                       0         0         0         0         0         0
```

| seed | endpoints above the period | worst path | router2 (s) |
|---|---|---|---|
| 1 | eth_tx_clk 3 | the host engine's entry address through the choice of its own registers into `result`, six LUT levels | 149 |
| 3 | proc_clk 18 | the bank's page register through the address decode into the remote request index | 138 |
| 2 | none | | 147 |
| 4 | proc_clk 13 | the interpolator's run state through the commit choice into the arrival queue's head | 134 |
| 5 | proc_clk 1 | the bank's write word into a group stage, 8.95 ns of route | 121 |
| 6 | proc_clk 16 | the bank's write word into the far delay tap stages, 10.9 ns of route | 136 |

The routed crossing check passed on five seeds and failed on seed 5: the worst rx_clk[0] to proc_clk path ended at
the first stage of a receive side's link-state synchronizer, whose synchronous clear had put a LUT in front of the
stage and given the stage that LUT's name, which no crossing lists.

## Netlist Z18

Netlist Z18 is commit 1d704dd: Z17 with the bank's write word carried by a kept copy per half of the die before the
group and tap stages, the remote-domain and counter decodes registered with the request, the host engine's own
registers decoded in DECODE, a flag `y_now_fraction` registered beside y_now in place of each sequencer's OR of
sixteen bits (synthesis had shared one LUT tree between the strips), and the link-state synchronizer cleared by an
asynchronous reset. It packs into 55,749 TRELLIS_COMB.

```
clock             target     seed1     seed3     seed2     seed4     seed5     seed6
proc_clk           112.5    107.2*    107.4*    101.0*    110.1*    110.6*    103.8*
rx_clk[0]          125.0    163.7    160.8    164.7    157.2    159.0    158.1
rx_clk[1]          125.0    157.5    134.7    160.8    160.2    158.6    151.6
tx_clk[0]          125.0    147.3    151.2    149.0    138.0    151.1    149.7
tx_clk[1]          125.0    118.4*    160.8    148.8    170.7    161.8    160.1
pos_link_clk       200.0    265.7    250.0    310.2    275.0    220.9    231.8
rgmii_rxc          125.0    149.5    131.6    147.9    148.6    141.2    152.0
eth_tx_clk         125.0    132.3    148.0    155.0    145.7    134.5    135.2
osc_global          25.0    120.5    164.2    144.8    167.4    131.0    122.3
hold lines                       0         0         0         0         0         0
```

proc_clk endpoints above the period: 3, 3, 58, 2, 1 and 7 (seeds 1, 3, 2, 4, 5, 6). No seed met every clock, and
the worst path of five seeds was the bank's address decode from the registered request bits into `delay_select`,
`group_chosen` and `local_word`, four to five LUT levels that synthesis shared between the selects. Seed 1 missed
tx_clk[1] on the side's reset synchronizer into the side's own start flag (7.8 ns of route). Every seed passed the
routed crossing check (router2 181 to 204 s).

## Netlist Z19

Netlist Z19 is commit ce6c996: Z18 with the bank's write selects, local read word and group choice taken from one-hot
lines registered with the request. It packs into 55,827 TRELLIS_COMB.

```
clock             target     seed1     seed3     seed2     seed4     seed5     seed6
proc_clk           112.5    110.9*    104.8*    105.0*    112.8    107.0*    109.2*
rx_clk[0]          125.0    143.2    148.6    147.9    156.8    138.8    137.1
rx_clk[1]          125.0    143.3    151.4    147.9    158.3    132.2    141.3
tx_clk[0]          125.0    150.2    151.4    142.8    145.1    155.5    153.7
tx_clk[1]          125.0    125.2    146.1    151.5    145.2    154.7    142.1
pos_link_clk       200.0    261.9    281.7    214.7    252.1    224.0    266.9
rgmii_rxc          125.0    148.1    130.0    146.0    117.1*    150.3    145.2
eth_tx_clk         125.0    143.6    125.7    154.2    133.2    138.0    153.7
osc_global          25.0    143.2    136.5    197.4    135.2    194.2    123.7
hold lines                       0         0         0         0         0         0
```

| seed | endpoints above the period | worst path | router2 (s) |
|---|---|---|---|
| 1 | proc_clk 1 | the interpolator's and-or choice of a query stamp into `enqueue_stamp` | 219 |
| 3 | proc_clk 7 | seam units: the tap-first flag into `largest`'s enable, and `early_found` | 233 |
| 2 | proc_clk 1 | the bank's LINK_STATUS bit 2, chosen by the address register | 169 |
| 4 | rgmii_rxc 15 | the receive filter's decided cause into the drop count's choice, 5.4 ns of route | 220 |
| 5 | proc_clk 5 | seam units: `sum_unity` into the state | 224 |
| 6 | proc_clk 2 | the interpolator's stamp choice, and the Gray decode of a swath buffer side's free pointer | 206 |

Every seed passed the routed crossing check. On Z19's sources the 36 CI cases gave 35 passes with `position_drop`
the listed miss (15 late rows, 22.217 us), the four-state run passed, line coverage was 93.7 % (4,215 of 4,499
lines), and the long run passed bit-exactly at 393,676 rows/s and 428.3 Mb/s per lane.

## Netlist Z20

Netlist Z20 is commit 7f28501: Z19 with every register of a transmit side taking tx_reset through a reset copy of its
own (the framers through a second copy), and bit 2 of LINK_STATUS chosen by a kept line copy and a flag loaded with
the request. Commit 8335cd1 removes two blank lines from the register bank and nothing else of the RTL; CI's synthesis of the landed sources packs into the same 55,824 TRELLIS_COMB (the netlists were not compared). Z20 packs
into 55,824 TRELLIS_COMB, 54,801 TRELLIS_FF, 181 DP16KD and 100 MULT18X18D. The table keeps the order of Z19's
runs, with seed 1 first:

```
clock             target     seed1     seed3     seed2     seed4     seed5     seed6
proc_clk           112.5    106.3*    106.3*    113.9    113.3    109.0*    119.1
rx_clk[0]          125.0    156.2    151.3    158.4    155.2    147.9    163.0
rx_clk[1]          125.0    166.1    127.0    147.7    132.6    154.4    157.1
tx_clk[0]          125.0    134.2    142.1    139.5    158.4    159.4    153.1
tx_clk[1]          125.0    147.5    150.4    150.2    150.7    156.5    147.8
pos_link_clk       200.0    297.5    266.2    251.4    276.9    266.0    267.0
rgmii_rxc          125.0    134.1    132.2    147.8    168.5    150.2    127.2
eth_tx_clk         125.0    106.9*    145.7    149.0    149.1    145.2    155.5
osc_global          25.0    150.5    169.7    163.8    192.5    189.4    140.3
hold lines                       0         0         0         0         0         0
```

Seeds 2, 4 and 6 meet every clock with no hold violation, and every seed passed the routed crossing check. The
committed seed is now seed 6, which has the most margin (`FULL_SEEDS` in `mk/flow.mk`). The seeds that miss:

| seed | endpoints above the period | worst path | router2 (s) |
|---|---|---|---|
| 1 | proc_clk 14, eth_tx_clk 2 | the bank's kept line copy, which synthesis merged with the counter unit's read address, through the choice of a link's state over the strips into the counter unit's `read_link_state`; on eth_tx_clk the host address crossing's pulse into the engine's address cache enable over 6.4 ns of route | 124 |
| 3 | proc_clk 2 | a resampler intake's line flag through its stall and header take into the enable of `query_stamp`, 4.8 ns of route | 169 |
| 5 | proc_clk 1 | the counter unit's item register through the choice of the latest count into `difference` | 146 |

SHA-256 of the quick-mode bitstreams: seed 6 e60b84565ee6c6c00bdb247770e1bbf968c6115110414e3e63895365563fde2f,
seed 2 086238b51a01945d8bfe7cc344c2c0c2be14d86348e24b895e8707276f3d4d92, seed 4
4f262cb8a8dcc1b64c9d040c0649319cbe4173c75f3888b66095b8d6e1e2d785, seed 1
2244cb71566be10e06f1d4dd1f8024aae897b7a8f7feb24e00c980c3267032c1, seed 3
5c7f245f5e18641a15e21aecf2da95bec8227e6d2d35d7dd42a7b11de555a829, seed 5
9324ff0ae99f5d3a9e5ef578d13f1dceac5d95b050cbcf165cd2916fcf33f074. The placement of seed 6 is
`placement-z20.png`.

Seeds 6, 2 and 4 were placed and routed again in release mode, without `--timing-allow-fail`
(`flow/pnr.sh release SEED`): each finished with every clock passing and no hold violation, each bitstream's
SHA-256 equals that of its quick run, and the routed crossing check passed on each (router2 129 to 132 s).

```
seed 6  '$glbnet$proc_clk': 119.09 MHz (PASS at 112.51 MHz)
seed 2  '$glbnet$proc_clk': 113.92 MHz (PASS at 112.51 MHz)
seed 4  '$glbnet$proc_clk': 113.31 MHz (PASS at 112.51 MHz)
seed 6  '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 127.21 MHz (PASS at 125.00 MHz)
```

## Across the round

| netlist | TRELLIS_COMB | proc_clk endpoints above the period, seeds 1 to 6 | seeds meeting every clock |
|---|---|---|---|
| Z14 (`runs/full-ninth`) | 55,814 | 0, 7, 5, 16, 22, 5 | 1 |
| Z17 | 55,846 | 0, 0, 18, 13, 1, 16 | 2 |
| Z18 | 55,749 | 3, 58, 3, 2, 1, 7 | none |
| Z19 | 55,827 | 1, 1, 7, 0, 5, 2 | none |
| Z20 | 55,824 | 14, 0, 2, 0, 1, 0 | 2, 4, 6 |

Each change took a class of path off every seed on which it had been the worst, and the next worst path of a seed
then lay in another unit. From Z18 on the worst path of most seeds was a single path of one unit, with one to seven
endpoints above the period.

## Other checks

| check | Z19 (ce6c996) | Z20 (7f28501) |
|---|---|---|
| 36 CI cases (`make sim-ci`) | 35 pass, `position_drop` the listed miss: 15 rows late, worst 22.217 us | the same, worst 22.209 us |
| long run at +5 % (`make sim-long`) | 985 rows, 15,760 packets bit-exact, 393,676 rows/s, 428.3 Mb/s per lane | the same, worst latency 8.775 us, line stamps within 0.77 cycles, sample stamps within 0.55 |
| line coverage (`make coverage`) | 93.7 %, 4,215 of 4,499 lines | 93.7 %, 4,217 of 4,501 lines |
| four-state run (`make sim-x`) | passed | passed, no X or Z in the 77.71 us after the last reset |
| netlist smoke test (`make sim-netlist`) | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` equal the model (synthesis 368 s, Verilator build 975 s beside other runs) | the same three cases equal the model (synthesis 283 s, Verilator build 715 s beside `.ci/run`) |

The unit testbenches were run on each change as its commit message gives: the register bank's (157 checks, then 461
with the alias and neighbour checks that the review of the one-hot decode asked for), the resampler's unit and
specification cases with their planted faults, the position, receive, transmit, swath buffer and host units, and
the host port's 30 planted faults. The design review of the round is in rows C34 to C42 of *Design review*.

## Not run

The Murphi models and the I/O ring alone, which the round did not change; the full-size proof of the register
access bound (the bank's bus sequencing is unchanged, and the small proof and its failing twin pass on Z20); the
out-of-context runs of the changed units; release mode on Z20 seeds 1, 3 and 5, which miss a clock.

## HeAP placements

The static placer's worst paths of this round include cells placed far from every cell they connect (a shared
LUT 40 rows from both its source and its load, an RGMII input register 50 rows from the PHY pins), which HeAP's
timing-driven placement with detailed refinement could avoid. HeAP (`PLACER=heap`, three threads and parallel
refinement) was run on netlist Z16 for seeds 1 to 3. With the default cell placement timeout two seeds stopped at
legalisation ("Unable to find legal placement for cell ... after 10001 attempts", a reset copy and a reset
synchronizer stage); run again without the timeout they placed. router2 then diverged on all three: 20,000 to
46,000 overused wires at iterations 48 to 92, rising, when the runs were stopped after about 70 minutes. The flow
keeps the static placer.
