# doline-l0du

Level-0 trigger decision unit for an LFE5U-85F in CABGA756. The unit receives the candidates of six source boards on 22 LVDS lanes at 480 Mb/s, decides every 40 MHz bunch crossing through 80 programmable conditions and 32 prescaled channels, and sends a 16-bit decision on two LVDS lanes ten crossings after the crossing's first input bit. The frame path to Gigabit Ethernet through an SDRAM buffer is specified but not built yet.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | source frames, alignment, checks, fields, conditions, channels, prescalers, decision word, latency, configuration, frames, packets, register map, clocks and resets, clock crossings, test-case files |
| `doc/interface.rst` | every port and register as seen from outside, and the outcome wherever requests meet |
| `doc/io_budget.rst` | link, output, SDRAM, RGMII and register bus timing budgets, relock budget |
| `doc/design_review.rst` | review findings with their failing case, fix and covering test |
| `runs/` | records of the place-and-route and timing runs |

## Test command

```
bash .ci/run
```

`.ci/run` checks for the tools (installing the Debian packages if one is missing), installs pytest and runs `make test`, which runs `scripts/ci_checks.sh`. It prints one line per check and ends with `N passed, M failed`.

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make constraints-check` | every port has a pin, an I/O standard and a legal bank, every clock a frequency |
| `make flow-test` | constraint checker on its planted faults, pin plan against the device database |
| `make model-test` | unit tests of the bit-exact model, with a mutation check |
| `make prim-test` | primitive simulation models in Icarus and Verilator |
| `make unit-test` | unit testbenches of the control, receive and output blocks |
| `make unit-test-decision` | unit testbench of the decision path (outside CI) |
| `make tb-selftest` | top-level testbench against a loopback top, including planted faults |
| `make tb-verilator CASE=name` | top-level testbench on the RTL for `tests/cases/name.json` |
| `make tb-icarus CASE=name` | four-state run in Icarus |
| `make synth`, `make pack` | yosys synthesis and nextpnr packing for the device |
| `make netlist-smoke` | short case on the synthesized netlist |
| `make mutation-test` | planted faults of `tests/faults/faults.csv`, each must be caught |
| `make pnr SEED=n` | full place and route at grade 8, report, placement picture and bitstream |
| `make release` | place and route on four seeds side by side with a summary |
| `make ooc` | out-of-context timing of the decision and receive units |

Place and route and the out-of-context runs are outside CI. `build/` may be a link to a cache folder, and every stage is redone when the content of its inputs changes.

## State

Figures below come from commit `c357e0d` unless stated otherwise.

| Unit | State |
|---|---|
| Link receivers (6 sources, 22 lanes) with CRC, lock, bunch-ID check | built, unit and top-level tested |
| Alignment delay (0 to 255 crossings) | built |
| Injection and spy memories | not built |
| Muon sort, preparation, 16 compound generators | built |
| 80 conditions, 32-channel matrix, 32 prescalers, decision word | built |
| Decision output lanes | built |
| Register bus, shadow registers, commit, bunch counter | built |
| Rate counters | not built (model only) |
| Frame builder, derandomizer, SDRAM controller, Ethernet MAC | not built (model only) |
| Clock-loss monitor on the oscillator and PLL reset | not built |
| Grade-7 image | not built |

Top-level testbench on the RTL (Verilator):

| Case | Decisions compared | Mismatches | Latency |
|---|---|---|---|
| smoke | 5,420 | 0 | 246,666 ps for a calorimeter 3,333 ps late, so 250,000 ps at nominal phase |
| commit_midrun | 8,444 | 0 | 249,999 ps |
| errors | 4,173 | 0 | 249,999 ps |
| core_reset | 3,791 | 0 | 249,999 ps before and after the reset |
| relock (two crossing-clock stops) | 4,798 | 0 | 249,999 ps before and after each relock |
| netlist_smoke, on the synthesized netlist | 720 | 0 | 250,000 ps |

The 1 ps below 250,000 ps is the rounding of the testbench's 120 MHz grid. A four-state Icarus run of `netlist_smoke` on the RTL shows no unknown level on any output after reset. Every case also checks the CRC of every word, its first-bit time within 500 ps and the register reads listed in the case. Three planted faults (two in the control RTL, one in the constraints) are each caught.

Implementation at grade 8:

| Figure | Value | Source |
|---|---|---|
| LUT4 equivalents, whole image | 38,640 (35,002 LUT4 and 1,819 CCU2C) | `make synth` |
| Flip-flops | 38,656, of which 8,852 are shadow registers | `make synth` |
| Block RAMs | 10 of 208 | `make synth` |
| Receive path out of context | core 171 to 184 MHz against 160, sources 251 MHz and up against 240, four seeds | `runs/ooc-receive` |
| Decision path out of context | 152 and 162 MHz against 160 on a working revision | `runs/ooc-decision` |
| Whole image | placed but not routed, see the known issues | `runs/full-grade8-seed1` |

## Known issues

Each item gives its reason. Nothing here is waived.

1. **The whole image does not route yet.** Two runs of `make pnr` (seeds 1 and 2, static placer, router2) were stopped after about 80 minutes of routing with 7,900 and 11,600 wires still overused, and the overuse was rising again. The placer's own timing estimate was 69 MHz for the core clock against 120 MHz, and 98 to 218 MHz for the source clocks against 240 MHz. No Fmax, slack or hold figure of the routed image exists. The likely causes, not yet confirmed from a report, are the 240 slice nets of the condition crossbar that each reach 80 conditions, and the 8,400 shadow bits that run from the register block to the staged copies in the decision path. See `runs/full-grade8-seed1/record.md`.
2. **The decision path does not yet meet 160 MHz out of context on every seed, and the committed revision was not timed.** On working revisions, the condition array, compound generators and channel matrix each met 160 MHz alone on three seeds, and the whole decision path reached 152 and 162 MHz on two seeds of a later revision (`runs/ooc-decision`).
3. **Not built:** injection and spy memories, rate counters, crossing ring and frame builder, derandomizer, SDRAM controller, Ethernet MAC and PHY interface, the clock-loss monitor on the oscillator with the PLL reset, and the two oscillator PLLs. Their ports are at the top level and idle (SDRAM deselected, PHY held in reset). The throttle follows the core reset only. The model covers frames, packets and rate counters.
4. **Grade 7 is not built or run,** and the 80 MHz decision clock with its tick phase is not designed.
5. **Release runs not done:** four seeds, 90% line coverage, and the stated rates in full-length Verilator runs.
6. **The frame path tests are not run** because the frame path is not built. `frames.txt` and `rates.txt` are generated but not compared.
7. **The settings reload after a core reset samples the shadow registers without the commit freeze.** A shadow write in the same tick as the reload can be loaded half done. Software should not write shadow registers while the core is out of reset and decisions are still invalid.
8. **The output word phase rests on an unchecked skew.** The decision output assumes that the divided output clock lags the core clock by no more than about 2 ns at a shared edge. nextpnr does not report clock insertion delays, so this is unproven.
9. **The 36-bit block RAM read order differs between yosys and nextpnr.** No memory in the design reads 36 bits, so this does not matter now, and it stays out of the design until checked on hardware.
10. **Data-sheet figures are partly second-hand.** The IDDRX1F rating of 500 Mb/s and the PLL lock time of 15 ms in the input and output timing budget were read in notes that quote the data sheet, and are marked there.
11. **The crossing-clock phase recovery window is not checked on the routed image.** The routed delay from the crossing-clock pin to its sample flop must stay within the window of the clock crossings table, which needs a routed image.
12. **The decision path unit testbench runs outside CI** (`make unit-test-decision`), because Icarus takes about seven minutes to elaborate it. It passed 2,994 crossings at three slices on commit `c357e0d`. The two-slice and 88-condition variants were not run on this commit.
13. **Lane termination** has no on-die support in this nextpnr, so the board needs external 100 ohm termination on every LVDS input.
14. **The top-level testbench does not sweep the arrival phase across the window edges.** The cases use offsets of -0.6 to +0.5 ticks, and the receive path unit test covers the window edges.
15. **Repeated code.** The DP16KD and PDPW16KD simulation models share about 70 lines, and the model's field code and the independent oracle of its unit tests have the same shape by design.
16. **The forwarded decision clock is not gated.** The specification says it stops while the crossing PLL is unlocked, and the testbench's PLL model stops its outputs then, but the RTL drives the clock cell with a fixed pattern. Silicon whose PLL keeps running while unlocked would send a running clock with all-zero lanes, which the supervisor still sees as invalid through the lane CRC.
17. **Commits must be more than five crossings apart,** because the decision path switches each stage when the commit crossing reaches it. One commit per orbit, as the specification allows, meets this.
18. **The main synthesis does not use the multiplexer cover of the out-of-context flow** (`muxcover` with `flow/ooc/mux_map.v` before `abc9`, see `flow/ooc/Makefile`). With it a 40-to-1 selector bit costs 23 LUT4 instead of 35, so the crossbar in the main image is about 5,800 LUT4 larger than it needs to be.
