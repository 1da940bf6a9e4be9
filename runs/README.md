# Run records

Each folder holds the record of a run that decided something, with the figures of the tools and the fix that followed.

| folder | what the record holds | commit or netlist |
| --- | --- | --- |
| `coverage` | line coverage of the RTL from the CI cases | 4e23219 (Z8) and e147e75, release 1.0 sources 81c92e8, earlier commits |
| `full-first` | first synthesis and place and route of the whole design, which did not fit the device | first three netlists, the third at f1c4fd1 |
| `full-second` | the whole design after the area redesign, and why HeAP and router2 did not finish | netlists A to G (6b00f1c to da399bc) |
| `full-third` | the floorplan of one strip per beamlet, the static placer and the first complete routes | netlists G to Q, N at 07fee87 |
| `full-fourth` | the carry chain flow that brought the design within 56,000 cells, and small reset sets | netlists N to Y, Y at ebb8038 |
| `full-fifth` | clocks closed by class of path, the ABC9 delay target and the position box | netlists Z1 to Z5 (426cc39 to 81c92e8) |
| `full-sixth` | sixth closure round, and the trial of `--tmg-ripup` | netlists Z6 to Z8, Z8 at 4e23219 |
| `full-seventh` | seventh closure round | netlist Z9 (8ed8b0b) |
| `full-eighth` | eighth closure round and the area of its changes | netlists Z10 to Z13, Z12 at faef138 |
| `full-ninth` | ninth closure round, the first seed to meet every clock, and the trials Z15 and Z16 | netlist Z14 (7c30b4c) |
| `full-tenth` | tenth closure round, three seeds meeting every clock, and HeAP on Z16 | netlists Z17 to Z20, Z20 at 7f28501 |
| `full-eleventh` | first closure round of release 1.2 (bad-column substitution and the fixes of D1, D2 and E3), no seed met | netlist R1 (145c22b) |
| `full-twelfth` | release 1.2 with the fixes of SOFT_RESET bit 6's reply and of the position frame at START, no seed met, and the release checks of that commit | netlists R1b (944e723), R2 (973abf6) and R3 (17f1a61) |
| `full-thirteenth` | release 1.2 with the run state at START taken from samples kept per run, no seed met, router2 diverging on the three counted seeds, and the release checks of that commit | netlist S1 (dca37d7) |
| `full-fourteenth` | release 1.2 with the 512-entry position history, y_now placed as a line and the interpolator held together in the floorplan, and the release checks of that commit | netlist T1 |
| `full-fifteenth` | release 1.2 with the relock wait, the sample FIFO in block RAM and the recovering line's tail, and the release checks of that commit | netlists U0 to U2 (bd601f3) |
| `handoff-seed6` | seed 6 of netlist Y rebuilt twice for the hand-off's SHA-256 | a8129f5 (sources of ebb8038, netlist Y) |
| `ioring-first` | first placement of the I/O ring on the committed pinout, seeds 1 to 4 | landed with 6c3b14e |
| `ioring-host` | the I/O ring with the host port and the RGMII receive delays, seeds 1 to 4 | landed with 6b00f1c |
| `line-transfer` | the registered transfer between a line FIFO and its resampler intake | 25f7a70 and a69e63b, from Z8 (0fabd1d) |
| `model-protocols` | the four Murphi models, their planted faults and the finding dropped-count | rerun on 4e23219 |
| `ooc-buffer` | swath buffer and transmit side out of context | landed with 6b00f1c |
| `ooc-core` | swath buffer, transmit and register units out of context | 834ec73, 4e23219, earlier commits |
| `ooc-host` | host port out of context | 2924b12, earlier commits |
| `ooc-position` | position link and interpolator out of context, and the area cuts tried | f36731b, earlier commits |
| `ooc-resampler` | resampler out of context, and its area cuts | f763361, 3a9cf8e, earlier commits |
| `ooc-rx` | receive side and counter unit out of context | f36731b |
| `router-congestion` | where router2's overuse lay on the diverged seeds of S1, the interpolator held together in a trial floorplan, and the across pass registers that were not taken | netlist S1 (dca37d7) |
| `regbank-timer` | the register bank's access timer, its fix and the full-size proof of the access bound | release 1.0 sources 81c92e8, 4e23219 |
| `relock-hold` | why `swath_start_relock_hold` fills its first rows inside the histories after the hold at START, and the comparison's rule for them | RTL of ca2c4f2 |
| `release-1.0` | the release 1.0 image from fresh clones, six seeds, and the checks at the release | a88fb11 (sources of 81c92e8, netlist Z5) |
| `release-1.1` | the release 1.1 image from two fresh clones, six seeds, the units out of context and the checks at the release | 9715f09 (RTL of 7f28501, netlist Z20) |
| `sim-long` | the full-length run at +5 % velocity | 25f7a70, 4e23219, release 1.0 sources 81c92e8, earlier commits |
| `sim-netlist` | the netlist smoke test and its block RAM and multiplier models | f763361, 4e23219, release 1.0 sources 81c92e8, earlier commits |

## Closure rounds

The first build filled 95 to 103 % of the logic cells and did not place (`full-first`). After the area redesign its netlists took 61,088 to 66,254 TRELLIS_COMB, and HeAP and router2 did not finish on them (`full-second`). The floorplan, which fixes the block RAMs and multipliers of each beamlet in a strip of its own, with the static placer gave the first complete routes (`full-third`). The carry chain flow brought netlist Y within the 56,000 budget, routed on every seed, and no seed met every clock (`full-fourth`). The fifth round treated the failing paths by class and ended in netlist Z5, which is release 1.0 (`full-fifth`, `release-1.0`).

After release 1.0 the sixth round moved the register bank's resets, writes and counter reads, the swath pulses and the interpolator's answers onto registered copies (netlist Z8, commit 4e23219). Four seeds reached 98.3 to 99.9 MHz on proc_clk, no seed met every clock, and the committed seed 3, the one seed that met every other clock, reached 80.3 MHz. Commit e147e75 then added the case `clock_stop_position`, which stops the position link's clock, to the tests and the model with no change to the RTL. On the sources of 4e23219 the CI cases gave 35 passes of 36 with `position_drop` the listed miss (22.0 us with 16 late rows, as measured in the seventh round), and the four-state run saw no X or Z on any output in the 77.71 us after the last reset. `.ci/run` passed with an empty HOME in fresh clones of commit e147e75 in 700 s on 15 cores and of the merge commit bb27f32 (the sources of 4e23219) in 725 s, both with other runs beside them.

The seventh round moved the resamplers' and the interpolator's multiplier registers into the DSP blocks, registered the transfer between each line FIFO and its intake (`line-transfer`), took the reset and handshakes out of the sequencer's data registers and retimed the interpolator and the short paths of the host port and the lanes (netlist Z9, commit 8ed8b0b). proc_clk reached 95.3 to 107.6 MHz, and seed 5 met every other clock. On Z9's sources 35 of the 36 CI cases passed, with `position_drop` at 22.2 us and 15 late rows, and `.ci/run` passed in a fresh clone of commit 130daf1 in 700 s with other runs beside it.

The eighth round put the along pass's row registers, the seam unit's and the across pass's owner flags and shifts, the interpolator's answer selects and run copies, the sequencer's counts and the host port's checksum terms and enables onto flip-flops, and brought SOFT_RESET bits 2 and 5 through osc_clk (netlist Z12, commit faef138). proc_clk reached 100.4 to 105.3 MHz, and five seeds met every other clock. Out of context, on the sequencer's change the resampler took 1,989 TRELLIS_COMB and reached 161.4 to 165.5 MHz on seeds 1 to 4, and on the interpolator's change the interpolator took 4,363 and reached 164.0 to 175.3 MHz, each against 150. Only these figures of those runs are kept, and the merged sources of Z9 and Z12 were not run out of context as a whole. `position_drop` gave 22.2 us with 15 late rows on Z12, as on Z9.

The ninth round took the counter unit's write word and the line FIFOs' output stage and room flag onto flip-flops (netlist Z14, commit 7c30b4c). Seed 1 met every clock with proc_clk at 113.8 MHz, the first seed of the project to do so, and `make full` committed it. On Z14's sources the planted-fault check caught its five active faults. `.ci/run` passed with an empty HOME in fresh clones of commit cd1d62a in 525 s and of commit eefb651 (Z14's sources with the round's record and review) in 419 s beside the netlist smoke test.

The tenth round carried the register bank's writes across the die through copies per half and per group or tap, registered the bank's decodes with the request, gave each strip's sequencer its clear from a flip-flop, registered the seam unit's reciprocal address and y_now's fraction flag, and gave the transmit sides reset copies (netlist Z20, commit 7f28501). Seeds 6, 2 and 4 met every clock at 119.1, 113.9 and 113.3 MHz on proc_clk, every seed routed with router2 in 124 to 169 s, and `make full` now commits seed 6. On Z18's sources the host port's 30 planted faults and those of the resampler, the specification cases and the receive side were caught. `.ci/run` passed with an empty HOME in a fresh clone of commit c2a7fc5 (Z20's sources with the round's record) in 486 s.

Release 1.1 is netlist Z20 with seed 6 (`release-1.1`).

Release 1.2 added bad-column substitution and the fixes of the review's cases D1, D2 and E3 (netlist R1), and no seed met every clock in its first closure round (`full-eleventh`). The fixes of SOFT_RESET bit 6's reply and of the position frame at START then had their full-size runs without a change for timing (netlists R1b to R3, `full-twelfth`). R3, 717 cells larger than R1b, left router2 diverging on two seeds of six, and proc_clk reached 85.4 to 106.6 MHz on the other four. The run state at START then moved onto samples kept per run (netlist S1, `full-thirteenth`, 15 cells fewer than R3), and router2 diverged on the three counted seeds, with proc_clk at 71.7 to 107.5 MHz on the other three. Router2's heatmaps then put most of the overuse on the position interpolator, whose block RAMs and multipliers the floorplan now holds at the centre of the die (`router-congestion`). Netlist T1, which also carries the 512-entry position history and y_now placed as a line, routed on all six seeds with proc_clk at 78.9 to 110.3 MHz, and T2, one register more in each resampler intake, diverged on four seeds and was reverted (`full-fourteenth`). After three closure rounds release 1.2 keeps T1's figures. The mends of the relock at START and of the recovery rate then had their full-size runs without a change for timing (netlists U0 to U2, `full-fifteenth`). U0 packed above the area budget, U1 and U2 routed on every seed, and on U1 the sample FIFO's block RAM, now the head, took the worst proc_clk path on four seeds of six.
