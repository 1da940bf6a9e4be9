# Register bank access timer

The register bank reads the registers of the position, transmit and Ethernet receive domains through one `sync_handshake` each. The crossing ends an access with status 2 after 60 cycles of waiting, and the bank has a timer of its own (`TIMEOUT` = 64) that ends a remote read when it has waited 63 cycles. The timer had never acted in the unit test, and a fault planted in it by hand was not caught, so it was not known whether it could act at all.

## Cause

The crossing counts its 60 cycles from the cycle in which it takes the request, not from the request. It takes a request only while it is idle or cancelling. After it has answered an access it stays in its return state until the far end has dropped its active and done flags, for up to 59 cycles, and a read that arrives in that time waits without a limit of the crossing's own. When the far clock stalls while the far end holds its flags, runs just long enough to clear them and stops again before the new request reaches it, the crossing takes the read late and its limit would end the read up to nearly 60 cycles after the bank's. The bank's timer then answers. The access left in the crossing is abandoned, and the bank's `issued` flag keeps its late end from being taken for the answer to the next read.

sby found the case first. `tests/unit/regbank/regbank_bound.sby` proves with abc pdr (multiclock, every far clock and reset free, every domain in reset at the start, the requester holding `reg_valid` until `reg_ready`) that every request is answered within `TIMEOUT` + 1 cycles. With the bank's timer removed and the crossing limit at 8 cycles, the proof of an answer within 13 cycles failed with a 66-step trace, in which the crossing took a read late and the read was still waiting 13 cycles after it was made.

## Fix

The timer stays, and `TIMEOUT` became a parameter so that the proof can also run at a small size. `regbank_tb` now makes the timer act: the clock of the right transmit side is stopped when its far end raises done, started again 30 cycles into the next read of ROWS_SENT_R and stopped as the crossing raises that read's request. The read must end with status 2 after 64 or 65 cycles while the crossing is still waiting, ERRORS bit 3 must be set, the next read must be refused within 65 cycles, and the side must answer again once its clock runs.

Faults were planted by hand in copies of `regbank.sv` with the operators of `scripts/faults.py` and run with `make unit-regbank`'s sources in Icarus.

| design | unit test before | unit test after |
| --- | --- | --- |
| unchanged | 144 passed | 153 passed, late read answered after 65 cycles, 30 after the crossing took it |
| timer removed | 144 passed (missed) | 2 failed, status 2 after 97 cycles |
| `timer == 7'(TIMEOUT + 2)` | 144 passed (missed) | 1 failed, status 2 after 69 cycles |
| `timer <= timer - 7'd1` | 144 passed (missed) | 1 failed, status 2 after 69 cycles |
| seven other plants on the timer lines and the `TIMEOUT` value | not run | each caught |

The two tight tasks lower the bound by one cycle and must fail, and abc bmc3 finds their traces.

| sby task | bound | engine | result |
| --- | --- | --- | --- |
| `small` (`TIMEOUT` 12) | 13 cycles | abc pdr | PASS in 15 s (104 s on a loaded machine) |
| `small_tight` (`TIMEOUT` 12) | 12 cycles | abc bmc3 | FAIL at step 29 in 6 s |
| `full` (`TIMEOUT` 64) | 65 cycles | abc pdr | PASS in 25 min |
| `full_tight` (`TIMEOUT` 64) | 64 cycles | abc bmc3 | FAIL at step 133 in 27 s |

## Release 1.0 (commit 81c92e8)

The bank's read choice, its counter reads and its position counters changed after commit ebb8038. The full-size
task ran again in a fresh clone of commit 81c92e8, the release sources:

```
summary: Elapsed clock time [H:MM:SS (secs)]: 0:35:00 (2100)
summary: engine_0 (abc pdr) returned PASS
DONE (PASS, rc=0)
```

`make regbank-proof` now runs the full-size proof and its failing twin; `make test` keeps the small pair. On the
release sources it passed the proof in 2,344 s of the engine's time and the twin failed as it must.

## Commit 4e23219 (netlist Z8)

The sixth closure round gave the bank a COUNT state (counter reads take five cycles), registered counter requests,
reset copies per part and answer registers without reset. `make regbank-proof` in a fresh clone of the merge commit
bb27f32:

```
regbank_full: engine_0 (abc pdr) returned PASS, elapsed clock time 0:10:06 (606)
regbank_full_tight: failed assertion regbank_bound._witness_.check_2008 at regbank_bound.sv:103.7-103.66 step 133
```

The small pair passes in `make test` on the same sources.

The planted-fault table has no row in the timer, so it is unchanged.
