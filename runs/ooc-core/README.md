# Swath buffer, transmit and register units, out of context

`make ooc-core` synthesizes lane_framer, tx_side, swath_buffer and regbank with Yosys (read_slang, `synth_ecp5`)
and places and routes each with nextpnr-ecp5 `--85k --package CABGA756 --speed 8 --out-of-context`, seed 1, the
four units side by side. `flow/ooc/core_clocks.py` constrains every clock a third above its running frequency:
proc_clk 150 MHz, tx_clk and rx_clk 167 MHz, pos_clk 267 MHz (the far ends of the register crossings in
regbank). `flow/ooc/core_summary.py` prints Fmax per clock and the cell use, and fails on a missed target, an
unknown clock or a missing report. The run passes as it stands.

## Run at commit 834ec73

In the whole design (`runs/full-sixth`, netlist Z8) tx_clk[0] missed on seed 6 and tx_clk[1] on seed 1, each by a
few endpoints on short paths with 6.7 to 7.5 ns of routing:

```
| 1 | tx_clk[1] | 120.0 | the buffer side's completion crossing, `completion_sync.view.stage` to `dst_value` | 1.67, 6.66 |
| 6 | tx_clk[0] | 116.7 | a lane framer's flags to `tx_bits` | 1.12, 7.46 |
```

A lane framer now runs one tx_clk cycle behind its side's sequencer. It registers the header, pixel or flag byte
in the first cycle of the byte and shifts it by four bits for the second, and its CRC register shifts out four bits
per cycle after the flag byte, so the CRC update and `bits` start from registers and the five-way byte choice lies
before them. Each packet leaves the lanes one cycle later. The completion crossing of each side decodes its Gray
copy in two cycles, within groups of eight bits and then across the groups (`SPLIT_DECODE` of sync_gray), so its
valid flag and value come a tx_clk cycle later; the Gray register and the synchronizer are unchanged. `make
unit-tx` (42 passed), `make unit-buffer` (128 passed) and the sync_gray testbench with a 12-bit split decode (93
passed, both clock orders) pass. `make sim-ci` passes 35 cases bit-exactly, and `position_drop` misses only its
latency check as before, its worst row 22.041 us after its last line against 22.017 us on the sources before.

`flow/ooc/core_units.sh`, seed 1, lane_framer and tx_side side by side, then swath_buffer, on commit 0fabd1d
(before, the sources of 4e23219 for these units) and on 834ec73:

| unit | clock | target | 0fabd1d MHz | 834ec73 MHz |
|---|---|---|---|---|
| lane_framer | clk | 167 | 329.9 | 394.8 |
| tx_side (8 framers) | clk | 167 | 221.1 | 223.9 |
| swath_buffer | proc_clk | 150 | 204.1 | 184.2 |
| swath_buffer | tx_clk[0], tx_clk[1] | 167 | 185.9, 181.8 | 202.0, 213.9 |

| unit | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| lane_framer | 70 to 46 | 50 to 62 |
| tx_side | 733 to 675 | 626 to 694 |
| swath_buffer | 4,116 to 4,090 | 2,314 to 2,364 |

The swath buffer's proc_clk logic did not change, and its 20 MHz drop is a different HeAP placement; it still
meets 150 MHz. The transmit sides now take 2 x 675 = 1,350 of their 1,600. The register bank did not change and
was not run.

The whole netlist of 834ec73 was placed and routed on seeds 5 and 6 with `flow/pnr.sh quick` (`runs/ooc-host` has
the eth_tx_clk side of it). Both transmit clocks are met on both seeds:

| clock | Z8 seed 5 | 834ec73 seed 5 | Z8 seed 6 | 834ec73 seed 6 |
|---|---|---|---|---|
| tx_clk[0] (125 MHz) | 131.7 | 141.2 | 116.7 | 139.0 |
| tx_clk[1] (125 MHz) | 140.7 | 156.2 | 144.4 | 134.4 |

The worst tx_clk paths now run from the side's `load_delay` through `start` and `closing` into a framer's flag and
byte registers (7.2 to 7.4 ns), and on seed 6 tx_clk[1] from the side's reset synchronizer into a framer (6.76 ns
of routing). The routed crossing check passes on both seeds, the completion crossings included. Seeds 1 to 4,
where tx_clk[1] missed on seed 1, were not run.

## Run at commit 4e23219 (netlist Z8)

`make ooc-core`, the four units side by side, seed 1, on the sources of the sixth closure round. The register bank
now has a reset copy per part, kept write data and selects for its read copies, registered counter requests and a
copy of start_taken per group of four beamlets; its STAGGER_b, OFFSET_b and GAIN_b, shadow and active, are in one
block per group of four beamlets. It takes 69 fewer TRELLIS_COMB than at 81c92e8 and 904 more flip-flops, and meets
every clock, proc_clk at 196.4 MHz against 150. The other three units did not change in this round; the swath buffer takes 6 cells
more than at commit bc45e6f, its last recorded run.

```
lane_framer clk: 329.9 MHz against 167 MHz, met
lane_framer cells: TRELLIS_COMB 70, TRELLIS_FF 50, TRELLIS_RAMW 0, DP16KD 0, MULT18X18D 0
regbank eth_rx_clk: 322.2 MHz against 167 MHz, met
regbank proc_clk: 196.4 MHz against 150 MHz, met
regbank tx_clk[0]: 346.5 MHz against 167 MHz, met
regbank tx_clk[1]: 322.1 MHz against 167 MHz, met
regbank cells: TRELLIS_COMB 2063, TRELLIS_FF 3683, TRELLIS_RAMW 0, DP16KD 0, MULT18X18D 0
swath_buffer proc_clk: 204.1 MHz against 150 MHz, met
swath_buffer tx_clk[0]: 185.9 MHz against 167 MHz, met
swath_buffer tx_clk[1]: 181.8 MHz against 167 MHz, met
swath_buffer cells: TRELLIS_COMB 4116, TRELLIS_FF 2314, TRELLIS_RAMW 224, DP16KD 64, MULT18X18D 0
tx_side clk: 221.1 MHz against 167 MHz, met
tx_side cells: TRELLIS_COMB 733, TRELLIS_FF 626, TRELLIS_RAMW 0, DP16KD 0, MULT18X18D 0
```

## Results (seed 1)

At commit 81c92e8 (release 1.0) the register bank alone, `flow/ooc/core_units.sh regbank`, seed 1: the stall
sum in registers, the read word chosen by page group from line copies and read copies of the shadows, and the
position counters read as local registers, so the bank no longer has a pos_clk domain.

```
regbank eth_rx_clk: 317.1 MHz against 167 MHz, met
regbank proc_clk: 213.1 MHz against 150 MHz, met
regbank tx_clk[0]: 305.2 MHz against 167 MHz, met
regbank tx_clk[1]: 301.3 MHz against 167 MHz, met
regbank cells: TRELLIS_COMB 2132, TRELLIS_FF 2779, TRELLIS_RAMW 0, DP16KD 0, MULT18X18D 0
```

Out of context the line copies and read copies merge with the address and the shadows, because only the
whole-design script keeps them apart, so the flip-flop count is that of the merged bank.

Commit f36731b, with the carry chain flow and `dfflegalize -minsrst 8` of *Resources and area* (Carry chains,
Flip-flop control sets). The register bank no longer has an rx_clk domain; it now also meets eth_rx_clk, the
clock of the host port's copies of its addresses.

| unit | clock | target | MHz |
|---|---|---|---|
| lane_framer | clk | 167 | 348.4 |
| tx_side (8 framers) | clk | 167 | 234.5 (227.8 at commit 1ca4d8e) |
| swath_buffer | proc_clk | 150 | 191.2 |
| swath_buffer | tx_clk[0], tx_clk[1] | 167 | 201.1, 188.5 |
| regbank | proc_clk | 150 | 162.8 |
| regbank | tx_clk[0], tx_clk[1] | 167 | 280.4, 300.6 |
| regbank | pos_clk | 267 | 358.8 |
| regbank | eth_rx_clk | 167 | 296.8 |

| unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| lane_framer | 79 | 36 | 0 | 0 |
| tx_side | 721 (708 at commit 1ca4d8e) | 505 (514) | 0 | 0 |
| swath_buffer | 4,180 | 2,222 | 224 | 64 |
| regbank | 1,873 | 2,891 | 0 | 0 |

The register bus budget of 2,200 TRELLIS_COMB covers the register bank and the counter unit: 1,873 + 422
(`runs/ooc-rx`) = 2,295, 95 over. At commit ebb8038, where the delay taps are written beside the DELAY
registers, the bank takes 1,906 TRELLIS_COMB and 2,765 TRELLIS_FF at 162.7 MHz (proc_clk), and the register bus
2,328. Out of context the taps merge with the DELAY registers, because only the whole-design script keeps them
apart, so the bank has 126 flip-flops fewer than in the whole design. The swath buffer and both transmit sides (1,442, and 1,416 at commit 1ca4d8e,
where the free pointer and counters follow row_done a cycle later) are within their budgets. At 1ca4d8e the run was
repeated; only tx_side changed.

The figures of the first unit record, before the area redesign:

| unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| lane_framer | 77 | 36 | 0 | 0 |
| tx_side | 785 | 503 | 0 | 0 |
| swath_buffer | 6,117 | 2,723 | 344 | 64 |
| regbank | 2,865 | 3,294 | 0 | 0 |

The swath buffer is placed by HeAP. The static placer left its RAM overlap at 25 % for over 26,000 iterations
and was stopped. The whole design has the same fault without its floorplan (`runs/full-third`).

## First runs and fixes

| unit | clock | first run | after these fixes |
|---|---|---|---|
| lane_framer | clk | 157.5 | 304.2 |
| tx_side | clk | 162.3 | 238.4 |
| swath_buffer | proc_clk | 148.8 | 166.6 |
| swath_buffer | tx_clk[1] | 164.2 | 192.2 |
| regbank | proc_clk | 148.9 | 153.7 |

The lane_framer of the first run held the whole packet sequencer, the one of today only a lane's data path.
The framer compared its byte index with constants in the path to the CRC register. The byte field is now
decoded a byte ahead and the column has its own counter. Later the sequencing moved into tx_side, because the
eight framers of a side always run in step, which cut tx_side from 2,123 to 785 TRELLIS_COMB.

tx_side tested `free < completion` in the cycle that started the framers. The test and the framer state are
now registered, and each start, load or finished row is followed by two quiet cycles.

In the swath buffer the completion pointer took two 24-bit comparisons per pipeline stage, which is now one.
The inferred block RAM never enables its output register, and its 4.3 ns clock-to-output plus the route to
the bank multiplexer missed 167 MHz:

```
Info:   clk-to-q  4.26  4.26 Source segment[10].store.bank[0].memory.0.0.DOB8
Info:      setup  0.00  6.09 Source segment[10].store.bank_word[0]_TRELLIS_FF_Q_4.M
```

`swath_buffer_bank` instantiates DP16KD with REGMODE_B OUTREG in synthesis, and each bank's word is registered
beside its block before the multiplexer. A read now returns four tx_clk cycles after its address.

regbank decoded the bus address and chose among all registers in one cycle, with range comparisons and a
priority chain. The request is now registered, the address decoded from slices, the read taken in two steps
(a page of 16 registers, then the page), and the shadow copy of a START runs a cycle after the write. A local
access now completes three cycles after it is taken.

Not checked here: seeds other than 1, and the placement of these units inside the whole design.

## Run at commit bc45e6f

In netlist Y (`runs/full-fourth`) tx_clk missed on three seeds (114.5 to 124.4 MHz), on one net of 4.5 to 6.6 ns
from a side's `row_number` to the flag tables of the far segments and back to the lanes' flag registers:

```
routing  5.35  5.75 Net core.read_slot[3] (44,92) -> (8,92)
setup  0.00  8.06 Source core.transmit[0].lanes.lane_slice[1].framer.flags_TRELLIS_FF_Q_2.M
```

Each segment of the swath buffer now takes its side's slot and column through a register of its own and registers
its flags beside its block RAMs, and each lane registers the buffer word and flags before its framer. A word thus
reaches the lane's pixel register six cycles after its address instead of four, and the column starts a byte
further ahead (127 instead of 126), so every byte at the pins leaves in the same cycle as before; the flags are
taken three cycles after the slot, still within the header. The parity copy that the row counters add loads on
every cycle, because a lane's parity flag changes only as its packet closes, before row_done. `make unit-tx`
(42 of 42, and a run with the old column start fails its packet check) and `make unit-buffer` (108 of 108) pass.

| unit | clock | target | before | bc45e6f |
|---|---|---|---|---|
| lane_framer | clk | 167 | 348.4 | 329.9 |
| tx_side (8 framers) | clk | 167 | 227.8 | 221.1 |
| swath_buffer | proc_clk | 150 | 191.2 | 199.5 |
| swath_buffer | tx_clk[0], tx_clk[1] | 167 | 201.1, 188.5 | 209.8, 197.9 |

| unit | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|
| lane_framer | 70 | 50 |
| tx_side | 733 | 626 |
| swath_buffer | 4,110 | 2,312 |

The figures before are the earlier runs of this record (tx_side at 1ca4d8e, the others at f36731b), the last
changes of these units before bc45e6f. The units ran one at a time or two side by side, not four. Out of context the sixteen slot and column copies of the
swath buffer merge into one per side, because only the whole-design script keeps them apart, so this run does
not show the copies' placement; that needs a full-size run.
