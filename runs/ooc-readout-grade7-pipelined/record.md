# Readout units out of context at grade 7, pipelined

We ran `JOBS=2 GRADE=7 HARNESSES="readout memory ethernet rates" sh flow/ooc_readout/run.sh 1 2` on the RTL of `98df318`, with the harnesses, synthesis and targets of `runs/ooc-readout-grade7`: 160 MHz for the core, memory and rate counter clocks, 167 MHz for `clk_tx` and `rgmii_rxc`. The same command on `1208689` before any change gave exactly the figures of that record. The source memories harness belongs to other work and was not run.

## Cause and fix

The worst paths of the earlier run started at block RAM array outputs or crossed a wide compare or selection into a register. We changed these groups without moving any cycle that a port or the specification sees, and every term now formed a cycle ahead has a check under `TICK_CHECK_SCOPE` that it equals the term it replaces in every cycle where it is used.

- Accept queue. The queue block reads through its output register (`REGMODE_B` `OUTREG`) and a fabric register, and the head entry is kept in a register of its own. The memory is addressed one entry behind the head, after the pop of the same tick, so at a pop its output holds the new head because takes are at least three ticks apart. The newest entry comes from a copy of the last entry written. The check compares the head register with a copy of the queue.
- Crossing ring. The inferred memory and its fabric read register are replaced by eleven DP16KD columns read through their output register, still two ticks from address to data.
- Derandomizer rows. The row select and the row index are registered from the copy phase of the tick before, so the block RAM inputs no longer wait on the choice between the copy's phase and the tick phase.
- Transmitter. The timeout check reads the time less the timeout and one in its first cycle and tests bit 16 of the difference to the stamp in the second. The waiting count is a register formed from the next pointer values. The next MDIO bit is registered a cycle before the pins take it.
- PAUSE receiver. The CRC residue compare is registered with the CRC, one flag per nibble.
- Rate counters. The slot flags are selected for the slot after next by a counter of their own, and the closed window count after a close is kept ready in a register.
- Memory domain. The mover's write and read requests are registers formed from the next values of the settle count, the ring level, the unread count, the packet FIFO room and the derandomizer level. This takes `level_copy` and `settle` off the paths into the controller's command, address and `read_start` registers that fail on the whole grade-7 image. The controller's own start terms are not formed ahead.

## Results

`summary.txt` of the run on `98df318`:

```
harness   seed clock          Fmax  target       logic  route hops  worst path
readout      1 clk_core     150.94  160.00 FAIL   2.23   4.39   13  frames.level -> frames.stale (posedge->posedge)
readout      1 clk_mem      161.03  160.00 PASS   5.05   1.16    1  derandomizer.rows[8].memory -> derandomizer.read_data (posedge->posedge)
readout      2 clk_core     151.81  160.00 FAIL   3.23   3.35   38  frames.overflow -> frames.overflow (posedge->posedge)
readout      2 clk_mem      156.49  160.00 FAIL   5.05   1.34    1  derandomizer.rows[1].memory -> derandomizer.read_data (posedge->posedge)
memory       1 clk_mem      199.24  160.00 PASS   1.50   3.52    6  memory.controller.wait_count -> memory.controller.address (posedge->posedge)
memory       2 clk_mem      176.09  160.00 PASS   2.08   3.60    8  memory.controller.slot_cycle -> memory.controller.read_phase (posedge->posedge)
ethernet     1 clk_mem      172.83  160.00 PASS   2.20   3.58   11  ethernet.fifo.follower_sync.stage2 -> ethernet.fifo.space (posedge->posedge)
ethernet     1 clk_tx       153.56  167.00 FAIL   2.17   4.34   10  ethernet.transmitter.expired -> ethernet.transmitter.expired (posedge->posedge)
ethernet     1 rgmii_rxc    187.79  167.00 PASS   1.65   3.68    6  ethernet.pause.count -> ethernet.pause.to_own_address (posedge->posedge)
ethernet     2 clk_mem      202.06  160.00 PASS   2.20   2.74   11  ethernet.fifo.follower_sync.stage2 -> ethernet.fifo.space (posedge->posedge)
ethernet     2 clk_tx       153.42  167.00 FAIL   2.91   3.61   13  ethernet.poll.bit_count -> ethernet.poll.drive_ahead (posedge->posedge)
ethernet     2 rgmii_rxc    192.05  167.00 PASS   1.50   3.71    6  ethernet.pause.data -> ethernet.pause.residue_match (posedge->posedge)
rates        1 clk          161.55  160.00 PASS   5.05   1.14    1  rates.lane[0].half[0].totals.0.0 -> rates.total_hold (posedge->posedge)
rates        2 clk          164.69  160.00 PASS   5.05   1.03    1  rates.lane[1].half[0].totals.0.0 -> rates.total_hold (posedge->posedge)
```

| Harness, clock | Target (MHz) | Before, seeds 1 and 2 (`1208689`) | After, seeds 1 and 2 (`98df318`) | Result |
|---|---|---|---|---|
| readout, clk_core | 160 | 135.08, 129.17 | 150.94, 151.81 | miss |
| readout, clk_mem | 160 | 164.72, 164.50 | 161.03, 156.49 | miss on seed 2 |
| memory, clk_mem | 160 | 178.86, 197.36 | 199.24, 176.09 | met |
| ethernet, clk_mem | 160 | 204.54, 205.42 | 172.83, 202.06 | met |
| ethernet, clk_tx | 167 | 147.49, 150.63 | 153.56, 153.42 | miss |
| ethernet, rgmii_rxc | 167 | 166.86, 190.22 | 187.79, 192.05 | met |
| rates, clk | 160 | 154.08, 157.68 | 161.55, 164.69 | met |

The rate counters, the memory domain and `rgmii_rxc` now keep the margin on both seeds. Three groups still miss it.

- `clk_core` of the readout harness is limited by the accept queue's level into the stale count and by the 32-bit overflow count with its saturation compare, both in the fabric, about 151 MHz.
- `clk_mem` of the readout harness misses on seed 2 at the derandomizer read, whose blocks still read without output register (5.05 ns from the block). The mover selects the beat from the row two cycles after its fetch, so an output register there must be matched by a change of the fetch schedule in the frame mover.
- `clk_tx` is limited by the expired count's own update loop and by the command bit selection of the MDIO poll, about 153 MHz.

## Checks

- `tests/unit/readout_core/run.sh`: 6,024 passed, 0 failed over four memory clocks, and 8 planted faults caught. The testbench gained a drain-rate case and a run with a 323 MHz memory clock, because the earlier cases never popped a queue of two entries behind a fresh push nor took from a long queue in consecutive crossings, and the two planted faults of the head register went undetected without them.
- `tests/unit/memory/run.sh --short`: 6,408,125 passed, 0 failed. The planted fault `stale_request` trips the request check (`registered request differs from the counts`). The planted fault `no_settle` matched nothing since the settle count became three bits wide, and it now plants into the new settle expression.
- `tests/unit/ethernet/run.sh`: 182 passed, 0 failed. A broken copy of each early term, outside the repository, tripped its check once: the timeout limit, the MDIO bit, the residue flags and the waiting count.
- `tests/unit/readout_tb/run.sh`: 36 passed, 0 failed.
- `tests/unit/rates/run.sh --planted`: 788,784 passed, 0 failed, 8 planted faults detected, two of them by the new checks.
- Top-level cases on the testbench build of `98df318`: `readout_burst`, `readout_pause`, `readout_resets`, `rate_windows`, `eth_commit_wire`, `pause_resets`, `lock_drops_memory` and `owed_overflow` passed. The same eight passed on `c2a49ce`.
- `memory_full` (3.5 million crossings) passed on the build of `c2a49ce` (10,818,313 checks, 0 failed, 1,987 s). It was not run on `98df318`, whose later changes are in the frame builder, the crossing ring, the rate counters and the transmitter, not in the memory domain.

## Not run

- The whole grade-7 image was not placed and routed, so the memory clock of the image, 110 to 118 MHz on `cb67679`, is not measured after the request registers.
- The source memories harness was not run.
