# TESTBENCH SETTINGS
RTL_FILES ?= rtl/files.f
PRIM_FILES ?= sim/primitives/*.v
CASE ?= smoke
TB_SEED ?=
TB_PLUSARGS ?=
TB_LOG ?= $(CASE)
ICARUS_CROSSINGS ?=
# Power-up wait of the SDRAM in memory cycles, shortened from 24,000 (200 us) so that short
# cases start their accepts with the SDRAM ready. The RTL takes the same parameter.
SDRAM_INIT_CYCLES ?= 2400
PLL_RESET_CYCLES ?= 25
TB_DEFINES ?=

TB_DIR ?= build/tb
CASE_DIR := build/cases
TB_SOURCES := tb/tb_l0du.sv tb/tb_source.sv tb/tb_bus_host.sv tb/tb_supervisor.sv tb/tb_sdram.sv tb/tb_phy.sv
TB_HEADERS := tb/tb_grid.svh tb/tb_parse.svh
TB_LINT := tb/tb_lint.vlt
TB_VERILATOR_BIN := $(TB_DIR)/verilator/Vtb_l0du
TB_ICARUS_VVP := $(TB_DIR)/icarus/tb_l0du.vvp
TB_SELFTEST_BIN := $(TB_DIR)/selftest/Vtb_l0du
TB_SELFTEST_CASES := smoke core_reset commit_midrun errors

TB_VERILATOR_FLAGS ?= --binary --timing --timescale 1ps/1ps -Wno-fatal -j 0
# Every tick counter of the RTL compares itself with the crossing block through this scope
TB_CHECK_SCOPE := TICK_CHECK_SCOPE=tb_l0du
tb_parameters = -GSDRAM_INIT_CYCLES=$(SDRAM_INIT_CYCLES) -GPLL_RESET_CYCLES=$(PLL_RESET_CYCLES) \
                $(TB_DEFINES)
TB_ICARUS_FLAGS ?= -g2012

tb_design = $(shell awk 'NF && substr($$1, 1, 1) != "\043" { print $$1 }' $(RTL_FILES) 2>/dev/null) $(wildcard $(PRIM_FILES))
tb_model = $(shell find model -type f ! -name '*.pyc' ! -path '*/__pycache__/*' 2>/dev/null | LC_ALL=C sort)
tb_seed = $(if $(TB_SEED),+seed=$(TB_SEED))

.PHONY: tb-verilator tb-run tb-icarus tb-build tb-case tb-selftest tb-clean tb-refresh
.PRECIOUS: $(CASE_DIR)/%.sha256 $(CASE_DIR)/%.generated

tb-verilator tb-run tb-icarus: SHELL := /bin/bash

# DESIGN FILE LIST
# The list is rewritten only when it changes, so switching RTL_FILES rebuilds both simulators.
$(TB_DIR)/design.list: tb-refresh
	@mkdir -p $(@D)
	@test -f $(RTL_FILES) || { echo "$(RTL_FILES) not found; RTL_FILES=tb/stub.f builds against the stub top"; exit 1; }
	@printf '%s\n' $(tb_design) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The parameters are kept beside the list, so a build folder given by hand (TB_DIR) is rebuilt
# when the grade or a shortened wait changes.
$(TB_DIR)/parameters.list: tb-refresh
	@mkdir -p $(@D)
	@printf '%s\n' $(tb_parameters) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# CASE FILES
# Regenerate when the case or any model file changes in content, not just in date. Every
# testbench build shares them, so CI generates them all before its groups start.
$(CASE_DIR)/%.sha256: tb-refresh
	@mkdir -p $(@D)
	@test -f tests/cases/$*.json || { echo "tests/cases/$*.json not found"; exit 1; }
	@sha256sum tests/cases/$*.json $(tb_model) | sha256sum > $@.new
	@for f in setup stimulus bus expected; do test -f $(CASE_DIR)/$*/$$f.txt || rm -f $@; done
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(CASE_DIR)/%.generated: $(CASE_DIR)/%.sha256
	rm -f $@
	python3 -m model.generate tests/cases/$*.json $(CASE_DIR)/$*/
	touch $@

tb-case: $(CASE_DIR)/$(CASE).generated

tb-refresh: ;

# VERILATOR
$(TB_VERILATOR_BIN): $(TB_SOURCES) $(TB_HEADERS) $(TB_LINT) $(TB_DIR)/design.list $(TB_DIR)/parameters.list \
                     $(tb_design)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) $(tb_parameters) +define+$(TB_CHECK_SCOPE) --top-module tb_l0du -Itb -Mdir $(@D) \
	  -o $(notdir $@) $(TB_LINT) $(TB_SOURCES) $$(cat $(TB_DIR)/design.list)

tb-build: $(TB_VERILATOR_BIN)

tb-verilator: $(TB_VERILATOR_BIN) $(CASE_DIR)/$(CASE).generated
	@mkdir -p $(TB_DIR)/logs
	set -o pipefail; $(TB_VERILATOR_BIN) +case=$(CASE_DIR)/$(CASE) $(tb_seed) \
	  $(if $(TB_SEED),+verilator+seed+$(TB_SEED)) $(TB_PLUSARGS) 2>&1 | tee $(TB_DIR)/logs/$(CASE).verilator.log

# Runs a case on the binary that tb-build made and the files that tb-case wrote, without
# looking at their inputs, so that several cases can run side by side once both are done.
tb-run:
	@test -x $(TB_VERILATOR_BIN) || { echo "$(TB_VERILATOR_BIN) not built; run make tb-build first"; exit 1; }
	@test -f $(CASE_DIR)/$(CASE)/expected.txt || { echo "$(CASE_DIR)/$(CASE) not generated; run make tb-case first"; exit 1; }
	@mkdir -p $(TB_DIR)/logs
	set -o pipefail; $(TB_VERILATOR_BIN) +case=$(CASE_DIR)/$(CASE) $(tb_seed) \
	  $(if $(TB_SEED),+verilator+seed+$(TB_SEED)) $(TB_PLUSARGS) 2>&1 | tee $(TB_DIR)/logs/$(TB_LOG).verilator.log

# ICARUS
$(TB_ICARUS_VVP): $(TB_SOURCES) $(TB_HEADERS) $(TB_DIR)/design.list $(TB_DIR)/parameters.list $(tb_design)
	@mkdir -p $(@D)
	@{ echo '+timescale+1ps/1ps'; echo '+incdir+tb'; printf '%s\n' $(TB_SOURCES); cat $(TB_DIR)/design.list; } > $(@D)/files.cmd
	iverilog $(TB_ICARUS_FLAGS) -D$(TB_CHECK_SCOPE) -P tb_l0du.SDRAM_INIT_CYCLES=$(SDRAM_INIT_CYCLES) -P tb_l0du.PLL_RESET_CYCLES=$(PLL_RESET_CYCLES) -s tb_l0du -o $@ -c $(@D)/files.cmd

tb-icarus: $(TB_ICARUS_VVP) $(CASE_DIR)/$(CASE).generated
	@mkdir -p $(TB_DIR)/logs
	set -o pipefail; vvp -n $(TB_ICARUS_VVP) +case=$(CASE_DIR)/$(CASE) $(tb_seed) \
	  $(if $(ICARUS_CROSSINGS),+max_crossings=$(ICARUS_CROSSINGS)) $(TB_PLUSARGS) 2>&1 \
	  | tee $(TB_DIR)/logs/$(CASE).icarus.log

# LOOPBACK SELF-TEST
$(TB_SELFTEST_BIN): $(TB_SOURCES) $(TB_HEADERS) $(TB_LINT) tb/loopback_top.v
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) $(tb_parameters) +define+TB_NO_PLL_FORCE --top-module tb_l0du -Itb -Mdir $(@D) \
	  -o $(notdir $@) $(TB_LINT) $(TB_SOURCES) tb/loopback_top.v

# The first case also gives the corrupted and malformed variants, which must fail
tb-selftest: $(TB_SELFTEST_BIN) $(TB_SELFTEST_CASES:%=$(CASE_DIR)/%.generated)
	bash tb/selftest.sh $(TB_SELFTEST_BIN) $(TB_DIR)/selftest $(TB_SELFTEST_CASES:%=$(CASE_DIR)/%)

tb-clean:
	rm -rf $(TB_DIR)
