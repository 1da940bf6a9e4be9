# Netlist smoke test

`make sim-netlist` synthesizes the whole design with `flow/synth.tcl`, writes a Verilog netlist and runs three top-level cases on it in Verilator (`stagger_equal`, the beamlet drop `drop_non_owner` and `stagger_neighbours_48`, which is configured over RGMII), after a check of the block RAM model on three memory shapes. The testbench records what the model needs from wires of the core that synthesis is told to keep, and `scripts/sim_netlist.py` writes the block that reads them from the netlist.

## Commit f763361 (multiplier registers in the DSP blocks)

`make sim-netlist` in the work tree at commit 4097fb9, whose design sources are those of commit f763361. The
resamplers' 80 multipliers are MULT18X18D with the input and output registers on CLK0, run on the extended
multiplier model, and the unit check before the cases adds three `dsp_multiply` shapes:

```
netlist unit memory_shapes icarus: 29984 passed, 0 failed (pass)
netlist unit memory_shapes verilator: 29984 passed, 0 failed (pass)
netlist unit multiply_shapes icarus: 19997 passed, 0 failed (pass)
netlist unit multiply_shapes verilator: 19997 passed, 0 failed (pass)
netlist unit memory_shapes with the shipped black box: 0 passed, 29984 failed (caught)
netlist unit multiply_shapes with a multiplier without its output register: 5 passed, 19992 failed (caught)
netlist unit: PASS
synthesis: 491 s
netlist testbench build: 634 s
case stagger_equal: PASS (384 us in 50 s, model comparison passed)
case drop_non_owner: PASS (512 us in 66 s, model comparison passed)
case stagger_neighbours_48: PASS (548 us in 89 s, model comparison passed)
sim-netlist: PASS
```

The run was limited to four cores (`SIM_NETLIST_JOBS=4`) and was not repeated in a fresh clone.

## Commit 4e23219 (netlist Z8)

`make sim-netlist` in a fresh clone of the merge commit bb27f32, whose sources are those of commit 4e23219:

```
netlist unit icarus: 29984 passed, 0 failed (pass)
netlist unit verilator: 29984 passed, 0 failed (pass)
netlist unit with the shipped black box: 0 passed, 29984 failed (caught)
netlist unit: PASS
synthesis: 667 s
netlist testbench build: 476 s
case stagger_equal: PASS (384 us in 53 s, model comparison passed)
case drop_non_owner: PASS (512 us in 77 s, model comparison passed)
case stagger_neighbours_48: PASS (548 us in 89 s, model comparison passed)
sim-netlist: PASS
```

The core's swath_start that the observer reads is now the register at the end of the swath pulse tree, the cycle on
which every unit takes START.

## Release 1.0 (commit 81c92e8)

`make sim-netlist` in a fresh clone of commit 81c92e8, the release sources, with an empty build folder:

```
netlist unit icarus: 29984 passed, 0 failed (pass)
netlist unit verilator: 29984 passed, 0 failed (pass)
netlist unit with the shipped black box: 0 passed, 29984 failed (caught)
netlist unit: PASS
synthesis: 549 s
netlist testbench build: 527 s
case stagger_equal: PASS (384 us in 50 s, model comparison passed)
case drop_non_owner: PASS (512 us in 80 s, model comparison passed)
case stagger_neighbours_48: PASS (548 us in 86 s, model comparison passed)
sim-netlist: PASS
```

## Commit 28ba85a

The three cases pass on the netlist of the release commit, synthesized with the flow of that commit (ABC9 depth
target, kept copies and their counts):

```
netlist unit: PASS
synthesis: 456 s
netlist testbench build: 805 s
case stagger_equal: PASS (384 us in 59 s, model comparison passed)
case drop_non_owner: PASS (512 us in 70 s, model comparison passed)
case stagger_neighbours_48: PASS (548 us in 83 s, model comparison passed)
sim-netlist: PASS
```

## Three cases (commit 5a1b03f)

An RGMII case could not run on the netlist. The model takes the time at which the core took START from `starts.txt`, and the testbench wrote that file, like `placements.txt`, only from the RTL's signals. The comparison of the passing netlist run of `stagger_neighbours_48` with its `starts.txt` emptied shows what the netlist gave before:

```
FAIL input: build/scratch/empty_start/starts.txt: no START recorded
0 passed, 1 failed
```

The script now keeps the core's `swath_start`, `answer_valid`, `query_stamp`, `answer_y` and `answer_invalid` wires beside the observation wires and the completion pointer, and the generated observer writes both files from them at the same proc_clk edge as the RTL build. The START time is therefore the core's own, taken from the netlist, and the comparison is unchanged. The script stops if one of the wires is missing from the netlist's core (checked once with `swath_start` left out: "the netlist's core has none of swath_start, \swath_start"). It now takes several cases on one synthesis and one testbench build, and `SIM_NETLIST_JOBS` limits Verilator's threads (three here, on a shared machine).

| | before | after |
|---|---|---|
| cases on the netlist | `stagger_equal` | `stagger_equal`, `drop_non_owner`, `stagger_neighbours_48` |
| `starts.txt`, `placements.txt` from the netlist | not written | written, equal to the RTL run |
| RGMII case | fails on a missing START | PASS |

```
netlist unit icarus: 29984 passed, 0 failed (pass)
netlist unit verilator: 29984 passed, 0 failed (pass)
netlist unit with the shipped black box: 0 passed, 29984 failed (caught)
synthesis: 428 s
netlist testbench build: 788 s
case stagger_equal: PASS (384 us in 46 s, model comparison passed)
case drop_non_owner: PASS (512 us in 61 s, model comparison passed)
case stagger_neighbours_48: PASS (548 us in 72 s, model comparison passed)
sim-netlist: PASS
```

The netlist has 181 DP16KD, 100 MULT18X18D, 36,786 LUT4 and 55,887 TRELLIS_FF before packing. START was taken at 51.030 us (tbase 4591) in `stagger_neighbours_48`, 1.03 us after `regs.txt` queued it. Each case passed 1,730 checks, and its records were compared with the RTL run of the same commit (`make sim-ci`):

| case | packets | lines | samples | placements | netlist against RTL |
|---|---|---|---|---|---|
| `stagger_equal` | 1,600 | 1,929 | 3,301 | 1,929 | equal |
| `drop_non_owner` | 1,600 | 2,550 | 4,591 | 2,550 | equal |
| `stagger_neighbours_48` | 1,600 | 2,915 | 4,939 | 2,915 | equal |

Packets, START, placements, completion times, line times, samples and register reads are equal byte for byte, and the line and row records hold the same entries in another order within a proc_clk edge. The reset-port checks do not bind to the netlist ("no design module to bind here"), and no position drop, clock stop, reset or other host case was run on it.

## Redesigned RTL

The test had last passed before the area redesign. It was rerun on the redesigned RTL with each resampler's own copy of the swath pulses, the register bank's timer as a parameter and the changes below, taken as one export so that no file changed during the run. Three faults of the test itself had to be fixed first, and no fault of the netlist was found.

The model now reads the time at which the core's completion pointer passed each row (`completion.txt`), and the testbench wrote that file only from the RTL. A netlist run would have failed its queue check, as a copy of the passing run with an empty `completion.txt` shows:

```
FAIL queue: completion.txt has no time for rows [0, 1, 2, 3, 4]
1729 passed, 1 failed
```

The script now keeps the core's `completion` wire and writes the file from it in the generated block, in the same way as the RTL build, and stops if the netlist has no such wire.

The host port's MDIO pin is driven by a Yosys tristate gate (`$_TBUF_`), which synth_ecp5 leaves for nextpnr to pack into the I/O cell. The netlist testbench did not build:

```
%Error: netlist.v:1334808:13: Can't resolve module reference: '$_TBUF_'
```

The script now takes every such gate that the netlist uses from the Yosys simulation library, and stops if one is missing there. The netlist testbench also lacked `tests/tb/rgmii_host.sv`, the host model that the top-level testbench has used since the host port moved into the top level (47 errors), and it is now built with it.

| | before | after |
|---|---|---|
| netlist testbench build | fails on `$_TBUF_`, then on the missing host model | 932 s |
| `completion.txt` from the netlist | not written | 100 rows |
| case result | not reached | PASS, 1,600 packets equal to the model |

```
synthesis: 1163 s
netlist testbench build: 932 s
case stagger_equal: PASS (384 us in 75 s, model comparison passed)
case stagger_equal: 100 rows, 1600 packets, 1929 lines, 3299 samples, worst latency 7.607 us
1730 passed, 0 failed
sim-netlist: PASS
```

The same case was run on the RTL of the same export (`make sim CASE=stagger_equal`, 54 s). Packets, completion times, line times, samples, lock stamps and register reads are equal byte for byte. The line and row records hold the same entries in a different order within a proc_clk edge, as before.

The reset port checks of `tests/tb/tb_reset_ports.svh` bind to RTL modules, so they did not run on the netlist ("no design module to bind here", against 53 instances in the RTL run). Only `stagger_equal` was run, and no RGMII case.

## Block RAM model (commit 26e231a)

Before this fix the test failed with "no line reached a resampler", although the receivers locked and counted lines (LINE_COUNT read 0x79 on every beamlet, as in the RTL run) and every position sample matched the RTL run.

### Cause

Every block RAM of the netlist read as zero. Yosys maps the memories to DP16KD cells (159 in the whole design), but the ECP5 cell library that it installs declares DP16KD only as a black box, with ports and parameters and no body. The netlist testbench took that library as its cell models, and Verilator and Icarus both accept an empty module without a warning. The outputs of every block were therefore undriven, which Verilator resolves to zero and Icarus to Z. The line FIFOs of the receive sides are such blocks, so the resampler intake saw only words with the pixel tag and never a header. The position samples pass through distributed RAM, which the library does model, and this is why they were unaffected. No RTL fault was found.

The receive side alone showed it. `link_rx_side` of commit 26e231a was synthesized with the read and synthesis settings of `flow/synth.tcl` (eight DP16KD) and its unit testbench `tb_link_rx_side` was run in Icarus on the RTL and on the netlist.

| run | result |
|---|---|
| RTL | 67 passed, 0 failed, line stamp latency -3 to -2 cycles |
| netlist, shipped cell library | 31 passed, 36 failed (locked, 32 lines counted per beamlet, 0 lines read, 33,395 format errors) |
| netlist, DP16KD model | 67 passed, 0 failed, line stamp latency -3 to -2 cycles |

### Fix

`sim/ecp5/dp16kd.v` is a behavioural model of the block RAM, and `scripts/sim_netlist.py` removes the black box from its copy of the cell library so that the model takes its place. The model covers the configurations that synth_ecp5 and the swath buffer use: ports of 9 and 18 bits, the 36-bit pseudo dual-port form with byte enables, the output register, the three write modes, chip select, clock inversion, synchronous and asynchronous reset and INITVAL. Ports of 1, 2 or 4 bits stop the run, because their bit order against the wider ports is not modelled.

Two behaviours are assumptions that were not checked against silicon. A read in the same instant as a write to the same word on the other port returns the old word. A reset on RSTB clears the output latch as well as the output register, as the Yosys memory library describes the latch reset.

`tests/unit/netlist/run_unit.py` now runs first in `make sim-netlist`. It synthesizes three memory shapes with the flow's settings (a 1024 x 18 store with a read enable, a 512 x 36 store, and a 2048 x 9 block with the output register and RSTB, instantiated as the swath buffer banks are) and compares the netlist with its RTL on every read cycle for 30,000 cycles of two drifting clocks.

| run | result |
|---|---|
| Icarus, DP16KD model | 29,984 passed, 0 failed |
| Verilator, DP16KD model | 29,984 passed, 0 failed |
| Icarus, shipped black box (planted) | 0 passed, 29,984 failed, so the check fails as it must |
| model with the two halves of a 36-bit read swapped (by hand, once) | 0 passed, 29,984 failed in both simulators |

### Whole design

The working tree of the time did not elaborate, because the RTL was being rewritten, so `make sim-netlist` was run on an export of commit 26e231a with the new model and script copied in (without the memory-shape step, which that commit's make rule lacks). Synthesis took 993 s and gave the same 159 DP16KD, and the Verilator build of the netlist testbench took 1,795 s. The case passed.

```
case stagger_equal: PASS (384 us in 151 s, model comparison passed)
case stagger_equal: 100 rows, 1600 packets, 1929 lines, 3299 samples, worst latency 9.297 us
1634 passed, 0 failed
sim-netlist: PASS
```

| | before | after |
|---|---|---|
| lines seen by the resamplers | 0 | 1,929 |
| rows published by the resamplers (100 per beamlet) | 0 | 1,600 |
| packets compared with the model | 0 | 1,600, every one equal |
| result | FAIL, no line reached a resampler | PASS |

The same case was then run on the RTL of that export (`make sim`, 18 s). The netlist run wrote the same packets, position samples, lock stamps, line times and register reads, byte for byte. Its line and row records hold the same entries, and only the order of entries from one proc_clk edge differs, because the generated observation block visits the beamlets in a different order from the RTL one.

The test was run again on the RTL of commit e579216, after the resampler and position cuts (`make sim-netlist`,
synthesis 789 s, testbench build 814 s): `stagger_equal` passed, equal to the model.

## Commit ebb8038

`make sim-netlist` passed on the RTL of commit ebb8038 (netlist Y of `runs/full-fourth`): synthesis 483 s,
netlist testbench build 466 s, `stagger_equal` equal to the model in 52 s, the block RAM model's check as below.

## Commit 1ca4d8e

`make sim-netlist` passed again on the RTL of commit 1ca4d8e (netlist X of `runs/full-fourth`, with the reset
copies): synthesis 433 s, netlist testbench build 501 s, `stagger_equal` equal to the model in 54 s, and the block
RAM model's check gave the same counts as below.

## Commit f36731b

`make sim-netlist` on the RTL of commit f36731b, with the carry chain mapping and the flip-flop control sets of
*Resources and area* in the synthesis script, so the netlist holds the generating carry chains and the small
resets moved into the D logic:

```
netlist unit icarus: 29984 passed, 0 failed (pass)
netlist unit verilator: 29984 passed, 0 failed (pass)
netlist unit with the shipped black box: 0 passed, 29984 failed (caught)
synthesis: 429 s
netlist testbench build: 483 s
case stagger_equal: PASS (384 us in 47 s, model comparison passed)
```

The netlist the test synthesizes is written before `flow/carry_trim.py`, which opens unused carry pins only; the
trim is proved separately (`tests/unit/flow/test_carry.py`).
