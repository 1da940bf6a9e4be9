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
| `make full` | place and route of the whole design with the floorplan, the committed seed 6 and seeds 1, 3, 2, 4 and 5 side by side (Z14 committed seed 1, netlists Z8 to Z13 seed 3, release 1.0 seed 4), the routed crossing check and SHA-256 of each seed, and the timing table per clock; `FULL_MODE=quick` routes a seed that misses a clock to the end and writes its placement picture and bitstream |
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

After release 1.0, the sixth closure round (commit 4e23219, netlist Z8, `runs/full-sixth`) moved the register bank's resets, writes and counter reads, the swath pulses and the interpolator's answers onto registered copies. Four of its six seeds reach 98.3 to 99.9 MHz on proc_clk, but no seed meets every clock, and its committed seed 3, the one seed that meets every other clock, reaches 80.3 MHz. Commit e147e75 adds the case `clock_stop_position`, which stops the position link's clock, to the tests and the model, with no change to the RTL. The seventh round (commit 8ed8b0b, netlist Z9, `runs/full-seventh`) moved the resamplers' and the interpolator's multiplier registers into the DSP blocks, registered the transfer between each line FIFO and its intake, took the reset and handshakes out of the sequencer's data registers and retimed the interpolator and the short paths of the host port and the lanes. Its proc_clk reaches 95.3 to 107.6 MHz, 19 to 86 endpoints miss per seed against 69 to 558 on Z8, and seed 5 (104.6 MHz) meets every other clock; no seed meets every clock. The eighth round (`runs/full-eighth`) moved the along pass's row registers, the seam unit's and the across pass's owner flags and shifts, the interpolator's answer selects and run copies, the sequencer's counts and the host port's checksum terms and enables onto flip-flops, and brought SOFT_RESET bits 2 and 5 through osc_clk. Its netlist Z12 (commit faef138) reaches 100.4 to 105.3 MHz on proc_clk with 2 to 35 endpoints above the period per seed, and five of its six seeds meet every other clock; no seed meets every clock. The ninth round (`runs/full-ninth`) took the counter unit's write word and the line FIFOs' output stage and room flag onto flip-flops. On its netlist Z14 (commit 7c30b4c) seed 1 meets every clock, proc_clk at 113.8 MHz, with no hold violation and the routed crossing check passed, the first seed of the project to do so; the other five seeds reach 92.5 to 105.5 MHz on proc_clk. The tenth round (`runs/full-tenth`) carried the register bank's writes across the die through copies per half and per group or tap, registered the bank's decodes with the request, gave each strip's sequencer its clear from a flip-flop, registered the seam unit's reciprocal address and y_now's fraction flag, and gave the transmit sides reset copies. On its netlist Z20 (commit 7f28501) seeds 6, 2 and 4 meet every clock with no hold violation and pass the routed crossing check, proc_clk at 119.1, 113.9 and 113.3 MHz; seeds 1, 3 and 5 reach 106.3 to 109.0 MHz with 1 to 14 endpoints above the period. The design on `main` is that of netlist Z20, and `make full` commits seed 6; the release image stays that of commit a88fb11.

## Status

Figures below come from the sources of commit 7f28501 (the tenth closure round, netlist Z20), whose RTL `main` carries, where a row names Z20 or that commit, from commit ce6c996 (netlist Z19) where a row names Z19, from commit 7c30b4c (the ninth round, netlist Z14) where a row names Z14, from commit faef138 (netlist Z12) where a row names Z12, from the seventh round (commit 8ed8b0b, netlist Z9) where a row names Z9, and otherwise from the sources of commit 4e23219 (the sixth round, netlist Z8) with the tests of commit e147e75 where a row says 36 cases, or from release 1.0 where the row names it; each row names the record in `runs/` that made it. The release's own figures are in `runs/release-1.0`.

| item | state |
| --- | --- |
| specification, formats, registers, interface, review table | written (`doc/`); the area redesign, the floorplan and the proc_clk signals between units are in *Resources and area*, the review in rows A1 to A14, B1 to B11, C1 to C42 (timing closure), M3, M4 and M10 |
| pin, bank and clock plan | checked against the package database, host port included, fails on ten planted bad plans |
| board and system hand-off | `doc/handoff.rst`: the pin list generated from the constraints and the package database (checked by `make pincheck`), clocks, PLLs and the oscillator requirement, power-on, link training, the register writes of a swath start, the timing of the release image and the issues that reach the board |
| I/O ring | places, routes and packs with the host port's pins and RGMII input delays, every clock met on seeds 1 to 4 (`runs/ioring-host`, not rerun) |
| protocol models | four Murphi models of the design as built complete, 22 planted faults each reported, one finding (known issue 5), rerun on 4e23219 with rumur from Debian (`runs/model-protocols`); `.ci/run` does not install rumur, as `make model` is not part of CI |
| short top-level cases (CI) | on 7f28501 (Z20), ce6c996 (Z19), 7c30b4c (Z14), faef138 (Z12) and 8ed8b0b 35 of 36 pass bit-exactly against the model and `position_drop` is a listed miss on its latency check (15 late rows, 22.209 us on Z20; known issue 6); two cases run three swaths back to back, one stops the position clock; 8 cases configure the design over RGMII; the same results on 4e23219, and release 1.0 had the other 35 |
| full-length run | on Z20 985 rows at +5 %, 393,676 rows/s and 428.3 Mb/s per lane, every packet bit-exact, worst latency 8.775 us (`runs/full-tenth`); the same rates on Z19, Z14 and Z12, 8.770 us on Z14 (`runs/full-ninth`); 8.743 us on release 1.0 (`runs/sim-long`) |
| stamps | every line stamp within 0.77 cycles and every sample stamp within 0.55 cycles of its ideal value in the long run on Z20, Z14 and Z12 (bound 2; the sample stamps' derived bound is 1.34) |
| register access bound | every access answered within 65 proc_clk cycles, proved by sby at full size in 10 minutes, and in 35 minutes on the release sources (`make regbank-proof`, `runs/regbank-timer`); the small proof and its failing twin pass in `make test` |
| planted faults | 5 active faults caught, 1 shown equivalent (`faults/table.tsv`), on Z14's and Z12's sources too; the host port's 30 planted faults caught on Z18's sources, the resampler's, the specification cases' and the receive side's planted faults caught on Z18's; the register bank's timer catches 9 faults planted by hand; the soft reset testbench reports 116 failures with a two-flop synchronizer in place of the reset synchronizer of SOFT_RESET bit 2 |
| area against 56,000 TRELLIS_COMB | met and checked in CI: 55,824 (67 %) in nextpnr on Z20, 54,801 TRELLIS_FF, 181 of 208 DP16KD, 100 of 156 MULT18X18D (`runs/full-tenth`; Z19 55,827, Z14 55,814, Z12 55,772, release 1.0 55,792); netlist Z11 packed 56,221 and was not kept (`runs/full-eighth`); ABC9 maps for a fixed depth target (`runs/full-fifth`); two units miss their own budgets (known issue 1) |
| full-size place and route | routes with the floorplan and the static placer on all six seeds of Z20, router2 in 124 to 169 s, no hold violation, every seed packed by ecppack (`runs/full-tenth`; Z14 in `runs/full-ninth`) |
| full-size timing | met as the requirement asks, the committed seed and two others: on Z20 the committed seed 6 and seeds 2 and 4 meet every clock, proc_clk 119.1, 113.9 and 113.3 MHz against 112.5, with no hold violation, each also in release mode with the same bitstream; seeds 1, 3 and 5 reach 106.3 to 109.0 MHz on proc_clk with 1 to 14 endpoints above the period, and seed 1 also misses eth_tx_clk (106.9) (`runs/full-tenth`, known issue 2). Z14: one seed of six (`runs/full-ninth`). Release 1.0: proc_clk 73.3 to 101.9, 96.2 on its seed 4, which meets every other clock (`runs/release-1.0`) |
| routed clock crossings | pass on all six seeds of Z20, Z19, Z18, Z14, Z12, Z9, Z8 and of release 1.0 (`runs/full-tenth`, `runs/full-ninth`, `runs/full-eighth`, `runs/full-seventh`, `runs/full-sixth`, `runs/release-1.0`); Z17 failed on one seed on a renamed synchronizer stage and Z10 on one seed, SOFT_RESET into the pos_clk synchronizer (known issue 3); the structural check of the elaborated design (`make crossings`) passes and runs in CI |
| bitstream | release 1.0: seed 4, SHA-256 c949ae5460d5be1205bd37777875cb936f8847c9fe23373834799a854365b5b3, built in three fresh clones with equal bitstreams (`runs/release-1.0`); Z20 seed 6, which meets every clock: e60b84565ee6c6c00bdb247770e1bbf968c6115110414e3e63895365563fde2f, and seeds 2 and 4 in `runs/full-tenth` (the same in quick and release mode) |
| out-of-context timing, a third above each clock | met by every unit on every seed run (`runs/ooc-*`): the resampler at f763361 and 3a9cf8e (seeds 1 and 2), the interpolator at 50eb757, the host port at 2924b12, the swath buffer and transmit sides at 834ec73, the register bank at 4e23219 (196.4 MHz), the position link after its pipelining; the merged sources of Z9 and Z12 were not run out of context as a whole; on the sequencer's change of Z12 the resampler reached 161.4 to 165.5 MHz on seeds 1 to 4 and on the interpolator's change the interpolator 164.0 to 175.3 MHz, each against 150 (not recorded in `runs/`) |
| line coverage of the RTL from the CI cases | 93.7 % against the 90 % bar over 36 cases, 4,217 of 4,501 lines on Z20's sources and 4,215 of 4,499 on Z19's (`runs/full-tenth`), 4,145 of 4,429 on Z14's (`runs/full-ninth`); 93.0 % on 4e23219 (`runs/coverage`), release 1.0 92.8 % over 35 |
| four-state run | 100 us in Icarus, 15 rows on every lane, no X or Z on any output during the 77.71 us after the last reset, on Z20's, Z19's, Z14's and Z12's sources and on 4e23219 (release 1.0: 77.57 us) |
| netlist smoke test | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` (configured over RGMII) on the synthesized netlist equal the model, on Z20's and Z19's sources (`runs/full-tenth`), on Z14's (`runs/full-ninth`), on 4e23219 and on the release sources (`runs/sim-netlist`) |
| CI | `.ci/run` passed with an empty HOME in a fresh clone of commit c2a7fc5 (Z20's sources with the tenth round's record) in 486 s, beside the netlist smoke test, of commit eefb651 (Z14's sources with the ninth round's record and review) in 419 s, of commit cd1d62a in 525 s, of commit bbf02f5 (Z12's sources with the eighth round's record) in 874 s and of commit 130daf1 (Z9) in 700 s, both with other runs beside them, of commit e147e75 (36 cases) in 700 s on 15 cores, of the merge commit bb27f32 (the sources of 4e23219) in 725 s, both with other runs beside them, and of commit eebb55d (the release sources) in 556 s |

Unit area out of context (TRELLIS_COMB, nextpnr) against the budgets of *Resources and area*, each at the last commit at which the unit was run out of context:

| unit | cells | budget | commit | record |
| --- | --- | --- | --- | --- |
| resampler, each of 16 | 1,979 | 2,000 | f763361 | `runs/ooc-resampler` |
| receive side, each of 2 | 3,662 | 4,000 | f36731b | `runs/ooc-rx` |
| position receiver, link and interpolator | 953 + 4,266 = 5,219 (not met) | 3,300 | 8cd8172, 50eb757 | `runs/ooc-position` |
| swath buffer | 4,090 | 4,500 | 834ec73 | `runs/ooc-core` |
| transmit sides, both | 2 x 675 = 1,350 | 1,600 | 834ec73 | `runs/ooc-core` |
| register bus, counters, link health | 2,063 + 422 = 2,485 (not met) | 2,200 | 4e23219 | `runs/ooc-core`, `runs/ooc-rx` |
| host port | 3,440 | 3,600 | 2924b12 | `runs/ooc-host` |

## Known issues

1. **Two units miss their own area budgets**, while the whole design meets its 56,000 (55,824 TRELLIS_COMB on Z20, `runs/full-tenth`; 55,814 on Z14, 55,772 on Z12). The position receiver, link and interpolator take 953 + 4,266 = 5,219 against 3,300 (`runs/ooc-position`); the interpolator grew by 102 cells with the seventh round's retiming, and the framing in proc_clk with a parallel CRC, the 16-way stamp choice, the previous run's operands and the conversion stay; the cuts tried and why they did not pay are in the record. Out of context on the sources of Z12 the interpolator packs into 4,363 cells, and `make ooc-position` fails on this budget, as it did before the eighth round. The register bank and the counter unit take 2,063 + 422 = 2,485 against 2,200 (`runs/ooc-core`, `runs/ooc-rx`): the bank grew from 1,906 at commit ebb8038 with the stall sum, the read choice by page group, the local read of the position counters and the read copies, and which of them took the cells was not measured. The resampler, at 1,989 against 2,000 out of context on the sequencer's change of Z12, has 11 cells of margin, and the whole design 176 on Z20. The tenth round's changes were not run out of context unit by unit; synthesized alone, the resampler of Z18 maps into 8 LUT4 fewer than that of Z16. The eighth round's halo read registers took 324 cells in the whole design and were left out for that reason (`runs/full-eighth`).
2. **Timing is met on three seeds of six, and three seeds miss.** On netlist Z20 (commit 7f28501, `runs/full-tenth`) the committed seed 6 and seeds 2 and 4 meet every clock, proc_clk at 119.1, 113.9 and 113.3 MHz against 112.5, with no hold violation and the routed crossing check passed, which is what the requirement asks for. Each of the three was routed again in release mode, without `--timing-allow-fail`, with every clock passing and the same bitstream as in the quick run. The other three seeds miss by small margins: seed 1 reaches 106.3 MHz with 14 endpoints above the period (the counter unit's choice of a link's state, read through a register that synthesis merged with the bank's line copy) and also misses eth_tx_clk (106.9 MHz, the host address crossing's pulse into the engine's address cache over 6.4 ns of route), seed 3 reaches 106.3 MHz with 2 endpoints (a resampler intake's header take into the enable of its query stamp) and seed 5 109.0 MHz with 1 endpoint (the counter unit's choice of the latest count). The margin on proc_clk stays thin: on the three netlists before Z20 one seed, none and none met every clock, and each change moved the worst path of a seed to another unit (`runs/full-tenth`). Z14 met on one seed (`runs/full-ninth`), Z12 on none (`runs/full-eighth`). The static placer, which the flow needs for the block RAMs (`flow/pnr.sh`), takes no region constraints, so the floorplan fixes only block RAMs and multipliers; HeAP placements of Z16 left router2 diverging on three seeds (known issue 12). nextpnr's experimental `--tmg-ripup` raised Z7 seed 6 from 100.8 to 109.7 MHz, but router2 did not finish on seven other runs, so the flow does not use it.
3. **The routed crossing check bounds every routed endpoint, with two simplifications.** It reads nextpnr's detailed net timings and holds every arrival at a capture of a listed crossing, plus the largest setup time of the report, to that crossing's bound, and fails a crossing with no routed endpoint, such as a synchronizer stage that synthesis renamed (*Clock domain crossings*, Routed-delay check). nextpnr names only the first launching clock of a net, so an endpoint reached from several clocks is held to the crossing bound for each of its arrivals, its own domain's included; these are the first stages of the synchronizers with a synchronous clear (`sync_bit` in the FIFOs, handshakes and host crossings), which keep a LUT in front of the stage. Four crossings pass through RAM (`row_pixels`, `row_flags`, `host_frame_descriptor`, `host_frame_bytes`) and the PLL lock has no timing arc, so they have no routed path, and the RAM words are bounded by their pointers and qualifiers. The first run of this check, on the six seeds of Z20, found the first stage of the transmit sides' register address named after the lanes' `stat_addr`, a path that the earlier worst-path check never saw, and passed once that name was listed. The earlier check failed on four seeds of netlist Y, on one seed of Z10 (SOFT_RESET into the pos_clk synchronizer, 5.17 ns against 5.00) and on seed 5 of Z17 (a renamed link-state stage) (`runs/full-tenth`, `runs/full-eighth`).
4. **R1 and A6, latency after a stagger-48 laggard drops.** Rows waiting on the laggard when it drops cannot leave within 20 us of their last live line. The cases count them and fail above the figures derived in *Reference model and cases*: `drop_laggard` allows 36 late rows and a lane queue of 3, `drop_laggard_permanent` 121 and 2, `clock_stop_both` 80 and 3, and all three pass. The requirement's latency figure and its stagger and relock rules conflict at this point (design review, R1 and A6).
5. **ROWS_DROPPED counts a row sent just before a transmit reset** (design review M10). When a side is reset within a few cycles after it frees a row, proc_clk starts counting from its older copy of the free pointer, so the count includes rows that were sent, and the lower free pointer falls by one row for a cycle. Case 8 of the swath buffer testbench counts 8 for 4 skipped rows; both of its checks are listed misses, and `make model` keeps the check as the finding dropped-count. The Murphi models leave out swath start and abort, proc_clk reset, link loss in the write-path model and the design's queue depths (*Protocol models*).
6. **`position_drop` misses its latency and is a listed miss.** Its worst row leaves 22.2 us after its last line against 20 us on Z9 and on Z12 (15 late rows; 22.0 us with 16 on Z8's sources, as measured in the seventh round), and every packet is still bit-exact. The figure depends on the phase of the position clock more than on the link: with the start of the position clock moved by 1 to 17 ns, the earlier position link (pos_rx in pos_clk) gave 16.8 to 24.6 us and failed on 10 of 13 phases, and the new one gave 19.4 to 25.0 us and failed on 11 of 13. The rows concerned are those of the recovery, whose row rate of 1.07 rows per line needs 280.4 cycles per row against a resampler row time of up to 280, so any difference in the placed positions grows into a backlog. Its recovery check measures the residual against the samples the core took, so a conversion error common to both is caught only by the bit-exact comparison.
7. **External interface budgets use assumed figures** (*External interface timing*). The RGMII receive budget closes with a 100-tap input delay on the data, with the insertion delay of RXC assumed, because nextpnr does not report it.
8. **The swath buffer relies on RSTB clearing a block RAM's output latch** when a side changes its read bank; the behavioural model assumes it and silicon is not checked. A side changes bank only while it reads unused columns, so either behaviour gives the same data.
9. **Lines older than the window.** A line older than the 252-entry window of its run (about 2,830 cycles at 10 MS/s), or older than the entries of the previous run that its search reaches, is answered with the oldest entry searched and POSITION_INVALID, where the model, which keeps every sample, would place it. The placement-time bound of *Units and internal interfaces*, Position interpolator (279 cycles from the take) is derived from the RTL and the position unit test asks for lines of 100 to 30,000 cycles of age and for lines of the previous run and checks the answer, POSITION_INVALID and that bound, but no top-level case reaches such a line.
10. **Back-to-back swaths**: the start limit of the swath before reaches a strip three registers after START, and each sequencer ignores it for four cycles after its own START copy (review C7). `swaths_rgmii` and `swaths_earliest` run three swaths each without a reset, the second with its STARTs in the last cycle of the swath before and a link down at the third START, and both pass bit-exactly. Their first row of a swath is written 4,622 to 5,325 cycles after swath_start, and the testbench fails any row within 64 cycles. No row is filled before the second line-pitch tick after START and a computed row needs lines taken after START, so no case reaches the stale limit. The samples in the position history at START were converted with the registers of the swath before, so after a change of Y_ORIGIN the first line of a swath may be placed between samples of two origins; that position enters no row. A position loss within about 16 samples of a START would extrapolate from such a pair, and no case runs it.
11. **28 of the 36 cases are configured through the register back door** (`+backdoor`): the other four stagger cases, the velocity, vibration, seam, beamlet drop, clock-stop, `position_drop` and `bad_crc` cases, the eight reset cases, which need an access in the first cycle after a reset, and `swaths_earliest`, which needs a START in the last cycle of a swath. `stagger_neighbours_48`, `swaths_rgmii` and the six host cases configure the design over RGMII, with every write reply expected byte for byte, and the model takes START's time from the run. `stagger_neighbours_48` relies on its configuration finishing by about 44 us; a slower host port would fill its first two rows on beamlets 3 and 7, which the comparison follows but which weakens the case.
12. **The flow depends on the floorplan.** Without fixed block RAMs the static placer does not legalise them, and HeAP placements left router2 diverging on every netlist so far, the last on three seeds of Z16 (20,000 to 46,000 overused wires after about 70 minutes, `runs/full-tenth`). All six seeds of the release routed. A box holding the position link's capture side beside its pins made the static placer's strict legalisation fail on five seeds of six ("Unable to find legal placement for all cells"), so the capture side is placed freely and still meets 223 to 318 MHz (`runs/full-fifth`).
13. **The netlist smoke test runs three cases.** `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` run on the netlist; the position drop, clock-stop, reset and other host cases do not. The reset-port checks bind to RTL modules and do not run on the netlist, and `make sim-netlist` synthesizes the design again on every run.
14. **The full-size proof of the register access bound takes 10 to 35 minutes** and is not part of CI; `make test` runs the small proof (`TIMEOUT` 12) and its failing twin, and `make regbank-proof` the full-size pair, which passed on the sources of commit 4e23219 and on the release sources (`runs/regbank-timer`).
15. **Not built yet:** bad-column substitution (after the first release).
16. **Registers kept apart by name.** `flow/synth.tcl` keeps the resamplers' broadcast copies, the reset copies and the register bank's DELAY registers and delay taps from merging with a `keep` attribute set by name pattern, and stops when a pattern matches fewer flip-flop cells than the count beside it (a renamed `fill_tick_seen` stopped it at 176 of 192). The counts are minimums, so a rename that comes with a new register of a matching name is not caught, and a register kept but merged after proc is not checked in the netlist. A register that is not kept still merges into a kept one with the same input: on Z20 the counter unit's read address bits merged into the bank's kept line copy for LINK_STATUS, whose net then reached the counter unit (the worst path of seed 1).
17. **A host that writes SOFT_RESET bit 5 holds both eth domains in reset** (design review C27). The host port is the only bus master of the image, bit 5 is a level by the register map, and only a proc_clk reset clears it, which the host can no longer request through the held port; a PLL_UL unlock or a power cycle clears it. The host must not write bit 5.
18. **Checks of the eighth to tenth rounds that are not kept.** The sequencer's equivalence with its earlier form was shown by a k-induction proof, and the counter unit's and the line FIFO room flag's by side-by-side simulations, each run once and not committed (design review C28, C32, C33). No committed case brings a line FIFO to its room threshold of 893 words, where the flag decided on a three-cycle-old level can refuse a line that the earlier flag accepted by one cycle of reads. In the tenth round the side-by-side simulations of the register bank before and after its write stages and one-hot decode (every port equal over every address and 118,000 random accesses with resets) and the random model of the sequencer's clear were run once and not committed (design review C34, C36, C42); the one-hot decode's equivalence is kept only as the testbench's alias and neighbour checks.
19. **A resampler that owns both seams can fall behind the row rate** (design review D2). With the staggers 0, 48 and 24 and dx8 of +320, +64 and -448 on the left neighbour, the owner and the right neighbour (integer offsets +1, 0 and -2, each at phase 16), nine seam columns are normalised. The weight engine then takes 6 + 2 x 13 + 9 x 20 + 3 x 12 = 248 cycles, and the two halo copies follow it in series, so a row takes about 286 cycles against the 285.7 of a row at +5 % velocity. The case `rate_nine` of the resampler testbench measures 286.0 cycles a row on average and 290 at most over 240 rows (`make unit-resampler`), so it is a listed miss. Release 1.2 is planned to shorten the seam path.
20. **A SOFT_RESET write of bit 5 cuts off its own reply** (design review D1). The eth resets assert within 40 ns of the write, before the reply can leave, and they clear the stored reply. A host that retransmits the unanswered request, once the port is back (known issue 17), has it executed again and resets the port again. A bit 5 that merely cleared itself would therefore reset the port on every retry. Release 1.2 is planned to apply bit 5 after its reply has left, as PHY_RESET is, and to keep the stored request and reply through a reset that the port requested, so that a retransmission is answered from the store.
