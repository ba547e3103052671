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

Release 1.0 is commit `b2a15b7`. It meets grade 8 with no margin and does not meet grade 7. Main holds the pipelined approach to grade 7 (Grade-7 image, section Pipelined approach), whose third and last attempt is `9d736a6`. Its three attempts did not meet grade 7, and the last one misses grade 8 as well, through two of its own changes (run record `release-9d736a6`), so main meets neither grade and release 1.0 stays the release.

| Item | Result | Commit or run |
|---|---|---|
| Grade 8, `make release` | seeds 1 (committed) and 2 meet every clock, hold included, and pass the crossing check, at 120.24 and 120.11 MHz (+0.02 and +0.01 ns) | `b2a15b7`, run record `release-b2a15b7` |
| Grade 7, `make release GRADE=7` | not met, best core clock 107.37 MHz against 120 | `cb67679`, run record `release-cb67679` |
| Pipelined approach, attempt 1 | grade-8 seed 4 at 118.62 MHz, grade-7 seed 4 at 94.41 MHz, six seeds stopped in router1 | `f9edfc1`, run record `release-f9edfc1` |
| Attempt 2 | grade 8: seed 3 meets every clock at 121.82 MHz, seeds 1, 2 and 4 miss (119.57 MHz, clk_tx 124.77 MHz, 117.41 MHz); grade 7: 98.15 to 110.27 MHz | `47ac25a`, run record `release-47ac25a` |
| Attempt 3 | no seed meets the core clock on either grade: grade 8 at 72.80 to 95.32 MHz, grade 7 at 63.30 to 83.58 MHz, from the new bunch-ID look-ahead and the stray-flop step | `9d736a6`, run record `release-9d736a6` |
| Synthesis | 43,565 LUT4 equivalents (38,389 LUT4 and 2,588 CCU2C), 46,964 flip-flops, 105 block RAMs | `9d736a6` |
| CI, `bash .ci/run` | 100 checks passed, none failed, in about 39 minutes in a clean clone beside eight place-and-route runs | `9d736a6` |
| Top-level cases | all 38 cases of CI with 0 decision mismatches | `91a10c0` one by one, `9d736a6` in CI |
| Line coverage | 2,854 of 2,873 lines (99.3%) against 90% | `9d736a6` |
| Full-length runs | 10 ms at 1 MHz of accepts (1,387,258 checks), a 5.12 ms PAUSE (873,104), the SDRAM watermark and a relock with the 15 ms lock time, 0 failures | `9d736a6` |
| Murphi models | 520,056, 26,880 and 51,776 states, no error | `9d736a6` |

Older figures stay in their run records.

## Known issues

Each item gives its reason. Nothing here is waived.

1. **Grade 8 is met by release 1.0 only, with no margin.** Release 1.0 meets grade 8 with +0.02 and +0.01 ns on seeds 1 and 2 of `b2a15b7` (`release-b2a15b7`). Main does not: the second attempt of the pipelined approach met every clock on grade-8 seed 3 only, missing seed 1 by 0.03 ns on the calorimeter source's capture valid bit (`release-47ac25a`), and the third attempt reached 95.32 MHz at best (`release-9d736a6`). Its two causes are a look-ahead that compares with the next expected bunch ID, formed from the bunch counter's adoption term across the die, and `flow/place_stray_flops.py`, which pulls apart logic cones that the placer had kept together. Neither is undone on main. No floorplan region constrains the decision path or the readout, since the band of `281bd87` and the regions of `DECISION_REGIONS=1` legalise on some seeds only (`floorplan-regions`).
2. **Some units miss a third of margin out of context.** At `--speed 7` the decision path reaches 139.57 and 147.47 MHz against 160 (`ooc-decision-rebalanced`), the readout harness 150.94 and 151.81 MHz on the core clock and the transmit clock 153.56 and 153.42 MHz against 167 (`ooc-readout-grade7-pipelined`). The receive harness misses the pile-up clock on some seeds through a placement that the image's deserializer bands avoid (`ooc-receive-lookahead`).
3. **Grade 7 is not met.** Three attempts of the first structure reached 107.37 MHz at best (seed 1 of `cb67679`), and three of the pipelined approach, which registers paths without a latency bound and forms control terms a tick ahead (Grade-7 image, section Pipelined approach), reached 94.41 MHz on `f9edfc1`, 110.27 MHz on `47ac25a` (memory clock met on all seeds) and 83.58 MHz on `9d736a6`. On `47ac25a` the remaining paths were the capture valid bit, flops the legaliser left across the die, the overflow adder into the owed flag, the apply term into the accept latency, the PAUSE residue and the core reset into the rate strobes (`release-47ac25a`). The bunch counter's wrap compare into a commit's prescaler reset (-0.13 ns) was not fixed. No attempt of this approach remains.
4. **Some checks are weaker than they look.** `lock_drops_core` passes with either the derandomizer write side or the frame commit outside the core run enable, the Ethernet unit testbench passes a packet FIFO read latency of three cycles, the control block testbench passes a freeze one tick short or up to two long, and nextpnr lists 44 receive paths into asynchronous clears without timing them (Verification, section Weak checks).
5. **The model and the RTL are not compared in two intervals:** where `COMMIT.pending` falls, because the flag crosses from the core clock, and the payload of an injecting source after a core reset, which the specification leaves undefined (Verification, section Intervals the model does not compare).
6. **Short simulations shorten three waits:** the SDRAM power-up (2,400 cycles instead of 24,000), the PLL reset (25 oscillator cycles instead of 25,000) and the PHY reset (500 cycles instead of 250,000). The netlist smoke test keeps the image values and checks no frames.
7. **The PLL is assumed to stop its outputs without runt pulses** on loss of lock or reset, because the frame builder and the derandomizer write side are outside every reset. We found no statement of it, and the testbench drops a lock with its clock running only by forcing the model's LOCK.
8. **The output word phase rests on an unchecked lag.** The divided output clock must trail the core clock by less than 4.17 ns less 0.58 ns less the toggle's delay, and nextpnr gives the global networks and CLKDIVF no delay. The crossing check bounds the toggle's route at 2 ns, met with 1.17 to 1.49 ns on `b2a15b7` (Verification, section Output word phase).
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
20. **CI can take longer than the 20 minutes aimed at.** A clean clone of `40029df` passed in 755 s on an idle machine, and one of `9d736a6` in about 39 minutes beside eight place-and-route runs, of which the memories unit testbench in Icarus took 2,143 s. Which part of that testbench costs the time was not measured (Verification, section CI run time).
21. **Repeated code** between the readout modules, their testbenches and harnesses, among the DP16KD instances and the PLL instances, between the DP16KD and PDPW16KD models, in the deserializer's CRC-8 step, and in the site search that `flow/place_stray_flops.py` shares with `flow/place_crossing_flops.py`, left as run on the last release commit (Verification, section Repeated code).
22. **Settings-chain covers not all built.** No case resets the bunch counter before the reload after a crossing-clock stop, no assertion checks each stage's copy edge, no post-placement check bounds the longest chain link, and no case cuts a core register access or a 16-bit setting write with a bus reset (Verification, section Settings-chain covers).
23. **The tick counter check leaves out one tick,** after a crossing marker off phase 0, where the local counters lag the crossing block by two ticks until the core reset. `runt_relock` reaches it.
24. **Look-ahead checks leave gaps.** `lookahead_commits` misses a condition select loaded one crossing late at the first commit after a core reset and after a relock, for a reason not found, and the reload's own apply crossing is not compared. `alignment_delays` compares injected crossings only where all 32 loaded rows apply. The transmit timeout, the PHY address and the rate window are taken a cycle earlier, and their checks skip the cycle after a change. The frame builder's late stale count after a mark and its owed flag after a spill are never exercised (Verification, section Early-term checks). A memory window access is answered 7 ticks after its strobe instead of 4, so a window write can land up to two ticks after an apply that sets `SRC_CONFIG.inject`, and a closed rate window is readable 69 ticks after its closing crossing instead of 68. The accept queue's head register can hold stale data if a loss of lock misaligns the tick phase, and the decision unit testbench lost its two-slice variant with the RTL that it tested.
25. **Settings-chain timing misses on grade 7.** On grade-7 seed 2 of `281bd87` the core reset reached the enable tree 1.01 ns late. Since `47ac25a` the last level takes the reset from a register per branch, so a shift step already at level 2 when a reset begins still completes, which the whole reload after every reset overwrites. No placement step puts a chain position beside its active bit.
