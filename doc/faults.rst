Planted faults
==============

CI plants faults in copies of the design and fails unless its checks catch each one. ``scripts/plant_faults.py draw`` picks a line at random and rewrites it with the first operator of a fixed list that matches, and ``make mutation-test`` runs every row of ``tests/faults/faults.csv`` in its own copy of the tree. A row is caught when its check exits with an error.

Draws
-----

A draw names a kind and a seed, and may narrow the pool to some files or folders with ``--within``. Each kind has its own folders and its own check:

.. list-table::
   :header-rows: 1

   * - Kind
     - Folders
     - Operators
     - Check
   * - ``rtl``
     - ``rtl/receive``, ``rtl/control``, ``rtl/decision``
     - ``==`` and ``!=`` swapped, ``&&`` and ``||`` swapped, ``1'b0`` and ``1'b1`` swapped, ``+ 1'b1`` to ``+ 2'd2``, a condition negated
     - the ``smoke``, ``errors`` and ``commit_midrun`` cases
   * - ``readout``
     - ``rtl/readout``, ``rtl/memory``, ``rtl/ethernet``
     - as ``rtl``
     - the ``readout_burst`` case, which compares every frame
   * - ``constraints``
     - ``constraints/l0du.lpf``
     - a line dropped, LVDS and LVCMOS I/O types exchanged
     - ``make constraints-check``

The rows are committed before they are run. Later draws only add rows, and a row leaves the table only if its copy does not build or its line is gone. A line that moved is found again by its text. A fault shown to be equivalent stays in the table with the reason in its note, and another row is drawn in its place.

Rows
----

.. list-table::
   :header-rows: 1

   * - Row
     - Line
     - Fault
     - Draw
     - Result
   * - 1
     - ``rtl/control/shadow_registers.v:206``
     - compound store condition negated
     - ``rtl``
     - caught
   * - 2
     - ``rtl/control/bunch_counter.v:122``
     - core reset condition negated
     - ``rtl``
     - caught
   * - 3
     - ``constraints/l0du.lpf:234``
     - pin of ``rgmii_txd[3]`` dropped
     - ``constraints``
     - caught
   * - 4
     - ``rtl/ethernet/pause_receiver.v:44``
     - initial value of the receive error flag set to 1
     - ``readout``, seed 4, within the Ethernet files other than the packet transmitter, and the SDRAM controller
     - equivalent
   * - 5
     - ``rtl/decision/condition_unit.v:60``
     - threshold load condition negated
     - ``rtl``, seed 5, within the compound generator, condition unit, muon sort and prescaler bank
     - caught by ``commit_midrun``
   * - 6
     - ``constraints/l0du.lpf:222``
     - pin of ``rgmii_rxd[3]`` dropped
     - ``constraints``, seed 6
     - caught
   * - 7
     - ``rtl/ethernet/pause_receiver.v:122``
     - receive error inside a frame ignored
     - ``readout``, seed 7, as row 4
     - caught by ``readout_burst``

``make mutation-test`` caught rows 1 to 3 and 5 to 7 and skipped row 4 on commit ``25deca5``, in 4 minutes 38 seconds beside other simulations.

Notes on rows 4 to 7
--------------------

- Row 4 is equivalent. The receive reset synchronizer starts asserted and holds ``reset_rx`` through the first two ``rgmii_rxc`` edges, so every reader of the error flag is in reset at the first edge, where the flag is written. Its initial value is never read.
- Row 5 passed ``smoke`` and ``errors`` on commit ``f58c7c5``, because both commit their settings before the first compared decision and the fault only moves the switch of a threshold to the bus write. ``commit_midrun`` failed it with 80 errors, so it was added to the check of every ``rtl`` row.
- Row 7 passed ``readout_burst`` on commit ``5702e34``, because no case sent a frame with a receive error. The testbench PHY now sends a PAUSE frame of 65,535 quanta with RX_ER on its first quanta byte in ``readout_burst``, which the unit must drop. The RTL still delivers 160 of 160 frames, and with the fault the unit pauses and frames 64 to 159 never arrive.

Probe faults outside the table
------------------------------

Two faults were planted by hand while the ``lock_drops_core`` case was being pinned, and they are not rows of the table because no draw produced them. Each was run alone on commit ``aa5970d`` of the frame builder.

- The derandomizer write side acting without the core run enable.
- The frame commit taken without the core run enable.

Each passes ``lock_drops_core`` alone, because the other still gates every pointer step, so each alone is harmless. Planted together they fail the case at offset -1, with the pointer stepping during the lock drop.
