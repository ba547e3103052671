#!/bin/sh
# Usage: run.sh [SEEDS] [--netlist]
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/memories/sim
tests=tests/unit/memories
memory_rtl="rtl/memory/memory_window.v rtl/memory/source_memories.v rtl/clocking/tick_counter.v"
receive_rtl="rtl/receive/*.v rtl/control/synchronizer.v"
models="sim/primitives/IDDRX1F.v sim/primitives/PDPW16KD.v sim/primitives/DP16KD.v"
seeds=${1:-2}
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/fault_*

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module memory_window flow/lint.vlt $memory_rtl \
    sim/primitives/DP16KD.v

# ICARUS
# memory_window_tb runs the window alone, injection_tb the receive path with the window.
build() {
    iverilog -g2012 -o "$1/$2.vvp" -s "$2" "$tests/$2.sv" $3 $models
}

# Every simulation goes into one list and runs side by side, MEMORIES_JOBS at a time, the long
# injection runs first. Run one after the other, they took most of an hour of CI.
build "$out" memory_window_tb "$memory_rtl"
build "$out" injection_tb "$memory_rtl $receive_rtl"
long="$out/long_runs.txt"
short="$out/short_runs.txt"
: > "$long"
: > "$short"
seed=1
while [ "$seed" -le "$seeds" ]; do
    echo "vvp -n $out/injection_tb.vvp +seed=$seed < /dev/null > $out/injection_$seed.log 2>&1" >> "$long"
    echo "vvp -n $out/memory_window_tb.vvp +seed=$seed < /dev/null > $out/memory_window_$seed.log 2>&1" >> "$short"
    seed=$((seed + 1))
done

# SYNTHESIZED NETLIST
# The window testbench runs once more on the yosys netlist with the project's DP16KD model,
# which checks the block RAM modes that yosys picked. It takes a few minutes, so it is optional.
if [ "${2:-}" = "--netlist" ]; then
    gate=build/memories/gate
    ecp5=$(yosys-config --datdir)/ecp5
    mkdir -p "$gate"
    yosys -q -l "$gate/synth.log" -p "read_verilog $memory_rtl; synth_ecp5 -top memory_window \
        -nowidelut; write_verilog -noattr $gate/netlist.v"
    awk '/^module DP16KD\(/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
        "$ecp5/cells_sim.v" > "$gate/cells.v"
    iverilog -g2012 -DNO_INCLUDES -I"$ecp5" -o "$gate/memory_window_tb.vvp" -s memory_window_tb \
        "$tests/memory_window_tb.sv" "$gate/netlist.v" "$gate/cells.v" sim/primitives/DP16KD.v
    vvp -n "$gate/memory_window_tb.vvp" +seed=1 | tee "$out/netlist_1.log"
fi

# PLANTED FAULTS
# Each line plants one fault in a copy of the RTL, and the testbench named must report it.
planted=0
caught=0
: > "$out/faults.txt"
while IFS='@' read -r testbench file original faulty; do
    planted=$((planted + 1))
    fault="$out/fault_$planted"
    mkdir -p "$fault"
    cp $memory_rtl $receive_rtl "$fault/"
    if ! python3 - "$fault/$(basename "$file")" "$original" "$faulty" <<'PLANT'
import sys
path, original, faulty = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, faulty))
PLANT
    then
        echo "fault $planted: '$original' does not occur once in $file"
        continue
    fi
    build "$fault" "$testbench" "$fault/*.v"
    echo "$planted@$file@$faulty@$testbench" >> "$out/faults.txt"
    command="vvp -n $fault/$testbench.vvp +seed=1 < /dev/null > $fault/result.txt 2>&1"
    if [ "$testbench" = injection_tb ]; then
        echo "$command" >> "$long"
    else
        echo "$command" >> "$short"
    fi
done <<'FAULTS'
memory_window_tb@rtl/memory/memory_window.v@if (word == 3'd7)@if (word == 3'd5)
memory_window_tb@rtl/memory/memory_window.v@(select_spy && (write || spy_busy))@(select_spy && spy_busy)
memory_window_tb@rtl/memory/memory_window.v@bunch_count == 12'd0;@bunch_count == 12'd1;
memory_window_tb@rtl/memory/memory_window.v@select_source > 3'd5@select_source > 3'd6
memory_window_tb@rtl/memory/memory_window.v@write && write_data[0] && spy_busy@1'b0
memory_window_tb@rtl/memory/memory_window.v@            crossing <= 11'd0;@            crossing <= crossing;
memory_window_tb@rtl/memory/source_memories.v@payload_load = tick_phase == 2'd1@payload_load = tick_phase == 2'd2
memory_window_tb@rtl/memory/source_memories.v@window_write ? 8'd1 << window_word : 8'd0@window_write ? 8'hFF : 8'd0
memory_window_tb@rtl/memory/source_memories.v@{(112-FRAME_BITS){1'b0}}, spy_held[PAYLOAD_BITS-1:0], 12'd0@{(124-FRAME_BITS){1'b0}}, spy_held[PAYLOAD_BITS-1:0]
injection_tb@rtl/receive/link_checker.v@inject ? enable :@inject ? 1'b1 :
injection_tb@rtl/receive/alignment_memory.v@injected <= selected[WIDTH+2] && written;@injected <= selected[WIDTH+1] && written;
injection_tb@rtl/receive/receive_path.v@commit_apply ? shadow_inject[s]@commit_apply ? shadow_source_enable[s]
injection_tb@rtl/receive/receive_path.v@inject <= shadow_inject;@inject <= 6'd0;
FAULTS

# SIMULATIONS
# A run that crashes leaves no summary line, which the counts below take as a failure. Its exit
# status is dropped, because xargs stops launching runs after a status of 255.
jobs=${MEMORIES_JOBS:-8}
cat "$long" "$short" | xargs -P "$jobs" -I COMMAND sh -c "COMMAND || true"
for log in "$out"/*.log; do
    cat "$log"
done
while IFS='@' read -r number file faulty testbench; do
    if grep -q ': [0-9]* passed, [1-9][0-9]* failed' "$out/fault_$number/result.txt"; then
        caught=$((caught + 1))
        echo "fault $number ($file: $faulty): caught by $testbench"
    else
        echo "fault $number ($file: $faulty): missed by $testbench"
    fi
done < "$out/faults.txt"

# SUMMARY
expected=$((2 * seeds))
[ "${2:-}" != "--netlist" ] || expected=$((expected + 1))
summaries=$(cat "$out"/*.log | grep -c ' passed, [0-9]* failed' || true)
passed=$(cat "$out"/*.log | sed -n 's/.*: \([0-9]*\) passed, [0-9]* failed.*/\1/p' | awk '{s += $1} END {print s + 0}')
failed=$(cat "$out"/*.log | sed -n 's/.*: [0-9]* passed, \([0-9]*\) failed.*/\1/p' | awk '{s += $1} END {print s + 0}')
if [ "$summaries" -ne "$expected" ]; then
    failed=$((failed + expected - summaries))
fi
if [ "$caught" -ne "$planted" ] || [ "$planted" -eq 0 ]; then
    failed=$((failed + planted - caught + 1))
fi
echo "memories: $passed passed, $failed failed, $caught of $planted planted faults caught"
[ "$failed" -eq 0 ]
