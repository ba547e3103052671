# Source memories out of context at grade 7

We placed and routed the injection and spy memories with the memory window in the memories harness of `flow/ooc_readout`, with `GRADE=7 HARNESSES=memories sh flow/ooc_readout/run.sh 1 2` for `--speed 7` and `HARNESSES=memories sh flow/ooc_readout/run.sh 1 2` for `--speed 8`. The target is 160 MHz, a third above the 120 MHz core clock. The starting point is commit `1208689`, whose source memory RTL is that of `cb67679`, and the change is commit `7d755ba`.

## Cause

On `1208689` the worst path of both seeds at grade 7 runs from a block RAM output into the fabric register that holds it. Yosys infers the memories and cannot use the output register of the DP16KD, so the path starts with the clock-to-output time of the array, 4.85 ns of the 6.25 ns period on seed 1. Every block RAM read of the unit had this form: the window reads of the injection and spy memories and the core read of the injection memory into the payload register. The window write into the injection memory was decoded from the control port's address in the same tick, which is the -0.08 ns path of the grade-7 image of `cb67679`.

```
clk-to-q  4.85  4.85 Source memories.source[0].memories.injection_byte[11].ram.0.0.DOA3
routing   1.94  6.79 Net memories.source[0].memories.injection_window[91] (84,70) -> (84,47)
                     Sink memories.source[0].memories.injection_held_TRELLIS_FF_Q_15.M
```

## Fix

Every injection and spy block is now a DP16KD instance with its output register on each read port.

- The core read of the injection memory is still addressed in tick phase 0 with the count before an adoption, and read at the end of phase 0. The output register of port B loads at the end of phase 1, where the fabric register loaded before, and the capture takes it in phase 2. The block output register therefore replaces the payload register, and no tick of the crossing grid moves.
- The spy write is registered beside the blocks at the end of phase 0 and lands at the end of phase 1 of the same crossing, while the decision path still holds its frames.
- The window takes its strobe, address and data into entry registers, and each source registers the crossing address, the write data and the word enables beside its blocks. A window read passes the block output register and a fabric register before the word selection. An access is answered seven ticks after its strobe instead of four, well inside the 32 ticks of the core register port.

No control term is formed ahead, so no look-ahead assertion was needed. The alignment memory is not part of this unit and was not changed. The tick of each port before and after the change is given in the specification (Injection and spy, section Memory timing).

## Results

`summary.txt` on `1208689`, grade 7:

```
memories     1 clk          147.19  160.00 FAIL   4.85   1.94    1  memories.source[0].memories.injection_byte[11].ram.0.0 -> memories.source[0].memories.injection_held (posedge->posedge)
memories     2 clk          155.45  160.00 FAIL   5.05   1.39    1  memories.source[2].memories.spy.0.0 -> memories.source[2].memories.spy_held (posedge->posedge)
```

`summary.txt` on `7d755ba`, grade 7:

```
memories  harness    559 LUT4 eq    946 FF  59 BRAM   0 IOREG   image    554 LUT4 eq    931 FF  59 BRAM   0 IOREG
memories     1 clk          219.97  160.00 PASS   1.10   3.44    4  memories.access -> memories.crossing (posedge->posedge)
memories     2 clk          204.50  160.00 PASS   1.44   3.45    4  memories.word -> memories.source[5].memories.window_read_data (posedge->posedge)
```

`summary.txt` on `7d755ba`, grade 8:

```
memories     1 clk          243.43  160.00 PASS   1.22   2.89    4  memories.register_index -> memories.source[1].memories.window_write (posedge->posedge)
memories     2 clk          240.04  160.00 PASS   1.22   2.94    4  memories.reset_core -> memories.source[5].memories.window_write (posedge->posedge)
```

| Commit | Grade | Seed 1 (MHz) | Seed 2 (MHz) | Worst path starts at |
|---|---|---|---|---|
| `1208689` | 7 | 147.19 | 155.45 | block RAM array output |
| `7d755ba` | 7 | 219.97 | 204.50 | window registers |
| `1208689` | 8 | 177.49 | 181.29 | block RAM array output |
| `7d755ba` | 8 | 243.43 | 240.04 | window registers |

The harness keeps 559 LUT4 equivalents, 946 flip-flops and 59 block RAMs against 554, 931 and 59 of the unit in the whole-image netlist of `7d755ba`. The registers beside the blocks add 93 flip-flops to the 853 of `1208689`.

On `7d755ba` the unit testbench (`tests/unit/memories/run.sh`, seeds 1 and 2) passed 165,162 checks and caught 13 of its 13 planted faults, one of them new (every word enable set on a window write). With `--netlist` and one seed the window testbench also passed its 9,861 checks on the yosys netlist with the project's DP16KD model. The top-level cases built with Verilator passed: `memories` 57,335 checks, `smoke` 17,406, `core_reset` 11,756, `relock` 14,799 and `errors` 12,895, each with its 69 tick phase copies compared.

## Not checked

- The whole image was synthesized but not placed or routed. The receive path now takes the injection payload from block RAM output registers rather than from fabric registers, and that path is timed only in the whole image.
- The window write now lands two ticks later than before. A commit that sets `SRC_CONFIG.inject` and a write to the same source's injection memory may meet, as before, and the span in which the write can land after the apply grew from one tick to two.
- `make prim-test` compares the netlist of the three older DP16KD users with their RTL, and the source memories are not among them. Their netlist was checked only by the window testbench above, which does not drive the core read of the injection memory through an adoption.
- The longer answer of the window was checked only by the unit testbench and the five cases, not by the full CI.
