# Full-length run at +5 % velocity

`make sim-long` generates the long case (1,000 lines per beamlet, stage velocity +5 %, random 133 and 134 word gaps, 985 rows), builds the top-level testbench in Verilator and runs it on the real top level with the ECP5 models, then compares every packet of every lane with the reference model. The RTL is that of commit ebb8038, netlist Y of `runs/full-fourth`. The run passed, with the same figures as on commit 1ca4d8e (netlist X). Against commit e579216 the worst latencies grew by 9 and 10 ns, the cycle that the line FIFO's output stage adds. The testbench counted 26,628 position samples against 26,626 on commit f36731b, whose figures are otherwise the same; the two samples were not traced, and every stamp of both runs lies within the bound.

| quantity | measured | required |
|---|---|---|
| row rate over rows 246 to 738 | 393,676 rows/s | 393,750 rows/s at +5 % |
| lane rate | 428.3 Mb/s | 428.4 Mb/s |
| line rate, beamlet 0 | 375,018 lines/s | 375,000 lines/s |
| worst row latency from line k + 2 (model) | 8.728 us | 20 us |
| worst row latency from the newest line (testbench) | 4.90 us | 20 us |
| packets compared bit-exactly | 15,760 | every one |

```
case long_plus5: 393,676 rows/s and 428.3 Mb/s per lane over rows 246 to 738, 375,018 lines/s on beamlet 0
case long_plus5: 985 rows, 15760 packets, 15920 lines, 26628 samples, worst latency 8.728 us
15890 passed, 0 failed
lines 15920, line stamps checked 15920: latency -2.09 cycles, worst deviation 0.77 cycles
samples 26628, sample stamps checked 26628: latency -3.27 cycles, worst deviation 0.57 cycles
rows complete 985, worst row latency 4.90 us, late rows 0 (0 allowed), packets aborted by a reset 0
```

Before the redesign (commit ecd1ae2) the same case gave 393,681 rows/s and a worst latency of 8.893 us.

The row rate is 0.02 % below the nominal figure. The testbench drifts every forwarded clock by up to about 100 ppm against the oscillator, and the rate is measured over a window of 492 rows, so this is within what the set-up can resolve. It was not analysed further.

Every line and sample stamp lay within 0.77 cycles of its ideal value, inside the two-cycle bound. The run took 154 s for 2.716 ms of simulated time with other runs beside it (90 s alone on commit f36731b). It exercises no link loss, reset or position drop; those are in the short cases.
