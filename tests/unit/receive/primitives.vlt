`verilator_config
lint_off -file "*/ecp5/cells_bb.v"
