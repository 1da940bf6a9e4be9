# Release 1.2, full-size run of the run state kept per run

One run of `make full` in release mode from a fresh clone, netlist S1, commit dca37d7. The interpolator takes its
run state at START from raw samples kept with each run (README known issue 23), and the SOFT_RESET bit 6 reply and
the three counted seeds of `runs/full-twelfth` are unchanged. Tools are as in `runs/release-1.1`. The run carried no
change for timing. No seed meets every clock, so `make full` fails on the release bar, and release 1.1 stays the
image to program.

## Area

| resource | R3 (`full-twelfth`, 17f1a61) | S1 (dca37d7) | budget of release 1.2 |
|---|---|---|---|
| TRELLIS_COMB | 59,881 | 59,866 | 60,000 |
| DP16KD | 184 | 184 | 190 |
| MULT18X18D | 102 | 104 | 156 |

Out of context (`make ooc-position`, seeds 1 to 4, on the sources of dca37d7) the interpolator takes 5,077
TRELLIS_COMB (5,097 on 17f1a61), 4 DP16KD and 8 MULT18X18D, and meets 161.8, 167.9, 168.9 and 169.5 MHz against 150.
Its first form, with the kept samples in registers and the guesses on adders, took 5,606 cells and met 141.1 to
149.6 MHz, with the worst path from the history's raw read through the injection choice into the rewrite pipeline.
The samples then moved into a distributed RAM read onto a register beside that pipeline, and both guesses onto
multipliers.

## Timing

The table that `make full` wrote:

```
clock             target     seed6     seed1     seed3     seed2     seed4     seed5
proc_clk           112.5     98.0*         -         -         -     71.7*    107.5*
rx_clk[0]          125.0    144.1         -         -         -    132.7    124.7*
rx_clk[1]          125.0    147.3         -         -         -    137.3    134.9
tx_clk[0]          125.0    142.5         -         -         -    153.5    150.2
tx_clk[1]          125.0    138.0         -         -         -    141.3    134.8
pos_link_clk       200.0    199.6*         -         -         -    255.6    211.8
rgmii_rxc          125.0    152.2         -         -         -    155.1    149.7
eth_tx_clk         125.0    122.0*         -         -         -    138.6    119.8*
osc_global          25.0    152.7         -         -         -    140.0    126.2
hold lines                       0         0         0         0         0         0
crossing check              passed    FAILED    FAILED    FAILED    passed    passed
```

Router2 diverged on the three counted seeds, which were stopped after about 45 minutes of routing and have no
report. The crossing check then finds no routed endpoint and marks them FAILED.

| seed | overuse at iteration 30 | last iteration |
|---|---|---|
| 1 | 360 | 13,609 at 68 |
| 3 | 686 | 16,373 at 60 |
| 2 | 674 | 18,405 at 61 |

On the three routed seeds the crossing check passed and no hold violation was reported.

### Worst paths

Every failing path is mostly routing.

- proc_clk, seed 6: the interpolator's `commit_busy` into the register of `before_loss` (9.27 ns of routing).
- proc_clk, seed 4: the across pass of resampler 0, `s2_frame` into `s2_above` (12.16 ns).
- proc_clk, seed 5: the across pass of resampler 1, `window_bad` into a multiplier operand (8.20 ns).
- eth_tx_clk: the engine's `send_start` into `send_arp` on seed 6 (7.33 ns), and a reset copy on seed 5 (7.77 ns).
- pos_link_clk, seed 6: the word FIFO's `src_busy` into its write clear (4.13 ns).
- rx_clk[0], seed 5: a receiver's `recent` into `candidate_phase` (6.71 ns).

The placement of seed 6, drawn from its routed netlist by `flow/draw_placement.py`, is `placement-s1.png`.

## Release checks

Each check ran from a fresh clone of dca37d7, beside the place and route run.

| check | result |
|---|---|
| `.ci/run`, empty HOME | passed in 830 s: 45 of 47 short cases equal to the model, with the two listed misses of known issues 6 and 21; faults F1 to F3 and F5 to F9 caught; 59,866 TRELLIS_COMB packed |
| `make sim-long` | 985 rows at +5 %, 15,760 packets bit-exact, 393,676 rows/s, worst latency 8.778 us |
| `make coverage` | 94.0 %, 4,676 of 4,974 lines over 47 cases |
| `make sim-x` | passed, no X on any output after reset |
| `make sim-netlist` | the three cases equal to the model on the netlist |
| `make position-phases` | `position_drop` passes on 4 of 13 phases (18.9 to 19.7 us) and fails on 9 (20.4 to 23.3 us); at 1.00 ns line 552 of beamlet 12 never reached its resampler; `position_drop_slew_limit` fails on all 13, on lanes and recovery |

Not rerun on dca37d7, because the commit does not change their inputs: `make model`, `make ioring` and the other
units out of context (see `runs/full-twelfth`).

## Register access bound

Commit fe5207e changes only the proof harness of the register bank and `.ci/run`'s tool check. `make regbank-proof`
in a fresh clone of it:

```
regbank_full: PASS (k-induction, smtbmc with Yices)
regbank_full_tight: FAIL, the access bound at step 133
rc=0 wall=23
```

`.ci/run` of fe5207e passed in a fresh clone with an empty HOME in 596 s: 45 of 47 short cases equal to the model with
the two listed misses, faults F1 to F3 and F5 to F9 caught, and the small proof of the bound and its failing twin.

Before, `abc pdr` timed out on the access bound in frame 131 in every pass, on the sources of 973abf6 for 3 h 30 min
(`runs/full-twelfth`), and for 10 minutes each on the bank of 145c22b, on the present bank with reg_pending held
low, and on the access bound alone. So neither reg_pending nor frame_load made it hard. On reduced sizes PDR
decided the bank of 8335cd1, the last before the bad-column maps, at TIMEOUT 32 in 54 s, and the present bank at
TIMEOUT 24 in 90 to 175 s, but not at TIMEOUT 32 within 900 s. It did decide at TIMEOUT 32 with map reads or STARTs
taken away. A map read waiting behind a map hold that a START restarts, and then passing the seven map read stages,
is therefore what PDR could not close. The harness now asserts 22 invariants that tie its waiting count to the
bank's state, timer, map hold and map read stages, and each was shown to be needed at both sizes. With the timer
of the bank raised by one cycle the full proof is left undecided (rc 4), and PDR finds a counterexample at the small
size at step 73.
