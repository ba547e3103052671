# Whole image, grade 8, first place and route

We placed and routed the whole image on the LFE5U-85F grade 8 in CABGA756 with the committed pin plan, the static placer and seeds 1 and 2 (`make pnr SEED=1` and `SEED=2`, router2). Neither run finished routing. Both were stopped after about 80 minutes in the router, so this record has no routed Fmax, slack or hold figure.

## Figures

Synthesis of the netlist that was placed (`make synth`, yosys `synth_ecp5 -nowidelut`, flattened). Two later edits of the condition array and the compound generators moved the totals by a few LUTs and about 200 flip-flops, and the README gives those.

| Figure | Value |
|---|---|
| LUT4 equivalents | 38,637 (34,999 LUT4, 1,819 CCU2C) |
| Flip-flops | 38,467 |
| Block RAMs | 10 |
| Device use after packing | TRELLIS_COMB 51%, TRELLIS_FF 45% |

Per unit, from a hierarchical synthesis of the same RTL (`flow/synth_units.ys`, no flattening, so each figure is an upper bound):

| Unit | LUTs measured | LUTs estimated | Flip-flops |
|---|---|---|---|
| 80 condition units and the condition array | 22,849 | 17,600 | 7,362 |
| 16 compound generators | 13,088 | 6,000 | 1,104 |
| Channel matrix | 4,288 | 3,400 with the decision | 5,696 |
| Prescalers | 1,153 | 5,500 with the rate counters | 2,177 |
| Muon sort | 692 | 2,000 with the preparation | 363 |
| Receive path (six sources) | about 3,180 (flattened) | 5,700 | 3,421 |
| Shadow registers and readback | 782 | 3,000 with the bus and SDRAM | 8,852 |
| Core register port | 848 | (in the 3,000 above) | 289 |

The staged settings copy inside the decision path adds 9,360 flip-flops and the crossing delay lines 1,584.

Placer timing estimate, seed 1, after placement and before routing (nextpnr log):

```
Info: Max frequency for clock  '$glbnet$muon1_clk_p$TRELLIS_IO_IN': 97.71 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock   '$glbnet$calo_clk_p$TRELLIS_IO_IN': 217.77 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock      '$glbnet$bus_clk$TRELLIS_IO_IN': 54.51 MHz (PASS at 33.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk_core': 69.04 MHz (FAIL at 120.00 MHz)
```

Router2 overused wires by iteration:

| Netlist | Router | Iteration 1 | Lowest | Last |
|---|---|---|---|---|
| earlier revision of the decision path | router1 | | | 90,157 arcs after 75 minutes |
| earlier revision of the decision path | router2 | 71,000 | | 13,160 at iteration 11 |
| this revision, seed 1 | router2 | 71,016 | 1,633 at iteration 21 | 13,789 at iteration 46 |
| this revision, seed 2 | router2 | 69,138 | 1,064 at iteration 26 | 8,999 at iteration 56 |

## Placement

![placement of seed 1](placement.png)

The picture is drawn by `scripts/placement_png.py` from the placement of seed 1, one pixel block per tile: red the condition array, orange the rest of the decision path, green the register block, blue the receive path, purple the output lanes. The condition array fills the upper left half of the fabric and the rest of the decision path the remainder. The shadow registers (green) are scattered through the decision path, next to their staged copies. The receive path sits along the bottom edge, away from its pins on the left and right sides, which matches the drop of the source clocks.

## Cause

The earlier revision of the decision path did not route at all, and the current one comes within about a thousand wires before the router's overuse rises again. The placement estimate puts the core clock at 69 MHz, so the image would miss 120 MHz by about 6 ns per tick even if it routed. The same receive path meets 160 MHz and 240 MHz alone (`runs/ooc-receive`), but in the whole image its source clocks drop to between 98 and 218 MHz, because its logic is pulled away from its pins.

We have not confirmed the congested region, because neither run wrote a routed design or a heat map. The likely causes, from the structure of the netlist, are these:

- The crossbar sends 240 slice bits to all 80 condition units, and the condition units came out 30% above their estimate and the compound generators at twice theirs.
- The 8,800 shadow bits run from the register block to the staged copy in the decision path, and the staged copy then feeds the per-stage settings, so three copies of every setting are spread over the die.

## Next

- Run router2 with `--router2-heatmap` on one seed to find the congested tiles.
- Replicate the slice buses per group of conditions and place each group next to its copy.
- Load the stage settings from the shadow directly, which removes 9,360 flip-flops, and keep the freeze long enough to cover the last stage.
- Time the condition array and the whole decision path out of context at 160 MHz before the next full run.

## Not run

Routing to completion, the timing report of the routed image, hold, the routed delays of the clock crossings, the bitstream, and seeds 3 and 4.
