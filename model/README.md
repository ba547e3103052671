# Reference model

The package `model` is the bit-exact Python model of the level-0 decision unit. It is built from the *Level-0 decision unit specification* and uses only the standard library. `model.generate` turns a case description in `tests/cases/` into the files of the specification's section "Test-case files", which the top-level testbench plays and checks.

## Model

The model steps one local crossing n per call of `DecisionUnit.evaluate`. In that call the unit samples `bcr_in` and `accept_in`, captures the frame of every source for capture crossing n and decides decision crossing n. A call therefore stands for the work of several pipelined crossings in the hardware, and the testbench places the word on the output grid.

| Name | Use |
|---|---|
| `crc8(value, nbits)` | link CRC, polynomial 0x07, initial value 0xFF, most significant bit first |
| `make_frame(source, payload, bunch_id)`, `check_frame(source, frame)` | source frame F with payload F[12L-1:12] |
| `muon_sort`, `base_fields`, `compound`, `evaluate_conditions` | stages of the decision path |
| `Prescaler(ratio)` | `fire()` returns pass, `reset()` clears the accumulator |
| `decision_word_crc(word)`, `output_lanes(word)` | output lane contents |
| `Settings(dict)`, `Settings.from_registers(regs)` | settings from a case dict or from register contents |
| `Settings.register_writes(base)` | bus writes that load the settings, high half of a 32-bit value first |
| `DecisionUnit(settings, ready)` | whole unit; `ready=True` starts adopted at BC 0 with the enabled sources locked |
| `DecisionUnit.write`, `read`, `commit` | register bus and a commit request seen by the core |
| `DecisionUnit.decide(payloads, source_valid, bunch_count)` | decision path alone, with the active settings |
| `DecisionUnit.frames`, `rate_windows` | frame stream and closed rate windows |
| `packetize(frames, ethernet)` | UDP packets of a frame stream (not compared) |

The specification leaves a few points open. The model takes these readings.

- Registers without a stated reset value reset to 0. Every condition then compares field 0 with "greater than 0".
- A compound select of 24 or more reads as an invalid field of value 0. Pass-through is valid when A is valid, whatever B selects.
- Channels fire and prescalers advance on every crossing, also while the decision valid bit is low. Only the decision, forced and timing bits are masked. Rate counters and frames carry the unmasked conditions, fired and passed bits.
- The lock state that the valid bit tests travels with the frame through the alignment memory. A frame counts as Locked when its source was Locked before the frame was checked.
- In Hunt, the good frame that leads to Verify is the first of the 32. A bunch-ID error is counted only for a frame with a good CRC from a Locked source. CRC errors are counted only in Locked.
- Frame word 1 holds the labelled bunch ID, (BC(d) - `LABEL_OFFSET`) mod 3,564, as in the decision word. Words 2 and 3 hold the orbit count of decision crossing d.
- An orbit boundary is any crossing with BC 0, including one set by an adopted bunch-counter reset with `BCR_PRESET` = 0. Commits, windows and the dead timeout act on it.
- An adoption restarts the rate windows. The first window opens at the next orbit boundary, so every window holds whole orbits. `RATE_WINDOW_NUMBER` counts the windows closed since the adoption, starting at 1.
- A source is marked dead at the orbit boundary where the orbit count reaches `DEAD_TIMEOUT`, if it is enabled and not Locked then.
- An adopting bunch-counter reset renumbers its own crossing. Its decision and frame record carry `BCR_PRESET` and orbit 0, and its frames are checked against `BCR_PRESET`.
- The injection memory is read at address BC mod 2,048 of the capture crossing, except in an adopting crossing, which reads the row of the count before the reset. Memory word j of a crossing holds F[16j+15:16j]. The window address steps through all eight words of a crossing, whatever the frame width, and only frame bits are stored.
- A spy crossing holds the payload that the decision path read, with frame bits 11:0 set to `SPY_FRAME_LOW` (0), because the bunch ID and CRC stay behind at the checks. Word 7 holds the valid flag in bit 0 and the injected flag in bit 1. A missing or uncaptured frame is stored as zeros.
- An injected source is valid when it is enabled. Its link keeps checking the real frames, so its lock state and CRC counter still follow them, and its bunch-ID counter and `SRC_LAST_BCID` do not move.
- `spy_arm` clears `spy_done`. The capture runs over decision crossings 0 to 2,047 of the orbit after the arm.
- A core reset returns every active setting to its reset value. The reload applies the committed settings with a prescaler reset in crossing 178 after the release, whose count is 0 when the reset began, or in crossing 354 when a commit is owed. A commit is owed when it was requested and had not applied before the reset, or applied less than 20 ticks before the tick in which the reset begins (tick phase 0 unless the case places the reset at a tick of an apply), and the reload then applies the staged settings. A bunch-counter reset before the reload is ignored. `COMMIT.pending` reads 1 from the `CONTROL` write that requests a reset, or from the first crossing of any other reset, until 11 crossings after the reload, and setting and `COMMIT` writes are refused meanwhile. `COMMIT` bit 1 reads the request toggle. The model starts after the reload of the configuration reset.
- The window that is open when a commit changes `RATE_WINDOW` closes at the first boundary where it holds the new number of orbits, counting the apply boundary with the new value.
- `FRAMES_EMPTY` and the event sequence number survive a core reset. An accept sampled while the core is in reset yields an empty frame, and so does an accept sampled in the last crossing before a reset, because the frame builder takes it only in the next crossing.
- A packet header is 0x4C30, version (1 byte), frame count (1 byte), packet sequence, first event sequence and 4 zero bytes. The IPv4 identification is 0.

## Cases

A case is a JSON object. Crossing numbers are the case crossings k of the generated files. Events give either `at` (absolute) or `after` (counted from the apply of the first bring-up's prescaler-reset commit, the `compare_from` of `setup.txt`).

| Key | Meaning |
|---|---|
| `seed`, `crossings` | random seed and run length |
| `settings` | settings dict (below), loaded during the bring-up |
| `bcr_at` | crossing of the adopting bunch-counter reset, by default the first one after lock is certain |
| `payload` | `et_max`, `sum_et_max`, `spd_max`, `muon_pt_max`, `muon_zero` (share of zero pT), `pileup_max` |
| `pinned` | list of `source`, `bunches` and `payload` (F[12L-1:12]): the source sends that payload in every crossing whose bunch count is listed, after the random payloads are drawn |
| `accepts` | `rate` per crossing, `bursts` of 16 per compared stretch, explicit `list` (absolute) and `after` (relative) |
| `phases` | arrival offset of a source in ticks, at crossing 0 for a drifting source |
| `drift` | slow drift of a source in whole ppm of the crossing period, positive later, counted from crossing 0 |
| `capture_shift` | source moved by whole crossings, +1 later; with `phases` it gives the source's `phase` line in picoseconds |
| `bus_slot` | crossings given to one bus transfer, 12 by default |
| `reset_wait`, `relock_wait` | crossings after a core reset or a clock restart before settings are written again |
| `reads` | false to leave out the counter reads at the end |
| `readout` | compares the frames through the PHY model: `drain_us`, `cut_packets`, and `phy_address`, the address at which the PHY model answers |

The settings dict uses the register names in lower case: `bcr_preset`, `label_offset`, `source_enable` (mask or list), `dead_timeout`, `accept_latency`, `rate_window`, `throttle_high`, `throttle_low`, `sources` (`boundary`, `arrival_offset`, `inject`, `delay`), `compounds` (`a`, `b`, `op`), `conditions` (`field`, `comparison`, `threshold`), `channels` (`enable`, `forced`, `timing`, `conditions` and `invert` as lists of condition numbers, `ratio`) and `ethernet` (`dest_mac`, `source_mac`, `dest_ip`, `source_ip`, `dest_port`, `source_port`, `timeout`, `enable`, `phy_address`). Blocks are lists or dicts keyed by number. Fields, comparisons and operations may be given by name, and numbers as strings such as `"0xffffffff"`.

| Event `type` | Parameters | Effect |
|---|---|---|
| `commit` | `settings`, `prescaler_reset`, `on_wire`, `drop`, `compare_enable` | writes the changed registers from k, then the commit request; with `on_wire` a packet must be on the wire at the apply; with `compare_enable` the apply of a commit that only enables sources is compared (below); `drop` (`tick`, `ns`, `bcr_at`) drops the crossing PLL's lock at tick A + `tick` of the apply, then checks when `COMMIT.pending` falls and brings the unit up on the reloaded settings |
| `crc_error` | `source`, `count`, `exact_relock` | CRC of that many consecutive frames inverted in bit 0; with `exact_relock` a run of four is compared through the relock (below) |
| `bcid_slip` | `source`, `crossings` | bunch ID one higher from k on |
| `bcr` | | extra bunch-counter reset at k |
| `core_reset` | `bcr_at`, `during`, `then`, `empty_accepts`, `clear_counters`, `access`, `rewrite`, `during_load`, `ignored_bcr`, `reload_accepts` | `CORE_RESET` at k, then a new bring-up |
| `memory_reset`, `transmit_reset`, `bus_reset`, `receive_stop`, `source_stop` | `ns`, `access`, `source`; `accepts` for a memory reset | the domain reset of the same name, held for `ns` |
| `pause`, `rx_frame` | `quanta` and `unicast`, `ether_type` | a frame from the PHY model, a PAUSE to `ETH_SOURCE_MAC` with `unicast` |
| `clock_stop` | `crossings`, `bcr_at`, `during`, `runt_at_lock`, `rewrite`, `during_load` | crossing clock stopped for that many crossings, then a new bring-up; with `runt_at_lock` a runt in the crossing where the PLL locks again, which changes nothing compared |
| `runt` | `bcr_at`, `clear_counters` | runt on the crossing clock at k (grade 7 only), taken as a core reset and followed by a new bring-up |
| `sequence` | `steps` | bus steps from k in order (below) |

An event with `bunch` moves to the first crossing from its `at` or `after` whose bunch count is that value. The steps of a `sequence` each start where the one before ended. A write takes one `bus_slot`, and a read or an access to a core register (0x2000 and up) takes 24 crossings. `expect` is `ok` or `error` and must agree with the model, and a read without it takes the model's outcome.

| Step | Parameters | Effect |
|---|---|---|
| `write` | `data`, `expect` | one write, which updates the case's shadow when it is accepted |
| `read` | address or list, `mask`, `expect` | reads compared with the model |
| `load`, `dump` | memory `injection` or `spy`, `source`, `crossing`, `word`, `words`, `expect`, `check_address` | `MEM_SELECT` and `MEM_ADDRESS`, then that many `MEM_DATA` writes of random data or reads, then a read of `MEM_ADDRESS` |
| `spy_arm` | `expect` | `MEM_CONTROL.spy_arm` |
| `spy_done` | | wait until the capture has ended and the bus can see it |
| `wait`, `bunch` | crossings, bunch count | move on |
| `after_apply` | crossings | move to that many crossings after the apply of the last commit |
| `commit` | settings, `prescaler_reset` | as the `commit` event |
| `crc_error`, `bcid_slip` | source, `count` or `crossings` | as the events of the same name, at the step's crossing |
| `cut_ratio` | low-half address, `cycle` (number or list), `old`, `new` | one `CUT_RATIO` per cycle, 160 crossings each, with its expected outcome, then the shadow's value written again |
| `cut_commit` | cycle or list of cycles | one `CUT_COMMIT` per cycle with its expected outcome, 48 crossings each, and for a request that the unit takes a wait until its apply |

`during` lists steps for the reset. After a `core_reset` a single access follows the `CONTROL` write at once, because only that one is certain to meet the freeze. `then` lists steps that start one slot after `WAITCORE` and must end before the settings are written again. `clear_counters` false leaves out the clear of the bring-up that follows, so that counters that survive the reset can be read later. `empty_accepts` (`from`, `count`) places accepts in consecutive crossings from `from` crossings after the reset. They must start 40 crossings or more after it and name crossings 40 or more before it, so every one of them gets an empty frame, which is compared whole. During a `clock_stop` the steps start 40 crossings (1 us) after the stop, once the unit has certainly seen the clock gone, and must end before the clock returns.

`access` gives the operation whose address cycle is the first bus cycle after the reset: `R`, `RE` or `RX` with address, data and mask, or `WE` with address and data for a write that must end with `bus_err`, because the model does not see it. A `source_stop` is refused on a source that feeds a channel with a prescaler, because the model does not follow the outage and its relock. The `empty_accepts` of a core reset start 192 crossings or more after it, once the reload has restored `ACCEPT_LATENCY`.

`ignored_bcr` of a core reset sends a bunch-counter reset that many crossings after the `CONTROL` write, from 24 crossings on, when the core has certainly been released, to 177, before the reload can apply. It must fall where the sources' count differs in its low four bits from both the reset value and the committed value of `BCR_PRESET`, so that an adoption would leave every later bunch ID failing its check. `reload_accepts` (`from`, `count`) places accepts in consecutive crossings up to 178 crossings after the write, for crossings from 24 after it. Their frames carry valid 0. The crossing in which a `CONTROL` reset is released is not known, so their labelled bunch ID and their fields, which a source that has not locked does not fix, are not compared, and word 4 is compared only in its four flag bits.

A write to a setting or to `COMMIT` is refused while a commit or reload settles, and the generator keeps it 12 crossings clear of the apply, except in the crossing right after it (`after_apply` 0 or 1), where it is certain to be refused and must carry `expect` `error`. A `drop` places the lock drop with `APPLY_DROP` two crossings before the apply and follows it at once with `PENDING_FALL`, which expects 8,990 to 9,130 ns for a tick before 20, where the commit is owed, and 4,590 to 4,730 ns from tick 20 on. The model starts the reset in the crossing and tick of the drop. The bring-up after it waits `relock_wait` crossings, at least 405, and writes nothing, as with `rewrite` false. A write cut by a bus reset in cycle N is decided if edge 4 of its transfer comes by edge N + 1, the last edge before the reset reaches the bus side, and it is answered if its answer comes by then, in cycle 4 for `COMMIT` and in cycle 14 for the low half of a 32-bit setting. Each `CUT_RATIO` and `CUT_COMMIT` line carries that cycle, `written` for a write decided but not answered, or `none`. The model takes the writes of a `cut_ratio` that reach the staging image, and every `COMMIT` write that is answered as a commit request, which applies the settings staged before it at the orbit start it waits for.

`accepts` of a `memory_reset` (`from`, `count`) places accepts in consecutive crossings inside the hold, with none in the 400 crossings before. The derandomizer then takes no frame out, so the first 128 accepts fill it with full frames and every later one waits in the accept queue or beyond it until long after its record has left the crossing ring, and gets an empty frame. `DERANDOMIZER_LEVEL` reads 128 from two crossings after the 128th accept until 100 crossings before the SDRAM is ready again, `STATUS.throttle` reads 1 from two crossings after the reset until then, and reads of it or of `FRAMES_EMPTY` are refused while the queue is still being served. No accept may follow until then.

Every apply that changes the active `ETH_*` settings gets an `ETHERNET` line in `bus.txt` after its `COMMIT` write, and the `ethernet` line of `setup.txt` holds the settings of the first one.

## Bring-up and comparison

A bring-up writes every register that differs from its reset value (after a core reset, also those that differ from the shadow before it) and requests a commit. The commit applies at an orbit boundary of the still unadopted counter, so the testbench waits for lock with `WAITLOCK`, and the case then gives the bunch-counter reset. Two slots later the counters and status are cleared, and a commit with prescaler reset follows. That commit applies at a known boundary, and every decision from that crossing on is compared. The prescaler reset is needed because channels can fire before adoption, whenever a free-running count happens to pass the bunch-ID check. When every enabled channel passes all its firings, those firings leave no trace, and the comparison starts at the adopting crossing itself.

A commit in mid-run applies at the first BC 0 crossing 182 crossings or more after its request, once the loader has filled the shadow chains. The generator refuses a case in which the first orbit boundary 180 crossings or more after the request comes less than one bus slot plus 182 crossings after it, because the hardware may then take either boundary. A commit that changes source settings leaves the next 556 crossings uncompared. With `compare_enable` a commit that only sets more bits of `SOURCE_ENABLE` is compared from two crossings before its apply to 31 after it, because a newly enabled source is in Hunt at the apply and locks on its 32nd good frame at the earliest. The generator refuses it with any other source change or with a `DEAD_TIMEOUT` below 2.

A source is captured in its own crossing while it arrives within one tick of its window centre, and in the neighbouring crossing once it is within one tick of that window's centre, three ticks further on. The generator follows a drifting source frame by frame with the testbench's own arithmetic and gives the model the frame that the unit captures. It puts the edge between two windows 1.5 ticks out. A late source then leaves one window without a frame, which counts as missing. An early source puts two frames into one window, and the later one is captured. Where the edge may lie anywhere from 1 to 2 ticks out, the captured frame is open, and those decisions are not compared. A steady source in that band is refused. So is a case in which a drifting source feeds a channel with a prescaler, because the open firings would shift the prescaler for the rest of the run, or crosses an edge while the counters are cleared or read. If a drifting source crosses an edge after the counters are cleared, its bunch-ID error count is not read.

A core reset or clock stop ends the comparison at its crossing. The unit reloads the committed settings in crossing 178 after the release, and the bring-up writes only once that reload has certainly settled. With `rewrite` false on a `core_reset` or `clock_stop`, the bring-up writes nothing and sends no commit: it waits for lock, gives the bunch-counter reset and compares from the adoption on the reloaded settings, which needs channels without a prescaler. With `during_load` true, a `core_reset` or `clock_stop` may fall during the load of the commit before it, at least one bus slot after its `COMMIT` write and 40 crossings before its apply, and the reload then completes that commit. The testbench waits with `WAITCORE`, and the bring-up is repeated. The new bunch-counter reset must fall where the sources count `BCR_PRESET`, because the sources keep their orbit through the reset. Accepts are refused from the event until settings are written again, and from the crossing before a `CONTROL` reset or a runt, because the moment at which those reset the core is not known. A pin stop resets the core three crossings after the pin stops, so accepts before that are allowed, and the one in the crossing before the reset gets an empty frame. The model starts the reset of a clock stop or lock drop one crossing after the event, because the unit loses lock no earlier.

A run of four or more bad frames on a source loses its lock. The decisions around the fourth bad frame (one crossing before to three after) and from 30 crossings after it until 100 crossings after the last bad frame of the run are not compared. In between, the source is certainly still in Verify or Hunt and the valid bit is compared as 0. A run of exactly four with `exact_relock` is compared whole. It must start more than 150 crossings after any earlier error of the source, and no other bad frame of the source may follow closer than 150 crossings. The lock is then lost after the fourth frame without a slip step, the next good frame starts Verify and the 32nd good frame locks again, so the decision of the first good frame is invalid and the decision 32 crossings later is valid again.

## Generated files

The generator writes `setup.txt`, `stimulus.txt`, `bus.txt`, `expected.txt`, `frames.txt` and `rates.txt` in the format of the specification's section "Test-case files". It spaces bus operations one `bus_slot` apart and gives every wait time to finish before the next line. A read that the model refuses becomes `RE`.

A frame whose decision crossing is not compared gets mask 000000c0, which compares only its event sequence number, and so does an accept sampled between a core reset and the next compared crossing, because the moment the core leaves reset is not fixed. `rates.txt` lists only windows whose every crossing is compared.

## Timing rules of the bus steps

The model serves a bus access in the crossing of its line, and the unit some crossings later. The generator therefore refuses a case in which an access could fall on either side of a core event. An access is taken to act within 24 crossings of its line and an event to be seen by the bus up to 12 crossings after its crossing. The rules cover shadow writes and `COMMIT` or `STATUS.pending` reads against commit applies and reloads, `RATE` and `RATE_WINDOW_NUMBER` reads against window boundaries, `MEM_CONTROL` and spy reads against the end of a capture, injection-memory accesses against a commit that changes the source's inject bit, and core and shadow accesses between a reset and the next bring-up, which are allowed only where the reset is certain. A spy arm must lie 64 crossings or more before the next orbit start.

Memory rows that the case never loaded, spy rows that no capture wrote, and the last 16 rows of a cancelled capture are not read, because their contents are not fixed. Decisions that read an injection row the case never loaded are not compared, nor the injected payload of the first adopting crossing after a core reset, which the specification leaves open. `RATE` reads must fall after a window whose every crossing is compared.
