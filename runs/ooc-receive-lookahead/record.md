# Receive path with look-ahead control terms, grade 7

On seed 1 of the grade-7 release runs of `cb67679`, two of the failing core paths started in the receive path and the crossing block:

- 31 endpoints of source 0, worst -0.98 ns, from the link event history through the frame-present LUTs, the capture payload multiplexer and the memory's delay selection into the alignment payload register, with 4.06 ns of route on the frame-present net.
- the crossing marker through the lock-reset LUT into the set/reset inputs of the crossing block's tick phase (-0.57 ns), marker gap (-0.21 ns) and phase error (-0.15 ns), with 7.02 ns of route from the marker flop beside the PLL.

Seed 4 of `b2a15b7` at grade 8 failed by 0.13 ns from source 1's reset copy through a LUT into the set/reset input of its slip count, 7.60 ns of route in all.

## Fix

- Payload selection (`8294130`). The memory now takes the payload from `early_payload`, a register loaded in the tick before the capture with every choice that is known then: the write register for a forwarded delay of 1, the held frame for an early boundary, and the arrival frame when an event is already in the history. The ring output, the injection payload and the arrival frame load in that same tick, so only their selects are registered ahead. The newest event bit, registered together with its late-boundary select as `take_arrival`, still picks the arrival frame in the capture tick, so a source at the late edge of its window keeps its crossing. The settings that feed these terms change only at the end of tick phase 0, so the terms formed in phase 1 already use the settings of the commit crossing and of the first crossing after a reload. The flags (valid, ready, injected) keep the old selection.
- Crossing block phase (`d03dee7`). Every term without the marker is registered beside its flop, and the marker enters one LUT before each data input and no set/reset input. The marker gap now counts a tick late from a restart register of its own, and `gap_end` carries the compare of seven ticks. No timing of the tick phase, phase valid, phase error or core reset changes, so the specification and the clock plan are unchanged.
- Slip clear (`a5a30c8`). Each link registers `slip_clear` from the next reset and the next clock presence.

Each early term is compared in the RTL testbench build (`TICK_CHECK_SCOPE`) with the term it replaces: the slip clear and the five phase terms in every tick, against the old phase logic kept beside them, and the payload at every capture out of reset, which is the only tick in which the payload register loads. With `+lookahead_counts` each check prints how often it compared.

## Harness at grade 7

`GRADE=7 sh flow/ooc_receive/run.sh 1 2`. The harness clocks the core at 160 MHz and every source at 240 MHz. Before is `1208689`. The first version of the payload look-ahead (`8294130`) chose the live payload through the capture tick and the held-frame multiplexer in front of `early_payload`, and `419e723` forms it from two kept selects instead, so each payload bit is one LUT behind them.

| Clock | Target | `1208689` seed 1 | seed 2 | `8294130` seed 1 | seed 2 | `419e723` seed 1 | seed 2 |
|---|---|---|---|---|---|---|---|
| core (xing_clk) | 160 MHz | 173.67 | 170.04 | 162.95 | 166.67 | 173.76 | 170.91 |
| calo_clk | 240 MHz | 312.60 | 264.27 | 258.13 | 262.12 | 298.78 | 258.67 |
| muon0 to muon3, lowest | 240 MHz | 278.78 | 260.21 | 285.39 | 271.44 | 270.93 | 266.95 |
| pileup_clk | 240 MHz | 258.33 | 284.09 | 275.48 | 281.37 | 256.21 | 175.19, fails |

On `419e723` the core clock keeps the margin it had before the change. The pile-up failure on seed 2 is the harness placement of the earlier records and no logic path. The first shift register of pile-up lane 1 was placed 95 columns from its pin:

```
clk-to-q  0.50  0.50 Source pileup_lane_p[1]$tr_io$IOL.RXDATA0
routing   5.21  5.71 Net lane_rise[21] (126,32) -> (31,39)
```

Synthesis of the receive path gives 3,021 LUT4 before, 3,828 on `8294130` and 3,628 on `419e723`, with 3,513 flip-flops before and 3,729 after (436 CCU2C and 14 DP16KD throughout). Most of the growth is the per-bit selection in front of `early_payload`.

Worst core path per seed (logic and routing in ns):

| Run | From | To | Logic | Routing |
|---|---|---|---|---|
| `1208689` seed 1 | `source[5].boundary_link` | `source[5].memory.valid` | 1.50 | 4.26 |
| `1208689` seed 2 | `source[4].link.enable` | `bunch_count_errors.count` (enable) | 1.29 | 4.59 |
| `8294130` seed 1 | `source[0].boundary_link` | `source[0].memory.early_payload` (five LUTs) | 1.50 | 4.64 |
| `8294130` seed 2 | `source[5].boundary_link` | `source[5].memory.valid` | 1.50 | 4.50 |
| `419e723` seed 1 | `source[0].boundary_link` | `source[0].memory.early_payload` | 1.29 | 4.46 |
| `419e723` seed 2 | `receive.delay` | `source[1].memory.ready` | 1.50 | 4.35 |

No worst path runs from the event history into the payload register any longer. The harness places the receive path on an empty device, so it does not show the 4 ns fan-out route that the event history path had in the whole image.

## Checks

Top-level cases with `make tb-run` on the RTL of `419e723` (Verilator, `TICK_CHECK_SCOPE` set), every decision compared with the model. The RTL of `8294130` gave the same figures in every column:

| Case | Checks passed | Decisions | Mismatches | Phase terms compared (ticks) | Captures compared | Payloads from a last-tick event |
|---|---|---|---|---|---|---|
| smoke | 17,406 | 5,179 | 0 | 31,654 | 63,264 | 7,277 |
| errors | 12,895 | 3,932 | 0 | 26,551 | 53,058 | 168 |
| phase_edges | 13,330 | 3,879 | 0 | 27,751 | 55,458 | 32,666 |
| window_drift | 10,521 | 2,904 | 0 | 27,754 | 55,464 | 25,987 |
| core_reset | 11,756 | 3,550 | 0 | 41,551 | 83,010 | 282 |
| relock | 14,799 | 4,557 | 0 | 72,462 | 144,792 | 1,359 |
| commit_midrun | 25,707 | 8,203 | 0 | 38,851 | 77,658 | 169 |
| lock_drops_core | 8,197 | 2,114 | 0 | 178,474 | 355,488 | 10,325 |
| reset_crossings | 41,659 | 12,651 | 0 | 100,822 | 201,528 | 4,663 |
| runt_relock | 19,109 | 5,993 | 0 | 83,648 | 167,166 | 2,331 |
| unlocked_accepts | 23,191 | 6,674 | 0 | 57,668 | 115,248 | 7,715 |
| pin_stop | 22,518 | 7,129 | 0 | 72,751 | 145,290 | 387 |
| settings_readback | 23,167 | 7,347 | 0 | 36,751 | 73,458 | 84 |
| memories | 57,335 | 18,503 | 0 | 111,751 | 223,458 | 168 |

The captures are summed over the six sources. The phase check saw 3 phase errors in `runt_relock` and 21 and 54 gap ends in `reset_crossings` and `pin_stop`. The slip clear was compared in every tick of every source in each case.

Each check fired once and stopped its run on a copy of `8294130` with a deliberate break, built beside the RTL. The three broken lines are the same in `419e723`, which was not run broken:

| Break | Case | First report |
|---|---|---|
| `take_arrival` held low (the capture selection of a late source without the newest event) | phase_edges | `source[5].memory payload selected a tick ahead is 000, the capture selection gives 006` at 7.2 µs |
| marker left out of `phase_valid` | smoke | `crossing early phase terms differ: phase 1/1 valid 0/1` at 1.67 µs |
| clock presence left out of `slip_clear` | smoke | `source[0].link slip_clear is 0, the reset and clock presence give 1` at 1.82 µs |

On `419e723` the receive unit testbench passes 4 of 4 and `tests/unit/memories/run.sh` passes with 12 of 12 planted faults caught. `make lint` passes. The block RAM users' netlist comparison of `make prim-test` failed on the new alignment memory inputs, which its harness left unconnected. Commit `94129cb` drives them from random bits, and the comparison then passes, also on `419e723`.

## Not run

- The whole image at either grade, so the -0.98, -0.57, -0.21 and -0.13 ns paths have not been timed again.
- The harness at grade 8, seeds 3 and 4, and the other top-level cases.
- The rest of `make prim-test`.
- `make test`.

The valid bit still goes through the boundary multiplexer, the bunch-ID compare and the capture valid term in the capture tick. It was the worst core path of the harness on seed 2 of `8294130` and had +0.07 ns on seed 1 of `cb67679` at grade 7.
