# Decision path out of context

The decision path and three of its units were placed and routed alone in registered harnesses with few pins (`flow/ooc`, `make -C flow/ooc`), on the LFE5U-85F grade 8 in CABGA756, with the clock constrained at 160 MHz, a third above the 120 MHz of the decision path. Synthesis used `synth_ecp5 -nowidelut` with a multiplexer cover for the crossbar selectors (`flow/ooc/mux_map.v`), and placement used the static placer.

These runs were made on working revisions of the decision path during its design. The committed revision differs in the slice offset of the condition array and in the compound generators, and it was not timed out of context. The figures therefore show where the design stands, not what the committed RTL achieves.

Units, first revision (three seeds):

```
unit             seed    COMB      FF     Fmax   160  logic  route hops  worst path
channel_unit        1    5655   14025   175.25  PASS   1.13   4.58    5  loader.parallel_TRELLIS_FF_Q_1127 -> matrix.active_any_TRELLIS_FF_Q_10
channel_unit        2    5655   14025   161.97  PASS   1.29   4.88    6  loader.parallel_TRELLIS_FF_Q_2564 -> matrix.active_any_TRELLIS_FF_Q_28
channel_unit        3    5655   14025   169.00  PASS   1.29   4.62    6  loader.parallel_TRELLIS_FF_Q_2566 -> matrix.active_any_TRELLIS_FF_Q_28
compound_fields     1    7793    2985   223.71  PASS   1.19   3.28    4  loader.parallel_TRELLIS_FF_Q_376 -> unit.generator[0].unit.operand_b_TRELLIS_FF_Q_6
compound_fields     2    7793    2985   215.05  PASS   1.19   3.46    4  loader.parallel_TRELLIS_FF_Q_275 -> unit.generator[10].unit.operand_a_TRELLIS_FF_Q_9
compound_fields     3    7793    2985   221.24  PASS   1.19   3.33    4  loader.parallel_TRELLIS_FF_Q_39 -> unit.generator[2].unit.operand_a_TRELLIS_FF_Q_4
condition_array     1   15648    9939   182.38  PASS   1.15   4.33    5  unit.condition[6].unit.selected_TRELLIS_FF_Q -> unit.condition[6].unit.value_TRELLIS_FF_Q
condition_array     2   15648    9939   194.51  PASS   1.15   3.99    5  unit.condition[35].unit.selected_TRELLIS_FF_Q_5 -> unit.condition[35].unit.value_TRELLIS_FF_Q
condition_array     3   15648    9939   200.16  PASS   1.15   3.84    5  unit.condition[13].unit.selected_TRELLIS_FF_Q -> unit.condition[13].unit.value_TRELLIS_FF_Q
```

Whole decision path, first revision and a later one:

```
unit             seed    COMB      FF     Fmax   160  logic  route hops  worst path
decision_path       1   28849   36073   121.88  FAIL   1.42   6.78    6  unit.compound.generator[5].unit.operation_TRELLIS_FF_Q -> unit.conditions.copy[1].bus_TRELLIS_FF_Q_177
decision_path       2   28849   36073   132.10  FAIL   1.43   6.14    7  unit.compound.generator[14].unit.operation_TRELLIS_FF_Q -> unit.conditions.copy[3].bus_TRELLIS_FF_Q_231
decision_path       3   28849   36073   118.41  FAIL   1.42   7.02    6  unit.compound.generator[3].unit.operation_TRELLIS_FF_Q_1 -> unit.conditions.copy[1].bus_TRELLIS_FF_Q_162
decision_path       1   28099   35922   152.37  FAIL   1.91   4.65   11  unit.compound.generator[7].unit.b_TRELLIS_FF_Q_10 -> unit.compound.generator[7].unit.result_TRELLIS_FF_Q_5
decision_path       2   28099   35922   161.71  PASS   1.97   4.22   18  unit.compound.generator[6].unit.a_TRELLIS_FF_Q_3 -> unit.compound.generator[6].unit.result_TRELLIS_FF_Q_6
```

| Revision | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| first | 121.9 MHz | 132.1 MHz | 118.4 MHz |
| later | 152.4 MHz | 161.7 MHz | not finished |

The units meet 160 MHz alone on most seeds. The condition array reaches 182 to 200 MHz with 15,648 LUTs and 9,939 flip-flops, and its worst path stays inside one condition unit. The whole decision path did not meet 160 MHz on the first revision, because the path from the compound generators' operation registers to the replicated slice buses of the crossbar crossed the die in about 6.8 ns of routing. The later revision moved the worst path into a compound generator (4.7 ns of routing, 11 hops) and met 160 MHz on one seed of two.

Not run: the committed revision, the grade-7 variant with two slices, the variant with 88 conditions and 35 channels, and hold and clock-crossing figures, which a single-clock harness does not have.
