# LINE COVERAGE
# Outside CI, because the image is built once more with coverage in a folder of its own.
COVERAGE_DIR := build/tb_coverage
COVERAGE_DATA := $(COVERAGE_DIR)/data
COVERAGE_BIN := $(COVERAGE_DIR)/verilator/Vtb_l0du
COVERAGE_CASES := smoke errors commit_midrun core_reset relock phase_edges window_drift memories \
                  rate_windows reload_freeze readout_burst readout_pause readout_resets clock_stop_burst \
                  settings_readback eth_commit_wire eth_commit_resets frames_empty_reset owed_overflow \
                  owed_relock eth_phy_address pause_resets unlocked_accepts eth_apply_start eth_disable \
                  lock_drops_core lock_drops_memory pin_stop runt_relock reset_crossings settings_chains
COVERAGE_UNITS := rates memory
COVERAGE_JOBS ?= 4
COVERAGE_TARGET ?= 90
COVERAGE_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -j 2 --coverage-line
COVERAGE_UNIT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --coverage-line

# These hold only instances and continuous assignments, which get no line coverage points.
# The CRC functions of frame_crc.v run only at elaboration and have coverage turned off.
COVERAGE_NO_POINTS := rtl/clocking/oscillator_clocks.v rtl/control/control_block.v rtl/decision/compound_fields.v \
                      rtl/decision/decision_logic.v rtl/decision/slice_layout.v rtl/ethernet/ethernet_port.v \
                      rtl/receive/frame_crc.v

.PHONY: coverage coverage-build coverage-runs coverage-report

# A failed case or unit testbench leaves no data file, and the report still runs on the rest
# before the target fails.
coverage:
	rm -rf $(COVERAGE_DATA) $(COVERAGE_DIR)/logs
	$(MAKE) coverage-build
	$(MAKE) -k -j$(COVERAGE_JOBS) coverage-runs; runs=$$?; \
	    $(MAKE) coverage-report && exit $$runs

# BUILDS
# The testbench flags are given in full to hold the build to two jobs.
coverage-build: $(COVERAGE_UNITS:%=$(COVERAGE_DIR)/unit_%/Vtb)
	$(MAKE) tb-build TB_DIR=$(COVERAGE_DIR) TB_VERILATOR_FLAGS="$(COVERAGE_VERILATOR_FLAGS)"

COVERAGE_RATES_SOURCES := tests/unit/rates/rate_counters_tb.sv rtl/rates/rate_counters.v \
    rtl/clocking/tick_counter.v
COVERAGE_MEMORY_SOURCES := tests/unit/memory/memory_domain_tb.sv tests/unit/memory/sdram_array.sv \
    rtl/memory/memory_domain.v rtl/memory/sdram_controller.v rtl/memory/frame_mover.v \
    rtl/control/quasi_static_crossing.v rtl/control/synchronizer.v \
    sim/primitives/ODDRX1F.v sim/primitives/IDDRX1F.v

$(COVERAGE_DIR)/unit_rates/Vtb: $(COVERAGE_RATES_SOURCES)
	@mkdir -p $(@D)
	verilator $(COVERAGE_UNIT_FLAGS) --top-module rate_counters_tb -Mdir $(@D) -o $(@F) \
	    $^ > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

$(COVERAGE_DIR)/unit_memory/Vtb: $(COVERAGE_MEMORY_SOURCES)
	@mkdir -p $(@D)
	verilator $(COVERAGE_UNIT_FLAGS) --top-module memory_domain_tb -Mdir $(@D) -o $(@F) \
	    $^ > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# RUNS
coverage-runs: $(COVERAGE_CASES:%=$(COVERAGE_DATA)/case_%.dat) $(COVERAGE_UNITS:%=$(COVERAGE_DATA)/unit_%.dat)

$(COVERAGE_DATA)/case_%.dat: $(CASE_DIR)/%.generated
	@mkdir -p $(@D) $(COVERAGE_DIR)/logs
	@test -x $(COVERAGE_BIN) || { echo "$(COVERAGE_BIN) not built"; exit 1; }
	$(COVERAGE_BIN) +case=$(CASE_DIR)/$* +verilator+coverage+file+$@.new \
	    > $(COVERAGE_DIR)/logs/$*.log 2>&1 || { tail -n 20 $(COVERAGE_DIR)/logs/$*.log; exit 1; }
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(COVERAGE_DIR)/logs/$*.log \
	    || { echo "$*: no passing summary in $(COVERAGE_DIR)/logs/$*.log"; exit 1; }
	mv -f $@.new $@

# The unit testbenches run as in make unit-test, the memory domain with its short steps.
$(COVERAGE_DATA)/unit_%.dat: $(COVERAGE_DIR)/unit_%/Vtb
	@mkdir -p $(@D) $(COVERAGE_DIR)/logs
	$< +verilator+coverage+file+$@.new > $(COVERAGE_DIR)/logs/unit_$*.log 2>&1 || true
	grep -Eq '^[a-z_]+_tb: [0-9]+ passed, 0 failed$$' $(COVERAGE_DIR)/logs/unit_$*.log \
	    || { tail -n 20 $(COVERAGE_DIR)/logs/unit_$*.log; exit 1; }
	mv -f $@.new $@

# REPORT
coverage-report: SHELL := /bin/bash
coverage-report:
	@test -n "$(wildcard $(COVERAGE_DATA)/*.dat)" || { echo "coverage: no data in $(COVERAGE_DATA)"; exit 1; }
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(wildcard $(COVERAGE_DATA)/*.dat)
	set -o pipefail; $(PYTHON) scripts/coverage_report.py $(COVERAGE_DIR)/merged.dat --files $(RTL_LIST) \
	    --target $(COVERAGE_TARGET) --no-points $(COVERAGE_NO_POINTS) | tee $(COVERAGE_DIR)/report.txt
