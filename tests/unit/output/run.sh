#!/bin/sh
# Usage: run.sh [--verilator [SEEDS]]
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/receive/output_sim
tests=tests/unit/output
rtl="rtl/output/*.v rtl/receive/frame_crc.v rtl/clocking/tick_counter.v"
models="sim/primitives/EHXPLLL.v sim/primitives/CLKDIVF.v sim/primitives/ECLKSYNCB.v sim/primitives/ODDRX2F.v"
mkdir -p "$out"
rm -f "$out"/*.log

# LINT
# The primitive models are not held to the RTL rules, so only warnings in the RTL count.
verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-TIMESCALEMOD -Wno-fatal --top-module decision_output \
    $rtl $models > "$out/lint.txt" 2>&1 || true
if grep -E '^%(Warning|Error)[^:]*: rtl/' "$out/lint.txt"; then
    exit 1
fi

# ICARUS
iverilog -g2012 -o "$out/decision_output_tb.vvp" -s decision_output_tb \
    "$tests/decision_output_tb.sv" $rtl rtl/clocking/crossing_clock.v $models
for seed in 1 2 3 4; do
    vvp -n "$out/decision_output_tb.vvp" +seed=$seed | tee "$out/icarus_$seed.log"
done

# VERILATOR
if [ "${1:-}" = "--verilator" ]; then
    seeds=${2:-10}
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)" \
        --top-module decision_output_tb -Mdir "$out/verilator" \
        "$tests/decision_output_tb.sv" $rtl rtl/clocking/crossing_clock.v $models \
        > "$out/verilator.build" 2>&1
    seed=1
    while [ "$seed" -le "$seeds" ]; do
        "$out/verilator/Vdecision_output_tb" +seed=$seed > "$out/verilator_$seed.log"
        grep ' passed, ' "$out/verilator_$seed.log"
        seed=$((seed + 1))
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
echo "output: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
