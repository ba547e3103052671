# Crossing check on the routed grade-8 image

We ran the crossing check of commit `f04b6a1` on the routed grade-8 seeds 1 and 2 of `runs/full-grade8-pulled` (RTL of commit `61ddb5a`, flow of commit `27690be`, `make pnr GRADE=8 SEED=n PNR_TAG=_pull PULL_SHADOW_MASKS=1`), read-only, and on grade-7 seed 12 of `runs/full-grade7-pulled` (netlist of `0888acf`, RTL of `61ddb5a`). The command was

```
make crossing-check SEED=n PNR_TAG=_pull            # GRADE=7 SEED=12 for grade 7
```

with `build/` on the cache folder of those runs. Seed 3 was not checked. Each run took about 16 s.

Before this change the check knew only the transfers between the core and the 80 MHz decision clock. On grade 8 it stopped at once:

```
crossing_check: no register on the decision clock
```

Now every clock net must be named, every crossing path must match one row, and every row must match something. Both grade-8 seeds give 15,544 crossing paths and 8 dual-clock block RAMs, every path and RAM matches exactly one entry, none is left unmatched, and all 30 of nextpnr's cross-clock paths agree with the SDF within 5 ps.

## Result

| | Before (commit `6387c13`) | After (commit `f04b6a1`) |
|---|---|---|
| Grade 8, seeds 1 and 2 | not run, no decision clock | 29 rows, 3 block RAM rows, 9 reset and level entries; fails on 3 entries on each seed |
| Grade 7, seed 12 | 9 rows, 14,792 paths, 525 bus-to-core paths not checked; fails the marker by 0.34 ns | 37 rows, 15,790 paths, none unmatched; fails on 7 entries |

Worst figure per row on grade 8, in ns. A skew is the spread over the bits of a pointer or copy.

| Row | Paths | Seed 1 | Seed 2 | Bound | Skew, seeds 1 and 2 |
|---|---|---|---|---|---|
| Source holding registers | 528 | 1.84 | 1.85 | 4.20 | |
| Source frame toggle | 6 | 1.11 | 1.10 | 4.20 | |
| Source clock presence | 6 | 1.32 | 1.11 | 4.20 | |
| Slip step and source reset request | 62 | 2.69 | 2.91 | 4.20 | |
| Crossing-clock level at the sample flop | 1 | 0.33 | 0.43 | ±1.50 | |
| Crossing marker | 1 | 1.48 | 1.67 | 2.00 | |
| Lane groups and lane reset | 10 | 2.79 | 2.41 | 3.50 | |
| Word clock probe | 2 | **2.22** | **2.67** | 2.00 | |
| Register access request | 42 | 2.71 | 2.82 | 8.30 | |
| Register access answer | 34 | 2.11 | 2.36 | 8.30 | |
| Commit request | 1 | 0.78 | 1.38 | 8.30 | |
| Commit acknowledge and reload flag | 2 | 2.14 | 1.90 | 8.30 | |
| Shadow registers and prescaler-reset flag | 14,435 | **8.63** | **9.45** | 8.30 | |
| CONTROL pulses | 3 | 1.55 | 1.76 | 8.30 | |
| Core reset request | 8 | 5.26 | 5.89 | 8.30 | |
| STATUS flags from the core | 16 | 2.89 | 2.48 | 8.30 | |
| STATUS throttle level | 1 | 2.64 | 0.91 | 8.30 | |
| Derandomizer write pointer | 8 | 1.77 | 1.58 | 8.30 | 0.65, 0.59 |
| Derandomizer read pointer | 8 | 0.95 | 1.05 | 8.30 | 0.18, 0.27 |
| Core in reset to the memory domain | 1 | 3.62 | 2.75 | 8.30 | |
| Throttle settings copy | 32 | 1.48 | 1.66 | 8.00 | 0.70, 0.88 |
| Ethernet settings copy, transmit | 214 | 1.37 | 1.27 | 8.00 | 0.60, 0.50 |
| Ethernet settings copy, receive | 48 | 1.24 | 1.36 | 8.00 | 0.48, 0.58 |
| Packet FIFO write pointer | 7 | 1.13 | 0.92 | 8.00 | 0.36, 0.15 |
| Packet FIFO read pointer | 7 | 1.15 | 1.14 | 8.00 | 0.39, 0.22 |
| PAUSE quanta and toggle | 17 | 1.55 | 1.41 | 8.00 | |
| Crossing-clock activity | 1 | 1.06 | 1.46 | 8.00 | |
| `rgmii_rxc` activity | 1 | 0.91 | 0.91 | 8.00 | |
| Receive clock absent to the transmit domain | 1 | 0.91 | 0.91 | 8.00 | |
| Settings memory (block RAM) | 0 RAMs | **none** | **none** | | |
| Derandomizer frames (block RAM) | 6 RAMs | | | | |
| Packet FIFO frames (block RAM) | 2 RAMs | | | | |

The reset and level entries matched 1 to 20 paths each, among them the lock of the memory PLL into the SDRAM pins at up to 10.78 ns and the core reset into the lane cells at up to 6.05 ns, which have no bound.

## Failures

```
FAIL row Word clock probe: core.output_lanes.aligner.sclk_toggle_TRELLIS_FF_Q/Q -> core.output_lanes.aligner.fall_sample_TRELLIS_FF_Q/M 2.67 ns over 2.00 ns
FAIL row Shadow registers and prescaler-reset flag: core.control.shadow.channel[10].mask[3].enable_TRELLIS_FF_Q_9/Q -> core.decision.matrix.channel_settings[10].staged_any_TRELLIS_FF_Q/DI 9.45 ns over 8.30 ns
FAIL row Shadow registers and prescaler-reset flag: 16 more paths over 8.30 ns
FAIL memory row Settings memory matches no block RAM: no DP16KD named '.' has one port on the bus clock and one on the core clock
```

(seed 2; seed 1 has one shadow path over, at 8.63 ns, and the probe at 2.22 ns.)

- The word clock probe is placed apart from its samplers, so its toggle reaches the falling-edge sampler 1.97 and 2.42 ns after its clock edge, plus the 0.25 ns that the SDF puts between the two clocks. This leaves 1.37 and 0.92 ns for the divided clock to trail the core clock beyond the SDF, against the 1.59 ns the bound allows. Placing the aligner's three flops together, as the parity flops of grade 7 are placed, would be the fix. It was not made here.
- The shadow registers reach the channel matrix's `staged_any` registers in up to 9.45 ns against the 8.3 ns of the table. These are decision settings, which move to the settings memory with the settings chains.
- The settings memory is not in this RTL, so its row matches nothing and the check fails until it is.

Grade-7 seed 12 fails on the source clock presence (4.67 ns), the slip and source reset request (6.46 ns into the deserializer's lane flops), the crossing marker (3.00 ns), the lane groups (4.83 ns), the STATUS throttle level (9.27 ns), the crossing parity (1.80 ns) and the settings memory. The marker and the parity were 2.34 and 0.90 ns before, because the check now adds the sample clock's 0.81 to 1.05 ns of fabric routing.

## Clock arrivals in the SDF

nextpnr's SDF gives every global network 0 ps from its DCC to each clock pin. A PLL output reaches its DCC in a fixed 150 ps, a clock pin its DCC or PLL input in a fixed 250 ps, and ECLKSYNCB reaches the edge clock buffer in 100 ps; ECLKSYNCB, CLKDIVF and the PLLs have no arcs. Only clocks on fabric routing get routed figures: the sample clock 0.77 and 0.86 ns, `bus_clk` from its pad to the DCC 2.02 and 1.93 ns, the oscillator 3.05 and 2.88 ns, and the crossing-clock pin to the monitor's divider up to 2.77 and 2.85 ns, on seeds 1 and 2. The feedback route from CLKOP to CLKFB of the crossing PLL is 0.70 ns at the slow corner on seed 1.

So the word clock arrives 0.40 ns after CLKOS and the core clock 0.15 ns after CLKOP on both seeds. Those 0.25 ns are fixed figures, not a measurement, and the output word phase stays unchecked (README known issue "The output word phase rests on an unchecked lag"). The crossing-clock sample is checked against its pin through the PLL, 0.33 and 0.43 ns against ±1.5 ns, on the fixed 250 ps to the PLL input and a PLL without static phase offset (README known issue "The crossing-clock phase recovery window rests on two unconfirmed figures").

## Not checked

- Hold on any crossing, and seed 3 of the grade-8 runs.
- The real insertion of the global networks and the skew between PLL outputs, which the bounds leave 0.58 ns or more for.
- The flow harness of `flow/ooc` (`make -C flow/ooc crossing`) still calls the check with its default rows, which now name every clock of the image, so it would fail on the harness until it passes the grade-7 rows of its own. It was not run.
