# doline-l0du

Level-0 trigger decision unit for an LFE5U-85F in CABGA756. The unit receives the candidates of six source boards on 22 LVDS lanes at 480 Mb/s, decides every 40 MHz bunch crossing through 80 programmable conditions and 32 prescaled channels, and sends a 16-bit decision on two LVDS lanes ten crossings after the crossing's first input bit. For every accepted crossing a 64-byte frame goes through a derandomizer and a 64 MiB SDRAM buffer to Gigabit Ethernet over RGMII, sixteen frames to a UDP packet.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | source frames, alignment, checks, fields, conditions, channels, prescalers, decision word, latency, configuration, rate counters, injection and spy, frames, packets, buffers and throttle, register map, clocks and resets, clock crossings, test-case files |
| `doc/interface.rst` | every port and register as seen from outside, and the outcome wherever requests meet |
| `doc/io_budget.rst` | link, output, SDRAM (with its command timings), RGMII and register bus timing budgets, relock budget |
| `doc/pins.rst` | pin and bank plan: every port with its pins, bank, I/O standard and function, bank VCCIO, clock pins, LVDS pairs and their termination, free pins (written by `scripts/pin_doc.py`, compared with the LPF in `make flow-test`) |
| `doc/clocks.rst` | clock and reset plan: clocks, PLL settings and networks, resets, crossings by kind, relock |
| `doc/floorplan.rst` | floorplan: deserializer bands, decision band, word clock probe, memory bands, what the placer decides, and the placement of the last routed grade-8 run |
| `doc/readout.rst` | readout design: crossing ring, accept queue, derandomizer, SDRAM frame mover, packet FIFO, MAC, PAUSE, throttle, clock-loss monitor, run enables, SDRAM access schedule and the Murphi check of the buffer protocol |
| `doc/grade7.rst` | grade-7 image: one netlist for both grades, why, and what the 80 MHz decision clock took with it |
| `doc/coverage.rst` | how line coverage is measured, what it leaves out, and what reaches the lines still uncovered |
| `doc/design_review.rst` | review findings with their failing case, fix and covering test |
| `doc/faults.rst` | planted faults: how rows are drawn, their checks and results |
| `runs/` | records of the place-and-route and timing runs |

## Test command

```
bash .ci/run
```

`.ci/run` checks for the tools (installing the Debian packages if one is missing), installs pytest and runs `make test`, which runs `scripts/ci_checks.sh`. It prints one line per check and ends with `N passed, M failed`.

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of the whole RTL for both grades, width warnings included |
| `make constraints-check` | every port has a pin, an I/O standard and a legal bank, every clock a frequency |
| `make flow-test` | constraint checker on its planted faults, pin plan against the device database, report parsers, fault table, crossing check on two handwritten routed excerpts, which it fails on a path over its bound, a pointer skew, a sample outside its window, an unmatched path, a row or block RAM row that matches nothing and a missing section |
| `make model-test` | unit tests of the bit-exact model, with a mutation check |
| `make prim-test` | primitive simulation models in Icarus and Verilator, the refusal of a 36-bit block RAM read, and the derandomizer, frame builder and alignment memory netlist against their RTL |
| `make unit-test` | unit testbenches of the control, receive, output, memory window, rate counter, readout core, memory domain and Ethernet blocks, the clock-loss monitor, and the self-test of the SDRAM and PHY models, one script after another. CI runs each script as a check of its own, two at a time |
| `make unit-test-control-icarus` | control block testbench in both variants and bunch counter testbench, four-state in Icarus (outside CI) |
| `make unit-test-decision` | unit testbench of the decision path (outside CI) |
| `make tb-selftest` | top-level testbench against a loopback top, including planted faults |
| `make tb-verilator CASE=name` | top-level testbench on the RTL for `tests/cases/name.json` |
| `make tb-icarus CASE=name` | four-state run in Icarus |
| `make coverage` | line coverage of the RTL by the top-level cases and two unit testbenches, against 90% (outside CI) |
| `make synth`, `make pack` | yosys synthesis and nextpnr packing for the device; one netlist serves both grades |
| `make netlist-smoke` | short case on the synthesized netlist |
| `make mutation-test` | planted faults of `tests/faults/faults.csv`, each must be caught unless listed as equivalent (`doc/faults.rst`) |
| `make full-length` | full-length readout runs, the full-length relock and the SDRAM watermark (outside CI) |
| `make model` | Murphi models of the readout buffer protocol with rumur (outside CI) |
| `make pnr SEED=n` | full place and route at grade 8 (`GRADE=7` for grade 7), with the deserializer bands before placement and the crossing flops moved after it (`doc/floorplan.rst`), report, failing core-clock paths, placement picture and bitstream, then the crossing check |
| `make pnr SEED=n ROUTER=router2 PNR_THREADS=4 PNR_SETTINGS="router2/currCongWeightMult=8"` | the same with router2 on four threads and router settings written into a copy of the netlist. Every run saves its placement in `placement.txt`, and `PNR_PLACEMENT=path` routes again from a saved placement of the same netlist. `DECISION_BAND=1` keeps the channel matrix, the prescalers and their chain positions in a top band (`flow/decision_regions.py`, off because the static placer's strict legalisation did not end with it), and `TIMING_DRIVEN=0` places and routes without timing weights. Both grades run with timing weights by default |
| `make crossing-check SEED=n` | every clock crossing of a routed seed against the bound of its row in the specification's clock crossings table (also run last by `make pnr`) |
| `make release` | place and route on four seeds side by side without `--timing-allow-fail`, with a summary |
| `make ooc` | out-of-context timing of the decision, receive and readout units |

The unit testbench scripts run these simulations:

| Script | In CI | Outside CI |
|---|---|---|
| `tests/unit/control/run.sh` | bunch counter and control block (80 conditions with 32 channels, 88 with 35) in Verilator, and the control block on a copy of the RTL whose freeze ends four ticks early, which must fail | the same three runs in Icarus (`--icarus`) |
| `tests/unit/receive/run.sh` | four scenarios in Icarus | ten seeds of each in Verilator (`--verilator`) |
| `tests/unit/output/run.sh` | four seeds in Icarus | ten seeds in Verilator (`--verilator`) |
| `tests/unit/monitor/run.sh` | two minimum reset pulses with four seeds each in Icarus | |
| `tests/unit/ethernet/run.sh` | four scenarios in Icarus | |
| `tests/unit/readout_core/run.sh` | three memory clocks in Icarus and five planted faults | |
| `tests/unit/rates/run.sh` | Verilator | six planted faults (`--planted`) |
| `tests/unit/memory/run.sh` | quick steps in Icarus and a short run in Verilator | the whole SDRAM ring (`make unit-test-memory-full`) |
| `tests/unit/readout_tb/run.sh` | SDRAM and PHY model self-test in Icarus, SDRAM model in Verilator | |
| `tests/unit/memories/run.sh` | two seeds in Icarus and twelve planted faults | window testbench on the yosys netlist (`run.sh 2 --netlist`) |
| `tests/unit/decision` | | three variants in Icarus (`make unit-test-decision`) |

Place and route, the out-of-context runs, the full-length runs, the coverage run and the Murphi models are outside CI. `build/` may be a link to a cache folder, and every stage is redone when the content of its inputs changes.

## State

Release 1.0 is commit `b2a15b7`. On grade 8, `make release` from a clean clone meets every clock, hold included, on the committed seed 1 and on seed 2, and the crossing check passes on both (`runs/release-b2a15b7`). The full-length runs, line coverage (99.5%), the netlist smoke test, the four-state Icarus run and the Murphi models pass on its RTL, and the hand-off documents are written. The grade-7 image is not closed: three attempts reached 107.37 MHz at best against 120 MHz (known issue 3), so grade 7 is not met in this release. The closure of grade 8 has no margin (known issue 1).

Every unit of the requirements' table is built at full size. The RTL has no grade parameter: the grade-7 image is the grade-8 netlist placed and routed with `--speed 7` (`doc/grade7.rst`). Both images run the decision path on the 120 MHz core clock in 17 stages since commit `dcda0a7`.

| Unit | State |
|---|---|
| Link receivers (6 sources, 22 lanes) with CRC, lock, bunch-ID check | built, unit and top-level tested |
| Alignment delay, injection and spy memories (2,048 crossings each), memory window | built, unit and top-level tested |
| Muon sort, preparation, 16 compound generators, 80 conditions, 32-channel matrix, prescalers, decision word | built, unit and top-level tested |
| Rate counters (112) with the window snapshot | built, unit and top-level tested |
| Decision output lanes, with the forwarded clock held low while the crossing PLL is unlocked | built, unit and top-level tested |
| Register bus, staging and committed images of the decision settings, loader, sixteen shadow chains with their enable tree, commit handshake, reload after a core reset from the committed image | built, unit and top-level tested (commit `88e1efe`) |
| Crossing ring, accept queue and owed count, frame builder, derandomizer (128 frames) | built, unit and top-level tested |
| SDRAM controller (32-bit SDR, CAS latency 3, 2^20-frame ring), throttle with its four causes | built, unit and top-level tested |
| Packet FIFO, Ethernet MAC over RGMII, MDIO link-status poll, PAUSE decoding | built, unit and top-level tested |
| Clock-loss monitor on the oscillator with the crossing PLL reset, PHY reset timer | built, unit and top-level tested |
| Grade-7 image | the grade-8 netlist at `--speed 7` since commit `dcda0a7`; the 80 MHz decision clock, its tick recovery and their checks are removed |

Top-level testbench on the RTL (Verilator), every case run with `make tb-run` on commit `cb67679`, which gave the decision and frame counts of the table, first taken on commits `9bf33b4` and `facfee7`:

| Case | Decisions compared | Mismatches | Latency | Frames by Ethernet |
|---|---|---|---|---|
| smoke | 5,179 | 0 | 246,666 ps for a calorimeter 3,333 ps late, so 250,000 ps at nominal phase | not compared |
| errors | 3,932 | 0 | 249,999 ps | not compared |
| commit_midrun | 8,203 | 0 | 249,999 ps | not compared |
| core_reset | 3,550 | 0 | 249,999 ps before and after the reset | not compared |
| relock (two crossing-clock stops, PLL reset by the monitor) | 4,557 | 0 | 249,999 ps before and after each relock | not compared |
| phase_edges (sources 0.75 to 0.95 ticks early or late) | 3,879 | 0 | 257,499 ps for a calorimeter 0.9 ticks early | not compared |
| window_drift (muon 1 drifting late and muon 2 early across their window edges) | 2,904 | 0 | 257,499 ps for a calorimeter 0.9 ticks early | not compared |
| memories (injection loads and readback, injection on two sources, spy capture, every refusal), from its adopting crossing on commit `0c88695` | 18,503 | 0 | 249,999 ps | not compared |
| rate_windows (windows of 1 and 2 orbits, always-true condition read as 3,564 and 7,128) | 25,151 | 0 | 249,999 ps | not compared |
| reload_freeze (setting writes during a core reset and a clock stop refused) | 13,689 | 0 | 249,999 ps | not compared |
| readout_burst (bursts of 16 back-to-back accepts, 1 MHz on average, and since commit `25deca5` a PAUSE frame with a receive error that must be dropped) | 6,879 | 0 | 246,666 ps | 160 of 160 matched |
| readout_pause (PAUSE of 200 quanta, one ended by quanta 0, a frame of another type) | 7,879 | 0 | 246,666 ps | 176 of 176 matched |
| readout_resets (memory, Ethernet transmit, Ethernet receive, bus, source and core resets in mid-traffic, each with a read in the first bus cycle after it) | 4,628 | 0 | 246,666 ps | 96 of 96 matched |
| clock_stop_burst (16 accepts, then a crossing-clock stop) | 2,994 | 0 | 246,666 ps | 16 of 16 matched, every word compared on commit `0c88695` |
| settings_readback (timeout, throttle levels and non-zero alignment delays written, identity, orbit and level registers read, a bunch-counter reset after a re-arm) | 7,347 | 0 | 249,999 ps | not compared |
| settings_chains (an uncommitted threshold write kept out of the reload after a clock stop, a bus reset and a core reset each during a commit's load with a refused write in the first bus cycle after it) | 24,084 | 0 | 246,666 ps | not compared |
| eth_commit_wire (`ETH_DEST_IP` and port committed while a packet is on the wire, then three more settings) | 7,479 | 0 | 246,666 ps | 256 of 256 matched, each packet checked against the settings in force at its preamble |
| eth_commit_resets (commits landing inside a transmit PLL unlock and an `rgmii_rxc` stop, then a PAUSE to the new source address) | 7,779 | 0 | 246,666 ps | 256 of 256 matched |
| frames_empty_reset (20 empty frames, then `FRAMES_EMPTY` read across two core resets and a clear) | 11,113 | 0 | 246,666 ps | 248 of 248 matched |
| owed_overflow (450 accepts while a memory reset holds the derandomizer: 128 full frames, 322 empty ones) | 9,779 | 0 | 246,666 ps | 482 of 482 matched |
| owed_relock (crossing-clock stop with 172 accepts owed) | 3,890 | 0 | 246,666 ps | 380 of 380 matched |
| eth_phy_address (PHY at address 9 while `ETH_CONTROL` names 12, then a commit to 9) | 8,879 | 0 | 246,666 ps | 96 of 96 matched, none sent before the commit |
| pause_resets (a receive reset and a transmit reset each inside a PAUSE) | 12,879 | 0 | 246,666 ps | 304 of 304 matched, no packet inside either pause, the first after them 103 ns and 2,107 ns after their ends |
| unlocked_accepts (400 accepts while the crossing PLL is unlocked, then the relock) | 6,674 | 0 | 246,666 ps | 176 of 176 matched, none for the unlocked accepts and no sequence number taken, every word of the 160 before the stop compared on commit `0c88695` |
| eth_apply_start (packets starting 6 to 210 ns after an apply of new Ethernet settings) | 19,279 | 0 | 246,666 ps | 464 of 464 matched, each packet with the old or the new settings whole |
| eth_disable (`ETH_CONTROL.enable` cleared by a commit with frames waiting, then set again) | 11,451 | 0 | 246,666 ps | 272 of 272 matched, the packet on the wire ended and none started while disabled |
| lock_drops_core (crossing PLL lock dropped 2 edges before to 2 after a derandomizer write step, the step held at -2 and -1 and taken from 0 on) | 2,114 | 0 | 246,666 ps | 80 of 80 matched word for word, once each and in order, on commit `0c88695` |
| reset_crossings (three adopting crossings, one of them a re-arm that renumbers the count while source 5 injects, and accepts in the three crossings before a pin stop resets the core), on commit `0c88695` | 12,651 | 0 | 246,666 ps | 206 of 206 matched, the accept in the crossing before the reset empty |
| lock_drops_memory (memory PLL lock dropped 2 edges before to 2 after a derandomizer release) | 10,759 | 0 | 246,666 ps | 57 matched, the other 23 only among those the SDRAM held whole when its clock enable fell |
| runt_relock (a runt on the crossing clock at the relock after a clock stop and one in steady running, LOCK held high; each runt resets the core) | 5,993 | 0 | 249,999 ps | not compared |
| pin_stop (the crossing-clock pin held low for 12 and then 8 crossings while the crossing PLL keeps its reference and LOCK, a STATUS read inside each stop) | 7,129 | 0 | 249,999 ps before and after each stop | not compared |
| reload_staging (six uncommitted writes, `LABEL_OFFSET` among them, kept out of the reloads after a crossing-clock stop and a `CONTROL` core reset, a bunch-counter reset ignored before the reload and 55 accepts naming crossings before it, then the staged writes committed), 29 s | 14,243 | 0 | 246,666 ps | 438 of 438 matched, the 55 before the reload with valid 0 in every word but the bunch ID and the fields |
| commit_orbit_end (requests at bunch counts 3,364 to 3,563, each applied at the orbit start of the specification, a setting write and a request refused in the crossing after an apply and a request taken 13 crossings after it), 40 s | 57,503 | 0 | 249,999 ps | not compared |
| apply_lock_drops (a crossing-PLL lock drop in each tick from A - 1 to A + 25 of an apply, and the fall of `COMMIT.pending` after each reset against an owed or a plain reload), 69 s | 74,396 | 0 | 249,999 ps | not compared |
| bus_reset_cuts (a bus reset from each of bus cycles 0 to 17 of a `CHAN_RATIO` low-half write and from each of cycles 0 to 7 of a `COMMIT` write with a threshold staged before them, each followed by its readback: no answer and the old value from cycles 0 to 2, the new value without an answer from 3 to 12 and with the answer in cycle 14 from 13 on, the `COMMIT` write answered in cycle 4 and taken from cycle 3 on, and the decisions compared with the staged threshold from its apply), on commit `624dfc1`, 19 s | 25,551 | 0 | 249,999 ps | not compared |
| netlist_smoke, on the synthesized netlist | 720 | 0 | 246,666 ps | not compared |

The 1 ps below 250,000 ps is the rounding of the testbench's 120 MHz grid. Every case also checks the CRC of every word, its first-bit time within 500 ps and the register reads listed in the case. The readout cases decode every packet on the RGMII pins, check its frame check sequence, headers and gap, and compare each frame word by word with the model in stream order. The SDRAM model checks every command timing of the I/O timing budget and fails on a read of a location never written. The testbench compares each of the local tick counters of the RTL with the crossing block's tick phase in every tick out of core reset (70 copies before the settings chains), and stops at the first difference. A four-state Icarus run of `netlist_smoke` on the RTL shows no unknown level on any output after reset. A check in CI runs `readout_burst` with the testbench PHY at an address that the case never names, and passes only if the case then fails with no packet sent. `bash .ci/run` in a clean clone of commit `40029df` passed all 94 checks in 755 s. On commit `facfee7`, whose testbench adds the operations of the new cases, the 31 earlier cases of CI passed again with the decision counts of the table, run one by one with `make tb-run`, and the 36 earlier case files generate unchanged. `bash .ci/run` was not run on that commit. On commit `624dfc1`, whose testbench and case generator change only the writes cut by a bus reset, all 35 cases of CI passed one by one with `make tb-run`, with the decision counts of the table, and the 39 other case files generate unchanged. `bash .ci/run` was not run on that commit either.

Since commit `dcda0a7` the cases give the same latencies as before. The cases give `BCR_PRESET` 3,300 instead of 3,400 since the settings chains, so that the prescaler-reset commit of the bring-up still finds 181 crossings before its orbit start, which moved their compared stretches and their decision counts. `runt_relock` runs on the one image: its runt puts the crossing marker one tick off phase 0, the core resets, and the model counts the runt as a core reset. The grade-7 runs of `make tb-all-g7` at each decision-clock offset (45 of 45 on commit `cb1b0c3`) tested the removed 80 MHz decision clock and no longer exist.

The fault table holds seven planted faults drawn by `scripts/plant_faults.py` (`doc/faults.rst`). The line of row 1 went with the bus-side shadow registers and the row is marked gone. Row 4 is listed as equivalent with its reason. Rows 2 and 5 (control and decision RTL), 7 (Ethernet receiver) and 3 and 6 (constraints) must each be caught by `make mutation-test`, which CI runs.

Line coverage (`make coverage`, outside CI) on commit `cb67679`: 2,594 of 2,608 lines (99.5%) against the 90% of the requirements, from 31 top-level cases of CI and the rate counter and memory domain unit testbenches. One netlist serves both grades, so the figure holds for both. The 14 uncovered lines are defaults of state machines and write decoders, the core register timeout, the SDRAM watermark that only the full-ring run reaches, an output divider phase change, an unused tick counter stage and a preamble error (`doc/coverage.rst`).

Full-length runs (`make full-length`, outside CI) on the RTL of commit `cb67679`, with the image's 200 µs SDRAM power-up wait, on a machine shared with eight place-and-route runs:

| Run | Length | Result |
|---|---|---|
| full_rate: accepts at 1 MHz in bursts of 16 | 10 ms, 410,000 crossings | 10,112 frames in 632 packets of 16, every frame matched, none lost, wire use 557 Mb/s, 1,387,258 checks with 0 failures, 5.6 minutes |
| full_pause: a PAUSE of 10,000 quanta (5.12 ms) ridden out in the SDRAM | 6.5 ms, 260,000 crossings | 6,352 frames in 397 full packets, every frame matched, none lost, wire use 1,000 Mb/s from the first to the last packet, 873,104 checks with 0 failures, 4.4 minutes |
| SDRAM watermark, memory domain alone from the same RTL files, with stand-ins for the derandomizer and packet FIFO | 1,069,148 frames | the SDRAM level alone raised the throttle once at its watermark, with its rise at 1,047,552 and fall at 983,040 frames checked, three memory resets lost exactly the 368 frames in the ring, 209,085,369 checks with 0 failures, 2.8 minutes |
| full_relock: one crossing-clock stop of 10 µs with the image's 1 ms PLL reset and the budget's 15 ms lock time in the PLL model | 818,000 crossings, 35 ms | the forwarded decision clock ran again 15.99 ms after the clock returned, decisions were compared as valid from 20 ms after the stop, 6,050 decisions with 0 mismatches at 249,999 ps, 19,256 checks with 0 failures, 14.8 minutes |

The `memory_full` case (`make tb-verilator CASE=memory_full`, outside CI), which loads and reads back every word of every injection memory, ran on the RTL of commit `363b656`: 3,544,592 crossings, 196,655 bus operations with no bus error, 3,540,528 decisions compared at 249,999 ps, 10,818,243 checks with 0 failures, 70 minutes.

CI runs the control block and bunch counter unit testbenches in Verilator, and `make unit-test-control-icarus` runs them in Icarus. On commit `09bbb90` both simulators passed 543,788 checks of the bunch counter, 2,207 of the control block with 80 conditions and 32 channels and 2,285 with 88 and 35, none failed, and the logs gave the same lines apart from each simulator's own report. The Icarus runs took 1,881 s beside up to eight place-and-route runs.

The decision path unit testbench (`make unit-test-decision`, outside CI) passed 2,994 crossings in each of its three variants (three slices, two slices, 88 conditions with 35 channels) on commit `d774001`. The Murphi models of the readout buffers (`make model`) found no error in 520,056 and 26,880 states, and each property was seen to fail on a planted fault (`doc/readout.rst`, Protocol check).

Synthesis of commit `cb67679`, the RTL of the last release runs, `make synth` as in CI: 42,232 LUT4 equivalents (37,068 LUT4 and 2,582 CCU2C), 45,761 flip-flops, 105 of 208 block RAMs and 3 of 4 PLLs, against 42,184, 45,771 and 105 on commit `281bd87`. The figures and tables below are older.

Synthesis of commit `10cbefa`, `make synth` as in CI: 41,588 LUT4 equivalents (36,340 LUT4 and 2,624 CCU2C), 44,442 flip-flops, 93 of 208 block RAMs (85 DP16KD and 8 PDPW16KD) and 3 of 4 PLLs, against 41,653 LUT4 equivalents, 44,798 flip-flops and 93 block RAMs for commit `56f2e0d`, the 17-stage RTL with the bus-side shadow registers. `make synth GRADE=7` of commit `0888acf`, with the same RTL as `61ddb5a`, gives 48,962 LUT4 equivalents (43,606 LUT4 and 2,678 CCU2C), 40,578 flip-flops, 93 block RAMs and 3 PLLs; about 3,000 of its LUT4 equivalents come from the four-input selector cover, and the crossbar copies of grade 7 save 4,448 flip-flops against the grade-8 copies. Per unit of the grade-8 image of commit `86fe804`, from `scripts/unit_resources.py`, beside the estimates of the requirements:

Synthesis of commit `333f7fe`, where every block RAM port is 18 bits wide: 41,667 LUT4 equivalents (36,473 LUT4 and 2,597 CCU2C), 43,499 flip-flops and 105 of 208 block RAMs, against 41,646, 43,499 and 93 on commit `6387c13` before it, and the netlist packs with `make pack`. The figures below are older. Synthesis of commit `61ddb5a`, `make synth` as in CI: 41,646 LUT4 equivalents (36,440 LUT4 and 2,603 CCU2C), 43,499 flip-flops, 93 of 208 block RAMs and 3 of 4 PLLs. `make synth GRADE=7` of commit `0888acf`, with the same RTL as `61ddb5a`, gives 48,962 LUT4 equivalents (43,606 LUT4 and 2,678 CCU2C), 40,578 flip-flops, 93 block RAMs and 3 PLLs; about 3,000 of its LUT4 equivalents come from the four-input selector cover, and the crossbar copies of grade 7 save 4,448 flip-flops against the grade-8 copies. Per unit of the grade-8 image of commit `86fe804`, from `scripts/unit_resources.py`, beside the estimates of the requirements:

| Unit | LUT4 equivalents | Flip-flops | Block RAMs |
|---|---|---|---|
| 80 condition units and the crossbar bus copies | 16,563 | 8,992 | 0 |
| 16 compound generators | 6,896 | 1,840 | 0 |
| Channel matrix | 4,296 | 6,177 | 0 |
| Prescalers | 1,152 | 2,209 | 0 |
| Muon sort and field preparation | 806 | 1,378 | 0 |
| Rest of the decision path | 135 | 1,328 | 0 |
| Rate counters | 2,290 | 1,780 | 4 |
| Receive path (six sources) | 3,853 | 3,508 | 8 |
| Injection and spy memories, memory window | 541 | 817 | 59 |
| Crossing ring, accept queue, frame builder | 739 | 1,131 | 12 |
| Derandomizer | 193 | 279 | 6 |
| Packet FIFO, Ethernet MAC, MDIO poll, PAUSE | 1,630 | 1,974 | 2 |
| SDRAM controller, frame mover, throttle | 604 | 382 | 0 |
| Shadow registers and readback | 1,031 | 10,251 | 2 |
| Register bus, core port, commit, bunch counter | 588 | 610 | 0 |
| Output lanes | 63 | 49 | 0 |
| Clock-loss monitor | 113 | 80 | 0 |
| Crossing clock, I/O cells and the rest | 202 | 399 | 0 |
| Total | 41,695 | 43,184 | 93 |

| Estimate row | LUT4 equivalents | Estimate | Block RAMs | Estimate |
|---|---|---|---|---|
| Link receivers with CRC, bunch-ID check and elastic buffer | 3,853 | 5,700 | 8 | 8 |
| Alignment delay, injection and spy memory | 541 | 2,500 | 59 | 70 |
| Muon sort, calorimeter and pile-up preparation | 806 | 2,000 | 0 | 0 |
| Compound-field generators | 6,896 | 6,000 | 0 | 0 |
| Elementary conditions | 16,563 | 17,600 | 0 | 0 |
| Channel matrix and decision | 4,494 | 3,400 | 0 | 0 |
| Prescalers and rate counters | 3,442 | 5,500 | 4 | 4 |
| Frame builder, derandomizer, Ethernet MAC | 2,562 | 4,000 | 20 | 24 |
| SDRAM controller, register bus, timing interface | 2,336 | 3,000 | 2 | 8 |
| Not in the table: clocking, I/O cells | 202 | 0 | 0 | 0 |
| Total | 41,695 | 49,700 | 93 | 114 |

The registered I/O cells of the SDRAM and RGMII pins take 25 IOLOGIC and 68 SIOLOGIC sites. The shadow chains hold 8,416 of the flip-flops and their enable tree and data delay 334, counted in the netlist of commit `10cbefa`, and the other settings with their committed copies take 812 by the RTL, which the estimates do not list.

Implementation at grade 8:

| Figure | Value | Source |
|---|---|---|
| Release runs of commit `b2a15b7`, release 1.0 | seeds 1 and 2 meet every clock with no hold violation and pass the crossing check: core clock 120.24 and 120.11 MHz against 120 (slack +0.02 and +0.01 ns), memory clock 131.87 and 129.90, transmit clock 151.38 and 143.37, `rgmii_rxc` 185.67 and 181.39, source clocks 301.48 MHz and up; seed 3 meets every clock (121.04 MHz) and fails the lane group row by 0.05 ns; seed 4 misses the core clock at 118.15 MHz; 44,249 TRELLIS_COMB (52.9%), 45,761 TRELLIS_FF (54.7%), 105 DP16KD; router1 1,997 to 2,624 s | `runs/release-b2a15b7` |
| Release runs of commit `cb67679`, third closure attempt | seeds 1, 3 and 4 meet every clock with no hold violation: core clock 120.18, 121.98 and 122.17 MHz against 120, memory clock 130.21 to 160.75, transmit clock 149.59 to 153.75, `rgmii_rxc` 148.96 and up, source clocks 300.30 MHz and up; seed 2 misses the core clock by 0.003 ns (119.95 MHz) on one injection memory output; crossing check passed on seed 3 and failed one row each on seeds 1 (word clock probe 2.22 ns against 2.00) and 4 (source 1 reset request 4.26 ns against 4.20), so `make release` reports the release not met; 44,249 TRELLIS_COMB (52.9%), 45,761 TRELLIS_FF (54.7%), 105 DP16KD; router1 1,799 to 2,462 s | `runs/release-cb67679` |
| Release runs of commit `777f2d6`, second closure attempt | seeds 1, 3 and 4 routed: core clock 113.48, 117.23 and 109.93 MHz against 120 (2, 7 and 72 failing endpoints, the shared count multiplexer and one receive check path), memory clock 136.15 to 152.79 and transmit clock 128.12 to 148.39, met; seed 2 stopped | `runs/release-777f2d6` |
| Release runs of commit `281bd87`, first routed image with the settings chains | all four seeds routed in 1,798 to 2,213 s: core clock 104.82 to 111.83 MHz against 120 on a few control paths (crossing-tag label, expected bunch IDs, frame builder queue, rate window close), memory clock 113.37 to 135.48, transmit clock 143.95 to 154.32 | `runs/release-281bd87` |
| Whole image with every unit, placed | 43,640 TRELLIS_COMB (52%), 42,442 TRELLIS_FF (50%), 93 DP16KD, 3 EHXPLLL; placer's estimate on seed 1 below target for the core clock (72.0 MHz), memory clock (108.3), transmit clock (99.8) and calorimeter clock (203.5), commit `eb17b48` | `runs/full-grade8-all-units` |
| Whole image with every unit, routed | seeds 4 and 1 of commit `eb17b48` after 11,002 and 11,039 s of router1: core clock 91.12 and 88.64 MHz against 120 and transmit clock 105.01 and 104.78 against 125 (both fail), memory clock 119.32 (fails) and 136.13 against 120, source clocks 280.0 MHz and up against 240, `rgmii_rxc` 187.4 and up against 125, bus clock 83.8 and up against 33, no hold violation; seeds 2 and 3 stopped, router2 did not converge | `runs/full-grade8-all-units` |
| Whole image with every unit after the readout pipelining | seed 3 of commit `bdb5c71` routed after 12,309 s of router1: core clock 72.80 MHz against 120 (fails, slack -5.40 ns), memory clock 134.52 against 120, transmit clock 128.49 against 125, `rgmii_rxc` 196.7, source clocks 307.1 MHz and up against 240, bus clock 92.6, no hold violation, 44,031 TRELLIS_COMB (52%); five more seeds of `bdb5c71` and `cfbfa8e` placed and stopped unrouted | `runs/full-grade8-pipelined` |
| Whole image with every unit after the frame builder's phase copy, placed | 43,790 TRELLIS_COMB (52%), 43,304 TRELLIS_FF (51%), 93 DP16KD on four seeds of commit `af6cbf6`; placer's core-clock estimate 72.6 to 78.7 MHz; none finished routing, the best with 46,899 of about 238,300 arcs left after 11,327 s | `runs/full-grade8-phase-copy` |
| Whole image with every unit, shadow masks pulled to the matrix (`PULL_SHADOW_MASKS=1`), routed | seeds 1, 2 and 3 of the RTL of `61ddb5a`, with the fixes of `86fe804` and `af6cbf6`, routed after 3,694, 6,378 and 6,212 s of router1: core clock 98.30, 118.32 and 114.03 MHz against 120 (slack -1.84, -0.12 and -0.44 ns, 200, 1 and 3 failing endpoints), transmit clock 120.76, 110.63 and 117.69 against 125 (fails), memory clock 129.25 to 135.30 against 120, source clocks 293.7 MHz and up, `rgmii_rxc` 174.0 and up, no hold violation, 43,659 TRELLIS_COMB (52%), 43,499 TRELLIS_FF (52%) | `runs/full-grade8-pulled` |
| Release runs of commit `357e705`, 17-stage path, local tick counters, readout fixes | all eight seeds (grade 8 and 7, seeds 1 to 4) failed the static placer's strict legalisation; the word clock probe region of that commit is now opt-in | `runs/release-357e705` |
| Release runs of commit `6646c44`, which adds the 18-bit block RAM ports, the agreed adopting crossing and the per-copy phase of the frame builder, without the probe region | 42,313 LUT4 equivalents, 46,127 flip-flops and 105 block RAMs in synthesis; every seed of both grades placed, placer's core-clock estimate 70.7 to 76.2 MHz at grade 8 and 59.3 to 63.8 MHz at grade 7; grade 7 stopped after 3,800 s and grade 8 after 4,100 s of routing, none finished | `runs/release-6646c44` |
| Whole image before the readout, routed | every clock met with no hold violation on all four seeds of commit `0de9351`: core clock 123.24 to 132.12 MHz against 120 (slack +0.22 to +0.76 ns), source clocks 263.2 MHz and up against 240 | `runs/full-grade8-link-activity` |
| Decision path out of context | crossbar 207.2 and 202.1 MHz, whole path 152.1 and 146.5 MHz against 160, commit `8707f12` | `runs/ooc-decision` |
| Receive path out of context | grade 8: core 172.2 to 185.8 MHz against 160, sources 265.3 MHz and up against 240, four seeds, commit `53806b2`; grade 7 (`--speed 7`) after the alignment memory and deserializer pipelining: core 167.0 to 177.1 MHz against 160, calorimeter 287.0 to 314.4, other sources 248.4 MHz and up, four seeds, commit `43f6afe`, which at grade 8 misses the pile-up clock on seed 1 (192.4 MHz) on a harness placement | `runs/ooc-receive` |
| Grade-7 decision path out of context, two slices at `--speed 7` | 93.54 and 98.15 MHz against 107 (clock 80 MHz), seeds 1 and 2, commit `86fe804`; 107.33 and 97.70 MHz on seeds 1 and 2 of commit `61ddb5a` with the grade-7 crossbar copies; worst path from a condition result across the die into the one-tick channel matrix | `runs/ooc-decision-grade7` |
| Readout units out of context | memory domain 183.4 to 194.1 MHz, source memories 175.6 to 182.1 (commit `57835da`), rate counters 162.0 to 175.0 (commit `97b6078`) against 160; frame builder's core clock 164.7 to 172.8 against 160 (commit `86fe804`); Ethernet transmit clock 179.6 to 187.7 against 167, `rgmii_rxc` 202.4 to 222.6 against 167 and the Ethernet memory clock 218.3 to 259.3 against 160 (commit `2b90a98`); three seeds each | `runs/ooc-readout` |
| Grade-7 crossing check on a harness with the real crossing clock block | every row within its bound on three seeds, the parity 0.90 to 1.05 ns against 1.5 ns, commit `ab454b2` | `doc/grade7.rst`, Crossing check |
| Whole grade-7 image, placed | 51,602 TRELLIS_COMB (61%), 44,831 TRELLIS_FF (53%), 93 DP16KD on four seeds of commit `44c09d6` with the four-input selector cover; placer's estimate 56.5 to 59.6 MHz on the core clock and 57.6 to 60.9 MHz on the decision clock; not routed | `runs/full-grade7-placed` |
| Whole grade-7 image with the grade-7 crossbar copies, placed without timing weights | 50,975 TRELLIS_COMB (60%), 40,578 TRELLIS_FF (48%), 93 DP16KD on four seeds of commit `0888acf`, placed wirelength 22% below the RTL of `90c2f7e`; router1 twice as fast, but the best seed still had 79,186 of its 251,432 arcs to route after 7,578 s and was still routing when the work was landed; router2 stalls at about 41,000 overused wires | `runs/full-grade7-routing` |
| Whole grade-7 image, shadow masks pulled to the matrix, without timing weights, routed | seed 12 of the netlist of `0888acf` (RTL of `61ddb5a`) routed after 19,729 s of router1: core clock 64.12 MHz against 120 (slack -7.26 ns), decision clock 64.92 against 80 (-2.90 ns), memory clock 100.74 against 120, transmit clock 108.04 against 125 (all fail), source clocks 246.8 MHz and up against 240, `rgmii_rxc` 146.9, bus clock 42.4, no hold violation; crossing check passes every core-to-decision row and fails the crossing marker row by 0.34 ns; 50,975 TRELLIS_COMB (61%), 40,578 TRELLIS_FF (49%), 93 DP16KD; thirteen other seeds placed, none routed | `runs/full-grade7-pulled` |

The run records in `runs/` go from the first placement that did not route (`full-grade8-seed1`) through the first routed image at 87.6 MHz (`full-grade8-first-route`) to the image before the readout, which met every clock on all four seeds (`full-grade8-link-activity`). `full-grade8-memories` records seed 1 with the injection and spy memories added, and `full-grade8-all-units` the image with every unit.

## Known issues

Each item gives its reason. Nothing here is waived.

1. **The grade-8 closure has no margin.** On the release runs of `b2a15b7` the core clock meets with +0.02 and +0.01 ns on seeds 1 and 2, seed 3 meets every clock at 121.04 MHz but fails the lane group row of the crossing check by 0.05 ns, and seed 4 misses the core clock at 118.15 MHz on a source link reset and the registered rate window compare (`runs/release-b2a15b7`). The release criterion, the committed seed and one other meeting every clock and the crossing check, is met, but a change anywhere in the image can move the core clock below 120 MHz. The grade-8 core clock reaches 122.17 MHz at best (seed 4 of `cb67679`), short of the 140 MHz at which the same structure would close at grade 7. The placer's core-clock estimate (77.81 to 83.97 MHz on these seeds) bounds nothing. The decision band of `flow/decision_regions.py` is off, because strict legalisation did not end with it, and no other floorplan region constrains the decision path or the readout.
2. **The decision path meets 160 MHz out of context on one seed of two.** The 17-stage path of commit `dcda0a7` reaches 156.03 and 161.00 MHz at grade 8, its worst paths inside a compound generator, and 140.79 and 126.49 MHz at `--speed 7`, its worst paths from a base-field copy into a compound generator (`runs/ooc-decision`, `runs/ooc-decision-grade7`). With eight base-field copies the grade-7 harness reaches 131.84 and 114.13 MHz with its worst path from the prescalers into the harness's own output register, because the decision bits now reach the lane registers without a register of their own, so that harness no longer measures the path. The readout units are timed in registered harnesses on their real pins (`runs/ooc-readout`), where every readout clock met its target after the changes of `5008038` and `075ccc7`, and the receive harness at grade 8 misses the pile-up clock on seeds 2 and 4 (187.0 and 186.5 MHz against 240) through a harness placement 4.85 ns from its pin, which the image's deserializer bands avoid (`runs/ooc-receive`). At `--speed 7` the readout harnesses of `cb67679` meet their own clocks but not the third of margin: frame builder core clock 129.17 and 135.08 MHz, transmit clock 147.49 and 150.63, rate counters 154.08 and 157.68, source memories 147.19 and 155.45 against 160 and 167 MHz, from block RAM outputs, the transmit timeout check, the MDIO poll and the rate slot selection (`runs/ooc-readout-grade7`).
3. **The grade-7 image is not closed after three attempts.** The image is the grade-8 netlist at `--speed 7`. Its best core clock is 107.37 MHz against 120 (seed 1 of `cb67679`, `runs/release-cb67679`), after 98.97 MHz on `281bd87` and 98.71 MHz on `777f2d6` (`runs/release-281bd87`, `runs/release-777f2d6`); the earlier image with an 80 MHz decision clock reached 64.12 MHz (`runs/full-grade7-pulled`). The memory clock misses on three of the four seeds of `cb67679` (110.47 to 118.29 MHz against 120, met at 142.19 on seed 4), and the transmit and `rgmii_rxc` clocks meet. Each attempt removed the paths that failed first on both grades. What remains at grade 7 are paths that grade 8 meets with little margin: the link event history into the alignment memory payload (-0.98 ns), the crossing marker into the crossing block's tick phase (-0.57 ns), the unregistered decision bits into the lanes (-0.41 ns), the condition units' field selection and block RAM outputs into their holding registers. The grade-8 core clock of the same structure reaches 122.17 MHz at best, short of the about 140 MHz that it would need at grade 8 to close at grade 7, so the cause is the structure, not a placement. Each of these paths needs another register stage, which the 30-tick latency does not leave, or a placement next to its pins. `make release GRADE=7` ran on four seeds of `cb67679` with the flow of that commit and reports the release not met.
4. **Release 1.0 does not meet grade 7.** Grade 8 meets the release criterion on `b2a15b7` (item 1), and the other release items ran on the RTL of `cb67679`, which `b2a15b7` keeps: the full-length runs, line coverage of 2,594 of 2,608 lines, the netlist smoke test and four-state Icarus run in CI, and the Murphi models (`make model`: 520,056, 26,880 and 51,776 states, no error). The grade-7 image stays listed after three attempts with its best figure and cause (item 3). The grade-7 release runs used the flow of `cb67679`, without the move of the crossing flops. The pin and bank plan, the clock and reset plan and the floorplan are written (`doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst`).
5. **Some checks are weaker than they look.** `smoke` and `errors` commit their settings only before the first compared decision, so a drawn fault in the timing of a commit (fault row 5) passed them, and no case sent a frame with a receive error, so a fault that ignores one (row 7) passed `readout_burst`. The RTL fault check now also runs `commit_midrun`, and `readout_burst` sends a PAUSE frame with RX_ER (`doc/faults.rst`). `lock_drops_core` passes with the derandomizer write side or the frame commit taken outside the core run enable, because the other one still gates every pointer step, so both stay recorded as harmless probes in the note on planted faults (`doc/faults.rst`), not as drawn rows. Planted together they fail it at offset -1 with the pointer stepping during the drop (RTL of commit `aa5970d`). The case requires the step at offset 0 since commit `8bafa02`, and the frame builder of `6387c13` fails that check. The Ethernet unit testbench also passes with a packet FIFO read latency of three cycles instead of two, which is still correct because each address is held for four cycles. In the receive path, 36 of the registered parts of the CRC residue still come out three LUTs deep in the whole-path synthesis, and the enable registers of the deserializer lanes take `reset_request` on their asynchronous clears, 44 more paths that nextpnr lists between clocks without timing them. The control block unit testbench sees a commit freeze that ends two to four ticks early only in the last step of its core reset sweep, which the 88-condition variant leaves out, and passes a freeze one tick short or one or two ticks long (RTL and testbench of commit `281bd87`). Its planted fault therefore shortens the freeze by four ticks. `apply_lock_drops` tells an owed reload from a plain one only by the fall of `COMMIT.pending`, because both end with the same settings, so with `served` moved to A + 19 every decision still matched and only the check at tick A + 19 failed (copy of the RTL of commit `facfee7`).
6. **The model and the RTL are not compared in two intervals.** Whether a core reset leaves a commit owed now has one outcome in the specification, the model and the RTL, decided by the tick in which the reset begins (edge A + 20 of an apply, model commit `486b75a`), and `apply_lock_drops` checks the fall of `COMMIT.pending` after each of its 27 resets against the specification's interval, widened by the 181 ns between its reads. Inside the interval in which `pending` can fall the bus may read either value, because the flag crosses from the core clock, so the generator keeps the accesses that the model compares out of it (item 17). The adopting crossing and an accept cut off by a core reset now give one outcome in the specification, the model and the RTL (commits `774d554` and `0c88695`), and `reset_crossings` compares both. One part of the adopting crossing stays open. The injection memory is read at tick phase 0, before the line is sampled, so an injecting source takes the row of the count before the reset. After a core reset that count runs free, so the specification leaves that payload undefined and the generator does not compare it.
7. **Short simulations shorten three waits.** The testbench builds with an SDRAM power-up wait of 2,400 cycles instead of 24,000, a PLL reset of 25 oscillator cycles instead of 25,000 and a PHY reset of 500 cycles instead of 250,000, through parameters of `l0du_top`. The netlist smoke test keeps the image values and so checks no frames. The full-length runs use the image's power-up wait, and the full-length relock also the image's PLL reset.
8. **The PLL is assumed to stop its outputs without runt pulses** when it loses lock or is reset, because the registers of the frame builder and the derandomizer write side are kept outside every reset. This was not found in the material we had. The testbench drops a PLL's lock with its clock running only by forcing the model's LOCK.
9. **The output word phase rests on an unchecked lag.** The lane cells take each group half a tick after the core edge that loads it, and the aligner finds that phase with a toggle on the word clock, so the divided output clock must trail the core clock by less than 4.17 ns less 0.58 ns less the toggle's own delay. The crossing check bounds the toggle at 2 ns, which leaves 1.59 ns beyond the SDF's figure, but nextpnr gives both global networks and CLKDIVF no delay, so the lag itself is not checked. The toggle's route is checked: 1.17 ns on grade-8 seed 3 of `cb67679` and 2.22 ns, over its bound, on seed 1, where the placer had put the falling-edge sampler 25 rows from the toggle (`runs/release-cb67679`). Since commit `b2a15b7` the samplers are moved next to the toggle after placement (`doc/floorplan.rst`). The region of `WORD_PROBE_REGION=1` stays off, because every release seed of `357e705` failed strict legalisation with it.
10. **No block RAM port is wider than 18 bits, because the 36-bit read order is not known.** yosys and nextpnr disagree on it. yosys 0.69 maps a 36-bit memory straight to a DP16KD with the low half of the read word on DOA0 to DOA17 and the high half on DOB0 to DOB17 (`lattice/brams_map_16kd.v` of the installed yosys, lines 451 to 486, for the shape of `lattice/brams_16kd.txt`, line 32). nextpnr turns a PDPW16KD into the same cell the other way round, with `rename_bus(ci, "DO", "DOA", 18, 18, 0)` and `rename_bus(ci, "DO", "DOB", 18, 0, 0)` in `pack_ebr()` of `ecp5/pack.cc`. Both put DI0 to DI17 on DIA, DI18 to DI35 on DIB and the byte enables on ADA0 to ADA3 (lines 378 to 410 of the same yosys file). The Trellis database has no setting that could reorder the outputs: `DP16KD.DATA_WIDTH_A` and `_B` offer 1 to 18, and 36 exists only as `PDPW16KD.DATA_WIDTH_R` (`tiledata/MIB_EBR0/bits.db`, lines 50 to 93). A probe through the installed yosys and nextpnr-0.11.1 gave an inferred 36-bit memory and an explicit PDPW16KD the same configuration, `MODE PDPW16KD` with `DATA_WIDTH_R 36`, with word bit 0 routed from DOA0 in the first and from DOB0 in the second. One of the two tools therefore reads swapped halves on silicon, and none of these sources says which. Since commit `333f7fe` the derandomizer (eleven blocks), the accept queue (two) and the alignment memories (fourteen) are DP16KD blocks with 18-bit ports, where both tools agree, with the same registers, enables and latency as before. `make synth` now fails on any block RAM port wider than 18 bits (15 in the netlist of commit `6387c13`). The DP16KD model stops on a 36-bit read port, and `make prim-test` synthesizes the three memory users with the image's script and compares their netlist on the project's model with their RTL on a plain 18-bit RAM, equal over 10,849 trace lines on commit `aff278c`. With the halves of the model's 18-bit read swapped, the comparison failed at line 31. Nothing was checked on hardware. A 36-bit write with a narrower read, which the design does not use, rests on the yosys mapping alone. In a small probe nextpnr-0.11.1 also wrote a garbled `PDPW16KD.DATA_WIDTH_R` for an explicit PDPW16KD, which ecppack then refused.
11. **Data-sheet figures are partly second-hand.** The IDDRX1F rating of 500 Mb/s, the PLL lock time of 15 ms, and the SDRAM command timings in the input and output timing budget were read in notes and data sheets of similar parts, and are marked there as assumed.
12. **The crossing-clock phase recovery window rests on two unconfirmed figures.** The crossing check measures the sample of the crossing clock against its pin on both sides, through the PLL with its routed feedback: 0.43 ns against ±1.5 ns on grade-8 seed 3 of `cb67679` (`runs/release-cb67679`), and 0.33 and 0.43 ns on seeds 1 and 2 of the RTL of `61ddb5a` (`runs/crossing-check-grade8`). The clock side takes nextpnr's fixed 0.25 ns from the pin to the PLL input and a PLL that aligns its feedback with its reference without static phase offset. Neither is confirmed.
13. **The decision path unit testbench runs outside CI** (`make unit-test-decision`), because Icarus takes about seven minutes to elaborate each of its three variants.
14. **Lane termination** has no on-die support in this nextpnr, so the board needs external 100 ohm termination on every LVDS input.
15. **The capture window is off centre by about 0.38 ticks towards late.** Moving the model's edge in runs outside CI put the RTL's late edge between 1.875 and 1.876 ticks and its early edge between 1.124 and 1.125 ticks on the RTL of `bfbf27b`. Both lie beyond the tick that the specification guarantees, but the early side keeps only 0.12 ticks (about 1 ns) beyond it. The exact edges are not checked in CI.
16. **A commit waits for the load and an orbit start.** It applies at the first orbit start 181 crossings or more after its request, so a request in the last 180 crossings of an orbit waits one orbit more, and `COMMIT.pending` stays at 1 for 4.71 to 93.9 µs. The hardware refuses every request while one is pending and until 25 ticks after its apply, so software needs no spacing rule (control unit testbench and model tests on commit `88e1efe`). The top-level case `commit_orbit_end` places requests from 200 crossings to 1 crossing before an orbit start and in the crossing after an apply (commit `facfee7`). It leaves out requests 179 to 192 crossings before an orbit start, where the generator cannot tell whether the orbit start is taken, and a commit applied twice shows only where no later load starts before the next orbit start.
17. **`COMMIT.pending` falls at a point that the bus cannot see exactly,** between 9.5 and 12.3 crossings after a commit's apply, and 4.59 to 4.73 µs after `STATUS` shows the core out of reset (8.99 to 9.13 µs when the reload completes an owed commit). The case generator keeps bus accesses that the model compares clear of both intervals, except a write started in the crossing after an apply, which is certain to be refused, and K0 of a case waits for `pending` to read 0 after the configuration's reload (commit `88e1efe`). `apply_lock_drops` times the fall after each of its 27 resets with back-to-back reads 181 ns apart: 8,909 to 9,090 ns when the reload completes an owed commit and 4,545 to 4,727 ns after a plain reload, each within one read of the specification's interval (commit `facfee7`). The fall after an apply is not timed.
18. **The deserializer bands depend on the pin plan.** `flow/receive_regions.py` confines each source's deserializer to a band 16 columns deep beside its pins and fails if a source is not on a side bank.
19. **Our own timing listing is checked only against nextpnr's worst path.** `scripts/timing_paths.py` reproduces nextpnr's worst slack of each routed run, but its other endpoints have not been compared with another timer.
20. **A transmit reset in mid-packet ends the packet with an error symbol.** The pins reset asynchronously, so a packet cut by a transmit PLL unlock ends on TX_ER and is dropped by its frame check sequence. The testbench PHY accepts a TX_ER only inside the window of the reset and 1 µs after it. `eth_commit_wire` also depends on where its accept bursts fall: if the readout latency moves by more than about 150 ns, its first commit no longer lands in a packet and the case fails.
21. **CI takes 13 to 16 minutes, inside the 20 minutes aimed at.** `bash .ci/run` in a clean clone of commit `40029df` with an empty home passed 94 checks with none failed in 755 s on the otherwise idle 15-core machine, and in a clean clone of `4525033` in 947 s with five place-and-route runs beside it. The longest checks were the netlist smoke test (447 s), the Icarus four-state run (418 s) and the synthesis (387 s). A clean clone of `a8efb12` had taken 2,860 s, when the control block unit testbench ran about 30 minutes in Icarus. Since commit `6ddf4f4` CI runs it and the bunch counter testbench in Verilator, and since `09bbb90` each of the ten unit scripts is a CI check of its own, two at a time beside the other groups. The unit testbenches alone took 2,103 s on `281bd87` (`make unit-test`, control block in Icarus), 565 s on `09bbb90` with the control block in Verilator, and 307 s as CI runs them, all with place-and-route runs on the machine.
22. **Repeated code.** The port lists of the readout modules recur in their unit testbenches, in the out-of-context harnesses of `flow/ooc_readout` and in the stand-in tops of the testbench, the two Murphi models share their type and rule declarations, the unit testbenches of the memories and of the receive path share their source drivers, the DP16KD and PDPW16KD simulation models share about 70 lines, the DP16KD instances of the derandomizer, the accept queue and the alignment memory repeat one port list, the plain 18-bit RAM of the netlist check repeats the DP16KD port list, the model's field code and the independent oracle of its unit tests have the same shape by design, the condition-row and channel write ports of the shadow registers differ only in width, and the three PLL instances repeat the port list of the primitive with different tie-offs. The grade-7 crossing harness of `flow/ooc` repeats the shape of its stand-in modules and the port lists of the image, its tests repeat the setup of their handwritten inputs, and the deserializer repeats the CRC-8 step and parity columns of `frame_crc.v` as functions of its own. The initial blocks of the testbench top, the testbench PHY, the bus host and the rate counter unit testbench that zero their counters have the same shape, the pin-stop counters of the testbench top among them. The DP16KD instances of the derandomizer, the frame builder's accept queue and the alignment memories repeat the same 18-bit port wiring, about 50 lines each, for which no shared wrapper was written, the settings registers repeat the settings port list of the control block, and the control block unit testbench repeats the shape of its two reset sweeps. The declaration blocks of the cut-write and pending tasks of the testbench bus host have the shape of declaration and port lists elsewhere (the control block and its testbench, the core, the supervisor, the SDRAM model and two harnesses), which `duplicates` lists by shape alone. The case generation helper of the runt and commit-edge model tests is shared in `tests/model/rig.py`.
23. **Settings-chain covers not all built.** The top-level cases of review rows R69, R70, R75 and R77 pass on commit `facfee7` (`reload_staging`, `commit_orbit_end`, `apply_lock_drops`), and CI runs them. `reload_staging` places its bunch-counter reset before the reload after a `CONTROL` core reset, and the same after a crossing-clock stop is not built. An assertion on the copy edge of each stage is not built. The routed timing of the chain links, the enable tree and the copies stands in for a post-placement check of the longest link (item 26). `bus_reset_cuts` (rows R80 and R81) checks the answer cycles of the specification's Register bus section only for `COMMIT` (cycle 4) and the low half of a 32-bit setting (cycle 14). Its decisions cannot tell a request taken in cycle 2 from one taken in cycle 3, because both would apply at the same orbit start, so only its reads of `COMMIT` tell them apart. No case cuts a core register access or a 16-bit setting write with a bus reset, or drives `bus_reset_n` off the bus clock edges, so those rows of the specification rest on the RTL as read.
24. **The tick counter check leaves out one tick.** The testbench compares every local tick counter with the crossing block in each tick out of core reset except the tick that flags a crossing marker off phase 0: after such a marker the counters lag the crossing block by two ticks until the core reset, which rises at the end of that tick, restarts them. `runt_relock` reaches that tick.
25. **The decision bits reach the lane registers without a register.** The 17-stage path forms them from the prescaler outputs in the tick before the lane and record registers, with the CRC of the word's upper bits registered a tick earlier (review row R64). That path runs from the decision region to the lanes beside bank 7. On commit `281bd87` it met with +1.35 ns on grade-8 seed 1 and 0.00 ns on grade-7 seed 2 (`runs/release-281bd87`).
26. **Settings-chain timing misses on grade 7.** On commit `281bd87` every chain path met on the four grade-8 seeds, with +1.19 ns or more on seed 1, but on grade-7 seed 2 the core reset reaches the enable tree 1.01 ns late and the chain positions load the matrix's active settings with +0.29 ns (`runs/release-281bd87`). No placement step puts a chain position beside its active bit.
