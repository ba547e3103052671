ROOT    := $(abspath ../..)
GRADE   ?= 8

# Grade 7 times the two-slice decision path on its 80 MHz clock, a third faster.
ifeq ($(GRADE),7)
OUT     := $(ROOT)/build/ooc_g7
UNITS   ?= decision_path
TARGET  := 107
PARAMS   = $(if $(filter decision_path,$(1)),chparam -set SLICES 2 -set OWN_CLOCK 1 -set CLOCK_OFFSET_PS 8333 ooc_decision_path;)
else
OUT     := $(ROOT)/build/ooc
UNITS   ?= condition_array compound_fields channel_unit decision_path
TARGET  := 160
PARAMS   =
endif
SEEDS   ?= 1 2 3
# cover, nowide or wide
MAP     ?= cover
PLACER  ?= static
RTL     := $(wildcard $(ROOT)/rtl/decision/*.v)
HARNESS := $(ROOT)/flow/ooc/ooc_shift_in.v $(ROOT)/flow/ooc/ooc_fold_out.v

export TMPDIR := /tmp

ifeq ($(MAP),cover)
SYNTH = synth_ecp5 -nowidelut -top ooc_$(1) -run begin:map_luts; \
        muxcover -mux4 -mux8; \
        techmap -map $(ROOT)/flow/mux_map.v; \
        techmap -map +/lattice/latches_map.v; \
        abc9 -W 300; \
        clean; \
        synth_ecp5 -nowidelut -top ooc_$(1) -run map_cells:
else ifeq ($(MAP),nowide)
SYNTH = synth_ecp5 -nowidelut -top ooc_$(1)
else
SYNTH = synth_ecp5 -top ooc_$(1)
endif

RUN := $(OUT)/$(MAP)-$(PLACER)

.SECONDEXPANSION:

all: $(foreach u,$(UNITS),$(foreach s,$(SEEDS),$(RUN)/$(u)/seed$(s).log))
	python3 $(ROOT)/flow/ooc/summarize.py $(RUN) | tee $(RUN)/summary.txt

$(RUN)/%/synth.json: $(RTL) $(HARNESS) $(ROOT)/flow/ooc/ooc_%.v $(ROOT)/flow/mux_map.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog $(RTL) $(HARNESS) $(ROOT)/flow/ooc/ooc_$*.v; \
		$(call PARAMS,$*) $(call SYNTH,$*); stat; write_json $@"

# A failing clock is reported, not fatal: summarize.py compares against 160 MHz.
$(RUN)/ooc.lpf: $(ROOT)/flow/ooc/ooc.lpf
	mkdir -p $(@D)
	sed 's/160 MHz/$(TARGET) MHz/' $< > $@

$(RUN)/%.log: $(RUN)/$$(*D)/synth.json $(RUN)/ooc.lpf
	nextpnr-ecp5 --85k --package CABGA756 --speed $(GRADE) --json $< --lpf $(RUN)/ooc.lpf \
		--placer $(PLACER) --seed $(subst seed,,$(*F)) --timing-allow-fail \
		--report $(RUN)/$*.json --log $(RUN)/$*.part > /dev/null 2>&1 && mv $(RUN)/$*.part $@

# CROSSING HARNESS
# The grade-7 crossing clock with stand-ins on both sides of every crossing, routed at --speed 7
# for the crossing check, with the parity placement of the whole image.
CROSSING_OUT := $(ROOT)/build/ooc_g7/crossing
CROSSING_RTL := $(ROOT)/flow/ooc/ooc_crossing.v $(ROOT)/rtl/clocking/crossing_clock.v \
                $(ROOT)/rtl/control/synchronizer.v $(ROOT)/rtl/receive/frame_crc.v

crossing: $(foreach s,$(SEEDS),$(CROSSING_OUT)/seed$(s)/routed.json)
	set -e; for s in $(SEEDS); do \
	    python3 $(ROOT)/scripts/crossing_check.py $(CROSSING_OUT)/seed$$s --top ooc_crossing \
	        | tee $(CROSSING_OUT)/seed$$s/crossing_check.txt; \
	done

$(CROSSING_OUT)/synth.json: $(CROSSING_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog $(CROSSING_RTL); synth_ecp5 -nowidelut -top ooc_crossing; write_json $@"

$(CROSSING_OUT)/seed%/routed.json: $(CROSSING_OUT)/synth.json $(ROOT)/flow/ooc/ooc_crossing.lpf $(ROOT)/flow/receive_regions.py
	mkdir -p $(@D)
	RECEIVE_BANDS=0 nextpnr-ecp5 --85k --package CABGA756 --speed 7 --json $< --lpf $(ROOT)/flow/ooc/ooc_crossing.lpf \
		--seed $* --threads 2 --pre-place $(ROOT)/flow/receive_regions.py --timing-allow-fail \
		--report $(@D)/report.json --sdf $(@D)/ooc_crossing.sdf --write $@ -l $(@D)/nextpnr.log > /dev/null

.DELETE_ON_ERROR:
.PRECIOUS: $(RUN)/%/synth.json
.PHONY: all counts crossing

# Cell counts of each module alone, ports left open; compound_fields is only
# meaningful inside decision_path, where the narrow base fields prune its selectors.
MODULES := field_preparation compound_fields condition_array channel_matrix prescaler_bank decision_logic decision_path

counts: $(foreach m,$(MODULES),$(OUT)/counts-$(MAP)/$(m).log)
	python3 $(ROOT)/flow/ooc/summarize.py --counts $(OUT)/counts-$(MAP) | tee $(OUT)/counts-$(MAP)/summary.txt

$(OUT)/counts-$(MAP)/%.log: $(RTL) $(ROOT)/flow/mux_map.v
	mkdir -p $(@D)
	yosys -q -l $@ -p "read_verilog $(RTL); $(subst ooc_$*,$*,$(call SYNTH,$*)); tee -o $(@D)/$*.stat stat"
