I/O timing budget
=================

The LFE5U-85F takes the 22 source lanes as LVDS at 480 Mb/s on banks 2, 3 and 6. Each source's 240 MHz forwarded clock enters on a PCLK pin of its bank and drives a primary clock, and every lane of that source passes through a DELAYG in SCLK_CENTERED mode into an IDDRX1F on that clock. The decision leaves on bank 7 through ODDRX2F. The SDRAM, the RGMII PHY and the timing lines use LVCMOS33 on banks 0 and 1, and the register bus uses LVCMOS33 on bank 4. This note derives the timing margin of each interface for speed grade 8 and speed grade 7 at the same rates, and the time to resume decisions after a crossing-clock loss.

Every figure taken from another document is marked *assumed* and names its source, which is listed under Sources by title and section. Figures marked † were read in published notes that quote the data sheet, not in the data sheet itself, and must be checked against its current revision. Figures from the Project Trellis timing and bit databases are the vendor timing model as extracted by that project, and are marked assumed in the same way. Board figures are our own until the layout exists.

Source lanes
------------

Rating
~~~~~~

The data sheet rates the generic DDR X1 input with the clock centred in the data at the pins and the clock on a PCLK pin (GDDRX1_RX.SCLK.Centered). This is our configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - Grade 8
     - Grade 7
     - Basis
   * - GDDRX1 centred input, data rate
     - 500 Mb/s
     - 500 Mb/s
     - assumed †, ECP5 DS, External Switching Characteristics
   * - GDDRX1 centred input, clock frequency
     - 250 MHz
     - 250 MHz
     - assumed †, same
   * - tSU_GDDRX1_centered, data setup before clock at the pins
     - 0.52 ns
     - 0.52 ns
     - assumed †, same
   * - tHD_GDDRX1_centered, data hold after clock at the pins
     - 0.52 ns
     - 0.52 ns
     - assumed †, same
   * - IDDRX1F minimum clock high and low time
     - 2.00 ns
     - 2.00 ns
     - assumed, Trellis timing database
   * - LVDS input buffer, pad to fabric
     - 0.44 ns
     - 0.47 ns
     - assumed, Trellis timing database
   * - Input delay setting range
     - 0 to 127
     - 0 to 127
     - assumed, Trellis bit database (7-bit DEL_VALUE)
   * - Input delay step, nominal
     - 25 ps
     - 25 ps
     - assumed, DELAYF simulation model
   * - DELAYG in SCLK_CENTERED mode
     - 39 taps
     - 39 taps
     - DEL_VALUE that nextpnr-ecp5 0.11.1 writes into the IOLOGIC
   * - LVDS receiver threshold
     - ±100 mV
     - ±100 mV
     - assumed, TIA/EIA-644
   * - LVDS receiver input range
     - 0 to 2.4 V
     - 0 to 2.4 V
     - assumed, TIA/EIA-644
   * - On-chip differential termination
     - 100 Ω
     - 100 Ω
     - assumed, Trellis bit database (DIFFRESISTOR on the A and C pads of left and right banks)

The ECP5 LVDS receiver figures and a data-sheet step of the input delay were not found in the material we had. We use the receiver limits of TIA/EIA-644, which any LVDS25 input should meet, and the 25 ps step of the vendor's behavioural model, which gives a range of 3.2 ns (1.5 UI) and puts the 39 taps of SCLK_CENTERED at about 0.98 ns. Nothing in the budget below depends on the step size.

The lanes use DELAYG rather than DELAYF. When a DELAYF carries a DEL_VALUE, nextpnr-ecp5 0.11.1 ignores its DEL_MODE and writes that value into the IOLOGIC, so a DELAYF with DEL_VALUE 0 gets no delay at all.

480 Mb/s and 240 MHz lie inside the 500 Mb/s and 250 MHz rating on grade 8 and on grade 7. The GDDRX1 figures are the same for every grade, so the move to grade 7 changes nothing on the input side and the IDDRX2F fallback does not apply. The rating margin is only 4 %, which sets two rules.

- The forwarded clock must reach the IDDRX1F with high and low times of at least 2.00 ns. At 240 MHz the half period is 2.083 ns, so the duty cycle must stay between 48 % and 52 % after the input buffer and the primary clock tree. We ask every source for 49 % to 51 % at its pins.
- The sources must send the clock centred in the bit. The aligned X1 input variant is also rated, but its window figures were not found, so it is not budgeted here.

Eye budget per lane
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Item
     - ns
     - Basis
   * - Unit interval at 480 Mb/s
     - 2.083
     -
   * - FPGA capture window, tSU + tHD
     - 1.040
     - assumed †, ECP5 DS
   * - Source clock-to-data skew at its pins, ±0.20 ns
     - 0.400
     - assumed, source figures not yet known
   * - Board and cable skew between the clock pair and a data pair, ±0.10 ns
     - 0.200
     - assumed, pairs matched within 15 mm
   * - Jitter not common to clock and data, with intersymbol interference
     - 0.150
     - assumed
   * - Remaining margin
     - 0.293
     - ±0.15 ns about the centre

The margin is the same for both grades. Each lane has the fixed SCLK_CENTERED delay for which the window is rated. No register reaches a delay control, so a lane cannot be trimmed.

If the board cannot hold the skew above, the fallback is IDDRX2F capture on one PLL edge clock per side, with per-lane delay training and the forwarded clocks kept as loss monitors. That mode is rated at 800 Mb/s on grade 8 and 700 Mb/s on grade 7 (assumed †, ECP5 DS), with a centred window of 0.32 ns + 0.32 ns at 400 MHz (assumed, High-Speed I/O note).

Decision output
---------------

The two decision lanes and ``dec_clk`` leave bank 7 through ODDRX2F on a 240 MHz edge clock from ECLKSYNCB, with the 120 MHz SCLK from CLKDIVF. The clock lane sends a fixed 1010 pattern, so the clock is edge aligned with the data at our pins, and the receiver delays it by a quarter period (1.042 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - Grade 8
     - Grade 7
     - Basis
   * - GDDRX2 output, data rate
     - 800 Mb/s
     - 700 Mb/s
     - assumed †, ECP5 DS, External Switching Characteristics
   * - ODDRX2F minimum edge clock high and low time
     - 1.250 ns
     - 1.425 ns
     - assumed, Trellis timing database
   * - tDIA and tDIB, data invalid after and before the clock edge, aligned
     - 0.16 ns
     - 0.16 ns
     - assumed, High-Speed I/O note (grade 8 figure, no grade 7 figure found)
   * - Edge clock to pad, ODDRX2F and LVDS output, common to all three lanes
     - 1.93 ns
     - 2.15 ns
     - assumed, Trellis timing database

480 Mb/s is inside the rating on both grades, and the 2.083 ns half period of the edge clock is above the minimum pulse width.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - ns
     - Basis
   * - Unit interval
     - 2.083
     -
   * - Data invalid about each clock edge, tDIA + tDIB
     - 0.320
     - assumed
   * - Valid window at our pins
     - 1.763
     -
   * - Board skew between the clock pair and a data pair, ±0.05 ns
     - 0.100
     - assumed
   * - Valid window at the receiver connector
     - 1.663
     -

With the quarter-period delay the receiver samples 0.83 ns after the start of the valid window and 0.83 ns before its end. These two margins are what the receiver may spend on its own window and on the error of its delay.

SDRAM
-----

The SDRAM runs at 120 MHz from the third PLL, with CAS latency 3. Commands, address and write data leave from the output registers in the I/O cells on the rising edge. ``sdram_clk`` is forwarded through an ODDRX1F with D0 = 0 and D1 = 1, so it rises half a period after the command leaves and both paths share the clock tree up to the I/O cells. Read data are captured in the input registers of the I/O cells on a core rising edge, 1.5 core periods (12.5 ns) after the SDRAM clock edge that launched them left its I/O cell. The controller counts this in its read latency.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Figure
     - Grade 8
     - Grade 7
     - Basis
   * - Output register, clock to LVCMOS33 pad
     - 2.84 to 3.21 ns
     - 3.01 to 3.54 ns
     - assumed, Trellis timing database
   * - ODDRX1F, clock to LVCMOS33 pad
     - 2.56 to 2.94 ns
     - 2.76 to 3.30 ns
     - assumed, Trellis timing database
   * - LVCMOS33 input buffer
     - 0.92 to 0.97 ns
     - 0.96 to 1.06 ns
     - assumed, Trellis timing database
   * - Input register setup and hold
     - 0.32 and 0.26 ns
     - 0.38 and 0.29 ns
     - assumed, Trellis timing database
   * - LVCMOS33 minimum pulse width
     - 2.50 ns
     - 2.50 ns
     - assumed, Trellis timing database
   * - SDRAM tAC at CL 3, maximum
     - 5.4 ns
     - 5.4 ns
     - assumed, SDRAM data sheets (-7 bin)
   * - SDRAM tOH, minimum
     - 2.5 ns
     - 2.5 ns
     - assumed, SDRAM data sheets
   * - SDRAM tIS and tIH
     - 1.5 and 0.8 ns
     - 1.5 and 0.8 ns
     - assumed, SDRAM data sheets
   * - Flight time each way, clock and data matched within ±0.1 ns
     - 0.4 ns
     - 0.4 ns
     - assumed, about 60 mm

A complete AC table for a 16M x 32 part was not in the material we had. The SDRAM figures come from the AC table of a 32M x 16 part in the same -6 and -7 bins and agree with the 5.4 ns access time listed for a 16M x 32 part. The -6 bin is no worse than the -7 bin in any of them.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Slack
     - Grade 8
     - Grade 7
     - Unit
   * - Command and write data, setup at the SDRAM
     - 1.91
     - 1.79
     - ns
   * - Command and write data, hold at the SDRAM
     - 3.17
     - 2.98
     - ns
   * - Read data, setup at the input register
     - 1.98
     - 1.47
     - ns
   * - Read data, hold at the input register
     - 2.25
     - 2.47
     - ns

The Trellis pad figures are for an unloaded buffer. Clock and data carry similar loads, so the load adds about equally to both and cancels in the write slack. The registers must be in the I/O cells, because a fabric register adds 0.7 ns to 1.0 ns of routing that is not in this budget.

Command timings
~~~~~~~~~~~~~~~

The controller must keep the command timings below, and the testbench's SDRAM model fails a case on any of them. Each figure is the largest minimum (or smallest maximum) of the -6 and -7 bins in the data sheets we had, and a minimum is rounded up to whole 8.33 ns cycles at 120 MHz, a maximum down. A command in cycle n and a command in cycle n + k are k cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 42 14 10 34

   * - Timing
     - Time
     - Cycles
     - Basis
   * - tRCD, ACTIVE to READ or WRITE, same bank
     - 21 ns
     - 3
     - assumed, 32M x 16 part, -7 (18 ns at -6)
   * - tRP, PRECHARGE to ACTIVE or AUTO REFRESH, same bank
     - 21 ns
     - 3
     - assumed, same
   * - tRAS minimum, ACTIVE to PRECHARGE, same bank
     - 42 ns
     - 6
     - assumed, same, both bins
   * - tRAS maximum
     - 100 µs
     - 12,000
     - assumed, 100 µs in older parts, 120 µs in the 32M x 16 and 256 Mb parts
   * - tRC, ACTIVE to ACTIVE, same bank
     - 66 ns
     - 8
     - assumed, 63 ns in the 32M x 16 part at -7, 66 ns in the 256 Mb parts at -7E and -75
   * - tRFC, AUTO REFRESH to any command
     - 66 ns
     - 8
     - assumed, same
   * - tRRD, ACTIVE to ACTIVE, different banks
     - 14 ns
     - 2
     - assumed, 32M x 16 part, -7
   * - tWR, last write data to the start of the automatic precharge
     - 15.3 ns
     - 2
     - assumed, one cycle + 7 ns in the 256 Mb parts, 14 ns in the 32M x 16 part
   * - tMRD, LOAD MODE REGISTER to any command
     - 14 ns
     - 2
     - assumed, 32M x 16 part, -7, and two cycles in the 256 Mb parts
   * - Refresh interval, 8,192 AUTO REFRESH in 64 ms
     - 7.81 µs
     - 937
     - assumed, all parts
   * - CAS latency
     - 3
     - 3
     - assumed, CAS latency 2 needs a cycle of 10 ns at -6 and -7
   * - Power-up wait, clock running, ``sdram_cke`` high, no-operation commands
     - 200 µs
     - 24,000
     - assumed †, JEDEC 21-C power-up sequence
   * - AUTO REFRESH commands during initialization
     - 8
     - 8 x tRFC
     - assumed †, same, "8 or more", where some parts ask for 2

The automatic precharge of a write burst starts tWR after its last data cycle and the bank is idle tRP later. For a frame with ACTIVE in cycle 0, WRITE in cycle 3 and WRITE with auto-precharge in cycle 11, the last data is in cycle 18, the precharge starts in cycle 20 and the bank may be activated again in cycle 23. The automatic precharge of a read burst starts 8 cycles after the READ command, and never before tRAS has passed since the ACTIVE command. The same holds for a write, so tRAS is met in both cases by construction. Write data must not meet read data on ``sdram_dq``, so the first write data follow the last read data after at least one idle cycle. The refresh interval is an average. The testbench accepts one refresh postponed by up to one interval, and fails a case in which the count of refreshes since initialization falls more than one behind the elapsed time divided by 937 cycles.

In simulation the power-up wait is the parameter ``SDRAM_INIT_CYCLES`` of both the controller and the SDRAM model, 24,000 cycles by default. The test cases may shorten it (see Test-case files in the specification).

Bandwidth
~~~~~~~~~

A 64-byte frame is one burst of 16 beats. With the page closed after every frame, activation, precharge and bus turnaround cost about 7 cycles, which gives an access efficiency of 16 / 23 = 70 %. Refresh takes 8,192 commands every 64 ms (tREFI 7.81 µs), each costing 11 cycles (3 for precharge, 8 for tRC of 63 ns), which is 1.2 % of the time.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Gb/s
     - Share of usable
   * - Raw, 32 bits at 120 MHz
     - 3.84
     -
   * - After refresh
     - 3.79
     -
   * - Usable at 70 % access efficiency
     - 2.66
     - 100 %
   * - Normal load, write 512 Mb/s and read 512 Mb/s (1 MHz of 64-byte frames)
     - 1.02
     - 39 %
   * - Drain after a PAUSE, write 512 Mb/s and read 926 Mb/s
     - 1.44
     - 54 %
   * - Headroom in the drain case
     - 1.22
     -

Without the refresh term the same arithmetic gives 2.69 Gb/s. Either way the drain case uses just over half of what the memory can deliver.

RGMII
-----

Transmit data and ``rgmii_txc`` leave banks 0 and 1 through ODDRX1F on the 125 MHz clock of the second PLL. ``rgmii_rxc`` enters on a PCLK pin (C17). ``rgmii_rxd[3:0]`` and ``rgmii_rx_ctl`` each pass a DELAYG in SCLK_CENTERED mode (39 taps) into an IDDRX1F, so they are captured in the same GDDRX1 centred mode as the source lanes.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Basis
   * - TskewT, data to clock skew at the transmitter, no internal delay
     - -0.5 to +0.5 ns
     - assumed, RGMII 2.0 timing table
   * - TskewR, data to clock skew at the receiver, no internal delay
     - 1.0 to 2.6 ns
     - assumed, same
   * - TsetupT and TholdT at a transmitter with internal delay
     - 1.2 ns minimum
     - assumed, same
   * - Clock period and gigabit duty cycle
     - 7.2 to 8.8 ns, 45 to 55 %
     - assumed, same
   * - GDDRX1 aligned output, data invalid about the clock edge
     - ±0.30 ns
     - assumed †, ECP5 DS, External Switching Characteristics

The PLL phase error and the board skew are each taken as ±0.10 ns (assumed).

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Path and delay placement
     - At the receiving pins
     - Requirement
     - Margin
   * - Transmit, delay in the PHY
     - skew within ±0.40 ns
     - ±0.50 ns
     - 0.10 ns
   * - Transmit, ``rgmii_txc`` shifted 1.8 ns by the PLL
     - 1.8 ±0.50 ns
     - 1.0 to 2.6 ns
     - 0.30 ns each side
   * - Receive, delay in the PHY
     - setup and hold of 1.10 ns
     - 0.52 ns each
     - 0.58 ns each side

We shift ``rgmii_txc`` in the PLL and leave the PHY transmit delay off, because that placement keeps 0.30 ns on each side against 0.10 ns with the PHY delay. On receive the PHY delay is on. The FPGA receive path is the same on both grades, and the 3.24 ns shortest half period of ``rgmii_rxc`` is well above the 2.00 ns minimum of the IDDRX1F.

Timing lines
------------

``bcr_in`` and ``accept_in`` are LVCMOS33 inputs on bank 1 (A30 and A31). The input register of each I/O cell (``bcr_sample``, ``accept_sample``, ``syn_useioff``) takes its line at every core clock edge, and only the value taken at the edge that starts tick phase 1, 8.33 ns after T(n), is used. T(n) is the rising edge at ``xing_clk_p`` that starts crossing n. A line may change only within 4 ns of a rising edge of ``xing_clk_p`` at our pins (Level-0 decision unit interface, section Timing lines), which leaves at least 4.33 ns of setup and 12.67 ns of hold at the pins.

The core clock is CLKOP of the crossing PLL, which also drives CLKFB. nextpnr-ecp5 routes that feedback from the PLL output through general routing ahead of the DCC, so the PLL aligns the routed feedback with its reference input and does not compensate the DCC or the global tree. The core clock therefore reaches the I/O cell at the delay of the reference path, less the feedback route, plus CLKOP to the DCC and the global tree. We read the nextpnr figures from a test design with the crossing PLL's settings, ``xing_clk_p`` on C5 and the lines on A30 and A31, placed and routed with nextpnr-ecp5 0.11.1 for each grade. Its PLL went to the upper-left site (X1/Y4), as in the full design.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Part of the clock path
     - Grade 8
     - Grade 7
     - Basis
   * - LVDS input buffer of ``xing_clk_p``
     - 0.44 ns
     - 0.47 ns
     - assumed, Trellis timing database
   * - Pad to the PLL reference input
     - 0.25 ns
     - 0.25 ns
     - nextpnr fixed figure
   * - Feedback route from CLKOP to CLKFB, subtracted
     - 0.59 to 0.70 ns
     - 0.64 to 0.79 ns
     - nextpnr route estimate
   * - CLKOP to the DCC
     - 0.15 ns
     - 0.15 ns
     - nextpnr fixed figure
   * - Global tree from the DCC to the I/O cell
     - 0.5 to 1.5 ns
     - 0.5 to 1.5 ns
     - assumed, no figure found
   * - PLL static phase error
     - ±0.10 ns
     - ±0.10 ns
     - assumed
   * - Core clock at the I/O cell after the ``xing_clk_p`` edge
     - 0.54 to 1.85 ns
     - 0.48 to 1.83 ns
     -

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Item
     - Grade 8, ns
     - Grade 7, ns
     - Basis
   * - Setup at the pins
     - 4.33
     - 4.33
     -
   * - Earliest core clock at the I/O cell
     - +0.54
     - +0.48
     -
   * - Slowest LVCMOS33 input buffer
     - -0.97
     - -1.06
     - assumed, Trellis timing database
   * - Input register setup (IREG)
     - -0.32
     - -0.38
     - assumed, same
   * - Setup margin
     - 3.58
     - 3.37
     -
   * - Hold at the pins
     - 12.67
     - 12.67
     -
   * - Fastest LVCMOS33 input buffer
     - +0.92
     - +0.96
     - assumed, same
   * - Latest core clock at the I/O cell
     - -1.85
     - -1.83
     -
   * - Input register hold (IREG)
     - -0.26
     - -0.29
     - assumed, same
   * - Hold margin
     - 11.48
     - 11.51
     -

Both margins stay above 3 ns on either grade, so the lines need no input delay and the uncompensated global tree costs little. The pad-to-PLL and CLKOP-to-DCC figures are fixed entries of nextpnr and are not confirmed, and the budget assumes a PLL without static phase offset beyond ±0.10 ns. PLL output jitter is not included, because no figure was found.

Register bus
------------

Bank 4 has no clock-capable input, so ``bus_clk`` (ball AM28) reaches its DCC and the primary clock through general routing. We estimated the insertion delay as follows. A test design with ``bus_clk`` on AM28 was placed and routed with nextpnr-ecp5 for each grade, and the routed delay from the pad to the DCC was read back. nextpnr takes these delays from the Trellis interconnect data. It does not model the global tree behind the DCC, so we add an assumed 0.5 ns to 1.5 ns for it. The minimum takes 70 % of the routed delay, which is the ratio between the fast and slow corners of the Trellis interconnect entries.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Part of the clock path
     - Grade 8
     - Grade 7
     - Basis
   * - LVCMOS33 input buffer
     - 0.92 to 0.97 ns
     - 0.96 to 1.06 ns
     - assumed, Trellis timing database
   * - Routing from the pad to the DCC
     - 1.13 to 1.62 ns
     - 1.24 to 1.77 ns
     - nextpnr route estimate
   * - Global tree from the DCC to the registers
     - 0.5 to 1.5 ns
     - 0.5 to 1.5 ns
     - assumed, no figure found
   * - Insertion delay, pin to register
     - 2.55 to 4.09 ns
     - 2.70 to 4.33 ns
     -

On the far balls of bank 4 (AJ30) the routing grows to 2.9 ns on grade 8 and 3.2 ns on grade 7, so ``bus_clk`` must stay on AM28. The budget uses 2.5 ns to 4.4 ns for both grades. The input data path is the LVCMOS33 buffer straight into the input register of the I/O cell, with no fabric routing.

No host data sheet is available. We assume the figures of a typical 33 MHz host bus below, and a clock-to-data board skew of ±0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Host figure
     - Value
     - Basis
   * - Output valid after the rising edge of ``bus_clk``
     - 2 to 11 ns
     - assumed, Intel 6 Series Chipset Data Sheet, LPC timing
   * - Input setup and hold at the host
     - 7 ns and 0 ns
     - assumed, same
   * - Clock duty cycle
     - 40 to 60 %
     - assumed, no figure found

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Capture of ``bus_ad``, ``bus_ale``, ``bus_cs_n``, ``bus_we_n``, ``bus_reset_n``
     - Setup slack
     - Hold slack
   * - Rising edge, I/O cell input register
     - +19.9 ns
     - -2.3 ns (fails)
   * - Rising edge with a DELAYF on each input
     - +19.9 ns less the delay
     - needs about 3.3 ns of delay
   * - Falling edge, I/O cell input register
     - +1.7 ns at 40 % duty, +4.7 ns at 50 %
     - +9.9 ns at 60 % duty

The slacks take the 30.30 ns period, the host's valid time with the board skew (1.5 ns to 11.5 ns), the input buffer of either grade (0.92 ns to 1.06 ns) and the insertion delay of 2.5 ns to 4.4 ns. The data reach the register 2.42 ns to 12.56 ns after the host's rising edge. The setup and hold of the I/O cell input register are the Trellis IREG figures of the slower grade, 0.38 ns and 0.29 ns (assumed, Trellis timing database).

- Falling-edge setup at 40 % duty: 12.12 + 2.5 - 12.56 - 0.38 = 1.68 ns.
- Falling-edge hold at 60 % duty: (30.30 + 2.42) - (18.18 + 4.4) - 0.29 = 9.85 ns.
- Rising-edge hold: 2.42 - 4.4 - 0.29 = -2.27 ns.

Against a fabric register beside the pad, which has 0.7 ns to 1.0 ns of routing ahead of it, no setup time and 0.27 ns of hold (assumed, Trellis timing database), the I/O cell register gains up to 1.0 ns of setup, less its own 0.38 ns setup time, and loses up to 0.7 ns of hold. At the falling edge this moves setup from 1.06 ns to 1.68 ns and hold from 10.57 ns to 9.85 ns.

We capture on the falling edge. On the rising edge the clock arrives after the host's earliest data change. A DELAYF would have to cover the 2.3 ns deficit plus the 1 ns spread of the unmodelled global tree. That is about 130 steps at the nominal step, more than the 127 of its range, and we have no figure for the spread of the step over voltage and temperature. The falling-edge registers are the input registers of the I/O cells (``syn_useioff``). nextpnr-ecp5 packs them into the IOLOGIC with the clock inverted inside the cell (CLKIMUX = INV), so the inversion needs no LUT and no second global. The word captured on the falling edge is the one the host launched at the preceding rising edge, which is the word the bus protocol assigns to that cycle, so the protocol is unchanged.

The host must keep its output valid time at or below 11 ns and its clock high time at or above 12 ns. The falling-edge setup slack is the smallest margin of the bus.

Outputs (``bus_ad``, ``bus_rdy``, ``bus_err``) change on the rising edge from the output registers of the I/O cells (OREG). Their clock-to-pad time from the ``bus_clk`` pin is 5.3 ns to 7.9 ns, which is the insertion delay plus the output register's clock to LVCMOS33 pad time of 2.84 ns to 3.54 ns over both grades (SDRAM table, unloaded pad). With the ±0.5 ns board skew this leaves 14.9 ns of setup and 4.8 ns of hold at the host.

The output enable of ``bus_ad`` is a fabric register, because nextpnr-ecp5 did not pack an enable register into the I/O cell. It reaches each pad through a LUT that nextpnr-ecp5 inserts to invert it for the tristate control, and from the ``bus_clk`` pin it reaches the pad 4.9 ns to 7.6 ns later plus that LUT and its fabric routing, from the insertion delay, the slice clock to output of 0.33 ns to 0.46 ns and the LVCMOS33 tristate control to pad of 2.11 ns to 2.78 ns (assumed, Trellis timing database). No routed figure for the LUT and the routing is in this budget, and no run bounds them. Any part of them above 0.3 ns holds back the first read word beyond its data path and comes off the 14.9 ns of setup. The release at the next rising edge takes the same path, so a host that drives ``bus_ad`` in the cycle after ``bus_rdy`` can overlap the unit by up to 6.1 ns plus that routing. We have not checked this against a host.

Relock after a crossing-clock loss
----------------------------------

When the crossing clock stops, the crossing PLL loses lock, the core is reset and the PLL reset is asserted. The steps below run after the clock returns and end when the decision valid bit is set again. Decisions must resume within 20 ms without reconfiguration.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Worst case
     - Basis
   * - Return qualified, 256 consecutive crossing-clock periods counted on the 25 MHz oscillator
     - 0.006 ms
     - design value
   * - PLL reset held for its minimum pulse width
     - 1.000 ms
     - assumed, no figure found
   * - PLL lock time
     - 15.000 ms
     - assumed, no figure found
   * - Lock synchronized, tick phase recovered (and the decision tick on grade 7), core reset released
     - 0.001 ms
     - crossing clock logic, under 32 ticks
   * - Settings reloaded from the committed image, applied at crossing 178 after the release
     - 0.005 ms
     - 535 core ticks, design value
   * - Bunch counter adopted at the first bunch-counter reset after the reload
     - 0.089 ms
     - one orbit of 3,564 crossings
   * - Every enabled source locked, or marked dead after ``DEAD_TIMEOUT``
     - 1.426 ms
     - 16 orbits, the reset value
   * - Total
     - 17.53 ms
     - 2.47 ms inside 20 ms

The PLL lock time and the reset pulse width were not found in the material we had. We assume 15 ms, the lock time we expect in the sysCLOCK PLL Timing table of the ECP5 DS, and a deliberately long 1 ms for the reset pulse. Both must be confirmed. The lock time is 86 % of the total, so a confirmed figure above 17.4 ms breaks the 20 ms.

The hunt itself is short. A source sweeps its 12 slip values in at most 60 crossings (one frame tested and four ignored per step) and locks after 32 more good frames, 92 crossings or 2.3 µs in all. A source that sends again no later than our PLL locks is therefore locked long before ``DEAD_TIMEOUT`` expires, and decisions resume about 16.1 ms after the clock returns. A source that is slower is marked dead after ``DEAD_TIMEOUT`` and stops holding decisions invalid, and it rejoins by itself when it locks.

``DEAD_TIMEOUT`` must not exceed 40 orbits (3.56 ms), or a source that never returns would hold decisions invalid beyond 20 ms.

Sources
-------

ECP5 DS
   ECP5 and ECP5-5G Family Data Sheet, sections ECP5/ECP5-5G External Switching Characteristics (generic DDR inputs and outputs) and sysCLOCK PLL Timing.

High-Speed I/O note
   ECP5 and ECP5-5G High-Speed I/O Interface, technical note, sections Receive Centered Interface (GDDRX2 centred input at 400 MHz) and DDR Clock to Out Constraints for Transmit Interfaces (GDDRX2 aligned output at 400 MHz).

Trellis timing database
   Project Trellis, ECP5 timing database for speed grades 7 and 8, cell entries for PIO (LVDS and LVCMOS33), IOLOGIC (IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F, IREG, OREG) and the slice, with the interconnect entries used by nextpnr-ecp5.

Trellis bit database
   Project Trellis, ECP5 tile bit database, IOLOGIC DELAY.DEL_VALUE and PIO DIFFRESISTOR settings of the left and right PIC tiles.

DELAYF simulation model
   Lattice simulation library, behavioural model of DELAYF for ECP5U/M (delay per step).

TIA/EIA-644
   Electrical Characteristics of Low Voltage Differential Signaling (LVDS) Interface Circuits, receiver input threshold and input voltage range.

SDRAM data sheets
   Alliance Memory AS4C32M16SB data sheet, Table 16, Electrical Characteristics and Recommended A.C. Operating Conditions (-6 and -7), and its power-on sequence. ISSI IS42S32160C data sheet, Key Timing Parameters (access time at CL 3). Micron 256Mb x4, x8, x16 SDRAM data sheet, Table 12, Electrical Characteristics and Recommended AC Operating Conditions (-6A, -7E and -75). The JEDEC 21-C power-up sequence was read as quoted in vendor data sheets and tutorials.

RGMII 2.0 timing table
   Reduced Gigabit Media Independent Interface (RGMII), Version 2.0, timing specifics, as reproduced in the KSZ9031RNX data sheet, Table 7-1, RGMII v2.0 Specification.

Intel 6 Series Chipset Data Sheet
   Intel 6 Series Chipset Data Sheet, Electrical Characteristics, Table 8-30, LPC Timing (valid delay, setup and hold on the 33 MHz clock).
