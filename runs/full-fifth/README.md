# Closing the clocks by class of path, fifth round of full-size runs

`make synth` and `flow/pnr.sh quick` (static placer, router2, the floorplan) with six seeds side by side, as in the
fourth round. Tools as before: Yosys 0.69+post with the slang plugin, nextpnr-ecp5 0.11.1, ecppack from the same
Trellis. The quick mode only adds `--timing-allow-fail`, so a seed places and routes exactly as in release mode and
also gets its bitstream. nextpnr reports the worst path of each clock and no count of failing endpoints, so the
tables give the worst path only.

On netlist Y each seed's worst proc_clk path was of a different kind (the stall count's sum, the register read,
START into the dropped-row counter, proc_reset as one net, a path inside a resampler), each 10 to 12.5 ns with 8 to
10.6 ns of routing. This round treated the kinds rather than the worst path, moved the position link's framing out
of pos_clk and pipelined the transmit and host paths. No seed meets every clock.

| netlist | commit | change | TRELLIS_COMB |
|---|---|---|---|
| Y | ebb8038 | as in `runs/full-fourth` | 55,358 |
| Z1 | 426cc39 | proc_clk reset tree, stall sum in registers, read word chosen by page group, per-strip row progress copies, per-seam START copies, registered dropped-row step, start limit guard, link state and history state registered in the strip | 56,530 |
| Z2 | 6ae666e | Z1 with the transmit read stages, the pipelined host port, the power-on copies, the registered halo write and the stall sum as a level of its own | 56,757 (not placed) |
| Z3 | c29276a | Z2 with an ABC9 delay target of 3,400 | 55,601 |
| Z4 | 28ba85a | Z3 with the capture-only position link in a floorplan box, the interpolator's stale-query fix and the register bank's line copies kept | not recorded |
| Z5 | 81c92e8 | Z4 with the register bank's read copies and without the position box; release 1.0 | 55,792 |

## Where the cells went

Z1 took 1,172 more TRELLIS_COMB than Y. Synthesizing Z1 with one file at a time taken back to Y showed that the
register bank alone accounted for 1,062 of them, and within it the stall sum: with the old one-cycle sum and the new
read choice the design packed into 55,463. Out of context the new register bank is only 85 LUT4 larger. The cause
is ABC9's delay target. Without one, ABC9 maps each module for the least depth of its deepest cone, and the stall
sum (sixteen flags counted and added to a 32-bit counter in one cycle) was the core's deepest cone:

```
Y   (stall sum in one cycle)   ABC: A:  Del = 3387.00.  Ar =   33207.0.
Z1  (stall sum in registers)   ABC: A:  Del = 3013.00.  Ar =   34478.0.
```

Registering it lowered the target for the whole core to 3,013, and ABC9 duplicated logic everywhere to reach it.
This is also what the review row B5 saw when the buffer-full flags were first registered. The flow now sets
`abc9.D` to 3,400, the depth that Y had, so the area no longer depends on which cone happens to be deepest (Z3:
55,601). Z2 was not placed.

## Netlist Z1

| clock | target MHz | seed 6 | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|---|---|
| proc_clk | 112.5 | 90.8 | 90.2 | 84.3 | 88.1 | 77.5 | 88.9 |
| rx_clk[0] | 125 | 154.4 | 122.0 | 145.8 | 154.1 | 135.8 | 149.3 |
| rx_clk[1] | 125 | 153.4 | 133.2 | 117.5 | 133.5 | 119.7 | 129.0 |
| tx_clk[0] | 125 | 143.1 | 141.1 | 139.3 | 127.6 | 120.2 | 132.8 |
| tx_clk[1] | 125 | 143.8 | 130.9 | 130.8 | 127.4 | 143.6 | 146.2 |
| pos_link_clk | 200 | 161.3 | 168.4 | 186.2 | 186.8 | 184.2 | 186.4 |
| rgmii_rxc | 125 | 116.0 | 111.8 | 108.7 | 122.2 | 111.2 | 113.6 |
| eth_tx_clk | 125 | 136.8 | 142.7 | 144.2 | 137.7 | 128.4 | 139.9 |

Every seed routed with no hold violation. None of Y's worst proc_clk paths came back, and proc_clk did not rise:
the next paths are as long. On three seeds the worst path ran from the register bank's address register to the
page words, because the line copies had not been kept (their pattern did not match the array's names), so synthesis
merged them back into the address. On seed 2 the resampler's reset copy reached a sequencer register through its
swath-start reset logic, on seed 3 a line FIFO's restart handshake, and on seed 5 the seam owner flag reached the
halo RAM's data pins through the choice of writer:

```
routing  3.86  ... Net core.registers.address[3] (84,19) -> (67,20)
routing  6.25  ... Net core.reg_valid_LUT4_D_1_Z_LUT4_Z_D_LUT4_D_2_C_LUT4_D_Z[2] (75,25) -> (38,41)
routing  2.58  ... Net core.owner_is_right[9] (97,44) -> (74,45)    into core.seam[9].halo.memory DIA14
```

The halo write is now registered after the choice of writer, and the line copies are three named registers.

## Netlist Z3

| clock | target MHz | seed 6 | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|---|---|
| proc_clk | 112.5 | 82.9 | 89.7 | 84.9 | 87.1 | 77.6 | 80.9 |
| rx_clk[0] | 125 | 155.6 | 148.5 | 128.4 | 129.3 | 140.1 | 149.8 |
| rx_clk[1] | 125 | 140.9 | 134.5 | 124.9 | 143.5 | 135.2 | 146.8 |
| tx_clk[0] | 125 | 137.5 | 137.7 | 136.7 | 131.8 | 123.7 | 143.7 |
| tx_clk[1] | 125 | 150.3 | 144.5 | 139.7 | 146.0 | 118.0 | 144.6 |
| pos_link_clk | 200 | 149.7 | 160.3 | 185.2 | 141.8 | 157.5 | 144.9 |
| rgmii_rxc | 125 | 159.3 | 154.3 | 155.9 | 149.0 | 143.4 | 142.1 |
| eth_tx_clk | 125 | 144.3 | 119.3 | 136.2 | 123.2 | 127.1 | 129.6 |

The pipelined receive filter met rgmii_rxc on every seed (108.7 to 122.2 MHz on Z1). The address to page word path
was still the worst proc_clk path on four seeds (the line copies were kept only from Z4 on); on seed 3 it was a path
inside the interpolator (`return_valid` to `phase`, 10.19 ns of routing) and on seed 5 a write data register that
reached a strip across the die on one net of 11.61 ns. eth_tx_clk missed on seeds 1 and 3, where the MDIO unit's
phase reached its frame register's enable through a LUT that the placer put 40 to 54 rows below the top band
(3.2 to 3.9 ns on one net). tx_clk[1] missed on seed 4 in the buffer side's Gray decode of the crossed completion
(1.67 ns of logic), and tx_clk[0] on the same seed where a lane framer's CRC fed a lane 37 columns away (4.72 ns).
pos_link_clk was still limited by the old link's reset copy reaching the framer (5.6 to 6.0 ns on one net).

## Netlist Z4: the position box

Z4 was built from a fresh clone of 28ba85a. Only seed 4 placed; on seeds 1, 2, 3, 5 and 6 (and on a second build of
seed 6) the static placer ended with

```
Info: Strict legalising 70761 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Z3, without the box, had legalised on every seed. The box (X2 to X7, Y25 to Y32) held the capture side of the new
position link, some 90 cells with two distributed RAMs, and was removed. Seed 4 reached pos_link_clk 288.9 MHz with
the box, proc_clk 75.2 MHz (the line copy of the settings page into its page word, 12.35 ns of routing, because the
page word follows the shadows towards the strips), eth_tx_clk 129.2 and every other clock met. The read copies of Z5
answer that path.

## Netlist Z5: release 1.0

Z5 routed on all six seeds, with the routed crossing check passing on each; its figures, worst paths, resources and
bitstreams are in `runs/release-1.0`. proc_clk spread from 73.3 to 101.9 MHz, the widest of any netlist, with the
worst paths now starting at the register bank, whose parts spread from the strips to the host port under one reset
copy. pos_link_clk (223.2 to 317.8 MHz without the box) and rgmii_rxc are met on every seed.

| clock | Y (best of six) | Z1 | Z3 | Z5 (release) |
|---|---|---|---|---|
| proc_clk | 90.2 | 90.8 | 89.7 | 101.9 |
| pos_link_clk | 170.4 | 186.8 | 185.2 | 317.8 |
| seeds meeting every clock but proc_clk | 0 of 6 | 0 of 6 | 0 of 6 | 4 of 6 |

Not run in this round: a count of failing endpoints (nextpnr gives none), the I/O ring alone, and a full-size run of
the register bank in a box of its own.
