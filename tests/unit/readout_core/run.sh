#!/bin/sh
# Usage: run.sh [--no-planted]
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/readout_core
tests=tests/unit/readout_core
rtl="rtl/readout/crossing_ring.v rtl/readout/frame_builder.v rtl/readout/derandomizer.v rtl/clocking/tick_counter.v"
models=sim/primitives/DP16KD.v
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/planted

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module frame_builder flow/lint.vlt \
    rtl/readout/crossing_ring.v rtl/readout/frame_builder.v rtl/clocking/tick_counter.v $models
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module derandomizer flow/lint.vlt \
    rtl/readout/derandomizer.v $models

# ICARUS
# Memory clocks of 97, 164, 73 and 323 MHz against the 120 MHz core clock. Only the fastest
# drains the derandomizer quicker than one frame per crossing, so that takes from a long queue
# come in consecutive crossings.
iverilog -g2012 -DTICK_CHECK_SCOPE=readout_core_tb -o "$out/readout_core_tb.vvp" -s readout_core_tb "$tests/readout_core_tb.sv" $rtl $models
for run in "1 10309" "2 6100" "3 13700" "4 3100"; do
    set -- $run
    vvp -n "$out/readout_core_tb.vvp" +seed=$1 +mem_period=$2 > "$out/icarus_$1.log"
    grep -E '^(FAIL|accepts|readout_core)' "$out/icarus_$1.log" | head -8
done

# SUMMARY
expected=$(ls "$out"/*.log | wc -l)
summaries=$(cat "$out"/*.log | grep -c '^readout_core: [0-9-]* passed, [0-9]* failed' || true)
passed=$(cat "$out"/*.log | sed -n 's/^readout_core: \([0-9-]*\) passed.*/\1/p' | awk '{s += $1} END {print s + 0}')
failed=$(cat "$out"/*.log | sed -n 's/^readout_core: [0-9-]* passed, \([0-9]*\) failed.*/\1/p' | awk '{s += $1} END {print s + 0}')
if [ "$summaries" -ne "$expected" ]; then
    failed=$((failed + expected - summaries))
fi
echo "readout core: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

# PLANTED FAULTS
# Each fault is planted in a copy of the RTL, and the testbench must fail on it.
[ "${1:-}" = "--no-planted" ] && exit 0

plant() {
    name=$1 file=$2 from=$3 to=$4 seed=${5:-1} period=${6:-10309}
    dir="$out/planted/$name"
    mkdir -p "$dir"
    cp $rtl "$dir/"
    sed -i "s/$from/$to/" "$dir/$file"
    if cmp -s "rtl/readout/$file" "$dir/$file"; then
        echo "planted fault $name: pattern not found in $file"
        exit 1
    fi
    iverilog -g2012 -DTICK_CHECK_SCOPE=readout_core_tb -o "$dir/tb.vvp" -s readout_core_tb "$tests/readout_core_tb.sv" \
        "$dir/crossing_ring.v" "$dir/frame_builder.v" "$dir/derandomizer.v" rtl/clocking/tick_counter.v $models
    vvp -n "$dir/tb.vvp" +seed=$seed +mem_period=$period > "$dir/run.txt" 2>&1 || true
    caught=$(sed -n 's/^readout_core: [0-9-]* passed, \([0-9]*\) failed.*/\1/p' "$dir/run.txt")
    # A check that stops the run leaves no summary but its FAIL line.
    if [ -z "$caught" ] && grep -q '] FAIL: ' "$dir/run.txt"; then
        echo "planted fault $name: caught, $(grep -m1 '] FAIL: ' "$dir/run.txt")"
        return
    fi
    if [ -z "$caught" ] || [ "$caught" -eq 0 ]; then
        echo "planted fault $name: not caught"
        exit 1
    fi
    echo "planted fault $name: caught, $caught failed"
}

plant no_stale_rule frame_builder.v '\&\& !stale_head$' ''
plant ring_read_in_reset crossing_ring.v '.RSTB (1'"'"'b0)' '.RSTB (reset_kept)'
plant accepts_lost_in_reset frame_builder.v 'accept_pulse \&\& !blocked;' \
    'accept_pulse \&\& !blocked \&\& !reset_core;'
plant room_off_by_one frame_builder.v 'outstanding < 8'"'"'d128;' 'outstanding <= 8'"'"'d128;'
plant no_epoch_check frame_builder.v 'head_entry\[31:16\] == epoch' "1'b1"
plant head_after_pop_from_memory frame_builder.v 'level == 9'"'"'d2 ? last_entry : queue_head' 'queue_head'
plant read_slot_before_pop frame_builder.v 'pop ? head_second : head_after' 'head_after' 4 3100
plant row_select_late frame_builder.v 'row_zero_write <= copy_phase == 2'"'"'d1;' 'row_zero_write <= copy_phase == 2'"'"'d2;'
echo "readout core: 8 planted faults caught"
