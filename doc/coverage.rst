Line coverage
=============

A release needs the testbench to cover at least 90 % of the lines of the RTL. We measure it with Verilator's line coverage on the whole-image testbench, built a second time with ``--coverage-line`` in ``build/tb_coverage``. Toggle coverage stays off, because it slows every case and the release asks only for lines.

``make coverage`` builds that image and the two Verilator unit testbenches with coverage, runs every case four at a time, each into its own data file, merges the files with ``verilator_coverage --write`` and hands the merged file to ``scripts/coverage_report.py``. A case or unit testbench that fails leaves no data file, the report still runs on the others, and the target then fails. The run stays outside CI because it rebuilds the image. From an empty folder it takes about five minutes, of which the image build is two and a half.

Sources of the data
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Testbench
     - Files it adds to
   * - Top-level testbench, the 31 top-level cases of CI that ``COVERAGE_CASES`` names
     - Every file of ``rtl/files.f``
   * - Rate counter unit testbench
     - ``rtl/rates/rate_counters.v``
   * - Memory domain unit testbench, short steps as in ``make unit-test``
     - ``rtl/memory/memory_domain.v``, ``sdram_controller.v``, ``frame_mover.v``, ``rtl/control/quasi_static_crossing.v``, ``synchronizer.v``

The other unit testbenches run in Icarus, which writes no coverage, so they do not count. The full SDRAM ring of the memory domain testbench (50 million cycles) is left out for its run time.

How a line is counted
---------------------

Verilator places a coverage point on each of these constructs, and the point counts the times its statements ran.

- Every ``always`` and ``initial`` block, function, task and loop body. A declaration with an initial value (``reg x = 1'b0``) becomes an initial statement and gets a point that counts once at time zero.
- Each branch of an ``if``. An ``if`` without ``else`` also gets a point for the branch not written, which holds no lines.
- Each ``else if`` and each case item, ``default`` included where it is written. A missing ``default`` gets no point.
- Each arm of a ``?:`` on the right of an assignment, in a block or in a continuous assignment.

A point carries its own line and the lines of the statements directly inside it. Statements inside a nested branch belong to the point of that branch. The line of a lone ``if`` therefore counts whenever its condition was evaluated, but the line of an ``if`` that starts an ``else if`` chain counts only when its own branch ran. Continuous assignments without ``?:``, instances, declarations without a value and ``generate`` structure get no point, and a block that holds ``$stop`` gets none either.

The report counts a line of an RTL file as coverable when at least one point carries it, and as covered when at least one of those points has a count above zero in any instance of the module. This is what ``verilator_coverage --write-info`` gives as the lcov line count, and the report matches it. ``verilator_coverage --annotate`` is stricter: it flags a line when any one point on it, in any instance, stays under ``--annotate-min`` (10 unless given). Under the stricter rule with a threshold of 1, the result of commit ``725bf63`` dropped from 99.4 % to 98.1 %. It was not measured again.

The total is the sum of covered lines over the sum of coverable lines of every file in ``rtl/files.f``. Files of ``tb/``, ``sim/primitives/`` and the unit testbenches are not counted.

Exclusions
----------

- The two CRC functions of ``rtl/receive/frame_crc.v`` sit between ``verilator coverage_off`` and ``coverage_on``. They compute the parity masks of local parameters at elaboration and never run in simulation, so their 15 lines could never count.
- ``oscillator_clocks.v``, ``control_block.v``, ``compound_fields.v``, ``decision_logic.v``, ``slice_layout.v``, ``ethernet_port.v`` and ``frame_crc.v`` hold no point at all. They are named in ``COVERAGE_NO_POINTS`` of ``mk/coverage.mk``, and the report fails if one of them gains points or if any other file has none.

The RTL has no simulation-only code. Its ``initial`` blocks fill block RAMs with their power-up contents, which synthesis keeps, so they are counted and are always covered. Nothing else is excluded.

Failures of the report
----------------------

The report exits with 1 when the total is under the target, when a file of ``rtl/files.f`` outside the no-point list has no data, when a file of that list has data, when a line of the merged file does not parse (bad header, point without a file or line, a bad line range) and when the input is missing or holds no line points. The flow tests in ``tests/flow/test_coverage_report.py`` feed it each of these.

Result
------

On commit ``cb67679`` the image gives 2,594 of 2,608 lines (99.5 %) from the 31 top-level cases of CI that the coverage list names and the two unit testbenches, and the RTL of ``777f2d6`` gave 2,589 of 2,603 with the same lines uncovered. One netlist serves both grades since commit ``dcda0a7``, so this count holds for both. The earlier counts, 2,401 of 2,414 lines on ``9dddfbc`` for grade 8 and 2,467 of 2,482 on ``725bf63`` for grade 7, were of the RTL with the bus-side shadow registers and the 80 MHz decision clock.

The 14 lines still uncovered need these behaviours.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lines
     - What reaches them
   * - ``register_bus.v`` 324-325
     - A core register access that gets no answer within 48 bus cycles. Every unit of the image answers, so only a core clock that stops in mid-access would reach it, and the generator starts the accesses of a clock stop 40 crossings after it, when the bus side already refuses them.
   * - ``register_bus.v`` 335-336, ``settings_registers.v`` 248, 273 and 419-420
     - Defaults of a state machine, of two write decoders and of the loader's step sequence. The bus writes only mapped addresses, so no access reaches them.
   * - ``memory_domain.v`` 170-171
     - The SDRAM level reaching the throttle watermark of 1,047,552 frames. Only the full-ring run of ``make unit-test-memory-full`` fills the SDRAM that far.
   * - ``serializer_aligner.v`` 54-55
     - The sampled output divider phase changing while the aligner counts agreeing samples. The testbench's CLKDIVF model holds its phase between locks.
   * - ``tick_counter.v`` 27
     - The second and later marker stages of a tick counter. Every copy in the image has one stage or none, so the loop body runs no iteration.
   * - ``pause_receiver.v`` 114
     - A received frame with a byte other than 0x55 before its SFD. The PHY model sends only clean preambles.
