# Line assembler

Production image of the multi-beam wafer inspector's line assembler on the LFE5U-85F-8BG756 (ECP5, CABGA756, speed grade 8). Sixteen beamlet links at 48 Mpx/s are corrected, resampled along and across the scan onto a position grid, assembled in a 64-row swath buffer and sent as 2,048-pixel rows on sixteen LVDS lanes. A gigabit RGMII port carries register access in UDP.

The specification is in `doc/` (reStructuredText). `spec.rst` comes first, then the formats, the data path arithmetic, the units, the registers, the pin, clock and crossing plans, the interface, the external interface timing, the design review, the model, the protocol models and the verification plan. `handoff.rst` collects what the board layout and the system integration build to.

## Test command

```
bash .ci/run
```

It installs the Debian packages it uses, checks that the FPGA tools are on PATH, and runs `make ci`: Verilator lint of the whole design, every unit testbench (including the resampler cases written from the specification), the reference model's tests, the pin plan check, the crossing table check and the structural crossing check of the elaborated design (`make crossings`), the 36 short top-level cases against the model, synthesis of the whole design and its packing by nextpnr with the floorplan, held to the area budget (at most 56,000 TRELLIS_COMB, 190 DP16KD and 156 MULT18X18D, `flow/pack_check.py`), packing of the I/O ring, and the planted-fault check. CI does not place and route the whole design: one seed takes 13 to 28 minutes, which with the rest of CI (9 to 12 minutes) would pass the twenty minutes that CI aims at (`runs/full-third`, `runs/full-fourth`), so that is the release target `make full`. The release runs are separate make targets:

| target | what it runs |
| --- | --- |
| `make full` | place and route of the whole design with the floorplan, the committed seed 3 and seeds 1, 2, 4, 5 and 6 side by side (release 1.0 committed seed 4), the routed crossing check and SHA-256 of each seed, and the timing table per clock; `FULL_MODE=quick` routes a seed that misses a clock to the end and writes its placement picture and bitstream |
| `make regbank-proof` | the full-size sby proof of the register access bound and its failing twin (35 minutes) |
| `make sim-long` | the 1,000-line +5 % case in Verilator, with the measured rates |
| `make coverage` | line coverage of the RTL from the CI cases (bar 90 %) |
| `make sim-x` | a short four-state run in Icarus, no X on any output after reset |
| `make sim-netlist` | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` (over RGMII) on the synthesized netlist; `SIM_NETLIST_JOBS` sets Verilator's threads |
| `make model` | the Murphi models of the swath buffer rows, pointer exchange and write path and of the host replay rule (rumur) |
| `make ioring` | place, route and pack of the I/O ring on the committed pinout |

`build/` holds every product and is not committed. The tools are Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus, sby and rumur, with Python 3 (numpy, pytest) from Debian.

## Release 1.0

Release 1.0 is commit a88fb11, which adds `runs/release-1.0`; its sources equal those of commit 81c92e8, from which the image was built in three fresh clones with equal bitstreams, except that `make full` commits seed 4. Its bitstream is seed 4's, SHA-256 c949ae5460d5be1205bd37777875cb936f8847c9fe23373834799a854365b5b3. It contains the whole function of the specification: sixteen beamlet links with training, loss and relock, correction and resampling along and across the scan, the shared swath buffer, the sixteen output lanes, the position link and interpolator with extrapolation and recovery, back-to-back swaths, the RGMII host port with ARP, checksum filtering and host address checks, and the board hand-off (`doc/handoff.rst`). The image does not meet proc_clk: its committed seed 4 reaches 96.2 MHz against 112.5, and every other clock of that seed is met (`runs/release-1.0`). It leaves for later the closure of proc_clk, the count of ROWS_DROPPED around a transmit reset (known issue 5) and bad-column substitution through the cross-scan interpolator, which the requirements place after the first release. At the release sources the long run, coverage (92.8 %), the four-state run, the netlist smoke test, the full-size proof of the register access bound and `.ci/run` from an empty HOME passed (`runs/release-1.0`).

After release 1.0, the sixth closure round (commit 4e23219, netlist Z8, `runs/full-sixth`) moved the register bank's resets, writes and counter reads, the swath pulses and the interpolator's answers onto registered copies. Four of its six seeds reach 98.3 to 99.9 MHz on proc_clk, but no seed meets every clock, and its committed seed 3, the one seed that meets every other clock, reaches 80.3 MHz. The design on `main` is that of the sixth round; the release image stays that of commit a88fb11. Commit e147e75 adds the case `clock_stop_position`, which stops the position link's clock, to the tests and the model, with no change to the RTL.

## Status

Figures below come from the sources of commit 4e23219 (the sixth closure round, netlist Z8), whose RTL and flow `main` carries, with the tests of commit e147e75 where a row says 36 cases, unless the row names release 1.0, and each names the record in `runs/` that made it. The release's own figures are in `runs/release-1.0`.

| item | state |
| --- | --- |
| specification, formats, registers, interface, review table | written (`doc/`); the area redesign, the floorplan and the proc_clk signals between units are in *Resources and area*, the review in rows A1 to A14, B1 to B11, C1 to C19 (timing closure), M3, M4 and M10 |
| pin, bank and clock plan | checked against the package database, host port included, fails on ten planted bad plans |
| board and system hand-off | `doc/handoff.rst`: the pin list generated from the constraints and the package database (checked by `make pincheck`), clocks, PLLs and the oscillator requirement, power-on, link training, the register writes of a swath start, the timing of the release image and the issues that reach the board |
| I/O ring | places, routes and packs with the host port's pins and RGMII input delays, every clock met on seeds 1 to 4 (`runs/ioring-host`, not rerun) |
| protocol models | four Murphi models of the design as built complete, 22 planted faults each reported, one finding (known issue 5), rerun on 4e23219 with rumur from Debian (`runs/model-protocols`); `.ci/run` does not install rumur, as `make model` is not part of CI |
| short top-level cases (CI) | 35 of 36 pass bit-exactly against the model and `position_drop` is a listed miss on its latency check (known issue 6); two cases run three swaths back to back, one stops the position clock; 8 cases configure the design over RGMII; release 1.0 had the other 35, with the same results |
| full-length run | 985 rows at +5 %, 393,676 rows/s and 428.3 Mb/s per lane, every packet bit-exact, worst latency 8.743 us, the same figures as release 1.0 (`runs/sim-long`) |
| stamps | every line and sample stamp within 0.77 cycles of its ideal value in the long run (bound 2; the sample stamps' derived bound is 1.34) |
| register access bound | every access answered within 65 proc_clk cycles, proved by sby at full size in 10 minutes, and in 35 minutes on the release sources (`make regbank-proof`, `runs/regbank-timer`); the small proof and its failing twin pass in `make test` |
| planted faults | 5 active faults caught, 1 shown equivalent (`faults/table.tsv`); the register bank's timer catches 9 faults planted by hand |
| area against 56,000 TRELLIS_COMB | met and checked in CI: 55,780 (67 %) in nextpnr, 55,398 TRELLIS_FF, 181 of 208 DP16KD, 100 of 156 MULT18X18D (`runs/full-sixth`; release 1.0 55,792); ABC9 maps for a fixed depth target (`runs/full-fifth`); two units miss their own budgets (known issue 1) |
| full-size place and route | routes with the floorplan and the static placer on all six seeds, router2 in 230 to 289 s, 15.5 to 18.8 minutes a seed with twelve runs of nextpnr side by side, no hold violation, every seed packed by ecppack (`runs/full-sixth`) |
| full-size timing | not met: proc_clk 80.3 to 99.9 MHz against 112.5, 98.3 to 99.9 on seeds 1, 2, 4 and 5, 80.3 on the committed seed 3, which meets every other clock; seeds 1, 2, 4, 5 and 6 also miss one to two of eth_tx_clk, rx_clk[1], tx_clk[0], tx_clk[1] and pos_link_clk (`runs/full-sixth`, known issue 2). Release 1.0: proc_clk 73.3 to 101.9, 96.2 on its seed 4, which meets every other clock (`runs/release-1.0`) |
| routed clock crossings | pass on all six seeds (`runs/full-sixth`, and on all six of release 1.0) |
| bitstream | release 1.0: seed 4, SHA-256 c949ae5460d5be1205bd37777875cb936f8847c9fe23373834799a854365b5b3, built in three fresh clones with equal bitstreams (`runs/release-1.0`); the sixth round's seed 3: 09b67a509878f2d8a9d8551952ef1153dbe80f40a9733a5e36ec1132ae52b11e (`runs/full-sixth`, built once) |
| out-of-context timing, a third above each clock | met by every unit on every seed run (`runs/ooc-*`): the resampler at 28ba85a, the register bank at 4e23219 (196.4 MHz), the position link, host port, swath buffer and transmit sides after their pipelining |
| line coverage of the RTL from the CI cases | 93.0 % against the 90 % bar over 36 cases, 3,973 of 4,272 lines (`runs/coverage`; release 1.0 92.8 % over 35) |
| four-state run | 100 us in Icarus, 15 rows on every lane, no X or Z on any output during the 77.71 us after the last reset (release 1.0: 77.57 us) |
| netlist smoke test | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` (configured over RGMII) on the synthesized netlist equal the model, on 4e23219 and on the release sources (`runs/sim-netlist`) |
| CI | `.ci/run` passed with an empty HOME in a fresh clone of commit e147e75 (36 cases) in 700 s on 15 cores, of the merge commit bb27f32 (the sources of 4e23219) in 725 s, both with other runs beside them, and of commit eebb55d (the release sources) in 556 s |

Unit area out of context (TRELLIS_COMB, nextpnr) against the budgets of *Resources and area*, each at the last commit at which the unit was run out of context:

| unit | cells | budget | commit | record |
| --- | --- | --- | --- | --- |
| resampler, each of 16 | 1,992 | 2,000 | 28ba85a | `runs/ooc-resampler` |
| receive side, each of 2 | 3,662 | 4,000 | f36731b | `runs/ooc-rx` |
| position receiver, link and interpolator | 953 + 4,118 = 5,071 (not met) | 3,300 | 8cd8172 | `runs/ooc-position` |
| swath buffer | 4,116 | 4,500 | 4e23219 | `runs/ooc-core` |
| transmit sides, both | 2 x 733 = 1,466 | 1,600 | 4e23219 | `runs/ooc-core` |
| register bus, counters, link health | 2,063 + 422 = 2,485 (not met) | 2,200 | 4e23219 | `runs/ooc-core`, `runs/ooc-rx` |
| host port | 3,391 | 3,600 | a521296 | `runs/ooc-host` |

## Known issues

1. **Two units miss their own area budgets**, while the whole design meets its 56,000 (55,780 TRELLIS_COMB, `runs/full-sixth`). The position receiver, link and interpolator take 5,071 against 3,300 (`runs/ooc-position`), 220 more since the framing moved into proc_clk with a parallel CRC; the 16-way stamp choice, the previous run's operands and the conversion stay, and the cuts tried and why they did not pay are in the record. The register bank and the counter unit take 2,063 + 422 = 2,485 against 2,200 (`runs/ooc-core`, `runs/ooc-rx`): the bank grew from 1,906 at commit ebb8038 with the stall sum, the read choice by page group, the local read of the position counters and the read copies, and which of them took the cells was not measured. The resampler, at 1,992 against 2,000, has 8 cells of margin.
2. **proc_clk is not met.** The sixth closure round (netlist Z8, commit 4e23219, `runs/full-sixth`) reaches 80.3 to 99.9 MHz against 112.5 over six seeds, 98.3 to 99.9 on four of them; release 1.0 reached 73.3 to 101.9, 96.2 on its seed 4 (`runs/release-1.0`). Six rounds aimed at it (U, W, X and Y in `runs/full-fourth`, the fifth round's treatment of every kind of path in `runs/full-fifth`, and the sixth round's registered copies in `runs/full-sixth`) each removed the worst paths of the round before. The sixth round took the register bank, the swath pulses and the interpolator's choice out of the worst paths: the bank's parts take the reset from copies of their own, its read copies their writes, its counter reads start from registers, START and ABORT pass a registered tree, and the interpolator's answers a copy per group of four strips. The worst proc_clk paths are now inside units: a resampler's sequencer enables and along multiplier products, stretched over the strip between the block RAM rows of the floorplan (8.3 to 10.0 ns of routing), and the read handshake between a line FIFO and its intake, which passes the FIFO's restart handshake, the header take and the FIFO's read logic in one cycle. 69 to 558 proc_clk endpoints miss per seed (115 to 545 on the release seeds that report them). Pipelining the sequencer's enables, a registered read side for the line FIFO and product registers placed with their multipliers are the next steps, not built. The other clocks now miss on more seeds than on the release: eth_tx_clk on seeds 2, 4, 5 and 6 (101.7 to 117.5 MHz), rx_clk[1] on seeds 1 and 2, tx_clk[0] on seed 6, tx_clk[1] on seed 1 and pos_link_clk on seed 4 (168.7), on paths with detours of 3 to 4 ns between neighbouring cells in the top band where the host port, the bank and the line FIFOs meet. nextpnr's experimental `--tmg-ripup` raised Z7 seed 6 from 100.8 to 109.7 MHz with every other clock met and 8 failing endpoints, but router2 did not finish on seven other runs (42 and 29 minutes), so the flow does not use it.
3. **The routed check of the clock crossings passes on all six seeds** of netlist Z8 and of the release, since each reset synchronizer has its own copy of the power-on state (`runs/full-sixth`, `runs/release-1.0`); it failed on four seeds of netlist Y on the power-on path into the pos_clk and proc_clk synchronizers. The check reports the worst path of each pair of clocks only, so a second path of a pair that is longer than its bound but shorter than the worst is not seen.
4. **R1 and A6, latency after a stagger-48 laggard drops.** Rows waiting on the laggard when it drops cannot leave within 20 us of their last live line. The cases count them and fail above the figures derived in *Reference model and cases*: `drop_laggard` allows 36 late rows and a lane queue of 3, `drop_laggard_permanent` 121 and 2, `clock_stop_both` 80 and 3, and all three pass. The requirement's latency figure and its stagger and relock rules conflict at this point (design review, R1 and A6).
5. **ROWS_DROPPED counts a row sent just before a transmit reset** (design review M10). When a side is reset within a few cycles after it frees a row, proc_clk starts counting from its older copy of the free pointer, so the count includes rows that were sent, and the lower free pointer falls by one row for a cycle. Case 8 of the swath buffer testbench counts 8 for 4 skipped rows; both of its checks are listed misses, and `make model` keeps the check as the finding dropped-count. The Murphi models leave out swath start and abort, proc_clk reset, link loss in the write-path model and the design's queue depths (*Protocol models*).
6. **`position_drop` misses its latency and is a listed miss.** Its worst row leaves 21.9 us after its last line against 20 us with the capture-only position link, and every packet is still bit-exact. The figure depends on the phase of the position clock more than on the link: with the start of the position clock moved by 1 to 17 ns, the earlier position link (pos_rx in pos_clk) gave 16.8 to 24.6 us and failed on 10 of 13 phases, and the new one gave 19.4 to 25.0 us and failed on 11 of 13. The rows concerned are those of the recovery, whose row rate of 1.07 rows per line needs 280.4 cycles per row against a resampler row time of up to 280, so any difference in the placed positions grows into a backlog. Its recovery check measures the residual against the samples the core took, so a conversion error common to both is caught only by the bit-exact comparison.
7. **External interface budgets use assumed figures** (*External interface timing*). The RGMII receive budget closes with a 100-tap input delay on the data, with the insertion delay of RXC assumed, because nextpnr does not report it.
8. **The swath buffer relies on RSTB clearing a block RAM's output latch** when a side changes its read bank; the behavioural model assumes it and silicon is not checked. A side changes bank only while it reads unused columns, so either behaviour gives the same data.
9. **Lines older than the window.** A line older than the 252-entry window of its run (about 2,830 cycles at 10 MS/s), or older than the entries of the previous run that its search reaches, is answered with the oldest entry searched and POSITION_INVALID, where the model, which keeps every sample, would place it. The placement-time bound of *Units and internal interfaces*, Position interpolator (279 cycles from the take) is derived from the RTL and the position unit test asks for lines of 100 to 30,000 cycles of age and for lines of the previous run and checks the answer, POSITION_INVALID and that bound, but no top-level case reaches such a line.
10. **Back-to-back swaths**: the start limit of the swath before reaches a strip three registers after START, and each sequencer ignores it for four cycles after its own START copy (review C7). `swaths_rgmii` and `swaths_earliest` run three swaths each without a reset, the second with its STARTs in the last cycle of the swath before and a link down at the third START, and both pass bit-exactly. Their first row of a swath is written 4,622 to 5,325 cycles after swath_start, and the testbench fails any row within 64 cycles. No row is filled before the second line-pitch tick after START and a computed row needs lines taken after START, so no case reaches the stale limit. The samples in the position history at START were converted with the registers of the swath before, so after a change of Y_ORIGIN the first line of a swath may be placed between samples of two origins; that position enters no row. A position loss within about 16 samples of a START would extrapolate from such a pair, and no case runs it.
11. **28 of the 36 cases are configured through the register back door** (`+backdoor`): the other four stagger cases, the velocity, vibration, seam, beamlet drop, clock-stop, `position_drop` and `bad_crc` cases, the eight reset cases, which need an access in the first cycle after a reset, and `swaths_earliest`, which needs a START in the last cycle of a swath. `stagger_neighbours_48`, `swaths_rgmii` and the six host cases configure the design over RGMII, with every write reply expected byte for byte, and the model takes START's time from the run. `stagger_neighbours_48` relies on its configuration finishing by about 44 us; a slower host port would fill its first two rows on beamlets 3 and 7, which the comparison follows but which weakens the case.
12. **The flow depends on the floorplan.** Without fixed block RAMs the static placer does not legalise them, and HeAP placements left router2 diverging on every netlist so far. All six seeds of the release routed. A box holding the position link's capture side beside its pins made the static placer's strict legalisation fail on five seeds of six ("Unable to find legal placement for all cells"), so the capture side is placed freely and still meets 223 to 318 MHz (`runs/full-fifth`).
13. **The netlist smoke test runs three cases.** `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` run on the netlist; the position drop, clock-stop, reset and other host cases do not. The reset-port checks bind to RTL modules and do not run on the netlist, and `make sim-netlist` synthesizes the design again on every run.
14. **The full-size proof of the register access bound takes 10 to 35 minutes** and is not part of CI; `make test` runs the small proof (`TIMEOUT` 12) and its failing twin, and `make regbank-proof` the full-size pair, which passed on the sources of commit 4e23219 and on the release sources (`runs/regbank-timer`).
15. **Not built yet:** bad-column substitution (after the first release).
16. **Registers kept apart by name.** `flow/synth.tcl` keeps the resamplers' broadcast copies, the reset copies and the register bank's DELAY registers and delay taps from merging with a `keep` attribute set by name pattern, and stops when a pattern matches fewer flip-flop cells than the count beside it (a renamed `fill_tick_seen` stopped it at 176 of 192). The counts are minimums, so a rename that comes with a new register of a matching name is not caught, and a register kept but merged after proc is not checked in the netlist.
