# Full-size runs, ninth round (netlist Z14)

The ninth round started from the paths that still missed on netlist Z12 (`runs/full-eighth`), one or two per seed,
each with a single long net. Netlist Z14 was synthesized with `make synth` and placed and routed on the six seeds
side by side with `make full FULL_MODE=quick PNR_EXTRA=--detailed-timing-report`.

Netlist Z14 is commit 7c30b4c: Z12 with the counter unit's write word taking its synchronous clear and selects
from flip-flops set a cycle ahead (the known-link lookup was four LUT levels into the LSR of 28 bits), and each
line FIFO's sender leaving the FIFO's empty flag out of its read request, with the room flag formed from three
registered terms of the level (the receiver decides on a level three cycles old, which can miss only the
trailer of the line before, so a line started at the threshold fills the 1,024 words exactly, as *Units*, Line
FIFO words, derives). It packs into 55,814 TRELLIS_COMB and 54,079 TRELLIS_FF.

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5    105.2*    113.8    104.8*     95.1*     92.5*    105.5*
rx_clk[0]          125.0    165.0    158.1    146.8    132.8    156.6    138.0
rx_clk[1]          125.0    161.9    161.8    150.6    137.7    148.0    143.3
tx_clk[0]          125.0    160.0    149.9    162.7    145.7    151.7    114.3*
tx_clk[1]          125.0    139.7    148.0    154.2    132.2    146.5    154.0
pos_link_clk       200.0    239.8    248.9    232.0    291.6    254.2    285.1
rgmii_rxc          125.0    117.1*    163.4    146.1    150.9    142.2    148.8
eth_tx_clk         125.0    136.2    129.7    135.4    139.9    139.2    152.5
osc_global          25.0    161.1    136.4    137.2    114.4    143.7    106.4
hold lines                       0         0         0         0         0         0
```

Seed 1 meets every clock with no hold violation, the first seed of any netlist to do so, and passes the routed
crossing check; its bitstream has SHA-256 eec9c381a4fef2c8fdfc2ad1842cc18d63c83d6887f904536d900ab86bdd883e
(quick mode). Seed 1 was placed and routed again in release mode, without `--timing-allow-fail`
(`flow/pnr.sh release 1`): nextpnr finished with every clock passing and no hold violation, the bitstream's
SHA-256 equals that of the quick run, and the routed crossing check passed.

```
'$glbnet$proc_clk': 113.84 MHz (PASS at 112.51 MHz)
'$glbnet$pos_link_clk$TRELLIS_IO_IN': 248.88 MHz (PASS at 200.00 MHz)
'$glbnet$rgmii_rxc$TRELLIS_IO_IN': 163.37 MHz (PASS at 125.00 MHz)
'$glbnet$eth_tx_clk': 129.68 MHz (PASS at 125.00 MHz)
```

The other seeds miss proc_clk:

| seed | proc_clk endpoints above 8.89 ns | worst proc_clk path | logic, routing (ns) | other clocks missed | router2 (s) |
|---|---|---|---|---|---|
| 3 | 5 | the register bank's write data into a delay tap | 0.40, 9.11 | rgmii_rxc (11 endpoints, the receive MAC's byte count enable) | 199 |
| 1 | 0 | none | | none | 215 |
| 2 | 7 | a seam unit's `weight_sum` into the neighbour's halo read address | 2.24, 7.30 | none | 158 |
| 4 | 16 | the register bank's write data into a gain shadow | 0.40, 10.12 | none | 226 |
| 5 | 22 | the register bank's `line_settings` into `page_copy[0]` | 1.49, 9.32 | none | 226 |
| 6 | 5 | the interpolator's settling remainder into `settle_write` | 1.48, 8.00 | tx_clk[0] (22 endpoints, a side's reset into the LSR of `tx_bits`) | 185 |

The routed crossing check passed on all six seeds. SHA-256 of the other bitstreams: seed 3
4a1656761b913bbe0d90c200ffcb25b4d21b9aded61bb3176f6457a5be847e08, seed 2
67b2393aa53906e120dbf4ae802aa80c70f1bd15c4b09d563654e667ecb63132, seed 4
64df907b0161e8c1db8fdecf8edb397c20708ee4d41f74bca92ae4081df96e73, seed 5
98673f774a19d39f267e57c48ff8deb68f9d2f67b3764574ac565d0efd9d3eda, seed 6
d858937093cdd767bcf37dcff410a909160167379d77c9c558ac0f20b01e9fcb. The placement of seed 1 is
`placement-z14.png`. On Z14's sources the receive units with their planted faults, the swath buffer, transmit and
register bank testbenches and 35 of the 36 CI cases pass, with `position_drop` the listed miss as before. The long run gave the same figures as on Z12: 985 rows and 15,760 packets bit-exact, 393,676 rows/s and 428.3 Mb/s per lane, worst latency 8.770 us, every line stamp within 0.77 cycles and every sample stamp within 0.55 cycles.

## Trial Z15: the register bank's read choice

Netlist Z15 is Z14 with the register bank choosing the far inputs of page 0 (ID, STATUS, ERRORS, ROW_COMPLETE and
SOFT_RESET) by one-hot line registers loaded with the request, so that each bit of `page_copy[0]` is an and-or of
flip-flops, and the settings of page 0 through a word of their own in the group's free slot. Its sources are not
kept in the history, since it met fewer clocks than Z14 on its best seed. The read latency is
unchanged, the register bank testbench and 35 CI cases pass, and the full-size proof of the register access
bound passed on its sources in 21 minutes with its failing twin failing. It packs into 55,923 TRELLIS_COMB:

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5    113.7    107.7*     91.5*    110.1*    106.3*     97.3*
rx_clk[0]          125.0    156.0    158.9    151.6    163.8    160.5    153.6
rx_clk[1]          125.0    158.6    161.8    145.8    153.4    133.0    140.6
tx_clk[0]          125.0    151.2    170.2    147.5    144.8    143.4    138.4
tx_clk[1]          125.0    147.6    161.7    169.2    144.1    150.8    159.0
pos_link_clk       200.0    280.6    261.2    281.6    280.4    265.1    262.6
rgmii_rxc          125.0    117.7*    154.1    160.8    139.1    149.0    151.3
eth_tx_clk         125.0    156.0    145.5    130.0    161.0    130.4    165.2
osc_global          25.0    187.7    170.7    170.7    117.3     96.3    149.0
hold lines                       0         0         0         0         0         0
```

proc_clk endpoints above the period: 0, 1, 61, 8, 2 and 6 (seeds 3, 1, 2, 4, 5, 6). Seed 3 meets proc_clk but
misses rgmii_rxc on six endpoints, where the receive filter's reset copy reaches the enable of `drop_count` over
6.05 ns of route. The other worst paths are the position receiver's sample into its CRC (seed 1), a strip's reset
into the sequencer's state (seed 2), a seam unit's tap weight into `pivot` (seed 4), a seam unit's step into the
neighbour's halo read address (seed 5) and the register bank's write data into a gain shadow (seed 6). Every seed
passed the routed crossing check (router2 151 to 173 s).

## Trial Z16: the receive filter's drop count

Netlist Z16 is Z15 with the receive filter's `drop_count` loaded in a process without reset, so that the filter's
reset copy leaves its enable (55,877 TRELLIS_COMB). Its sources are not kept in the history either:

```
clock             target     seed3     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5    104.8*     97.3*    108.4*     99.0*    111.1*    107.9*
tx_clk[0]          125.0    119.2*    131.7    145.6    136.6    163.3    163.8
eth_tx_clk         125.0    150.6    137.7    112.5*    147.0    144.1    127.7
```

Every other clock is met on every seed. proc_clk endpoints above the period are 11, 56, 1, 19, 6 and 6 (seeds 3,
1, 2, 4, 5, 6), and every seed passed the routed crossing check. No seed met every clock, and from Z14 to Z15 to Z16
the worst path of each seed moved to another unit with each change. Z14 stays the landed netlist, with seed 1
committed.

## Other checks on Z14's sources

Line coverage from the 36 CI cases is 93.6 % (4,145 of 4,429 lines), and the four-state run in Icarus saw no X or
Z on any output during the 77.71 us after the last reset. The netlist smoke test (`make sim-netlist`) passed:
`stagger_equal`, `drop_non_owner` and `stagger_neighbours_48` on the synthesized netlist equal the model
(synthesis 333 s, Verilator build 577 s, the cases 51 to 78 s).

## Not run

The release mode of `make full` on the five seeds of Z14 that miss proc_clk (the release mode stops such a seed
before its bitstream). The Murphi models on Z14's sources, the full-size proof of the register access bound on Z14 (the register
bank is unchanged since commit 4e23219) and the I/O ring alone.
