# Line assembler

The line assembler of the multi-beam wafer inspector is an image for the LFE5U-85F-8BG756 (ECP5, CABGA756, speed grade 8). Sixteen beamlet links at 48 Mpx/s are corrected, resampled along and across the scan onto a position grid, assembled in a 64-row swath buffer and sent as 2,048-pixel rows on sixteen LVDS lanes. A gigabit RGMII port carries register access in UDP.

## Image to program

Program release 1.1. It is commit 9715f09, and its bitstream is that of the committed seed 6, SHA-256 e60b84565ee6c6c00bdb247770e1bbf968c6115110414e3e63895365563fde2f. The committed seed meets every clock, hold included, with proc_clk at 119.1 MHz against 112.5, and seeds 2 and 4 meet every clock as well (`runs/release-1.1`). The netlist is Z20, the RTL of commit 7f28501 (`runs/full-tenth`).

Release 1.1 has the function of release 1.0 unchanged: sixteen beamlet links with training, loss and relock, correction and resampling along and across the scan, the shared swath buffer, the sixteen output lanes, the position link and interpolator with extrapolation and recovery, back-to-back swaths, the RGMII host port with ARP, checksum filtering and host address checks, and the board hand-off (`doc/handoff.rst`).

The sources on `main` are those of release 1.2 in progress: bad-column substitution through the cross-scan interpolator and the fixes of the review's cases D1, D2 and E3 (SOFT_RESET bit 5, the seam path, ROWS_DROPPED), and since then the fixes of SOFT_RESET bit 6's reply (known issue 24), of the position frame at START (known issue 23), of the first lines of a swath at a positive POS_LATENCY (known issue 9) and of y_now (known issue 25), with the interpolator held together in the floorplan. Since netlist T1 a relock's run start waits for the lines of the run that it pushes out of the position window, while the samples wait in a sample FIFO of 512 in block RAM (known issue 9), and a recovering line leaves its last steps to the tail, so `position_drop` meets 20 us at every phase of the position clock (known issue 6). No seed of their full-size runs meets every clock (`runs/full-eleventh` to `runs/full-fifteenth`). On netlist U2, the RTL of commit bd601f3, every seed of six routes, with the crossing check passed and no hold violation, and proc_clk reaches 98.8 to 104.0 MHz against 112.5, so `make full` fails on these sources, and they are not an image to program. `.ci/run` passed on commit bd601f3 in a fresh clone with an empty HOME in 1,076 s, with 50 of the 51 short cases equal to the model and `position_drop_slew_limit` a listed miss (known issue 21).

Release 1.0 is commit a88fb11, bitstream SHA-256 c949ae5460d5be1205bd37777875cb936f8847c9fe23373834799a854365b5b3. It misses proc_clk, which reaches 96.2 MHz on its committed seed 4 (`runs/release-1.0`).

## Build and test

```
bash .ci/run
```

The script installs the Debian packages it uses, checks that the FPGA tools are on PATH and runs `make ci`. CI lints the whole design in Verilator, runs every unit testbench, the reference model's tests, the pin plan check and the crossing checks of the elaborated design, runs the 51 short top-level cases against the model (one of them a listed miss), synthesizes the whole design and packs it with the floorplan within the area budget (60,000 TRELLIS_COMB since the bad-column change, 190 DP16KD and 156 MULT18X18D), packs the I/O ring, and fails unless the planted-fault check catches every active fault. Place and route of the whole design is not part of CI, because one seed takes 13 to 28 minutes and the rest of CI 9 to 12 (`runs/full-third`, `runs/full-fourth`), which would pass the twenty minutes that CI aims at.

A release runs these targets from a clean checkout:

| target | what it runs |
| --- | --- |
| `make full` | place and route of the whole design with the floorplan on the committed seed 6, the three counted seeds 1, 3 and 2 and the shown seeds 4 and 5 side by side, the routed crossing check, the SHA-256 of each bitstream and the timing table per clock, which passes when the committed seed and one counted seed meet every clock, hold, the crossing check and have a bitstream; `FULL_MODE=quick` lets a seed that misses a clock finish with its placement picture and bitstream |
| `make sim-long` | the 1,000-line case at +5 % velocity in Verilator, with the measured rates |
| `make coverage` | line coverage of the RTL from the CI cases (bar 90 %) |
| `make sim-x` | a short four-state run in Icarus, no X on any output after reset |
| `make sim-netlist` | `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` (over RGMII) on the synthesized netlist; `SIM_NETLIST_JOBS` sets Verilator's threads |
| `make regbank-proof` | the full-size sby proof of the register access bound and its failing twin |
| `make model` | the Murphi models of the swath buffer rows, pointer exchange and write path and of the host replay rule (rumur) |
| `make ioring` | place, route and pack of the I/O ring on the committed pinout |

`build/` holds every product and is not committed. The tools are Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus, sby with its ABC and Yices engines, and rumur, with Python 3 (numpy, pytest) from Debian.

## Open items

- Release 1.2 is built but not closed. On netlist U2 all six seeds route, and proc_clk reaches 98.8 to 104.0 MHz against 112.5, where netlist T1 reached 78.9 to 110.3 (known issue 22).
- `position_drop_slew_limit` differs from the model in one pixel at some phases of the position clock (known issue 21). `position_drop` meets 20 us at every phase on `main` and misses it in release 1.1 (known issue 6).
- In `swath_start_relock_hold` the first rows after a START whose hold is crossed by a loss and a relock are filled, by the fill pacing, because the hold delays their lines by about 12 us (known issue 9).
- In release 1.1: bad-column substitution is missing, a host write of SOFT_RESET bit 5 holds the host port in reset, ROWS_DROPPED counts a row sent just before a transmit reset, and a resampler that owns both seams can fall behind the row rate; `main` fixes each (known issues 5, 15, 17, 19 and 20).
- Two units miss their own area budgets, and three seeds of six miss a clock in release 1.1 (known issues 1 and 2).
- Rows that wait on a dropped stagger-48 beamlet cannot leave within 20 us, where the requirement conflicts with itself (known issue 4).
- In release 1.1, with a positive POS_LATENCY of a few line pitches, the first lines of a swath are placed between samples in the previous swath's frame; `main` takes the run state and the window again at START from kept raw samples, for any earlier losses and any timing of a relock (known issue 23).
- In release 1.1 a host write of SOFT_RESET bit 6 is executed but answered as refused; `main` fixes it (known issue 24).

The specification is in `doc/` (reStructuredText). `spec.rst` comes first, then the formats, the data path arithmetic, the units, the registers, the pin, clock and crossing plans, the interface, the external interface timing, the design review, the model, the protocol models and the verification plan. `handoff.rst` collects what the board layout and the system integration build to.

`runs/README.md` lists every run record and gives the account of the closure rounds.

## Status

Figures of the release 1.1 commit, each from the record named beside it.

| item | figure | record |
| --- | --- | --- |
| proc_clk on the committed seed 6 | 119.1 MHz against 112.5 | `runs/release-1.1` |
| seeds of six that meet every clock, hold included | 3 (seeds 6, 2 and 4) | `runs/release-1.1` |
| seeds of six with a hold violation | 0 | `runs/release-1.1` |
| seeds of six that pass the routed crossing check | 6 | `runs/release-1.1` |
| SHA-256 of the seed 6 bitstream | e60b84565ee6c6c00bdb247770e1bbf968c6115110414e3e63895365563fde2f | `runs/release-1.1` |
| TRELLIS_COMB packed, budget 56,000 | 55,824 | `runs/release-1.1` |
| DP16KD packed, budget 190 | 181 | `runs/release-1.1` |
| MULT18X18D packed, budget 156 | 100 | `runs/release-1.1` |
| short top-level cases equal to the model, of 36 | 35 (`position_drop` a listed miss) | `runs/release-1.1` |
| worst row latency of `position_drop`, bound 20 us | 22.209 us | `runs/release-1.1` |
| worst row time of `rate_nine`, 285.7 cycles at +5 % | 290 cycles, mean 286.0, a listed miss | `runs/release-1.1` |
| rows per second in the full-length run at +5 % | 393,676 | `runs/release-1.1` |
| worst row latency in the full-length run, bound 20 us | 8.775 us | `runs/release-1.1` |
| worst line stamp error in the full-length run, bound 2 cycles | 0.77 cycles | `runs/release-1.1` |
| worst sample stamp error in the full-length run, bound 1.34 cycles | 0.55 cycles | `runs/release-1.1` |
| line coverage of the RTL from the CI cases, bar 90 % | 93.7 %, 4,217 of 4,501 lines | `runs/release-1.1` |
| time after the last reset with no X or Z on any output (Icarus) | 77.71 us | `runs/release-1.1` |
| netlist smoke test cases equal to the model, of 3 | 3 | `runs/release-1.1` |
| full-size proof of the register access bound (65 proc_clk cycles) | passed in 42 minutes beside the place and route runs, its failing twin failed as it must | `runs/release-1.1` |
| active planted faults caught, of 5 (a sixth shown equivalent) | 5 | `runs/release-1.1` |
| `.ci/run` in a fresh clone with an empty HOME | passed in 718 s, beside the two place and route runs | `runs/release-1.1` |
| I/O ring (`make ioring`, seed 1), every clock met, ring and input delay checks | passed | `runs/release-1.1` |
| Murphi models (`make model`), four models without error and every planted fault reported | 22 of 22 faults and the finding dropped-count | `runs/release-1.1` |

The pin plan is checked in CI against the package database, host port included, and the check fails on ten planted bad plans. The review of bad-column substitution and of the fixes planned with it is in rows D1 to D5 of *Design review*. `.ci/run` does not install rumur, since `make model` is not part of CI.

Unit area out of context (TRELLIS_COMB, nextpnr) against the budgets of *Resources and area*, every unit run on the release sources (`runs/release-1.1`). Every unit met its clocks a third above their frequency on every seed run.

| unit | cells | budget |
| --- | --- | --- |
| resampler, each of 16 | 1,975 | 2,000 |
| receive side, each of 2 | 3,879 | 4,000 |
| position receiver, link and interpolator | 953 + 4,394 = 5,347 (not met) | 3,300 |
| swath buffer | 4,090 | 4,500 |
| transmit sides, both | 2 x 656 = 1,312 | 1,600 |
| register bus, counters, link health | 1,916 + 429 = 2,345 (not met) | 2,200 |
| host port | 3,360 | 3,600 |

## Known issues

1. **Two units miss their own area budgets**, while the whole design meets its 56,000 (55,824 TRELLIS_COMB, `runs/release-1.1`). Out of context on the release sources the position receiver, link and interpolator take 953 + 4,394 = 5,347 against 3,300, and `make ooc-position` fails on this budget; the interpolator grew with the retiming for the whole-design placement, and the framing in proc_clk with a parallel CRC, the 16-way stamp choice and the previous run's operands stay (the cuts tried and why they did not pay are in `runs/ooc-position`). On `main` the run state and window taken again at START, the history of 512 entries, the tick placed as a line and the relock wait bring the interpolator to 5,335 and 7 block RAMs against the unit's 3, and the link takes 682 with its sample FIFO of 512 in two block RAMs, so the unit takes 682 + 5,335 = 6,017 (`make ooc-position`, commit bd601f3). The whole design packs 59,971 TRELLIS_COMB, 189 DP16KD and 104 MULT18X18D against 60,000, 190 and 156 (`make pack-check`, netlist U2). Synthesis of the whole design moves the count by more than a small change explains: netlist U0 of the relock wait packed 60,116, 198 cells above T1, although its units together had lost about 90 cells out of context, and the sample FIFO's move to block RAM and the flag of a line taken with its choice brought it to 59,999 and then 59,971, so the margin of 29 cells is not a firm one. The register bank and the counter unit take 1,916 + 429 = 2,345 against 2,200; the bank grew from 1,906 at commit ebb8038 with the stall sum, the read choice by page group, the local read of the position counters and the read copies, and which of them took the cells was not measured. The resampler has 25 cells of margin (1,975 against 2,000).
2. **Three seeds of six miss a clock.** The committed seed 6 and seeds 2 and 4 meet every clock with no hold violation, which is what the requirement asks for (`runs/release-1.1`). On netlist Z20 (`runs/full-tenth`) the other three seeds miss by small margins: seed 1 reaches 106.3 MHz on proc_clk with 14 endpoints above the period (the counter unit's choice of a link's state, read through a register that synthesis merged with the bank's line copy) and also misses eth_tx_clk at 106.9 MHz (the host address crossing's pulse into the engine's address cache over 6.4 ns of route), seed 3 reaches 106.3 MHz with 2 endpoints (a resampler intake's header take into the enable of its query stamp) and seed 5 109.0 MHz with 1 endpoint (the counter unit's choice of the latest count). The margin on proc_clk is thin. On the three netlists before Z20 one seed, none and none met every clock, and each change moved the worst path of a seed into another unit. The static placer, which the flow needs for the block RAMs (`flow/pnr.sh`), takes no region constraints, so the floorplan fixes only block RAMs and multipliers, and HeAP placements left router2 diverging (known issue 12). nextpnr's experimental `--tmg-ripup` raised one seed from 100.8 to 109.7 MHz, but router2 did not finish on seven other runs, so the flow does not use it (`runs/full-sixth`).
3. **The routed crossing check bounds every routed endpoint, with two simplifications.** It reads nextpnr's detailed net timings and holds every arrival at a capture of a listed crossing, plus the largest setup time of the report, to that crossing's bound, and fails a crossing with no routed endpoint, such as a synchronizer stage that synthesis renamed (*Clock domain crossings*, Routed-delay check). nextpnr names only the first launching clock of a net, so an endpoint reached from several clocks is held to the crossing bound for each of its arrivals, its own domain's included; these are the first stages of the synchronizers with a synchronous clear (`sync_bit` in the FIFOs, handshakes and host crossings), which keep a LUT in front of the stage. Four crossings pass through RAM (`row_pixels`, `row_flags`, `host_frame_descriptor`, `host_frame_bytes`) and the PLL lock has no timing arc, so they have no routed path, and the RAM words are bounded by their pointers and qualifiers. The first run of this check, on the six seeds of Z20, found the first stage of the transmit sides' register address named after the lanes' `stat_addr`, a path that the earlier worst-path check never saw, and passed once that name was listed. On netlist R2 it failed on seed 6 for `reply_clear` into eth_tx_clk, 8.18 ns against 8.00, and it passed on every routed seed of R3 (`runs/full-twelfth`). The earlier check failed on four seeds of netlist Y, on one seed of Z10 (SOFT_RESET into the pos_clk synchronizer, 5.17 ns against 5.00) and on seed 5 of Z17 (a renamed link-state stage) (`runs/full-tenth`, `runs/full-eighth`).
4. **R1 and A6, latency after a stagger-48 laggard drops.** Rows waiting on the laggard when it drops cannot leave within 20 us of their last live line. The cases count them and fail above the figures derived in *Reference model and cases*: `drop_laggard` allows 36 late rows and a lane queue of 3, `drop_laggard_permanent` 121 and 2, `clock_stop_both` 80 and 3, and all three pass. The requirement's latency figure and its stagger and relock rules conflict at this point (design review, R1 and A6).
5. **ROWS_DROPPED counts a row sent just before a transmit reset in release 1.1** (design review M10, E3). When a side is reset within a few cycles after it frees a row, proc_clk starts counting from its older copy of the free pointer. On `main` a row counts as sent at its closing edge, the free pointer steps from a flag registered there and is kept through the side's reset, and proc_clk enters FOLLOW ten cycles after it sees the reset; cases 8 and 9 of the swath buffer testbench and the fixed exchange model pass (`runs/full-eleventh`). After a transmit PLL loses lock the count is not defined.
6. **In release 1.1 `position_drop` misses its latency.** Its worst row leaves 22.209 us after its last line against 20 us, with 15 late rows (`runs/release-1.1`), and every packet is bit-exact. The late rows are those of the position recovery: a recovering line whose pair was guessed took about 20 cycles in the interpolator, so it answered about 14.8 lines per line pitch against the 16 that arrive, and lines backed up in the line FIFOs by 9 to 11 us, by a different amount at each phase of the position clock. On `main` a recovering line whose pair is read forms its recovery term while the pair is read and leaves its last steps to the tail like any other line, 16 cycles in all (*Units and internal interfaces*, Position interpolator), and `position_drop` passes on all 13 phases of `make position-phases`, each with its worst row 10.004 us after its last line (row 21, before the loss) and every line delivered, so it is no longer a listed miss (`runs/full-fifteenth`). The recovery check measures the residual against the samples that the core took, so a conversion error common to both is caught only by the bit-exact comparison.
7. **External interface budgets use assumed figures** (*External interface timing*). The RGMII receive budget closes with a 100-tap input delay on the data, with the insertion delay of RXC assumed, because nextpnr does not report it.
8. **The swath buffer relies on RSTB clearing a block RAM's output latch** when a side changes its read bank. The behavioural model assumes it and silicon is not checked. A side changes bank only while it reads unused columns, so either behaviour gives the same data.
9. **Lines older than the window.** A line older than the window of its run is answered with the oldest entry of that run in the window and POSITION_INVALID, where the model, which keeps every sample, would place it. The window is the newest 508 entries of a 512-entry history (about 5,715 cycles at 10 MS/s) of the current and the previous run. START converts the newest 252 entries again and cuts the window back to them, so a line asked after START whose t lies within them stays in the window for 256 sample periods (2,880 cycles), which the hold at START and the lines ahead of it fit. A loss late in the rewrite with every other part of the hold at its bound together does not fit. A relock's run start waits for the lines that need the run it pushes out of the window, those whose t lies before the current run's first sample and which were received before the new run's first sample, while its samples wait in a sample FIFO of 512 (*Units and internal interfaces*, Position interpolator; design review H1 and J1 to J10). Three cases are not covered. A line whose t lies before the current run's first sample when that run is 8,192 cycles of line time old or older is not waited for, but it would have to be asked more than 8,192 cycles after its stamp, longer than the line FIFOs hold. A second loss of the link during the wait ends it, and so does a FIFO filled to 448 samples, which only STARTs closer than a hold reach, and a line that such a wait held is then answered from the oldest entry of the run after its own. After the wait the samples are committed one per nine cycles against one per 11.25 arriving, so a line of the new run can wait about four times the wait for its sample. A line asked before START whose t lies further back than the 252 entries is answered from the oldest entry and enters no row of the new swath. Every line is placed within 531 cycles of its take, and a placement longer than a line pitch, which takes a guess hundreds of entries off, lets the next line-pitch request replace the waiting one. The position unit test places lines of 100 to 30,000 cycles of age and lines of the previous run, and at POS_LATENCY +2700 with sixteen resamplers at the line rate across two STARTs every line asked after START within the newest 252 entries equals the model. Its two sections of design review case H1 (a relock 1,000 and 2,000 cycles before START and a loss 150 cycles into the rewrite) judge every line by the runs its window kept when the unit took it: 384 and 448 lines of a kept run, none answered from a later run, where the sources before the wait answered 16 in each from the oldest entry of the run after theirs (`make unit-position`, 36,347 checks on commit bd601f3). Twelve more sections take the cases of the wait's review (design review J1 to J9), and in each every sample is committed, every run starts once and every line of a kept run is placed by its run. `swath_start_relock_hold` relocks the link 13 us before a START at +2700 and again during its hold: every line of the swath is placed by the rules of its own run and the case equals the model. Rows 2 and 3 of segments 0 to 7 (row 3 alone inside the history on segment 0), rows 1 and 2 of segments 8 to 14 and rows 0 and 1 of segment 15 are still filled, by the fill pacing of the row decision: the hold, restarted by the loss during the rewrite, ends 14.6 us after `frame_load`, the resamplers then take the lines that waited about 1.8 us apart, and y_now passes these rows before their line h + 2 arrives (`runs/relock-hold`). Computing them would need the fill pacing to wait while a resampler whose link is up has a query outstanding, a change of the specification that is not made.
10. **Back-to-back swaths**: the start limit of the swath before reaches a strip three registers after START, and each sequencer ignores it for four cycles after its own START copy (review C7). `swaths_rgmii` and `swaths_earliest` run three swaths each without a reset, the second with its STARTs in the last cycle of the swath before and a link down at the third START, and both pass bit-exactly. Their first row of a swath is written 4,622 to 5,325 cycles after swath_start, and the testbench fails any row within 64 cycles. No row is filled before the second line-pitch tick after START and a computed row needs lines taken after START, so no case reaches the stale limit. The samples kept in the position history at START are converted again with the registers of the new swath (known issue 23).
11. **28 of the 36 cases are configured through the register back door** (`+backdoor`): the other four stagger cases, the velocity, vibration, seam, beamlet drop, clock-stop, `position_drop` and `bad_crc` cases, the eight reset cases, which need an access in the first cycle after a reset, and `swaths_earliest`, which needs a START in the last cycle of a swath. `stagger_neighbours_48`, `swaths_rgmii` and the six host cases configure the design over RGMII, with every write reply expected byte for byte, and the model takes START's time from the run. `stagger_neighbours_48` relies on its configuration finishing by about 44 us. A slower host port would fill its first two rows on beamlets 3 and 7, which the comparison follows but which weakens the case.
12. **The flow depends on the floorplan.** Without fixed block RAMs the static placer does not legalise them, and HeAP placements left router2 diverging on every netlist tried, the last on three seeds of Z16 (20,000 to 46,000 overused wires after about 70 minutes, `runs/full-tenth`). All six seeds of Z20 routed with the static placer. A box holding the position link's capture side beside its pins made the static placer's strict legalisation fail on five seeds of six ("Unable to find legal placement for all cells"), so the capture side is placed freely and still meets 223 to 318 MHz (`runs/full-fifth`). Router2's heatmaps of the diverged seeds of netlist S1 put 84 to 90 % of the overuse on the position interpolator's area, whose block RAMs and multipliers the placer had spread over about forty columns, so the floorplan now fixes them on the sites nearest X62 of the rows at Y46 and Y34 (`runs/router-congestion`), and every seed of T1 routed (`runs/full-fourteenth`). The margin is narrow: a second register of the position answer in each resampler intake (netlist T2) left router2 diverging on four seeds of six.
13. **The netlist smoke test runs three cases.** `stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` run on the netlist, and the position drop, clock-stop, reset and other host cases do not. The reset-port checks bind to RTL modules and do not run on the netlist, and `make sim-netlist` synthesizes the design again on every run.
14. **The full-size proof of the register access bound is a k-induction on invariants of the harness.** On release 1.0 and 1.1 `abc pdr` proved it in 10 to 42 minutes. With the bad-column maps in the bank, a map read can wait in DECODE behind a map hold that a START restarts and then pass the seven map read stages, and PDR no longer decided it: after 3 h 30 min it still timed out on the access bound in frame 131 (`runs/full-twelfth`). The harness now asserts 22 invariants that tie its count of waiting cycles to the bank's state, timer, map hold and map read stages, and sby proves them with the bounds by k-induction in its smtbmc engine with Yices, in 2 s at full size (`make regbank-proof` passed with its failing twin in 23 s in a fresh clone of commit fe5207e, `runs/full-thirteenth`). The invariants name the bank's internal signals, so a change of its sequencing needs the harness to follow: a renamed signal stops elaboration, and a changed behaviour leaves the proof undecided, which the target fails. A bank with its timer raised by one cycle leaves the full-size proof undecided rather than failed; only the small size gives a counterexample trace for it, found by PDR at step 73. The full-size proof is not part of CI; `make test` runs the small proof and its failing twin.
15. **Bad-column substitution is not in release 1.1.** It is built on `main` (*Data path arithmetic*, Bad columns; *Registers*, Bad-column maps) and passes the nine unit cases written from the specification and the top-level cases `bad_columns` and `bad_columns_swaths` against the model, but it is not closed at full size (known issue 22). The long run at +5 % with eight bad columns per beamlet and a netlist smoke case with bad columns have not been run.
16. **Registers kept apart by name.** `flow/synth.tcl` keeps the resamplers' broadcast copies, the reset copies and the register bank's DELAY registers and delay taps from merging with a `keep` attribute set by name pattern, and stops when a pattern matches fewer flip-flop cells than the count beside it (a renamed `fill_tick_seen` stopped it at 176 of 192). The counts are minimums, so a rename that comes with a new register of a matching name is not caught, and a register kept but merged after proc is not checked in the netlist. A register that is not kept still merges into a kept one with the same input. On Z20 the counter unit's read address bits merged into the bank's kept line copy for LINK_STATUS, whose net then reached the counter unit (the worst path of seed 1).
17. **In release 1.1 a host that writes SOFT_RESET bit 5 holds both eth domains in reset** (design review C27). On `main` bit 5 is a request that the host port applies after the reply to it has left, and the eth resets clear it; the host unit case `eth_reset`, the soft reset testbench and the host replay model cover it.
18. **Equivalence checks run once and not kept.** The sequencer's equivalence with its earlier form was shown by a k-induction proof, and the counter unit's and the line FIFO room flag's by side-by-side simulations, each run once and not committed (design review C28, C32, C33). No committed case brings a line FIFO to its room threshold of 893 words, where the flag decided on a three-cycle-old level can refuse a line that the earlier flag accepted by one cycle of reads. The side-by-side simulations of the register bank before and after its write stages and one-hot decode (every port equal over every address and 118,000 random accesses with resets) and the random model of the sequencer's clear were also run once and not committed (design review C34, C36, C42). The one-hot decode's equivalence is kept only as the testbench's alias and neighbour checks.
19. **In release 1.1 a resampler that owns both seams falls behind the row rate** (design review D2). With staggers 0, 48 and 24 and dx8 of +320, +64 and -448, nine seam columns are normalised, and `rate_nine` measures 286.0 cycles a row on average and 290 at most against 285.7 on the release 1.1 sources. On `main` the left seam's halo copy runs beside the engine, and the case measures 269.0 and 274, within the mean of 274.8 and the 280.4 of position recovery. SLEW_LIMIT uses the derived row time of 271 cycles, not the measured 269.0.
20. **In release 1.1 a SOFT_RESET write of bit 5 cuts off its own reply** (design review D1), and a retransmission resets the port again. On `main` the stored request and reply survive a reset that the port requested, so a retransmission is answered from the store (known issue 17).
21. **`position_drop_slew_limit` differs from the model at some phases of the position clock.** With SLEW_RATE written above SLEW_LIMIT, one pixel of lane 4 row 43 differs from the model by one count and one line 9 cycles after the return exceeds the recovery bound by 0.0053 rows; the cause is not found, and the case is a listed miss. `make position-phases` gives it passing on 7 of 13 phases (1.00 to 9.00 ns) and failing on 6 on these two checks, each phase with its worst row at 10.004 us (`runs/full-fifteenth`). Which phases pass depends on the cycle in which samples reach the interpolator: a sample FIFO that showed every sample a cycle later made it fail on all 13. `make position-phases` judges `position_drop` alone: it passes with every phase within 20 us, or with at least 4 of 13 within 20 us and every other phase late by latency alone, up to 23.313 us, with no line lost, and a phase that fails another check, crashes or gives no figure fails it. On the sources of T1 it failed (1 of 13 phases within 20 us, 23.777 us at worst, and line 25 of beamlet 14 lost at 6.33 ns), and on the release 1.1 sources `position_drop` missed 20 us on 9 of 13 phases and lost line 552 of beamlet 12 at 1.00 ns. Both came from the recovery rate of known issue 6.
22. **Release 1.2 is not closed.** Netlist R1 packs 59,134 TRELLIS_COMB, 183 DP16KD and 100 MULT18X18D within the budget of 60,000, 190 and 156, but no seed meets every clock: proc_clk fails in the resamplers' seam unit, where the halo copy now shares the store port with the weight engine, and pos_link_clk and on one seed eth_tx_clk fail on reset exchange flags into the enables of a FIFO count and a result word (`runs/full-eleventh`). This is the first of the three rounds that the release allows before it is released with the best figures. The full-size runs of `runs/full-twelfth` carried the fixes of known issues 23 and 24 and no change for timing, so they are not a closure round. Netlist R1b, the sources before the position frame change, packs 59,164 TRELLIS_COMB and routes on all six seeds. On R1b proc_clk reaches 101.1 to 106.5 MHz, and tx_clk[1] fails on five seeds on the lane framer's `sending` flag (6.6 to 8.0 ns of routing). The position frame change adds 717 cells. Netlist R3 packs 59,881 (71.6 % of the device), and router2 diverged on two of its six seeds (three of six on R2, an earlier form of the change). On the four routed seeds of R3 proc_clk reaches 85.4 to 106.6 MHz: seed 6 in the seam unit, and the others in a resampler intake, the position receiver's CRC and a weight table's output, with 5.6 to 10.0 ns of routing. Seed 6 of R3 also misses pos_link_clk, on the word FIFO's reset exchange (191.5 MHz). Seed 2 misses rx_clk[1], and seed 4 misses rgmii_rxc. On R2 the routed crossing check failed once, on seed 6, for `reply_clear` into eth_tx_clk (8.18 ns against 8.00). It passed on every routed seed of R3. No hold violation was reported. Netlist S1 (`runs/full-thirteenth`, commit dca37d7), with the run state taken at START from samples kept per run (known issue 23), packs 59,866 TRELLIS_COMB, 184 DP16KD and 104 MULT18X18D and carried no change for timing either. Router2 diverged on its three counted seeds 1, 3 and 2 (overuse 360 to 686 at iteration 30, 13,609 to 18,405 at 60 to 68). On the routed seeds 6, 4 and 5 proc_clk reaches 98.0, 71.7 and 107.5 MHz: on seed 6 the interpolator's `commit_busy` into `before_loss` (9.27 ns of routing), on seeds 4 and 5 the across pass of a resampler (12.16 and 8.20 ns). eth_tx_clk misses on seeds 6 and 5 (122.0 and 119.8 MHz), pos_link_clk on seed 6 (199.6) and rx_clk[0] on seed 5 (124.7). The crossing check passed on the routed seeds, with no hold violation. The second closure round fixed the interpolator's block RAMs and multipliers at the centre of the die, where router2's heatmaps of S1 put most of the overuse (`runs/router-congestion`). Netlist T1 (`runs/full-fourteenth`, commit cd9a81e), which also carries the 512-entry history and y_now placed as a line (known issues 9 and 25), packs 59,918 TRELLIS_COMB, 187 DP16KD and 104 MULT18X18D, and every seed of six routed, the three counted seeds among them, with the crossing check passed and no hold violation. proc_clk reaches 99.5, 90.0, 78.9, 102.7, 105.5 and 110.3 MHz on seeds 6, 1, 3, 2, 4 and 5, so the counted seed 3 stays below the 85.4 MHz of R3's slowest routed seed; its path is resampler 9's held answer through the dx8 clamp into the line table, 5.40 ns on the first hop. pos_link_clk misses on seeds 1 and 5 (181.5 and 177.3 MHz), rgmii_rxc on seed 3 (100.0) and eth_tx_clk on seed 5 (112.5), each on one long hop. The third round registered that answer once more (netlist T2, commit e686486): seed 3 reached 98.1 MHz and seed 5 109.1 MHz with every other clock met, but router2 diverged on seeds 6, 1, 2 and 4, so T2 was reverted and T1 is the best figure of release 1.2. With three rounds missed, release 1.2 keeps T1's figures. What limits it is routing at 71.6 % of the device: each failing path is one long hop, and a change of a few hundred flip-flops moves router2 between converging on every seed and diverging on four. The mends of the relock at START and of the recovery rate had their full-size runs without a change for timing (`runs/full-fifteenth`). Netlist U0 (commit 3d6b2a7) packed 60,116 TRELLIS_COMB, above the budget, and was stopped. Netlist U2 (commit bd601f3) packs 59,971 TRELLIS_COMB, 189 DP16KD and 104 MULT18X18D, and every seed of six routed with the crossing check passed and no hold violation. proc_clk reaches 104.0, 98.8, 99.2, 101.7, 99.2 and 100.5 MHz on seeds 6, 1, 3, 2, 4 and 5, so the slowest seed is 19.9 MHz faster than on T1 and seeds 2, 4 and 5 are slower than on T1. eth_tx_clk misses on seed 2 (121.3 MHz) and rgmii_rxc on seed 4 (115.2). On four seeds the worst path leaves the sample FIFO's block RAM, whose output is now the head, 4.26 ns from the clock to its output before 4.1 to 4.9 ns of routing. A fabric register after it would delay every sample by a cycle, which moved `position_drop_slew_limit` to no passing phase, and a fabric head with a bypass costs about 100 cells that the area budget does not hold. Writing the framer's candidate sample two cycles ahead, with the RAM's output register as the head, would keep both, and it is not built. Release 1.2 is not closed, and U2 is the last finished layout.
23. **In release 1.1 positions before START stay in the previous swath's frame.** Its interpolator converts each position sample once, as it arrives, with the active Y_ORIGIN, Y_SCALE, X_ORIGIN and X_SCALE, so with a positive POS_LATENCY of a few line pitches the first lines of a swath are placed between samples of the previous swath's frame: rows differ from the model, rows are filled and the line FIFOs overflow. On `main` the register bank marks START's load of these settings and SLEW_RATE with `frame_load`. The interpolator keeps the raw samples beside its history and, for each run, the raw words that its loss and residual need, takes the run state of the current, previous and earlier run again from them and converts the newest 252 entries of its history again, to which it cuts its window, before it places another line or tick (*Units and internal interfaces*, Position interpolator). An extrapolation after a loss now starts from the converted samples also when the ended run was recovering (*Data path arithmetic*, Lost position link), so a line after the loss of a recovering run moves by R(t_b); it carries POSITION_INVALID. `swath_origin_latency`, `swaths_grid_latency`, `position_drop_origin`, `position_relock_second_start`, `position_relock_at_start` and `position_relock_at_start_latency` equal the model with ERRORS, FIFO_OVERFLOWS and BUFFER_FULL_STALLS zero, and the position unit test passes 27,883 checks, among them relocks committed from 10 cycles before to 10 after the change (commit cd9a81e). A line taken by its resampler before swath_start keeps the old POS_LATENCY and enters no row. Two STARTs closer than the time the unit takes for one (about 1,910 cycles at most) hold the answers for both, and the line ticks can then lie about 2,000 cycles apart. Out of context the interpolator takes 5,335 TRELLIS_COMB, 7 DP16KD and 8 MULT18X18D and reaches 137.3, 162.7, 162.1 and 148.1 MHz on four seeds against 150, so it misses on two: the queue head's take, which a pending loss gates, into the relock wait's count of waiting lines (7.28 ns, 5.25 of routing), and `before_cur_c` into `ext_x_b` (`make ooc-position`, commit bd601f3). A decrement of that count a cycle late would take the take off the first path, and it is not built.
24. **In release 1.1 a host write of SOFT_RESET bit 6 is answered with status 1** although it is executed: the proc_clk reset started in the cycle in which the host port's crossing raised its answer, cleared it, and the port took the access as refused. On `main` the reset waits until the port's eth_tx_clk side has taken the answer (reg_pending), and the case `host_proc_reset` writes bit 6 over RGMII and expects status 0 byte for byte. This change, the count of three fixed seeds in `make full` and the fix of known issue 23 had their full-size runs in `runs/full-twelfth`, which close no seed (known issue 22).
25. **In release 1.1 y_now leads the lines at a positive POS_LATENCY.** Its y_now interpolates the two newest samples at t_now with f held at 0 before the first of them, so at a positive POS_LATENCY it is the stage's present position, up to POS_LATENCY / 300 rows ahead of a line stamped in the tick's cycle, and a lost beamlet's sequencer fills rows whose lines all arrive, after a relock and at START before line h + 2 of its history. On `main` y_now is placed at t_now as a line stamped in that cycle would be, and it keeps the newest pair only at or after its first sample, so a tick never waits (*Data path arithmetic*, Lost position link). The comparison fails a filled row whose taps lie in one history of its link when that history's line h + 2 arrived before y_now could pass the row (*Reference model and cases*, Comparison). On commit 5cfaf38 `drop_relock_latency` filled rows 42 to 46 of beamlet 5 after the relock, `swath_start_latency_fill` filled row 0 on beamlets 0 to 11, and `position_drop_origin`, `position_relock_second_start` and `position_relock_at_start_latency` each filled one such row; all five equal the model on `main`. The unit test checks every tick against a line at t_now at POS_LATENCY +1500, +2700 and -14. Before the first sample after reset y_now is 0 only while the first run is current, and the model's emulator takes y_now from the samples stamped by the request, where the core takes those committed when it takes the tick, so the two can differ by one sample step (design review H2 and H3).
