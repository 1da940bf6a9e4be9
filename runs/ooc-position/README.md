# Position link and interpolator, out of context

`make ooc-position` synthesizes pos_link (pos_rx, the sample FIFO and its crossings) and pos_interp
(pos_convert, two pos_mac units and the sequencer) with Yosys (`read_slang`, `synth_ecp5`) and places and routes
each with nextpnr-ecp5 `--85k --package CABGA756 --speed 8 --out-of-context --placer static`, seeds 1 to 4 side
by side. `flow/ooc/rx_clocks.py` sets proc_clk to 150 MHz and pos_clk to 267 MHz, a third above 112.5 and 200
MHz. `flow/ooc/position_summary.py` adds the cells of the two units per seed and fails above the budget of 3,300
TRELLIS_COMB and 3 block RAMs (*Resources and area*). The first table of *Results* is at commit f36731b; the earlier figures, which also hold the fix of *Loss during
a conversion*, follow it and are those of the area cuts. Both units meet their clocks on all four seeds, and the
cell budget is missed by 1,551 cells.

| tool | version |
|---|---|
| Yosys | 0.69+post (git sha1 v0.69), with the slang plugin |
| nextpnr-ecp5 | nextpnr-0.11.1 |

## Results

At commit f36731b, with the carry chain flow and `dfflegalize -minsrst 8` of *Resources and area* (Carry chains,
Flip-flop control sets), both units meet their clocks on all four seeds and together take 4,851 TRELLIS_COMB,
1,551 over the budget of 3,300; the run fails on that, as it should.

| unit | clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| pos_link | pos_clk | 267 | 304.9 | 307.0 | 313.1 | 296.6 |
| pos_link | proc_clk | 150 | 299.5 | 305.3 | 301.5 | 285.1 |
| pos_interp | proc_clk | 150 | 161.7 | 163.5 | 162.6 | 152.1 |

| unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| pos_link | 733 | 893 | 18 | 0 | 0 |
| pos_interp | 4,118 | 3,710 | 5 | 3 | 4 |

Figures of the fifth round below, with the carry chain flow of *Resources and area* (Carry chains).

| unit | clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| pos_link | pos_clk | 267 | 279.3 | 273.8 | 275.3 | 293.1 |
| pos_link | proc_clk | 150 | 297.5 | 313.3 | 291.5 | 278.1 |
| pos_interp | proc_clk | 150 | 175.2 | 162.5 | 165.9 | 168.1 |

| unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| pos_link | 741 | 893 | 18 | 0 | 0 |
| pos_interp | 4,117 | 3,710 | 5 | 3 | 4 |
| together | 4,858 (budget 3,300) | 4,603 | 23 | 3 (budget 3) | 4 |

The figures are the same on every seed. Two block RAMs hold the sample history, 256 entries of 144 bits, and the
third holds the 64 values of RG[g]. The multipliers are the sample conversion, e RG[g], and the two
multiply-accumulate units of the placement.
`make ooc-position` still exits with an error, because the summary fails the cell budget.

## Where the cells go

Yosys counts of variants of pos_interp with one function removed, against the whole (LUT4 plus two per CCU2C),
taken before the guessed pair read:

| part | about |
|---|---|
| choice of one of sixteen query stamps (16 x 16-bit multiplexer) | 340 |
| state of the run before the current one, its three time differences and multiplexers | 440 |
| sample conversion | 280 |
| settling-time division | 210 |
| loss division | 150 |
| two multiply-accumulate units | 160 |

The rest are the eight 32-bit time differences of a line against the run and pair stamps, the 40-bit result
additions, the search window bounds and the sequencer. Against the old pos_interp the history left the
distributed RAM (248 TRELLIS_RAMW and their read multiplexers, about 1,300 cells), and the wide products moved
from 36 x 18 multipliers with 56-bit accumulators to 17-bit limbs.

## Steps

| step | Fmax seeds 1 to 4 (MHz) | TRELLIS_COMB |
|---|---|---|
| old pos_interp (receive record) | 142.4, 137.6, 137.3, 139.7 | 6,997 |
| first complete version, seed 1 only | 95.2 | 4,737 |
| registered stamp choice, lower-index window bounds | 112.2, 111.6, 115.0, 110.4 | 4,674 |
| classification in the dispatch cycle | 123.2, 115.8, 122.9, 118.0 | 4,832 |
| window bounds a cycle ahead | 126.2, 123.5, 124.8, 127.7 | 4,657 |
| history ports without collision logic, loss index registered | 126.6, 119.8, 126.1, 123.0 | 4,673 |
| placed positions for the loss (specification change) | 120.4 (seed 1) | 4,946 |
| one-hot multiplier schedule, f terms registered | 126.2, 132.1, 130.0, 125.2 | 5,010 |
| RG[g] stored with each entry | 132.8, 132.3, 122.4, 120.1 | 4,924 |
| search compare registered, table a stage later | 143.0, 136.4, 146.9, 138.5 | 4,910 |
| spans chosen after the decision | 146.1, 150.1, 144.6, 149.1 | 4,751 |
| loss division and settling steps without magnitude compares, stamp choice ahead of the room test | 144.5, 140.7, 157.3, 154.9 | 4,779 |
| converter takes a sample only when its output is empty | 152.6, 157.1, 159.1, 151.3 | 4,780 |
| guessed pair read, answer formed after the pipeline is left | 139.7, 131.2, 151.6, 131.5 | 5,127 |
| old answer written on every pair read | 156.9, 147.4, 148.2, 149.2 | 5,175 |
| history marked `no_rw_check`, answer writes decoded from the one-hot phase, loss span registered | 132.0, 124.2, 140.5, 148.9 | 5,078 |
| guess taken in its own sequencer cycle | 145.6, 139.8, 153.5, 152.5 | 5,083 |
| guess over four stages, reciprocal table in two | 158.9, 154.2, 154.4, 151.0 | 4,954 |
| one divider for the loss and the settling time (not kept) | 152.9, 140.2, 155.0, 156.1 | 5,022 |
| loss waits for a sample in the converter, no commit during a loss (not kept alone) | 139.0, 146.6, 143.3, 151.9 | 5,035 |
| loss compare registered, gap to the last committed sample, query scan (scan not kept) | 154.2, 156.5, 154.4, 158.7 | 4,981 |
| priority choice again, RG[g] table in a block RAM | 149.3, 146.8, 139.5, 158.9 | 4,882 |
| y less R(t) on one adder with a carry in | 156.2, 144.7, 151.5, 138.6 | 4,724 |
| R(t) operand and commit flags registered, SLEW_RATE compare on the division subtractor | 156.9, 156.1, 161.9, 166.8 | 4,687 |
| one span clamp for every product | 154.6, 155.1, 160.4, 150.9 | 4,585 |
| lines of the previous run searched from the newest entry | 165.5, 166.6, 154.5, 159.0 | 4,459 |
| settling test registered before the run leaves the division | 164.9, 165.0, 154.3, 153.1 | 4,469 |
| extrapolation on the adder of y - R(t) | 158.6, 152.8, 166.3, 160.7 | 4,425 |

The first version missed on the route decision feeding the search start and window arithmetic, then on the
stamp multiplexer behind the priority pick, the gap test and reciprocal table in front of the fraction, the
operand selection of the multiply-accumulate units (nine LUT levels from the step counter), the reciprocal table
again at commit, the 32-bit search compare feeding the state, and the choice of the multiplier span in the
decision cycle. Each was split by a register or moved off the line path. The last miss ran from the commit step
to the enable of the converter's input registers, through the take of its output:

```
ERROR: Max frequency for clock 'proc_clk': 140.73 MHz (FAIL at 150.01 MHz)
clk-to-q  0.40  0.40 Source commit_step_TRELLIS_FF_Q.Q
setup  0.00  7.11 Source convert.y_raw_TRELLIS_FF_Q_11.CE
1.29 ns logic, 5.81 ns routing
```

The converter now starts a sample only once its output has been taken, which costs a cycle per sample (about
ten of the 11.25 cycles between samples). The remaining margin is small on seeds 1 and 4, and the worst paths
run from the inferred block RAM, whose output register is not used (4.1 ns clock to output), and through a
MULT18X18D with no register inside it.

The cell budget is missed. The two largest items above are the next cuts: the stamp choice could take a
narrower path if each resampler kept its query until the answer, and the previous run's state could live in
the spare history words.

## Answer rate for stale queries

`make unit-position` failed one check: sixteen resamplers that each ask again at once after an answer, for
lines 60 to 120 cycles old, got one answer per 25.75 cycles against the testbench's bound of 16. In that run
the sequencer spent 10.7 cycles per answer in the search, 6.1 in the pair read and 6.5 in the arithmetic. Lines
taken in arrival order lie up to 60 cycles apart, so the pair kept from the line before rarely held the next
one, and the search stepped one entry per cycle from it with three cycles of read latency. Every line-pitch
tick moved the kept pair to the newest samples, and the next line then searched back over 20 to 35 entries.

The search now starts from a guess. The queue head's distance from the newest sample is scaled by 91 / 1024
entries per cycle (one entry per 11.25 cycles at 10 MS/s) over four registered stages, and the head waits
until its guess is out. The pair read checks the guess with the first and second stamps it returns, and a miss
goes on with the stepped search from the entries read. An interpolation without recovery also leaves the
sequencer after its last operands and is finished three cycles later by a separate tail, so the next line's
pair read overlaps the multiply-accumulate latency.

In the first version, which answered the guess in the decision cycle, the two saturated cases gave 10.95 and
11.98 cycles per answer, and 14.56 and 15.04 without the tail. On the final version the checker
was seen to fail on two planted faults in copies of pos_interp: a guess fixed at the newest pair (117 failed
checks, 260.87 cycles per answer for the older lines) and a pair read whose check is skipped (57 wrong answers). Lines older than the 255-entry
window at their answer are not compared, because the trace does not record the window, so the new case keeps
its lines younger than that.

The first versions missed 150 MHz on the decision that wrote the guessed index into the pair index, on the
enable of the answer registers, on the guess's adder tree and on the reciprocal table at commit. The guess now
takes a sequencer cycle of its own (about one cycle per answer), the answer writes decode the one-hot phase, the
guess runs over four registered stages, and the table is read as four 16-entry parts and a registered choice.

Yosys had kept read-during-write bypass logic on the history although the ports never meet (65 LUT4 and 155
flip-flops). The memory is now marked `no_rw_check`, and the testbench fails when a search, pair read or loss
read addresses the word being written. That check was seen to fail (42 times) on a copy that writes one entry
low. The final figures:

| run (unit testbench) | before | after |
|---|---|---|
| saturated, lines 60 to 120 cycles old | 25.75 cycles per answer | 12.32 |
| saturated, lines 60 to 2,460 cycles old (new case) | not run | 12.88 |
| lines every 286 cycles, worst latency | 257 cycles | 190 |
| checks | 3,282 passed, 1 failed | 4,052 passed, 0 failed |

The testbench now changes POS_LATENCY just after a line-pitch tick. With the extra cycle a tick was once logged
with the latency set after its request, and the pitch check failed on the log, not on the unit.

No cut of the list in *Where the cells go* was made in this round. The guess and the tail cost about 170 cells
net of the bypass logic removed, and the budget is missed by 2,471 cells.

## Time base decode

pos_link missed 267 MHz on seed 4 by 0.12 ns in the decode of the time base. `from_gray` and the clear of
`dst_value` took three logic levels after the synchronizer, and most of the path was routing:

```
ERROR: Max frequency for clock  'pos_clk': 259.20 MHz (FAIL at 267.02 MHz)
clk-to-q  0.40  0.40 Source time_base.view.stage_TRELLIS_FF_Q_17.Q
setup  0.00  3.86 Source time_base.dst_value_TRELLIS_FF_Q_1.M
0.96 ns logic, 2.90 ns routing
```

`sync_gray` now has a parameter SPLIT_DECODE. When it is set, each group of eight bits is decoded in a first
register, and the parities of the groups above are added with the clear in the second, so `dst_valid` rises a
cycle later as well. Only pos_link sets it. The other users keep the one-cycle decode, because the transmit
side loads the crossed completion pointer three cycles after it sees HOLD, a count that assumes the present
latency, and their timing was not run here.

The first version left pos_rx as it was, so every sample stamp became one pos_clk cycle older. The top-level
case position_drop then failed its latency check, built from the same tree with the old and the new decode:

| decode | position_drop | worst row latency |
|---|---|---|
| one cycle | 1,730 passed, 0 failed | 19.857 us |
| two cycles, pos_rx unchanged | 1,729 passed, 1 failed (21 rows over 20 us) | 22.465 us |
| two cycles, no stamp register in pos_rx | 1,730 passed, 0 failed | 19.857 us |

The stamp register at the input of pos_rx is now left out, so a stamp has the same age as before. With it, the
sample, line and row logs of position_drop, velocity_plus5 and reset_position are identical to those of the
one-cycle decode. reset_position fails in both builds, and in the tree's own CI run, because the position link is
not valid again by the end of the run. `make unit-rx` passes (479 checks, sample stamp latency -4 to -3 proc_clk
cycles as before), and `make unit-rx-planted` still catches every planted fault. The
`sync_gray` testbench passed for widths of 5 and 20 bits with the parameter clear and set, both clock orders,
and failed 62 checks on a copy whose second step leaves out the groups above.

| pos_link | seed 1 | seed 2 | seed 3 | seed 4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| one-cycle decode | 279.1 | 294.3 | 280.7 | 259.2 | 817 | 896 |
| two-cycle decode, pos_rx unchanged | 295.6 | 288.9 | 292.1 | 295.8 | 805 | 913 |
| two-cycle decode, no stamp register in pos_rx | 283.8 | 285.1 | 284.7 | 291.5 | 811 | 896 |

## Area cuts tried

The loss division and the settling division were put on one remainder, one shift register for numerator and
quotient and one 33-bit subtractor, with a divisor register that takes SLEW_RATE, or the window span during a
loss. The unit test passed with 4,052 checks and failed 1,203 on a copy with the quotient bit inverted. The unit
grew by 68 cells, and seed 2 missed 150 MHz at 140.2 MHz on a path from the commit step to `head_ready`, outside
the divider. The loss division has an 11-bit remainder, so sharing saves little more than that subtractor,
while the divisor choice and a fourth source on the quotient cost as much. A variant with the loads in a block of
their own came to 27 cells more than the unit before in Yosys. The shared divider was not kept.

A copy with a fixed query stamp in place of the choice has 184 LUT4 fewer in Yosys. Taking one of 256 stamp bits
needs at least 128 LUT4 however the multiplexer is arranged, and taking the stamp over two cycles or from a queue
of indices moves it without narrowing it. It narrows only if each resampler holds its stamp until its answer, so
that the queue keeps the index and the stamp is read a few bits per cycle. `resampler_intake` holds it, but the
query ports promise the stamp only until `query_ready`, and the unit testbench presents the next pending stamp
as soon as a query is acknowledged. This cut was not made.

The history uses all 512 words, and the spare bits are 24 in each odd word. The previous run's state costs mostly
flip-flops, which the budget does not count, and its cells are the choice between the two runs and the three time
differences in the decision cycle, which would remain with the state in RAM unless the sequencer read a run's
state into the operand registers before each line. The conversion already uses one multiplier four times, and
sharing it with the placement would remove a MULT18X18D but add operand multiplexers. Neither cut was made.

## Loss during a conversion

The top-level case reset_position failed 77 of 1,730 checks: pixels of rows 50 to 59 one level off, and
POSITION_INVALID of row 59 set where the model clears it. A copy of pos_interp that printed its run state showed
the cause. SOFT_RESET bit 2 dropped the lock while sample 0x4a8f was still in the converter, and the loss
started because it waited only for a converted sample. The sample was committed in the fourth cycle of the loss,
after the loss had read t_b, y_b and the window sample of 0x4a84. The loss then left t_b at 0x4a8f with the base
and velocity of 0x4a84:

```
19106 LOSSPEND commit_busy=1 convert_done=0 convert_t=00004a8f loss_seen_t=00004aa1
19112 COMMIT fast=1 t=00004a8f lost=1 ended=0
19164 LOSS end quotient=14330538 span=180 dy=39360 base=4596544 t_b=00004a8f
19823 RESIDUAL residual=2187
```

The model, given the samples that the unit committed, extrapolates from 0x4a8f (y 4,598,976) with v = 14,307,236
and finds R0 = 3, which settles in one cycle. The unit found R0 = 2,187 and t_z 500 cycles after t_c, so the rows
placed during the loss were about 0.04 rows off and POSITION_INVALID cleared late. The model and the case were
right.

The loss now starts only when the converter holds no sample stamped before the loss, in conversion or waiting,
and no sample is committed while the loss runs. A sample stamped before the loss that reaches the converter only
after the loss has started is dropped when the run has ended, as before, and the converter now takes the gap of
the next sample to the last sample committed, not to the dropped one, because the residual of the next run
extrapolates over that gap. The unit testbench gained two outages: the lock drops in the cycle after a sample is
pushed, and a sample stamped two cycles before the loss is pushed while the loss runs.

| run | before | after |
|---|---|---|
| reset_position | 1,653 passed, 77 failed | 1,729 passed, 1 failed (POS_SAMPLES, below) |
| unit testbench, lock dropped during a conversion | 120 failed on the RTL before the fix | 0 failed |
| unit testbench, late sample dropped | 340 failed with the gap to any converted sample | 0 failed |
| position_drop, velocity_plus5 | pass | pass |

The remaining failure of reset_position is a register check: POS_SAMPLES reads 0x68C (1,676) and the comparison
expects 3,236 to 3,248. The counter is kept in the position domain and cleared by its reset (*Registers*, and the
first-cycle read of the reset cases in *Verification*), and 1,676 are exactly the samples taken after the
reset. The expected range counts every sample of the run, so the comparison is wrong here, not the unit.

The first version of the fix missed 150 MHz on three seeds (139.0, 146.6, 143.3 MHz), on the path from the
converter's stamp through the 32-bit compare with the loss time to the take and the enables of the commit
registers. The compare is now registered. A sample read before the loss is seen is older than the loss, so the
registered flag is held set until the loss is seen, and it follows a new stamp a cycle late, at least five
cycles before the sample can be taken.

## Area cuts, second round

Each cut below keeps every answer bit-exact and the ports as they were. Each was run through the unit testbench
(4,800 checks, 0 failed at the end) and placed and routed on four seeds, the later steps with the commands of
`flow/ooc/position.sh` on a copy of the unit, and the last one with `make ooc-position`. The Fmax of each step
is in *Steps*.

| cut | Yosys LUT4 + 2 CCU2C |
|---|---|
| unit before this round | 4,632 |
| first version of the fix above | 4,659 |
| loss compare registered, gap to the last committed sample, query scan (scan not kept) | 4,609 |
| priority choice again, RG[g] read from a 64-entry table in the third block RAM, which the unit budget allows | 4,506 |
| y - R(t) and y + R(t) of a recovering line and of a loss on one adder, R(t) inverted with a carry in | 4,352 |
| SLEW_RATE compared on the settling division's own subtractor, in an extra first step | 4,322 |
| R(t) operand and commit flags registered | 4,319 |
| one 24-bit span clamp after a choice of the 32-bit time difference, for every product | 4,217 |
| a line of the previous run searched from the newest entry, with no pair window of its own | 4,111 |
| settling test registered, a cycle longer | 4,121 |
| extrapolation base and term added on the same adder, a cycle longer | 4,081 |

The one-adder form and the span clamp first missed 150 MHz (down to 138.6 MHz) on paths from the run state through
the residual flags to the adder, and from the commit flags to the take. The residual operand and its carry are
now registered with `remaining`, and the commit busy and late flags are registered from the next commit step,
which is exact. A previous-run line costs up to one entry per cycle of search from the newest entry, as the
specification already described, instead of starting from a kept pair. The saturated answer rates are
12.22 and 12.96 cycles per answer, and the +5 % line flow has a worst latency of 200 cycles (bound 286).

The round-robin scan that replaced the 16-way choice visited one resampler per cycle, took its stamp a cycle
later and kept the acknowledge timing. It saved 43 cells in Yosys, because the 16 x 16-bit multiplexer stays, and
the worst +5 % latency in the unit testbench grew from 195 to 219 cycles. In position_drop, where every
resampler drains a backlog one query at a time after the loss, it failed the row latency:

```
FAIL latency: 5 rows leave more than 20 us after their last contributing line, the case allows 0 (first 66 (21.0 us), 67 (20.7 us), 68 (20.5 us))
```

against 19.857 us with the priority choice, so it was not kept.

The previous run's state was not moved out of registers. Tying the previous-run route low removes 320 cells in
Yosys (4,121 to 3,801), and these are the choice of the run's operands in the decision cycle, the three time
differences against the previous run and its window bound. Moving the state into block RAM removes neither,
unless the current run's state is read through the same port, which would change every line's schedule. The
sample conversion was not moved onto a shared multiplier either. pos_convert alone is 334 cells in Yosys, of
which the stamp, gap and origin subtractors (about 170) stay, and the multiply-accumulate units would need two
more operand sources each and gaps in their schedule for the conversion. A stamp taken from a resampler's own
register would narrow the query multiplexer, but the port promises the stamp only until `query_ready`.

## Carry chain flow and a fifth round

The carry chain flow alone took pos_link from 811 to 762 cells and pos_interp from 4,425 to 4,234, but pos_interp
then missed 150 MHz on seed 4 (148.7 MHz), on a path from the converter's done flag through the commit and
loss decisions into the clock enable of the commit registers (five LUT levels, 5.43 ns of routing). The round
below fixes it and cuts further, with the cycle behaviour at the ports unchanged.

| step | pos_interp cells | Fmax seeds 1 to 4 (MHz) |
|---|---|---|
| carry chain flow | 4,234 | 162.3, 154.8, 164.2, 148.7 |
| the commit registers follow the converter while no commit runs and hold during one, instead of loading on the take | 4,182 | 146.0, 162.9, 160.8, 164.5 |
| step compares below 16 read the one-hot phase bits, and the last steps of a loss and of the settling division are flags registered a cycle ahead | 4,197 | 152.2, 157.1, 168.0, 160.6 |
| a copy of the current base removed, the query stamp taken by an AND-OR over the one-hot choice, the sample time formed with one borrow, plain 32-bit counters in pos_rx | 4,121 | 157.5, 168.1, 161.1, 165.2 |
| second-last step flag on the step above (final) | 4,117 | 175.2, 162.5, 165.9, 168.1 |

The commit registers are read only during a commit, and a take happens only while no commit runs, so following
the converter gives the same values. The one-hot stamp choice and the borrow were proved equal to the old forms
with Yosys `sat`, and the same proof fails on a form with the borrow left out. Planted copies (the commit
registers always loading, the loss's last-step flag a step early, the settling flag a step early, both magnitude
choices swapped) each fail the unit testbench.

Magnitudes of the residual and the window taken from two subtractors saved 48 more cells and passed every test,
but seeds 1 and 2 then missed at 141 to 148 MHz on the multiplier paths, so they were not kept. Writing y into
the spare bits of the odd history word gave nothing. The worst paths now run through the MULT18X18D blocks,
which use none of their own registers (3.07 ns inside, 3 to 3.6 ns of routing).

The round found that `guess_high` is 18 bits and wraps for a query 3,277 to 4,095 cycles old, which then starts
its search from too new an entry and takes more cycles. The answers stay right, and it is listed with the stale
queries in the README. The unit testbench does not wrap the 16-bit sample stamp against the time base, so the
borrow rests on the proof, and it does not count past 2^16 in pos_rx.

## Capture-only position link

The position link now keeps only the capture in pos_clk: a toggle, a 4-bit register and the write side of a
16-word word FIFO. The framer, the stamps, the counters and a 16-word sample FIFO run in proc_clk, and the time base
crossing, the register crossing, the overflow toggle and the lock synchronizer are gone (*Units and internal
interfaces*, Position link). pos_link was placed and routed on seeds 1 to 4 with the commands of
`flow/ooc/position.sh`, three seeds side by side and then the fourth. pos_interp did not change and was not rerun,
so its figures are those of commit f36731b above.

| pos_link | seed 1 | seed 2 | seed 3 | seed 4 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|---|
| pos_clk, target 267 MHz | 307.0 | 305.0 | 345.5 | 301.5 | | | |
| proc_clk, target 150 MHz | 221.0 | 212.8 | 213.6 | 214.2 | | | |
| cells | | | | | 953 | 623 | 20 |

Together with pos_interp the unit takes 953 + 4,118 = 5,071 TRELLIS_COMB against the budget of 3,300, 220 more
than before. The window choice of four slips over 80 bits, the 16 CRC parities and the sample FIFO's head and
bypass replace the Gray decode, the rotating CRC and the sample FIFO's write side. The worst pos_clk paths now run
inside the word FIFO's write side and its reset exchange.

Two forms of the CRC missed 150 MHz first, and a third met it by a few percent. The bit-serial loop over the 64
message bits, then two half sums and four quarter sums of it, were mapped into chains of PFUMX and L6MUX21 cells
eight and nine levels deep:

```
ERROR: Max frequency for clock 'proc_clk': 141.28 MHz (FAIL at 150.01 MHz)
clk-to-q  0.40  0.40 Source receiver.sample_TRELLIS_FF_Q_73.Q
setup  0.00  7.08 Source receiver.crc_TRELLIS_FF_Q_6.M
1.82 ns logic, 5.26 ns routing
```

Each CRC bit is now written as the parity of a fixed mask of the sample bits, with the masks computed at
elaboration from the same function, and Yosys maps each into a balanced tree of three LUT levels.

| CRC form | proc_clk, seeds 1 to 4 (MHz) | TRELLIS_COMB |
|---|---|---|
| bit-serial loop, one sum | 141.3, 146.2, 143.5, 142.9 | 952 |
| two half sums | 150.7, 148.6, 158.2, 146.6 | 954 |
| four quarter sums | 159.8, 156.5, 150.2, 151.1 | 982 |
| parity of a mask per CRC bit (kept) | 221.0, 212.8, 213.6, 214.2 | 953 |

## Register stages for the whole-design placement

Out of context the interpolator met 150 MHz, but in the whole-design place and route (nextpnr-ecp5 0.11.1, static
placer, six seeds) it is spread over the middle of the die among the sixteen strips that it answers, and 243 of its
proc_clk endpoints missed the 8.89 ns period, with 6 to 9 ns of routing on each path. The worst ended at the
residual term of placed_y, where the borrow of the 41-bit R0 - R(t) gated all 40 bits in the same cycle (48
endpoints, 10.85 ns), at the sums of the multiply-accumulate units, at the products of the conversion and of
e RG[g], and at y_sum, the run operands, the dy clamp, f, the query index, |dy| of a loss, the answer registers
and the search counter. A tighter clock out of context would not shorten the routing, so each of these paths now
has at most one carry chain or about two LUT levels between flip-flops, and every wide enable or select starts at a
flip-flop (*Units and internal interfaces*, Position interpolator):

| path | change |
|---|---|
| R0 - R(t) into the residual term | the difference and its borrow are registered, and the term is formed from them a cycle later, so the y of a recovering line is written with its x |
| multiplier products | `dsp_multiply` for both multiply-accumulate units, the conversion and e RG[g], so operands and products sit in the MULT18X18D registers |
| sums of pos_mac | the operation is decoded into flags beside the product register, and the sum's enable is one of them |
| operands of the multiply-accumulate units | operation and operand selects are flags decoded from the one-hot phase a cycle ahead |
| operands of the conversion | selected from the one-hot step straight into the multiplier, so the products keep their cycles, and the top bit of Y_SCALE or X_SCALE times the difference is added with the offset, since the multiplier is signed |
| e RG[g] and f | e and RG[g] taken from their registers, and e of the queue head and of a parked line registered while they wait. f follows the product every cycle, with e times the top four bits of RG[g] over two stages |
| run operands | R0 and its sign follow the route every cycle, and the route is cleared when a loss starts |
| y_sum, answer_y, answer_x, answer_invalid | written from flags set a cycle ahead |
| dy clamp | fit tested at the pair read and applied in the first cycle of the arithmetic |
| query index | encoded from the registered one-hot choice |
| abs(dy) of a loss | both differences, then the sign, a saturation flag and the low bits, then the quotient |
| search counter | the end of the search is a flag apart, so the depth compare no longer reaches the counter |

Every placement time of *Units and internal interfaces* stays, and a loss takes 57 cycles instead of 56. A first
version gave e RG[g] only the registers, so that a line inside the pair used last waited a cycle for its product
(10 cycles instead of 9, and 14 instead of 13 in a recovering run). The unit test passed, but position_drop then
had 17 rows over 20 us, worst 22.193 us, against 16 rows and 22.017 us before, so the registered e of the queue
head replaced the extra cycle.

Fmax of pos_interp, proc_clk at 150 MHz, with the commands of `flow/ooc/position.sh` on seeds 1 to 4, two at a
time, before (commit 0fabd1d) and after. pos_link did not change and was not rerun.

| pos_interp | seed 1 | seed 2 | seed 3 | seed 4 | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|---|---|
| before | 164.9 | 158.9 | 166.3 | 161.1 | 4,164 | 3,719 | 4 |
| after | 170.5 | 179.5 | 172.0 | 161.2 | 4,266 | 3,653 | 4 |

The unit grew by 102 cells (2.4 %). Yosys maps it to 2,528 LUT4, 841 CCU2C and 298 PFUMX, against 2,452, 827
and 212 before. The new logic is mainly the residual term's select between the extrapolation and R(t), which
takes five inputs per bit, the scale and RG[g] terms that the signed multipliers need, and the flags, while 66
flip-flops moved into the multipliers. The 4,164 cells before are 46 more than the 4,118 of commit f36731b above.
The worst paths after run from the block RAM, whose output register is not used, and through the window index:

```
before, seed 2: 6.29 ns y_mac.b_held -> y_mac.product, 3.46 ns logic, 2.83 ns routing
after, seed 4:  6.20 ns history.0.0 -> read_word, 4.26 ns logic, 1.94 ns routing
after, seed 1:  5.86 ns cur_count -> window_index, 2.71 ns logic, 3.16 ns routing
```

The same netlists and seeds were placed and routed again with `--detailed-timing-report`, and the latest arrival at each register of
the paths above, worst of the four seeds (ns), is:

| endpoint | before | after |
|---|---|---|
| residual_term | 6.12 | 3.31 |
| residual_subtract | 5.61 | 1.97 |
| y_mac.product, x_mac.product (fabric) | 6.29, 6.21 | in the multipliers |
| multiply-accumulate operands (a_held, b_held before) | 5.57 | 4.76 |
| convert.product (fabric), conversion operands at the multiplier | 6.00 | 3.97 |
| fraction_product (fabric), e at the multiplier | 6.11 | 3.65 |
| chosen_id, enqueue_id | 6.10 | 3.05 |
| probes_left, probing | 5.68 | 5.33, 5.84 |
| y_sum | 5.40 | 5.10 |
| answer_y | 5.45 | 5.28 |
| run_r0 | 4.32 | 2.92 |
| pair_dy | 4.76 | 3.92 |
| window_dy | 4.86 | 3.68 |
| fraction | 5.01 | 4.72 |
| x_mac.sum, y_mac.sum | 4.49 | 4.46 |

`make unit-position` passes 5,213 checks, with a new run of both scales above 2^17, which fails 172 and 160 checks
with the Y or the X correction left out. Planted fault F3 (`faults/table.tsv`), which now reaches the clamp of dx
only, fails 2,138 checks of the unit test. `make lint` passes. `make sim-ci SIM_JOBS=4` passes 35 cases
bit-exactly, and position_drop misses its latency as listed, with 16 rows over 20 us and worst 22.017 us. Its
placements, lines and packets equal those of commit 0fabd1d. The whole-design place and route was not run, so
the 243 endpoints were not counted again, and neither the netlist smoke test nor `make faults` was run. The netlist
model of MULT18X18D in the netlist testbench stops on a registered setting, so the smoke test needs the model that
comes with `dsp_multiply`. The search end flag (`probing`, one endpoint at 5.84 ns) is the latest of the paths
above out of context.

## History of 512 entries

At START the interpolator holds every line while it takes the run state and its window into the new frame, up to
about 1,650 cycles. With the 252-entry window and POS_LATENCY +2700 the first lines of a swath lay about 240 entries
behind the newest sample when asked, passed the window's age during the hold and the drain after it, and were
answered from the oldest entry with POSITION_INVALID. The history now holds 512 entries in four block RAMs, and the
raw positions beside it 1,024 words in two, so the window is 508 entries. START cuts the window back to the newest
252 entries, the ones that it converts again, and the window grows with each commit after that. A new section of
the unit testbench asks at the line rate across two STARTs at +2700. On the sources before the change it fails:

```
lines asked from change 1 on, within the newest 252 entries at their query: 455, not placed as the model places them 151 (answered from an older entry 151)
lines asked from change 2 on, within the newest 252 entries at their query: 487, not placed as the model places them 182 (answered from an older entry 182)
```

and after it every one of 450 and 479 lines equals the model, the longest after waiting 2,505 cycles. The first
form kept a limit on the window size beside the counts and formed every bound from the sum of the counts in one
step. It missed on seed 4 through the sum, the compare with the limit and the subtraction behind it:

```
ERROR: Max frequency for clock 'proc_clk': 147.15 MHz (FAIL at 150.01 MHz)
```

and the whole design packed 60,064 TRELLIS_COMB against 60,000. The counts are now the current run's and the
window's own, each bound is one subtraction from them, and START cuts both counts. That form also ended a lag of
two cycles in the previous run's oldest entry, which a line taken in the second cycle after a commit could read
while the window was not full. The slot of a run's kept raw words now moves with `starting`, which takes
`start_commit` off the far enable of `run_slot`; that path was the worst of seed 6 in `runs/full-thirteenth`
(9.27 ns of routing, reported there as `before_loss` after the name of a LUT on it).

| pos_interp (`make ooc-position`) | before (dca37d7) | 512 entries (4958af6) | with the tick placed as a line (cd9a81e) |
|---|---|---|---|
| proc_clk, seeds 1 to 4 (MHz) | 161.8 to 169.5 | 168.7, 161.4, 161.9, 168.3 | 161.6, 159.5, 166.5, 166.5 |
| TRELLIS_COMB | 5,077 | 5,213 | 5,185 |
| DP16KD | 4 | 7 | 7 |
| MULT18X18D | 8 | 8 | 8 |
| whole design packed (`make pack-check`) | 59,866 | 59,973 (budget 60,000) | 59,918 |
| `make unit-position` | 22,290 checks | 23,948 checks | 27,883 checks |

The unit's own budget of 3,300 TRELLIS_COMB and 3 block RAMs is missed by more than before, so the summary fails
as it did. At 4958af6 the whole design kept 27 cells of its budget, and at cd9a81e, with the guess on 20 bits, 82. `make sim CASE=...` passes `position_drop_origin`,
`position_relock_second_start` and `position_relock_at_start_latency` (779, 784 and 784 checks), whose recovery
check now leaves out no line stamped after START. The full-size place and route, the other top-level cases and the
netlist smoke test were not run.

## Not checked

Hold is not reported separately, because nextpnr prints a hold section only on a violation. The run is out of
context, so the query stamps and answers, which cross the die to sixteen resamplers, are not timed. pos_link and
pos_interp were placed apart, so their sum ignores any sharing or growth when they are placed together.
Of the top-level cases, only position_drop, velocity_plus5 and reset_position were run with the two-cycle
decode, and the receive sides' time base, which keeps the one-cycle decode, was not timed in this round.

For the second round of cuts, `make sim-ci` ran the 33 top-level cases on the final unit: 32 passed and
reset_position failed only the POS_SAMPLES check described above. Intermediate steps were run with the unit
testbench, the out-of-context flow on four seeds and, for the scan, position_drop. No top-level case reaches the
path that drops a late sample, which only the unit testbench drives. The four-state run (`make sim-x`) passed, and
`make synth` maps the RG[g] table to a block RAM, 181 DP16KD for the whole design. The full-size place and route,
the netlist smoke test and the coverage run were not repeated, so the block RAM model's initial contents are not
checked on the netlist.
