ROOT      := $(abspath ../../..)
OUT       := $(ROOT)/build/unit/decision
CROSSINGS ?= 3000
RTL       := $(wildcard $(ROOT)/rtl/decision/*.v) $(ROOT)/rtl/clocking/tick_counter.v
TB        := $(ROOT)/tests/unit/decision/tb_decision_path.v
MODEL     := $(ROOT)/tests/unit/decision/reference.py

# Both grades run the same three-tick path, also with the later 88 conditions and 35 channels.
CASES := s3 c88

s3_ARGS  := --slices 3 --seed 3
c88_ARGS := --slices 3 --seed 7 --conditions 88 --channels 35
s3_PARAMS  := -P tb_decision_path.SLICES=3
c88_PARAMS := -P tb_decision_path.SLICES=3 -P tb_decision_path.CONDITIONS=88 -P tb_decision_path.CHANNELS=35

all: $(foreach c,$(CASES),$(OUT)/$(c)/result.txt)
	@cat $^
	@! grep -q ", [1-9][0-9]* failed" $^

$(OUT)/%/inputs.hex: $(MODEL)
	python3 $(MODEL) --out $(@D) --crossings $(CROSSINGS) $($*_ARGS)

$(OUT)/%/result.txt: $(OUT)/%/inputs.hex $(RTL) $(TB)
	iverilog -g2012 -DTICK_CHECK_SCOPE=tb_decision_path -o $(@D)/sim $($*_PARAMS) -P tb_decision_path.COUNT=$(CROSSINGS) \
		-P 'tb_decision_path.VECTORS="$(@D)"' $(TB) $(RTL)
	vvp -n $(@D)/sim > $(@D)/sim.log
	grep -E "crossings checked" $(@D)/sim.log > $@.part
	grep -E "^[0-9]+ passed, [0-9]+ failed" $(@D)/sim.log >> $@.part
	mv $@.part $@

.PRECIOUS: $(OUT)/%/inputs.hex
.PHONY: all
