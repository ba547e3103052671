#!/bin/sh
# Usage: run.sh [--short] [--plant NAME] [--sdram-model FILE]
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=${MEMORY_SIM_DIR:-build/memory/sim}
tests=tests/unit/memory
rtl="rtl/memory/memory_domain.v rtl/memory/sdram_controller.v rtl/memory/frame_mover.v
     rtl/control/quasi_static_crossing.v rtl/control/synchronizer.v"
models="sim/primitives/ODDRX1F.v sim/primitives/IDDRX1F.v"
plusargs=+full_ring
plant=
model="$tests/sdram_array.sv"
define=
while [ $# -gt 0 ]; do
    case "$1" in
        --short) plusargs= ;;
        --plant) plant=$2; shift ;;
        --sdram-model) model=$2; define=-DSDRAM_MODEL_TB; shift ;;
        *) echo "run.sh: unknown option $1"; exit 2 ;;
    esac
    shift
done
mkdir -p "$out"
rm -f "$out"/*.log

# PLANTED FAULTS
# A fault is applied to a copy of the RTL, and the testbench must then fail.
if [ -n "$plant" ]; then
    rm -rf "$out/planted"
    mkdir -p "$out/planted"
    cp rtl/memory/*.v "$out/planted/"
    case "$plant" in
        read_latency)  sed -i 's/READ_CAPTURE   = 8;/READ_CAPTURE   = 9;/' "$out/planted/sdram_controller.v" ;;
        early_release) sed -i "s/slot_cycle == LAST_BEAT - 5'd1;/slot_cycle == LAST_BEAT - 5'd4;/" "$out/planted/sdram_controller.v" ;;
        sdram_watermark) sed -i "s/21'd1047552/21'd1047553/" "$out/planted/memory_domain.v" ;;
        no_settle) sed -i "s/write_done ? 3'd3/write_done ? 3'd0/" "$out/planted/frame_mover.v" ;;
        stale_request) sed -i "s/wire settle_next = reset ? 1'b1 : run ? settle_after == 3'd0 : settle == 3'd0;/wire settle_next = settle == 3'd0;/" "$out/planted/frame_mover.v" ;;
        short_wait) sed -i "s/wait_count <= INIT_CYCLES\[WAIT_BITS-1:0\];/wait_count <= INIT_CYCLES[WAIT_BITS-1:0] - 1'b1;/" "$out/planted/sdram_controller.v" ;;
        refresh_period) sed -i "s/10'd936/10'd940/" "$out/planted/sdram_controller.v" ;;
        *) echo "run.sh: unknown fault $plant"; exit 2 ;;
    esac
    if cmp -s "$out/planted/sdram_controller.v" rtl/memory/sdram_controller.v &&
       cmp -s "$out/planted/frame_mover.v" rtl/memory/frame_mover.v &&
       cmp -s "$out/planted/memory_domain.v" rtl/memory/memory_domain.v; then
        echo "run.sh: fault $plant not applied"
        exit 2
    fi
    rtl="$out/planted/memory_domain.v $out/planted/sdram_controller.v $out/planted/frame_mover.v
         rtl/control/quasi_static_crossing.v rtl/control/synchronizer.v"
fi

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module memory_domain \
    $rtl sim/primitives/ODDRX1F.v sim/primitives/IDDRX1F.v -Wno-TIMESCALEMOD > "$out/lint.txt" 2>&1 || true
if grep -E '^%(Warning|Error)[^:]*: (rtl|build)/' "$out/lint.txt"; then
    exit 1
fi

# ICARUS
# Four-state, with a short power-up wait and the quick steps only.
iverilog -g2012 $define -DTICK_CHECK_SCOPE=memory_domain_tb -P memory_domain_tb.INIT_CYCLES=100 -o "$out/memory_domain_tb.vvp" \
    -s memory_domain_tb "$tests/memory_domain_tb.sv" "$model" $rtl $models
vvp -n "$out/memory_domain_tb.vvp" +quick | tee "$out/icarus.log"

# VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 $define -DTICK_CHECK_SCOPE=memory_domain_tb \
    --top-module memory_domain_tb -Mdir "$out/verilator" \
    "$tests/memory_domain_tb.sv" "$model" $rtl $models > "$out/verilator.build" 2>&1 ||
    { tail -20 "$out/verilator.build"; exit 1; }
"$out/verilator/Vmemory_domain_tb" $plusargs | tee "$out/verilator.log"

# SUMMARY
passed=0
failed=0
for log in "$out/icarus.log" "$out/verilator.log"; do
    if grep -q ' passed, [0-9]* failed' "$log"; then
        passed=$((passed + $(sed -n 's/.*: \([0-9]*\) passed, [0-9]* failed.*/\1/p' "$log")))
        failed=$((failed + $(sed -n 's/.*: [0-9]* passed, \([0-9]*\) failed.*/\1/p' "$log")))
    else
        failed=$((failed + 1))
    fi
done
echo "memory: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
