# Whole image with every unit, grade 8

This run placed and routed the RTL of commit `eb17b48`, the first image with every unit of the requirements, with `make pnr SEED=n` for seeds 1 to 4 side by side (static placer, router1, deserializer bands, `--threads 2` each). The RTL did not change up to commit `9a07762`. Seeds 4 and 1 routed after 11,002 s and 11,039 s of router1. Both miss the core and transmit clocks, and seed 4 also the memory clock. Seeds 2 and 3 were stopped.

## Figures

Utilization after placement, seed 1 (every seed packs the same netlist):

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 43,640 (52%) | 83,640 |
| TRELLIS_FF | 42,442 (50%) | 83,640 |
| DP16KD | 93 (44%) | 208 |
| EHXPLLL | 3 | 4 |
| IOLOGIC and SIOLOGIC (registered SDRAM and RGMII pins, lane cells) | 25 and 68 | 224 and 141 |
| TRELLIS_IO | 131 | 365 |

Synthesis gives 41,635 LUT4 equivalents, 42,442 flip-flops and 93 block RAMs. The image before the readout (`runs/full-grade8-link-activity`) had 36,311 TRELLIS_COMB and 10 DP16KD.

Timing estimated by nextpnr after placement, seed 1, before routing:

```
Info: Max frequency for clock    '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 185.49 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                     '$glbnet$clk_tx': 99.82 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$calo_clk_p$TRELLIS_IO_IN': 203.46 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock                    '$glbnet$clk_mem': 108.32 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock      '$glbnet$bus_clk$TRELLIS_IO_IN': 62.54 MHz (PASS at 33.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk_core': 72.00 MHz (FAIL at 120.00 MHz)
```

The other source clocks were estimated at 291.8 to 390.8 MHz. The placer's estimate is pessimistic: on the netlist with the memories alone (`runs/full-grade8-memories`) the same estimate was 73.56 MHz and the routed core clock 111.25 MHz, so these figures show where the image is short, not by how much.

Routing progress, router1, in arcs still to route of about 237,000:

| Seed | After 2,342 s | After 5,746 s | After 8,080 s | End |
|---|---|---|---|---|
| 1 | 108,852 | 43,525 | 23,928 | routed after 11,039 s |
| 2 | 191,160 | 154,092 | 134,468 | stopped at 7,847 s |
| 3 | 157,534 | 116,409 | 96,562 | stopped at 7,888 s |
| 4 | 112,174 | 38,424 | 19,482 | routed after 11,002 s |

The image before the readout routed in 1,089 to 1,530 s on every seed. Seeds 2 and 3 were stopped to leave the machine to seeds 1 and 4. Router2 on the placements of seeds 1 and 4 went down from 108,081 overused wires at its first iteration to about 30,000 at iterations 7 to 9, and back up to 48,570 at iteration 14, where it was stopped.

Routed timing, seed 4 (nextpnr log):

```
Warning: Max frequency for clock                   '$glbnet$clk_core': 91.12 MHz (FAIL at 120.00 MHz)
Warning: Max frequency for clock                    '$glbnet$clk_mem': 119.32 MHz (FAIL at 120.00 MHz)
Warning: Max frequency for clock                     '$glbnet$clk_tx': 105.01 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock    '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 187.62 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$calo_clk_p$TRELLIS_IO_IN': 305.06 MHz (PASS at 240.04 MHz)
Info: Max frequency for clock      '$glbnet$bus_clk$TRELLIS_IO_IN': 89.55 MHz (PASS at 33.00 MHz)
```

The other source clocks route at 317.2 to 361.8 MHz, the output word clock at 758.7 MHz and the sample clock at 839.6 MHz.

Routed timing, seed 1 (`scripts/pnr_report.py` summary):

```
  calo_clk_p                                   280.03 against  240.04, slack   0.59 ns  met
  clk_core                                      88.64 against  120.00, slack  -2.95 ns  FAILED
  clk_mem                                      136.13 against  120.00, slack   0.99 ns  met
  clk_tx                                       104.78 against  125.00, slack  -1.54 ns  FAILED
  rgmii_rxc                                    187.41 against  125.00, slack   2.66 ns  met
  bus_clk                                       83.81 against   33.00, slack  18.37 ns  met
```

The other source clocks of seed 1 route at 322.8 to 356.3 MHz. Both summaries count 0 hold and minimum-delay violations in the routed timing report.

On seed 1, 23 core-clock endpoints fail. Sixteen are the bits of the `FRAMES_EMPTY` counter and one the frame builder's `full` flag, all from the crossing ring's block RAM output (worst -2.95 ns, 4.26 ns of it the block RAM's clock to output). The others are two from the preparation of muon 3 (-0.40 ns), one inside the condition array (-0.21 ns) and two inside the memories of muon 3 (-0.16 ns).

The worst path of each failing clock:

| Clock | From | To |
|---|---|---|
| clk_core | crossing ring block RAM output (4.26 ns clock to output, no output register) | the tag compare of the frame builder (`entry_good`) |
| clk_mem | the read-issue pointer of the frame mover | the carry chain of the SDRAM-full level compare |
| clk_tx | the timeout flag of the packet transmitter | the carry chain of its timeout check |

Each is a path that the readout added, and each can be cut by one register: the ring's output register, and the level compare and timeout check taken from registered pointers one cycle earlier.

## Cause

The image grew by 7,300 logic cells, 7,200 flip-flops and 83 block RAMs. The 59 block RAMs of the injection and spy memories are placed along the block RAM rows, which cross the middle of the die where the crossbar was already the congested part. Where the router spends its time was not measured in this run (no heat map was written). The placement picture of seed 4 shows the decision path (red and orange) filling the middle, the receive path (blue) on both sides, the Ethernet port (pink) and the memory domain (brown) beside their pins at the top, the rate counters (yellow) on the right and the frame builder and derandomizer (light blue) above the crossbar.

Three clocks are short already in the placer's estimate: the core clock, the memory clock and the transmit clock, and the calorimeter clock, which routed at 305.1 MHz. On the netlist with the memories alone the worst core paths ran from the boundary copy of muon 0 through the CRC check into its alignment memory, which commit `958827c` rebuilt, and from the core reset into the prescaler restart.

Next, in order: register the crossing ring's output and the two compares above, and route again; confine the injection and spy memories beside their sources with the deserializer bands, so that the middle block RAM rows stay with the crossbar and router1 returns to its earlier run time.

## Placement

![placement of seed 4, routed](placement.png)

Red is the condition array, orange the rest of the decision path, blue the receive path, green the register block, purple the output lanes, teal the injection and spy memories, yellow the rate counters, light blue the frame builder and derandomizer, brown the memory domain and pink the Ethernet port.
