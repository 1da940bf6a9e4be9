# Resampler, out of context

`make ooc-resampler` synthesizes one resampler (`resampler` and its `resampler_*` parts, INDEX 0) with Yosys
(`read_slang`, `synth_ecp5` with the carry chain mapping of `flow/map_ecp5.ys`, then `flow/carry_trim.py`) and places and routes it with nextpnr-ecp5 `--85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 150`, seeds 1 to 4 side by side. 150 MHz is a third above the
112.5 MHz proc_clk. `flow/ooc/resampler_floorplan.py` fixes the history and row buffer EBRs in one row, and
`flow/ooc/resampler_summary.py` prints Fmax and the cell use and fails below 150 MHz or on a report without
figures. A run takes about three minutes.

| tool | version |
|---|---|
| Yosys | 0.69+post (git sha1 v0.69), with the slang plugin |
| nextpnr-ecp5 | nextpnr-0.11.1 |

## Results

At commit f763361, with the operand and product registers of the correction and of both passes inside their
MULT18X18D (*Multiplier registers in the DSP blocks* below), the resampler uses 1,979 TRELLIS_COMB and 1,916
TRELLIS_FF and meets 150 MHz on seeds 1 and 2, the only seeds run. The figures before the change are those of
commit 0fabd1d, whose resampler sources are those of release 1.0.

| seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1, before | 168.5 | 1,992 | 2,133 | 36 | 5 | 6 |
| 1, after | 160.8 | 1,979 | 1,916 | 36 | 5 | 6 |
| 2, before | 153.9 | 1,992 | 2,133 | 36 | 5 | 6 |
| 2, after | 161.9 | 1,979 | 1,916 | 36 | 5 | 6 |

At commit 3a9cf8e, with the sequencer's enables and reset of the section below, the resampler uses 1,971
TRELLIS_COMB, 21 fewer than at commit 28ba85a, and meets 150 MHz on seeds 1 and 2. Seeds 3 and 4 were not run.

| seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 172.7 | 1,971 | 2,135 | 36 | 5 | 6 |
| 2 | 169.1 | 1,971 | 2,135 | 36 | 5 | 6 |

At commit 28ba85a (release 1.0), with the link state and the intake's history state registered in the strip and
the sequencer's start limit guard, the resampler uses 1,992 TRELLIS_COMB, 8 under its budget of 2,000, and meets
150 MHz on every seed, with 26 cells more than at commit f36731b; which of the changes took them was not
measured.

| seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 168.5 | 1,992 | 2,133 | 36 | 5 | 6 |
| 2 | 153.9 | 1,992 | 2,133 | 36 | 5 | 6 |
| 3 | 162.5 | 1,992 | 2,133 | 36 | 5 | 6 |
| 4 | 161.6 | 1,992 | 2,133 | 36 | 5 | 6 |

At commit f36731b, with the carry chain flow and `dfflegalize -minsrst 8` of *Resources and area* (Carry chains,
Flip-flop control sets) and the cuts below, the resampler uses 1,966 TRELLIS_COMB, within its budget of 2,000,
and meets 150 MHz on every seed. The 15 cells over the figures of the cut (1,951, table after this one) are
small synchronous resets moved into the D logic.

| seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 157.0 | 1,966 | 2,111 | 36 | 5 | 6 |
| 2 | 171.3 | 1,966 | 2,111 | 36 | 5 | 6 |
| 3 | 162.1 | 1,966 | 2,111 | 36 | 5 | 6 |
| 4 | 161.8 | 1,966 | 2,111 | 36 | 5 | 6 |

At commit 27e45ef, before `-minsrst 8`:

| seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 168.8 | 1,951 | 2,111 | 36 | 5 | 6 |
| 2 | 172.7 | 1,951 | 2,111 | 36 | 5 | 6 |
| 3 | 169.0 | 1,951 | 2,111 | 36 | 5 | 6 |
| 4 | 167.6 | 1,951 | 2,111 | 36 | 5 | 6 |

At commit 27e45ef the worst path ran on seed 1 from the seam unit's multiplier operand, on seed 2 from an operand pixel of the
across pass, on seed 3 from the line spacing into the divider's carry chain, and on seed 4 from the history
block RAM's unregistered output (4.26 ns) into a tap register. At commit f36731b the slowest, seed 1 at 157.0 MHz,
runs from the seam unit's `weight_seen` flag through a carry chain (2.64 ns logic, 3.73 ns routing).

## Multiplier registers in the DSP blocks

synth_ecp5 maps a multiply into an unregistered MULT18X18D and leaves its operand and product registers in the
fabric. In the whole design (`runs/full-sixth`, netlist Z8) the worst proc_clk path of seeds 3 and 1 ran from an
along pass's operand register through its block to the product register, with 3.46 ns of logic and 8.99 and
6.55 ns of routing, and on seed 3 the product register was placed 13 columns and 8 rows from the block.
`dsp_multiply` instantiates the block with the input registers A and B and the output register on CLK0, CE0 tied
high and RST0 low, so neither register stage can be placed away from it. The registers that fed the block and
took its product in the along pass, the across pass and the correction are now those of the block, and every
product arrives in the same cycle as before. The 217 flip-flops fewer are the registers that moved into the
blocks. The seam unit's multiplier is unchanged.

The first build (commit ff811d9) kept the select of the along pass's multiplier B, -4096 in the first cycle of a
pixel and W3 in the second, in LUTs in front of the block. Out of context it gave 1,982 TRELLIS_COMB at 165.3 and 158.0 MHz, but the whole design packed into 56,048
TRELLIS_COMB against the budget of 56,000 (55,780 at commit 0fabd1d). The outer weight register now takes -4096
a cycle ahead, so the operand goes to the block straight from a register, and the whole design packs into 55,903.
The whole design's mapping moved by more than the resampler's own: out of context, with the whole design's ABC9
depth target, the first build took 5 LUT4 more than commit 0fabd1d per resampler and the second 5 fewer.

Neither worst path involves a multiplier, before or after. Both start in the seam unit:

| seed | before | after |
|---|---|---|
| 1 | `seams.column` to the weight table address ADB6, 5.94 ns (1.73 logic, 4.20 routing) | `seams.weight_seen` to the CE of `seams.pivot`, 6.22 ns (2.58 logic, 3.64 routing) |
| 2 | `seams.weight_seen` to the CE of `seams.largest`, 6.50 ns (2.58 logic, 3.92 routing) | `seams.weight_seen` to the CE of `seams.largest`, 6.18 ns (2.41 logic, 3.76 routing) |

The multiplier paths were read from nextpnr's detailed net timing (`--detailed-timing-report`, seed 1 placed
again with the same figures), which lists the arrival time at every timing endpoint. Before the change the
endpoints are the fabric product registers, reached through the block. After it the A and B pins of the
`dsp_multiply` blocks are endpoints themselves, so nextpnr times them as register inputs:

| endpoint, worst arrival | before (ns) | after (ns) |
|---|---|---|
| along pass, product register in the fabric | 5.72 | none |
| across pass, product register in the fabric | 5.82 | none |
| correction, product register in the fabric | 5.60 | none |
| along pass, A / B pins | none | 3.17 / 4.15 |
| across pass, A / B pins | none | 1.85 / 6.13 |
| correction, A / B pins | none | 3.29 / 1.49 |

The across pass's B pins take the row buffer's unregistered EBR output, as its operand register did before.
The product side cannot be separated in that report, because the P pins feed adders, not endpoints. A small
design of registered operands, one `dsp_multiply` and an accumulator, placed with the same options, reports
its critical path from the block's output register:

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.58  0.58 Source multiply.multiplier.P0
Info:    routing  0.96  1.54 Net product[0] (58,10) -> (57,9)
```

nextpnr takes a MULT18X18D with both input registers and the output register as registered, with the timing
of `MULT18X18D_REGS_ALL`, and treats a block with any register enabled as clocked at every A, B and P pin.

Only seeds 1 and 2 were run. The whole design was not placed and routed with the change, so the effect on the
worst proc_clk paths of `runs/full-sixth` is not measured. The 36 short top-level cases give the same packets
and rows, byte for byte, on commits 0fabd1d, ff811d9 and f763361.

## Sequencer enables and reset

In the whole-design runs of the sixth closure round, two seeds were limited inside a sequencer: the local reset
through the divider's saturation to the LSR pin of `quotient` (1.78 ns logic, 8.32 ns routing) and `sample_ahead`
through the combinational compare to the enable of `target` (1.48 ns logic, 10.04 ns routing). Yosys had turned
`quotient <= 16'hFFFF` under the state machine into a synchronous set, so the reset, both swath pulses, the
new-history pulse, the state, the count and the carry out of the remainder subtract drove the LSR of 16
flip-flops. Every data register sat under the same reset and state chain, which thus reached the enables of about
170 data flip-flops of the strip.

The saturation is now a flag, loaded from the distance test at step 30 and set by the first step at 17, and the
quotient shifts in every cycle without an enable. The row takes 65535 when the flag is set. The operands of the
division, the row outputs and the spacing load on the state or the step count alone and carry no reset. The
compare of a line position with the row is a flip-flop beside `sample_ahead`, which PREPARE still reads for the
distance. In a second step, the out-of-context paths below showed the count decode and the spacing subtract still
in front of enables and LSR pins, so the end of the division is decided one step ahead (`division_done`) and the
spacing y(k + 1) - y(k) is registered in PREPARE in place of y(k + 1).

The worst sequencer endpoints were taken from the SDF that nextpnr writes (`--sdf`), by a longest-path pass over
its arcs that is not part of the flow, run by hand on the same netlists, seeds and placements. The pass gives the
slack of nextpnr's own critical path on seed 1 before the change exactly (0.731 ns), but rates the multiplier arcs
about 0.1 ns slower than nextpnr does. The figures before are those of commit 0fabd1d, whose resampler sources
equal those of 28ba85a and gave the same Fmax and cells. Slack at 150 MHz:

| | seed 1 before | seed 2 before | seed 1 after | seed 2 after |
|---|---|---|---|---|
| Fmax (MHz) | 168.5 | 153.9 | 172.7 | 169.1 |
| TRELLIS_COMB | 1,992 | 1,992 | 1,971 | 1,971 |
| worst sequencer endpoint (ns) | 1.155 | 1.142 | 1.054 | 1.546 |
| its rank among all endpoints | 193 | 164 | 88 | 259 |
| sequencer endpoints under 1.5 ns, of all | 40 of 342 | 27 of 287 | 2 of 239 | 0 of 241 |

Before, the worst sequencer endpoints were `count` to the enables of `target` and `rows_started` (1.155 ns, 34
endpoints), `base_y` through the spacing subtract to the LSR of `spacing` (1.142 ns, 16 endpoints), `recovered`
through the fill decision to the same enables (1.240 ns) and `sample_ahead` to `row_valid` (1.489 ns). With the
flag, the own blocks and the registered compare alone (seeds 1 and 2 at 163.6 and 166.2 MHz, 1,994 TRELLIS_COMB)
the count decode became the worst on seed 1 (0.824 ns), which led to the second step. After it, the worst
sequencer paths are the divider's own step, `remainder_in` through the remainder subtract to `count` and
`division_done` (1.054 ns, 3 endpoints), and `row_valid` or `rows_remain` through the fill decision to the enables
of `target` and `rows_started` (1.546 and 1.617 ns). No sequencer endpoint under 2 ns now has its worst path from
the reset, a swath pulse or a new history (before: `local_reset` to `remain_next`, 1.636 and 1.870 ns, and
`history_restart` to `state`, 1.771 ns). The fill decision still takes about ten registered conditions in two LUT
levels ahead of those enables, and the line slot still passes the intake's line table to `sample_y`
(1.6 to 2.1 ns).

Every cycle at the sequencer's ports while `row_valid` is asserted is kept. A copy of the old sequencer and the
new one, driven side by side in a testbench run by hand with random resets, swath pulses, link losses, new
histories and line positions (spacings from 0 to about 3 rows), gave no difference in 120 million cycles on three
seeds, with 50,805 computed rows (3,464 saturated), 288,450 filled rows and 105 resets, swath pulses or new
histories during a fetch or a division. The 36 top-level cases give the same packets with the same times, the same
line and sample stamps and the same row completion times as the sources before the change, `position_drop`
included, whose worst row still leaves 22.017 us after its last line.

The unit cases (13), the specification cases (5) and their planted faults (13 and 8) pass. The unit case `u_clamp`
plants its fault on the flag's load at step 30 (the flag forced to 0), where it was on the quotient's set before,
and catches it with 119 mismatches. The specification fault `start_limit` named the `room` line before the start
limit guard was added to it, so `make unit-resampler-spec-planted` stopped at it; it now names the line as it is
and is caught.

Synthesis and packing of the whole design (`make pack-check`) give 55,825 TRELLIS_COMB and 55,430 TRELLIS_FF,
against 55,780 and 55,398 on the sources before. The design thus grows by 45 cells where sixteen resamplers out of
context lose 336, and why the whole-design mapping (ABC9 with its fixed depth target) differs was not examined. It
stays within the budget of 56,000. The whole design was not placed and routed with this change, and the CI fault
check (`make faults`) was not run, because no row of its table lies in the sequencer.

## Carry chain flow and the last cuts

The flow now maps adders with a constant carry-in so that their first CCU2C generates the carry, and opens
unused carry pins, so nextpnr adds no feed-in or feed-out cells. On the sources of the previous pass that alone
took the resampler from 2,175 to 2,027 TRELLIS_COMB, and Fmax on seeds 1 to 4 from 167.5 to 171.2 MHz to 170.6 to
175.6 MHz. The cuts that followed keep every cycle at the resampler's ports. The rows are cumulative, seed 1.

| step | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|
| carry chain flow | 2,027 | 173.8 |
| the divider's quotient is a plain shift register, no longer cleared, since 16 shifts or a saturation replace it | 2,025 | 172.5 |
| along pass: t3 is cleared while t0 and t1 load (weight -4096 times 0 - t1), so the select before the second subtractor goes | 1,994 | 165.2 |
| divider remainder updated every cycle and loaded at count 30 | 1,993 | 170.0 |
| one found-shift register for both sides, since the decision follows that side's own words | 1,989 | 173.8 |
| along drain counter as a one-hot shift | 1,981 | 169.6 |
| both row buffer block RAMs hold the whole row and each gives one tap of a pair, which removes the 20-LUT pixel select and the parity addressing (still five DP16KD) | 1,962 | 162.9 |
| the early shift is taken in the word state, which removes its load select | 1,951 | 168.8 |

These did not pay and were not kept: three weight banks with kept, zero-gated selects (2,028 to 2,031 against
1,994, ABC added constant LUTs), a one-hot divider step vector (2,009 against 1,973), the pixel clamp and
FILL_VALUE in one register (+4 on the final sources, and it takes FILL_VALUE a cycle earlier), and FILL_VALUE
wired straight to the across pass (+9). The final netlist still holds 31 constant LUT4 (ABC's LUT5 with a
constant half) and pass-through LUTs in front of PFUMX, and the across pass's weight select takes 121 LUT4 for
28 bits.

The unit cases (13), the specification cases (5), the planted faults of both (13 and 8, each caught) and the 33
top-level cases pass on the final sources.

## Earlier pass, before the carry chain flow

The pass below took the resampler from 2,450 to 2,175 cells under the standard carry mapping, where every
chain carried four feed cells.

### Carry chains and selects

The pass started from 2,450 TRELLIS_COMB, 2,137 flip-flops and 165.5 MHz on seed 1 (the sources before it,
run again). *Weight sets in distributed RAM* below gives 2,455 and 2,033 flip-flops, from before the local
copies of reset, settings and time base were added.

nextpnr adds a feed-in and a feed-out CCU2C to every carry chain, whether or not the carry leaves the chain,
which is four TRELLIS_COMB. An 8-bit adder on its own takes 8 carry LUTs and 14 TRELLIS_COMB (two of them the
constant drivers). The 58 chains of the design cost 232 cells this way, and an adder of n bits costs about
n + 4 cells. The second cost was selects in front of or behind an adder: a load, a first-cycle clear or a masked
operand takes one LUT per bit, while an ECP5 flip-flop resets or sets each bit to its own value on its
synchronous reset at no LUT cost. The fixes remove chains and move constant selects into the flip-flops, and
keep every cycle of the design as it was.

| step | Fmax seed 1 (MHz) | TRELLIS_COMB |
|---|---|---|
| before the pass | 165.5 | 2,450 |
| protection floor passed as line k, the stall a range test of line_head - k (5 to 124), the line head stepped by one adder | 166.7 | 2,418 |
| rows started counted up and compared with SWATH_ROWS, the row tag its low byte, instead of a loaded 24-bit down count | 159.1 | 2,380 |
| along pass: t0 and t2 in one register, so one subtractor forms both differences | 163.8 | 2,346 |
| sequencer: line position less the row registered, the row's distance from line k taken from it | 168.4 | 2,344 |
| across pass: one place per tap pair, moved to place 7, 8, 135 or 136 for a repeat, both half addresses from it | 160.5 | 2,322 |
| one adder for the search line, on a restart and on a step | 160.5 | 2,311 |
| write queue without the slot, which the published count gives, and its counts up and down in LUTs | 158.8 | 2,262 |
| next_row from the sequencer's count, the row buffer address without an adder | 152.6 | 2,264 |
| weight sum cleared and the pivot's remainder preset by the flip-flops' reset | 169.5 | 2,230 |
| the pivot enters the normalised chain as zero, so the remainder needs no select | 169.9 | 2,223 |
| masked taps cleared as their weight is registered | 154.9 | 2,209 |
| a moved pair addresses only the half that it reads | 158.4 | 2,199 |
| dx8 from a 10-bit adder, its clamp tested on x | 158.1 | 2,194 |
| live floor test as a borrow rippled in LUTs | 167.3 | 2,183 |
| divider step count in LUTs, signals renamed | 168.6 | 2,175 |

Each row adds its step to the ones above it. The rows before the last were synthesized from copies of the
sources with the same commands and placed on seed 1 only. Yosys' mapping scatters by about ten cells on
changes that keep the logic, so small steps were also measured on their part alone: the next_row step rose by 2
cells in the whole design but cut the along pass from 297 to 277, and taking it out of the final sources raises
the whole design by 22 cells. Renaming the place signals of the across pass alone moved the count from 2,183 to
2,194.

The slot of a queued write is the low six bits of the published count. A row's writes leave the queue only after
the row before it is published, because the publish blocks the queue head until `write_idle`, and the count at
the queue head therefore equals the row of every write there. The rows-started compare takes two stages, and at
a reset, swath start or abort its first stage takes SWATH_ROWS != 0, so that `rows_remain` keeps the timing of
the down count in every cycle. The dx8 clamp now tests x itself, so an x at the top of its 26-bit range clamps
to +511 as the model does, where the 18-bit sum wrapped to -511.

| | before | after |
|---|---|---|
| Fmax, seeds 1 to 4 (MHz) | 165.5, 161.2, 164.7, 159.6 | 168.6, 170.8, 171.2, 167.5 |
| TRELLIS_COMB | 2,450 | 2,175 |
| logic LUT4 | 1,336 | 1,267 |
| CCU2C, chains | 329, 58 | 263, 41 |
| TRELLIS_DPR16X4 | 37 | 36 |
| TRELLIS_FF | 2,137 | 2,119 |

Over sixteen resamplers the pass saves about 4,400 TRELLIS_COMB.

These did not pay and were not kept:

* LUT ripple counters for the weight memory's word counters (+7 cells), the along pass's write column (+18) and
  the loss tick count (+6). A LUT ripple for the largest-weight compare saved one cell and was dropped.
* The weight pair select of the across pass as an AND-OR of five sources with one select net each: the across
  pass alone rose from 360 to 630 LUT4. Three explicit banks with the same select as before gave no change.
* Binary state encoding for the seam unit and the sequencer (+2 and +3 on the parts).
* The last column taken from the owner flag instead of a register saved 3 cells and was dropped, because it
  relies on the flags staying still while a row is in flight.

`make unit-resampler` (13 cases) and `make unit-resampler-spec` (5 cases) pass on the final sources, with the
same row times (`rate` 271 and 274 cycles at most, `rate_wide` 271 and 276) and the same case statistics as
before the pass. `make sim-ci` passes 32 of the 33 top-level cases against the model, `reset_position` being
its listed miss, and `make sim-x` shows no unknown control output on `stagger_equal`.
`make unit-resampler-spec-planted` catches all 8 of its planted faults. The planted fault `lost_owner` of the
unit cases names a line that the across pass no longer has, so `make unit-resampler-planted` stops at it. With
that fault moved to `assign halo_left = s2_frame == LEFT && s2_row_fill && !below;` (made `1'b0`), all 13
planted faults of the unit cases are caught in a run by hand. The whole design was not placed with this pass.

What remains above the budget has no single cause. The largest items are now the weight pair select ahead of
the across pass's first stage (three RAM banks and the two interior words, about 115 cells), the two
three-input adders of the across and along sums (81 and 71), the seam unit's state machine (65), the divider of
the sequencer (spacing clamp, remainder and quotient, about 130), the engine's table address (38) and the seam
store read address (35). The pivot rule now takes about 85 cells (largest weight 23, remainder 15, substitution
at the output about 28, weight sum 17).

## Redesign and what it cost

| step | Fmax seed 1 (MHz) | TRELLIS_COMB |
|---|---|---|
| design before the redesign | 165.1 | 3,403 |
| first build of the redesign, engine selecting tap weights from two held table rows | 159.2 | 2,881 |
| tap weights read one at a time from spare words of the cubic table, rounding constants folded into the sums, narrower correction and shift arithmetic | 152.1 | 2,599 |
| one subtraction for the three line checks, the u0 clamp as the first divider step | 162.7 | 2,494 |
| halo pixels written one to a word as they leave the along pass, one decrement of the row count, the limit and interpolation tests without negations | 157.6 | 2,329 |
| stamp extension from the top bits of the stamp and of tbase, one occupancy count for the write queue | 165.4 | 2,272 |
| weight sets in a distributed RAM instead of two chains of flip-flops | 168.5 | 2,455 |

The redesign removed the 16-way fill-pacing scan, the 24-bit row pointers and tags, the per-pixel weight
selection and normalisation stages, and the cubic table in LUTs. The first build still selected each tap's
weight from two held table rows and a 4-to-1 multiplexer per tap, about 400 LUT4, which the second step replaced
by one table read per tap. Carry chains were the next largest item, so constant rounding terms went into the
three-input sums and comparisons that follow from a known range (the stamp age, the divider's first step, the
distance of more than two rows) became bit tests.

The remaining excess has no single cause. The largest items are the pivot rule of the seam sets (the search for
the largest weight, the sum of the others and the substitution at the output, about 150 cells), the double
buffer of weight sets with its interior and seam selection (about 85 LUT4 before the weight memory step), the
across pass's repeated-pixel places for swath edges, missing neighbours and filled owners (about 55 LUT4), the
owner's second engine run after a relock (about 20 LUT4) and the 114 carry cells that nextpnr adds to Yosys'
chains. The 24-bit counters that the ports keep (rows left in the swath, `obs_row_number`) take about 60 cells.

The flip-flops rose from 2,658 to 3,359, and the two chains of weight sets held 1,344 of them, because the sets
of the next row are built while the current row is filtered. The next step moved the sets into distributed RAM.

## Weight sets in distributed RAM

With the chains, sixteen resamplers held about 21,500 flip-flops of weight sets, and the whole design stood at
85 % of the device's TRELLIS_FF. Both halves of the weight memory now sit in one RAM of 48 words of 28 bits,
which Yosys maps to 21 TRELLIS_DPR16X4 in three banks of 16 words. The weight engine writes it synchronously,
and the across pass reads it asynchronously into its first-stage register in the same cycle as it took the
chain's last word. The chains' clock enable, which fanned out to 672 flip-flops and started the worst path on
seeds 1 to 3, is gone.

The sources before the step were run again with the same tools and seeds.

| | two chains | distributed RAM |
|---|---|---|
| Fmax, seeds 1 to 4 (MHz) | 154.1, 161.2, 159.7, 161.3 | 168.5, 168.2, 167.0, 163.9 |
| TRELLIS_FF | 3,367 | 2,033 |
| TRELLIS_COMB | 2,275 | 2,455 |
| TRELLIS_RAMW | 16 | 37 |

The cells rise by 180. The RAM itself takes 126 of them, 84 LUTs that hold the words and 42 cells under the 21
RAM write ports. The rest is the three-way read multiplexer ahead of the first-stage register and the two word
counters with their address multiplexers (Yosys: 30 LUT4 and 6 CCU2C more in the across pass). A first build
kept one ring pointer per half, advanced by both writes and reads, which kept the chains' rule of reading the
last 24 words written for any number of writes. It reached 2,501 cells at 151.9 MHz on seed 1, so the counters
were simplified, and the memory now relies on every engine pass writing exactly 24 words. Over sixteen
resamplers the step saves about 21,300 flip-flops and adds about 2,900 TRELLIS_COMB.

`make unit-resampler` (13 cases) and `make unit-resampler-spec` (5 cases) pass bit-exactly on the new memory.
With the read counter no longer cleared when a row is taken, 10 of the 13 unit cases fail. The short top-level
cases `flat_seams` and `stagger_neighbours_48` pass against the model. The whole design was not placed again
with this step.

## Static placer

The four history and row buffer EBRs are fixed at the sites of the earlier record (X31/Y22, X33/Y22, X49/Y22,
X51/Y22), and the fifth, the cubic table, is left to the placer. The static placer converged on all four seeds
this way.

## Not checked

The unit case `rate_wide` measures the row time with six seam columns on the engine's longer path, 276 cycles
at most. With nine
normalised columns, which needs both neighbours in the testbench, the weight engine and the halo copies take up
to about 278 cycles from the start of the row's along pass (*Correction and resampler*, Cycle budget), close to
the 280-cycle limit, and no case measures it.

Hold is not reported separately: nextpnr prints a hold section only on a violation, and none of the four logs
has one. The run is out of context, so the paths to the line FIFO, the position unit, the seam stores, the
swath buffer and the core's broadcast registers are not timed. The seam stores are not part of the run.
