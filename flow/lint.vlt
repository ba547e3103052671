`verilator_config
lint_off -rule UNDRIVEN -file "*/ecp5/cells_bb.v"
