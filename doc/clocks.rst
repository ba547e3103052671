Clock and reset plan
====================

The 40 MHz crossing clock feeds the crossing PLL, which makes the core, sample and output clocks, so everything timed to the crossing stops when the crossing clock stops. The 25 MHz local oscillator runs the clock-loss monitor and, through two more PLLs, the memory and Ethernet transmit domains, which keep draining stored frames while the crossing clock is away. The six forwarded source clocks, the PHY receive clock and the register bus clock come in from outside. Both images, grade 8 and grade 7, run the decision path on the 120 MHz core clock. The 80 MHz decision clock of the earlier grade-7 image went in commit ``dcda0a7``, and with it the CLKOS3 output of the crossing PLL.

This note is the hand-off view of the Level-0 decision unit specification, section Clocks and resets, and follows the RTL of commit ``f6024e6``. The pins are those of the pin and bank plan.

Clocks
------

A global network here is a primary clock network behind a DCC, as the crossing check finds the clock nets in the routed netlist (``flow/crossing_rows.toml``).

==================  ===  ====================================  ===========  ==============================================================================================================================================================================================================================================
Clock               MHz  Source                                Network      Domain and loads
==================  ===  ====================================  ===========  ==============================================================================================================================================================================================================================================
``xing_clk_p``      40   pin C5, PLL input ULC_GPLL0T_IN       PLL input    Reference of the crossing PLL. Also clocks the monitor's divider by 8 and is sampled as data for the tick phase.
``clk_core``        120  crossing PLL CLKOP                    global       Core: capture and checks, alignment memories, bunch counter, active settings, decision path, output buffer, crossing ring, frame builder, derandomizer write side, rate counters, injection and spy memories, core side of the register access
``clk_sample``      120  crossing PLL CLKOS2, 6.25 ns late     fabric       Tick phase recovery, three flops
``clk_edge``        240  crossing PLL CLKOS through ECLKSYNCB  bank 7 edge  Fast side of the ODDRX2F cells of ``dec_lane_p`` and ``dec_clk_p``
``sclk``            120  CLKDIVF /2 of the edge clock          global       Word side of the ODDRX2F cells, the lock gate of ``dec_clk_p`` and the word clock probe
source clocks       240  six PCLKT pins of banks 2, 3 and 6    global       Source s: IDDRX1F, deserializer, holding registers, presence divider
``osc_25m``         25   pin B29, PLL input URC_GPLL1T_IN      global       Monitor: crossing-clock and ``rgmii_rxc`` watch, crossing PLL reset, PHY reset timer. Reference of the memory and transmit PLLs.
``clk_mem``         120  memory PLL CLKOP                      global       Memory: derandomizer read side, SDRAM controller and buffer pointers, packet FIFO write side, throttle, ``sdram_clk``
``clk_tx``          125  transmit PLL CLKOP                    global       Ethernet transmit: packet FIFO read side, packet builder, MAC, RGMII transmit data, pause timer, link-status poll
``clk_tx_shifted``  125  transmit PLL CLKOS, 1.8 ns late       global       The ODDRX1F of ``rgmii_txc`` only
``rgmii_rxc``       125  pin C17, PCLKT0_0                     global       Ethernet receive: PAUSE decoding. Also clocks the monitor's divider by 32.
``bus_clk``         33   pin AM28, fabric routing to its DCC   global       Register bus: bus interface, ``CONTROL``, ``STATUS``, ``COMMIT``, shadow registers and their readback copy
==================  ===  ====================================  ===========  ==============================================================================================================================================================================================================================================

The sample clock has only three loads and stays on fabric routing, 0.77 and 0.86 ns from the PLL on grade-8 seeds 1 and 2, and ``bus_clk`` takes 2.02 and 1.93 ns from its pad to the DCC (``runs/crossing-check-grade8``, RTL of commit ``61ddb5a``). Because ``bus_clk`` reaches its DCC through fabric routing, a rising-edge capture of the bus pins would miss hold, so the bus samples them on the falling edge.

PLL settings
~~~~~~~~~~~~

Every PLL takes its feedback from CLKOP. A phase is counted in VCO periods from the default CPHASE of DIV - 1, and FPHASE adds eighths of a VCO period.

=====================================  =========  ========  =========  =======  =================================================================================================
PLL                                    Reference  CLKI_DIV  CLKFB_DIV  VCO      Outputs
=====================================  =========  ========  =========  =======  =================================================================================================
Crossing, ``crossing.pll``             40 MHz     1         3          480 MHz  CLKOP /4, 120 MHz. CLKOS /2, 240 MHz. CLKOS2 /4, CPHASE 6, 120 MHz at 270° (6.25 ns). CLKOS3 off.
Memory, ``oscillator.memory_pll``      25 MHz     5         24         600 MHz  CLKOP /5, 120 MHz
Transmit, ``oscillator.transmit_pll``  25 MHz     1         5          625 MHz  CLKOP /5, 125 MHz. CLKOS /5, CPHASE 5, FPHASE 1, 125 MHz 1.8 ns late (1.6 ns plus 0.2 ns).
=====================================  =========  ========  =========  =======  =================================================================================================

Only the crossing PLL has its reset enabled (``PLLRST_ENA``), driven by the monitor. The memory and transmit PLLs have ``RST`` tied low and run from configuration on.

Resets
------

No global reset pin is used. Every register starts from its initial value at configuration, and each domain then has its own reset.

- **Crossing PLL reset** (``crossing_pll_reset``, monitor). Released at configuration, so the PLL locks by itself. Asserted when the divided crossing clock has not changed for 13 oscillator cycles (0.52 µs) after the clock was once present. Released when the clock has returned for 64 changes of the divided copy (256 crossing periods) with no gap over 7 cycles, and at least 25,000 oscillator cycles (1 ms) after it was asserted.
- **Core reset** (``reset_core``, crossing block). Asserted asynchronously by a loss of crossing PLL lock and by ``CONTROL.core_reset``, and at the next core edge when the crossing marker comes off tick phase 0 or stays away for seven ticks. Released when both causes have gone (the lock through two flops) and passed a three-flop synchronizer, the tick phase is known and at least 16 more ticks have passed, at the end of a tick phase 2. It holds the core domain, and through their reset requests every source domain. What it clears and keeps is listed in the specification's reset table.
- **Source reset** (``reset_request`` of each deserializer). Requested by the core while the core is in reset or the source clock is seen absent, asserted asynchronously in the source domain and released by two flops on the source clock. It clears the deserializer and its word counter.
- **Output lane reset** (``lane_reset``). Clears the ODDRX2F data cells while the core is in reset and until the word clock aligner has found its phase, so the lanes send zero words. It is released on a core rising edge. ``dec_clk_p`` is never reset. It is held low whenever the crossing PLL reports no lock, through two flops on ``sclk``.
- **Memory reset** (``reset_mem``). The memory run enable is the memory PLL lock through two flops without reset, and the domain is in reset exactly while it is low. The output cells of ``sdram_clk``, ``sdram_cke``, ``sdram_ba`` and ``sdram_a``, the output enable of the data pins and ``throttle_out`` take the raw loss of lock asynchronously. The core reset also reaches this domain through two flops and raises the throttle.
- **Ethernet transmit reset** (``reset_tx``). As the memory reset, on the transmit PLL lock. The output cells of ``rgmii_txc``, ``rgmii_tx_ctl`` and ``rgmii_txd`` and the ``phy_mdc`` and MDIO flops of the link poll take the raw loss of lock.
- **Ethernet receive reset**. Requested by the monitor while ``phy_reset_n`` is low or ``rgmii_rxc`` is absent (13 oscillator cycles without a change of its divided copy, back after 64 changes), asserted asynchronously and released by two flops on ``rgmii_rxc``.
- **Register bus reset** (``bus_reset_n``). Taken through the same two input stages as the other bus pins, the falling and then the rising edge of ``bus_clk``, so both edges of the reset are synchronous. It ends a transfer that is not answered by the edge at which it reaches the bus side (Level-0 decision unit specification, section Register bus) and clears the write holding register and read latch. The shadow registers and a pending commit keep their state.
- **PHY reset** (``phy_reset_n``). Low for 250,000 oscillator cycles (10 ms) after configuration, then high until the next configuration.

Note that the output word clock is aligned after the core reset has fallen, not before it. The aligner takes 16 equal samples of its probe, and when an ``ALIGNWD`` pulse is needed it waits 40 ticks and measures again, so the first words after every core reset are zero words.

Clock crossings
---------------

No timed path joins two clocks, and every crossing has a row in the clock crossings table of the Level-0 decision unit specification, section Clock crossings, with its bound on the routed delay. ``make crossing-check`` checks every row on a routed seed. The exceptions for a PLL lock name each synchronizer flop and asynchronous clear that the lock reaches, so any other use of a lock fails the check. By kind, the crossings are these.

=============================  ========================================================================================================================================================================================================
Kind                           Used for
=============================  ========================================================================================================================================================================================================
Two-flop synchronizer          Single flags and reset releases: source frame toggles and clock presence, PLL locks, ``STATUS`` flags, commit toggles, core in reset to memory, throttle level to the bus, clock activity to the monitor
Toggle handshake               Register accesses between the bus and the core in both directions, ``CONTROL`` pulses, slip steps to the sources, PAUSE quanta from receive to transmit
Dual-clock FIFO in block RAM   Frames through the derandomizer (core to memory) and the packet FIFO (memory to transmit), with Gray frame pointers through two flops
Block RAM held off the writer  Staging image of the decision settings, read by the core only while the bus is refused writes
Quasi-static value             Source holding registers, shadow registers under the commit freeze, active ``THROTTLE_*`` and ``ETH_*`` settings taken on two equal samples
Fixed edges of one PLL         Crossing-clock level into the sample clock, crossing marker into the core, lane groups and lane reset into the output cells, word clock probe back into the core
=============================  ========================================================================================================================================================================================================

The last kind rests on the phases of the crossing PLL outputs, and the crossing check keeps 0.58 ns of each separation for setup and for the skew between PLL outputs, which nextpnr does not give. The lag of the word clock behind the core clock and hold on any crossing are not checked from routed delays. The last routed check, ``runs/crossing-check-grade8``, ran on the RTL of commit ``61ddb5a``, before the decision clock was removed.

Relock
------

When the crossing clock stops, the monitor declares it lost 0.5 to 0.7 µs after its last edge and resets the crossing PLL. The core reset follows the loss of lock, ``dec_clk_p`` stops, which the supervisor takes as invalid, and ``throttle_out`` rises. The memory and Ethernet domains keep running. When the clock returns, the steps below run in order. The figures are the worst cases of the specification, section Crossing-clock loss and relock.

#. The return is qualified after 256 crossing periods without a gap (0.006 ms).
#. The PLL reset is held for its minimum pulse width of 1 ms, an assumed figure.
#. The PLL locks within 15 ms, an assumed figure.
#. The lock passes its flops, the tick phase is recovered and the core reset is released (0.001 ms). The active settings are reloaded from the shadow registers, and the word clock is aligned.
#. The bunch counter is adopted at the next bunch-counter reset (0.089 ms).
#. Every enabled source locks, or is marked dead after ``DEAD_TIMEOUT`` at its reset value of 16 orbits (1.426 ms).

The total is 17.52 ms against the 20 ms allowed. The PLL lock time is 86% of it, and a confirmed lock time above 17.4 ms would break the budget.
