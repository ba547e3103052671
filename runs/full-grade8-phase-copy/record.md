# Image with every unit after the frame builder's phase copy, grade 8

This run placed and routed the grade-8 image of commit `af6cbf6` on four seeds side by side (`make pnr SEED=n`, static placer, router1, deserializer bands, `--threads 2`). Against the routed seed 3 of `bdb5c71` (`runs/full-grade8-pipelined`, core clock 72.80 MHz) it carries three fixes for the worst core paths there. None of the four seeds finished routing in the session, so this record has no routed timing.

## Changes

| Path in seed 3 of `bdb5c71` | Slack | Fix | Commit |
|---|---|---|---|
| Frame builder's 32-bit overflow count, its compare with zero, the accept pulse logic and back into the count | -4.09 to -5.40 ns | a registered flag for a non-zero count (`owed`), and the stale mark compared a tick early | `86fe804` |
| The crossing block's tick phase register into about 130 frame builder registers | -0.2 to -1.8 ns | a second register (`readout_phase`) with the same inputs, which equals `tick_phase` in every tick and drives only the frame builder and the crossing ring | `61925d1` |
| The rate counters' `close_tick` into the counter clears | -0.03 to -0.16 ns | a close strobe and a close-or-adoption strobe per slot, loaded from the same terms | `ff66380`, `af6cbf6` |

The first version of the per-slot strobes held them in two 64-bit registers. Synthesis folded each vector into one flip-flop in spite of the keep attribute on its process, which the flip-flop count showed (43,187 against 43,184 before). Commit `af6cbf6` makes each strobe a single-bit register in its own generate scope, as the receive path does for its local copies, and the rate counters alone then synthesize to 117 more flip-flops. The readout core and rate counter unit testbenches and 12 top-level cases passed on the first version, and the rate counter unit testbench and the cases `rate_windows`, `smoke`, `relock` and `core_reset` on `af6cbf6` before the run.

## Netlist and placement

`make synth` of `af6cbf6`: 41,781 LUT4 equivalents (36,583 LUT4, 2,599 CCU2C), 43,304 flip-flops, 93 block RAMs.

```
Info: 	          TRELLIS_FF:   43304/  83640    51%
Info: 	        TRELLIS_COMB:   43790/  83640    52%
Info: 	              DP16KD:      93/    208    44%
```

The placer's estimates after placement, in MHz. On `bdb5c71` seed 3 the estimate for the core clock was 52.34 MHz and the routed figure 72.80 MHz, so these only flag a new long path.

| Seed | clk_core | clk_mem | clk_tx | calo_clk_p | rgmii_rxc |
|---|---|---|---|---|---|
| 1 | 72.64 | 80.04 | 82.41 | 243.61 | 153.33 |
| 2 | 77.54 | 93.83 | 69.61 | 259.27 | 162.31 |
| 3 | 78.67 | 110.84 | 117.11 | 259.27 | 162.07 |
| 4 | 78.30 | 78.48 | 65.11 | 259.27 | 176.87 |

Each seed started routing about 22 minutes after 20:41 with about 238,300 arcs.

## Routing

Arcs still to route, read from the logs:

| Seed | 21:09 | 21:53 | 22:34 | 23:16 | 23:51 | 00:11 |
|---|---|---|---|---|---|---|
| 1 | 229,886 | 164,852 | 136,266 | 119,617 | 105,471 | 96,552 |
| 2 | 224,313 | 159,862 | 130,492 | 110,820 | 92,382 | 86,601 |
| 3 | 219,705 | 145,402 | 108,694 | 79,725 | 53,331 | 46,899 |
| 4 | 218,409 | 186,942 | 172,950 | 163,848 | n/a | 149,524 |

Seed 3 cleared about 26,000 arcs an hour from 21:53 to 23:51 and then about 1,600 in the ten minutes to 00:11, the same slow tail as before. Seed 3 of `bdb5c71` still had 9,768 arcs left after 11,847 s of router1 and finished at 12,309 s; seed 3 here had 46,899 left after 11,327 s. The runs were still routing when this record was written. The machine ran five to eight place-and-route runs, the full-length runs, the coverage run, three CI runs and the testbench beside them.

No placement picture is committed, because the picture is drawn from the routed netlist.

## What is open

- No routed figure for `af6cbf6`, so the three fixes are not shown on a routed image, and the core clock of the image with every unit stays at the 72.80 MHz of `bdb5c71`.
- The commits after `af6cbf6` change the Ethernet port, the derandomizer read side, the alignment memories and the deserializers, and were not placed at all.
- The router needs more than three hours on every seed of this image, against 18 to 26 minutes before the readout units were added (`runs/full-grade8-link-activity`). A router2 congestion map of `86fe804` put half of the overuse on the nets of the condition array, the shadow-register settings, the channel matrix and the compound generators (`runs/full-grade8-pipelined`). No change was made for that.
