# Whole design, floorplan and first complete route

`make synth` and `flow/pnr.sh` as in `runs/full-second`, with two changes to the flow: `flow/floorplan.py` fixes
the block RAMs and multipliers of every beamlet in a strip of the die of its own, and the static placer places
the rest. Runs were made with `flow/pnr.sh quick` (`--timing-allow-fail`), so that a run that misses timing still
writes its routed netlist, its report and a bitstream. Tools as before: Yosys 0.69+post with the slang plugin,
nextpnr-ecp5 0.11.1, ecppack from the same Trellis.

## What the placed netlist G showed

The placement of netlist G was read net by net. Two nets drove the clear and reset pins of every resampler: the
swath clear (the OR of START's and ABORT's pulses, 3,006 sinks in all sixteen resamplers) and one resampler's
reset copy (1,268 sinks), because Yosys had merged the sixteen alike copies of each. A keep attribute on the
wire had not stopped the merge; one on the register cell does. The block RAMs of a resampler were spread over
the die, for example resampler 3's two history copies at X40 and X78 with its weight table at X10.

| net in netlist G | sinks | span in tiles |
|---|---|---|
| `proc_reset` | 2,987 | 209 |
| swath clear, merged | 3,006 | 196 |
| resampler reset copy, merged | 1,268 | 147 |
| `registers.start_taken` | 701 | 135 |

## Changes

| netlist | commit | change |
|---|---|---|
| H | f97adc8 | each resampler takes a registered copy of START's and ABORT's pulses from their next values in the register bank; the copies and the resamplers' reset copies are kept as cells |
| J | 8bcfde9 | the resampler cut to 2,175 cells and the position unit to 5,236 (`runs/ooc-resampler`, `runs/ooc-position`), the seam unit's multiplier moved out of the top row of the floorplan |
| K, L | 8bcfde9, 07fee87 | each resampler kept as a level of hierarchy; L with the register bank's fixes below |
| M | 07fee87 | the register bank's fixes, resamplers flattened as in J |
| N | RTL of 07fee87, synthesis of 981ad30, the same design as b11ab15 | the registers that follow the broadcast inputs kept apart in synthesis |
| Q | 981ad30 | N with a register stage before the stall counter, taken out again |

The floorplan gives beamlet b the b-th sixteenth of every row of block RAMs and multipliers: its line FIFO and
history copies in the top row of block RAMs, its weight table and the halo store of seam b in the second, its two
row buffer halves and the first bank of its swath buffer segment in the third, the other three banks in the
fourth. The intake multiplier sits in the top row of multipliers, the along pass's two in the second, and the
across pass's two with the seam unit's in the third. The other block RAMs and multipliers are left to the placer.

## Place and route

The static placer, which could not legalise the block RAMs before, converges once they are fixed. HeAP placements
of netlist H with the floorplan still left router2 diverging, while the static placements brought it to a few
hundred overused wires or fewer before it rose again. Netlist J routed on all three static seeds with the default
weights:

| netlist, placer, seed | overused wires at iteration 1, 5, 10, 20 | fewest | end |
|---|---|---|---|
| H, HeAP, 1 | 83,732, 12,786, 5,380, 8,037 | 5,092 at 13 | 14,780 at iteration 26, stopped |
| H, static, 1 | 86,127, 11,686, 2,686, 430 | 256 at 27 | 5,665 at iteration 61, stopped |
| H, static, 2 | 84,489, 11,042, 2,303, 384 | 5 at 108 | 5,660 at iteration 265, stopped |
| J, static, 1 | 76,726, 8,014, 1,357, 176 | | routed at iteration 74 |
| J, static, 2 | 75,543, 7,804, 1,237, 194 | | routed at iteration 123 |
| J, static, 3 | 76,690, 7,577, 1,181, 131 | | routed at iteration 64 |
| J, static, 4, `--router2-alt-weights` | 44,737, 13,495, 6,544, 2,660 | 299 at 115 | 335 at iteration 116, stopped |

Netlist J packs into 59,360 TRELLIS_COMB (71 %), 50,417 TRELLIS_FF (60 %), 827 TRELLIS_RAMW, 181 DP16KD and 100
MULT18X18D. A run takes 23 to 27 minutes with five runs side by side:

| stage | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| whole run, from the netlist to the bitstream | 23 min | 23 min | 26 min |
| of it the placer's refinement | 552 s | 455 s | 696 s |
| of it router2 | 363 s | 425 s | 392 s |

Every run ends with a bitstream from ecppack. No hold violation is reported on any seed, and the routed check of
the clock crossings (`make crossings-routed` on seed 1) passes. The clocks:

| clock | target MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| proc_clk | 112.5 | 84.0 | 78.3 | 81.8 |
| rx_clk[0] | 125 | 110.8 | 128.3 | 103.2 |
| rx_clk[1] | 125 | 127.5 | 114.7 | 105.4 |
| tx_clk[0] | 125 | 133.7 | 125.1 | 128.1 |
| tx_clk[1] | 125 | 118.8 | 131.8 | 116.7 |
| pos_link_clk | 200 | 125.7 | 160.2 | 133.7 |
| rgmii_rxc | 125 | 133.7 | 111.7 | 146.9 |
| eth_tx_clk | 125 | 113.5 | 102.7 | 109.7 |
| osc_global | 25 | 176.2 | 115.2 | 125.2 |

## Worst paths

proc_clk on seed 2 ran from the held register address through the 16-way choice of the recovering flags, whose
LUTs lay beside the resamplers, into `reg_rdata`:

```
clk-to-q  0.40  0.40 Source core.registers.address_TRELLIS_FF_Q_1.Q
routing   2.09  8.71 Net core.beamlet[3].resampler_b.across.obs_row_..._Z[2] (35,23) -> (73,23)
routing   1.98 12.77 Net core.counters.read_link_state[0]_..._Z[2] (85,38) -> (76,17)
1.68 ns logic, 11.09 ns routing
```

On seed 1 it ran from the address through the CONTROL decode to the next value of ABORT's pulse and on to the
copy of resampler 15 (11.90 ns, 5.12 ns of it the last net). The register bank now registers the flags and
chooses LINK_STATUS bit 2 a cycle ahead, and decodes CONTROL as the request is taken.

The placement also kept alike registers of the sixteen resamplers merged that follow the broadcast inputs (the
held position answer, the rows of the time base, the local settings), so one register fed every strip from one
end of the die. Netlists K and L kept each resampler as a level of hierarchy in synthesis against this (below).

The other misses are placements rather than logic depth: a handshake crossing of the counter unit with its
three LUTs 40 tiles apart (rx_clk[1], seed 2), the host engine's cache flag placed 45 rows from its logic
(eth_tx_clk, seed 1), the position link's status register 47 rows below its counter (pos_link_clk, seed 1).
The static placer weights timing only in its final refinement.

## Netlist M

Netlist M (commit 07fee87) takes the register bank's two fixes above. Keeping each resampler as a level of
hierarchy (netlists K and L, 55,136 and 55,154 flip-flops against 50,417) was tried first: the static placer's
strict legalisation had not finished after 14 to 20 minutes on five runs and HeAP's first legalisation after 30
minutes on one, and the one HeAP run that legalised left router2 diverging (12,703 overused wires at iteration
26). Those runs were stopped, and M keeps the resamplers flattened as J does.

M packs into 59,395 TRELLIS_COMB (71 %) and routed on seeds 1, 2 and 4 (104, 114 and 75 router2 iterations,
401, 414 and 307 s). Seed 3 and a run of seed 2 with timing-driven rip-up (`--tmg-ripup`) were still at 68 and
191 overused wires after more than 100 iterations and were stopped. HeAP on seed 1 with the floorplan reached
1,496 overused wires at iteration 18.

| clock | target MHz | seed 1 | seed 2 | seed 4 |
|---|---|---|---|---|
| proc_clk | 112.5 | 79.9 | 66.0 | 82.5 |
| rx_clk[0] | 125 | 125.1 | 115.3 | 119.3 |
| rx_clk[1] | 125 | 114.1 | 129.5 | 134.0 |
| tx_clk[0] | 125 | 132.8 | 114.8 | 110.9 |
| tx_clk[1] | 125 | 111.9 | 122.7 | 133.6 |
| pos_link_clk | 200 | 181.6 | 182.1 | 152.1 |
| rgmii_rxc | 125 | 139.9 | 120.3 | 133.8 |
| eth_tx_clk | 125 | 93.9 | 108.7 | 94.8 |
| osc_global | 25 | 119.0 | 123.2 | 117.3 |

The two fixes removed the paths they were made for, and the register bank is still on the worst proc_clk path of
every seed. On seed 1 the stall counter added the count of the sixteen buffer-full flags, which come from across
the die, straight into its 32 bits (12.51 ns); registering the flags first was tried in netlist Q and taken out
again (below). On seed 2
the page choice of a local read crossed a congested patch in the top band, one net taking 7.64 ns for two tiles
(15.16 ns in all). On seed 4 the held address went through the delay-tap decode into a page word (12.12 ns). The
worst eth_tx_clk paths lie in the host engine and transmitter, with single nets of 4 to 5 ns in the same band.
Those nets are long because the band is crowded, not because the cells are far apart.

The routed check of the clock crossings fails on these runs, where it passed on J's seed 1:

```
crossing_check: [over] osc_clk -> pos_clk: worst path 9.145 ns exceeds the bound 5.000 ns of domain_reset
crossing_check: [over] osc_clk -> eth_tx_clk: worst path 9.054 ns exceeds the bound 8.000 ns of domain_reset
crossing_check: [unmatched] proc_clk -> osc_clk: the worst path ends at clocks.side_resets[1].rx_reset_sync.reset_out_TRELLIS_FF_Q.LSR, which no crossing of this pair lists
```

The power-on register sits in a corner of the die and asserts every domain's reset synchronizer, whose bound is
one period of the destination clock. The unmatched paths ended at the synchronizers' second stage, which the
netlist names after the `reset_out` port; the crossing table now lists that name beside `stage` for the three
reset rows, and with it the check leaves the over-bound power-on paths on every seed but J's first, and on J's
seed 2 an rx_clk[1] to proc_clk path into a receiver's loss flag that no row lists.

## Netlists N and Q

Netlist N (the RTL of M, commit 07fee87, synthesized as in commit 981ad30) keeps the resamplers flattened but keeps
apart, as cells, the registers that follow the broadcast inputs: the local settings and time base, the held
position answers, the seen flags and the row counts. It takes 2,050 more flip-flops than M and packs into 60,062
TRELLIS_COMB (72 %) and 52,481 TRELLIS_FF (63 %).

N routed on seeds 2, 3, 5 and 6. Seeds 1 and 4 came down to 20 and 61 overused wires and rose again (396 at
iteration 196, 1,612 at iteration 182), and were stopped. Each routed run took 23 to 28 minutes with up to seven
runs side by side.

| seed | overused wires at iteration 1, 5, 10, 20 | router2 iterations | router2 time |
|---|---|---|---|
| 2 | 79,404, 9,260, 1,530, 205 | 87 | 686 s |
| 3 | 79,577, 9,482, 1,955, 295 | 135 | 486 s |
| 5 | 79,451, 8,667, 1,591, 257 | 103 | 606 s |
| 6 | 79,129, 8,357, 1,400, 197 | 87 | 579 s |

| clock | target MHz | seed 2 | seed 3 | seed 5 | seed 6 |
|---|---|---|---|---|---|
| proc_clk | 112.5 | 87.0 | 83.2 | 70.0 | 79.8 |
| rx_clk[0] | 125 | 111.0 | 118.5 | 119.1 | 112.1 |
| rx_clk[1] | 125 | 124.5 | 121.9 | 113.4 | 119.0 |
| tx_clk[0] | 125 | 125.2 | 118.4 | 119.1 | 123.3 |
| tx_clk[1] | 125 | 117.7 | 140.8 | 125.0 | 144.7 |
| pos_link_clk | 200 | 169.5 | 148.7 | 138.1 | 140.6 |
| rgmii_rxc | 125 | 114.7 | 128.4 | 98.7 | 137.9 |
| eth_tx_clk | 125 | 109.9 | 93.6 | 107.2 | 99.1 |
| osc_global | 25 | 126.4 | 116.1 | 111.0 | 128.0 |

No hold violation is reported. The worst proc_clk path of seed 2 runs from the held register address through the
register bank's write decode to the clock enable of a shadow register placed 26 rows away (11.50 ns, 10.39 ns of
it routing). The routed crossing check fails on every seed on the power-on path to the pos_clk reset synchronizer (5.4 to
8.3 ns against 5.0), and on seed 5 also on the one to eth_rx_clk (8.3 ns against 8.0).

![placement of netlist N, seed 2](placement.png)

The picture is of netlist N, seed 2, after routing, coloured as in `runs/full-second`. The resamplers fill the die
between the receive sides at the top and the swath buffer and transmit sides at the bottom, the left eight in
yellows and the right eight in pinks. The position unit, whose block RAMs the floorplan leaves free, lies in the
middle of the right half among the resamplers 8 to 15, and the register bank and host port share the top band
with the receive sides.

Netlist Q added to N a register stage in front of the register bank's stall counter, the worst path of M's seed
1. ABC then mapped the flattened core into 1,642 more LUT4, 602 more L6MUX21 and 1,019 more PFUMX, Q packed into
61,714 TRELLIS_COMB, two of five seeds had not legalised after 20 minutes, and the seed that routed (seed 2) gave
proc_clk 79.9 MHz, its worst path from a line FIFO's unregistered block RAM output (4.26 ns clock to output) through
the intake's take of the line into the FIFO's word flag. The stage was taken out again, so the committed RTL is
that of N.

## Not done

The release mode (`flow/pnr.sh release`), which stops on a missed clock, was not run, since every seed misses.
No seed meets every clock, so no bitstream is a release image. The crossing table was not extended for the soft
reset path, and the register bank's read path was not pipelined further: a fourth cycle for a local read
changes the register timing that the unit test and *Registers* give.
