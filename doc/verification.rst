Verification
============

The bit-exact model of ``model/`` has unit tests of its own (``make model-test``). Each block of the RTL has a unit testbench, and the top-level testbench runs the whole image on a case file of ``tests/cases/``, drives the six sources, the register bus and the Ethernet PHY, and compares every decision and every frame with the model. Longer runs, line coverage and the Murphi models of the readout buffers run outside CI. Every figure below names the commit it was taken on.

Top-level testbench
-------------------

A case runs with ``make tb-run`` (or ``make tb-verilator CASE=name``) in Verilator, and ``make tb-icarus CASE=name`` runs it four-state in Icarus. Every case checks the CRC of every word, its first-bit time within 500 ps and the register reads listed in the case. The readout cases decode every packet on the RGMII pins, check its frame check sequence, headers and gap, and compare each frame word by word with the model in stream order. The SDRAM model checks every command timing of the I/O timing budget and fails on a read of a location never written. The testbench compares each of the local tick counters of the RTL with the crossing block's tick phase in every tick out of core reset (70 copies before the settings chains), and stops at the first difference. A four-state Icarus run of ``netlist_smoke`` on the RTL shows no unknown level on any output after reset. A check in CI runs ``readout_burst`` with the testbench PHY at an address that the case never names, and passes only if the case then fails with no packet sent. The 1 ps below 250,000 ps is the rounding of the testbench's 120 MHz grid.

Cases
-----

Every case was run with ``make tb-run`` on commit ``cb67679``, which gave the decision and frame counts of the table, first taken on commits ``9bf33b4`` and ``facfee7``. ``bus_reset_cuts`` gives its figures on commit ``624dfc1``, and the three look-ahead cases theirs on commit ``f9edfc1``. On commits ``47ac25a`` and ``91a10c0`` all 38 cases of CI passed again one by one with ``make tb-run``, and on ``9d736a6`` in the CI run; their decision counts were not compared with the table. The latency is the time from a crossing's first input bit to its decision. Release 1.0 (``b2a15b7``) keeps the RTL of ``cb67679``, and ``bash .ci/run`` in a clean clone of commit ``40029df`` passed all 94 checks in 755 s, the CI cases among them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 26 10

   * - Case
     - What it covers
     - Decisions compared
     - Result
     - Commit
   * - ``smoke``
     - Settings committed before the first compared decision, three sources off their nominal phase
     - 5,179
     - 0 mismatches, latency 246,666 ps for a calorimeter 3,333 ps late, so 250,000 ps at nominal phase, Ethernet frames not compared
     - ``cb67679``
   * - ``errors``
     - CRC errors, bunch-ID slips and bunch-counter resets on the links, settings committed before the first compared decision
     - 3,932
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``commit_midrun``
     - A commit with a prescaler reset in mid-run
     - 8,203
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``core_reset``
     - A core reset in mid-run, with 16 accepts just before it
     - 3,550
     - 0 mismatches, latency 249,999 ps before and after the reset, Ethernet frames not compared
     - ``cb67679``
   * - ``relock``
     - Two crossing-clock stops, PLL reset by the monitor
     - 4,557
     - 0 mismatches, latency 249,999 ps before and after each relock, Ethernet frames not compared
     - ``cb67679``
   * - ``phase_edges``
     - Sources 0.75 to 0.95 ticks early or late
     - 3,879
     - 0 mismatches, latency 257,499 ps for a calorimeter 0.9 ticks early, Ethernet frames not compared
     - ``cb67679``
   * - ``window_drift``
     - Muon 1 drifting late and muon 2 early across their window edges
     - 2,904
     - 0 mismatches, latency 257,499 ps for a calorimeter 0.9 ticks early, Ethernet frames not compared
     - ``cb67679``
   * - ``memories``
     - Injection loads and readback, injection on two sources, spy capture, every refusal. From its adopting crossing on commit ``0c88695``
     - 18,503
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``rate_windows``
     - Windows of 1 and 2 orbits, always-true condition read as 3,564 and 7,128
     - 25,151
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``reload_freeze``
     - Setting writes during a core reset and a clock stop refused
     - 13,689
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``readout_burst``
     - Bursts of 16 back-to-back accepts, 1 MHz on average, and since commit ``25deca5`` a PAUSE frame with a receive error that must be dropped
     - 6,879
     - 0 mismatches, latency 246,666 ps, Ethernet frames 160 of 160 matched
     - ``cb67679``
   * - ``readout_pause``
     - PAUSE of 200 quanta, one ended by quanta 0, a frame of another type
     - 7,879
     - 0 mismatches, latency 246,666 ps, Ethernet frames 176 of 176 matched
     - ``cb67679``
   * - ``readout_resets``
     - Memory, Ethernet transmit, Ethernet receive, bus, source and core resets in mid-traffic, each with a read in the first bus cycle after it
     - 4,628
     - 0 mismatches, latency 246,666 ps, Ethernet frames 96 of 96 matched
     - ``cb67679``
   * - ``clock_stop_burst``
     - 16 accepts, then a crossing-clock stop
     - 2,994
     - 0 mismatches, latency 246,666 ps, Ethernet frames 16 of 16 matched, every word compared on commit ``0c88695``
     - ``cb67679``
   * - ``settings_readback``
     - Timeout, throttle levels and non-zero alignment delays written, identity, orbit and level registers read, a bunch-counter reset after a re-arm
     - 7,347
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``settings_chains``
     - An uncommitted threshold write kept out of the reload after a clock stop, a bus reset and a core reset each during a commit's load with a refused write in the first bus cycle after it
     - 24,084
     - 0 mismatches, latency 246,666 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``eth_commit_wire``
     - ``ETH_DEST_IP`` and port committed while a packet is on the wire, then three more settings
     - 7,479
     - 0 mismatches, latency 246,666 ps, Ethernet frames 256 of 256 matched, each packet checked against the settings in force at its preamble
     - ``cb67679``
   * - ``eth_commit_resets``
     - Commits landing inside a transmit PLL unlock and an ``rgmii_rxc`` stop, then a PAUSE to the new source address
     - 7,779
     - 0 mismatches, latency 246,666 ps, Ethernet frames 256 of 256 matched
     - ``cb67679``
   * - ``frames_empty_reset``
     - 20 empty frames, then ``FRAMES_EMPTY`` read across two core resets and a clear
     - 11,113
     - 0 mismatches, latency 246,666 ps, Ethernet frames 248 of 248 matched
     - ``cb67679``
   * - ``owed_overflow``
     - 450 accepts while a memory reset holds the derandomizer: 128 full frames, 322 empty ones
     - 9,779
     - 0 mismatches, latency 246,666 ps, Ethernet frames 482 of 482 matched
     - ``cb67679``
   * - ``owed_relock``
     - Crossing-clock stop with 172 accepts owed
     - 3,890
     - 0 mismatches, latency 246,666 ps, Ethernet frames 380 of 380 matched
     - ``cb67679``
   * - ``eth_phy_address``
     - PHY at address 9 while ``ETH_CONTROL`` names 12, then a commit to 9
     - 8,879
     - 0 mismatches, latency 246,666 ps, Ethernet frames 96 of 96 matched, none sent before the commit
     - ``cb67679``
   * - ``pause_resets``
     - A receive reset and a transmit reset each inside a PAUSE
     - 12,879
     - 0 mismatches, latency 246,666 ps, Ethernet frames 304 of 304 matched, no packet inside either pause, the first after them 103 ns and 2,107 ns after their ends
     - ``cb67679``
   * - ``unlocked_accepts``
     - 400 accepts while the crossing PLL is unlocked, then the relock
     - 6,674
     - 0 mismatches, latency 246,666 ps, Ethernet frames 176 of 176 matched, none for the unlocked accepts and no sequence number taken, every word of the 160 before the stop compared on commit ``0c88695``
     - ``cb67679``
   * - ``eth_apply_start``
     - Packets starting 6 to 210 ns after an apply of new Ethernet settings
     - 19,279
     - 0 mismatches, latency 246,666 ps, Ethernet frames 464 of 464 matched, each packet with the old or the new settings whole
     - ``cb67679``
   * - ``eth_disable``
     - ``ETH_CONTROL.enable`` cleared by a commit with frames waiting, then set again
     - 11,451
     - 0 mismatches, latency 246,666 ps, Ethernet frames 272 of 272 matched, the packet on the wire ended and none started while disabled
     - ``cb67679``
   * - ``lock_drops_core``
     - Crossing PLL lock dropped 2 edges before to 2 after a derandomizer write step, the step held at -2 and -1 and taken from 0 on
     - 2,114
     - 0 mismatches, latency 246,666 ps, Ethernet frames 80 of 80 matched word for word, once each and in order, on commit ``0c88695``
     - ``cb67679``
   * - ``reset_crossings``
     - Three adopting crossings, one of them a re-arm that renumbers the count while source 5 injects, and accepts in the three crossings before a pin stop resets the core. On commit ``0c88695``
     - 12,651
     - 0 mismatches, latency 246,666 ps, Ethernet frames 206 of 206 matched, the accept in the crossing before the reset empty
     - ``cb67679``
   * - ``lock_drops_memory``
     - Memory PLL lock dropped 2 edges before to 2 after a derandomizer release
     - 10,759
     - 0 mismatches, latency 246,666 ps, Ethernet frames 57 matched, the other 23 only among those the SDRAM held whole when its clock enable fell
     - ``cb67679``
   * - ``runt_relock``
     - A runt on the crossing clock at the relock after a clock stop and one in steady running, LOCK held high; each runt resets the core
     - 5,993
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``pin_stop``
     - The crossing-clock pin held low for 12 and then 8 crossings while the crossing PLL keeps its reference and LOCK, a STATUS read inside each stop
     - 7,129
     - 0 mismatches, latency 249,999 ps before and after each stop, Ethernet frames not compared
     - ``cb67679``
   * - ``reload_staging``
     - Six uncommitted writes, ``LABEL_OFFSET`` among them, kept out of the reloads after a crossing-clock stop and a ``CONTROL`` core reset, a bunch-counter reset ignored before the reload and 55 accepts naming crossings before it, then the staged writes committed. 29 s
     - 14,243
     - 0 mismatches, latency 246,666 ps, Ethernet frames 438 of 438 matched, the 55 before the reload with valid 0 in every word but the bunch ID and the fields
     - ``cb67679``
   * - ``commit_orbit_end``
     - Requests at bunch counts 3,364 to 3,563, each applied at the orbit start of the specification, a setting write and a request refused in the crossing after an apply and a request taken 13 crossings after it. 40 s
     - 57,502
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``6f889f3`` with the model and case of ``bea0930``
   * - ``apply_lock_drops``
     - A crossing-PLL lock drop in each tick from A - 1 to A + 25 of an apply, and the fall of ``COMMIT.pending`` after each reset against an owed or a plain reload. 69 s
     - 74,396
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``cb67679``
   * - ``bus_reset_cuts``
     - A bus reset from each of bus cycles 0 to 17 of a ``CHAN_RATIO`` low-half write and from each of cycles 0 to 7 of a ``COMMIT`` write with a threshold staged before them, each followed by its readback: no answer and the old value from cycles 0 to 2, the new value without an answer from 3 to 12 and with the answer in cycle 14 from 13 on, the ``COMMIT`` write answered in cycle 4 and taken from cycle 3 on, and the decisions compared with the staged threshold from its apply. 19 s
     - 25,551
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``624dfc1``
   * - ``lookahead_commits``
     - Channel 3 taken between ratios 0xFFFFFFFF and 0x7FFFFFFF with prescaler resets and condition 0 moved between a field pinned at 0x0400 and one pinned at 0x0000 around threshold 0x03FF, at eleven compared applies, three after a core reset and three after a relock, with the rate counts of every apply window read and the frames of each apply crossing compared (review row R85). 61 s
     - 68,153
     - 0 mismatches, latency 249,999 ps, 817 frames matched
     - ``f9edfc1``
   * - ``alignment_delays``
     - Alignment delays of 0, 1, 2 and 255 crossings, live and injected, with spy rows read back on the same sources (review row R86). 41 s
     - 34,068
     - 0 mismatches, latency 249,999 ps, Ethernet frames not compared
     - ``f9edfc1``
   * - ``arrival_edges``
     - Every source drifted across its whole arrival window for 94,000 crossings, ending one tick early or late, the late edge included (review row R87). 86 s
     - 89,011
     - 0 mismatches, latency 241,800 to 257,376 ps with the sources off their nominal phase, Ethernet frames not compared
     - ``f9edfc1``
   * - ``arrival_offsets``
     - Sources shifted by 0 to 10 crossings, five with matching arrival offsets (one of 10) and one without, two commits that move offsets into and out of a match, the first with a new ``BCR_PRESET`` and an adopting reset in its apply crossing, a core reset and reload, bunch-ID slips and every source's bunch-ID error count read back. 63 s
     - 15,756
     - 0 mismatches, latency 174,999 ps for a calorimeter shifted by 3 crossings, 361 frames matched
     - ``6f889f3`` with the model of the next commit
   * - ``netlist_smoke``
     - Short case on the synthesized netlist
     - 720
     - 0 mismatches, latency 246,666 ps, Ethernet frames not compared
     - ``cb67679``

On commit ``facfee7``, whose testbench adds the operations of the new cases, the 31 earlier cases of CI passed again with the decision counts of the table, run one by one with ``make tb-run``, and the 36 earlier case files generate unchanged. ``bash .ci/run`` was not run on that commit. On commit ``624dfc1``, whose testbench and case generator change only the writes cut by a bus reset, all 35 cases of CI passed one by one with ``make tb-run``, with the decision counts of the table, and the 39 other case files generate unchanged. ``bash .ci/run`` was not run on that commit either. On the RTL of ``5dca260`` with the model of ``bea0930`` all 39 cases of CI passed one by one with ``make tb-run``, and the netlist smoke test passed on the netlist of ``8ece120`` with 478 decisions at 246,666 ps and 1,517 checks.

Since commit ``dcda0a7`` the cases give the same latencies as before. The cases give ``BCR_PRESET`` 3,300 instead of 3,400 since the settings chains, so that the prescaler-reset commit of the bring-up still finds the commit's lead before its orbit start, which moved their compared stretches and their decision counts. ``runt_relock`` runs on the one image: its runt puts the crossing marker one tick off phase 0, the core resets, and the model counts the runt as a core reset. The grade-7 runs of ``make tb-all-g7`` at each decision-clock offset (45 of 45 on commit ``cb1b0c3``) tested the removed 80 MHz decision clock and no longer exist.

Early-term checks
-----------------

Each term that the pipelined approach forms a tick ahead, keeps a tick late or takes off a reset is compared in the testbench build (``TICK_CHECK_SCOPE``) with the term it replaces, and stops the run at the first difference. The checks of the second and third attempts, each seen to fail once on a copy of the RTL with the fault named:

.. list-table::
   :header-rows: 1

   * - Unit
     - Check
     - Seen to fail
   * - Rate counters
     - the window compare and the closed window successor in the decision phase, now phase 1; no slot strobe in the first tick after a reset
     - rate counter unit testbench, with a close strobe set in reset (commit ``9d736a6``)
   * - Frame builder
     - the late stale count at every take
     - readout core unit testbench, with the late count missing its pops (``b659424``)
   * - Frame builder
     - the owed flag and the overflow flags against the late overflow count
     - ``owed_overflow``, with the owed flag taken from a compare with 2 (``47ac25a`` and ``ca2548d``)
   * - Frame builder
     - the accept latency loaded a tick after the apply, at every accept
     - ``commit_midrun``, with the latency never loaded (``9d736a6``)
   * - Channel matrix
     - the two-level any-condition OR at each load
     - ``owed_overflow``, with the second level taking one part only; ``commit_midrun`` passed with that fault (``47ac25a``)
   * - PAUSE receiver
     - the residue flags against the CRC register of the cycle before
     - Ethernet unit testbench, pause scenario, with the flags taken from the CRC step (``37a4174``)
   * - Link checker
     - the frame and bunch check formed a tick ahead, at every capture
     - ``phase_edges``, with the residue check left out of a last-tick event's check (``9d736a6``)
   * - Link checker
     - the two registered bunch ID candidates, the preset's in every tick and the count's in tick phase 1, against the expected ID of the preset and of the count
     - ``phase_edges``, with the preset candidate taken from the preset before an apply, and ``arrival_offsets``, with it taken from the offset before an apply, which ``commit_midrun`` passed (``6f889f3``)

Two of these leave a gap. The readout core unit testbench passed with the branch of the late stale count that follows a mark removed, and with the remaining count loaded from the level after the pop, because no take there comes in the tick after a mark. The top-level cases were not run with those faults. A fault that takes the owed flag from the count of the tick before passed ``owed_overflow``, because no spill came in the tick before a drain. Until ``arrival_offsets`` no top-level case set an arrival offset other than 0.

Covers of the readiness, reset and I/O-cell changes
--------------------------------------------------

Each change of commits ``78ad8bc`` to ``178e551`` has a case or check that fails on the RTL before it and passes after it. The "after" results are on the RTL of ``178e551`` with the testbench and model of ``bc58635``, run one by one with ``make tb-run``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case or check
     - What it covers
     - Before, and after
   * - ``valid_readiness`` (CI)
     - Four bad frames on one source, compared through the relock, and a commit that enables a hunting source
     - Decision words at x + 1, x + 33 and n_a mismatch on the RTL of ``7a993cb``. 14,879 checks, 0 failures after.
   * - Release count check of the testbench, ``reset_count`` (CI)
     - Crossing j after every core release counts j up to the reload's crossing 178, or 354 after a copy
     - Fails at crossing 1 after the release on the RTL of ``7a993cb`` in ``reset_count``, ``core_reset``, ``reload_freeze``, ``reload_staging``, ``reset_crossings`` and ``relock``. Two releases checked over 534 words, 0 failures after.
   * - ``eth_timeout_commit`` (CI), ``eth_timeout_uptime`` (``make full-length``)
     - ``ETH_TIMEOUT`` committed above 0 while traffic runs, in CI with a short uptime and outside CI after the transmit microsecond count has passed 2\ :sup:`16`
     - Only the long case fails before, on the timeout check 66 ns after the apply (RTL of ``7a993cb``). The short case cannot reach the compare's range and passes on both. After: 43,277 and 57,589 checks, 0 failures.
   * - ``status_throttle`` (CI)
     - ``STATUS`` bit 5 read during a core reset and a crossing-clock stop
     - 0x0041 and 0x0040 against 0x0061 on the RTL of ``7a993cb``. 46,492 checks, 0 failures after.
   * - Kept-state reset check of the testbench
     - The frame builder's kept-state reset changes only at a core clock edge
     - Stops ``core_reset`` and ``frames_empty_reset`` on the RTL of ``7a993cb`` (with a plain copy of the reset under the checked name), passes every case after.
   * - ``pin_stop_take`` (CI)
     - An accept in the last crossing before a pin stop's core reset gives an empty frame
     - Frame 2 word 0 a000 against a800 on ``02f790f``, whose kept-state reset delayed the take. 17,523 checks, 0 failures after.
   * - ``scripts/check_io_cells.py`` in ``make pack`` (CI) and ``make pnr``
     - Every source lane and RGMII receive input has the SCLK_CENTERED delay, and the timing-line and bus registers are in their I/O cells with the rated clock edge
     - All 67 pads fail on the packed netlist of ``7a993cb``. All pass on the packed netlist of ``40cea15`` and on every routed seed of ``a6e29fb``.
   * - Input delay check of the testbench
     - The setting of each of the 27 input delays is SCLK_CENTERED
     - The testbench does not build against the RTL of ``7a993cb``, whose lanes use DELAYF and whose RGMII inputs have no delay cell. Passes after.
   * - Lock exception tests of ``make flow-test``
     - A memory or transmit PLL lock used as data fails the crossing check
     - Pass the crossing check with the rows of ``7a993cb``, fail it with the rows of ``bf974c7``.

The simulation models of DELAYG pass the data without delay, because the models of the clock paths leave out the clock tree that the delay balances, so no simulation shows the timing of the delay itself.

Unit testbenches
----------------

``make unit-test`` runs one script per block. CI runs each script as a check of its own, two at a time.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Script
     - In CI
     - Outside CI
   * - ``tests/unit/control/run.sh``
     - bunch counter and control block (80 conditions with 32 channels, 88 with 35) in Verilator, and the control block on a copy of the RTL whose freeze ends four ticks early, which must fail
     - the same three runs in Icarus (``--icarus``)
   * - ``tests/unit/receive/run.sh``
     - four scenarios in Icarus
     - ten seeds of each in Verilator (``--verilator``)
   * - ``tests/unit/output/run.sh``
     - four seeds in Icarus
     - ten seeds in Verilator (``--verilator``)
   * - ``tests/unit/monitor/run.sh``
     - two minimum reset pulses with four seeds each in Icarus
     - 
   * - ``tests/unit/ethernet/run.sh``
     - four scenarios in Icarus
     - 
   * - ``tests/unit/readout_core/run.sh``
     - three memory clocks in Icarus and five planted faults
     - 
   * - ``tests/unit/rates/run.sh``
     - Verilator
     - six planted faults (``--planted``)
   * - ``tests/unit/memory/run.sh``
     - quick steps in Icarus and a short run in Verilator
     - the whole SDRAM ring (``make unit-test-memory-full``)
   * - ``tests/unit/readout_tb/run.sh``
     - SDRAM and PHY model self-test in Icarus, SDRAM model in Verilator
     - 
   * - ``tests/unit/memories/run.sh``
     - two seeds in Icarus and twelve planted faults
     - window testbench on the yosys netlist (``run.sh 2 --netlist``)
   * - ``tests/unit/decision``
     - 
     - three variants in Icarus (``make unit-test-decision``)


CI runs the control block and bunch counter unit testbenches in Verilator, and ``make unit-test-control-icarus`` runs them in Icarus. On commit ``09bbb90`` both simulators passed 543,788 checks of the bunch counter, 2,207 of the control block with 80 conditions and 32 channels and 2,285 with 88 and 35, none failed, and the logs gave the same lines apart from each simulator's own report. The Icarus runs took 1,881 s beside up to eight place-and-route runs.

The decision path unit testbench (``make unit-test-decision``, outside CI) passed 2,994 crossings in each of its three variants (three slices, two slices, 88 conditions with 35 channels) on commit ``d774001``, and in each of its two variants (three slices, 88 conditions with 35 channels) on commit ``47ac25a``, whose decision RTL ``9d736a6`` keeps.

Longer runs
-----------

On the RTL of commits ``47ac25a`` and ``9d736a6`` the full-length runs passed again with 1,387,258, 873,104, 19,256 and 209,202,796 checks and 0 failures, every frame matched; their times were not recorded. On the RTL of ``5dca260``, which ``8ece120`` keeps, ``full_rate``, ``full_pause`` and ``full_relock`` passed with 1,387,255, 873,101 and 19,253 checks and 0 failures, 10,112 and 6,352 frames matched, and the memory domain's full run passed with 209,202,796 checks on ``6f889f3``, whose memory domain RTL is the same. Full-length runs (``make full-length``, outside CI) on the RTL of commit ``cb67679``, with the image's 200 µs SDRAM power-up wait, on a machine shared with eight place-and-route runs:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Length
     - Result
   * - full_rate: accepts at 1 MHz in bursts of 16
     - 10 ms, 410,000 crossings
     - 10,112 frames in 632 packets of 16, every frame matched, none lost, wire use 557 Mb/s, 1,387,258 checks with 0 failures, 5.6 minutes
   * - full_pause: a PAUSE of 10,000 quanta (5.12 ms) ridden out in the SDRAM
     - 6.5 ms, 260,000 crossings
     - 6,352 frames in 397 full packets, every frame matched, none lost, wire use 1,000 Mb/s from the first to the last packet, 873,104 checks with 0 failures, 4.4 minutes
   * - SDRAM watermark, memory domain alone from the same RTL files, with stand-ins for the derandomizer and packet FIFO
     - 1,069,148 frames
     - the SDRAM level alone raised the throttle once at its watermark, with its rise at 1,047,552 and fall at 983,040 frames checked, three memory resets lost exactly the 368 frames in the ring, 209,085,369 checks with 0 failures, 2.8 minutes
   * - full_relock: one crossing-clock stop of 10 µs with the image's 1 ms PLL reset and the budget's 15 ms lock time in the PLL model
     - 818,000 crossings, 35 ms
     - the forwarded decision clock ran again 15.99 ms after the clock returned, decisions were compared as valid from 20 ms after the stop, 6,050 decisions with 0 mismatches at 249,999 ps, 19,256 checks with 0 failures, 14.8 minutes


The ``memory_full`` case (``make tb-verilator CASE=memory_full``, outside CI), which loads and reads back every word of every injection memory, ran on the RTL of commit ``363b656``: 3,544,592 crossings, 196,655 bus operations with no bus error, 3,540,528 decisions compared at 249,999 ps, 10,818,243 checks with 0 failures, 70 minutes.

Line coverage (``make coverage``, outside CI) on the RTL of commit ``5dca260`` is 2,869 of 2,888 lines (99.3%), on ``9d736a6`` 2,854 of 2,873 and on ``47ac25a`` 2,816 of 2,835. The 19 lines left on ``5dca260`` were not examined one by one. On commit ``cb67679`` it was 2,594 of 2,608 lines (99.5%) against the 90% of the requirements, from 31 top-level cases of CI and the rate counter and memory domain unit testbenches. One netlist serves both grades, so the figure holds for both. The 14 uncovered lines are defaults of state machines and write decoders, the core register timeout, the SDRAM watermark that only the full-ring run reaches, an output divider phase change, an unused tick counter stage and a preamble error (Line coverage note).

The Murphi models of the readout buffers (``make model``) found no error in 520,056 and 26,880 states, and each property was seen to fail on a planted fault (Readout design, section Protocol check). On the RTL of ``cb67679``, ``make model`` with the commit handshake model as well found no error in 520,056, 26,880 and 51,776 states. It found the same on ``47ac25a``, ``9d736a6`` and ``c68473e``.

Planted faults
--------------

The fault table holds seven planted faults drawn by ``scripts/plant_faults.py`` (Planted faults note). The line of row 1 went with the bus-side shadow registers and the row is marked gone. Row 4 is listed as equivalent with its reason. Rows 2 and 5 (control and decision RTL), 7 (Ethernet receiver) and 3 and 6 (constraints) must each be caught by ``make mutation-test``, which CI runs.

CI run time
-----------

``bash .ci/run`` in a clean clone of commit ``40029df`` with an empty home passed 94 checks with none failed in 755 s on the otherwise idle 15-core machine, and in a clean clone of ``4525033`` in 947 s with five place-and-route runs beside it. The longest checks were the netlist smoke test (447 s), the Icarus four-state run (418 s) and the synthesis (387 s). A clean clone of ``a8efb12`` had taken 2,860 s, when the control block unit testbench ran about 30 minutes in Icarus. Since commit ``6ddf4f4`` CI runs it and the bunch counter testbench in Verilator, and since ``09bbb90`` each of the ten unit scripts is a CI check of its own, two at a time beside the other groups. The unit testbenches alone took 2,103 s on ``281bd87`` (``make unit-test``, control block in Icarus), 565 s on ``09bbb90`` with the control block in Verilator, and 307 s as CI runs them, all with place-and-route runs on the machine.

A clean clone of ``8e9abf3`` passed 100 checks with none failed in about 27 minutes beside the eight place-and-route runs of ``runs/release-f9edfc1``. The memories unit testbench took 1,580 s of it, the Icarus four-state run 588 s and the netlist smoke test 514 s. A clean clone of ``9d736a6`` passed 100 checks with none failed in about 39 minutes beside the eight place-and-route runs of ``runs/release-9d736a6``, with the memories unit testbench at 2,143 s, the Icarus four-state run at 804 s, the planted faults at 659 s and the synthesis at 638 s. A clean clone of ``d3f745a``, which changes only documents and run records after it, passed 100 checks in about 28 minutes beside two place-and-route runs, the memories unit testbench taking 1,514 s.

The memories unit testbench runs two seeds of its window and injection testbenches and 13 planted faults, 17 Icarus runs, which it ran one after the other until ``021ab69`` (3,554 s in the CI of ``5f7bb8a``, most of its 64 minutes). It now runs them eight at a time, the injection runs first. A clean clone of ``89e79fe`` passed 112 checks in 40 minutes beside six place-and-route runs, with the memories unit testbench at 1,495 s, the readout core testbench at 1,036 s and the control block testbench at 804 s.

Open points in detail
---------------------

The README sums up each of these points among its known issues. The full account is kept here.

Weak checks
~~~~~~~~~~~

Some checks are weaker than they look. ``smoke`` and ``errors`` commit their settings only before the first compared decision, so a drawn fault in the timing of a commit (fault row 5) passed them, and no case sent a frame with a receive error, so a fault that ignores one (row 7) passed ``readout_burst``. The RTL fault check now also runs ``commit_midrun``, and ``readout_burst`` sends a PAUSE frame with RX_ER (Planted faults note). ``lock_drops_core`` passes with the derandomizer write side or the frame commit taken outside the core run enable, because the other one still gates every pointer step, so both stay recorded as harmless probes in the note on planted faults (Planted faults note), not as drawn rows. Planted together they fail it at offset -1 with the pointer stepping during the drop (RTL of commit ``aa5970d``). The case requires the step at offset 0 since commit ``8bafa02``, and the frame builder of ``6387c13`` fails that check. The Ethernet unit testbench also passes with a packet FIFO read latency of three cycles instead of two, which is still correct because each address is held for four cycles. In the receive path, 36 of the registered parts of the CRC residue still come out three LUTs deep in the whole-path synthesis, and the enable registers of the deserializer lanes take ``reset_request`` on their asynchronous clears, 44 more paths that nextpnr lists between clocks without timing them. The control block unit testbench sees a commit freeze that ends two to four ticks early only in the last step of its core reset sweep, which the 88-condition variant leaves out, and passes a freeze one tick short or one or two ticks long (RTL and testbench of commit ``281bd87``). Its planted fault therefore shortens the freeze by four ticks. ``apply_lock_drops`` tells an owed reload from a plain one only by the fall of ``COMMIT.pending``, because both end with the same settings, so with ``served`` moved to A + 19 every decision still matched and only the check at tick A + 19 failed (copy of the RTL of commit ``facfee7``).

Intervals the model does not compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model and the RTL are not compared in two intervals. Whether a core reset leaves a commit owed now has one outcome in the specification, the model and the RTL, decided by the tick in which the reset begins (edge A + 20 of an apply, model commit ``486b75a``), and ``apply_lock_drops`` checks the fall of ``COMMIT.pending`` after each of its 27 resets against the specification's interval, widened by the 181 ns between its reads. Inside the interval in which ``pending`` can fall the bus may read either value, because the flag crosses from the core clock, so the generator keeps the accesses that the model compares out of it (section Fall of COMMIT.pending). The adopting crossing and an accept cut off by a core reset now give one outcome in the specification, the model and the RTL (commits ``774d554`` and ``0c88695``), and ``reset_crossings`` compares both. One part of the adopting crossing stays open. The injection memory is read at tick phase 0, before the line is sampled, so an injecting source takes the row of the count before the reset. After a core reset that count runs free, so the specification leaves that payload undefined and the generator does not compare it.

Output word phase
~~~~~~~~~~~~~~~~~

The output word phase rests on an unchecked lag. The lane cells take each group half a tick after the core edge that loads it, and the aligner finds that phase with a toggle on the word clock, so the divided output clock must trail the core clock by less than 4.17 ns less 0.58 ns less the toggle's own delay. The crossing check bounds the toggle at 2 ns, which leaves 1.59 ns beyond the SDF's figure, but nextpnr gives both global networks and CLKDIVF no delay, so the lag itself is not checked. The toggle's route is checked: 1.17 ns on grade-8 seed 3 of ``cb67679`` and 2.22 ns, over its bound, on seed 1, where the placer had put the falling-edge sampler 25 rows from the toggle (run record ``release-cb67679``). Since commit ``b2a15b7`` the samplers are moved next to the toggle after placement (Floorplan note). The region of ``WORD_PROBE_REGION=1`` stays off, because every release seed of ``357e705`` failed strict legalisation with it.

Block RAM read order
~~~~~~~~~~~~~~~~~~~~

No block RAM port is wider than 18 bits, because the 36-bit read order is not known. yosys and nextpnr disagree on it. yosys 0.69 maps a 36-bit memory straight to a DP16KD with the low half of the read word on DOA0 to DOA17 and the high half on DOB0 to DOB17 (``lattice/brams_map_16kd.v`` of the installed yosys, lines 451 to 486, for the shape of ``lattice/brams_16kd.txt``, line 32). nextpnr turns a PDPW16KD into the same cell the other way round, with ``rename_bus(ci, "DO", "DOA", 18, 18, 0)`` and ``rename_bus(ci, "DO", "DOB", 18, 0, 0)`` in ``pack_ebr()`` of ``ecp5/pack.cc``. Both put DI0 to DI17 on DIA, DI18 to DI35 on DIB and the byte enables on ADA0 to ADA3 (lines 378 to 410 of the same yosys file). The Trellis database has no setting that could reorder the outputs: ``DP16KD.DATA_WIDTH_A`` and ``_B`` offer 1 to 18, and 36 exists only as ``PDPW16KD.DATA_WIDTH_R`` (``tiledata/MIB_EBR0/bits.db``, lines 50 to 93). A probe through the installed yosys and nextpnr-0.11.1 gave an inferred 36-bit memory and an explicit PDPW16KD the same configuration, ``MODE PDPW16KD`` with ``DATA_WIDTH_R 36``, with word bit 0 routed from DOA0 in the first and from DOB0 in the second. One of the two tools therefore reads swapped halves on silicon, and none of these sources says which. Since commit ``333f7fe`` the derandomizer (eleven blocks), the accept queue (two) and the alignment memories (fourteen) are DP16KD blocks with 18-bit ports, where both tools agree, with the same registers, enables and latency as before. ``make synth`` now fails on any block RAM port wider than 18 bits (15 in the netlist of commit ``6387c13``). The DP16KD model stops on a 36-bit read port, and ``make prim-test`` synthesizes the three memory users with the image's script and compares their netlist on the project's model with their RTL on a plain 18-bit RAM, equal over 10,849 trace lines on commit ``aff278c``. With the halves of the model's 18-bit read swapped, the comparison failed at line 31. Nothing was checked on hardware. A 36-bit write with a narrower read, which the design does not use, rests on the yosys mapping alone. In a small probe nextpnr-0.11.1 also wrote a garbled ``PDPW16KD.DATA_WIDTH_R`` for an explicit PDPW16KD, which ecppack then refused.

Capture window
~~~~~~~~~~~~~~

The capture window is off centre by about 0.38 ticks towards late. Moving the model's edge in runs outside CI put the RTL's late edge between 1.875 and 1.876 ticks and its early edge between 1.124 and 1.125 ticks on the RTL of ``bfbf27b``. Both lie beyond the tick that the specification guarantees, but the early side keeps only 0.12 ticks (about 1 ns) beyond it. The exact edges are not checked in CI.

Commit timing
~~~~~~~~~~~~~

A commit waits for the load and an orbit start. It applies at the first orbit start 182 crossings or more after its request, so a request in the last 181 crossings of an orbit waits one orbit more, and ``COMMIT.pending`` stays at 1 for 4.74 to 93.9 µs. The specification gave 181 crossings up to commit ``3256e32``, counting the wait from the ``bus_rdy`` edge instead of from the request toggle one bus cycle later. The hardware refuses every request while one is pending and until 25 ticks after its apply, so software needs no spacing rule (control unit testbench and model tests on commit ``88e1efe``). The top-level case ``commit_orbit_end`` places requests from 200 crossings to 1 crossing before an orbit start and in the crossing after an apply (commit ``facfee7``). It leaves out requests 180 to 193 crossings before an orbit start, where the generator cannot tell whether the orbit start is taken, and a commit applied twice shows only where no later load starts before the next orbit start.

Fall of COMMIT.pending
~~~~~~~~~~~~~~~~~~~~~~

``COMMIT.pending`` falls at a point that the bus cannot see exactly, between 9.5 and 12.3 crossings after a commit's apply, and 4.59 to 4.73 µs after ``STATUS`` shows the core out of reset (8.99 to 9.13 µs when the reload completes an owed commit). The case generator keeps bus accesses that the model compares clear of both intervals, except a write started in the crossing after an apply, which is certain to be refused, and K0 of a case waits for ``pending`` to read 0 after the configuration's reload (commit ``88e1efe``). ``apply_lock_drops`` times the fall after each of its 27 resets with back-to-back reads 181 ns apart: 8,909 to 9,090 ns when the reload completes an owed commit and 4,545 to 4,727 ns after a plain reload, each within one read of the specification's interval (commit ``facfee7``). The fall after an apply is not timed.

Transmit reset in mid-packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transmit reset in mid-packet ends the packet with an error symbol. The pins reset asynchronously, so a packet cut by a transmit PLL unlock ends on TX_ER and is dropped by its frame check sequence. The testbench PHY accepts a TX_ER only inside the window of the reset and 1 µs after it. ``eth_commit_wire`` also depends on where its accept bursts fall: if the readout latency moves by more than about 150 ns, its first commit no longer lands in a packet and the case fails.

Repeated code
~~~~~~~~~~~~~

Repeated code. The port lists of the readout modules recur in their unit testbenches, in the out-of-context harnesses of ``flow/ooc_readout`` and in the stand-in tops of the testbench, the two Murphi models share their type and rule declarations, the unit testbenches of the memories and of the receive path share their source drivers, the DP16KD and PDPW16KD simulation models share about 70 lines, the DP16KD instances of the derandomizer, the accept queue and the alignment memory repeat one port list, the plain 18-bit RAM of the netlist check repeats the DP16KD port list, the model's field code and the independent oracle of its unit tests have the same shape by design, the condition-row and channel write ports of the shadow registers differ only in width, and the three PLL instances repeat the port list of the primitive with different tie-offs. The grade-7 crossing harness of ``flow/ooc`` repeats the shape of its stand-in modules and the port lists of the image, its tests repeat the setup of their handwritten inputs, and the deserializer repeats the CRC-8 step and parity columns of ``frame_crc.v`` as functions of its own. The initial blocks of the testbench top, the testbench PHY, the bus host and the rate counter unit testbench that zero their counters have the same shape, the pin-stop counters of the testbench top among them. The DP16KD instances of the derandomizer, the frame builder's accept queue and the alignment memories repeat the same 18-bit port wiring, about 50 lines each, for which no shared wrapper was written, the settings registers repeat the settings port list of the control block, and the control block unit testbench repeats the shape of its two reset sweeps. The declaration blocks of the cut-write and pending tasks of the testbench bus host have the shape of declaration and port lists elsewhere (the control block and its testbench, the core, the supervisor, the SDRAM model and two harnesses), which ``duplicates`` lists by shape alone. The case generation helper of the runt and commit-edge model tests is shared in ``tests/model/rig.py``. The failure tests of the I/O-cell check edit one handwritten netlist each and share their shape.

Settings-chain covers
~~~~~~~~~~~~~~~~~~~~~

Settings-chain covers not all built. The top-level cases of review rows R69, R70, R75 and R77 pass on commit ``facfee7`` (``reload_staging``, ``commit_orbit_end``, ``apply_lock_drops``), and CI runs them. ``reload_staging`` places its bunch-counter reset before the reload after a ``CONTROL`` core reset, and the same after a crossing-clock stop is not built. An assertion on the copy edge of each stage is not built. The routed timing of the chain links, the enable tree and the copies stands in for a post-placement check of the longest link (README known issue "Settings-chain timing misses on grade 7"). ``bus_reset_cuts`` (rows R80 and R81) checks the answer cycles of the specification's Register bus section only for ``COMMIT`` (cycle 4) and the low half of a 32-bit setting (cycle 14). Its decisions cannot tell a request taken in cycle 2 from one taken in cycle 3, because both would apply at the same orbit start, so only its reads of ``COMMIT`` tell them apart. No case cuts a core register access or a 16-bit setting write with a bus reset, or drives ``bus_reset_n`` off the bus clock edges, so those rows of the specification rest on the RTL as read.

Tick counter check
~~~~~~~~~~~~~~~~~~

The tick counter check leaves out one tick. The testbench compares every local tick counter with the crossing block in each tick out of core reset except the tick that flags a crossing marker off phase 0: after such a marker the counters lag the crossing block by two ticks until the core reset, which rises at the end of that tick, restarts them. ``runt_relock`` reaches that tick.
