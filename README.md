# doline-l0du

Level-0 trigger decision unit for an LFE5U-85F in CABGA756. The unit receives the candidates of six source boards on 22 LVDS lanes at 480 Mb/s, decides every 40 MHz bunch crossing through 80 programmable conditions and 32 prescaled channels, and sends a 16-bit decision on two LVDS lanes ten crossings after the crossing's first input bit. For every accepted crossing a 64-byte frame goes through a derandomizer and a 64 MiB SDRAM buffer to Gigabit Ethernet over RGMII, sixteen frames to a UDP packet.

Every unit of the requirements' table is built at full size and tested in a unit testbench and in the top-level testbench. The RTL has no grade parameter. Both images run the decision path on the 120 MHz core clock in 17 stages since commit `dcda0a7`, and the grade-7 image is the grade-8 netlist placed and routed with `--speed 7`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | specification, register map and case-file format |
| `doc/interface.rst` | ports and registers as seen from outside |
| `doc/io_budget.rst` | I/O timing budget |
| `doc/pins.rst` | pin and bank plan, written by `scripts/pin_doc.py` |
| `doc/clocks.rst` | clock and reset plan |
| `doc/floorplan.rst` | floorplan and placement steps |
| `doc/readout.rst` | readout design and its Murphi check |
| `doc/grade7.rst` | grade-7 image and its closure attempts |
| `doc/verification.rst` | testbenches, top-level cases, longer runs, CI run time, open points in detail |
| `doc/coverage.rst` | line coverage |
| `doc/faults.rst` | planted faults and their results |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `runs/` | one record per place-and-route or timing run |

## Build and test

```
bash .ci/run
```

`.ci/run` checks for the tools (installing the Debian packages if one is missing), installs pytest and runs `make test`, which runs `scripts/ci_checks.sh`. It prints one line per check and ends with `N passed, M failed`. `build/` may be a link to a cache folder, and every stage is redone when the content of its inputs changes.

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of the whole RTL, width warnings included |
| `make constraints-check` | pins, I/O standards, banks and clock frequencies of the LPF |
| `make flow-test` | flow scripts on planted faults and handwritten inputs |
| `make model-test` | unit tests of the bit-exact model, with a mutation check |
| `make prim-test` | primitive models, the refusal of a 36-bit block RAM read, memory netlists against their RTL |
| `make unit-test` | unit testbenches, one script per block |
| `make tb-selftest` | top-level testbench against a loopback top |
| `make tb-verilator CASE=name` | top-level testbench on `tests/cases/name.json` (`tb-icarus` for four-state Icarus) |
| `make synth`, `make pack` | yosys synthesis and nextpnr packing, one netlist for both grades, with a check of the input delays and I/O-cell registers |
| `make netlist-smoke` | short case on the synthesized netlist |
| `make mutation-test` | planted faults of `tests/faults/faults.csv` |
| `make equivalence` | yosys proof that the bunch counter and frame mover of `663e891` match their previous form in every cycle (outside CI) |
| `make coverage`, `make full-length`, `make model`, `make unit-test-decision`, `make unit-test-control-icarus` | line coverage, full-length runs, Murphi models and the slow unit testbenches (outside CI) |
| `make pnr SEED=n` | place and route at grade 8 (`GRADE=7` for grade 7), report, bitstream and crossing check |
| `make crossing-check SEED=n` | every clock crossing of a routed seed against its bound |
| `make release` | place and route on four seeds without `--timing-allow-fail`, with a summary |
| `make ooc` | out-of-context timing of the decision, receive and readout units |

`ROUTER`, `PNR_THREADS`, `PNR_SETTINGS`, `PNR_PLACEMENT`, `DECISION_BAND` and `TIMING_DRIVEN` of the Makefile select the router and its settings, a saved placement, the decision band and timing weights. Place and route and the out-of-context runs are outside CI.

## State

Release 1.0 is commit `b2a15b7`. It meets grade 8 with no margin and does not meet grade 7. Main holds the pipelined approach to grade 7 (Grade-7 image, section Pipelined approach), whose three attempts ended at `9d736a6` without grade 7. Since `7a993cb` main also takes the decision valid bit's readiness with its frame, counts crossing k after a core reset as k, shows `STATUS.throttle` at all times, builds the source lanes and RGMII receive inputs with the SCLK_CENTERED input delay, gives the frame builder's kept state a core reset synchronized on assertion, puts the timing-line and register-bus registers into their I/O cells and names the endpoints of the PLL lock exceptions. Since `663e891` the bunch counter's adoption and the frame mover's read request are rewritten for timing, in forms proved equal to the earlier ones, and since `5f7bb8a` and `eadd289` the flow moves far register copies, isolated flops and the crossing samplers before routing. The layout of `eadd289` (run record `release-eadd289`) meets grade 8 on the committed seed 1 and on seeds 3 and 4, every clock, hold, the crossing check and the I/O-cell check, while seed 2 had not finished routing. Grade 7 is not met. The coverage and full-length figures come from `021ab69`, whose RTL differs from main only in the bunch counter's armed register, proved equal.

| Item | Result | Commit or run |
|---|---|---|
| Grade 8, `make release` | met on seeds 1 (committed), 3 and 4: every clock, core clock at 132.10, 122.71 and 126.61 MHz (+0.76, +0.18 and +0.44 ns), 0 hold violations, crossing check and I/O-cell check passed; seed 2 still routing after 7,000 s, not reported | `eadd289`, `release-eadd289` |
| Grade 8, release 1.0 | seeds 1 (committed) and 2 meet every clock at 120.24 and 120.11 MHz (+0.02 and +0.01 ns) | `b2a15b7`, `release-b2a15b7` |
| Grade 7, `make release GRADE=7` | not met, best core clock 110.27 MHz on seed 2 of attempt 2 of the pipelined approach, 107.37 MHz before it; 107.15 MHz on seed 1 of `a6e29fb` and 100.61 MHz on seed 2; 105.64 MHz on seed 1 of `eadd289` | `47ac25a`, `release-47ac25a`; `cb67679`; `release-a6e29fb`; `release-eadd289` |
| Synthesis | 43,828 LUT4 equivalents (38,656 LUT4 and 2,586 CCU2C), 47,057 flip-flops, 105 block RAMs | `eadd289` |
| CI, `bash .ci/run` | 112 checks passed, none failed, in 25 minutes at the lowest priority beside three place-and-route runs | `e742dea` |
| Top-level cases | all 44 cases of CI with 0 decision mismatches in the CI run | `89e79fe` |
| Netlist smoke test | 478 decisions compared, 0 mismatches | netlist of `89e79fe` |
| Line coverage | 2,880 of 2,899 lines (99.3%) against 90% | RTL of `021ab69` |
| Full-length runs (`make full-length`) | 10 ms at 1 MHz of accepts (1,387,256 checks), a 5.12 ms PAUSE (873,102), a relock with the 15 ms lock time (19,255), a transmit timeout set after 66 ms of uptime (57,590), the SDRAM watermark run (209,202,796), 0 failures | RTL of `021ab69` |
| Murphi models (`make model`) | 520,056, 26,880 and 51,776 states, no error | `876f137` |
| Equivalence of the timing rewrites (`make equivalence`) | bunch counter and frame mover of `eadd289` proved equal to `62c01e9` in every cycle | `eadd289` |
| Later change (88 conditions, 35 channels) | specified and reviewed (Later change, 88 conditions and 35 channels; review rows R90 to R96), not built | `f5e2e07` |

Older figures stay in their run records.

## Known issues

Each item gives its reason. Nothing here is waived.

1. **One grade-8 seed of main is not reported, and the margins are small.** On `eadd289` the committed seed 1 and seeds 3 and 4 meet every clock with +0.76, +0.18 and +0.44 ns on the core clock, but seed 2 was still in the router when the figures were taken, with about 119,000 overused arcs after 7,000 s, so `make release` wrote no summary of its own and we ran `scripts/release_summary.py` on seeds 1, 3 and 4 by hand (`release-eadd289`). On `5f7bb8a` seeds 3 and 4 missed the core clock at 117.11 and 113.38 MHz, and seed 2 met every clock but missed the word-probe row of the crossing check by 0.69 ns (`release-5f7bb8a`). The frame builder's overflow adder into the compare of `late_full` is the worst core path of seed 1 and missed by 0.21 ns on seed 3 of `5f7bb8a`. The `bcr_in` register sits in its I/O cell on the top edge, about 4 ns of route from the bunch counter, and its error compare is not registered ahead. A placement region for the memory domain next to the SDRAM pins is not built.
2. **Some units miss a third of margin out of context.** At `--speed 7` the decision path reaches 139.57 and 147.47 MHz against 160 (`ooc-decision-rebalanced`), the readout harness 150.94 and 151.81 MHz on the core clock and the transmit clock 153.56 and 153.42 MHz against 167 (`ooc-readout-grade7-pipelined`). The receive harness misses the pile-up clock on some seeds through a placement that the image's deserializer bands avoid (`ooc-receive-lookahead`).
3. **Grade 7 is not met.** Three attempts of the first structure reached 107.37 MHz at best (seed 1 of `cb67679`), and three of the pipelined approach (Grade-7 image, section Pipelined approach) reached 94.41 MHz on `f9edfc1`, 110.27 MHz on `47ac25a` (memory clock met on all seeds) and 83.58 MHz on `9d736a6`, whose grade-8 runs reached 118.62, 121.82 and 95.32 MHz. On `47ac25a` the remaining paths were the capture valid bit, flops the legaliser left across the die, the overflow adder into the owed flag, the apply term into the accept latency, the PAUSE residue and the core reset into the rate strobes (`release-47ac25a`). The bunch counter's wrap compare into a commit's prescaler reset (-0.13 ns) was not fixed. No attempt of this approach remains. On `a6e29fb` grade-7 seed 1 reached 107.15 MHz on the core clock and 104.20 MHz on clk_mem, and seed 2 100.61 MHz with clk_mem and clk_tx missed as well (`release-a6e29fb`). On `eadd289` grade-7 seed 1 reached 105.64 MHz on a core path that crosses the die twice between the injection setting and source 0's link, and seed 2 had not finished routing (`release-eadd289`).
4. **Some checks are weaker than they look.** `lock_drops_core` passes with either the derandomizer write side or the frame commit outside the core run enable, the Ethernet unit testbench passes a packet FIFO read latency of three cycles, the control block testbench passes a freeze one tick short or up to two long, and nextpnr lists 44 receive paths into asynchronous clears without timing them (Verification, section Weak checks). The case generator accepts source shifts of 11 crossings or more, which the testbench cannot feed, and `COMMIT_ORBIT` after an adoption in an apply crossing is checked by model tests only. The crossing check matches a PLL lock exception by the endpoint cell, not its pin, so a lock wired into the data input of a waived cell would pass. The transmit timeout commit fails before its mend only in `eth_timeout_uptime`, which runs for about an hour with `make full-length`, because the compare disagrees only past 2^16 microseconds of uptime. Several early-term checks of the testbench build compare in cycles whose result is not used (in `crossing_clock.v`, `frame_builder.v`, `link_checker.v`, `sdram_controller.v`, `frame_mover.v`, `pause_receiver.v` and `packet_transmitter.v`); none has fired. The testbench checks the setting of each input delay, but the DELAYG model passes data without delay, so no simulation shows the delay itself.
5. **The model and the RTL are not compared in three intervals:** where `COMMIT.pending` falls, because the flag crosses from the core clock, the payload of an injecting source after a core reset, which the specification leaves undefined (Verification, section Intervals the model does not compare), and `STATUS` bit 0 during a crossing-clock stop, where the model keeps the PLL locked and reads 1 while the RTL reads 0. Case `reload_freeze` reads `STATUS` during a stop with that bit masked.
6. **Short simulations shorten three waits:** the SDRAM power-up (2,400 cycles instead of 24,000), the PLL reset (25 oscillator cycles instead of 25,000) and the PHY reset (500 cycles instead of 250,000). The netlist smoke test keeps the image values and checks no frames.
7. **The PLL is assumed to stop its outputs without runt pulses** on loss of lock or reset, because the frame builder and the derandomizer write side are outside every reset. We found no statement of it, and the testbench drops a lock with its clock running only by forcing the model's LOCK.
8. **The output word phase rests on an unchecked lag.** The divided output clock must trail the core clock by less than 4.17 ns less 0.58 ns less the toggle's delay, and nextpnr gives the global networks and CLKDIVF no delay (Verification, section Output word phase).
9. **No block RAM port is wider than 18 bits,** because yosys 0.69 and nextpnr-0.11.1 read the halves of a 36-bit port from opposite pins. `make synth` fails on a wider port and `make prim-test` compares the memory netlists with their RTL. Nothing was checked on hardware (Verification, section Block RAM read order).
10. **Data-sheet figures are partly second-hand.** The IDDRX1F rating of 500 Mb/s, the PLL lock time of 15 ms and the SDRAM command timings were read in documents of similar parts and are marked as assumed in the I/O timing budget.
11. **The crossing-clock phase recovery window rests on two unconfirmed figures,** nextpnr's fixed 0.25 ns from the pin to the PLL and a PLL without static phase offset. The measured sample sits 0.33 to 0.43 ns from its pin against ±1.5 ns (`release-cb67679`, `crossing-check-grade8`).
12. **The decision path unit testbench runs outside CI** (`make unit-test-decision`), because Icarus takes about seven minutes to elaborate each of its variants.
13. **Lane termination** has no on-die support in this nextpnr, so the board needs external 100 ohm termination on every LVDS input.
14. **The capture window is off centre by about 0.38 ticks towards late.** The early edge keeps about 1 ns beyond the guaranteed tick on `bfbf27b`, and the edges are not checked in CI (Verification, section Capture window).
15. **A commit waits for the load and an orbit start,** 182 crossings or more after its request, so `COMMIT.pending` stays at 1 for 4.74 to 93.9 µs. `commit_orbit_end` leaves out requests 180 to 193 crossings before an orbit start (Verification, section Commit timing).
16. **`COMMIT.pending` falls at a point that the bus cannot see exactly,** 9.5 to 12.3 crossings after an apply, so compared accesses are kept clear of it and that fall is not timed (Verification, section Fall of COMMIT.pending).
17. **The deserializer bands depend on the pin plan.** `flow/receive_regions.py` fails if a source is not on a side bank.
18. **Our timing listing is checked only against nextpnr's worst path.** `scripts/timing_paths.py` reproduces the worst slack of each routed run, and its other endpoints were not compared with another timer.
19. **A transmit reset in mid-packet ends the packet on TX_ER,** so the frame check sequence drops it. `eth_commit_wire` fails if the readout latency moves by more than about 150 ns (Verification, section Transmit reset in mid-packet).
20. **CI can take longer than the 20 minutes aimed at.** A clean clone of `40029df` passed in 755 s on an idle machine, one of `89e79fe` in 40 minutes at the lowest priority beside six place-and-route runs, and one of `e742dea` in 25 minutes beside three, with the memories unit testbench at 663 s and the readout core testbench at 574 s. Since `021ab69` the memories unit testbench runs its simulations side by side (1,495 s in the run of `89e79fe`, against 3,554 s one after the other on `5f7bb8a`) (Verification, section CI run time).
21. **Repeated code** between the readout modules, their testbenches and harnesses, among the DP16KD instances and the PLL instances, between the DP16KD and PDPW16KD models, in the deserializer's CRC-8 step, and in the site search that `flow/place_stray_flops.py` shares with `flow/place_crossing_flops.py` (Verification, section Repeated code).
22. **Settings-chain covers not all built.** No case resets the bunch counter before the reload after a crossing-clock stop, no assertion checks each stage's copy edge, no post-placement check bounds the longest chain link, and no case cuts a core register access or a 16-bit setting write with a bus reset (Verification, section Settings-chain covers).
23. **The tick counter check leaves out one tick,** after a crossing marker off phase 0, where the local counters lag the crossing block by two ticks until the core reset. `runt_relock` reaches it.
24. **Look-ahead checks leave gaps.** `lookahead_commits` misses a select loaded one crossing late at the first commit after a reset or relock, for a reason not found, and does not compare the reload's own apply crossing. `alignment_delays` compares injected crossings only where all 32 loaded rows apply. The transmit timeout, the PHY address and the rate window are taken a cycle earlier, and their checks skip the cycle after a change. The frame builder's late stale count after a mark and its owed flag after a spill are never exercised (Verification, section Early-term checks). A memory window write can land up to two ticks after an apply that sets `SRC_CONFIG.inject`, a closed rate window is readable one tick late, the accept queue's head register can hold stale data after a misaligned loss of lock, and the decision unit testbench lost its two-slice variant.
25. **Settings-chain timing misses on grade 7.** On grade-7 seed 2 of `281bd87` the core reset reached the enable tree 1.01 ns late. Since `47ac25a` the last level takes the reset from a register per branch, so a shift step already at level 2 when a reset begins still completes, which the whole reload after every reset overwrites. No placement step puts a chain position beside its active bit.
26. **The later change is specified, not built.** The change specification (Later change, 88 conditions and 35 channels) fixes the register map, the 610-word settings image, the commit rule of k + 210 crossings, the frame and decision word, and the 123 rate counters on three lanes, and its review rows R90 to R96 are carried into it. The RTL, model, testbench and cases at 88 conditions and 35 channels, their synthesis and their closure runs do not exist yet.
27. **The `bus_ad` output enable is a fabric register,** because nextpnr-ecp5 did not pack it into the I/O cells, and it reaches each pad through a LUT that nextpnr inserts. The I/O timing budget gives its path without that LUT and its routing, and no run bounds them (review row R98).
