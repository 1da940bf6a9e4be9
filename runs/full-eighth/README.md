# Full-size runs, eighth round (netlists Z10 and Z11)

The eighth round started from the classes of failing endpoints of netlist Z9 (`runs/full-seventh`). Each netlist
was synthesized with `make synth` and placed and routed on the six seeds side by side with
`make full FULL_MODE=quick PNR_EXTRA=--detailed-timing-report`. Endpoints are counted from nextpnr's detailed
report as those whose arrival exceeds the period.

## Netlist Z10

Netlist Z10 is commit 8f6bf20, the sources of Z9 with these changes:

| class on Z9 | endpoints on Z9 | change in Z10 |
|---|---|---|
| the along pass's row take into its row registers | 34 | the row registers load in every idle cycle, so the take enables none of them |
| the sequencer's counts | 40 | the hand-out is the carry into the counts' adders instead of their enable |
| the seam unit's early shift and interior set, a neighbour's owner flag into the across pass | 71 + 5 | the owner flags are registered in the strip, the interior set and the neighbour shifts load on strobes decoded a cycle ahead, both halo words are registered before the side is chosen, and the reset and flush leave the data enables |
| the interpolator's settling enable and the next job's time | 42 | the run start and the end of the settling division take their enables from flip-flops, the next job's time is a register, and each y answer leaves one adder |
| eth_tx_clk, rx_clk[1] and rgmii_rxc paths of the host port and a receive side | 26 | the checksum terms leave a shift register, the byte choice counts with a one-hot copy per pair of groups, the engine's and the MDIO frame's enables come from flags set a cycle ahead, the drop counters clear through their own enables, and the line FIFO's room is a gate on its level bits |

The resampler's unit, planted and specification cases, the position and host units, the receive units with their
planted faults, `make test` and 35 of the 36 CI cases pass on Z10's sources, and `position_drop` stays the listed
miss with the same figures. The anchor of one planted fault of the specification cases (`lost_owner`) follows the
renamed fill flag of the across pass and plants the same fault.

Z10 packs into 55,777 TRELLIS_COMB (55,925 on Z9), 53,618 TRELLIS_FF, 181 DP16KD and 100 MULT18X18D. The committed
seed 3 first:

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5     96.2*    105.2*    102.4*     94.2*     75.1*    109.0*
rx_clk[0]          125.0    158.4    155.3    162.9    148.0    149.2    149.7
rx_clk[1]          125.0    154.0    151.6    141.7    154.0    140.2    143.6
tx_clk[0]          125.0    155.7    142.8    151.8    153.2    154.3    156.7
tx_clk[1]          125.0    132.9    144.9    140.8    147.9    132.0    151.2
pos_link_clk       200.0    277.2    235.6    290.6    207.3    220.6    289.6
rgmii_rxc          125.0    133.9    137.2    174.8    152.8    122.5*    155.4
eth_tx_clk         125.0    147.4    121.1*    167.0    127.2    146.6    158.4
osc_global          25.0    101.2    160.6    169.5    160.9    171.6    113.2
hold lines                       0         0         0         0         0         0
```

| seed | proc_clk endpoints above 8.89 ns | worst proc_clk path | logic, routing (ns) | other clocks missed | router2 (s) | routed crossing check |
|---|---|---|---|---|---|---|
| 3 | 74 | the interpolator's `tail` through the pair select into the answer adder, `answer_y` | 1.63, 8.77 | none | 201 | pass |
| 1 | 54 | a sequencer's `row_valid` through the hand-out into the carry of `rows_started` | 2.33, 7.18 | eth_tx_clk (1 endpoint, 8.26 ns, the engine's address decode into the `mdio_command` enable) | 203 | fail, proc_clk to pos_clk 5.17 ns against 5.00 (SOFT_RESET into the pos_clk reset synchronizer) |
| 2 | 33 | the same class as seed 1 | 2.51, 7.26 | none | 184 | pass |
| 4 | 104 | the interpolator's reset copy through `starting_run` into the enable of `prev_base` | 0.58, 10.04 | none | 152 | pass |
| 5 | 60 | the interpolator's `tail` through the pair select into `answer_y`, with 7.4 ns on one net | 2.41, 10.91 | rgmii_rxc (1 endpoint, 8.16 ns) | 212 | pass |
| 6 | 19 | a strip's reset copy into the seam unit's `state` | 1.49, 7.69 | none | 182 | pass |

The host port's and the receive sides' changes took the eth_tx_clk, rx_clk and tx_clk misses of Z9 off five of
the six seeds. The classes treated in the resamplers are gone from the failing endpoints, but the carry form of
the sequencer's counts made that class larger: the hand-out decode, three LUT levels spread over about 35 rows of
the strip, now lies in front of the 24-bit carry chain, and 12 to 51 endpoints per seed end at `rows_started`.
The interpolator's pair select, one LUT that gates the 40 operand bits of the answer adder, and the interpolator's
run copies, whose enables carry the reset because they sit in the reset block, take the rest. The placement of
seed 3 is `placement-z10.png`. SHA-256 of the bitstreams, seed 3 first: f1405699309614e43a44d91cf1a97681548491e3ec3121521bdab4d87aa6cf44,
d3923dd091f8576c300cc070142bd4fc5e6df36937035b3d426d5b70b659cb48, 3fcc87b81ab15731e1941b126b9240d3c2df0ffa1a906e0e48f7884adb6ce32e,
94d003de804206f4338e59d57ce67f996eae0988d25ec975bc86ef22d708adca, 9cbebe40824abec64d5f1e4a67981b25bc839ec54c7034c34280fed124e947b9,
827aa8e1aabeab9c454aa363d3f20f8f7b23a0af83ea99552aa26945b905cae7.

## Netlist Z11

Netlist Z11 was built from Z10 with the halo read address and read enable in a register per side, loaded a
cycle ahead; the row buffer's addresses formed a stage earlier and its writes registered; the history block RAMs
read through their output registers (REGMODE OUTREG, the along pass a cycle longer); the interpolator's answer
selects and write in flip-flops per ten bits and its data registers out of the reset block; a reset copy per unit
in each resampler; and SOFT_RESET bits 2 and 5 through a two-flop synchronizer in osc_clk (design review C25). Its sources are not kept in the history, since
three of the changes were left out afterwards. It packs into 56,221 TRELLIS_COMB, 221 over the
budget of 56,000, so it is not a candidate; it was routed on the six seeds to see the classes:

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5     92.1*     85.2*     97.1*     86.4*    104.1*    107.5*
rx_clk[0]          125.0    142.7    152.9    154.8    144.2    153.9    133.9
rx_clk[1]          125.0    149.8    149.8    148.7    138.2    162.2    146.7
tx_clk[0]          125.0    145.4    141.4    139.7    149.4    125.4    133.6
tx_clk[1]          125.0    141.5    145.8    134.8    151.7    155.9    138.5
pos_link_clk       200.0    211.5    257.3    230.1    196.0*    213.5    240.0
rgmii_rxc          125.0    148.5    131.2    138.8    150.5    140.8    160.8
eth_tx_clk         125.0    158.0    160.4    152.1    112.7*    142.0    154.9
osc_global          25.0    163.3    124.4    113.9    129.9    124.3    124.3
hold lines                       0         0         0         0         0         0
```

| seed | proc_clk endpoints above 8.89 ns | worst proc_clk path | logic, routing (ns) |
|---|---|---|---|
| 3 | 26 | an intake's `awaiting_answer` into the enable of `query_stamp` | 1.12, 9.74 |
| 1 | 106 | the register bank's `start_taken_group0` into the enables of a group's `offset_active` (76 endpoints) | 0.40, 11.34 |
| 2 | 84 | a sequencer's `state` into `base_shift` | 1.30, 9.00 |
| 4 | 133 | a line FIFO's handshake bridge into `word_waiting` (69 endpoints in the receive side) | 1.60, 9.98 |
| 5 | 4 | the register bank's read data into a delay tap | 0.40, 9.21 |
| 6 | 17 | the position link's FIFO bridge into the enable of `sample_stamp` | 1.25, 8.05 |

The interpolator's answer class is gone from every seed, and the sequencer's counts (not yet changed in Z11) stay
on five. pos_link_clk misses on seed 4 by one endpoint (5.10 ns) and eth_tx_clk by three (up to 8.87 ns). Every
seed routed (router2 183 to 243 s) and passed the routed crossing check. The rest is spread over seeds, with whole
paths of a single register to register net of 9 to 11 ns: the placement, not the logic, sets them.

## Area of the changes

Z11 packs 221 cells over the budget. Each of its changes was small out of context (the resampler alone moved by
-6 to +12 TRELLIS_COMB), so the whole design was synthesized and packed with subsets of them, all on top of Z10
(55,777) and with SOFT_RESET bits 2 and 5 through osc_clk:

| sources | TRELLIS_COMB |
|---|---|
| the interpolator's changes | 55,808 |
| the sequencer's changes | 55,804 |
| the interpolator's and the sequencer's changes (netlist Z12) | 55,772 |
| Z12 and the reset copy per unit (netlist Z13) | 55,901 |
| Z12, the reset copies and the halo read registers | 56,153 |
| the same and the history output registers | 56,166 |
| the same without the reset copies | 56,096 |
| Z11 (without the sequencer's changes, with the row buffer registers) | 56,221 |

The halo read registers take 324 cells in the whole design, although the seam unit alone gained none; where the
flattened core spends them was not measured. The halo, row buffer and history classes had already left the
failing endpoints of Z10, so Z12 and Z13 are built without these three changes.

## Netlist Z12

Netlist Z12 is commit faef138: Z10 with the interpolator's answer selects and write in flip-flops per ten bits
and its data registers out of the reset block; the sequencer's counts adding the hand-out a cycle late from the
flip-flop `counted`, with the readers that act in that cycle adding it back (a k-induction proof against the Z10
sequencer found every port equal), and the decision reading `idle`, registered a cycle ahead, instead of
`row_valid`; and SOFT_RESET bits 2 and 5 through reset synchronizers in osc_clk (design review C25). It packs
into 55,772 TRELLIS_COMB, 54,025 TRELLIS_FF, 181 DP16KD and 100 MULT18X18D.

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5    104.6*    102.3*    102.4*    100.4*    105.3*    103.4*
rx_clk[0]          125.0    144.7    137.3    151.1    149.7    148.7    152.3
rx_clk[1]          125.0    136.8    145.7    152.6    150.8    119.9*    149.4
tx_clk[0]          125.0    152.8    135.3    147.5    138.7    150.1    141.2
tx_clk[1]          125.0    152.9    144.1    157.8    144.8    138.2    130.4
pos_link_clk       200.0    278.6    301.7    231.8    233.2    279.4    236.3
rgmii_rxc          125.0    165.7    147.6    136.8    141.4    163.1    143.9
eth_tx_clk         125.0    147.7    147.1    160.2    126.9    155.9    145.0
osc_global          25.0    148.2    123.6    163.7     99.7    125.7    105.7
hold lines                       0         0         0         0         0         0
```

| seed | proc_clk endpoints above 8.89 ns | worst proc_clk path | logic, routing (ns) | router2 (s) |
|---|---|---|---|---|
| 3 | 6 | the register bank's `line_settings` through the read choice into `page_copy[0]`, by way of a LUT placed 4.6 ns away beside the position receiver | 1.13, 8.44 | 267 |
| 1 | 35 | the counter unit's link select through the overflow decode into the synchronous reset of `write_word` (16 endpoints) | 1.40, 8.37 | 199 |
| 2 | 11 | the same read choice as seed 3 | 1.49, 8.28 | 221 |
| 4 | 2 | a line FIFO's read advance into the enable of `rd_data`, with 6.5 ns on one net | 1.06, 8.90 | 224 |
| 5 | 15 | a seam unit's `weight_sum` into the read address of the neighbour's halo store | 2.22, 7.27 | 252 |
| 6 | 12 | a strip's reset copy into the sequencer's `state` | 1.30, 8.38 | 241 |

The interpolator's and the sequencer's classes are gone, and the failing endpoints fall to 2 to 35 per seed
(19 to 104 on Z10). What remains is one or two paths per seed, each in another unit and each with a single net of
3 to 6.5 ns. rx_clk[1] misses on seed 5 by one endpoint, a line FIFO's `write_count` into `fifo_room` (8.34 ns).
Every seed routed with no hold violation, and the routed crossing check passed on all six. SHA-256 of the
bitstreams, seed 3 first: d939f495fd734c046e01896a8d2d3fc88999c0331bfe5457ff5f156e31df6ecb,
c80937a8ef0a50cc0d4a67b33936a7c6d3f27c470c58c81d34b8865ba74545de, 29b09fc0a09d24e3f1f5b7388310b664ef32d5adf0bb615d357e1b2fcac6c010,
95261454305b1cb9e58d6be9b13a7c4c7ddf8dfebed4d450117695c4b410ff2b, 88a89fa313caa192f4d7572c53387cba104b07783a86046d5eba2a53f2ef9ac6,
51ed17b985a727eeee555abb7f9d98a9291c73351df807a8c6949d4d4109b2bc. The placement of seed 3 is `placement-z12.png`.

On Z12's sources the resampler's unit, planted and specification cases, the interpolator's unit testbench, 35 of
the 36 CI cases (`position_drop` the listed miss, as on Z9) and the long run pass. The long run gave 985 rows and
15,760 packets bit-exact, 393,676 rows/s and 428.3 Mb/s per lane, worst latency 8.770 us (8.759 on the line
transfer of the seventh round), every line stamp within 0.77 cycles and every sample stamp within 0.55 cycles of
its ideal time, and no late row.

## Netlist Z13

Netlist Z13 is Z12 with the reset copy per unit in each resampler (55,901 TRELLIS_COMB). It was built from a
branch of Z12 that carries only that change, and its sources are not kept in the history, since Z12 is the
better of the two:

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5    104.8*    101.5*    105.2*    102.6*    105.4*    100.0*
rx_clk[0]          125.0    143.1    147.2    144.8    149.0    156.5    168.7
rx_clk[1]          125.0    134.9    131.0    145.6    151.2    150.8    137.1
tx_clk[0]          125.0    138.1    149.5    125.1    133.0    157.4    138.4
tx_clk[1]          125.0    135.4    127.7    163.1    154.0    129.7    162.0
pos_link_clk       200.0    294.9    184.0*    254.2    156.7*    261.6    225.6
rgmii_rxc          125.0     96.9*    151.0    141.5    153.0    158.2    168.1
eth_tx_clk         125.0    137.5    139.0    150.1    122.3*    150.1    146.1
osc_global          25.0    114.9    120.0    167.2    141.9    143.8    158.8
hold lines                       0         0         0         0         0         0
```

proc_clk endpoints above the period: 16, 12, 21, 64, 1 and 18 (seeds 3, 1, 2, 4, 5, 6); seed 5 misses by one
endpoint (9.48 ns). pos_link_clk misses on seeds 1 and 4 on the capture register `earlier_bits`, which the
placer put 4.9 to 5.9 ns of route away from the IDDRX1F of its pin, and rgmii_rxc on seed 3 on a single net of
the receive filter's MAC compare (9.56 ns of route). The routed crossing check passed on all six seeds.

On the sources of Z12 with the soft reset testbench, line coverage from the 36 CI cases is 93.6 % (4,137 of
4,421 lines), the four-state run in Icarus saw no X or Z on any output during the 77.71 us after the last reset,
the planted-fault check caught its five active faults, and `.ci/run` passed with an empty HOME in a fresh clone
of commit bbf02f5 in 874 s beside other runs.

## Not run

The release mode of `make full` was not run on Z10 to Z13, because every seed misses proc_clk in the quick runs
and the release mode stops such a seed before its bitstream. The netlist smoke test, the Murphi models, the
full-size proof of the register access bound (the register bank is unchanged since commit 4e23219) and the I/O
ring alone were not rerun. No unit was run out of context on the merged sources.
