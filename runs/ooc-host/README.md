# Host port, out of context

`make ooc-host` synthesizes `host_port` with Yosys (read_slang, synth_ecp5) and places and routes it with
nextpnr-ecp5 `--85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 167`, seeds 1 to 4
side by side. eth_rx_clk and eth_tx_clk are constrained to 167 MHz (125 MHz with a 1.34 margin) and proc_clk to
150 MHz (112.5 MHz with the same margin) in `flow/host/ooc_clocks.py`. `flow/host/ooc_summary.py` writes the
table below and fails on a missed clock, a missing report or a crossing delay of 16 ns or more.

## First run

The first placement missed both eth clocks by far (seed 1):

```
ERROR: Max frequency for clock 'eth_tx_clk': 105.45 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'proc_clk': 151.01 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock 'eth_rx_clk': 80.19 MHz (FAIL at 167.00 MHz)
```

In eth_rx_clk the whole judgement of a frame (length and count comparisons, the checksum folds, the cause
priority and the counter increment) was one combinational path. It now runs in five cycles after the frame ends,
from copies taken in the first cycle, and one adder serves the eight counters over two cycles. The byte decode
moved one stage ahead of the field checks.

In eth_tx_clk the paths were, in the order in which they appeared: the frame boundaries computed from the
length on every cycle, the checksum terms selected and added in one cycle, the 4.3 ns clock-to-output of the
reply RAM feeding the FCS, the 64-way header byte choice, the cache comparison in the same cycle as the
request decision, the entry count comparison, the address decode of an entry, the request RAM address computed
with adders, and the reply checksum summed from the byte multiplexer. Each now has its own register stage or a
precomputed flag, and the header byte is chosen in two steps from a counter one step ahead.

| clock (constraint) | first run, seed 1 | final, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| eth_rx_clk (167 MHz) | 80.2 | 176.3 / 175.9 / 192.3 / 180.7 |
| eth_tx_clk (167 MHz) | 105.5 | 180.2 / 185.9 / 186.0 / 176.6 |
| proc_clk (150 MHz) | 151.0 | 189.8 / 185.2 / 213.1 / 205.7 |

An intermediate state met seeds 1 to 3 and missed seed 4 at 164.3 MHz in eth_tx_clk. Another left proc_clk at
154.8 MHz on seed 3, through the 160-bit comparison of the address copy with the register bank, which is now
registered. The final state meets every clock on all four seeds.

## Crossings

nextpnr reports the largest routed delay between each pair of clocks. Every crossing of the port is sampled at
least two destination cycles after it changes, so 16 ns is the bound.

| crossing | largest delay over the four seeds, ns |
|---|---|
| eth_rx_clk -> eth_tx_clk | 1.45 |
| eth_rx_clk -> proc_clk | 1.14 |
| eth_tx_clk -> eth_rx_clk | 1.63 |
| eth_tx_clk -> proc_clk | 1.76 |
| proc_clk -> eth_rx_clk | 1.26 |
| proc_clk -> eth_tx_clk | 1.76 |

The descriptor registers of the frame queue were mapped to distributed RAM, whose write-to-read path across the
two clocks is not a timed path, so its delay is not in this table.

## Resources

Yosys: 2,604 LUT4, 349 CCU2C, 212 PFUMX, 2 L6MUX21, 2,947 TRELLIS_FF, 5 TRELLIS_DPR16X4, 2 DP16KD.
nextpnr: 3,568 TRELLIS_COMB, 2,947 TRELLIS_FF, 5 TRELLIS_RAMW, 2 DP16KD. The requirement's estimate for the host
port is 3,500 LUTs and 4 RAMs.

## Run with the port in the top level

The port was run again out of context after it was placed in `line_assembler_top`, with the same command. Its
RTL did not change for the top level, and the run gives the same figures on all four seeds: eth_rx_clk 176.3 /
175.9 / 192.3 / 180.7 MHz, eth_tx_clk 180.2 / 185.9 / 186.0 / 176.6 MHz and proc_clk 189.8 / 185.2 / 213.1 /
205.7 MHz, every clock met, and the same crossing delays. nextpnr packs 3,568 TRELLIS_COMB on every seed, under the
limit of 3,600 cells that the port has in the area budget.

```
Info: 	        TRELLIS_COMB:    3568/  83640     4%
| 4 | 180.7 / 167.0 met | 176.6 / 167.0 met | 205.7 / 150.0 met |
```

The DELAYG cells that now delay the RGMII receive inputs sit in `rgmii_io`, outside this run. They are checked in
the I/O ring run (`runs/ioring-host`).

## Run at commit f36731b

`make ooc-host` again with the carry chain flow and `dfflegalize -minsrst 8` of *Resources and area*. nextpnr packs
3,423 TRELLIS_COMB, 2,943 TRELLIS_FF, 5 TRELLIS_RAMW and 2 DP16KD, within the port's 3,600. Seed 4 misses
eth_rx_clk by 0.6 MHz, and the run fails on it:

| seed | eth_rx_clk MHz (achieved / constraint) | eth_tx_clk MHz (achieved / constraint) | proc_clk MHz (achieved / constraint) |
|---|---|---|---|
| 1 | 176.7 / 167.0 met | 185.0 / 167.0 met | 233.6 / 150.0 met |
| 2 | 178.8 / 167.0 met | 185.4 / 167.0 met | 210.8 / 150.0 met |
| 3 | 185.4 / 167.0 met | 187.9 / 167.0 met | 229.7 / 150.0 met |
| 4 | 166.4 / 167.0 MISSED | 180.1 / 167.0 met | 214.3 / 150.0 met |

The missing path runs from the received UDP length register through three chained carry chains of the receive
filter's length checks (`rx_filter.j_udp_length`) into a flip-flop, 2.2 ns of it in carry logic. The largest
crossing delay over the seeds is 1.88 ns (proc_clk to eth_tx_clk).

## Run at commit 1ca4d8e

With the reset copies of the eth domains and the engine's compares registered field by field (`runs/full-fourth`,
netlist X), every clock is met on all four seeds. nextpnr packs 3,526 TRELLIS_COMB, 2,951 TRELLIS_FF, 5
TRELLIS_RAMW and 2 DP16KD, within the port's 3,600; the 103 cells over f36731b are the registered compares. The
receive filter's length checks are unchanged, and eth_rx_clk on seed 4 now reaches 182.8 MHz with another
placement.

| seed | eth_rx_clk MHz (achieved / constraint) | eth_tx_clk MHz (achieved / constraint) | proc_clk MHz (achieved / constraint) |
|---|---|---|---|
| 1 | 189.6 / 167.0 met | 181.1 / 167.0 met | 203.1 / 150.0 met |
| 2 | 177.7 / 167.0 met | 178.9 / 167.0 met | 187.8 / 150.0 met |
| 3 | 179.5 / 167.0 met | 178.3 / 167.0 met | 206.2 / 150.0 met |
| 4 | 182.8 / 167.0 met | 167.4 / 167.0 met | 206.2 / 150.0 met |

The largest crossing delay over the seeds is 1.70 ns (proc_clk to eth_tx_clk).

## Run at commit ebb8038

With the change detection of the address copies in groups of 32 bits (netlist Y of `runs/full-fourth`) every
clock is met on all four seeds: eth_rx_clk 182.1 to 188.4 MHz, eth_tx_clk 181.7 to 186.0, proc_clk 241.7 to 249.6.
nextpnr packs 3,375 TRELLIS_COMB, 2,959 TRELLIS_FF, 5 TRELLIS_RAMW and 2 DP16KD, and the largest crossing delay is
1.70 ns (proc_clk to eth_tx_clk).

## Run at commit a521296

In netlist Y (`runs/full-fourth`) rgmii_rxc missed on seed 1 (119.9 MHz) and eth_tx_clk on seed 4 (116.2 MHz), with
2.3 to 2.5 ns of logic and 4 to 6 ns of routing in the top band:

```
routing  3.42  3.82 Net host.rx_filter.ip_format_LUT4_C_D_CCU2C_COUT_..._S1[1] (84,8) -> (78,6)
setup  0.00  8.34 Source host.rx_filter.at_udp_TRELLIS_FF_Q.DI
routing  5.83  6.22 Net host.byte_offset[1] (79,3) -> (48,14)
routing  4.99  5.39 Net host.engine.fields[68] (67,4) -> (64,8)
```

The receive filter now registers the mac's bytes as they arrive, so no logic follows `rx_mac.byte_offset` before a
register of the filter. The UDP end and range are registered from the received length a cycle after it is
complete, and the four length checks of the judgement are registered while the rest of the frame arrives, so no
adder lies between `udp_length` and `at_udp` or the judgement flags. The header byte compares (own MAC,
broadcast, ARP fields, own IP) are registered a cycle before they are collected. The engine compares the stored
request and the host byte by byte in MATCH and combines the bytes in a new state, COMBINE, and the transmitter
registers both checksums before the header byte choice. A frame is taken and its request decided a cycle later
each. `make unit-host` passes (30 of 30), the 30 planted faults of `make unit-host-faults` are all caught, and
the host cases of CI pass.

Seeds 1 to 3 ran side by side and seed 4 on its own. nextpnr packs 3,391 TRELLIS_COMB, 3,072 TRELLIS_FF, 5
TRELLIS_RAMW and 2 DP16KD, within the port's 3,600.

| seed | eth_rx_clk MHz (achieved / constraint) | eth_tx_clk MHz (achieved / constraint) | proc_clk MHz (achieved / constraint) |
|---|---|---|---|
| 1 | 211.0 / 167.0 met | 190.2 / 167.0 met | 248.3 / 150.0 met |
| 2 | 215.8 / 167.0 met | 178.9 / 167.0 met | 214.1 / 150.0 met |
| 3 | 208.6 / 167.0 met | 185.4 / 167.0 met | 264.2 / 150.0 met |
| 4 | 202.1 / 167.0 met | 185.9 / 167.0 met | 240.3 / 150.0 met |

| clock | ebb8038, seeds 1 to 4 | a521296, seeds 1 to 4 |
|---|---|---|
| eth_rx_clk | 182.1 to 188.4 | 202.1 to 215.8 |
| eth_tx_clk | 181.7 to 186.0 | 178.9 to 190.2 |
| proc_clk | 241.7 to 249.6 | 214.1 to 264.2 |

The largest crossing delay is 1.88 ns (proc_clk to eth_tx_clk). Out of context eth_tx_clk was already met with a
third of margin, and its worst path in the whole design came from congestion in the top band, which this run
does not show. A floorplan box for the port beside the PHY pins was not tried.

## Run at commit 2924b12

In the whole design (`runs/full-sixth`, netlist Z8) eth_tx_clk missed on four of six seeds by 0.7 to 1.8 ns, on
short paths with 4.5 to 8.5 ns of routing in the top band:

```
| 5 | eth_tx_clk | 101.7 | the host transmitter's `ahead` to `arp_candidate` | 1.30, 8.54 |
| 2 | eth_tx_clk | 115.1 | the MDIO unit's `phase` to its `frame` enable | 1.42, 7.27 |
| 6 | eth_tx_clk | 113.9 | the host request buffer's block RAM to the engine's `fields` | 4.26, 4.52 |
```

Each pair of header byte candidate groups in the transmitter now counts with its own 3-bit copy of the low offset
bits, so the one counter that drove all sixteen byte choices is gone. A copy per group (commit 834ec73) cost 123
LUT4 in Yosys against 52 for a copy per pair, because the groups no longer share their select decodes. The MDIO unit
registers the points of the mdc period and the last bit a cycle ahead, so the frame shift enable comes from a flop.
The engine registers the request buffer's output before any logic and takes each byte a cycle later, so an entry
takes about 37 eth_tx_clk cycles instead of 36. `make unit-host` passes (30 of 30), the 30 planted faults of `make
unit-host-faults` are all caught (run with one job), and the 36 cases of `make sim-ci` give the results of before.

`flow/host/ooc.sh` ran seeds 1 and 2 side by side, then 3 and 4, on commit 0fabd1d (before) and on 2924b12. The
figures before equal those of a521296, as the port had not changed.

| clock | 0fabd1d, seeds 1 / 2 / 3 / 4 | 2924b12, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| eth_rx_clk (167 MHz) | 211.0 / 215.8 / 208.6 / 202.1 | 211.1 / 187.2 / 210.0 / 222.8 |
| eth_tx_clk (167 MHz) | 190.2 / 178.9 / 185.4 / 185.9 | 183.2 / 185.8 / 185.4 / 187.8 |
| proc_clk (150 MHz) | 248.3 / 214.1 / 264.2 / 240.3 | 211.4 / 247.3 / 254.5 / 241.3 |
| TRELLIS_COMB | 3,391 | 3,440 |
| TRELLIS_FF | 3,072 | 3,092 |

Every clock is met on all four seeds, and the largest crossing delay is 2.13 ns (eth_tx_clk to proc_clk), under
the 16 ns bound. Out of context the worst eth_tx_clk path is the reply buffer's block RAM into the transmitter's
`buffer_byte` before and after (4.44 ns of it the RAM's clock-to-output), so the three paths above are not the
worst here. The port takes 49 TRELLIS_COMB more, within its 3,600, and the whole design packs 55,821 against
55,780 before (`make pack-check`, budget 56,000).

The netlist of commit 834ec73 (a copy per group) was placed and routed whole on seeds 5 and 6 with `flow/pnr.sh
quick`, two runs side by side, 14 minutes each:

| clock | Z8 seed 5 | 834ec73 seed 5 | Z8 seed 6 | 834ec73 seed 6 |
|---|---|---|---|---|
| eth_tx_clk (125 MHz) | 101.7 | 125.5 | 113.9 | 99.0 |

On seed 5 the worst eth_tx_clk path is now the MDIO `busy` into the frame enable, met, with the frame register
placed at (32,49), far below the port. On seed 6 the transmitter path still misses, through one net inside the
candidate choice that detours 7.6 ns between (87,7) and (79,7):

```
0.90 host.tx.ahead[1][1] (89,7) -> (87,7)
7.60 host.tx.arp_candidate[4]_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_1_D[1] (87,7) -> (79,7)
```

So the copies remove the fan-out but not the congestion of the band. A registered half choice (two 4-way choices a
cycle ahead, then the 2-way choice) or a floorplan box for the port beside the PHY pins are the next steps, not
built. The netlist of 2924b12 was not placed and routed whole.

## Not checked

The run has no I/O placement, so the RGMII pad timing and the routing to the pins of banks 0 and 1 are not in it.
The port is placed and routed inside the full design in `runs/full-fourth`. The summary
script was seen to fail on a report with eth_tx_clk below its constraint, on a log without crossing figures and on
a missing seed.
