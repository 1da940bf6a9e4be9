# Line assembler

Production image of the multi-beam wafer inspector's line assembler on the LFE5U-85F-8BG756 (ECP5, CABGA756, speed grade 8). Sixteen beamlet links at 48 Mpx/s are corrected, resampled along and across the scan onto a position grid, assembled in a 64-row swath buffer and sent as 2,048-pixel rows on sixteen LVDS lanes. A gigabit RGMII port carries register access in UDP.

The specification is in `doc/` (reStructuredText). `spec.rst` comes first, then the formats, the data path arithmetic, the units, the registers, the pin, clock and crossing plans, the interface, the external interface timing, the design review, the model, the protocol models and the verification plan. `handoff.rst` collects what the board layout and the system integration build to.

## Test command

```
bash .ci/run
```

It installs the Debian packages it uses, checks that the FPGA tools are on PATH, and runs `make ci`: Verilator lint of the whole design, every unit testbench (including the resampler cases written from the specification), the reference model's tests, the pin plan check, the crossing table check, the 35 short top-level cases against the model, synthesis of the whole design and its packing by nextpnr with the floorplan, held to the area budget (at most 56,000 TRELLIS_COMB, 190 DP16KD and 156 MULT18X18D, `flow/pack_check.py`), packing of the I/O ring, and the planted-fault check. CI does not place and route the whole design: one seed takes 13 to 28 minutes, which with the rest of CI (9 minutes) would pass the twenty minutes that CI aims at (`runs/full-third`, `runs/full-fourth`), so that is the release target `make full`. The release runs are separate make targets:

| target | what it runs |
| --- | --- |
| `make full` | place and route of the whole design with the floorplan, the committed seed 6 and seeds 1 to 5 side by side, and the timing table per clock; `FULL_MODE=quick` routes a seed that misses a clock to the end and writes its placement picture and bitstream |
| `make sim-long` | the 1,000-line +5 % case in Verilator, with the measured rates |
| `make coverage` | line coverage of the RTL from the CI cases (bar 90 %) |
| `make sim-x` | a short four-state run in Icarus, no X on any output after reset |
| `make sim-netlist` | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` (over RGMII) on the synthesized netlist; `SIM_NETLIST_JOBS` sets Verilator's threads |
| `make model` | the Murphi models of the swath buffer rows, pointer exchange and write path and of the host replay rule (rumur) |
| `make ioring` | place, route and pack of the I/O ring on the committed pinout |

`build/` holds every product and is not committed. The tools are Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus, sby and rumur, with Python 3 (numpy, pytest) from Debian.

## Status

Figures below come from commit ebb8038 (whose design is netlist Y of `runs/full-fourth`) unless the row names another commit, and each names the record in `runs/` that made it.

| item | state |
| --- | --- |
| specification, formats, registers, interface, review table | written (`doc/`); the area redesign and the floorplan are in *Resources and area*, the review in rows A1 to A14 |
| pin, bank and clock plan | checked against the package database, host port included, fails on ten planted bad plans |
| board and system hand-off | `doc/handoff.rst`: the pin list generated from the constraints and the package database (checked by `make pincheck`), clocks, PLLs and the oscillator requirement, power-on, link training, the register writes of a swath start, the timing of the fourth round's seed 6 and the issues that reach the board |
| I/O ring | places, routes and packs with the host port's pins and RGMII input delays, every clock met on seeds 1 to 4 (`runs/ioring-host`) |
| protocol models | four Murphi models of the design as built complete, 22 planted faults each reported, one finding (known issue 5) (`runs/model-protocols`) |
| whole design at full width | every unit in the real top level, the host port on its RGMII, MDC/MDIO and PHY reset pins driving the register bus |
| short top-level cases (CI) | 34 of 35 pass bit-exactly against the model and `position_drop` is a listed miss on its latency check (known issue 6); two cases run three swaths back to back; 8 cases configure the design over RGMII |
| full-length run | 985 rows at +5 %, 393,676 rows/s and 428.3 Mb/s per lane, every packet bit-exact, worst latency 8.73 us (`runs/sim-long`) |
| stamps | every line and sample stamp within 0.77 cycles of its ideal value in the long run and within 0.86 cycles over the 33 CI cases (bound 2); with the capture-only position link the sample stamps lie within 0.62 cycles over the CI cases, against a derived 1.34 |
| position recovery | `position_drop` checks on its own: R0 +1.227 rows, the residual of 1,581 lines within 1/256 row of abs(R0) - SLEW_RATE (t - t_c), POSITION_INVALID clear after 19,602 cycles against 19,601 |
| register access bound | every access answered within 65 proc_clk cycles, proved by sby at full size (`runs/regbank-timer`), the small proof and its failing twin in `make test` |
| planted faults | 5 active faults caught, 1 shown equivalent (`faults/table.tsv`); the register bank's timer catches 9 faults planted by hand |
| synthesis of the whole design | 53,283 LUT4 equivalents (64 %), 52,912 FF, 181 EBR, 100 MULT18X18D, with the carry chain mapping and the flip-flop control sets of *Resources and area* (`runs/full-fourth`) |
| area against 56,000 TRELLIS_COMB | met and checked in CI: 55,358 (66 %) in nextpnr, 827 TRELLIS_RAMW, 181 of 208 DP16KD, 100 of 156 MULT18X18D (`runs/full-fourth`); two units miss their own budgets (known issue 1) |
| full-size place and route | routes with the floorplan and the static placer on all six seeds, router2 in 193 to 264 s, 13 to 16 minutes a seed with six side by side, no hold violation, every routed run packed by ecppack (`runs/full-fourth`) |
| full-size timing | not met: proc_clk 80.3 to 90.2 MHz against 112.5, pos_link_clk 119.6 to 170.4 against 200, tx_clk missed on three seeds of six, rgmii_rxc and eth_tx_clk on one each; rx_clk met on every seed; the committed seed 6 misses proc_clk, tx_clk[0] (121.0) and pos_link_clk (known issue 2) |
| routed clock crossings | pass on seeds 1 and 6 (committed), fail on seeds 2 to 5 on the power-on reset (known issue 3) |
| out-of-context timing, a third above each clock | met by every unit on every seed run (`runs/ooc-*`); the swath buffer, transmit and register units were run on seed 1 only |
| line coverage of the RTL from the CI cases | 93.2 % against the 90 % bar, 33 of 33 cases passing (`runs/coverage`) |
| four-state run | 100 us in Icarus, 15 rows on every lane, no X or Z on any output during the 77.45 us after the last reset |
| netlist smoke test | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` (configured over RGMII) on the synthesized netlist of commit 5a1b03f equal the model, and their records equal the RTL run byte for byte, after the block RAM model's check on three memory shapes (`runs/sim-netlist`) |

Unit area out of context (TRELLIS_COMB, nextpnr) against the budgets of *Resources and area*, at commit f36731b for the units that later commits did not change, at 1ca4d8e for the transmit sides and at ebb8038 for the register bank and the host port:

| unit | cells | budget | record |
| --- | --- | --- | --- |
| resampler, each of 16 | 1,966 | 2,000 | `runs/ooc-resampler` |
| receive side, each of 2 | 3,662 | 4,000 | `runs/ooc-rx` |
| position receiver, link and interpolator | 5,071 (not met) | 3,300 | `runs/ooc-position` |
| swath buffer | 4,180 | 4,500 | `runs/ooc-core` |
| transmit sides, both | 1,416 | 1,600 | `runs/ooc-core` |
| register bus, counters, link health | 2,328 (not met) | 2,200 | `runs/ooc-core`, `runs/ooc-rx` |
| host port | 3,375 | 3,600 | `runs/ooc-host` |

## Known issues

1. **Two units miss their own area budgets**, while the whole design meets its 56,000 (55,358 TRELLIS_COMB, `runs/full-fourth`). The position receiver, link and interpolator take 5,071 against 3,300 (`runs/ooc-position`), 220 more since the framing moved into proc_clk with a parallel CRC; the 16-way stamp choice, the previous run's operands and the conversion stay, and the cuts tried and why they did not pay are in the record. The register bank and the counter unit take 1,906 + 422 = 2,328 against 2,200 (`runs/ooc-core`, `runs/ooc-rx`). The resampler, at 1,966 against 2,000, has 34 cells of margin.
2. **No seed meets every clock.** On netlist Y proc_clk reaches 80.3 to 90.2 MHz against 112.5 and pos_link_clk 119.6 to 170.4 against 200 (197.0 on one seed of X); tx_clk misses on three seeds of six, rgmii_rxc and eth_tx_clk on one each, and rx_clk is met on every seed (`runs/full-fourth`). Removing the worst proc_clk path of X (the DELAY page read) did not raise proc_clk, because the next paths are as long: the stall counter's sum of the sixteen buffer-full flags, proc_reset as one net across the die, the swath buffer's side reset into its dropped-row counter and paths inside the resamplers, each of 10 to 12.5 ns with 8 to 10 ns of routing. Registering the buffer-full flags first made synthesis map the core into 1,600 more LUT4 (B5). pos_link_clk was limited by the position link's reset copy and the register bank's position crossing; the position link now keeps only its capture in pos_clk, in a box beside its pins, and meets 301 to 346 MHz out of context, but the full-size run has not been repeated with it. tx_clk is limited by the buffer's read slot into the lanes' flag registers. No release image exists.
3. **The routed check of the clock crossings fails** on seeds 2 to 5 of netlist Y (one seed of six on X, two of five on W): the power-on register reaches the pos_clk reset synchronizer in 5.5 to 6.5 ns against the bound of one destination period (5.0 ns) that the release figures of the reset table rely on, and on one seed of Y the proc_clk synchronizer in 8.96 ns against 8.89. The committed seed 6 passes. Earlier netlists also failed on the eth_rx_clk and eth_tx_clk synchronizers, and one seed of netlist J had an rx_clk[1] to proc_clk path into a receiver's loss flag that no row of the crossing table lists (`runs/full-third`).
4. **R1 and A6, latency after a stagger-48 laggard drops.** Rows waiting on the laggard when it drops cannot leave within 20 us of their last live line. The cases count them and fail above the figures derived in *Reference model and cases*: `drop_laggard` allows 36 late rows and a lane queue of 3, `drop_laggard_permanent` 121 and 2, `clock_stop_both` 80 and 3, and all three pass. The requirement's latency figure and its stagger and relock rules conflict at this point (design review, R1 and A6).
5. **ROWS_DROPPED counts a row sent just before a transmit reset** (design review M10). When a side is reset within a few cycles after it frees a row, proc_clk starts counting from its older copy of the free pointer, so the count includes rows that were sent, and the lower free pointer falls by one row for a cycle. Case 8 of the swath buffer testbench counts 8 for 4 skipped rows; both of its checks are listed misses, and `make model` keeps the check as the finding dropped-count. The Murphi models leave out swath start and abort, proc_clk reset, link loss in the write-path model and the design's queue depths (*Protocol models*).
6. **`position_drop` misses its latency and is a listed miss.** Its worst row leaves 21.9 us after its last line against 20 us with the capture-only position link, and every packet is still bit-exact. The figure depends on the phase of the position clock more than on the link: with the start of the position clock moved by 1 to 17 ns, the earlier position link (pos_rx in pos_clk) gave 16.8 to 24.6 us and failed on 10 of 13 phases, and the new one gave 19.4 to 25.0 us and failed on 11 of 13. The rows concerned are those of the recovery, whose row rate of 1.07 rows per line needs 280.4 cycles per row against a resampler row time of up to 280, so any difference in the placed positions grows into a backlog. Its recovery check measures the residual against the samples the core took, so a conversion error common to both is caught only by the bit-exact comparison.
7. **External interface budgets use assumed figures** (*External interface timing*). The RGMII receive budget closes with a 100-tap input delay on the data, with the insertion delay of RXC assumed, because nextpnr does not report it.
8. **The swath buffer relies on RSTB clearing a block RAM's output latch** when a side changes its read bank; the behavioural model assumes it and silicon is not checked. A side changes bank only while it reads unused columns, so either behaviour gives the same data.
9. **Lines older than the window.** A line older than the 252-entry window of its run (about 2,830 cycles at 10 MS/s), or older than the entries of the previous run that its search reaches, is answered with the oldest entry searched and POSITION_INVALID, where the model, which keeps every sample, would place it. The placement-time bound of *Units and internal interfaces*, Position interpolator (279 cycles from the take) is derived from the RTL and the position unit test asks for lines of 100 to 30,000 cycles of age and for lines of the previous run and checks the answer, POSITION_INVALID and that bound, but no top-level case reaches such a line.
10. **Back-to-back swaths**: the start limit of the swath before reaches a strip three registers after START, and each sequencer ignores it for four cycles after its own START copy (review C7). `swaths_rgmii` and `swaths_earliest` run three swaths each without a reset, the second with its STARTs in the last cycle of the swath before and a link down at the third START, and both pass bit-exactly. Their first row of a swath is written 4,622 to 5,325 cycles after swath_start, and the testbench fails any row within 64 cycles. No row is filled before the second line-pitch tick after START and a computed row needs lines taken after START, so no case reaches the stale limit. The samples in the position history at START were converted with the registers of the swath before, so after a change of Y_ORIGIN the first line of a swath may be placed between samples of two origins; that position enters no row. A position loss within about 16 samples of a START would extrapolate from such a pair, and no case runs it.
11. **27 of the 35 cases are configured through the register back door** (`+backdoor`): the other four stagger cases, the velocity, vibration, seam, beamlet drop, clock-stop, `position_drop` and `bad_crc` cases, the eight reset cases, which need an access in the first cycle after a reset, and `swaths_earliest`, which needs a START in the last cycle of a swath. `stagger_neighbours_48`, `swaths_rgmii` and the six host cases configure the design over RGMII, with every write reply expected byte for byte, and the model takes START's time from the run. `stagger_neighbours_48` relies on its configuration finishing by about 44 us; a slower host port would fill its first two rows on beamlets 3 and 7, which the comparison follows but which weakens the case.
12. **The flow depends on the floorplan, and router2 does not converge on every seed.** Without fixed block RAMs the static placer does not legalise them, and HeAP placements left router2 diverging on every netlist so far (netlist R's seed 1 rose to 31,242 overused wires). Which seeds route changes with the netlist: all six routed on netlists X and Y, seed 3 diverged on W, seeds 1 and 4 on N. `make full` runs all six with seed 6 as the committed seed.
13. **The netlist smoke test runs three cases.** `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` run on the netlist; the position drop, clock-stop, reset and other host cases do not. The reset-port checks bind to RTL modules and do not run on the netlist, and `make sim-netlist` synthesizes the design again on every run.
14. **The full-size proof of the register access bound takes 25 minutes** and no make target runs it; `make test` runs the small proof and its failing twin.
15. **Not built yet:** bad-column substitution (after the first release).
16. **Registers kept apart by name.** `flow/synth.tcl` keeps the resamplers' broadcast copies, the reset copies and the register bank's DELAY registers and delay taps from merging with a `keep` attribute set by name pattern, and stops when a pattern matches fewer flip-flop cells than the count beside it (a renamed `fill_tick_seen` stopped it at 176 of 192). The counts are minimums, so a rename that comes with a new register of a matching name is not caught, and a register kept but merged after proc is not checked in the netlist.
