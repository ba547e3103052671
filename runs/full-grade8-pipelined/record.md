# Image with every unit after the readout pipelining, grade 8

This run placed and routed the grade-8 image after the three worst paths of `runs/full-grade8-all-units` were cut. Commit `bdb5c71` registers the crossing ring's output and read address, the frame mover's request counts, the transmit timeout check, the accept-queue head, the derandomizer room, the transmit start conditions and the header byte, and the rate counters' next-slot flags. Commit `cfbfa8e` has the same readout RTL and adds the grade-7 parameter, which changes the grade-8 netlist slightly. Both were run with `make pnr SEED=n` (static placer, router1, deserializer bands, `--threads 2`). Seed 3 of `bdb5c71` routed after 12,309 s of router1 and meets every clock except the core clock, which fell to 72.80 MHz on the frame builder's overflow count. No other seed finished routing in the session.

## Netlist and placement

| Commit | LUT4 equivalents | Flip-flops | Block RAMs | TRELLIS_COMB after packing |
|---|---|---|---|---|
| `eb17b48`, previous record | 41,635 | 42,442 | 93 | 43,640 (52%) |
| `bdb5c71` | 42,022 | 42,756 | 93 | 44,031 (52%) |
| `cfbfa8e` | 41,888 | 42,758 | 93 | not read |

The placer's estimate after placement, in MHz (it was 72.0, 108.3 and 99.8 for the core, memory and transmit clocks on seed 1 of `eb17b48`, which then routed at 88.6, 136.1 and 104.8):

| Commit, seed | clk_core | clk_mem | clk_tx | calo_clk_p | rgmii_rxc |
|---|---|---|---|---|---|
| `bdb5c71`, 1 | 73.57 | 81.91 | 101.13 | 251.19 | 149.25 |
| `bdb5c71`, 2 | 81.80 | 86.94 | 111.01 | 236.24 | 171.47 |
| `bdb5c71`, 3 | 52.34 | 102.99 | 106.81 | 276.24 | 181.26 |
| `bdb5c71`, 4 | 71.91 | 99.01 | 107.42 | 250.94 | 173.46 |
| `cfbfa8e`, 1 | 68.05 | 92.22 | 111.64 | 272.11 | 192.34 |
| `cfbfa8e`, 2 | 76.07 | 106.87 | 99.45 | 239.98 | 185.49 |

The estimate varies by more than a factor of 1.5 between seeds of one netlist and does not follow the routed result closely, so these figures were used only to catch a new long path before routing. That is how the first version of the ring read address was found: on commit `5298b3e` the row-0 address came from the accept queue's block RAM output through a multiplexer into eleven block RAMs, and the estimate for the core clock fell to 42.9 to 58.2 MHz on four seeds. Those runs were stopped after placement. With the address registered (commit `ef5f172`) the estimate came back to 60.9 to 67.2 MHz on the three seeds without bands, and those runs were stopped in turn for the fixes of `bdb5c71`.

## Routing

Router1 had 238,387 arcs to route on every seed. Arcs still to route, read from the logs:

| Commit, seed | 17:23 | 18:08 | 18:50 | 19:00 | 19:33 |
|---|---|---|---|---|---|
| `bdb5c71`, 3 | 93,553 | 45,792 | 25,278 | 23,427 | 12,458 |
| `bdb5c71`, 1 | 184,223 | 141,811 | 120,129 | 114,918 | 105,214 |
| `bdb5c71`, 2 | 176,521 | 136,534 | 113,144 | 108,233 | 88,625 |
| `cfbfa8e`, 1 | 193,479 | 154,450 | 139,635 | 134,794 | 125,639 |
| `cfbfa8e`, 2 | 208,042 | 144,207 | 117,275 | 112,366 | 100,269 |

Seed 3 of `bdb5c71` started routing about 30 minutes after 16:05, and seeds 1 and 2 of both commits about 30 minutes after 16:42 and 16:55. Seed 4 of `bdb5c71` slowed to 237 s per thousand router iterations with 199,095 arcs left and was stopped at 17:07. Seeds 1 and 2 of `bdb5c71` and seeds 1 and 2 of the grade-7 runs were stopped by mistake at 16:40, 20 to 35 minutes into placement, and started again. Seeds 1 and 2 of both commits were stopped at 19:33, because they could not finish in the session, to leave the machine to seed 3 of `bdb5c71`. At 19:43, after 11,847 s of router1, seed 3 still had 9,768 arcs to route, and it finished after 12,309 s.

The machine ran five to eleven place-and-route runs, the testbench, two CI runs and the full-length runs at the same time, so the router had about one core each, as before. Seed 3 removed about 1,900 arcs in its last ten measured minutes against about 20,000 in an hour earlier, the same slow tail as the seeds of `eb17b48`, which needed 11,000 s in all.

## Routed timing, seed 3 of `bdb5c71`

```
  clk_core                                      72.80 against  120.00, slack  -5.40 ns  FAILED
  clk_mem                                      134.52 against  120.00, slack   0.90 ns  met
  clk_tx                                       128.49 against  125.00, slack   0.22 ns  met
  rgmii_rxc                                    196.66 against  125.00, slack   2.91 ns  met
  calo_clk_p                                   307.13 against  240.04, slack   0.91 ns  met
  bus_clk                                       92.60 against   33.00, slack  19.50 ns  met
Hold and minimum-delay violations in the routed timing report: 0
```

The other source clocks route at 322.2 to 391.5 MHz, the output word clock at 819.0 MHz and the sample clock at 851.8 MHz. Against seed 1 of `eb17b48` the memory clock stays met (136.1 before) and the transmit clock now meets 125 MHz (104.8 before), with 0.22 ns to spare. The core clock is worse (88.6 before).

411 core-clock endpoints fail. The worst 32 are the bits of the frame builder's overflow count (-4.09 to -5.40 ns). The path leaves the count, goes through its 32-bit compare with zero, crosses 4.5 ns of routing to the accept pulse logic beside the bunch counter, and comes back another 4.7 ns into the count's adder. Then come about 130 endpoints of the frame builder loaded from the tick phase register of the crossing clock block (event sequence, entry key, copy sequence and frame, queue pointers, level, stale and remaining counts, -0.2 to -1.8 ns), 16 of the rate counters' window count and 35 clears of the rate counters from `close_tick` (-0.03 to -0.16 ns), and a few single endpoints of the memories, the field preparation and the receive path.

Commit `86fe804` already replaces the compare of the overflow count in `blocked` and `take` with a registered flag and takes the stale mark a tick earlier, but it was not routed. The tick phase register drives every tick-phase decode of the core, so the frame builder needs a copy of its own beside it, and the rate counters a copy of `close_tick` per group of counters (a trial of that on the rate counters alone is in `runs/ooc-readout`).

![placement of seed 3 of bdb5c71, routed](placement.png)

## Bands for the injection and spy memories

In the routed image of `eb17b48` each source's memory block RAMs were spread over the whole width of the two block RAM rows at Y 70 and 82. `SOURCE_MEMORY_BANDS=1` (in `flow/receive_regions.py`) confines them to the side of their source's pins, X 1 to 45 or X 80 to 125 and Y 40 to 88. On commit `ef5f172` the placer's core-clock estimate was 46.5, 68.1 and 49.5 MHz with the bands against 66.4, 60.9 and 67.2 MHz without them, on seeds 1 to 3. The banded runs were stopped after placement, and the bands stay off by default. Whether they shorten routing was not measured.

## Where the congestion is

A separate run placed the netlist of commit `86fe804` (seed 3, static placer) and routed it with router2 and `--router2-heatmap`, only to read its congestion maps, and was stopped after two iterations:

```
Info:     iter=1 wires=1026074 overused=98470 overuse=117886 archfail=NA
Info:     iter=2 wires=1079329 overused=64504 overuse=70555 archfail=NA
```

Overuse per net at iteration 2, grouped by unit:

| Unit | Share of overuse |
|---|---|
| Condition array (`core.decision.conditions`) | 27.1% |
| Shadow registers (`core.control.shadow`), the settings nets into the decision path | 10.3% |
| Channel matrix | 7.9% |
| Compound generators | 4.8% |
| Receive path of the calorimeter | 1.8% |
| Field preparation | 1.5% |
| Injection and spy memories of the calorimeter | 1.1% |
| Every other unit, each | under 1% |

By coordinate, 58% of the overuse lies in the middle of the die (X 32 to 95, Y 16 to 95), where the crossbar is placed. The readout units add little overuse of their own. They take area and block RAM sites around the crossbar, and the crossbar and the settings nets of the shadow registers have to route through what is left.

## Resources by unit, commit `86fe804`

Per unit of the grade-8 image of commit `86fe804`, from `scripts/unit_resources.py`, beside the estimates of the requirements:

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

## What is open

- Only seed 3 of `bdb5c71` routed, and its core clock fails.
- Commit `86fe804`, after these runs, also shifts the Ethernet header out of a register and registers the frame builder's stale mark and overflow flag. It was timed only in the out-of-context harnesses (`runs/ooc-readout`).
- The router2 congestion maps above come from iteration 2 of one seed. Which nets router1 still fights for in its last hours was not measured.
