# nextpnr pre-pack script: targets a third above each running clock of the swath buffer, transmit and register units
targets = {
    "proc_clk": 150.0,
    "clk": 167.0,
    "tx_clk[0]": 167.0,
    "tx_clk[1]": 167.0,
    "rx_clk[0]": 167.0,
    "rx_clk[1]": 167.0,
    "pos_clk": 267.0,
    "eth_rx_clk": 167.0,
}

for name, mhz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, mhz)
