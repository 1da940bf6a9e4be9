# Netlist Y, seed 6, rebuilt for the hand-off

The hand-off names the bitstream of the committed seed by its SHA-256, which the record of the fourth round
(`runs/full-fourth`) did not keep. `make synth` ran at commit a8129f5, whose RTL, constraints and flow are those
of ebb8038 (netlist Y), and `flow/pnr.sh quick 6` then placed, routed and packed seed 6 twice, one run after the
other, with Yosys 0.69+post (slang plugin), nextpnr-ecp5 0.11.1 and ecppack 1.4-12-ge821bcb.

Both runs reproduce the record's seed 6 to the last digit, and their configuration files and bitstreams are
identical, so nextpnr and ecppack are deterministic for a given netlist and seed on this machine:

```
9a9f609c3f86372633b17727e4d3a524a6298cdabd2e7fbbf036d5fab772390b  seed6/line_assembler.bit
9a9f609c3f86372633b17727e4d3a524a6298cdabd2e7fbbf036d5fab772390b  seed6_repeat/line_assembler.bit
```

| clock | target MHz | `runs/full-fourth`, seed 6 | rebuild |
|---|---|---|---|
| proc_clk | 112.5 | 87.5 | 87.50 |
| rx_clk[0] | 125 | 148.6 | 148.59 |
| rx_clk[1] | 125 | 143.2 | 143.18 |
| tx_clk[0] | 125 | 121.0 | 120.95 |
| tx_clk[1] | 125 | 139.2 | 139.16 |
| pos_link_clk | 200 | 124.2 | 124.22 |
| rgmii_rxc | 125 | 148.8 | 148.85 |
| eth_tx_clk | 125 | 140.8 | 140.81 |
| osc_global | 25 | 176.0 | 176.03 |

The log has no hold violation, the packed figures are those of the record (55,358 TRELLIS_COMB, 52,912
TRELLIS_FF, 827 TRELLIS_RAMW, 181 DP16KD, 100 MULT18X18D, 55 TRELLIS_IO, 3 EHXPLLL), and `make crossings-routed`
passes on the report (30 cross-domain clock pairs).

The only pad paths that nextpnr times are those of MDIO, which it reports against eth_tx_clk after routing:

```
Info: Max delay <async>                    -> posedge $glbnet$eth_tx_clk : 0.85 ns
Info: Max delay posedge $glbnet$eth_tx_clk -> <async>                    : 1.96 ns
```

The first is the `mdio` pad to the first flip-flop of its synchronizer, the second the output enable of the
`mdio` buffer from its flip-flop (0.57 ns logic, 1.38 ns routing). *External interface timing* uses both.

## Not run

The other five seeds were not rebuilt, and release mode was not run, because it stops at the first missed
clock. The image misses proc_clk, tx_clk[0] and pos_link_clk, so this bitstream is not a release image.
