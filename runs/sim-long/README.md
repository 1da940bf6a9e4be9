# Full-length run at +5 % velocity

On commit 25f7a70, where the line FIFO's words reach the resampler intake through registers and each header
waits for its take to return to the sender (`runs/line-transfer`), the run passed with the same rates and the same
985 rows and 15,760 packets, and the worst latency grew by 16 ns to 8.759 us (testbench 4.93 us against 4.91).
No line FIFO overflowed. 102 s of simulation beside other runs.

```
case long_plus5: 393,676 rows/s and 428.3 Mb/s per lane over rows 246 to 738, 375,018 lines/s on beamlet 0
case long_plus5: 985 rows, 15760 packets, 15920 lines, 26633 samples, worst latency 8.759 us
rows complete 985, worst row latency 4.93 us, late rows 0 (0 allowed), packets aborted by a reset 0
```

The run was repeated on the sources of commit 4e23219 (netlist Z8, the sixth closure round, after release 1.0), in
which START reaches every unit two cycles later and counter reads take five cycles. It passed with the same figures
as release 1.0: 985 rows, 15,760 packets compared bit-exactly, 393,676 rows/s, 428.3 Mb/s per lane, worst latency
8.743 us, every stamp within 0.77 cycles; 239 s of simulation beside other runs.

```
case long_plus5: 393,676 rows/s and 428.3 Mb/s per lane over rows 246 to 738, 375,018 lines/s on beamlet 0
case long_plus5: 985 rows, 15760 packets, 15920 lines, 26633 samples, worst latency 8.743 us
rows complete 985, worst row latency 4.91 us, late rows 0 (0 allowed), packets aborted by a reset 0
```

## Release 1.0

`make sim-long` generates the long case (1,000 lines per beamlet, stage velocity +5 %, random 133 and 134 word gaps, 985 rows), builds the top-level testbench in Verilator and runs it on the real top level with the ECP5 models, then compares every packet of every lane with the reference model. The RTL is that of commit 81c92e8 (release 1.0, netlist Z5 of `runs/full-fifth`); commit 28ba85a gave the same figures, with the proc_clk reset tree, the registered broadcasts and the position link whose pos_clk side is the capture alone. The run passed. The worst latency grew by 15 ns against commit ebb8038, and the testbench counted 26,633 position samples against 26,628; neither difference was traced to its cycles.

| quantity | measured | required |
|---|---|---|
| row rate over rows 246 to 738 | 393,676 rows/s | 393,750 rows/s at +5 % |
| lane rate | 428.3 Mb/s | 428.4 Mb/s |
| line rate, beamlet 0 | 375,018 lines/s | 375,000 lines/s |
| worst row latency from line k + 2 (model) | 8.743 us | 20 us |
| worst row latency from the newest line (testbench) | 4.91 us | 20 us |
| packets compared bit-exactly | 15,760 | every one |

```
case long_plus5: 393,676 rows/s and 428.3 Mb/s per lane over rows 246 to 738, 375,018 lines/s on beamlet 0
case long_plus5: 985 rows, 15760 packets, 15920 lines, 26633 samples, worst latency 8.743 us
lines 15920, line stamps checked 15920: latency -5.09 cycles, worst deviation 0.77 cycles
samples 26633, sample stamps checked 26633: latency -6.02 cycles, worst deviation 0.55 cycles
rows complete 985, worst row latency 4.91 us, late rows 0 (0 allowed), packets aborted by a reset 0
```

The stamp latencies moved by about three cycles against commit ebb8038, because every core unit leaves reset three cycles later than proc_reset and the time base starts with them. The model takes the recorded stamps, so the rows are unchanged.

On commit ebb8038 (netlist Y) the same case gave a worst latency of 8.728 us with the same rates, and before the area redesign (commit ecd1ae2) 393,681 rows/s and 8.893 us.

The row rate is 0.02 % below the nominal figure. The testbench drifts every forwarded clock by up to about 100 ppm against the oscillator, and the rate is measured over a window of 492 rows, so this is within what the set-up can resolve. It was not analysed further.

Every line and sample stamp lay within 0.77 cycles of its ideal value, inside the two-cycle bound. The run took 113 s for 2.716 ms of simulated time with other runs beside it. It exercises no link loss, reset or position drop; those are in the short cases.
