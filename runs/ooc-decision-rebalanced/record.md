# Decision path rebalanced within its 17 stages

We timed the decision path alone in the harness of `flow/ooc/ooc_decision_path.v` with `make -C flow/ooc GRADE=7 SEEDS="1 2" UNITS=decision_path` (`--speed 7`) and `make -C flow/ooc SEEDS="1 2" UNITS=decision_path` (`--speed 8`), static placer, clock constrained at 160 MHz. The flow now passes `--detailed-timing-report`, so the report JSON holds the arrival at every register, and we grouped the worst arrival by endpoint register to see each stage, not only the worst path. The stage table and the 30 ticks are unchanged.

The target is not met. Grade 8 meets 160 MHz on both seeds of `00a99ce`, and grade 7 reaches 139.57 and 147.47 MHz on the last commit, `03bbb72`.

## Cause

On the starting RTL (commit `1208689`) two paths set the figure:

- The decision bits were ORed from the prescaler outputs in the tick before the lane and record registers, so in the harness they ran from the passed registers through four LUT levels into the output register (seed 1, 132.40 MHz, 1.53 ns logic and 6.02 ns routing).
- Base-field copy 0 fed two compound generators, the crossbar and the frame record, and was placed away from its generators (seed 2, 145.35 MHz, 1.79 ns logic and 5.09 ns routing into `low_part`).

With the decision bits registered, the endpoint groups below 6.25 ns were the last slice of the condition comparison, the compound generators' result parts and result, the staged prescaler clear, the decision OR itself and the early fire terms. The condition comparison mapped `>` and `==` onto one carry chain and needed three LUT levels behind it before the verdict.

## Fix

- Each prescaler loads its ratio and flags, and clears its accumulator on a prescaler reset, a tick earlier than before (its commit chain ends at edge 14, not 15). The tick before the update never updates, so the carry of the active registers in that tick is the fire term of the update, and the prescalers register the decision, forced and timing bits at edge 16 together with the passed bits. The commit crossing and the first crossing after a reload see the new ratio and the cleared accumulator, because the load is taken from the shadow inputs, which stay frozen from before the apply. The edge-17 tick carries only the CRC of the decision bits into the lanes and the record load.
- Under `TICK_CHECK_SCOPE` every prescaler compares its early terms with the update tick's carry and flags in every update tick out of reset.
- Every channel has its own copy of the staged clear, and the decision OR has its own copy of the fired bits.
- The compare code and the field's validity are decoded into three outcome verdicts at the first slice, and the slice comparison is written bit by bit, so the last slice chooses among registers right after its compare logic.
- Copy 0 of the base fields feeds only the crossbar and the frame record, and eight more copies feed two generators each. The result parts of a generator have selectors of their own, decoded from the operation at the select load. Sixteen generator copies (commit `00a99ce`) put the muon sort's pair sum at -1.00 ns, so the count went back to eight.

## Figures

| Commit | Grade | Seed | TRELLIS_COMB | TRELLIS_FF | Fmax | Worst endpoint group |
|---|---|---|---|---|---|---|
| `1208689` | 7 | 1 | 30,873 | 32,277 | 132.40 MHz | decision OR into the harness output |
| `1208689` | 7 | 2 | 30,873 | 32,277 | 145.35 MHz | compound `low_part` |
| `ba6d99c` | 7 | 1 | 34,010 | 32,314 | 132.91 MHz | condition `value` |
| `ba6d99c` | 7 | 2 | 34,010 | 32,314 | 143.41 MHz | condition `value` |
| `ba6d99c` | 8 | 1 | 34,010 | 32,314 | 159.26 MHz | condition `value` |
| `ba6d99c` | 8 | 2 | 34,010 | 32,314 | 160.98 MHz | condition `value` |
| `fcbeb77` | 7 | 1 | 34,265 | 32,769 | 133.01 MHz | condition `value` |
| `fcbeb77` | 7 | 2 | 34,265 | 32,769 | 130.74 MHz | decision bits |
| `91556d1` | 7 | 1 | 31,184 | 32,832 | 140.25 MHz | condition `value` |
| `91556d1` | 7 | 2 | 31,184 | 32,832 | 145.69 MHz | compound `result` |
| `00a99ce` | 7 | 1 | 35,249 | 34,680 | 138.01 MHz | muon sort `sum_hold` |
| `00a99ce` | 7 | 2 | 35,249 | 34,680 | 143.60 MHz | compound `result` |
| `00a99ce` | 8 | 1 | 35,249 | 34,680 | 162.81 MHz | compound `result` |
| `00a99ce` | 8 | 2 | 35,249 | 34,680 | 167.34 MHz | compound `result` |
| `03bbb72` | 7 | 1 | 34,900 | 32,960 | 139.57 MHz | decision bits, from `early_pass` |
| `03bbb72` | 7 | 2 | 34,900 | 32,960 | 147.47 MHz | decision bits, from `decision_fired` |

```
Warning: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 132.40 MHz (FAIL at 160.00 MHz)
Warning: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 145.35 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 162.81 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 167.34 MHz (PASS at 160.00 MHz)
```

The first two lines are grade 7 on `1208689`, the last two grade 8 on `00a99ce`. Worst arrivals by endpoint group on `00a99ce`, grade 7, seed 2 (arrival and slack in ns):

```
  6.96  -0.71  unit.compound.generator[].unit.result
  6.69  -0.44  unit.conditions.condition[].unit.value
  6.38  -0.13  unit.prescalers.decision_bits
  6.07   0.18  unit.preparation.early_value
  5.95   0.30  unit.compound.generator[].unit.b_steered
```

The compound result path runs from `b_steered` through the 17-bit adder's carry chain to the choice between the result parts, 16 to 20 hops. The grade-8 worst paths of `00a99ce` are the same path with 4.2 to 4.3 ns of routing.

## Open

- Grade 7 misses 160 MHz on both seeds. On `03bbb72` the worst path is the decision OR (1.31 ns logic, 5.47 to 5.86 ns routing). On `00a99ce` the compound result stage needs about 0.7 ns and the last condition slice about 0.4 to 0.8 ns, and the decision OR is within 0.15 ns of its tick. We did not try splitting the generator's adder from its result choice across the boundary to the crossbar, nor moving part of the decision OR into the matrix's final AND with a fire term formed two ticks ahead.
- No tick was moved between parts of the latency table.
- The grade-8 runs were made on `00a99ce`, which has sixteen generator copies. The last commit was not placed and routed at grade 8.
- The machine ran up to four place-and-route runs and simulations at once, so the run times are not comparable with earlier records.

## Checks

On `03bbb72`: `make unit-test-decision` (2,994 crossings each for 80 conditions and 32 channels and for 88 and 35, 0 failed), `tests/unit/output/run.sh` (4 passed), `tests/unit/control/run.sh` (0 failed) and the top-level cases smoke, errors, commit_midrun, settings_chains, reload_freeze, reload_staging, core_reset, relock, rate_windows and apply_lock_drops, all passed. The early fire term check was seen to stop commit_midrun, core_reset, relock, settings_chains and reload_freeze on a copy of the prescaler bank that loads the ratio a tick later, at the first reload after reset. The full CI was not run.
