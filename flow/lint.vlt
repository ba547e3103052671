`verilator_config
lint_off -rule UNDRIVEN -file "*/ecp5/cells_bb.v"
lint_off -file "*sim/primitives/DP16KD.v"
lint_off -rule TIMESCALEMOD
