# PRIMITIVE MODELS
PRIM_DIR     := $(BUILD)/prim
PRIM_MODELS  := $(wildcard sim/primitives/*.v)
PRIM_TESTS   := ehxplll clkdivf eclksyncb delayf delayg iddrx1f oddrx1f oddrx2f dp16kd ram_netlist
PRIM_SEEDS   := 1 2
YOSYS_ECP5   := $(shell yosys-config --datdir 2>/dev/null)/ecp5
PRIM_VFLAGS  := --binary --timing -j 0 -Wno-WIDTH -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
                -Wno-PINMISSING -Wno-MULTITOP

.PHONY: prim-test
.PRECIOUS: $(PRIM_DIR)/%.vvp $(PRIM_DIR)/obj_%/sim
prim-test: $(foreach t,$(PRIM_TESTS),$(PRIM_DIR)/$(t).icarus.ok $(PRIM_DIR)/$(t).verilator.ok) \
           $(PRIM_DIR)/seeds.ok $(PRIM_DIR)/dp16kd_wide.refused.ok $(PRIM_DIR)/kinds/compare.ok
	@echo "prim-test: $(words $(PRIM_TESTS)) testbenches passed in Icarus and Verilator"

# Sources of each testbench
prim_sources = $(PRIM_MODELS) tests/prim/tb_$(1).v
PRIM_NETLIST := $(PRIM_DIR)/cells.v $(PRIM_DIR)/ram_cases_net.v tests/prim/ram_cases.v

# RAM NETLIST FROM YOSYS
# The RTL and its synthesized netlist run side by side on the DP16KD model.
$(PRIM_DIR)/ram_init/m18.hex: tests/prim/ram_init.py
	mkdir -p $(PRIM_DIR)/ram_init
	$(PYTHON) tests/prim/ram_init.py $(PRIM_DIR)/ram_init

$(PRIM_DIR)/ram_cases_net.v: tests/prim/ram_cases.v $(PRIM_DIR)/ram_init/m18.hex
	yosys -q -l $(PRIM_DIR)/ram_cases.log -p "read_verilog -DRAM_INIT_DIR=\"$(abspath $(PRIM_DIR)/ram_init)\" \
	    tests/prim/ram_cases.v; synth_ecp5 -top ram_cases; \
	    rename ram_cases ram_cases_net; tee -q -o $(PRIM_DIR)/ram_cases_stat.txt stat; \
	    write_verilog -noattr $@"
	@blocks=$$(grep -c '^ *DP16KD ' $@); test "$$blocks" -ge 8 || \
	    { echo "prim-test: expected 8 DP16KD in $@, found $$blocks"; rm -f $@; exit 1; }

$(PRIM_DIR)/cells.v:
	mkdir -p $(PRIM_DIR)
	printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > $@

PRIM_DEFINES_ram_netlist := -DINIT_DIR=\"$(abspath $(PRIM_DIR)/ram_init)\"

# ICARUS
$(PRIM_DIR)/%.vvp: $(PRIM_MODELS) tests/prim/tb_%.v
	mkdir -p $(PRIM_DIR)
	iverilog -g2012 -I$(YOSYS_ECP5) $(PRIM_DEFINES_$*) -s tb_$* -o $@ \
	    $(call prim_sources,$*) $(if $(filter ram_netlist,$*),$(PRIM_NETLIST))

$(PRIM_DIR)/ram_netlist.vvp: $(PRIM_NETLIST)

$(PRIM_DIR)/%.icarus.ok: $(PRIM_DIR)/%.vvp
	@for seed in $(PRIM_SEEDS); do \
	    log=$(PRIM_DIR)/$*.icarus.seed$$seed.log; \
	    vvp -n $< +prim_seed=$$seed > $$log 2>&1 && grep -q "^PASS tb_$*" $$log || \
	        { tail -20 $$log; echo "prim-test: tb_$* failed in Icarus, seed $$seed"; exit 1; }; \
	done
	touch $@

# VERILATOR
$(PRIM_DIR)/obj_%/sim: $(PRIM_MODELS) tests/prim/tb_%.v
	mkdir -p $(PRIM_DIR)
	verilator $(PRIM_VFLAGS) -I$(YOSYS_ECP5) $(PRIM_DEFINES_$*) --top-module tb_$* -Mdir $(PRIM_DIR)/obj_$* \
	    -o sim $(call prim_sources,$*) $(if $(filter ram_netlist,$*),$(PRIM_NETLIST)) \
	    > $(PRIM_DIR)/$*.verilator.build.log 2>&1 || { tail -30 $(PRIM_DIR)/$*.verilator.build.log; exit 1; }

$(PRIM_DIR)/obj_ram_netlist/sim: $(PRIM_NETLIST)

$(PRIM_DIR)/%.verilator.ok: $(PRIM_DIR)/obj_%/sim
	@for seed in $(PRIM_SEEDS); do \
	    log=$(PRIM_DIR)/$*.verilator.seed$$seed.log; \
	    $< +prim_seed=$$seed > $$log 2>&1 && grep -q "^PASS tb_$*" $$log || \
	        { tail -20 $$log; echo "prim-test: tb_$* failed in Verilator, seed $$seed"; exit 1; }; \
	done
	touch $@

# RANDOM PHASES ACROSS SEEDS
# The PLL and CLKDIVF phase records must differ between seeds in each simulator.
$(PRIM_DIR)/seeds.ok: $(foreach t,ehxplll clkdivf,$(PRIM_DIR)/$(t).icarus.ok $(PRIM_DIR)/$(t).verilator.ok)
	@for t in ehxplll clkdivf; do for sim in icarus verilator; do \
	    a=$$(grep '^SIGNATURE' $(PRIM_DIR)/$$t.$$sim.seed1.log); \
	    b=$$(grep '^SIGNATURE' $(PRIM_DIR)/$$t.$$sim.seed2.log); \
	    test -n "$$a" && test "$$a" != "$$b" || \
	        { echo "prim-test: tb_$$t gives the same phases for seeds 1 and 2 in $$sim"; exit 1; }; \
	done; done
	touch $@

# REFUSED 36-BIT READ
# yosys and nextpnr read the two halves of a 36-bit port from opposite output pins, so the
# model stops on such a port in either simulator instead of picking one order.
$(PRIM_DIR)/dp16kd_wide.refused.ok: $(PRIM_DIR)/dp16kd_wide.vvp $(PRIM_DIR)/obj_dp16kd_wide/sim
	@for sim in icarus verilator; do \
	    log=$(PRIM_DIR)/dp16kd_wide.$$sim.log; \
	    if [ $$sim = icarus ]; then vvp -n $(PRIM_DIR)/dp16kd_wide.vvp > $$log 2>&1; \
	    else $(PRIM_DIR)/obj_dp16kd_wide/sim > $$log 2>&1; fi; \
	    if grep -q "^PASS" $$log || ! grep -q "36-bit read port is not modelled" $$log; then \
	        tail -5 $$log; echo "prim-test: the DP16KD model accepted a 36-bit read port in $$sim"; exit 1; \
	    fi; \
	done
	touch $@

# BLOCK RAM USERS ON THEIR NETLIST
# The derandomizer, the frame builder with its accept queue and crossing ring, and an alignment
# memory are synthesized by the image's own script. The netlist runs on the project's DP16KD model
# and the RTL on a plain 18-bit RAM, and both traces must be equal. A model with the halves of
# an 18-bit read swapped must give a different trace, or the comparison proves nothing.
KINDS_DIR := $(PRIM_DIR)/kinds
KINDS_RTL := tests/prim/memory_kinds.v rtl/readout/frame_builder.v rtl/readout/crossing_ring.v \
             rtl/readout/derandomizer.v rtl/receive/alignment_memory.v rtl/clocking/tick_counter.v

$(KINDS_DIR)/netlist.v: $(KINDS_RTL) flow/synth.ys flow/mux_map.v
	mkdir -p $(@D)
	sed -e '/chparam/d' -e 's#l0du_top#memory_kinds#g' -e 's#{{RTL}}#$(KINDS_RTL)#' -e 's#{{OUT}}#$(@D)#g' \
	    -e 's#{{FLOW}}#flow#' -e 's#{{MUXCOVER}}#-mux4 -mux8#' flow/synth.ys > $(@D)/run.ys
	yosys -q -l $(@D)/yosys.log -s $(@D)/run.ys
	yosys -q -p "read_json $(@D)/memory_kinds.json; write_verilog -noattr $@"
	$(PYTHON) scripts/synth_report.py $(@D) --top memory_kinds

$(KINDS_DIR)/rtl.trace: $(KINDS_RTL) tests/prim/tb_memory_kinds.v tests/prim/dp16kd_reference.v
	mkdir -p $(@D)
	iverilog -g2012 -s tb_memory_kinds -o $(@D)/rtl.vvp tests/prim/tb_memory_kinds.v $(KINDS_RTL) \
	    tests/prim/dp16kd_reference.v
	vvp -n $(@D)/rtl.vvp +trace=$@ > $(@D)/rtl.log 2>&1 || { tail -5 $(@D)/rtl.log; exit 1; }

$(KINDS_DIR)/swapped_model.v: sim/primitives/DP16KD.v
	mkdir -p $(@D)
	sed 's/18: read_word\[17:0\] = {mem\[{ad\[13:4\], 1.b1}\], mem\[{ad\[13:4\], 1.b0}\]};/18: read_word[17:0] = {mem[{ad[13:4], 1'"'"'b0}], mem[{ad[13:4], 1'"'"'b1}]};/' $< > $@
	@! cmp -s $< $@ || { echo "prim-test: the 18-bit read of the DP16KD model was not found to swap"; rm -f $@; exit 1; }

$(KINDS_DIR)/%.net.trace: $(KINDS_DIR)/netlist.v $(PRIM_DIR)/cells.v tests/prim/tb_memory_kinds.v $(KINDS_DIR)/swapped_model.v
	iverilog -g2012 -I$(YOSYS_ECP5) -s tb_memory_kinds -o $(KINDS_DIR)/$*.vvp tests/prim/tb_memory_kinds.v \
	    $(KINDS_DIR)/netlist.v $(PRIM_DIR)/cells.v $(if $(filter swapped,$*),$(KINDS_DIR)/swapped_model.v,sim/primitives/DP16KD.v)
	vvp -n $(KINDS_DIR)/$*.vvp +trace=$@ $(if $(filter swapped,$*),+cycles=1000) > $(KINDS_DIR)/$*.log 2>&1 || \
	    { tail -5 $(KINDS_DIR)/$*.log; exit 1; }

$(KINDS_DIR)/compare.ok: $(KINDS_DIR)/rtl.trace $(KINDS_DIR)/model.net.trace $(KINDS_DIR)/swapped.net.trace
	@lines=$$(grep -c . $(KINDS_DIR)/rtl.trace); test "$$lines" -gt 10000 || \
	    { echo "prim-test: the RTL trace of the block RAM users has $$lines lines"; exit 1; }; \
	cmp $(KINDS_DIR)/rtl.trace $(KINDS_DIR)/model.net.trace || \
	    { echo "prim-test: the netlist of the block RAM users differs from the RTL"; exit 1; }; \
	head -n $$(grep -c . $(KINDS_DIR)/swapped.net.trace) $(KINDS_DIR)/rtl.trace | cmp -s - $(KINDS_DIR)/swapped.net.trace && \
	    { echo "prim-test: a DP16KD model with swapped read halves went unnoticed"; exit 1; }; \
	echo "prim-test: block RAM users match their netlist over $$lines trace lines, and not with a swapped model"
	touch $@
