# Line coverage of the RTL

`make coverage` builds the top-level testbench in Verilator with `--coverage-line`, runs the 33 CI cases, merges
their coverage and counts the lines of `rtl/` that were hit. The run used the RTL of commit ebb8038 and passed the 90 % bar with 93.2 %, 3,748 of 4,021 lines, all 33
cases passing; commit 1ca4d8e gave 93.2 % (3,746 of 4,018), f36731b gave 93.3 % (3,738 of 4,008), e579216 93.0 % (3,669 of 3,944) and db19d3e 93.0 %
(3,649 of 3,923). The table below is that of commit e579216. On ebb8038 the same six files are under 90 %, with
tx_side at 105 of 121 lines (86.8 %) and host_engine at 218 of 245 (89.0 %) and the others unchanged.

```
line coverage of rtl/ over 33 cases: 93.2 % (minimum 90 %), 1097 lines of elaboration-only functions left out: PASS
```

| file | hit | lines | coverage |
|---|---|---|---|
| rtl/io/io_delay_control.sv | 11 | 18 | 61.1 % |
| rtl/host/host_tx.sv | 128 | 208 | 61.5 % |
| rtl/core/seam_store.sv | 20 | 27 | 74.1 % |
| rtl/host/host_rx_mac.sv | 43 | 54 | 79.6 % |
| rtl/core/tx_side.sv | 99 | 115 | 86.1 % |
| rtl/host/host_engine.sv | 217 | 244 | 88.9 % |
| total | 3,669 | 3,944 | 93.0 % |

The 1,097 lines left out are the bodies of the generated cubic, cubic word and reciprocal tables and of the
resampler's table function. They only compute constants at elaboration, and the script fails if any of them shows
a hit. A first run of the redesigned RTL counted the new cubic word table as ordinary lines and gave 84.8 %; the
table was then added to the elaboration-only list.

The host port is now in the top level, and its transmit path is the least covered: the cases send replies of a few
sizes only, and no case makes the PHY's management frame or a transmit underrun. The cases never move a DELAYF tap
away from zero, which leaves most of the delay controller unexercised.

Before the redesign (commit f1c4fd1, 22 cases, no host port in the top level) the figure was 94.9 %.
