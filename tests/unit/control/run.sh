#!/bin/sh
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/control/sim
tests=tests/unit/control
rtl="rtl/control/*.v rtl/clocking/tick_counter.v"
mkdir -p "$out"
rm -f "$out"/*.log

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module control_block $rtl
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module control_block \
    -GCONDITIONS=88 -GCHANNELS=35 $rtl

# ICARUS
iverilog -g2012 -o "$out/bunch_counter_tb.vvp" -s bunch_counter_tb \
    "$tests/bunch_counter_tb.sv" rtl/control/bunch_counter.v rtl/clocking/tick_counter.v
vvp -n "$out/bunch_counter_tb.vvp" | tee "$out/icarus_bunch_counter.log"

iverilog -g2012 -o "$out/control_block_tb.vvp" -s control_block_tb \
    "$tests/control_block_tb.sv" $rtl
vvp -n "$out/control_block_tb.vvp" | tee "$out/icarus_control_block.log"

iverilog -g2012 -P control_block_tb.CONDITIONS=88 -P control_block_tb.CHANNELS=35 \
    -o "$out/control_block_88_tb.vvp" -s control_block_tb "$tests/control_block_tb.sv" $rtl
vvp -n "$out/control_block_88_tb.vvp" | tee "$out/icarus_control_block_88.log"

# VERILATOR
if [ "${1:-}" = "--verilator" ]; then
    for top in bunch_counter_tb control_block_tb; do
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)" \
            --top-module "$top" -Mdir "$out/verilator_$top" \
            "$tests/$top.sv" $rtl > "$out/verilator_$top.build" 2>&1
        "$out/verilator_$top/V$top" | tee "$out/verilator_$top.log"
    done
fi

# SUMMARY
expected=$(ls "$out"/*.log | wc -l)
summaries=$(cat "$out"/*.log | grep -c ' passed, [0-9]* failed' || true)
passed=$(cat "$out"/*.log | sed -n 's/.*: \([0-9]*\) passed, [0-9]* failed.*/\1/p' | awk '{s += $1} END {print s + 0}')
failed=$(cat "$out"/*.log | sed -n 's/.*: [0-9]* passed, \([0-9]*\) failed.*/\1/p' | awk '{s += $1} END {print s + 0}')
if [ "$summaries" -ne "$expected" ]; then
    failed=$((failed + expected - summaries))
fi
echo "control: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
