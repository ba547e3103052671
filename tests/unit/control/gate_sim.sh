#!/bin/sh
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/control/gate
tests=tests/unit/control
cells=$(dirname "$(command -v yosys)")/../share/yosys/ecp5
mkdir -p "$out"

# NETLIST
yosys -q -l "$out/synth.log" -p "read_verilog rtl/control/*.v rtl/clocking/tick_counter.v; \
    synth_ecp5 -noflatten -top control_block; write_verilog -noattr $out/netlist.v"

# The library DP16KD has no behaviour, so the readback memory uses a port A model
sed -i 's/DP16KD #(/DP16KD_PORT_A_MODEL #(/' "$out/netlist.v"
sed '/^    control_block #($/,/^    ) dut ($/c\    control_block dut (' \
    "$tests/control_block_tb.sv" > "$out/control_block_gate_tb.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DNO_INCLUDES -I"$cells" \
    -j "$(nproc)" --top-module control_block_tb -Mdir "$out/verilator" \
    "$out/control_block_gate_tb.sv" "$out/netlist.v" "$tests/dp16kd_port_a_model.v" \
    "$cells/cells_sim.v" > "$out/verilator.build" 2>&1
"$out/verilator/Vcontrol_block_tb" | tee "$out/gate_sim.log"
grep -q ' passed, 0 failed' "$out/gate_sim.log"
