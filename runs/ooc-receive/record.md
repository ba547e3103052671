# Receive path out of context

The receive path (six sources, 22 lanes, alignment memories) was placed and routed alone in a registered harness on the real link pins of the LFE5U-85F grade 8, with `flow/ooc_receive/run.sh 1 2 3 4`. The core clock of the harness enters on the crossing-clock pin and is constrained at 160 MHz, a third above the 120 MHz of the core, and every forwarded clock at 240 MHz, its own rate. The harness has no PLL, so the source clocks keep their own rate and the core gets the margin.

Every clock meets its target on all four seeds.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (harness clock on the crossing-clock pin) | 160 MHz | 184.1 | 170.8 | 176.1 | 179.5 |
| calo_clk | 240 MHz | 251.1 | 265.9 | 269.4 | 269.0 |
| muon0_clk | 240 MHz | 356.8 | 376.2 | 394.0 | 393.7 |
| muon1_clk | 240 MHz | 334.9 | 299.6 | 320.5 | 324.2 |
| muon2_clk | 240 MHz | 313.5 | 306.2 | 309.5 | 318.8 |
| muon3_clk | 240 MHz | 325.7 | 313.3 | 320.5 | 318.7 |
| pileup_clk | 240 MHz | 293.1 | 329.6 | 293.6 | 287.4 |

The calorimeter clock is the tightest source at 251 MHz on seed 1. Its worst path runs from an IDDRX1F output in the I/O cell to the first deserializer flip-flop in the fabric, 2.9 ns of routing inside a 4.17 ns period. Synthesis gives 2,224 LUT4 and 478 CCU2C (about 3,180 LUTs), 3,421 flip-flops and 8 block RAMs for the whole receive path, against the estimate of 5,700 LUTs and 8 RAMs for the link receivers.

No hold violation was reported. The paths between clocks that nextpnr lists but does not time are the toggle and holding-register crossings into the core, routed in 1.1 ns to 2.1 ns, and a single asynchronous reset path of 3.5 ns. The excerpt of seed 1 is in `seed1_summary.txt`.

## Commit 53806b2

We ran the same script again on commit `53806b2`, whose receive path is that of commit `bfbf27b` with a local crossing index per source and a registered word enable per deserializer lane. Every clock meets its target on all four seeds, and no hold violation is reported on any of them.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (harness clock on the crossing-clock pin) | 160 MHz | 172.2 | 183.1 | 181.4 | 185.8 |
| calo_clk | 240 MHz | 306.8 | 274.2 | 280.4 | 265.3 |
| muon0_clk | 240 MHz | 353.4 | 318.2 | 333.4 | 359.8 |
| muon1_clk | 240 MHz | 336.7 | 325.2 | 332.0 | 323.1 |
| muon2_clk | 240 MHz | 301.7 | 316.2 | 306.1 | 320.6 |
| muon3_clk | 240 MHz | 313.1 | 339.4 | 302.7 | 334.5 |
| pileup_clk | 240 MHz | 292.1 | 316.8 | 335.6 | 334.5 |

Synthesis of the receive path gives 2,359 LUT4, 478 CCU2C, 3,514 flip-flops and 8 block RAMs. The calorimeter clock, 251 MHz at worst before, reaches 265 MHz or more with the word enable registered per lane. The harness places the receive path on an empty device, so these figures do not show the competition for the middle of the die that the whole image sees.

Not run: grade 7, and the receive path inside the full image (see the full-image records).

## Grade 7

We timed the receive path at grade 7 with `GRADE=7 sh flow/ooc_receive/run.sh 1 2 3 4`, with the same targets as at grade 8: the harness core clock at 160 MHz and every source clock at 240 MHz. On commit `af6cbf6` the core clock missed on all four seeds and the calorimeter clock on two.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (harness clock on the crossing-clock pin) | 160 MHz | 156.9 | 154.2 | 157.3 | 150.5 |
| calo_clk | 240 MHz | 248.4 | 243.6 | 227.3 | 232.0 |
| muon0_clk | 240 MHz | 304.0 | 294.6 | 291.7 | 290.7 |
| muon1_clk | 240 MHz | 273.4 | 266.8 | 295.0 | 287.7 |
| muon2_clk | 240 MHz | 282.2 | 272.6 | 277.2 | 297.4 |
| muon3_clk | 240 MHz | 277.1 | 285.1 | 249.4 | 279.6 |
| pileup_clk | 240 MHz | 289.2 | 288.0 | 259.7 | 257.0 |

The core clock was held by the alignment memories. Their block RAMs had no output register, so the read data left the RAM 5.05 ns after the clock (4.85 ns on the low half) and took 1.3 ns to 1.6 ns more to reach the `ring_word` register:

```
clk-to-q  5.05  5.05 Source receive.source[4].memory.ring.0.0.DOB4
routing   1.60  6.65 Net receive.source[4].memory.ring_read[22] (24,46) -> (26,57)
```

The calorimeter clock was held by two paths in the deserializer, each with three LUTs and about 3 ns of routing. They ran from `share_hold` through the XOR of the eight lane shares into `holding_one`, and from `hold_count` through the counter's next state into the word-end enable `lane_hold[6].lane_end`.

### Fix

- The ring of each alignment memory is now a PDPW16KD of 512 x 36 with `REGMODE = "OUTREG"`. The read is still taken at the end of tick phase 0, and the output register loads at the end of phase 1, where `ring_word` loaded before. The payload selection therefore starts from a register with 0.8 ns clock-to-out. The read port is enabled in phases 0 and 1 at the same address, so the output register gets the phase-0 read whether or not the clock enable also gates it. No write shares an edge with a read.
- The deserializer keeps the word-end terms a cycle ahead (`hold_soon`, `end_due`), so each lane's load enable is one LUT from registers.
- The CRC residue is split per residue bit into parities of at most four frame bits, held as kept nets, and at most four of those make a registered part. The parts are added in one LUT on the way into the holding register.
- Each lane loads its holding registers on registered enables of its own (`zero_due`, `one_due`), taken a cycle ahead. They are cleared at once by the reset request, so a write is still stopped in the cycle a reset arrives.

### After

Commit `43f6afe` meets every clock on all four seeds at grade 7. The grade-7 run was made on the tree before its last edit, which only moved the declarations of `PARTS` ahead of their first use for Icarus. Synthesis of the deserializer gives the same cell counts before and after that edit.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (harness clock on the crossing-clock pin) | 160 MHz | 170.4 | 167.4 | 167.0 | 177.1 |
| calo_clk | 240 MHz | 304.5 | 297.5 | 314.4 | 287.0 |
| muon0_clk | 240 MHz | 315.4 | 310.7 | 318.6 | 310.9 |
| muon1_clk | 240 MHz | 276.5 | 265.1 | 257.7 | 281.1 |
| muon2_clk | 240 MHz | 260.4 | 260.3 | 259.0 | 264.0 |
| muon3_clk | 240 MHz | 277.6 | 278.1 | 280.8 | 284.2 |
| pileup_clk | 240 MHz | 248.4 | 256.4 | 263.5 | 264.6 |

The worst core path now runs from the capture checks of a link checker into the data input of a ring RAM, with three or four LUTs and 4.2 ns to 4.6 ns of routing (5.6 ns to 6.0 ns against 6.25 ns). On the calorimeter clock it runs from `word_hold` through two LUTs into `part_hold`, with 2.3 ns to 2.5 ns of routing. The muon and pile-up clocks are now limited either by the same part parities (muon2_clk, 259 MHz to 264 MHz) or by the route from an IDDRX1F to the first shift register, which has no logic and 3.0 ns to 3.4 ns of routing. Synthesis of the receive path gives 2,614 LUT4, 478 CCU2C, 3,282 flip-flops and 8 PDPW16KD, against 2,563 LUT4, 3,508 flip-flops and 8 DP16KD before.

At grade 8 (`sh flow/ooc_receive/run.sh 1 2 3 4`), commit `43f6afe` meets every clock except the pile-up clock on seed 1. The first two columns are commit `af6cbf6`, run the same way on seeds 1 and 2.

| Clock | Target | af6cbf6 seed 1 | af6cbf6 seed 2 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| core (harness clock on the crossing-clock pin) | 160 MHz | 179.2 | 182.9 | 205.4 | 194.6 | 196.4 | 203.5 |
| calo_clk | 240 MHz | 282.6 | 277.6 | 328.1 | 321.5 | 308.9 | 298.6 |
| muon0_clk | 240 MHz | 347.3 | 293.2 | 362.8 | 353.1 | 380.2 | 393.2 |
| muon1_clk | 240 MHz | 330.2 | 337.5 | 321.5 | 325.4 | 300.8 | 312.6 |
| muon2_clk | 240 MHz | 298.9 | 320.0 | 291.6 | 322.2 | 294.3 | 312.5 |
| muon3_clk | 240 MHz | 323.5 | 338.2 | 312.8 | 322.2 | 310.1 | 317.5 |
| pileup_clk | 240 MHz | 319.0 | 235.3 | 192.4 | 285.5 | 318.7 | 282.3 |

The pile-up failure is a placement of the harness and not a logic path. The first shift register of pile-up lane 1 was placed 97 columns from its pin, and the route from the IDDRX1F has no LUT:

```
clk-to-q  0.50  0.50 Source pileup_lane_p[1]$tr_io$IOL.RXDATA0
routing   4.70  5.20 Net lane_rise[21] (126,32) -> (29,45)
```

Commit `af6cbf6` fails the same way on seed 2 (3.75 ns from the pin at column 126 to column 51). The full image keeps the deserializers beside their pins, and the harness does not.

We tried the harness once with the deserializers confined by `flow/receive_regions.py` as in the whole image, at grade 7 on commit `43f6afe`. The source clocks then reached 291 MHz to 359 MHz, but the core clock fell to 148.9, 158.4, 148.9 and 156.3 MHz on seeds 1 to 4, because the link checkers follow the deserializers to the sides and their capture checks reach the ring RAMs through 4.9 ns to 5.4 ns of routing. We kept the harness as it was.

### Checks and open points

The outputs of the new deserializer were compared with those of commit `af6cbf6` by a yosys equivalence check (`equiv_make`, `equiv_simple -seq 6`, `equiv_induct -seq 6`) for 2, 3 and 8 lanes, with the asynchronous resets made synchronous by `async2sync`. Every holding-register bit, the toggle and the presence output were proven equal. The check failed, as it should, on copies with `hold_soon` left out of the word-end enable, with one frame bit dropped from a parity, and with the reset request taken off the holding enables. The new alignment memory ran beside the previous one on the project's PDPW16KD and DP16KD models for 600,000 ticks at each width (84, 24 and 12 bits), with random delays, payloads and resets, and no output differed. The same bench reported a difference on a copy that loads the output register in phase 2.

The receive unit test, `make lint` at both grades and the top-level cases smoke, errors, phase_edges, window_drift, relock, core_reset and memories passed at grade 8. At grade 7, smoke, phase_edges and relock were run. The testbench reports a latency of 249,999 ps at nominal phase in these runs. Commit `af6cbf6` gives the same figure on the errors case, and both pass 13,617 checks there.

Open points:

- The pile-up clock fails at grade 8 on seed 1, as described above.
- In the synthesis of the whole receive path, ABC builds 36 of the part registers (8 per muon source, 2 for the calorimeter and 2 for the pile-up) three LUTs deep, because it shares pairs of frame bits between parities. The kept nets hold the deserializer alone to two LUTs.
- The reset request now also reaches the asynchronous clears of the 44 holding enables. nextpnr lists these as paths between clocks and does not time them, as for the reset synchronizer.
- Not run: the grade-7 top-level cases other than smoke, phase_edges and relock, the netlist cases, the synthesis of the whole image at grade 7 and its place and route at either grade. `make synth` at grade 8 completes on commit `ffc99bf` with 41,748 LUT4 equivalents (36,550 LUT4 and 2,599 CCU2C), 43,078 flip-flops and 93 block RAMs.

## Alignment ring write register, commit `b364e69`

On seeds 2 and 3 of `full-grade8-pulled` the core clock fails on 1 and 3 endpoints by 0.07 to 0.44 ns, each from a source's link event history through the frame-present logic and the payload capture multiplexer into the data input of its alignment block RAM. The same class of path was the worst core path of this harness on most seeds of commit `6387c13`, with three or four LUTs and 3.7 to 4.6 ns of routing:

```
clk-to-q  0.46  0.46 Source receive.source[4].link.event_history_TRELLIS_FF_Q_1.Q
routing   1.04  2.55 Net receive.source[4].link.active_LUT4_D_Z[3] (31,63) -> (31,60)
routing   1.50  5.84 Net receive.source[4].capture_valid (30,60) -> (31,70)
setup     0.13  5.97 Source receive.source[4].memory.ring[0].memory.DIB6
```

(grade 7, seed 2). Commit `b364e69` takes the capture word and its slot number into registers at the capture edge and writes the ring from them at the end of phase 0 of the next crossing, the edge at which the ring is read. A delay of 1 reads the slot being written on that edge, where the block RAM gives no defined data, so the memory compares the read and write slots in phase 0 and then takes the frame from the write register, which equals the slot at any other time. The read tick, the capture tick and the latency do not move. The capture logic now ends in fabric flip-flops, and the ring's data input is loaded from a register. The receive path synthesis grows from 2,614 to 2,860 LUT4 and from 3,282 to 3,546 flip-flops (8 PDPW16KD both), mostly the write registers and the three-way output selection. With the two readout changes of `5008038` and `075ccc7`, `make synth` at grade 8 gives 41,922 LUT4 equivalents and 43,772 flip-flops on `b364e69`, against 41,646 and 43,499 on `6387c13`.

`flow/ooc_receive/run.sh 1 2 3 4`, with `GRADE=7` for grade 7, on commits `6387c13` and `b364e69`. The `6387c13` runs repeat the figures of `43f6afe` above.

| Clock | Target | Grade | `6387c13` seed 1 | seed 2 | seed 3 | seed 4 | `b364e69` seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| core | 160 MHz | 8 | 205.4 | 194.6 | 196.4 | 203.5 | 206.0 | 226.6 | 221.3 | 217.3 |
| calo_clk | 240 MHz | 8 | 328.1 | 321.5 | 308.9 | 298.6 | 324.9 | 313.3 | 287.6 | 301.5 |
| muon0 to muon3 | 240 MHz | 8 | 291.6 | 322.2 | 294.3 | 312.5 | 297.5 | 304.0 | 271.2 | 298.7 |
| pileup_clk | 240 MHz | 8 | 192.4, fails | 285.5 | 318.7 | 282.3 | 291.8 | 187.0, fails | 296.4 | 186.5, fails |
| core | 160 MHz | 7 | 170.4 | 167.4 | 167.0 | 177.1 | 181.5 | 182.9 | 189.9 | 185.7 |
| calo_clk | 240 MHz | 7 | 304.5 | 297.5 | 314.4 | 287.0 | 257.6 | 306.7 | 286.9 | 310.8 |
| muon0 to muon3 | 240 MHz | 7 | 260.4 | 260.3 | 257.7 | 264.0 | 262.2 | 285.4 | 261.9 | 243.7 |
| pileup_clk | 240 MHz | 7 | 248.5 | 256.4 | 263.5 | 264.6 | 275.5 | 258.3 | 277.4 | 276.5 |

The muon row gives the slowest of the four muon clocks. Worst core path per seed (logic and routing in ns):

| Grade, commit | Seed | From | To | Logic | Routing |
|---|---|---|---|---|---|
| 8, `6387c13` | 1 | `receive.delay` | `source[5].memory.valid` | 1.12 | 3.75 |
| 8, `6387c13` | 2, 3 | `link.lock_control.state` | ring block RAM data input | 1.29 | 3.80 to 3.85 |
| 8, `6387c13` | 4 | `link.arrival_residue` | ring block RAM data input | 1.24 | 3.67 |
| 8, `b364e69` | 1, 3 | `link.event_history` | `memory.payload` | 1.12 | 3.40 to 3.74 |
| 8, `b364e69` | 2 | `link.lock_control.state` | `link.bunch_count_errors.count` (enable) | 1.12 | 3.30 |
| 8, `b364e69` | 4 | `receive.delay` | `memory.valid` (fill compare) | 1.79 | 2.82 |
| 7, `6387c13` | 1, 2 | `link.event_history` | ring block RAM data input | 1.28 to 1.42 | 4.55 to 4.59 |
| 7, `6387c13` | 3, 4 | `link.lock_control.state`, `link.arrival_residue` | ring block RAM data input | 1.42 | 4.22 to 4.57 |
| 7, `b364e69` | 1, 2 | `receive.delay` | `memory.valid` (fill compare) | 2.00 to 2.06 | 3.41 to 3.52 |
| 7, `b364e69` | 3 | harness `bunch_count` | `bunch_count` (set/reset input) | 1.44 | 3.83 |
| 7, `b364e69` | 4 | `link.event_history` | `memory.payload` | 1.29 | 4.09 |

No worst path of `b364e69` ends in a ring block RAM. The path from the capture logic into the output register, which serves a delay of 0, remains and is now the worst path on three of the eight runs. The pile-up failures at grade 8 are the harness placement described above, the route from the IDDRX1F of pile-up lane 1 at column 126 to its first shift register at column 31 or 26 with no LUT (4.85 and 4.86 ns). The source domains have no change, and their other differences come from the placement.

### Checks

- The new alignment memory ran beside that of `6387c13` on the project's PDPW16KD and DP16KD models for 600,000 ticks at 84, 24 and 12 bits, with random payloads, flags, resets, phase jumps under reset and delays changed at any tick (mostly 0 to 3), on two seeds, one with the crossing number a tick late as the receive path gives it and one without. Every output agreed in every tick, with 32,402 to 42,364 crossings served from the write register. The bench reported differences on copies without the forwarding, with the delay compared instead of the slots, and with the write slot one higher.
- The receive unit testbench passes (4 of 4) and fails its window scenario with the forwarding off. `make unit-test` passes, and `make lint` at both grades.
- Top-level cases at grade 8: `smoke` 18,212 checks, `errors` 13,617, `phase_edges` 14,083, `window_drift` 11,355, `memories` 46,465 and `settings_readback` 23,889, which runs source 3 at a delay of 1. At grade 7, `smoke` 18,219 and `settings_readback` 23,896. All pass, with every decision compared with the model.

Not run: the whole image at either grade, and the grade-7 cases other than those above. The harness still places the deserializers away from their pins (pile-up at grade 8).
