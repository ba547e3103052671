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

## Revision of commit `3462982`

We timed the committed RTL of commit `3462982` in the same harnesses (`make -C flow/ooc`, seeds 1 and 2, 160 MHz, static placer). It has the four base-field copies, the eight crossbar bus copies with their own slice counters, and the four channel-matrix input copies. The condition array harness now drives the tick phase instead of the tick ring.

```
unit             seed    COMB      FF     Fmax   160  logic  route hops  worst path
channel_unit        1    5657   14246   201.53  PASS   1.31   3.65    6  loader.parallel -> matrix.channel_settings[16].staged_any
channel_unit        2    5657   14246   215.66  PASS   1.31   3.33    6  loader.parallel -> matrix.channel_settings[21].staged_any
compound_fields     1    7485    2854   171.29  PASS   1.55   4.29    6  loader.parallel -> unit.generator[15].unit.low_part
compound_fields     2    7485    2854   169.81  PASS   1.55   4.34    6  loader.parallel -> unit.generator[15].unit.high_part
condition_array     1   18728   11176   189.93  PASS   1.37   3.90    5  unit.copy[2].bus -> unit.condition[29].unit.selected
condition_array     2   18728   11176   189.57  PASS   1.37   3.91    6  unit.copy[5].bus -> unit.condition[55].unit.selected
decision_path       1   30195   30504   154.80  FAIL   1.50   4.96    7  unit.conditions.condition[3].unit.threshold_slice -> unit.conditions.condition[3].unit.value
decision_path       2   30195   30504   152.51  FAIL   1.62   4.94    6  unit.preparation.sort.slot -> unit.preparation.sort.copy[2].sum_hold
```

The worst-path cell names are cut back to their registers. The crossbar, the compound generators and the channel matrix each meet 160 MHz alone on both seeds. The whole decision path reaches 154.8 and 152.5 MHz, which is 27% and 29% above its 120 MHz clock but short of the 160 MHz target. Its worst paths are the final compare inside a condition unit and the muon sort's selection and pair sum, and the later commit `4204816` moved the sort's selection into each output copy. The compound generator harness feeds one copy of the base fields to all 16 generators, which is harder than the four copies of the design.

Not run: seed 3, and the two-slice and 88-condition variants.

## Revision of commit `8707f12`

The decision path of commit `8707f12` is unchanged since commit `bfbf27b`. Since `3462982` it has gained per-stage commit chains and local strobes, and its muon sort selection is again shared between its output copies. We timed the crossbar and the whole path on seeds 1 and 2 (`make -C flow/ooc SEEDS="1 2" UNITS="decision_path condition_array"`).

```
unit             seed    COMB      FF     Fmax   160  logic  route hops  worst path
condition_array     1   19056   11800   207.17  PASS   1.37   3.46    5  unit.copy[1].bus -> unit.condition[15].unit.selected
condition_array     2   19056   11800   202.06  PASS   1.37   3.58    5  unit.copy[1].bus -> unit.condition[15].unit.selected
decision_path       1   30650   31041   152.14  FAIL   1.64   4.93    8  unit.preparation.sort.slot -> unit.preparation.sort.copy[0].sum_hold
decision_path       2   30650   31041   146.50  FAIL   1.55   5.28    8  unit.preparation.copy[3].value_hold -> unit.compound.generator[13].unit.high_part
```

The crossbar meets 160 MHz with more margin than before (202 and 207 MHz). The whole path reaches 152.1 and 146.5 MHz, 27% and 22% above its clock, and both worst paths now start in the field preparation: the muon sort's slot registers into the pair sums of its copies, and a base-field copy into a compound generator. Both carry 4.9 to 5.3 ns of routing over eight hops, so they need a placement of their own or one more register, not less logic.

Not run: the channel matrix and the compound generators alone at this revision, seed 3, and the two-slice and 88-condition variants.

## The 17-stage path

Commit `dcda0a7` gives the decision path two more stages, a fourth preparation stage and a second register level in front of the channel matrix, and runs it on the core clock in both images. We timed it on seeds 1 and 2 at grade 8 with `make -C flow/ooc SEEDS="1 2" UNITS=decision_path`:

```
unit             seed    COMB      FF     Fmax   160  logic  route hops  worst path
decision_path       1   30838   31389   156.03  FAIL   1.81   4.60   18  unit.compound.generator[10].unit.b_steered -> unit.compound.generator[10].unit.result
decision_path       2   30838   31389   161.00  PASS   1.86   4.35   20  unit.compound.generator[7].unit.a -> unit.compound.generator[7].unit.result
```

The path now meets 160 MHz on one seed of two, against 152.1 and 146.5 MHz for commit `8707f12`. Neither worst path leaves the field preparation any more. Both sit inside one compound generator, from its steered operand through the adder and the result selection, 18 and 20 hops deep.
