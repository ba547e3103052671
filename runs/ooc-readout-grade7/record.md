# Readout units out of context at grade 7

We ran `GRADE=7 sh flow/ooc_readout/run.sh 1 2` on the RTL of `cb67679` (the script change of commit `ddabaf7` passes `--speed 7` and writes to `build/ooc_readout_grade7`), with the same harnesses, synthesis and targets as the grade-8 runs of `runs/ooc-readout`: a third above each clock, 160 MHz for the core and memory clocks and 167 MHz for the transmit and `rgmii_rxc` clocks. Two seeds per harness, run beside a grade-8 release run.

`summary.txt` of the run:

```
harness   seed clock          Fmax  target       logic  route hops  worst path
readout      1 clk_core     135.08  160.00 FAIL   5.40   2.00    2  frames.queue[0].memory -> frames.ring_read (posedge->posedge)
readout      1 clk_mem      164.72  160.00 PASS   5.05   1.02    1  derandomizer.rows[3].memory -> derandomizer.read_data (posedge->posedge)
readout      2 clk_core     129.17  160.00 FAIL   5.40   2.34    2  frames.queue[0].memory -> frames.ring_read (posedge->posedge)
readout      2 clk_mem      164.50  160.00 PASS   5.05   1.03    1  derandomizer.rows[10].memory -> derandomizer.read_data (posedge->posedge)
memory       1 clk_mem      178.86  160.00 PASS   1.47   4.12    5  memory.level_copy -> memory.controller.address (posedge->posedge)
memory       2 clk_mem      197.36  160.00 PASS   1.47   3.60    5  memory.level_copy -> memory.controller.address (posedge->posedge)
ethernet     1 clk_mem      204.54  160.00 PASS   2.01   2.88   10  ethernet.fifo.follower_sync.stage2 -> ethernet.fifo.space (posedge->posedge)
ethernet     1 clk_tx       147.49  167.00 FAIL   3.12   3.66   21  ethernet.transmitter.read_arrival -> ethernet.transmitter.check_expired (posedge->
ethernet     1 rgmii_rxc    166.86  167.00 FAIL   1.50   4.49    6  ethernet.pause.crc -> ethernet.pause.pause_toggle (posedge->posedge)
ethernet     2 clk_mem      205.42  160.00 PASS   2.01   2.86   10  ethernet.fifo.follower_sync.stage2 -> ethernet.fifo.space (posedge->posedge)
ethernet     2 clk_tx       150.63  167.00 FAIL   2.43   4.21    8  ethernet.poll.bit_count -> ethernet.poll.mdio_out (posedge->posedge)
ethernet     2 rgmii_rxc    190.22  167.00 PASS   1.50   3.76    6  ethernet.pause.crc -> ethernet.pause.pause_quanta (posedge->posedge)
rates        1 clk          154.08  160.00 FAIL   2.42   4.07    9  rates.slot -> rates.rest_now (posedge->posedge)
rates        2 clk          157.68  160.00 FAIL   2.42   3.92    8  rates.slot -> rates.stale_now (posedge->posedge)
memories     1 clk          147.19  160.00 FAIL   4.85   1.94    1  memories.source[0].memories.injection_byte[11].ram.0.0 -> memories.source[0].memor
memories     2 clk          155.45  160.00 FAIL   5.05   1.39    1  memories.source[2].memories.spy.0.0 -> memories.source[2].memories.spy_held (posed
```

Only the memory domain, the Ethernet port's memory clock, the derandomizer's read side and `rgmii_rxc` on seed 2 keep the margin. Every unit still meets its own clock at grade 7 (120 and 125 MHz) in the harness, but not the third above it. The worst paths start at block RAM outputs (the accept queue into the ring read address, 5.40 ns of logic of which the block RAM takes most, the injection and spy memories into their holding registers), or cross the transmitter's timeout check and the MDIO poll, and the rate counters' slot selection. These are the same groups that fail on the whole grade-7 image (`runs/release-cb67679`). Nothing was changed after this run.
