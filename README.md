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
| `make synth`, `make pack` | yosys synthesis and nextpnr packing, one netlist for both grades |
| `make netlist-smoke` | short case on the synthesized netlist |
| `make mutation-test` | planted faults of `tests/faults/faults.csv` |
| `make coverage`, `make full-length`, `make model`, `make unit-test-decision`, `make unit-test-control-icarus` | line coverage, full-length runs, Murphi models and the slow unit testbenches (outside CI) |
| `make pnr SEED=n` | place and route at grade 8 (`GRADE=7` for grade 7), report, bitstream and crossing check |
| `make crossing-check SEED=n` | every clock crossing of a routed seed against its bound |
| `make release` | place and route on four seeds without `--timing-allow-fail`, with a summary |
| `make ooc` | out-of-context timing of the decision, receive and readout units |

`ROUTER`, `PNR_THREADS`, `PNR_SETTINGS`, `PNR_PLACEMENT`, `DECISION_BAND` and `TIMING_DRIVEN` of the Makefile select the router and its settings, a saved placement, the decision band and timing weights. Place and route and the out-of-context runs are outside CI.

## State

Release 1.0 is commit `b2a15b7`. It meets grade 8 with no margin and does not meet grade 7. The RTL on main since `f9edfc1` holds the first attempt of a pipelined approach to grade 7, which is not yet closed on either grade (run record `release-f9edfc1`), so release 1.0 stays the release.

| Item | Result | Commit or run |
|---|---|---|
| Grade 8, `make release` | seeds 1 (committed) and 2 meet every clock, hold included, and pass the crossing check, with the core clock at 120.24 and 120.11 MHz against 120 (+0.02 and +0.01 ns) | `b2a15b7`, run record `release-b2a15b7` |
| Grade 7, `make release GRADE=7` | not met, best core clock 107.37 MHz against 120 after three attempts | `cb67679`, run record `release-cb67679` |
| Pipelined approach, attempt 1 | grade-8 seed 4 at 118.62 MHz (fails by 0.10 ns on three condition compares), grade-7 seed 4 at 94.41 MHz with the memory clock met at 123.67 MHz, the other six seeds stopped in router1 after about 6,700 s | `f9edfc1`, run record `release-f9edfc1` |
| Utilization | 44,249 TRELLIS_COMB (52.9%), 45,761 TRELLIS_FF (54.7%), 105 of 208 DP16KD, 3 of 4 EHXPLLL | `b2a15b7`, run record `release-b2a15b7` |
| Synthesis | 42,232 LUT4 equivalents (37,068 LUT4 and 2,582 CCU2C), 45,761 flip-flops, 105 block RAMs | `cb67679` |
| CI, `bash .ci/run` | 100 checks passed, none failed, in about 27 minutes in a clean clone beside eight place-and-route runs | `8e9abf3` |
| Top-level cases | every case with 0 decision mismatches (Verification, section Cases), and `lookahead_commits`, `alignment_delays` and `arrival_edges` on `f9edfc1` | `cb67679`, `bus_reset_cuts` on `624dfc1` |
| Line coverage | 2,594 of 2,608 lines (99.5%) against 90% | `cb67679` |
| Full-length runs | 10 ms at 1 MHz of accepts, a 5.12 ms PAUSE, the SDRAM watermark and a relock with the 15 ms lock time, 0 failures | `cb67679` |
| Murphi models | 520,056, 26,880 and 51,776 states, no error | `cb67679` |

`b2a15b7` keeps the RTL of `cb67679`, so the simulation results of `cb67679` hold for the release. Older figures stay in their run records, from the first placement (`full-grade8-seed1`) on.

## Known issues

Each item gives its reason. Nothing here is waived.

1. **The grade-8 closure has no margin.** The RTL of `f9edfc1` missed the core clock by 0.10 ns on the one grade-8 seed that finished routing (`release-f9edfc1`), so main does not meet grade 8 at present. On the release runs of `b2a15b7` the core clock meets with +0.02 and +0.01 ns on seeds 1 and 2, seed 3 fails the lane group row of the crossing check by 0.05 ns, and seed 4 misses the core clock at 118.15 MHz (run record `release-b2a15b7`). The release criterion is met, but any change in the image can move the core clock below 120 MHz. The placer's core-clock estimate (77.81 to 83.97 MHz on these seeds) bounds nothing, and no floorplan region constrains the decision path or the readout. The band of `281bd87` and the regions of `DECISION_REGIONS=1` leave the static placer's strict legaliser to pull confined cells in by random tries, which ended on some seeds and not on others (`floorplan-regions`).
2. **Some units miss a third of margin out of context.** At `--speed 7` the rebalanced decision path reaches 139.57 and 147.47 MHz against 160 on `03bbb72` (grade 8: 162.81 and 167.34 MHz on `00a99ce`, `ooc-decision-rebalanced`), from the compound generator's adder into its result choice, the last condition slice and the decision OR. The readout harness reaches 150.94 and 151.81 MHz on the core clock and 156.49 MHz on the memory clock of seed 2, and the transmit clock 153.56 and 153.42 MHz against 167, from the queue level into the stale count, the derandomizer read without an output register, the expired-frame count and the MDIO command bit (`ooc-readout-grade7-pipelined`). The receive harness misses the pile-up clock on some seeds through a harness placement that the image's deserializer bands avoid (`ooc-receive`, `ooc-receive-lookahead`).
3. **Grade 7 is not met.** Three attempts of the first structure reached 107.37 MHz at best (seed 1 of `cb67679`, `release-cb67679`), after 98.97 MHz on `281bd87` and 98.71 MHz on `777f2d6`, with the memory clock missing on three of four seeds (110.47 to 118.29 MHz). The pipelined approach registers the paths without a latency bound and forms control terms a tick ahead (Grade-7 image, section Pipelined approach). Its first attempt, `f9edfc1`, routed one grade-7 seed, at 94.41 MHz on the core clock with the memory clock met, and the other seeds were stopped in router1. The compound generators grew by about 3,640 LUT4 and the bit-wise condition compare became the worst path of the one routed grade-8 seed (`release-f9edfc1`). Two attempts of this approach remain.
4. **Some checks are weaker than they look.** `lock_drops_core` passes with either the derandomizer write side or the frame commit outside the core run enable, the Ethernet unit testbench passes with a packet FIFO read latency of three cycles instead of two, and the control block testbench passes a freeze one tick short or one or two ticks long. In the receive path nextpnr lists 44 paths into asynchronous clears without timing them (Verification, section Weak checks).
5. **The model and the RTL are not compared in two intervals.** The bus may read either value of `COMMIT.pending` in the interval in which it falls, because the flag crosses from the core clock, so the case generator keeps compared accesses out of it. After a core reset an injecting source takes the row of a count that runs free, so the specification leaves that payload undefined (Verification, section Intervals the model does not compare).
6. **Short simulations shorten three waits.** The testbench builds with an SDRAM power-up wait of 2,400 cycles instead of 24,000, a PLL reset of 25 oscillator cycles instead of 25,000 and a PHY reset of 500 cycles instead of 250,000. The netlist smoke test keeps the image values and so checks no frames. The full-length runs use the image's power-up wait, and the full-length relock also the image's PLL reset.
7. **The PLL is assumed to stop its outputs without runt pulses** when it loses lock or is reset, because the frame builder and the derandomizer write side are kept outside every reset. This was not found in the material we had, and the testbench drops a PLL's lock with its clock running only by forcing the model's LOCK.
8. **The output word phase rests on an unchecked lag.** The divided output clock must trail the core clock by less than 4.17 ns less 0.58 ns less the word clock toggle's own delay, but nextpnr gives both global networks and CLKDIVF no delay, so the lag is not checked. The crossing check bounds the toggle's route at 2 ns, met with 1.17 to 1.49 ns on `b2a15b7` (`release-b2a15b7`, Verification, section Output word phase).
9. **No block RAM port is wider than 18 bits, because the 36-bit read order is not known.** yosys 0.69 and nextpnr-0.11.1 read the two halves of a 36-bit port from opposite output pins, so one of them is wrong on silicon. Since `333f7fe` the derandomizer, accept queue and alignment memories use 18-bit DP16KD ports, `make synth` fails on a wider port, and `make prim-test` compares the memory netlists with their RTL. Nothing was checked on hardware (Verification, section Block RAM read order).
10. **Data-sheet figures are partly second-hand.** The IDDRX1F rating of 500 Mb/s, the PLL lock time of 15 ms and the SDRAM command timings of the I/O timing budget were read in notes and data sheets of similar parts, and are marked there as assumed.
11. **The crossing-clock phase recovery window rests on two unconfirmed figures.** The crossing check measures the crossing-clock sample against its pin through the PLL, 0.43 ns against ±1.5 ns on grade-8 seed 3 of `cb67679` (`release-cb67679`), and 0.33 and 0.43 ns on seeds 1 and 2 of `61ddb5a` (`crossing-check-grade8`). It takes nextpnr's fixed 0.25 ns from the pin to the PLL input and a PLL without static phase offset, and neither is confirmed.
12. **The decision path unit testbench runs outside CI** (`make unit-test-decision`), because Icarus takes about seven minutes to elaborate each of its three variants.
13. **Lane termination** has no on-die support in this nextpnr, so the board needs external 100 ohm termination on every LVDS input.
14. **The capture window is off centre by about 0.38 ticks towards late.** On the RTL of `bfbf27b` the early edge keeps only 0.12 ticks (about 1 ns) beyond the tick that the specification guarantees, and the edges are not checked in CI (Verification, section Capture window).
15. **A commit waits for the load and an orbit start.** It applies at the first orbit start 181 crossings or more after its request, so `COMMIT.pending` stays at 1 for 4.71 to 93.9 µs. `commit_orbit_end` leaves out requests 179 to 192 crossings before an orbit start, where the generator cannot tell whether the orbit start is taken (Verification, section Commit timing).
16. **`COMMIT.pending` falls at a point that the bus cannot see exactly,** between 9.5 and 12.3 crossings after an apply. The case generator keeps compared accesses clear of it, and the fall after an apply is not timed (Verification, section Fall of COMMIT.pending).
17. **The deserializer bands depend on the pin plan.** `flow/receive_regions.py` confines each source's deserializer to a band 16 columns deep beside its pins and fails if a source is not on a side bank.
18. **Our own timing listing is checked only against nextpnr's worst path.** `scripts/timing_paths.py` reproduces nextpnr's worst slack of each routed run, but its other endpoints have not been compared with another timer.
19. **A transmit reset in mid-packet ends the packet with an error symbol.** The pins reset asynchronously, so a packet cut by a transmit PLL unlock ends on TX_ER and is dropped by its frame check sequence. `eth_commit_wire` fails if the readout latency moves by more than about 150 ns (Verification, section Transmit reset in mid-packet).
20. **CI can take longer than the 20 minutes aimed at.** A clean clone of `40029df` passed in 755 s on an idle machine. A clean clone of `8e9abf3` passed in about 27 minutes beside eight place-and-route runs, where the memories unit testbench alone took 1,580 s. It runs in Icarus, and its source memories became explicit DP16KD instances with thirteen planted faults in `f9edfc1`; which of these costs the time was not measured (Verification, section CI run time).
21. **Repeated code.** Port lists recur between the readout modules, their testbenches and harnesses, among the DP16KD instances (the source memories and the crossing ring since `f9edfc1`) and among the three PLL instances. The DP16KD and PDPW16KD models share about 70 lines, and the deserializer repeats the CRC-8 step of `frame_crc.v` (Verification, section Repeated code).
22. **Settings-chain covers not all built.** No case places a bunch-counter reset before the reload after a crossing-clock stop, no assertion checks the copy edge of each stage, and no post-placement check bounds the longest chain link. No case cuts a core register access or a 16-bit setting write with a bus reset (Verification, section Settings-chain covers).
23. **The tick counter check leaves out one tick.** After a crossing marker off phase 0 the local tick counters lag the crossing block by two ticks until the core reset restarts them, so the testbench does not compare them in that tick. `runt_relock` reaches it.
24. **Look-ahead checks leave gaps.** `lookahead_commits` misses a condition select loaded one crossing late at the first commit after a core reset and after a relock, for a reason not found, and the reload's own apply crossing is not compared. `alignment_delays` compares injected crossings only where all 32 loaded rows apply. The transmit timeout, the PHY address and the rate window are taken one cycle earlier than before, and their checks skip the cycle after a setting change. The accept queue's head register can hold stale data if a loss of lock misaligns the tick phase, as before. A memory window access is now answered 7 ticks after its strobe instead of 4, so a window write that meets a commit setting `SRC_CONFIG.inject` can land up to two ticks after the apply. The decision unit testbench lost its two-slice variant, which no longer exists in the RTL.
25. **Settings-chain timing misses on grade 7.** On `281bd87` every chain path met on the four grade-8 seeds, but on grade-7 seed 2 the core reset reaches the enable tree 1.01 ns late and the chain positions load the active settings with +0.29 ns (`release-281bd87`). No placement step puts a chain position beside its active bit.
