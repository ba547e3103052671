# Decision path regions and lane registers on commit 1208689

We synthesized commit `1208689` with `make synth` (42,232 LUT4 equivalents, 45,761 flip-flops, 105 block RAMs) and placed it with `make pnr`, one nextpnr thread per run and two runs at a time. Only the free grade-8 seed 1 run was routed to the end, so every other figure below is from placement.

## Cause

The old band (`DECISION_BAND=1`, X 1 to 98, Y 1 to 33) is not over capacity. It holds 2,910 PLC tiles and takes 5,517 LUTs (24%) and 15,106 flip-flops (65%). The static placer's solver does not see regions, so it leaves the confined cells where their nets pull them, and the strict legaliser must then find each one a site by random tries on rings around that position, ripping up other cells once the ring is wide. On grade-8 seed 1 the run stayed on this line from 11:51 until it was stopped at 12:06:

```
Info: overlap: COMB=9.8%, FF=4.4%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 59249 cells...
```

## Fix

`DECISION_REGIONS=1` confines the preparation and compound generators to the bottom, the condition array to the middle and the matrix with the prescalers above it, with the receive paths at the sides and the readout at the top kept out of the condition array's region (doc/floorplan.rst, Decision path regions). Each region is drawn where the free placement puts its unit and stays below 70% full. The script prints, for example:

```
decision_regions: conditions X17..109 Y35..74, 3441 PLC tiles, block RAM rows [46, 70], 16606 LUTs of 27528 (60%, 480 in carry chains), 9347 flip-flops of 27528 (34%)
```

| Run | Strict legalisation | Placement | HPWL after legalisation | Placer estimate, clk_core |
|---|---|---|---|---|
| Grade 8 seed 1, free | ended | 11 min, SA 388.82 s | 618,284 (+251,581) | 79.92 MHz |
| Grade 8 seed 1, old band | not ended after 15 min, stopped | | | |
| Grade 8 seed 1, regions | not ended after 17 min, stopped | | | |
| Grade 8 seed 1, decision path regions only | not ended after 7 min, stopped | | | |
| Grade 7 seed 1, regions | ended in under a minute | 9 min, SA 289.56 s | 787,147 (+360,933) | 59.58 MHz |
| Grade 8 seed 2, regions | ended | 12 min, SA 380.90 s | 787,786 (+365,438) | 67.96 MHz |

The regions legalised on grade-7 seed 1 and grade-8 seed 2 but not on grade-8 seed 1, so whether they legalise depends on where the solver leaves the cells, and `DECISION_REGIONS` stays off. Both placements that legalised end with an HPWL about 27% above the free grade-8 placement, and the grade-8 seed 2 estimate of 67.96 MHz is below the 79.92 MHz of the free seed 1, although the seeds differ. The grade-7 run was stopped in routing, and no grade-7 free placement of this netlist was made, so its estimate has no baseline here.

The regions did what they were drawn for on the grade-7 placement. Counted from `placement.txt`, the condition array's box (X 17 to 109, Y 35 to 74) held no readout cell and 67 receive cells, all outside the confined link checkers, against 2,983 readout and 3,303 receive cells in the same box on the free grade-8 placement. The condition array's median tile was X 59 Y 54, the preparation's X 57 Y 85 and the matrix's X 54 Y 27.

![Grade-7 seed 1 with DECISION_REGIONS=1, placed](placement-grade7-seed1.png)

## Lane registers

`flow/place_crossing_flops.py` now moves the nine flops that feed the ODDRX2F cells of `dec_lane` and `dec_clk`. On the free grade-8 seed 1 placement it printed:

```
place_crossing_flops: core.output_lanes.lane0_bits_TRELLIS_FF_Q_1 moved 35 tiles towards dec_lane_p[0]$tr_io
place_crossing_flops: core.output_lanes.lane1_bits_TRELLIS_FF_Q_2 moved 29 tiles towards dec_lane_p[1]$tr_io
place_crossing_flops: core.output_lanes.serializer.clock_enable_TRELLIS_FF_Q moved 0 tiles towards dec_clk_p$tr_io
```

The lane registers moved 9 to 35 tiles on free grade-8 seed 1, 0 to 43 tiles on grade-8 seed 2 with the regions and 6 to 38 tiles on grade-7 seed 1. The clock enable of `dec_clk` was already beside its pin in every run. The new tests in `tests/flow/test_place_crossing_flops.py` failed on the script before the change (4 failed, 4 passed) and pass after it, with `make flow-test` at 121 passed.

## Not checked

Only the free grade-8 seed 1 run was routed, so the effect of the regions on routing is not measured. That run met the core clock at 120.18 MHz, its crossing check passed, and the worst lane path was 2.39 ns against 3.50 ns, from `lane_reset` into the LSR of the dec_lane 0 cell, which the move leaves alone. The grade-8 stall of the regions was seen on seed 1 only, and no seed beyond 2 was tried.
