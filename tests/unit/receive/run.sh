#!/bin/sh
# Usage: run.sh [--verilator [SEEDS]]
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/receive/sim
tests=tests/unit/receive
rtl="rtl/receive/*.v rtl/control/synchronizer.v rtl/clocking/tick_counter.v"
primitives="sim/primitives/IDDRX1F.v sim/primitives/PDPW16KD.v sim/primitives/DP16KD.v"
mkdir -p "$out"
rm -f "$out"/*.log

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module receive_path "$tests/primitives.vlt" $rtl \
    "$(yosys-config --datdir)/ecp5/cells_bb.v" sim/primitives/DP16KD.v

# ICARUS
iverilog -g2012 -o "$out/receive_path_tb.vvp" -s receive_path_tb \
    "$tests/receive_path_tb.sv" $rtl $primitives
for scenario in window errors dead inject; do
    vvp -n "$out/receive_path_tb.vvp" +scenario=$scenario +seed=1 | tee "$out/icarus_$scenario.log"
done

# VERILATOR
if [ "${1:-}" = "--verilator" ]; then
    seeds=${2:-10}
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)" \
        --top-module receive_path_tb -Mdir "$out/verilator" \
        "$tests/receive_path_tb.sv" $rtl $primitives > "$out/verilator.build" 2>&1
    for scenario in window errors dead inject; do
        seed=1
        while [ "$seed" -le "$seeds" ]; do
            "$out/verilator/Vreceive_path_tb" +scenario=$scenario +seed=$seed \
                > "$out/verilator_${scenario}_$seed.log"
            grep ' passed, ' "$out/verilator_${scenario}_$seed.log"
            seed=$((seed + 1))
        done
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
echo "receive: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
