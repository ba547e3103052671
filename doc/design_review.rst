Design review
=============

The plan was reviewed before design work started, by reading it against the requirements and working concrete cases through it. Each row gives the failing case, its severity, the fix now in the design and the test or run that must show the fix. Rows R15 to R19 come from a second reading of the plan. Rows R62 to R68 come from a review of the change that runs the decision path of both images on the core clock in 17 stages, rows R69 to R74 from a review of the revised plan (settings chains, the 17-stage path on both grades, whole-image closure), rows R75 to R82 from a review of the settings-chain specification, rows R83 and R84 from the Murphi model of the commit handshake, rows R85 to R89 from a review of the fourth grade-7 approach (pipelining without a latency bound, control terms a tick ahead, a rebalanced decision path) and of the later change to 88 conditions and 35 channels, rows R90 to R96 from a review of the change specification of that later change (Later change, 88 conditions and 35 channels), rows R97 to R99 from a review of the change that moved the valid bit's readiness, the count after a core reset, the kept-state reset, the input delays, the I/O-cell registers and the lock exceptions, rows R100 to R102 from a review of the timing rewrite of the bunch counter's adoption term and the frame mover's room compares, which also proved both equal to their previous form (``make equivalence``), and rows R7, R20, R27, R36, R52 to R54, R56 to R59 were updated with it. Later rows review the changes that the specification made to the plan, rows R33 to R36 the change that removed the staged settings copy from the decision path, rows R37 to R48 the readout design (crossing ring, accept queue, derandomizer, SDRAM buffer, packet FIFO, MAC, throttle and clock-loss monitor), rows R49 to R51 what the Murphi models of the readout buffers found, rows R52 to R56 the grade-7 decision path design, rows R57 to R60 what building the grade-7 image found, and row R61 what the lock-drop sweep of the memory domain found. A covering test marked *not built* or *not run* does not exist yet and stands in the known issues of the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six source groups with 1:4 input gearing need six CLKDIVF dividers. The device has four, two per side, and the right side holds four groups.
     - serious
     - Each group is received with IDDRX1F on its own forwarded clock as a 240 MHz primary clock, with a small deserializer per lane. Only the output gearing uses a CLKDIVF.
     - Whole-image place and route with all 22 lanes on their pins, which routed with every source clock above 240 MHz in the run record of the first routed image, and at 277.7 MHz or more on all four seeds of the run record with router1 and deserializer bands. Input timing budget of the lanes.
   * - R2
     - Frames written at the slot named by their own bunch ID always pass the bunch-ID check, so a late bunch-counter reset moves the latency by two crossings without an error, and a source that mislabels by one crossing mixes crossings silently.
     - serious
     - Frames are captured by arrival against the local crossing grid and read at a fixed tick. The bunch ID is checked against the local count minus the source's arrival offset. Mismatches are flagged and counted, and a late bunch-counter reset is counted and ignored.
     - Testbench case ``errors`` (slipped source, late bunch-counter reset), passing on the RTL.
   * - R3
     - A core reset or a crossing-clock stop after 16 accepts erases the derandomizer, and a one-sided FIFO reset ships stale frames.
     - serious
     - Frames are committed whole into the memory domain, a reset of either side keeps committed frames and restores pointers by handshake, and an accept whose record is lost yields an empty frame. The throttle comes from an always-on domain.
     - Readout core unit testbench for the core side (core resets in bursts of 16 accepts and across record copies, owed accepts behind a full derandomizer). Memory unit testbench (memory resets in mid-write and mid-read). Top-level cases ``readout_resets`` (core, source, register bus, memory, Ethernet transmit and receive resets in mid-traffic, every frame compared through the PHY model) and ``clock_stop_burst`` (16 accepts, then a crossing-clock stop, every frame arrives), passing on the RTL.
   * - R4
     - Settings reach the core through a synchronizer, so a prescaler reset or threshold lands a crossing late in one write in three, and a channel rewritten word by word fires with no enabled condition.
     - serious
     - Shadow registers are applied together at the first crossing of the next orbit, with any prescaler reset. A channel has its own enable, off at reset, and a channel with no enabled condition never fires.
     - Testbench case ``commit_midrun``, compared with the model crossing by crossing, passing on the RTL.
   * - R5
     - A dual-clock block RAM read on the slot being written returns a frame that mixes two crossings with a good CRC.
     - serious
     - The source domain hands frames to the core through two holding registers that stay stable for two crossings. Every dual-clock memory keeps its read slot a whole crossing from its write slot.
     - Testbench cases with arrival offsets of -0.6 to +0.5 ticks (``smoke``) and receive path unit test across the window. A sweep across the window edges in the top-level testbench is not run.
   * - R6
     - A full-width 40-to-1 selector for 80 conditions costs about 29,000 LUTs and a readback multiplexer 4,000 more.
     - serious
     - The crossbar is sliced over the three ticks of a crossing. Readback comes from a block-RAM copy of the shadow registers.
     - Synthesis report per unit against the estimates.
   * - R7
     - Merging three 120 MHz stages into one 40 MHz stage gains only about 3%, while grade 7 is 16% slower.
     - serious
     - First an 80 MHz decision path with two 8-bit slices, which routed on one seed of fourteen at 64.1 MHz on the core clock (``runs/full-grade7-pulled``). Now both images run the same 17-stage decision path on the core clock with three 6-bit slices, and grade 7 must meet 120 MHz with the whole core.
     - Decision path alone at ``--speed 7`` against 160 MHz, and ``make release GRADE=7`` on four seeds.
   * - R8
     - A 240 MHz edge clock divided by two starts on either edge after a relock, so a source can miss a fixed read tick after some relocks.
     - serious
     - Input gearing uses no CLKDIVF. The output gearing phase is set with ALIGNWD at every lock. The arrival phase is measured and a per-source boundary keeps the arrival in the middle of its window.
     - Testbench case ``relock`` (two crossing-clock stops) and output unit test with random divider phases. Latency 249,999 ps every time.
   * - R9
     - Rate counters swept one per tick hold up to 37 crossings of counts at a window boundary, which land in the next window.
     - minor
     - All counts are copied to a snapshot at the window boundary. In the RTL every 6-bit live count moves into a residue register in the tick of the close, the next sweep adds the residues to the closed bank of block RAM totals, and the closed bank is published only after the last residue is written.
     - Model unit test. Rate unit testbench, where counters true on every crossing read exactly 3,564 times the window length and six planted faults are each detected. Top-level case ``rate_windows`` (windows of one and two orbits, a condition true on every crossing read as exactly 3,564 and 7,128).
   * - R10
     - The installed cell models lack several primitives, so the netlist smoke test cannot elaborate or runs with undriven outputs.
     - minor
     - Primitive models are written in the project, and the netlist test fails on any unresolved black box.
     - Netlist smoke test, passing with 720 decisions compared. It fails on any cell without a model.
   * - R11
     - The register bus clock reaches its primary clock through fabric, so hold at the bus inputs depends on the host's output hold time.
     - minor
     - The bus inputs are captured on the falling edge of ``bus_clk``, and the budget states the host figures as assumed.
     - Register bus timing budget.
   * - R12
     - The injection and spy memories hold more words than a 16-bit address reaches.
     - minor
     - Indirect window with an address register.
     - Memory unit testbench. Model unit test. Top-level case ``memories`` (loads, readback, injection on two sources, a spy capture and every refusal). Case ``memory_full`` loads and reads back every word of every injection memory outside CI. On the RTL of commit ``363b656`` it ran 3,544,592 crossings with 196,655 bus operations and no bus error, and compared 3,540,528 decisions, all at 249,999 ps, in 70 minutes of Verilator.
   * - R13
     - Which frames share a packet after the timeout depends on clock phase.
     - minor
     - The testbench compares the frame stream, not packet boundaries.
     - Testbench PHY model, which compares the frame stream and not the packet boundaries, in the cases ``readout_burst``, ``readout_pause``, ``readout_resets`` and ``clock_stop_burst``, passing on the RTL.
   * - R14
     - Decisions went valid at core relock while a link was still relocking.
     - minor
     - Valid needs every enabled source locked or timed out and marked dead.
     - Testbench cases ``core_reset`` and ``relock``.
   * - R15
     - Counting the clock-crossing slots gives 33 ticks of latency, not 30, because each dual-clock memory costs a whole crossing.
     - serious
     - The alignment memory absorbs the arrival ring and the checks run during its one crossing of wait. Grade 8 runs the decision path on the core clock, so its input needs no second crossing. The budget is 3 + 4 + 3 + 15 + 3 + 2 ticks.
     - Latency check in every testbench case: 250,000 ps at nominal phase.
   * - R16
     - A dead pile-up link makes an inverted veto condition true, so a channel with that veto accepts every muon crossing.
     - serious
     - Condition validity is applied after the invert bit, so an enabled invalid condition blocks the channel.
     - Model unit test. Testbench case ``errors``, passing on the RTL.
   * - R17
     - Shadow writes made while a commit is pending are applied half-done, and a write on the copy edge can be torn.
     - serious
     - Shadow writes are refused with an error while a commit is pending, and the pending state is readable.
     - Control unit testbench. Testbench case ``commit_midrun``.
   * - R18
     - Frames still in the derandomizer are lost when the crossing clock stops, because the core that drains it is reset.
     - serious
     - The derandomizer is the dual-clock FIFO into the memory domain. Each frame is committed as it is written, and its pointers and the count of owed accepts survive a core reset.
     - Readout core unit testbench (derandomizer filled to 128 frames, owed accepts and a core reset while they wait). Top-level case ``clock_stop_burst``, in which every accept of a burst of 16 before a crossing-clock stop yields its frame, passing on the RTL.
   * - R19
     - While the crossing PLL relocks no word leaves the unit, so the supervisor keeps the last word with valid high.
     - serious
     - A stopped decision clock means invalid. The output clock stops while the PLL is unlocked, and the supervisor discards its last word after two crossings without a clock edge.
     - Testbench supervisor model, exercised by case ``relock``. Output unit testbench, which drops the lock while the PLL runs and checks that ``dec_clk`` stays low for 20 crossings, and fails with the gate removed.
   * - R20
     - With the boundary at 2 the capture tick is one tick before the decision path's first tick, so checks done after capture leave no time, and a 256-entry ring read with D = 255 meets its own write.
     - serious
     - The checks run on the holding register before capture. The frame is written at the capture tick into a 512-entry memory, which has one clock.
     - Testbench latency check. The memory holds 256 crossings and never reads and writes on the same edge.
   * - R21
     - The latency is 32 - b ticks, so a source at arrival phase 1 or 2 gives 31 or 32 ticks, not 30.
     - serious
     - Sources must arrive within one tick of the nominal phase, set at the source board, so b stays at 2. Other boundaries are a commissioning aid with a stated latency.
     - Testbench latency check at nominal and offset phases.
   * - R22
     - After a relock every setting returned to its reset value, so the unit sent valid words with every channel off until software committed again.
     - serious
     - After every core reset the core reloads the shadow registers at the first orbit boundary, and decisions stay invalid until then.
     - Testbench cases ``core_reset`` and ``relock``.
   * - R23
     - The dead timeout was tested only at one orbit count, so a link lost later was never marked dead and decisions stayed invalid.
     - serious
     - Each source counts orbit boundaries spent enabled and not Locked and is marked dead at ``DEAD_TIMEOUT``.
     - Model and receive path unit test (dead scenario).
   * - R24
     - The output gearing's divided clock can come up 180 degrees from the core clock after a relock, which moves the first output bit by two bits.
     - serious
     - The output serializer is realigned against the core crossing grid at every lock (see the decision output design).
     - Output unit test over three locks per run, and case ``relock``.
   * - R25
     - A commit pending when the core is reset could stay pending for ever and block every shadow write, and ``COMMIT`` was accepted while the core was in reset.
     - serious
     - The reload after a core reset completes a pending commit, and a write to ``COMMIT`` while the core is in reset ends with an error.
     - Control unit testbench (core reset while pending).
   * - R26
     - A commit that changes the boundary, alignment delay or accept latency remaps crossings near the orbit boundary, so some crossings have two frames or none.
     - minor
     - The crossings and frames after such a commit are declared undefined for 256 crossings and accepts, and the model does not compare them.
     - Model generator rule.
   * - R27
     - The grade-7 decision path meets the core at the settings copy and the frame records as well, and nothing fixes which 80 MHz tick starts a crossing.
     - minor
     - Designed in the Grade-7 design (section Grade-7 decision path). The alignment memories stay on the core clock, and every transfer between the core and the 80 MHz path is a register held for a crossing and sampled at a fixed edge of the other clock. A toggle on the sample clock numbers the 80 MHz ticks at every lock, and the core reset waits for it.
     - Retired: the 80 MHz decision clock is gone and both images run the decision path on the core clock, so no tick of another clock has to be numbered and nothing crosses between the core and the path.
   * - R28
     - The crossing-clock phase recovery depends on the pad-to-flop delay against the PLL feedback, which nextpnr does not time.
     - minor
     - The routed delay from the crossing-clock pin to its sample flop must be inside the window stated in the clock crossings table.
     - Not checked. The routed pad-to-flop delay is 0.81 ns in the first routed image, but nextpnr does not report the insertion delay of the sample clock that the window is stated against.
   * - R29
     - The relock budget assumes a PLL reset and an oscillator monitor that the RTL does not have, and a crossing clock that stops with LOCK still high goes unnoticed.
     - minor
     - The core is reset when no crossing marker arrives for two crossings, and the clock-loss monitor on the oscillator resets the crossing PLL when the crossing clock stops for 0.5 µs.
     - Clock-loss monitor unit testbench (loss declared 0.55 to 0.66 µs after the last edge, no declaration for stops up to 0.35 µs, the reset held for its minimum and until 256 good periods), and case ``relock`` with the PLL reset of the monitor.
   * - R30
     - Events fall on whole ticks, so the capture margin is one tick either way, not one and a half.
     - minor
     - The specification states one tick.
     - Testbench case ``phase_edges`` with sources 0.75 to 0.95 ticks from their nominal phase, passing on the RTL. Phases beyond the window edge are covered by the receive path unit test.
   * - R31
     - With the accept latency at 240 a crossing record lives only 22 crossings after its accept, so a slow frame builder reads an overwritten record during a burst.
     - minor
     - The record is copied when the accept arrives.
     - Readout core unit testbench, which requires every copy within two crossings of its accept in bursts of 16 and runs latencies 12, 20 and 240. Top-level case ``readout_burst`` (bursts of 16 back-to-back accepts at 1 MHz on average, every frame compared), passing on the RTL.
   * - R32
     - Accepts during a relock are lost, and a boundary of 3 never captures.
     - minor
     - The throttle is high while the PLL is unlocked or the core is in reset. A boundary of 3 acts as 2.
     - Receive path (boundary 3 acts as 2). Memory unit testbench for the throttle causes (initialization, core reset, derandomizer watermark, SDRAM watermark in the full-ring run). Top-level case ``owed_relock``: 172 accepts owed when the crossing clock stops all reach Ethernet as empty frames, in order, after the relock. Top-level case ``unlocked_accepts``, passing on the RTL: 16 accepts just before a 5 µs crossing-clock stop, then an accept in each of the 400 crossings from 8 crossings into the stop to 209 crossings after the clock returns, while the PLL is unlocked (the decision clock ran again 328 crossings after the return), then 16 accepts 480 crossings after the return and bursts after the bring-up. The 400 accepts give no frame and take no event sequence number, and the 176 frames arrive in order with consecutive numbers. Generated as if the unit counted the 400, the case fails with 400 frames missing.
   * - R33
     - Loading the decision stages straight from the shadow keeps the acknowledge back for 25 ticks after an apply. An adopting bunch-counter reset can start a new orbit inside that window (preset 3563 with the reset arriving at local count 2), and the core then applies the same request again with a second prescaler reset, so every decision after it differs from the model.
     - serious
     - The core keeps its own copy of the request taken at the apply and compares with it. Only the acknowledge that the bus sees is delayed.
     - Control unit testbench case with an adopting reset inside the window, expecting one apply.
   * - R34
     - The bus sees ``pending`` fall between 9.5 and 10.7 crossings after the apply, while the documents said 8 and the model 9, so a write 9.2 crossings after the apply is accepted by the model and refused by the unit.
     - minor
     - The documents give the 9.5 to 11 crossing interval, in which either outcome is allowed. The model keeps ``pending`` for 11 crossings, and the case generator keeps bus accesses 12 crossings clear of an apply.
     - Model unit test reading ``pending`` 9 and 12 crossings after an apply. Control unit testbench case at 9 and 12 crossings.
   * - R35
     - A core reset within 25 ticks of an apply left ``pending`` high through the whole reset, or through a whole relock after a clock stop, and every shadow write in that time was refused.
     - minor
     - A reset inside the window hands the acknowledge over at once. The reload after the reset redoes the loads that the reset cut short.
     - Control unit testbench case with a core reset two crossings after an apply.
   * - R36
     - The grade-7 text still named a settings copy between the 80 MHz path and the core, and the settle check in the decision path counts core ticks against decision ticks.
     - minor
     - The specification now says that the grade-7 stages load the shadow directly. In nanoseconds the last 80 MHz load comes at most 170.8 ns after the start of the apply crossing and the acknowledge 208.3 ns after it, so the 24 ticks leave 37.5 ns of margin, not 87 ns. The check is restated in picoseconds for both grades in the Grade-7 design (section Commit and settings).
     - Retired with the decision clock. The settle check counts core ticks again, the last load of a commit comes at edge 16 of the apply crossing, 158 ns after its start, inside the 208.3 ns to the end of the freeze.
   * - R37
     - A link that is down drops every packet, but nothing held packet starts while it was down, so two seconds without a cable at 1 MHz lost about two million frames that the specification says wait in the SDRAM.
     - serious
     - The transmit domain polls the PHY link-status bit over MDIO every 34 µs and holds packet starts while the link is down or ``rgmii_rxc`` is absent. Packets started before the next poll are lost, at most 63 frames.
     - Ethernet unit testbench, scenario ``link`` (link bit clear, no answer, ``rgmii_rxc`` absent).
   * - R38
     - A commit of ``ETH_DEST_IP`` whose copy reaches the transmit domain between the preamble and header byte 30 sends the new address with the checksum of the old one, so the receiver drops the packet.
     - serious
     - The transmit domain takes a new copy of the settings only between packets.
     - Testbench case ``eth_commit_wire``, passing on the RTL. A commit of ``ETH_DEST_IP`` and ``ETH_DEST_PORT`` applies 152 ns after the start of a packet's preamble, and that packet keeps the old address with its own checksum while the next one carries the new address. A commit of three other header settings applies 4.4 µs into a packet. The PHY model checks every packet against the settings in force at its preamble. With the transmit copy enabled during packets the case fails on the IPv4 header checksum.
   * - R39
     - A settings copy inside the receiving domain's reset returns to its reset value, so a transmit PLL glitch clears ``ETH_CONTROL.enable`` until the next commit, and a toggle detector reset to 0 misses a change made during the reset.
     - serious
     - The copies are taken whenever two consecutive samples agree, without a toggle, and only configuration clears them.
     - Testbench case ``eth_commit_resets``, passing on the RTL. One commit applies 0.5 µs into a 2 µs unlock of the transmit PLL and another 0.5 µs into a 2 µs stop of ``rgmii_rxc``. Packets after each carry the new settings and keep flowing, so ``ETH_CONTROL.enable`` stayed set, and a PAUSE to the new ``ETH_SOURCE_MAC`` holds the waiting packets. A copy cleared by its domain reset and taken again only on a change fails the case in either domain.
   * - R40
     - A transmit reset after the last byte of the frame check sequence but before the release repeats a whole good packet, and a re-sent packet built from every waiting frame can hold more frames than the cut one under the same packet sequence number.
     - serious
     - The frame count of the packet on the wire is kept through the reset and the re-sent packet carries the same frames. A receiver drops a repeated packet sequence number. 12 idle bytes follow the release.
     - Ethernet unit testbench, scenario ``reset`` (a 16-frame and a 5-frame packet cut, one reset between the frame check sequence and the release). The testbench PHY drops repeats by packet sequence number.
   * - R41
     - A transmit reset cleared the pause timer, so a PAUSE of 33.6 ms ended about 32 ms early after a PLL glitch, and reset toggles could replay an old PAUSE or end a running one.
     - serious
     - The pause timer, the PAUSE toggle and quanta and the transmit side's copy of the toggle are reset only by configuration.
     - Ethernet unit testbench, scenario ``reset`` (transmit reset during a pause). Top-level case ``pause_resets``, passing on the RTL: a 2 µs stop of ``rgmii_rxc`` 20 µs into a PAUSE of 300 quanta and a 2 µs unlock of the transmit PLL 20 µs into a second one. No packet starts inside either pause, the first packet after them starts 103 ns and 2,107 ns after their ends (the second lengthened by the reset), and all 320 frames arrive. With the pause timer cleared by the transmit reset, packets start 89 µs into the second pause, and with the PAUSE toggle cleared by the receive reset, the first pause runs again and its first packet starts 21.5 µs late. Both fail the case.
   * - R42
     - Registers kept outside a reset still run on a PLL clock that has lost lock, and an asynchronous reset asserted near a release edge lets a pointer outside the reset capture partly, which can skip or repeat 16 frames.
     - serious
     - Each PLL domain has a run enable from the synchronized lock. Registers outside the reset hold while it is low, and the domain reset is asserted synchronously with it. Only pins reset asynchronously.
     - Built (run enables in the core, memory and transmit domains). ``readout_resets`` holds each oscillator PLL's lock low with its clock running. ``eth_commit_resets`` holds the transmit PLL's lock low while a commit lands, and the settings copy takes the new value. ``owed_overflow`` and ``owed_relock`` hold the memory PLL's lock low for 12 and 10 µs with the derandomizer full, and every frame in it arrives. Top-level cases ``lock_drops_memory`` and ``lock_drops_core`` sweep a drop of the memory or crossing PLL lock, with the clock running, so that the run enable falls 2 edges before to 2 edges after a derandomizer release (memory) or write pointer step (core), the testbench checking each landing edge. ``lock_drops_core`` passes on the RTL: every one of the 80 frames arrives once, in order and with every word as the model gives it, and the step at offset 0 is taken, since the frame builder counts its own phase through a copy. ``lock_drops_memory`` failed at offsets 0, 1 and 2 while the release came in cycle 18 of the write (row R61), and passes with the release in cycle 24: the steps at offsets -2 and -1 are held, those at 0, 1 and 2 taken, and every frame arrives except those that the SDRAM held whole when its clock enable fell. With the memory read pointer stepping outside its run enable, the drop at offset -1 fails on its landing check, and with the frame builder's copy state in the core reset, ``lock_drops_core`` fails on a frame received twice and shifted contents.
   * - R43
     - An accept that waits 65,536 crossings in the queue, for example with the link disabled and the supervisor ignoring the throttle, can match a later record with the same 16-bit tag and get a full frame of the wrong crossing.
     - serious
     - Entries already queued at the previous 16,384-crossing mark are stale and get empty frames.
     - Readout core unit testbench with the marks every 32 crossings, in which entries held past two marks while their records are still in the ring must give empty frames, passing on the RTL and failing with the rule removed.
   * - R44
     - A core reset in the middle of a record copy cleared the ring's read register, so a frame was committed with words 0 to 11 valid, the rest zero and no empty flag.
     - serious
     - The core reset stops only the ring writes. The read port and its output register are outside it, so every frame is whole.
     - Readout core unit testbench with core resets starting in each tick phase across copies, every frame compared word for word, passing on the RTL and failing with the ring read register in the reset.
   * - R45
     - The packet FIFO release pointer jumps by up to 16 frames, so its Gray code changes several bits at once and can be sampled up to 31 ahead or 15 behind.
     - minor
     - A follower counter steps towards the release pointer one frame per cycle, and only the follower crosses.
     - Ethernet unit testbench, which fails on any crossing pointer that changes more than one Gray bit.
   * - R46
     - The derandomizer was placed in DP16KD blocks of 512 x 36, which the DP16KD does not offer.
     - minor
     - The derandomizer uses six PDPW16KD blocks.
     - Synthesis of the readout: the derandomizer's six blocks appear as DP16KD cells with 36-bit ports, the PDPW16KD mode.
   * - R47
     - The clock crossings table had no row for the settings copy into the Ethernet receive domain and named a core reset as a change event of the copies.
     - minor
     - The table lists the receive domain and names commits and reloads as the only changes.
     - Clock crossings table.
   * - R48
     - ``FRAMES_EMPTY`` read 0 after a core reset in the interface specification but survived it in the specification.
     - minor
     - It survives a core reset, as the event sequence number does, in both documents.
     - Testbench case ``frames_empty_reset``, passing on the RTL. ``FRAMES_EMPTY`` reads 20 after the core reset that gave 20 empty frames, still 20 after a second core reset, and 0 after the clear of the bring-up that follows. It fails with the counter in the core reset. The event sequence number has no register, and the frames on both sides of the resets carry consecutive numbers.
   * - R49
     - A one-frame packet started on its timeout, a second frame became visible, and a transmit reset cut the packet. The packet sent after the reset carried both frames under the same packet sequence number.
     - minor
     - The frame count of the packet on the wire is kept through a transmit reset and used for the packet sent after it (as in R40).
     - Murphi frame model (resend property). Ethernet unit testbench, transmit reset in mid-packet.
   * - R50
     - A read into the packet FIFO commits in its last cycle, so a level registered from the current pointers still showed the frame in the next cycle, and the mover read the empty ring slot and committed its old contents.
     - serious
     - The levels that decide an access are loaded from the next values of the pointers.
     - Murphi cycle model. The PHY model of the top-level readout cases fails on any frame that arrives twice. A single accept on an idle readout is not a case of its own.
   * - R51
     - A pointer synchronizer cleared by its domain's reset showed a level of 3 with one frame waiting, so the packet builder could read an uncommitted slot in the two cycles after a transmit reset.
     - minor
     - The synchronizer flops of every Gray pointer are reset only by configuration.
     - Murphi frame model with the flops cleared. Not checked on the RTL by a rule.
   * - R52
     - If CLKOS3 starts at another VCO period than CLKOP, the offset can be 10.42 ns, where the parity flip lands on an 80 MHz edge and a transfer keeps 6.25 ns against its 7 ns bound (or 10.42 against 11 ns), and no check sees it.
     - serious
     - None until the divider start is confirmed. The offset is stated as a known issue. The PLL model starts every output divider independently under ``+pll_free_dividers``, and the testbench fails on a tick-0 edge off the 4.17 ns grid.
     - Retired: CLKOS3 is disabled and drives nothing. ``+pll_free_dividers`` still moves the other PLL outputs, which R8 covers.
   * - R53
     - A runt on the crossing clock that leaves LOCK high can misplace the first parity flip, so every later flip falls on the counter's tick 1, ``decision_tick_known`` never sets and the core stays in reset.
     - serious
     - While ``decision_tick_known`` is clear the tick counter takes its phase again from every flip.
     - Retired with the parity flop and ``decision_tick_known``. A runt with LOCK high now puts the crossing marker off phase 0, which resets the core, and ``runt_relock`` runs on the one image in CI and passes against the model, which counts each runt as a core reset.
   * - R54
     - The relock case reaches all three 80 MHz offsets in its three locks only 22 % of the time, and the commit and core-reset cases lock once, so the offset coverage claimed was not reachable.
     - minor
     - A PLL model plusarg sets the feedback divider state, and the cases run once per state.
     - Retired: no decision-clock offsets are left to cover, and ``make tb-all-g7`` is removed.
   * - R55
     - nextpnr's SDF gives global clock nets zero delay, and a per-net check cannot bound the 11 ns and 7 ns rows, which are paths with logic.
     - minor
     - Every bound, with or without logic, is checked against the latest arrival computed from the SDF, which must agree with the worst path of nextpnr's timing report for each pair of clocks. The skew is an assumed figure.
     - Crossing check on the routed crossing harness, seeds 1 to 3, and on a handwritten excerpt in the flow tests. Not run on the whole grade-7 image.
   * - R56
     - The synchronizer of the PLL lock into the decision clock had no row in the clock crossings table, so the crossing check would either fail on it or let it pass unnamed.
     - minor
     - The table has a row for it, asynchronous clear with release through two flops.
     - Retired with the decision clock and its lock synchronizer.
   * - R57
     - The crossing ring takes row 0 of a record and the rate counters take their hits at the end of tick phase 0 of crossing d + 6. On grade 7 that edge is the tick-0 edge that changes the results when o = 8.33 ns, and the record register at the end of tick phase 1 comes too late for it.
     - serious
     - Both images take the record at the end of tick phase 1 of crossing d + 6 into a first register and hold it in a second register through crossing d + 7, and the frame builder runs with a record delay of seven crossings.
     - ``readout_burst``, ``readout_pause``, ``readout_resets`` and ``rate_windows`` on the one image, passing on commit ``dcda0a7``.
   * - R58
     - The first preparation stage loaded at every decision-clock edge, so at o = 0 it also sampled the payload registers on the edge that loads them, against the rule that a capturing register loads only at its stated edge.
     - minor
     - On grade 7 the first stage of the preparation and of the muon sort loads only at the tick-1 edge.
     - Retired: the first stage samples at edge 1 a payload register that loads at edge 0, on the same clock.
   * - R59
     - A stretched apply flag cleared by the synchronous core reset would change at whatever core edge the reset met, off the crossing edge that its transfer allows.
     - minor
     - ``apply_crossing`` and ``prescaler_crossing`` load only at crossing edges, with the reset folded into the value they load.
     - Retired: the apply reaches each stage through a delay chain of its own on the core clock, and no apply flag crosses clocks.
   * - R60
     - A testbench built into a folder given by hand (``TB_DIR``, as the full-length runs do) was rebuilt only when its file list changed, so a run with another grade or another shortened wait reused the old simulator.
     - minor
     - The testbench parameters are kept in a list beside the file list and rebuild the simulator when they change.
     - Not checked by a test of its own.
   * - R61
     - When the memory PLL loses lock with its clock still running, the SDRAM pins stop at once but the run enable falls two edges later. The derandomizer released a frame in cycle 18 of its write, before the last beats reached the pins in cycle 21, so a loss of lock in that window released a frame that the SDRAM never received whole, and the frame was lost.
     - serious
     - The derandomizer keeps a fetch pointer, which moves on in cycle 18 so the next write can start, and a read pointer, which frees the slot in cycle 24. The memory reset drops a release still on its way, and the fetch pointer falls back to the read pointer while the run enable is low, so the frame is written again. Writes alone still reach 5.17 million frames per second.
     - Top-level case ``lock_drops_memory``, which lost frames 36, 52 and 68 at offsets 0, 1 and 2 with the release in cycle 18 and passes with it in cycle 24. A first fix that held every write until the release passed the case but cut writes alone to 4.11 million frames per second, and ``owed_overflow`` and ``eth_commit_wire`` then failed on the slower drain, so it was replaced. The memory unit testbench measures 5.17 million frames per second in writes alone with the two pointers. With the fetch pointer left where it was while the run enable is low, ``lock_drops_memory`` fails on frame 4, which never arrives.
   * - R62
     - The condition stage reads its settings from edge 7 to edge 11. Loaded once at the start of the commit crossing, the last slice comparison and the result register of the crossing before it would use the new threshold with the old field slices, so a field of 0x2000 against a threshold moving from 0x1000 to 0x3000 would come out false where the model says true.
     - serious
     - None needed in the RTL. The select and the threshold load together just before the first slice register of the commit crossing, and every slice register takes the threshold slice beside the field slice, so the crossing before keeps its old pairs to the end. The compare code loads one tick later, before the result register of the commit crossing.
     - ``commit_midrun`` (threshold on the field value, compared crossing by crossing) on commit ``dcda0a7``.
   * - R63
     - If the matrix registers reloaded their terms every tick, the record of the crossing before a commit would take fired bits made with the new terms while its decision used the old ones.
     - serious
     - None needed in the RTL: terms, channel enables and flags load only on their own strobe, once per commit. The text now says so.
     - ``commit_midrun`` frame and counter comparison on commit ``dcda0a7``.
   * - R64
     - The last tick carried the masked OR over 35 channels, the forced and timing terms and the CRC-8 over the word, which the review estimates at 9.2 to 10 ns on grade 7 against 8.33 ns.
     - serious
     - Each prescaler registers its passed bit already masked by its channel type, so the three decision bits are plain ORs, and the CRC of the upper 13 bits of the word is registered one tick ahead, which leaves one XOR level for the decision bits.
     - Every decision word's CRC in every top-level case. Routed timing of both images (``make release``).
   * - R65
     - The record registers load at edge 17 of every crossing, so a single register would be replaced two ticks into crossing d + 7, while the crossing ring takes rows of the record in that crossing.
     - serious
     - A second register holds the record through crossing d + 7 (R57).
     - ``readout_burst``, ``rate_windows`` on commit ``dcda0a7``.
   * - R66
     - If decisions turned valid at the orbit boundary of a reload, the seven decisions before it, made with reset settings, would leave marked valid.
     - serious
     - None needed: validity is carried in the crossing tag with the crossing and is set only for crossings whose tag was made after the reload.
     - ``core_reset`` and ``relock``, which compare the invalid words, on commit ``dcda0a7``.
   * - R67
     - With four second-level copies serving blocks of eight channels, channels 32 to 34 of the later release would have no copy.
     - minor
     - None needed: the block size is the channel count divided by the copies, rounded up, so 35 channels give blocks of 9, 9, 9 and 8.
     - Decision path unit testbench, variant with 88 conditions and 35 channels (outside CI).
   * - R68
     - The stage list and the tick table of the change gave different edges for the prescaler and decision-flag loads.
     - minor
     - The specification gives one list of stages and edges.
     - Specification, section Latency.
   * - R69
     - Thresholds written during a machine transition, meant for a later commit, went live at the reload after the crossing clock returned, because the block RAM held the only bus-side copy, and the commit orbit still named the last real commit.
     - serious
     - Bus writes go only to the staging image. A commit copies it into the committed image, and a reload reads only the committed image. The other settings have committed copies in the bus domain for the same reason.
     - Case ``settings_chains`` (an uncommitted threshold write, a crossing-clock stop, a bring-up that keeps the reloaded settings and compares every decision from the adoption with the old threshold), passing on commit ``88e1efe``. Control unit testbench, uncommitted write and core reset. Model test of the reload. Case ``reload_staging``, passing on commit ``facfee7``: six uncommitted writes (a threshold, a comparison, a channel enable, an invert word, a compound operation and ``LABEL_OFFSET``), read back during a crossing-clock stop, then that stop and a ``CONTROL`` core reset, each followed by a bring-up that writes nothing and compares every decision from the adoption with the committed settings, and last a commit that puts the staged writes live (14,243 decisions and 438 frames compared, no mismatch). With the reload copying the staging image in a copy of that RTL, 4,227 decisions mismatch.
   * - R70
     - The load takes 177 crossings. A request at crossing 3,450 applied at the next orbit start with chains shifted 342 of 525 places, and a load started a few ticks after an apply shifted chains that the matrix and prescalers had not yet copied.
     - serious
     - The commit applies at the first orbit start after the load completes, and the model takes the orbit from the register. The core takes no request until its freeze ends 25 ticks after the apply.
     - Control unit testbench: 24 requests in the last four crossings of an orbit, each applied once within two orbits, and the freeze against the chain outputs from each apply to its end. Model tests of the apply orbit for requests 1 to 400 crossings before an orbit start. Case ``commit_orbit_end``, passing on commit ``facfee7``: requests at bunch counts 3,364, 3,371, 3,386, 3,450, 3,520, 3,561, 3,562 and 3,563, each with a threshold change and a prescaler reset and each applied at the orbit start the specification gives, with ``COMMIT_ORBIT`` read after it, a setting write and a request refused in the crossing after an apply, and a request taken 13 crossings after an apply and applied one orbit later (57,503 decisions compared, no mismatch). In copies of that RTL the case fails with the load held 48 ticks longer and with a commit applied again at the next orbit start. Requests at 3,372 to 3,385, where the orbit start may be taken or missed, are not placed.
   * - R71
     - Five places for grade-7 registers were named and only two ticks are free, so the latency would have become 33 ticks, and the plan promised five whole crossings for a 17-stage path.
     - serious
     - At most the two freed ticks become stages, the same on both grades, and the tick table states 17 stages.
     - Latency of 30 ticks in every top-level case on the one netlist (the 29 CI cases on commit ``88e1efe``, the 34 of CI on ``cb67679``). The release runs of both grades on commits ``281bd87``, ``777f2d6`` and ``cb67679`` (``runs/release-281bd87``, ``runs/release-777f2d6``, ``runs/release-cb67679``).
   * - R72
     - The grade-7 record shows the core clock as slow as the crossbar's clock, so congestion across the whole image set the limit, and a check of the decision path alone can pass while the image misses.
     - serious
     - The grade-7 check is the whole image on four seeds, and the grade-8 image is read against about 140 MHz as well as 120 MHz.
     - ``make release GRADE=7`` on four seeds of commit ``cb67679``: core clock 99.73 to 107.37 MHz against 120, not met. The grade-8 release summary of the same commit reads the core clock at 119.95 to 122.17 MHz, below the 140 MHz reading on every seed (``runs/release-cb67679``, README known issue "Grade 7 is not met in release 1.0").
   * - R73
     - A bus reset 2 µs into a load cleared a bus-side freeze, and a write in the first bus cycle after it landed in a word not yet read. A request toggle reset to 0 after an odd number of commits made a commit that nobody asked for.
     - serious
     - The core owns the freeze while the loader runs, synchronized to the bus and combined with the bus refusal, and neither toggle takes a reset, so both ends compare them at either release.
     - Case ``settings_chains``: a bus reset and, later, a core reset, each alone during a commit's load, each followed by a setting write in the first bus cycle after it that ends with ``bus_err``, and the owed commit completed by the reload at crossing 354, passing on commit ``88e1efe``. Murphi model of the handshake (rows R83, R84).
   * - R74
     - The shift enable reaches about 8,400 flip-flops across the decision region, which one register cannot drive at 120 MHz on grade 7.
     - minor
     - A registered tree of 1, 5, 17 and 264 registers, kept apart in synthesis, with the loader's data delayed by three registers to match.
     - Whole-image place and route on both grades, commit ``281bd87`` (``runs/release-281bd87``): no path into or through the tree fails on the four grade-8 seeds, with +1.90 ns from the core reset into the tree on seed 1, and on grade-7 seed 2 the core reset reaches the tree 1.01 ns late.
   * - R75
     - A core reset 10 ticks into an apply found ``served`` already toggled, so the reload did not complete the commit, and ``LABEL_OFFSET`` and the other settings sampled after A kept their old active values while ``COMMIT.pending`` fell.
     - serious
     - ``served`` toggles and ``COMMIT_ORBIT`` loads on edge A + 20, after the last stage copy and the last sample, so a reset before it leaves the commit owed. The reload samples the other settings of an owed commit from their registers.
     - Model tests with a reset 1, 6, 7 and 20 crossings after an apply. Control unit testbench on commit ``557257b``: a core reset at each of the first 25 ticks of an apply, owed and reloaded at crossing 354 up to the tick before edge A + 20 and served from there on, with ``LABEL_OFFSET`` of the commit sampled by the reload; it fails with ``served`` moved to A + 2. Case ``apply_lock_drops``, passing on commit ``facfee7``: a crossing-PLL lock drop in each tick from A - 1 to A + 25 of 27 applies that change a threshold and ``LABEL_OFFSET``, ``COMMIT.pending`` falling 8,909 to 9,090 ns after ``STATUS`` shows the core out of reset for ticks A - 1 to A + 19 and 4,545 to 4,727 ns from A + 20 on, with reads 181 ns apart, and the decisions after each reload compared with the new settings (74,396 decisions, no mismatch). With ``served`` moved to A + 19 in a copy of that RTL, the case fails at tick A + 19 alone. Both sides of the edge end with the same settings, so only the fall of ``pending`` tells them apart.
   * - R76
     - On grade 7 the active settings would have crossed from the core clock to the 80 MHz decision clock with no row and could tear a sliced comparison.
     - serious
     - No longer applies: the decision clock is gone, and both images run the decision path on the core clock.
     - None needed.
   * - R77
     - After a release the decision path runs on reset values until the reload applies at crossing 178 or 354. An adoption at crossing 100 opened a rate window that counted 78 crossings of the reset conditions, and frames for those crossings looked valid.
     - serious
     - The bunch counter ignores every bunch-counter reset until the reload has applied, so no crossing decided on reset values is adopted. No rate window holds one, and its frames carry valid 0 like those of any crossing before an adoption.
     - Bunch counter unit testbench (a reset before the reload is neither adopted nor counted) and a model test, on commit ``88e1efe``. Case ``reload_staging``, passing on commit ``facfee7``, with a ``CONTROL`` core reset in place of a clock stop: a bunch-counter reset 110 crossings after the write (96 after the release in that run) where the sources count differs from both presets, ``STATUS`` read 24 crossings later with the counter not adopted and no error, and 55 accepts from 124 to 178 crossings after the write (110 to 164 after the release), whose frames carry valid 0 and match in every word but the bunch ID and the fields. With the adoption allowed before the reload in a copy of that RTL, the ``STATUS`` read and 6,898 decisions mismatch. The same with a ``CLOCK_STOP``: *not built*.
   * - R78
     - The five copy enables are as wide as the shift enable and land on one exact edge, but the text gave no tree and no launch tick for them.
     - minor
     - The apply flag reaches each stage through its own delay chain, and every unit registers its own copy, so no enable drives more than 160 flip-flops. The apply is decided in phase 2 of the crossing before, after the bunch-counter reset is sampled.
     - Control unit testbench monitor: the chain outputs hold from each apply to the end of its freeze. Every CI case compares the decisions around each commit. The timing of the copies on commit ``281bd87``: chain positions into the matrix's active settings +1.19 ns on grade-8 seed 1 and +0.29 ns on grade-7 seed 2, into the condition units' +3.54 and +1.67 ns (``runs/release-281bd87``). An assertion on the first and last active flip-flop of each stage: *not built*.
   * - R79
     - Chain 0 stepped from channel 31 back to channel 0 and then five channels at a time through the channel flags, and position 455 to 456 crossed the prescaler bank.
     - minor
     - Channel c's flags sit in word 520 + (c mod 7), so each chain steps one channel per position, and the prescaler bank is placed in the order the chains reach it.
     - Control unit testbench, every ``CHAN_CONTROL`` written, committed and compared at the chain outputs, and every CI case with channel flags, on commit ``88e1efe``. Instead of a post-placement check of the longest chain link, the routed timing of every link: +3.31 ns on grade-8 seed 1 and +1.89 ns on grade-7 seed 2 of commit ``281bd87`` (``runs/release-281bd87``).
   * - R80
     - A bus reset between the two words of a ``CHAN_RATIO`` low-half write left half a ratio in the staging image, and the next commit loaded it.
     - minor
     - The staging write sequence and port A's address, data and write-enable registers take no reset, so a decided write finishes both words, and a transfer after the reset waits for it.
     - Control unit testbench on commit ``557257b``: a bus reset at each of 14 bus cycles of a ``CHAN_RATIO`` low-half write, both halves read back together and committed; it fails when a cut write drops its second word. Murphi model (row R84). Case ``bus_reset_cuts``, passing on commit ``624dfc1``: a bus reset from each of cycles 0 to 17 of a ``CHAN_RATIO`` low-half write, each followed by a readback of both halves, whole in every cycle, with no answer and the old value up to cycle 2, no answer and the new value from cycle 3 to 12, and the answer in cycle 14 and the new value from cycle 13, as the specification's Register bus section gives. In copies of that RTL it fails a staging sequence that a bus reset stops (the old value from cycle 3 to 5 and half a ratio from 6 to 9) and a bus reset that acts one edge later (the new value at cycle 2 and an answer after the reset at cycle 12).
   * - R81
     - ``COMMIT_ORBIT`` reads 0 before and after every reload, and after a ``bcr_rearm`` two commits can show the same orbit, so a host that lost a ``COMMIT`` response cannot tell whether its commit was taken.
     - minor
     - ``COMMIT`` bit 1 reads the request toggle, which only configuration resets, and the host compares it with the value read before the write. The claim that ``COMMIT_ORBIT`` shows the reload is dropped.
     - Model test of the toggle, and every ``COMMIT`` read of the control unit testbench checks bit 1, on commit ``88e1efe``. Case ``bus_reset_cuts``, passing on commit ``624dfc1``: a bus reset from each of cycles 0 to 7 of a ``COMMIT`` write with a threshold staged before them, each between two reads of ``COMMIT``, no answer and bit 1 unchanged up to cycle 2, the answer in cycle 4 and bit 1 inverted from cycle 3, and every decision compared with the staged threshold from the orbit start that the cycle-3 request takes. In copies of that RTL it fails a bus reset that clears the request toggle (bit 1 wrong at cycles 3, 4 and 6, and 167 decisions mismatched) and a bus reset that acts one edge later (an answer after the reset at cycle 2).
   * - R82
     - The reload after the release holds ``pending`` until about 4.7 µs, after case crossing 0, so a case writing its settings at crossing 0 got ``bus_err``.
     - minor
     - K0 is 16 crossings after the testbench first reads ``STATUS`` with bits 1:0 set and bit 6 clear.
     - Every CI case, whose bring-up writes and commits from crossing 0, on commit ``88e1efe``.
   * - R83
     - Murphi model of the commit handshake: a core reset in the first 20 ticks of an apply lost part of the commit (27 steps), the same fault as R75.
     - serious
     - As R75.
     - ``make model`` on the handshake model, 51,776 states and no error on commit ``8ba0972``, and the tests of R75.
   * - R84
     - Murphi model of the commit handshake: a bus reset cut a ratio write between its words, and a readback returned half a ratio (12 steps), the same fault as R80.
     - minor
     - As R80.
     - ``make model`` on the handshake model on commit ``8ba0972``, and the tests of R80.
   * - R85
     - A commit takes channel 3 from passing every firing to 1 in 2 with a prescaler reset, and channel 3 fires on bunch 0 of the apply orbit. A fire term formed a tick ahead from the old ratio passes it, so the decision bit, the passed count and the prescale sequence differ from the model by one. A select decoded a stage ahead reads slice 1 of the commit crossing from the old field (0x0400 against 0x03FF, greater) where the model reads the new one (0x0000). The reload after every core reset and relock meets the same fault.
     - serious
     - A term formed ahead from settings takes them one look-ahead depth ahead, from the shadow chain, and the reload does the same, so the commit crossing and the first crossing after a reload use the new settings throughout.
     - Case ``lookahead_commits``, passing on commit ``f9edfc1`` with 68,153 decisions and 817 frames compared: channel 3 between ratios 0xFFFFFFFF and 0x7FFFFFFF with prescaler resets and condition 0 moved between fields reading 0x0400 and 0x0000 against threshold 0x03FF, at nine applies, three after a core reset and three after a relock. On a copy of the RTL whose prescalers load the ratio and reset one crossing late it fails at every 1-in-2 apply and after both reloads (43,203 decision mismatches). On a copy whose condition selects load one crossing late it fails at seven of the nine applies (2,816 mismatches), but not at the first commit after the core reset or the relock, for a reason not yet found. The apply crossing of the reload itself is not compared, because the generator leaves the crossings before the bring-up commit uncompared. The prescaler bank compares its early fire terms with those of the update tick in every update tick of the testbench build.
   * - R86
     - A source memory read is given the block RAM output register and a flip-flop. A delay of one crossing then addresses the slot in the edge that writes it, the block RAM returns old or undefined data, and the delay gives a crossing one ring length old with no error flagged.
     - serious
     - The alignment delay line, the injection read and the spy write stay on the crossing grid. A stage added there keeps a delay of one exact, with the slot being written served from the write register.
     - Case ``alignment_delays``, passing on commit ``f9edfc1`` with 34,068 decisions compared: delays of 1, 0, 2, 255, 1 and 255 crossings, sources 0 to 3 injecting while a spy capture runs, and 12 spy rows of every source read back. On a copy of the RTL without the write-register forward it fails with 4,765 decision mismatches and 20 wrong spy rows. With injection on, decisions are compared only where every injected row was loaded (bunch counts 255 to 286 and 2,303 to 2,334).
   * - R87
     - A source at the late edge of its arrival window puts its event into the link event history in the tick the payload register loads from. A capture selection formed a tick ahead, or a receive tick given to the decision path, misses it, so the bunch-ID check fails every crossing and the source's conditions go false on grade 7 while grade 8 passes.
     - serious
     - Only the boundary-dependent part of the selection is formed ahead, and the newest event bit chooses in the last tick. A receive tick moves only if the specification first shows it spare at the late edge on both grades.
     - Case ``arrival_edges``, passing on commit ``f9edfc1`` with 89,011 decisions compared: all six sources drift across their whole window, each held within 0.1 tick of its final edge for 1.3 orbits, the late edge for sources 0, 2 and 4. On a copy of the RTL whose capture ignores the newest tick of the event history it fails with 5,740 decision mismatches. The alignment memory compares its early payload with the old selection at every capture of the testbench build, and ``phase_edges`` and ``window_drift`` pass on the same commit.
   * - R88
     - The matrix alone grows by 1,040 bits at 88 conditions and 35 channels, where the plan grew all the chains by 900. The chains then hold about 9,700 bits and load in about 610 ticks, so a commit 205 crossings before an orbit start applies an orbit later than a rule derived from 590 ticks predicts.
     - minor
     - The chain length, its load time and the commit orbit rule (about 209 crossings) are derived from the register map of the 88-condition image.
     - *not built*: commit requests at the edge of the new orbit rule, on the 88-condition image.
   * - R89
     - Three seeds of one netlist at 116 MHz would count as three closure attempts, while the requirements ask for three different, well-founded attempts.
     - minor
     - An attempt is a release run of four seeds on both grades after a distinct set of fixes taken from the reports of the run before.
     - Run records of each attempt under ``runs/``.
   * - R90
     - The commit orbit rule starts the wait at the ``bus_rdy`` edge E of the ``COMMIT`` write, but the commit controller flips the request toggle on the next bus edge, 30.3 ns later (register bus and commit controller in Icarus: ``bus_rdy`` at 409,050 ps, toggle at 439,350 ps). The core takes the request 38.6 to 63.6 ns after E, not 8.3 to 33.3 ns, so with the 535-tick load a request 181 crossings before an orbit start can miss it, where the specification gave it as certain. The change specification's rule for the 618-tick load carries the same omission.
     - serious
     - The specification counts the take from the toggle: first certain orbit start k + 182, k + 180 and k + 181 open, ``COMMIT.pending`` 4.74 to 93.9 µs, and the model and case generator take 182 and 180. ``commit_orbit_end`` moves its second request one crossing earlier, out of the new open window. The change specification takes the same correction.
     - Model tests of the orbit rule at leads of 183, 182, 181 and 180 crossings, the 44 case files generated again and every CI case passing against the model with the new constants. *Not built*: a case that places ``bus_rdy`` at a chosen point of a crossing 180 to 182 crossings before an orbit start.
   * - R91
     - The change specification kept one netlist for both grades at 120 MHz in 17 stages but named no base that meets grade 8 and no closure run, while release 1.0 meets grade 8 with +0.02 and +0.01 ns and the RTL it was written against met neither grade.
     - serious
     - The later change starts from a main that meets grade 8, and its closure runs (``make release`` on both grades, out-of-context decision path) are part of the change, with grade 7 listed as open until it is met.
     - *not run*: ``make release`` on both grades and ``make ooc`` of the decision path at 88 conditions and 35 channels.
   * - R92
     - ``expected.txt`` gives fired and passed in 8 hex digits, so a decision with channel 34 fired (0x400000000) is rejected by the testbench's parser.
     - minor
     - Nine hex digits for fired and passed at 35 channels, written by the model and parsed by the testbench.
     - *not built*: a case at 88 conditions in which channels 32 to 34 fire.
   * - R93
     - The frame mask of unlabelled frames leaves out words 22 to 31 as field words, which would hide conditions 80 to 87 and channels 32 to 34 if they moved there.
     - minor
     - The mask keeps comparing the words that carry the new bits.
     - *not built*: ``core_reset`` with reload accepts at 88 conditions, failing on a copy that keeps condition 80 valid through the reload.
   * - R94
     - The change specification moved calorimeter fields 0 to 4 to make room for the new bits, so a release-1.0 decoder reads them wrong, and no frame says which layout it has, while words 22 to 26 already hold 40 zero bits above their 8-bit fields.
     - minor
     - The new bits go into the zero high bits of words 22 to 26, no field moves, and word 0 marks the layout.
     - *not built*: model frame test decoding one frame in both layouts; readout cases at 88 conditions.
   * - R95
     - The readout design and the change specification count words 1 to 5 and 8 to 31 of the crossing record as 28 words (448 bits); they are 29 (464 bits).
     - minor
     - Corrected in the readout design and the change specification.
     - Reading against the frame builder's three record rows.
   * - R96
     - The change specification's list of figures quoted elsewhere missed the model note's relock wait, its fall windows of ``pending`` and the reload-seen crossing, which would stay at the 80-condition values.
     - minor
     - Added to that list.
     - Reading of the model note against the list.
   * - R97
     - The frame builder's kept state took the core reset through two flops, and the take still compared the entry's epoch, which steps only when that copy rises. A pin stop raises the core reset at phase 0 of crossing k + 3, so an accept sampled in k + 2, the last crossing before the reset, was taken at the end of phase 2 of k + 3 against the old epoch and gave a full frame where the specification (Frames and readout) gives an empty one.
     - serious
     - The take is empty while the kept copy of the reset is high, so every take from phase 2 of the crossing in which the copy rises is empty, and the epoch, the empty marks and the ring write keep the same copy.
     - Testbench case ``pin_stop_take``, which fails on the first change with ``frame 2 (accept 6084) word 0: got a000, expected a800``.
   * - R98
     - The ``bus_ad`` output enable is a fabric register that reaches each pad through a LUT that nextpnr-ecp5 inserts to invert it for the tristate control. The I/O timing budget gave the enable path without that LUT, and no run bounds it.
     - minor
     - None in the design. The budget names the LUT and says that no run bounds it, and the README lists it.
     - *not built*: a routed bound of the enable path per seed.
   * - R99
     - ``scripts/check_io_cells.py`` passed a packed netlist whose bus input registers were set to the rising edge of their clock, which the I/O timing budget shows fails hold by 2.3 ns, and never looked at the clock of an I/O cell.
     - minor
     - The check also requires the clock polarity of each I/O register and its clock net, ``clk_core`` for the timing lines and ``bus_clk`` for the bus.
     - Flow tests ``test_rising_edge_bus_capture_fails`` and ``test_timing_line_on_the_bus_clock_fails``.
   * - R100
     - The registered adoption term of the bunch counter includes ``!adopt``, so ``bcr_sample`` still reaches the D input of ``adopt_armed``, through four LUT levels in a synthesis of the module alone, one more than any path from ``bcr_sample`` before the change. With 3.6 to 3.9 ns of route from the I/O register, that path can become the core clock's worst.
     - minor
     - The next-state terms are kept as one net and ``adopt`` enters last (``adopt_armed <= armed_next && !adopt``), two levels in the same synthesis.
     - ``make equivalence`` proves the result equal to the form before the rewrite. On the release runs of ``5f7bb8a``, before this fix, the worst core path of seed 2 ran from ``bcr_sample`` into the error count's enable, not into the armed register.
   * - R101
     - The core reset is asserted asynchronously and sampled synchronously here. When it rises just before the edge that ends phase 0, ``running`` can take the reset while ``adopt_armed`` does not, and ``bunch_adopt`` shows 1 for that one phase-1 tick. The previous form had the same split between ``running``, ``bunch_count_adopted``, ``rearmed`` and ``reloaded``.
     - minor
     - None. Every state of the counter is cleared at the next edge, and no kept state reads ``bunch_adopt``.
     - *not built*: a check of the counter's outputs in the tick in which the core reset rises.
   * - R102
     - The testbench check of the armed term compares with ``!=``, so an X on ``adopt_armed`` passes. An X on ``bcr_rearm`` in a phase-0 tick after an adoption gives X at ``bunch_adopt`` where the previous form gave 0.
     - minor
     - None. ``bcr_rearm`` and the core reset have declared initial values in the design, so no X reaches the term.
     - *not built*: a four-state check of the armed term (``!==``) in the Icarus build of the testbench.
