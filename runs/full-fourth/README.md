# Whole design within 56,000 cells, fourth round of full-size runs

`make synth` and `flow/pnr.sh quick` (static placer, router2, the floorplan of `runs/full-third`) as before, six
seeds side by side. Tools as before: Yosys 0.69+post with the slang plugin, nextpnr-ecp5 0.11.1, ecppack from the
same Trellis. The design now fits its area budget and routes on five or six of six seeds, and no seed meets every
clock. Netlist Y, at commit ebb8038, is the one that `make full` builds; its committed seed is seed 6.

## Where the cells went

nextpnr adds a feed-in CCU2C in front of every carry chain whose carry input is connected and a feed-out behind
every chain whose last carry output is connected, loaded or not, and synth_ecp5 connects both. Netlist N held
1,067 chains: 1,047 with a constant carry-in and 919 with an unloaded carry out, some 4,000 cells of feed cells.
The flow now maps adders with a constant carry-in so that their first CCU2C generates the carry and opens the
pins that no logic reads (*Resources and area*, Carry chains), which proves equal to the RTL on the adders of
`tests/cases/carry`.

| netlist | commit | change | TRELLIS_COMB |
|---|---|---|---|
| N | b11ab15 | as in `runs/full-third` | 60,062 |
| R | 2c44be3 | RTL of N, carry chain flow | 56,553 |
| S | | R with `dfflegalize -minsrst 8` | 56,834 |
| U | 1c3dc8b | resampler cut to 1,951 and position unit to 4,858 cells out of context, register bank setting writes decoded a cycle ahead, `-minsrst 8` in the flow | 55,507 |
| W | f36731b | U with the line FIFO output stage and the register bank's delay tap and early decode changes | 55,452 |
| X | 1ca4d8e | W with reset copies per unit, the transmit side's free pointer a cycle behind row_done, the host engine's compares registered | 55,394 |
| Y | ebb8038 | X with the delay taps written beside the DELAY registers and the host port's change detection in groups | 55,358 |

## Placement of small reset sets

Netlist R routed on seeds 3 and 6, while seeds 2 and 5 rose to 3,633 and 5,508 overused wires after iteration 75
and were stopped. Its worst receive, transmit and host paths ended at flip-flops placed far from their logic:

```
routing  3.99  10.20 Net host.engine.cache_valid_TRELLIS_FF_Q_CE (56,3) -> (57,76)
routing  3.62   7.78 Net core.receive[0].links.beamlet[7].receiver.overflow_TRELLIS_FF_Q_LSR (36,15) -> (23,71)
routing  4.38   8.77 Net core.receive[0].links.beamlet[7].receiver.sync_found_LUT4_D_Z[2] (28,16) -> (8,84)
```

Of the routed flip-flops of R's seed 3, 70 lay more than 70 tiles from the LUT that drives them. nextpnr puts the
flip-flops of a tile on one clock and one LSR net, and 399 flip-flops had an LSR net of their own (a synchronous
reset of one register), so they needed empty tiles, which the legaliser found only far away. With
`-minsrst 8` (netlist S) synchronous resets of fewer than eight flip-flops go into the D logic: the control sets
fell from 1,176 to 483, flip-flops with an LSR net of their own from 399 to 2, flip-flops more than 70 tiles from
their driver from 70 to 22, for 281 more cells.

| clock | target MHz | R seed 3 | R seed 6 | S seed 3 | S seed 6 |
|---|---|---|---|---|---|
| proc_clk | 112.5 | 69.8 | 79.6 | 84.8 | 89.7 |
| rx_clk[0] | 125 | 123.9 | 110.4 | 132.1 | 146.4 |
| rx_clk[1] | 125 | 141.8 | 143.1 | 150.2 | 145.6 |
| tx_clk[0] | 125 | 116.5 | 108.4 | 127.5 | 116.6 |
| tx_clk[1] | 125 | 113.6 | 120.7 | 131.8 | 137.8 |
| pos_link_clk | 200 | 153.3 | 148.0 | 170.0 | 169.8 |
| rgmii_rxc | 125 | 107.2 | 131.9 | 122.7 | 111.4 |
| eth_tx_clk | 125 | 98.0 | 111.4 | 116.5 | 99.4 |

A HeAP placement of R (seed 1, three threads) took 40 minutes and left router2 at 31,242 overused wires at
iteration 42, rising, and was stopped.

## Netlist U

U packs into 55,507 TRELLIS_COMB (66 %), 52,493 TRELLIS_FF, 827 TRELLIS_RAMW, 181 DP16KD and 100 MULT18X18D, and
routed on all six seeds (router2 345 to 462 s, 20 to 24 minutes a seed with six side by side), each with a
bitstream and no hold violation. The routed crossing check passes on seeds 1, 2 and 5 and fails on 3, 4 and 6 on
the power-on path to the pos_clk reset synchronizer (5.4 to 6.5 ns against 5.0).

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|---|
| proc_clk | 112.5 | 76.8 | 75.7 | 76.7 | 78.3 | 85.6 | 64.5 |
| rx_clk[0] | 125 | 141.7 | 146.8 | 143.8 | 139.1 | 145.4 | 148.5 |
| rx_clk[1] | 125 | 135.7 | 139.5 | 138.6 | 145.3 | 141.9 | 122.3 |
| tx_clk[0] | 125 | 113.8 | 131.6 | 134.9 | 120.0 | 124.9 | 131.7 |
| tx_clk[1] | 125 | 135.4 | 133.9 | 133.6 | 129.8 | 140.3 | 130.2 |
| pos_link_clk | 200 | 203.6 | 133.1 | 160.4 | 161.2 | 145.3 | 153.6 |
| rgmii_rxc | 125 | 141.5 | 141.3 | 142.7 | 138.1 | 120.1 | 129.2 |
| eth_tx_clk | 125 | 116.3 | 124.4 | 124.6 | 114.0 | 105.6 | 94.4 |

The receive clocks are met on eleven of twelve figures and pos_link_clk on seed 1. On four seeds the worst
proc_clk path is the register bank's read of the DELAY page, whose registers the placer had pulled to the
delay synchronizers at the pins on both edges, so the 16-way choice crossed the die twice:

```
routing  5.47   5.86 Net core.registers.address[0] (71,16) -> (34,31)
routing  2.77   9.45 Net core.registers.page_word_LUT4_Z_12_D_LUT4_Z_1_D_LUT4_Z_D[3] (34,31) -> (97,30)
routing  2.45  12.72 Net core.registers.page_word_LUT4_Z_12_D[3] (97,30) -> (57,27)
1.29 ns logic, 11.72 ns routing
```

On seed 5 it runs from the START pulse into the swath buffer's dropped-row counter, which sits near the register
bank that reads it (11.68 ns). On S's seed 6 the line FIFO's block RAM output (4.26 ns after the clock) went
through the resampler's header decision back into the FIFO's fetch logic (11.15 ns), and on S's seed 3 the held
address went through a host address decode that ABC had shared with other decodes across the die (11.79 ns).

## Fixes in netlist W

* The line FIFO has an output stage (`async_fifo` with `OUTPUT_STAGE`): a block RAM word waits in a register
  before it becomes the head, so no logic follows the RAM's output. A word reaches the reader a cycle later.
* The register bank drives the delay taps from registers of their own, which the placer can put near the pins,
  and keeps the DELAY registers that its read choice takes near the bank.
* CONTROL, ERRORS, SOFT_RESET and the host addresses are decoded as the request is taken, as CONTROL already was.

The START-to-dropped-counter path and the power-on reset paths are not changed.

## Netlist W

`make synth` took 5 minutes 55 seconds. W packs into 55,452 TRELLIS_COMB (66 %, within 56,000), 52,868
TRELLIS_FF, 827 TRELLIS_RAMW, 181 DP16KD (87 %) and 100 MULT18X18D. Seeds 1 to 6 ran side by side in quick mode:
seeds 1, 2, 4, 5 and 6 routed (placement 285 to 464 s, router2 194 to 276 s, 13 to 15 minutes a seed on this
machine), each with its bitstream from ecppack and no hold violation. On seed 3 router2 came down to 128 overused
wires at iteration 44 and rose again to 4,091 at iteration 101, and was stopped. `make full` ran seeds 1, 2, 4, 5
and 6 of this netlist, with seed 1 committed. The routed crossing check passes on seeds 1, 4 and 6 and fails on 2 and 5, on the power-on path to the
pos_clk reset synchronizer (6.30 and 5.61 ns against 5.0).

`flow/timing_table.py`, committed seed 1:

```
clock             target     seed1     seed2     seed4     seed5     seed6
proc_clk           112.5     92.5*     76.7*     80.4*     87.8*     75.2*
rx_clk[0]          125.0    135.8    134.8    135.7    147.2    133.0
rx_clk[1]          125.0    152.7    146.4    134.1    144.6    134.9
tx_clk[0]          125.0    123.0*    135.8    132.3    119.5*    113.1*
tx_clk[1]          125.0    132.8    140.5    126.6    141.4    116.5*
pos_link_clk       200.0    142.1*    162.2*    169.3*    150.2*    168.2*
rgmii_rxc          125.0    102.5*    126.2    143.6    130.8    133.7
eth_tx_clk         125.0    107.2*    126.1     94.1*     99.0*     98.2*
osc_global          25.0    184.3    163.9    170.3    151.0    173.2
hold lines                       0         0         0         0         0
result                      MISSED    MISSED    MISSED    MISSED    MISSED
```

The receive clocks are met on every seed. proc_clk rose on the best seed from 85.6 (U) to 92.5 MHz, and the
START-to-dropped-counter path and the FIFO header path no longer appear. The worst paths per clock:

* proc_clk, four seeds of five: the register bank's page read still crosses the die. The held address reaches
  the page choice, whose LUTs the placer pulls towards inputs at the right edge, and the word comes back to
  `page_copy` (seed 1: 1.31 ns logic, 9.50 ns routing; seed 6: 0.95 and 12.35 ns). On seed 2 it is the read of
  `linked_status` into `reg_rdata` (11.57 ns routing).

```
routing  5.10   5.89 Net core.registers.address[2] (73,21) -> (18,26)
routing  4.18  10.38 Net core.registers.page_word_LUT4_Z_A[4] (18,26) -> (112,28)
routing  2.96  13.30 Net core.registers.page_word_LUT4_Z_6_D[3] (112,28) -> (45,28)
```

* pos_link_clk, rgmii_rxc, eth_tx_clk (seed 1) and rx_clk[1] (seed 6): the domain reset, one flip-flop in the
  clock and reset unit, reaches flip-flops across the die on one net of 4.8 to 6.7 ns (`pos_reset`,
  `eth_rx_reset`, `eth_tx_reset`, `rx_reset[1]`).
* tx_clk[0] and tx_clk[1]: the transmit side's `row_done` and start enables run from the lanes at the bottom
  edge to logic that the placer put 20 to 60 rows up, towards the swath buffer, and back (5.6 to 7.4 ns routing).
* eth_tx_clk, seeds 4 to 6: the host engine's cache hit compare, in the crowded top band, with single nets of
  2.2 to 5.5 ns between neighbouring tiles.
* rgmii_rxc, seeds 2 and 5: the receive filter's own-address compare and drop counter (6.3 to 7.0 ns routing).

The wall time of a full run (synthesis and five seeds side by side) was about 21 minutes.

## Register bank box

A box of 33 by 21 tiles (X48 to X80, Y8 to Y28) in `flow/floorplan.py` held the 2,812 cells of the register bank's
settings, read choice and decode, so that the read could not span the die. On netlist W seeds 1 and 2 routed, and
their worst proc_clk paths left the bank (88.7 and 92.5 MHz, against 92.5 and 76.7 without the box), but router2
diverged on seeds 4, 5 and 6 (8,570 to 11,512 overused wires when stopped, after minima of 56 to 761). On netlist
X with the box only seed 2 routed (84.8 MHz), and seeds 1 and 3 to 6 were at 1,697 to 3,130 overused wires and
rising when stopped. The top band cannot take the box beside the host port and the position unit, so the box
was removed and the read choice is left to the placer.

## Netlist X

The W paths of the I/O clocks gave three changes:

* pos_reset, eth_rx_reset and eth_tx_reset reach each unit through a copy of their own (`reset_copy`, kept apart
  in synthesis): the position link, the register bank's crossings and seven units of the host port. A copy
  asserts with the domain reset and releases a cycle later (*Clocks and resets*).
* The transmit side's free pointer and row counters follow row_done a cycle later, so row_done drives only the
  lanes and the sequencer beside them.
* The host engine registers its stored-request compare and its host compare field by field and combines them a
  cycle later, in the state that already decided on them.

X packs into 55,394 TRELLIS_COMB (66 %), 52,904 TRELLIS_FF, 827 TRELLIS_RAMW, 181 DP16KD and 100 MULT18X18D. All six
seeds routed in quick mode (placement 315 to 367 s, router2 154 to 191 s, 12 to 13 minutes a seed, six side by
side), each with its bitstream and no hold violation. The routed crossing check passes on seeds 1, 2, 4, 5 and 6,
and fails on seed 3 on the power-on path to the pos_clk reset synchronizer (6.49 ns against 5.0).

```
clock             target     seed1     seed2     seed3     seed4     seed5     seed6
proc_clk           112.5     84.3*     90.9*     84.0*     83.9*     82.5*     86.9*
rx_clk[0]          125.0    146.5    151.3    153.3    144.3    141.4    151.3
rx_clk[1]          125.0    148.4    141.4    136.8    137.9    143.4    137.0
tx_clk[0]          125.0    125.9    137.9    138.2    135.0    140.2    117.3*
tx_clk[1]          125.0    152.5    145.9    140.2    143.9    138.5    129.4
pos_link_clk       200.0    197.0*    160.7*    145.0*    171.3*    139.7*    151.7*
rgmii_rxc          125.0    146.6    137.8    140.0    143.7    130.5    138.3
eth_tx_clk         125.0    107.2*    122.3*    131.2    112.5*    122.3*    130.2
osc_global          25.0    165.0    159.1    129.1    166.2    170.4    190.0
hold lines                       0         0         0         0         0         0
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
```

Against W, rgmii_rxc is met on every seed (one miss of five before), tx_clk misses on one seed (three),
eth_tx_clk is met on two seeds (one) and pos_link_clk reaches 197.0 MHz on seed 1 (169.3). proc_clk spans 82.5 to
90.9 MHz (75.2 to 92.5); no change was aimed at it. Seed 2 misses only proc_clk, pos_link_clk and eth_tx_clk and
was the committed seed of X. The worst paths:

* proc_clk, four seeds of six: the register bank's read of the DELAY page, as in W (seed 5: 1.24 ns logic, 10.89
  ns routing). On seed 2 the host port's change detection of its 160-bit address copy in proc_clk, on seed 3 the
  resampler's seam owner flag into a halo block RAM of the neighbouring strip.

```
routing  6.37   7.17 Net core.reg_status_..._LUT4_C (66,20) -> (17,30)
routing  3.78  11.64 Net core.registers.page_word_LUT4_Z_A[3] (17,30) -> (108,30)
```

* pos_link_clk, four seeds: the pos_clk end of the register bank's position crossing, whose address enable and
  busy logic the placer spreads between the bank and the position link (4.8 to 6.3 ns routing). On seeds 1 and 3
  the position link's reset copy to its counter read word (4.2 and 6.0 ns).
* eth_tx_clk: the host transmitter's choice of its next frame (`ahead` into the ARP and UDP candidates) on four
  seeds, the MDIO unit's enable on seed 1 (a 5.31 ns net) and the engine's host compare on seed 5.
* tx_clk[0], seed 6: the buffer's read slot into a lane's flag register (5.57 ns on one net).

The wall time of `make full` on this netlist (synthesis and six seeds side by side) is about 20 minutes.

## Netlist Y

Each DELAY register fed both the page read and the tap register for its pins, so the placer put it between the
two and the read choice spanned the die. In Y the taps are written from the same write data and select as the
DELAY registers, so a DELAY register has no load but the read choice; synthesis keeps the two sets apart
(`flow/synth.tcl`), because they would otherwise merge. The host port's change detection of its address copies
compares in groups of 32 bits, registered, and then as a whole.

Y packs into 55,358 TRELLIS_COMB (66 %), 52,912 TRELLIS_FF, 827 TRELLIS_RAMW, 181 DP16KD and 100 MULT18X18D. All six
seeds routed (placement 254 to 441 s, router2 193 to 264 s, 13 to 16 minutes a seed, six side by side), each
with its bitstream and no hold violation. The routed crossing check passes on seeds 1 and 6 and fails on seeds
2 to 5 on the power-on path to the pos_clk reset synchronizer (5.53 to 5.92 ns against 5.0), and on seed 3 also
to the proc_clk one (8.96 ns against 8.89).

```
clock             target     seed1     seed2     seed3     seed4     seed5     seed6
proc_clk           112.5     80.3*     87.2*     81.6*     90.2*     88.3*     87.5*
rx_clk[0]          125.0    126.8    126.6    146.2    143.7    135.3    148.6
rx_clk[1]          125.0    131.5    138.2    132.9    149.5    127.1    143.2
tx_clk[0]          125.0    131.9    136.6    140.6    138.8    124.1*    121.0*
tx_clk[1]          125.0    124.4*    125.8    139.7    132.1    114.5*    139.2
pos_link_clk       200.0    133.6*    119.6*    170.4*    165.9*    146.5*    124.2*
rgmii_rxc          125.0    119.9*    151.2    143.2    132.0    153.1    148.8
eth_tx_clk         125.0    130.2    128.8    132.4    116.2*    137.0    140.8
osc_global          25.0    170.7    177.9    116.0    146.1    143.4    176.0
hold lines                       0         0         0         0         0         0
result                      MISSED    MISSED    MISSED    MISSED    MISSED    MISSED
```

The DELAY page read no longer appears: only seed 3's worst proc_clk path still runs from the held address into the
read word. proc_clk (80.3 to 90.2 MHz) did not rise, because the next paths are as long: the stall counter's sum
of the sixteen resamplers' buffer-full flags (seeds 1 and 2, 11.5 to 12.5 ns), proc_reset as one net of 10.65 ns
into a resampler's intake (seed 5), the swath buffer's side reset into its dropped-row counter (seed 4) and a
resampler's intake into its sequencer (seed 6). eth_tx_clk is met on five seeds of six; its misses and those of
the other clocks are on the paths of X: the buffer's read slot into the lanes' flag registers (tx_clk, 4.5 to
6.6 ns on one net), the position link's reset copy and the register bank's position crossing (pos_link_clk),
and the receive filter's length checks (rgmii_rxc, seed 1). Seed 6 passes the crossing check and misses
proc_clk, tx_clk[0] and pos_link_clk, and is the committed seed.

The picture is of netlist Y, seed 6, after routing, coloured as in `runs/full-second` (resamplers 0 to 7 yellow, 8 to
15 pink, receive sides blue, swath buffer orange, transmit sides green, position unit teal, registers red, host
port purple).

![placement of netlist Y, committed seed 6](placement.png)
