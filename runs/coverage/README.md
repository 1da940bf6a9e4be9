# Line coverage of the RTL

`make coverage` builds the top-level testbench in Verilator with `--coverage-line`, runs the CI cases, merges
their coverage and counts the lines of `rtl/` that were hit. On the sources of commit 4e23219 (netlist Z8, the
sixth closure round) it passed with 93.0 %, 3,971 of 4,272 lines, over the 35 cases (34 passed, `position_drop` its
listed miss); the register bank has 404 of 423 lines hit, the core's top 88 of 88. With `clock_stop_position` added
(commit e147e75, no RTL change) the 36 cases hit 3,973 lines, 93.0 %.

```
line coverage of rtl/ over 35 cases: 93.0 % (minimum 90 %), 1097 lines of elaboration-only functions left out: PASS
line coverage of rtl/ over 36 cases: 93.0 % (minimum 90 %), 1097 lines of elaboration-only functions left out: PASS
```

For release 1.0 the run used the RTL of commit 81c92e8
and passed the 90 % bar with 92.8 %, 3,857 of 4,158 lines, over the 35 cases: 34 passed and `position_drop` failed
only its listed latency check, so its lines count. Commit 28ba85a gave 92.7 % (3,833 of 4,134), ebb8038 gave 93.2 % (3,748 of 4,021) over 33 cases,
1ca4d8e 93.2 %, f36731b 93.3 %, e579216 93.0 % and db19d3e 93.0 %.

```
line coverage of rtl/ over 35 cases: 92.8 % (minimum 90 %), 1097 lines of elaboration-only functions left out: PASS
```

Files under 90 % on commit 81c92e8:

| file | hit | lines | coverage |
|---|---|---|---|
| rtl/io/io_delay_control.sv | 11 | 18 | 61.1 % |
| rtl/host/host_tx.sv | 130 | 210 | 61.9 % |
| rtl/lib/sync_gray.sv | 22 | 34 | 64.7 % |
| rtl/core/seam_store.sv | 20 | 27 | 74.1 % |
| rtl/host/host_rx_mac.sv | 43 | 54 | 79.6 % |
| rtl/core/pos_rx.sv | 86 | 106 | 81.1 % |
| rtl/core/tx_side.sv | 104 | 120 | 86.7 % |
| rtl/core/pos_link.sv | 31 | 35 | 88.6 % |
| rtl/host/host_engine.sv | 226 | 253 | 89.3 % |
| total | 3,857 | 4,158 | 92.8 % |

sync_gray fell under 90 % because the position link no longer uses its split decode. Which lines of the new
framer in pos_rx the cases miss was not examined.

The 1,097 lines left out are the bodies of the generated cubic, cubic word and reciprocal tables and of the
resampler's table function. They only compute constants at elaboration, and the script fails if any of them shows
a hit. A first run of the redesigned RTL counted the new cubic word table as ordinary lines and gave 84.8 %; the
table was then added to the elaboration-only list.

The host port is now in the top level, and its transmit path is the least covered: the cases send replies of a few
sizes only, and no case makes the PHY's management frame or a transmit underrun. The cases never move a DELAYF tap
away from zero, which leaves most of the delay controller unexercised.

Before the redesign (commit f1c4fd1, 22 cases, no host port in the top level) the figure was 94.9 %.
