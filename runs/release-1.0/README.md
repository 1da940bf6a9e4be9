# Release 1.0 image

Release 1.0 was built with `make full FULL_MODE=quick` in a fresh clone of commit 81c92e8, with an empty build
folder: synthesis, the packed area, six seeds of place and route side by side, the routed crossing check and the
SHA-256 of each bitstream. The quick mode only lets nextpnr finish and write the bitstream of a seed that misses a
clock; placement and routing are those of the release mode. The release commit differs from 81c92e8 only in the
order of `FULL_SEEDS`, which now names seed 4 first, so its `make full` gives the same results. Tools: Yosys 0.69+post
with the slang plugin, nextpnr-ecp5 0.11.1, ecppack from the same Trellis. This is netlist Z5 of the fifth round
(`runs/full-fifth`).

The image does not meet every clock. proc_clk misses on every seed, and the best seed that meets every other clock
(seed 4) reaches 96.2 MHz against 112.5. It is the committed seed and its bitstream is the release image.

## Timing

`make full` wrote this table (`build/full/timing.txt`; the committed seed of that run was still seed 6):

```
clock             target     seed6     seed1     seed2     seed3     seed4     seed5
proc_clk           112.5     73.3*     80.4*     93.2*     94.0*     96.2*    101.9*
rx_clk[0]          125.0    143.0    157.0    154.4    152.5    159.1    151.1
rx_clk[1]          125.0    135.2    135.3    116.8*    151.7    135.5    141.1
tx_clk[0]          125.0    136.3    142.0    121.1*    144.0    147.5    126.0
tx_clk[1]          125.0    152.3    139.4    140.9    146.8    137.4    151.8
pos_link_clk       200.0    283.2    270.0    244.7    243.7    223.2    317.8
rgmii_rxc          125.0    146.6    147.2    160.2    137.5    140.0    149.1
eth_tx_clk         125.0    141.3    129.7    115.6*    135.8    133.2    118.5*
osc_global          25.0    157.2    103.4    146.5    162.7    137.4    136.5
hold lines                       0         0         0         0         0         0
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
```

Against netlist Y (`runs/full-fourth`), pos_link_clk is met on every seed (119.6 to 170.4 MHz before the position
link kept only its capture in pos_clk), rgmii_rxc on every seed, and the best proc_clk rose from 90.2 to 101.9 MHz,
but the spread over the seeds is wider (73.3 to 101.9). No seed has a hold violation. nextpnr reports the worst path
of each clock and no count of failing endpoints.

| seed | worst proc_clk path | logic, routing (ns) |
|---|---|---|
| 6 | the register bank's reset copy, placed at (61,86), into the LSR of `reg_rdata` at (70,19) | 0.68, 12.95 |
| 1 | the host bus master's `reg_valid` into the counter unit's block RAM output register | 1.48, 10.97 |
| 2 | the register bank's `write_data` into a strip's reset copy (a slice's M input) across the die | 0.75, 9.98 |
| 3 | the register bank's reset copy into the LSR of a read copy of GAIN | 0.68, 9.96 |
| 4 | the interpolator's `in_loss` into the enable of `answer_y` | 0.88, 9.52 |
| 5 | a register bus decode register into a strip's reset copy | 1.12, 8.70 |

The register bank now spans the die: its shadows and active settings sit towards the strips that they feed, its
read copies and its read choice near the host port, and one reset copy reaches all of them. The misses of the other
clocks are single nets from a side's reset synchronizer to the lanes at the bottom edge (tx_clk[0], seeds 1 and 5),
the buffer side's Gray decode of the crossed completion (tx_clk[0], seed 2), the line FIFO's write count into its
room flag (rx_clk[1], seed 2), and the host engine's state and address into its read offset and result
(eth_tx_clk, seeds 2 and 5).

## Crossings, resources, bitstreams

The routed crossing check passes on all six seeds. The power-on state now has a copy beside each reset synchronizer,
and the osc_clk paths into the pos_clk and proc_clk synchronizers take 1.87 to 2.92 and 1.90 to 3.09 ns, against
5.5 to 9.0 ns on netlist Y.

| resource | used | of | |
|---|---|---|---|
| TRELLIS_COMB | 55,792 | 83,640 | 67 %, budget 56,000 |
| TRELLIS_FF | 54,379 | 83,640 | 65 % |
| DP16KD | 181 | 208 | 87 % |
| MULT18X18D | 100 | 156 | 64 % |
| TRELLIS_IO | 55 | 365 | |
| EHXPLLL | 3 | 4 | |

Synthesis took 7 minutes, and the six seeds side by side 11 to 16 minutes each (router2 173 to 220 s), with
other runs on the machine.

| seed | SHA-256 of `line_assembler.bit` |
|---|---|
| 1 | 15791617c848f1393ff88d4fedbc1ee81ac0a242f678515a92e049e844bb960a |
| 2 | 1110a5aedb73bb9f86fa76a2811b224f63c8cdca9d9b31027488169b50eb4104 |
| 3 | f9373c32d2f61ade34c2867fd3fef2d325f15f46f8a5f5845a62873a171b29f5 |
| 4 (release) | c949ae5460d5be1205bd37777875cb936f8847c9fe23373834799a854365b5b3 |
| 5 | 7529c45bf8a1f9080a3bcbda85c41a7f4fc5e69a36bbc32bb303cc10215e311d |
| 6 | 1574b82ba69afe2319292ad2ea0b1b372313b0a2cfcf52f29d8d277cb9e7050f |

A second fresh clone of 81c92e8 built seed 6 alone and gave the same bitstream,
1574b82ba69afe2319292ad2ea0b1b372313b0a2cfcf52f29d8d277cb9e7050f. A third fresh clone, on a new machine of the
same kind with an empty build folder, ran `make full FULL_MODE=quick FULL_SEEDS=4`: synthesis, place and route of
seed 4, the routed crossing check (passed) and the SHA-256, which equals the release's,
c949ae5460d5be1205bd37777875cb936f8847c9fe23373834799a854365b5b3, with every clock figure of the table above.
That run's table step then stopped, because `flow/timing_table.py` required at least one other seed; it now takes
the committed seed alone and still fails the run, as a release needs another seed that meets every clock. The
other five seeds were then placed and routed from that clone's netlist with `flow/pnr.sh` and nextpnr's detailed
timing report, and each gave the bitstream of the table above. Every bitstream of the release has therefore been
built twice or three times from the same commit with equal results.

The placement of seed 4 is `placement.png`.

## Checks at the release

| check | commit | result | record |
|---|---|---|---|
| long run at +5 % | 81c92e8 | 985 rows, 393,676 rows/s, 428.3 Mb/s per lane, bit-exact, worst latency 8.743 us | `runs/sim-long` |
| line coverage | 81c92e8 | 92.8 % of 4,158 lines over 35 cases | `runs/coverage` |
| four-state run | 81c92e8 | no X or Z on any output in the 77.57 us after the last reset, 15 rows | |
| register bank out of context | 81c92e8 | 2,132 TRELLIS_COMB, proc_clk 213.1 MHz against 150 | `runs/ooc-core` |
| netlist smoke test | 81c92e8 | three cases equal the model on the netlist, in a fresh clone | `runs/sim-netlist` |
| full-size proof of the register access bound | 81c92e8 | PASS in 35 minutes, in a fresh clone | `runs/regbank-timer` |
| CI cases | 81c92e8 | 34 pass, `position_drop` a listed miss on latency | |
| `.ci/run` with an empty HOME | eebb55d | passed in 556 s on 15 cores, in a fresh clone on a new machine | |

Commit 81c92e8 adds to 28ba85a only the register bank's read copies; every check above ran on its sources.
Commit eebb55d, on which `.ci/run` ran, differs from the release commit only in run records and the README.
