ROOT    := $(abspath ../..)
GRADE   ?= 8

# Both grades time the same units against 160 MHz, a third above the core clock.
OUT     := $(ROOT)/build/ooc$(if $(filter 7,$(GRADE)),_g7)
UNITS   ?= $(if $(filter 7,$(GRADE)),decision_path,condition_array compound_fields channel_unit decision_path)
TARGET  := 160
PARAMS   =
SEEDS   ?= 1 2 3
# cover, nowide or wide
MAP     ?= cover
PLACER  ?= static
RTL     := $(wildcard $(ROOT)/rtl/decision/*.v) $(ROOT)/rtl/clocking/tick_counter.v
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
		--report $(RUN)/$*.json --detailed-timing-report --log $(RUN)/$*.part > /dev/null 2>&1 && mv $(RUN)/$*.part $@

.DELETE_ON_ERROR:
.PRECIOUS: $(RUN)/%/synth.json
.PHONY: all counts

# Cell counts of each module alone, ports left open; compound_fields is only
# meaningful inside decision_path, where the narrow base fields prune its selectors.
MODULES := field_preparation compound_fields condition_array channel_matrix prescaler_bank decision_logic decision_path

counts: $(foreach m,$(MODULES),$(OUT)/counts-$(MAP)/$(m).log)
	python3 $(ROOT)/flow/ooc/summarize.py --counts $(OUT)/counts-$(MAP) | tee $(OUT)/counts-$(MAP)/summary.txt

$(OUT)/counts-$(MAP)/%.log: $(RTL) $(ROOT)/flow/mux_map.v
	mkdir -p $(@D)
	yosys -q -l $@ -p "read_verilog $(RTL); $(subst ooc_$*,$*,$(call SYNTH,$*)); tee -o $(@D)/$*.stat stat"
