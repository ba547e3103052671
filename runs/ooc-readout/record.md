# Readout units out of context

We placed and routed the readout units alone on the LFE5U-85F grade 8 (CABGA756), each in a registered harness with few pins, with `flow/ooc_readout/run.sh 1 2 3` (nextpnr-ecp5 0.11.1, static placer, router1, four runs at a time). Every unit input comes from a shift register loaded from one pin per clock, and every output goes through a register and an XOR tree to one pin per clock. The SDRAM pins of the memory domain and the RGMII and management pins of the Ethernet port keep their sites and I/O types from the board constraints, so their registered I/O cells are placed and timed as in the image. Each clock enters on a pin and is constrained a third above its own rate: 160 MHz for the core and memory clocks, 167 MHz for clk_tx and rgmii_rxc.

The RTL is that of commit `57835da` (ring output, transmit timeout check and memory request counts registered), and for the rate counters also that of commit `97b6078`. Synthesis uses the selector cover and LUT mapping of the whole image. Before placement, run.sh compares each unit's cells in the harness netlist with the same unit in the whole-image netlist, and stops if the harness keeps less than 90% of its LUTs or flip-flops or a different number of block RAMs or I/O registers.

| Unit | Harness LUT4 eq. | Harness FF | Harness BRAM | Image LUT4 eq. | Image FF | Image BRAM | I/O registers (both) |
|---|---|---|---|---|---|---|---|
| Frame builder, crossing ring, derandomizer | 975 | 1,371 | 18 | 954 | 1,364 | 18 | 0 |
| Memory domain | 697 | 384 | 0 | 602 | 382 | 0 | 89 |
| Ethernet port | 1,625 | 1,547 | 2 | 1,585 | 1,541 | 2 | 11 |
| Rate counters (`97b6078`) | 2,371 | 1,784 | 4 | 2,293 | 1,780 | 4 | 0 |
| Source memories, memory window | 532 | 833 | 59 | 541 | 817 | 59 | 0 |

The image figures are from `make synth` of commit `97b6078` with `scripts/unit_resources.py`. The two differ by up to 16% (memory domain LUTs), mostly because the image ties some settings to constants that the harness loads from its shift register.

## Results

Three units meet their targets on every seed: the memory domain, the source memories and, after commit `97b6078`, the rate counters. The core clock of the readout and the transmit clock of the Ethernet port miss.

Frame builder and derandomizer (two clocks):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_core | 160 MHz | 137.25 | 129.40 | 129.38 |
| clk_mem | 160 MHz | 190.59 | 190.01 | 188.79 |

Memory domain:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_mem | 160 MHz | 191.35 | 183.39 | 194.06 |

Ethernet port:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_mem | 160 MHz | 232.23 | 210.84 | 213.27 |
| clk_tx | 167 MHz | 134.66 | 134.17 | 129.02 |
| rgmii_rxc | 167 MHz | 197.08 | 218.44 | 200.64 |

Rate counters:

| Revision | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `57835da` | 160 MHz | 144.11 | 141.88 | 137.84 |
| `97b6078` | 160 MHz | 162.02 | 171.91 | 174.95 |

Source memories and memory window:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core | 160 MHz | 182.08 | 175.59 | 175.72 |

Worst routed path per clock (logic and routing in ns, from the nextpnr critical path report; cell names cut back to their register or memory):

| Unit, clock | Seeds | From | To | Logic | Routing |
|---|---|---|---|---|---|
| Readout, clk_core | 1, 3 | `frames.queue` (block RAM output) | `frames.entry_good` | 4.98 | 2.30 to 2.75 |
| Readout, clk_core | 2 | `frames.queue` (block RAM output) | `frames.ring.rows` (address) | 4.45 | 3.28 |
| Readout, clk_mem | all | `derandomizer.rows` (block RAM output) | `derandomizer.read_data` | 4.26 | 0.98 to 1.03 |
| Memory domain, clk_mem | all | `memory.mover.flight` | `memory.controller.address` | 2.23 | 2.92 to 3.22 |
| Ethernet, clk_mem | all | `ethernet.fifo.follower_sync.stage2` | `ethernet.fifo.space` | 1.91 to 2.09 | 2.40 to 2.65 |
| Ethernet, clk_tx | all | `ethernet.transmitter.position` | `ethernet.transmitter.stage_data` | 1.96 | 5.47 to 5.79 |
| Ethernet, rgmii_rxc | all | `ethernet.receive_settings.third` | `ethernet.receive_settings.copy` | 1.12 to 1.49 | 3.46 to 3.69 |
| Rates `57835da` | 1, 2 | `rates.count_tick` | `rates.visit_value` | 2.37 to 2.41 | 4.57 to 4.64 |
| Rates `57835da` | 3 | `rates.slot` | `rates.lane[0].half[1].totals` (address) | 1.72 | 5.53 |
| Rates `97b6078` | 1 | `rates.close_tick` | `rates.counter[35].used.live` | 1.22 | 4.95 |
| Rates `97b6078` | 2 | `rates.slot` | `rates.stale_now` | 2.08 | 3.74 |
| Rates `97b6078` | 3 | `rates.window_orbits` | `rates.window_orbits` | 2.46 | 3.26 |
| Memories | all | `memories.source[n].memories.spy` (block RAM output) | `spy_held` | 4.26 | 1.23 to 1.43 |

From the seed 1 logs:

```
Warning: Max frequency for clock '$glbnet$clk_core$TRELLIS_IO_IN': 137.25 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_mem$TRELLIS_IO_IN': 190.59 MHz (PASS at 160.00 MHz)
Info: 	            SIOLOGIC:      57/    141    40%
Info: Max frequency for clock '$glbnet$clk_mem$TRELLIS_IO_IN': 191.35 MHz (PASS at 160.00 MHz)
Warning: Max frequency for clock    '$glbnet$clk_tx$TRELLIS_IO_IN': 134.66 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 162.02 MHz (PASS at 160.00 MHz)
```

## Cause and fix

**Rate counters.** Two selections by the 6-bit slot number were on the critical paths: the slot's residue flag, which chose the bank in the block RAM address, and the live count after its step adder, which went into `visit_value`. Commit `97b6078` registers the residue and stale flags of the next slot one tick ahead, which is exact because a visit changes only the flags of its own slot, and it selects the count and its step apart and adds them in the following tick, where the sum stage already waited. The unit testbench passes (788,784 checks) with its six planted faults detected. The new registers were also checked by hand with three faults (step dropped, residue or stale flag taken for the current slot instead of the next), and each failed the testbench. The top-level testbench cases `rate_windows`, `smoke` and `reload_freeze` pass on this commit (66,487, 18,213 and 32,058 checks). Seed 1 now passes by 2 MHz. Its worst path is the fan-out of `close_tick` to the clear of all 112 live counts. A scratch trial with a copy of the close and restart ticks for each group of eight slots (not committed) gave 155.38, 163.24 and 170.59 MHz, worse on seed 1, because the window compare in front of the copies (`window_orbits` into `closed_windows`) became the worst path. More margin there needs the compare taken a tick earlier as well.

**Frame builder.** The accept queue is a block RAM whose registered output, `queue_head`, feeds the epoch compare into `entry_good` and the ring address of row 0 directly. The block RAM clock-to-output alone is 4.26 ns of the 6.25 ns period. The fix is one fabric register behind `queue_head`, used for the compare, the entry key and the ring address. The head is read in every tick and taken only in phase 2, so the entry still arrives in time, including an accept pushed into an empty queue in the phase 2 before. We tried this in a scratch copy of the RTL (not committed): clk_core reached 163.93, 167.62 and 163.64 MHz on seeds 1 to 3, and the readout core testbench passed 2,505 of 2,505 checks. The planted fault `no_epoch_check` of that testbench matches the old line text and would need the new register name. The next path with that change runs from `derandomizer.read_frame_core` through the room check and `pop` into `frames.remaining` and `frames.stale` (2.4 ns logic, 3.6 to 3.7 ns routing), and it can be cut by registering `room` a tick early. An older read pointer only makes the room smaller.

**Ethernet transmit.** The header byte is selected from 47 positions by `position[6:0]` and written to `stage_data` in the same cycle, about 2 ns of logic and 5.5 ns of routing over nine hops. A single register after a selection by `position + 1` did not help in a scratch trial (126.6 to 131.4 MHz), because the selector stayed in one stage. A trial with the header selected in two registered stages, eight groups of eight bytes by `position + 2` and then the group, removed that path. The start rule then became the worst path (`release_pointer`, `available` or `pause_timer` through `start` into `packet_open`, 129.1 to 142.1 MHz). Its terms (`waiting != 0`, `full_packet`, `expired != 0` and `pause_timer == 0`) can be registered a cycle early, because a start needs at least nine idle cycles first. Neither trial was committed and neither was simulated, and it is not known what limits clk_tx once both are done.

## After the fixes, commit `86fe804`

The frame builder now copies the queue head into the fabric, takes the room a tick early, compares the stale mark in phase 1 and keeps a registered flag for a non-zero overflow count (commits `bdb5c71` and `86fe804`). The transmitter loads the header bytes into a shift register in the last preamble byte and registers its start conditions. `HARNESSES="readout ethernet" flow/ooc_readout/run.sh 1 2 3` on commit `86fe804`:

| Unit, clock | Target | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| Readout, clk_core | 160 MHz | 170.79 | 164.69 | 172.83 | ring block RAM to its read register, `frames.level` to `frames.head`, `tick_phase` to `frames.remaining` |
| Readout, clk_mem | 160 MHz | 189.36 | 190.51 | 195.31 | derandomizer block RAM to `read_data` |
| Ethernet, clk_mem | 160 MHz | 198.14 | 224.01 | 199.44 | `fifo.follower_sync.stage2` to `fifo.space` |
| Ethernet, clk_tx | 167 MHz | 151.56 | 154.85 | 153.26 | `transmit_settings.second` to `transmit_settings.copy` (seeds 1 and 3), packet FIFO block RAM output to `stage_data` (seed 2) |
| Ethernet, rgmii_rxc | 167 MHz | 219.73 | 203.79 | 196.27 | `pause.crc` to `pause.pause_quanta`, settings copy, `pause.count` |

The harnesses kept 983 LUT4 equivalents, 1,417 flip-flops and 18 block RAMs of the readout (932, 1,410 and 18 in the image) and 1,658, 1,980, 2 and 11 I/O registers of the Ethernet port (1,630, 1,974, 2 and 11). The frame builder now meets its target on all three seeds. The transmit clock gained about 20 MHz and still misses 167 MHz by 12 to 15 MHz. Its worst paths are now the agreement compare of the quasi-static settings copy, which compares two samples of every transmit setting before it loads the copy, and the packet FIFO's block RAM output, which has no fabric register before the byte multiplexer. Both were left as they are.

## Transmit clock after commit `2b90a98`

Two commits pipeline the transmit paths left at `86fe804`, and `HARNESSES=ethernet flow/ooc_readout/run.sh 1 2 3` on commit `2b90a98` meets every clock of the Ethernet port on all three seeds.

- Commit `978a08f` registers the agreement of the quasi-static settings copy. The second and third samples are compared per group of 8 bits into a flag register, the flags are combined per span of 16 into a second register, and the copy then loads from a fourth sample, which holds the value those flags found equal to the one before it. The copy is still taken only from two consecutive equal samples, two enabled cycles later than before. In a scratch simulation a clean change of all 214 transmit bits reached the copy after 6 edges (4 before), about 56 ns at 125 MHz when the first sample is torn. The module also serves the throttle settings of the memory domain and the receive copy of the source MAC address.
- The same commit copies the packet FIFO block RAM output into a fabric register (`fifo.read_word`), so `read_data` follows its address by two cycles. A frame word address is held for four cycles and the first event number is read at position 4, so no address moved.
- Commit `2b90a98` adds an output stage to the transmitter. The CRC step is linear in the register and the byte, so the byte's share is computed from the byte generator's register (`byte_data`, called `stage_data` before) into `stage_term` while the byte moves into `stage_data`, and the CRC loop keeps only its own share. The header shift register now loads from a registered flag (`header_load`). Before, the position compare drove the set and reset inputs of the constant header bits.

Bytes now reach the RGMII pins four cycles after a start instead of three. The start waits for 8 idle cycles instead of 9, so the gap on the wire stays at 12 bytes, and a packet that finds the gap already over leaves 8 ns later than before. The unit testbench of the port reports a smallest gap of 12 bytes in all four scenarios.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_tx, `86fe804` | 167 MHz | 151.56 | 154.85 | 153.26 |
| clk_tx, `978a08f` | 167 MHz | 181.09 | 164.91 | 177.21 |
| clk_tx, `2b90a98` | 167 MHz | 183.55 | 179.63 | 187.72 |
| rgmii_rxc, `2b90a98` | 167 MHz | 222.62 | 212.49 | 202.43 |
| clk_mem, `2b90a98` | 160 MHz | 259.34 | 218.29 | 232.02 |

The `86fe804` figures were taken again on commit `78dc6fd`, whose Ethernet RTL is the same, and they repeat the earlier run to the hundredth. Worst clk_tx path per seed (logic and routing in ns):

| Commit | Seed | From | To | Logic | Routing |
|---|---|---|---|---|---|
| `86fe804` | 1 | `transmit_settings.second` | `transmit_settings.copy` (clock enable) | 1.63 | 4.97 |
| `86fe804` | 2 | `fifo.memory` (block RAM output) | `transmitter.stage_data` | 4.62 | 1.84 |
| `86fe804` | 3 | `transmit_settings.second` | `transmit_settings.copy` (clock enable) | 1.29 | 5.23 |
| `978a08f` | 1 | `transmitter.release_pointer` | `transmitter.frames_end` | 2.45 | 3.08 |
| `978a08f` | 2 | `transmitter.stage_data` | `transmitter.crc` | 1.60 | 4.46 |
| `978a08f` | 3 | `transmitter.position` | `transmitter.header_shift` (reset input) | 1.40 | 4.24 |
| `2b90a98` | 1 | `transmitter.read_arrival` | `transmitter.check_expired` | 2.76 | 2.68 |
| `2b90a98` | 2 | `poll.bit_count` | `poll.mdio_out` | 1.78 | 3.79 |
| `2b90a98` | 3 | `transmitter.read_time` | `transmitter.check_expired` | 2.54 | 2.79 |

```
Warning: Max frequency for clock    '$glbnet$clk_tx$TRELLIS_IO_IN': 151.56 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock    '$glbnet$clk_tx$TRELLIS_IO_IN': 183.55 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    '$glbnet$clk_tx$TRELLIS_IO_IN': 179.63 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    '$glbnet$clk_tx$TRELLIS_IO_IN': 187.72 MHz (PASS at 167.00 MHz)
```

The harness keeps 1,560 LUT4 equivalents, 2,351 flip-flops, 2 block RAMs and 11 I/O registers of the port (1,501, 2,345, 2 and 11 in the image). The 371 new flip-flops are mostly the fourth samples of the two settings copies and the FIFO read word.

The memory domain uses the same settings copy, so its harness was placed and routed again on `2b90a98` (`HARNESSES=memory`, 688 LUT4 equivalents and 421 flip-flops). clk_mem reaches 178.70, 190.15 and 197.55 MHz against 160 MHz. The worst path of seed 1 runs from the harness shift register (`loader.parallel`) to `memory.controller.read_start`, and seeds 2 and 3 keep `memory.mover.flight` to `memory.controller.address`.

On commit `2b90a98` the Ethernet unit testbench passes (182 checks, four scenarios), `make lint` is clean for both grades, the memory unit testbench passes with `--short` (6,407,498 checks) and the readout testbench models pass (36 of 36). The top-level cases pass on the Verilator testbench: `smoke` (18,213 checks), `readout_burst` (24,174), `readout_pause` (27,724), `readout_resets` (16,421), `eth_commit_wire` (27,623), `eth_commit_resets` (28,526), `eth_phy_address` (29,086) and `settings_readback` (23,889). With the data share left out of the CRC update the unit testbench fails its stream scenario on mismatched packets, and the new settings copy matched the old one delayed by two enabled cycles over 200,000 random cycles in a scratch simulation, which failed when the copy loaded from the third sample or a span checked only its first flag.

## Not run

- Hold timing was not read from these runs.
- The harness drives `clk_tx_shifted` from the clk_tx pin, so rgmii_txc is not shifted and the transmit PLL is not placed.
- Paths between clocks are listed by nextpnr but not constrained. In the readout harness the Gray pointers of the derandomizer route in 0.97 ns to 1.12 ns.
- Grade 7 and the units inside the whole image were not run.
- The full memory unit testbench (without `--short`), the other top-level cases and the grade-7 testbench were not run on commit `2b90a98`.

## Transmit open flag and memory-side level, commits `5008038` and `075ccc7`

The routed images of `full-grade8-pulled` and `full-grade7-pulled` miss the transmit clock on one loop. `packet_open` was set by a start and cleared by the release, and the synthesis of commit `6387c13` mapped both onto the clock enable and the set/reset input of its flop, each through the enable logic of `packet_frames`, which reads `packet_open` itself. The flop and that logic were placed 3.2 to 3.7 ns apart each way. The grade-7 image also misses the memory clock on the path that leaves the derandomizer's memory-side level (9.93 ns against 8.33).

- Commit `5008038` keeps the open flag in two registers. `start_taken` is the start of the last cycle, and `packet_kept` is set from it and cleared by the release. `packet_open` is their OR, which equals the old flag in every cycle because a start and the release never fall in the same cycle. The start terms and the flag no longer reach `packet_kept`.
- Commit `075ccc7` copies the derandomizer level into a register of the memory domain, which feeds the frame mover and the throttle. Only wire is left between the derandomizer and that register. The extra cycle is covered by the mover's wait after a fetch and is counted in the throttle budget of the readout design.

Open flag in the whole-image netlist, from `make synth` at grade 8 (cell inputs traced back two LUTs):

```
6387c13  packet_open  CE  LUT4(LUT4(out_last, tx_run), LUT4(packet_open, tx_run, start_ready...))
                      LSR LUT4(out_last, LUT4(packet_frames_CE, ...))
5008038  packet_kept  CE  start_taken
                      LSR LUT4(out_last, tx_run)
         start_taken  DI  LUT4(tx_run, PFUMX(start terms))
```

`HARNESSES=ethernet flow/ooc_readout/run.sh 1 2 3` on commit `6387c13` repeats the figures of `2b90a98` to the hundredth. In this harness the open flag was never the worst path, so the table shows that nothing else got worse. The worst arrival at the open flag comes from the same three placements, routed again with an SDF written and read by `scripts/timing_paths.py`.

| Clock or endpoint | Target | `6387c13` seed 1 | seed 2 | seed 3 | `5008038` seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| clk_tx | 167 MHz | 183.55 | 179.63 | 187.72 | 188.39 | 180.34 | 176.62 |
| rgmii_rxc | 167 MHz | 222.62 | 212.49 | 202.43 | 225.78 | 227.38 | 213.22 |
| clk_mem | 160 MHz | 259.34 | 218.29 | 232.02 | 244.32 | 236.57 | 240.15 |
| Open flag, worst arrival | 5.99 ns | 5.00 | 4.48 | 4.63 | 3.80 | 3.66 | 3.85 |
| `packet_frames` enable, worst arrival | 5.99 ns | 4.27 | 3.96 | 4.15 | 4.69 | 4.71 | 4.78 |

The open flag figures are `packet_open` (clock enable, from `sending` through the start terms) before and `start_taken` after. `packet_kept` takes 2.39 to 2.65 ns. The enable of `packet_frames` is 0.4 to 0.8 ns later than before, because it now reads both registers of the flag. The worst clk_tx paths of `5008038` are `available` to `frames_end` on seeds 1 and 2 (2.54 ns logic, 2.77 and 3.01 ns routing) and `poll.bit_count` to `poll.mdio_out` on seed 3. That seed drops from 187.72 to 176.62 MHz on logic that the change does not touch, so the drop comes from the placement. The harness keeps 1,573 LUT4 equivalents and 2,352 flip-flops of the port (1,560 and 2,351 before).

`HARNESSES=memory flow/ooc_readout/run.sh 1 2 3` before and after the level copy (commit `b364e69`, whose memory RTL is that of `075ccc7`):

| Clock | Target | `6387c13` seed 1 | seed 2 | seed 3 | `075ccc7` seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| clk_mem | 160 MHz | 177.59 | 185.80 | 186.22 | 185.43 | 185.91 | 199.64 |

The worst path stays `memory.mover.flight` to `memory.controller.address` on every seed. The harness loads `derandomizer_level` from its shift register and the readout harness ends `level_mem` in an output register, so neither holds the route between the two units that fails in the image, and the gain on that route is not measured here. The memory harness keeps 681 LUT4 equivalents and 434 flip-flops (664 and 426 before).

Checks:

- A lockstep simulation of the new transmitter against that of `6387c13`, with random run-enable drops biased to starts and releases and, on one seed, a transmit reset driven apart from the run enable, compared every output, `packet_open` and `packet_frames` in every cycle over 12 million cycles on six seeds with no difference. It failed with the OR taken from `packet_kept` alone and with the release clear taken without the run enable.
- SymbiYosys (smtbmc with yices) proves by k-induction at depth 12 that `packet_open` equals a flag kept by the old set and reset rule in every cycle. With the OR taken from `packet_kept` alone the base case fails.
- `make unit-test` passes with the Ethernet testbench unchanged (182 of 182). The memory testbench passes with `--short` (6,407,525 checks). With one more copy of the level it still passes, and with two more it fails on lost frames. Its derandomizer stand-in is a cycle slower than the derandomizer, so the design keeps one more cycle than the testbench shows.
- Top-level cases at grade 8 on `b364e69`: `readout_burst` 24,174 checks, `readout_pause` 27,724, `readout_resets` 16,421, `pause_resets` 44,912, `eth_disable` 39,808, `eth_apply_start` 66,870, `lock_drops_memory` 34,063 and `owed_overflow` 27,574, all passing. At grade 7, `smoke` (18,219) and `readout_burst` (24,181) pass.

Not run: grade 7 in these harnesses, whose script places at `--speed 8` only, the readout harness (its RTL is unchanged), the full memory unit testbench and the whole image at either grade. No case measures the throttle delay from a commit in the core.
