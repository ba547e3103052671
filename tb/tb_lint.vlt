`verilator_config

// Testbench arithmetic mixes 32- and 64-bit integers on purpose
lint_off -rule WIDTHEXPAND -file "*tb/tb_*"
lint_off -rule WIDTHTRUNC -file "*tb/tb_*"
lint_off -rule LATCH -file "*tb/tb_*"
lint_off -rule ZERODLY -file "*tb/tb_*"
lint_off -rule WIDTHEXPAND -file "*tb/loopback_top.v"
lint_off -rule WIDTHTRUNC -file "*tb/loopback_top.v"
lint_off -rule ZERODLY -file "*tb/loopback_top.v"
