# Full-size runs, sixth round (netlists Z6 to Z8)

The sixth round of proc_clk closure came after release 1.0 (netlist Z5, `runs/release-1.0`). Its starting point was
the release's own worst paths, and this time nextpnr's detailed timing report (`PNR_EXTRA=--detailed-timing-report`)
was written for every seed. That report gives the arrival time at every endpoint, so the proc_clk endpoints whose
arrival exceeds the 8.89 ns period can be counted; nextpnr still reports only the worst path of each clock. The
count below ignores the setup time (up to 0.29 ns), so it is a slight undercount.

Each netlist was synthesized with `make synth` and placed and routed on the six seeds side by side with
`make full FULL_MODE=quick` (the quick mode only lets a seed that misses a clock finish with its bitstream). Netlists
Z6 and Z7 were built from the work tree during the round and were not committed; every change that they carry is
part of commit 4e23219, whose sources are netlist Z8.

| netlist | sources | change against the netlist before | TRELLIS_COMB |
|---|---|---|---|
| Z5 | 81c92e8 | release 1.0 | 55,792 |
| Z6 | work tree | the register bank's parts (shadows, read copies, active settings, host addresses, delay taps) take the reset from a kept copy each; its answer word, status and write selects carry no reset; counter reads start from registers and take five cycles; the interpolator's answers pass a kept copy per group of four strips | 55,780 |
| Z7 | work tree | Z6 with START, ABORT and the run level through a registered tree (a kept copy per group of four strips and one central, two cycles later for every unit); the read copies take the write from kept data and selects of their own; a copy of start_taken per group of four beamlets; the counter word in a register of its own; a reset copy per delay tap | 55,807 |
| Z8 | 4e23219 | Z7 with the shadow and active STAGGER_b, OFFSET_b and GAIN_b of each group of four beamlets under a reset copy of their own, and the interpolator's choice reading its own copy of query_ready | 55,780 |

## Release paths that started the round

Across the release's seeds, the endpoints above the period fell into these classes (arrival at the endpoint, in ns,
worst seed; the last net named):

| class | arrival (ns) | fixed in |
|---|---|---|
| the register bank's one reset copy into the LSR of its answer word, host addresses, shadows, read copies, selects and crossings | 13.35 | Z6 |
| the counter unit's block RAM address and output, from the host bus master's request | 12.44 | Z6 |
| the read choice (page words into page copies, page copies into group words) | 11.77 | Z6, Z7 |
| START and ABORT formed in the bank, into the strips' and seam stores' copies | 10.73 | Z7 |
| start_taken into the active OFFSET_b and GAIN_b of the strips | 9.76 | Z7, Z8 |
| the interpolator: answer_y's enable, first_id into chosen_id | 9.88 | Z6, Z8 |
| inside a resampler: the sequencer's row count, target, division and spacing enables, the seam search, the along multipliers' product registers | 9.3 to 10.2 | not changed |
| the line FIFO's read side and the intake's header take | 9.1 to 10.7 | not changed |
| the halo store's read address | 9.85 | not changed |

## Timing

Netlist Z6:

```
clock             target     seed4     seed1     seed2     seed3     seed5     seed6
proc_clk           112.5     89.1*     89.4*     88.6*     98.8*     86.1*     90.4*
rx_clk[0]          125.0    139.3    147.6    126.6    150.5    144.3    145.1
rx_clk[1]          125.0    132.5    128.8    125.0    126.9    140.8    153.6
tx_clk[0]          125.0    117.7*    130.7    136.7    126.3    134.1    132.2
tx_clk[1]          125.0    132.9    146.5    135.7    143.3    141.8    158.8
pos_link_clk       200.0    216.5    201.3    217.5    232.7    233.4    272.8
rgmii_rxc          125.0    151.1    138.5    144.3    156.6    120.5*    160.0
eth_tx_clk         125.0    142.7    132.2    132.5    133.3    131.0    108.8*
osc_global          25.0    134.2    131.2    155.6     91.4    167.2    133.6
hold lines                       0         0         0         0         0         0
```

The bank's reset paths were gone except on seed 4, where the one reset copy of the delay taps reached taps at the
pins across the die (10.94 ns); the swath pulses formed in the bank were the worst path on seeds 5 and 6.

Netlist Z7:

```
clock             target     seed4     seed1     seed2     seed3     seed5     seed6
proc_clk           112.5     74.8*     82.3*     91.5*     98.7*     92.6*    100.8*
rx_clk[0]          125.0    132.1    133.3    151.5    147.2    147.0    147.9
rx_clk[1]          125.0    135.1    134.6    136.2    140.5    125.9    143.9
tx_clk[0]          125.0    120.4*    124.5*    129.0    135.4    125.4    133.5
tx_clk[1]          125.0    138.1    140.8    126.6    132.4    154.6    121.5*
pos_link_clk       200.0    212.5    223.6    220.1    290.8    230.8    285.1
rgmii_rxc          125.0    151.8    148.3    145.1    155.0    151.7    140.6
eth_tx_clk         125.0    121.8*    127.5    131.2    113.7*    134.9    124.4*
osc_global          25.0    138.1    112.1    108.0    139.1    136.4    134.1
hold lines                       0         0         0         0         0         0
```

On seeds 4 and 1 the shadows' one reset copy was placed in the top right corner, at (116,4) and (113,3), and reached
shadows of beamlets at the left through 12.69 and 11.47 ns of routing; Z8 splits it by group of four beamlets.

Netlist Z8 (commit 4e23219), the committed seed 3 first:

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5     80.3*     99.9*     99.1*     99.3*     98.3*     86.8*
rx_clk[0]          125.0    144.9    153.9    152.5    143.5    133.5    140.7
rx_clk[1]          125.0    130.1    123.7*    113.8*    142.7    139.7    127.3
tx_clk[0]          125.0    128.8    136.3    141.0    133.5    131.7    116.7*
tx_clk[1]          125.0    136.9    120.0*    154.7    135.1    140.7    144.4
pos_link_clk       200.0    268.2    326.1    221.3    168.7*    251.1    241.1
rgmii_rxc          125.0    134.8    134.0    153.4    134.1    146.6    150.2
eth_tx_clk         125.0    134.7    127.5    115.1*    117.5*    101.7*    113.9*
osc_global          25.0    140.3    158.2    122.1    152.9    134.1    194.3
hold lines                       0         0         0         0         0         0
```

No seed meets every clock. Seed 3 is the only seed that meets every clock but proc_clk and is the committed seed of
`make full`; seeds 1, 2, 4 and 5 reach 98.3 to 99.9 MHz on proc_clk but miss other clocks. Every seed of Z6, Z7 and
Z8 routed with no hold violation and passed the routed crossing check. Z8 took 15.5 to 18.8 minutes a seed (router2
230 to 289 s) with twelve runs of nextpnr side by side.

SHA-256 of each Z8 bitstream (the detailed report does not change the bitstream: the release's seeds 1, 2, 3, 5
and 6 built with it gave the release's bitstreams):

| seed | SHA-256 of `line_assembler.bit` |
|---|---|
| 3 (committed) | 09b67a509878f2d8a9d8551952ef1153dbe80f40a9733a5e36ec1132ae52b11e |
| 1 | 7d456b1f356b6cf580e2d440864485556480b64d2c79ec61ba53187913efa61f |
| 2 | 212e5d01d53f58fb79ecb8d7ab086fb1602177b3032fd5398ef8af6d93425941 |
| 4 | 691523a4b0b272db840a724b7dbc7549b4ea1fa4ef4a3c318a6b7f2b2759da1b |
| 5 | 47026da7143d12902eed6e7711d77079a9c81c5122fb8d9a5cb246f3ffb1bf92 |
| 6 | 484fca3425cc56e4e49f570a74415facab82f0620d249b24085db45b849a08f9 |

The placement of seed 3 is `placement.png`.

proc_clk endpoints above the period, from the detailed report (endpoint pins, seeds in the order 4, 1, 2, 3, 5, 6):

| netlist | failing endpoints |
|---|---|
| Z5 (release) | not reported, 270, 264, 277, 115, 545 |
| Z6 | 142, 93, 306, 217, 422, 287 |
| Z7 | 444, 388, 243, 134, 211, 70 |
| Z8 | 184, 110, 98, 159, 69, 558 |

Worst path of each clock that misses on Z8 (logic and routing in ns):

| seed | clock | MHz | path | logic, routing |
|---|---|---|---|---|
| 3 | proc_clk | 80.3 | `beamlet[10].resampler_b.along.operand_weight[0]` through the multiplier to `along.product[0]` | 3.46, 8.99 |
| 1 | proc_clk | 99.9 | `beamlet[9].resampler_b.along.operand_weight[0]` through the multiplier to `along.product[0]` | 3.46, 6.55 |
| 1 | tx_clk[1] | 120.0 | the buffer side's completion crossing, `completion_sync.view.stage` to `dst_value` | 1.67, 6.66 |
| 1 | rx_clk[1] | 123.7 | the counter crossing's `dst_address` to the receive side's `scan_counts` | 0.76, 7.33 |
| 2 | proc_clk | 99.1 | `beamlet[6].resampler_b.local_reset` through the sequencer to `quotient` (LSR) | 1.78, 8.32 |
| 2 | rx_clk[1] | 113.8 | a line FIFO's `write_count` to its side's `fifo_room` | 2.14, 6.65 |
| 2 | eth_tx_clk | 115.1 | the MDIO unit's `phase` to its `frame` enable | 1.42, 7.27 |
| 4 | proc_clk | 99.3 | a line FIFO's restart handshake through the intake's header take to `query_stamp` | 1.12, 8.95 |
| 4 | pos_link_clk | 168.7 | the position link's `second` to its word FIFO's `write_room_full` | 1.12, 4.81 |
| 4 | eth_tx_clk | 117.5 | the MDIO unit's `phase` to its `frame` enable | 1.42, 7.09 |
| 5 | proc_clk | 98.3 | the intake's `awaiting_answer` through the header take to the line FIFO's `word_waiting` | 1.78, 8.39 |
| 5 | eth_tx_clk | 101.7 | the host transmitter's `ahead` to `arp_candidate` | 1.30, 8.54 |
| 6 | proc_clk | 86.8 | the sequencer's `sample_ahead` to the enable of `target` | 1.48, 10.04 |
| 6 | tx_clk[0] | 116.7 | a lane framer's flags to `tx_bits` | 1.12, 7.46 |
| 6 | eth_tx_clk | 113.9 | the host request buffer's block RAM to the engine's `fields` | 4.26, 4.52 |

The register bank, the swath pulses and the interpolator's choice no longer appear among the worst paths. The worst
proc_clk paths are now inside the units: a resampler's sequencer and along multipliers, whose logic is stretched
over the strip between the block RAM rows that the floorplan fixes (the multiplier at row 34, its product register
13 columns and 8 rows away on seed 3), and the read handshake between a line FIFO and its intake, which passes the
FIFO's restart handshake, the intake's header take and the FIFO's read logic in one cycle. The other clocks that
miss do so on paths with detours of 3 to 4 ns between neighbouring cells (seed 5's eth_tx_clk path spends 4.11 ns
between (87,8) and (84,8)), in the top band where the host port, the register bank and the line FIFOs meet; the
bank's added copies sit in that band, and eth_tx_clk misses on four seeds against two of the release.

## Timing-driven rip-up in the router

nextpnr's `--tmg-ripup` (experimental timing-driven rip-up in router2) was tried on the placements of Z7 seeds 4 and
6 and of all six Z8 seeds, with the same netlist and seed as the runs above:

| run | result |
|---|---|
| Z7 seed 6 | finished, router2 in 153 s; proc_clk 109.7 MHz (100.8 without), 8 failing endpoints (70 without); every other clock met |
| Z7 seed 4 | did not finish: router2 still at iteration 1,343 after 42 minutes of the run, 4 wires overused, and was stopped |
| Z8, six seeds | none finished in 29 minutes: five had reached no overused wire by iterations 550 to 690 and went on ripping up failing paths, seed 6 was at iteration 125 with 6,206 wires overused; all were stopped |

The option shortens routing on the worst paths by a tenth where it converges, but it converged on one run of eight,
so the flow does not use it: a release run must end.

## Not run

The release mode of `make full` (the quick mode places and routes alike and only lets a seed finish), the I/O ring
alone, and the out-of-context runs of the resampler and the position unit, which this round did not change.
