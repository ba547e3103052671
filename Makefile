PYTHON   ?= python3
BUILD    ?= build
GRADE    ?= 8
SEED     ?= 1
SEEDS    ?= 1 2 3 4
TOP      := l0du_top
RTL_LIST := rtl/files.f
LPF      := constraints/l0du.lpf
RTL_SRC  := $(shell cat $(RTL_LIST))
ECP5_LIB := $(shell yosys-config --datdir)/ecp5

export TMPDIR := /tmp

.PHONY: crossing-check equivalence full-length full-relock all test lint constraints-check flow-test model-test unit-test unit-test-names unit-test-memory unit-test-control-icarus unit-test-decision unit-test-memory-full synth synth-units pack pnr pnr-report \
        release netlist-smoke mutation-test ooc model clean FORCE
all: test

# CI ENTRY
test:
	bash scripts/ci_checks.sh

# STATIC CHECKS
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    -Wno-TIMESCALEMOD -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
	    --top-module $(TOP) flow/lint.vlt $(RTL_SRC) $(ECP5_LIB)/cells_bb.v sim/primitives/DP16KD.v

constraints-check:
	$(PYTHON) scripts/check_constraints.py $(TOP:%=rtl/%.v) $(LPF)

flow-test:
	$(PYTHON) -m pytest -q tests/flow

model-test:
	$(PYTHON) -m pytest -q tests/model

# UNIT TESTBENCHES
# CI runs each of these as a check of its own, side by side in this order, so the longest come first.
UNIT_TESTS := memories control readout_core readout_tb memory receive ethernet rates output monitor

unit-test:
	set -e; for unit in $(UNIT_TESTS); do $(MAKE) --no-print-directory unit-test-$$unit; done

unit-test-names:
	@echo $(UNIT_TESTS)

unit-test-memory:
	sh tests/unit/memory/run.sh --short

unit-test-%:
	sh tests/unit/$*/run.sh

# The four-state runs of the control block and bunch counter testbenches take about 30 minutes,
# so CI runs them in Verilator and these stay outside CI.
unit-test-control-icarus:
	sh tests/unit/control/run.sh --icarus

# The full SDRAM ring takes about 50 million cycles, so this stays outside CI.
unit-test-memory-full:
	sh tests/unit/memory/run.sh

# Icarus takes about seven minutes to elaborate the decision path, so this stays outside CI.
unit-test-decision:
	$(MAKE) -C tests/unit/decision

# SYNTHESIS
# Both grades place and route the same netlist.
SYNTH_DIR := $(BUILD)/synth
MUXCOVER := -mux4 -mux8

# The stamp covers the script as run, so a change of grade settings also resynthesizes.
$(SYNTH_DIR)/inputs.stamp: FORCE
	@mkdir -p $(SYNTH_DIR)
	@sed -e 's#{{RTL}}#$(RTL_SRC)#' -e 's#{{OUT}}#$(SYNTH_DIR)#g' -e 's#{{FLOW}}#flow#' \
	    -e 's#{{MUXCOVER}}#$(MUXCOVER)#' flow/synth.ys > $(SYNTH_DIR)/run.ys
	@$(PYTHON) scripts/stamp.py $@ $(RTL_LIST) $(RTL_SRC) $(SYNTH_DIR)/run.ys flow/mux_map.v

$(SYNTH_DIR)/$(TOP).json: $(SYNTH_DIR)/inputs.stamp
	yosys -q -l $(SYNTH_DIR)/yosys.log -s $(SYNTH_DIR)/run.ys
	$(PYTHON) scripts/synth_report.py $(SYNTH_DIR)

synth: $(SYNTH_DIR)/$(TOP).json

# Per-unit cell counts from a synthesis without flattening, outside CI.
synth-units:
	mkdir -p $(BUILD)/synth_units
	sed -e 's#{{RTL}}#$(RTL_SRC)#' -e 's#{{OUT}}#$(BUILD)/synth_units#g' -e 's#{{FLOW}}#flow#' \
	    flow/synth_units.ys > $(BUILD)/synth_units/run.ys
	yosys -q -l $(BUILD)/synth_units/yosys.log -s $(BUILD)/synth_units/run.ys

# PACKING
# The packed netlist must hold the input delays and I/O registers that the I/O budget rates.
pack: $(SYNTH_DIR)/$(TOP).json constraints-check
	nextpnr-ecp5 --85k --package CABGA756 --speed $(GRADE) --json $< --lpf $(LPF) --pack-only \
	    -l $(SYNTH_DIR)/pack.log --write $(SYNTH_DIR)/packed.json
	$(PYTHON) scripts/check_io_cells.py $(SYNTH_DIR)/packed.json

# NETLIST SMOKE TEST
netlist-smoke: $(SYNTH_DIR)/$(TOP).json
	sh flow/netlist_smoke.sh $(SYNTH_DIR)

# PLACE AND ROUTE
# router1 routes this image where router2 stalls on most seeds, and it meets the core clock.
PLACER  ?= static
ROUTER  ?= router1
PNR_TAG ?=
PNR_THREADS ?= 2
PNR_EXTRA ?=
# 1 keeps the block RAMs of the injection and spy memories on the side of their source's pins
export SOURCE_MEMORY_BANDS ?= 0
PNR_ROOT ?= $(BUILD)/pnr
PNR_DIR = $(PNR_ROOT)/grade$(GRADE)_seed$(SEED)$(PNR_TAG)

# A failing seed still writes its report and path listing, except in the release runs.
PNR_ALLOW ?= --timing-allow-fail

# Router settings as KEY=VALUE go into a copy of the netlist, where nextpnr reads them.
PNR_SETTINGS ?=
PNR_JSON = $(if $(strip $(PNR_SETTINGS)),$(PNR_DIR)/input.json,$(SYNTH_DIR)/$(TOP).json)

# Every run saves its placement before routing. PNR_PLACEMENT routes from a saved one.
# DECISION_REGIONS=1 confines the preparation, condition array, matrix, receive paths and readout
# to the regions of flow/decision_regions.py. It is off until a routed trial shows it no worse.
# DECISION_BAND=1 keeps the old top band of 281bd87, whose strict legalisation does not end.
# DECISION_KEEP_OUT=0 leaves the receive paths and readout free under DECISION_REGIONS=1.
export DECISION_REGIONS ?= 0
export DECISION_KEEP_OUT ?= 1
export DECISION_BAND ?= 0
PNR_PLACEMENT ?=
PRE_PLACE = $(if $(PNR_PLACEMENT),flow/load_placement.py,flow/receive_regions.py flow/decision_regions.py)
# Both grades place the same netlist with the same settings, and TIMING_DRIVEN=0 places and
# routes without timing weights.
TIMING_DRIVEN ?= 1
# Flops of the readout clocks that the legaliser left far from their nets move next to them,
# then the flops of the word clock probe, the crossing marker, the source reset requests and the
# lane registers go next to the far end of their crossing, before routing. Core-clock flops stay
# where the placer put them, since moving them lengthened the core paths of every seed of
# release-9d736a6, except register copies fed straight from a flop, which move when they are over
# 40 tiles from their nets.
# STRAY_FLOPS=0 leaves the first step out, an empty STRAY_CLOCKS lets every clock's flops move, and
# STRAY_COPIES=0 keeps the register copies of the other clocks where the placer put them.
STRAY_FLOPS ?= 1
STRAY_CLOCKS ?= clk_tx rgmii_rxc clk_mem
export STRAY_COPIES ?= 1
PRE_ROUTE = $(if $(filter 1,$(STRAY_FLOPS)),flow/place_stray_flops.py) flow/place_crossing_flops.py flow/dump_placement.py

# The report fails on a missed clock. The crossing check runs in either case, and the target
# fails if either of them failed.
CROSSING_ROWS := flow/crossing_rows.toml

pnr: $(SYNTH_DIR)/$(TOP).json constraints-check
	rm -rf $(PNR_DIR)
	mkdir -p $(PNR_DIR)
	$(if $(strip $(PNR_SETTINGS)),$(PYTHON) scripts/pnr_settings.py $< $(PNR_JSON) $(PNR_SETTINGS))
	PLACEMENT_DUMP=$(PNR_DIR)/placement.txt PLACEMENT_LOAD=$(PNR_PLACEMENT) STRAY_CLOCKS="$(STRAY_CLOCKS)" \
	nextpnr-ecp5 --85k --package CABGA756 --speed $(GRADE) --json $(PNR_JSON) --lpf $(LPF) --seed $(SEED) \
	    --placer $(PLACER) --router $(ROUTER) --threads $(PNR_THREADS) $(PNR_ALLOW) \
	    $(foreach script,$(PRE_PLACE),--pre-place $(script)) $(foreach script,$(PRE_ROUTE),--pre-route $(script)) \
	    --textcfg $(PNR_DIR)/$(TOP).config --report $(PNR_DIR)/report.json \
	    --write $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/$(TOP).sdf -l $(PNR_DIR)/nextpnr.log \
	    $(if $(filter 0,$(TIMING_DRIVEN)),--no-tmdriv) $(PNR_EXTRA)
	rm -f $(PNR_DIR)/input.json
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png
	$(PYTHON) scripts/timing_paths.py $(PNR_DIR)/$(TOP).sdf $(PNR_DIR)/routed.json --clock clk_core \
	    --period 8.333 > $(PNR_DIR)/core_paths.txt
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit
	status=0; $(PYTHON) scripts/pnr_report.py $(PNR_DIR) || status=1; \
	$(PYTHON) scripts/check_io_cells.py $(PNR_DIR)/routed.json > $(PNR_DIR)/io_cells.txt \
	    || { cat $(PNR_DIR)/io_cells.txt; status=1; }; \
	$(PYTHON) scripts/crossing_check.py $(PNR_DIR) $(CROSSING_ROWS:%=--rows %) > $(PNR_DIR)/crossing_check.txt \
	    || { cat $(PNR_DIR)/crossing_check.txt; status=1; }; exit $$status

# Every clock crossing of a routed seed against the bound of its row.
crossing-check:
	$(PYTHON) scripts/crossing_check.py $(PNR_DIR) $(CROSSING_ROWS:%=--rows %)

# RELEASE RUNS
# Every seed is placed and routed side by side without --timing-allow-fail, so a seed that
# misses timing writes no summary. The summary fails unless the committed seed and at least
# one other meet every clock.
release: $(SYNTH_DIR)/$(TOP).json
	$(MAKE) -k -j4 $(foreach seed,$(SEEDS),release-seed-$(seed)) ; \
	$(PYTHON) scripts/release_summary.py $(BUILD)/release $(GRADE) $(SEED) $(SEEDS)

release-seed-%:
	-$(MAKE) pnr SEED=$* PNR_ROOT=$(BUILD)/release PNR_ALLOW=

# EQUIVALENCE
# The timing rewrites of 663e891 against their previous form, outside CI since they need the history.
equivalence:
	sh scripts/equivalence.sh 62c01e9 bunch_counter rtl/control/bunch_counter.v rtl/clocking/tick_counter.v
	sh scripts/equivalence.sh 62c01e9 frame_mover rtl/memory/frame_mover.v

# PLANTED FAULTS
mutation-test:
	$(PYTHON) scripts/plant_faults.py run

# PROTOCOL MODELS
# Outside CI, and rumur comes from the apt package of that name. The verifier exits with 1
# on any failed property, and a run that reaches the five-minute limit fails as well.
MURPHI_DIR    := $(BUILD)/murphi
MURPHI_MODELS := readout_chain readout_pipeline commit_handshake

model:
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MURPHI_DIR)
	set -e; for name in $(MURPHI_MODELS); do \
	    rumur --deadlock-detection stuck --threads 2 --output $(MURPHI_DIR)/$$name.c model/murphi/$$name.m; \
	    gcc -O2 -mcx16 -o $(MURPHI_DIR)/$$name $(MURPHI_DIR)/$$name.c -lpthread; \
	    timeout 300 $(MURPHI_DIR)/$$name > $(MURPHI_DIR)/$$name.log 2>&1 || { tail -n 40 $(MURPHI_DIR)/$$name.log; exit 1; }; \
	    grep -q "No error found" $(MURPHI_DIR)/$$name.log; \
	    echo "$$name: $$(grep 'rules fired' $(MURPHI_DIR)/$$name.log | tail -n 1 | tr -s ' \t' ' ')"; \
	done

# OUT-OF-CONTEXT TIMING
ooc:
	$(MAKE) -C flow/ooc
	GRADE=$(GRADE) sh flow/ooc_receive/run.sh 1 2 3 4
	sh flow/ooc_readout/run.sh 1 2 3

clean:
	rm -rf $(BUILD)/*

FORCE:

include mk/primitives.mk mk/tb.mk mk/coverage.mk

# FULL-LENGTH READOUT RUNS
# Outside CI. The image is built with the 200 us SDRAM power-up wait in a folder of its own.
# full_rate sends 10 ms of accepts at 1 MHz in bursts of 16 and full_pause rides out a PAUSE
# of 5.1 ms. The SDRAM watermark needs 2^20 frames, which the whole image cannot reach in
# reasonable time, so it runs on the memory domain alone, built from the same RTL files.
# eth_timeout_uptime stops the crossing clock for 66 ms, so the transmitter's microsecond count
# passes 2^16 before a commit sets ETH_TIMEOUT, which takes about an hour.
FULL_LENGTH_CASES := full_rate full_pause

full-length:
	for case in $(FULL_LENGTH_CASES); do \
	    $(MAKE) tb-verilator CASE=$$case TB_DIR=build/tb_full SDRAM_INIT_CYCLES=24000 || exit 1; \
	done
	$(MAKE) full-relock
	$(MAKE) tb-verilator CASE=eth_timeout_uptime TB_DIR=build/tb_uptime
	$(MAKE) unit-test-memory-full

# A crossing-clock stop with the monitor's 1 ms PLL reset and the budget's 15 ms lock time in
# the PLL model, after which decisions must be valid again within 20 ms of the return.
full-relock:
	$(MAKE) tb-verilator CASE=full_relock TB_DIR=build/tb_relock SDRAM_INIT_CYCLES=24000 \
	    PLL_RESET_CYCLES=25000 TB_PLUSARGS="+pll_lock_ns=15000000 +lock_timeout_us=20000"
