#!/bin/sh
# Usage: run.sh [SCENARIO...]
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/ethernet
tests=tests/unit/ethernet
rtl="rtl/ethernet/*.v rtl/control/synchronizer.v rtl/control/quasi_static_crossing.v rtl/receive/reset_synchronizer.v"
models="sim/primitives/IDDRX1F.v sim/primitives/ODDRX1F.v sim/primitives/DELAYG.v"
scenarios=${*:-stream pause link reset}
mkdir -p "$out"
rm -f "$out"/*.log

# LINT
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
    --top-module ethernet_port flow/lint.vlt $rtl "$(yosys-config --datdir)/ecp5/cells_bb.v"

# EXPECTED PACKETS
for scenario in $scenarios; do
    python3 "$tests/packets.py" "$scenario" "$out/$scenario"
done

# ICARUS
iverilog -g2012 -DTICK_CHECK_SCOPE=ethernet_port_tb -o "$out/ethernet_port_tb.vvp" -s ethernet_port_tb "$tests/ethernet_port_tb.sv" $rtl $models
for scenario in $scenarios; do
    vvp -n "$out/ethernet_port_tb.vvp" +scenario="$scenario" +dir="$out/$scenario" | tee "$out/icarus_$scenario.log"
done

# SUMMARY
expected=$(ls "$out"/*.log | wc -l)
summaries=$(cat "$out"/*.log | grep -c ' passed, [0-9]* failed' || true)
passed=$(cat "$out"/*.log | sed -n 's/.*: \([0-9]*\) passed, [0-9]* failed.*/\1/p' | awk '{s += $1} END {print s + 0}')
failed=$(cat "$out"/*.log | sed -n 's/.*: [0-9]* passed, \([0-9]*\) failed.*/\1/p' | awk '{s += $1} END {print s + 0}')
if [ "$summaries" -ne "$expected" ]; then
    failed=$((failed + expected - summaries))
fi
echo "ethernet: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
