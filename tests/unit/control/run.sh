#!/bin/sh
# Usage: run.sh [--icarus]
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/control/sim
tests=tests/unit/control
rtl="rtl/control/*.v rtl/clocking/tick_counter.v"
simulator=verilator
for option in "$@"; do
    case "$option" in
        --icarus) simulator=icarus ;;
        *) echo "run.sh: unknown option $option"; exit 2 ;;
    esac
done
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/planted

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module control_block $rtl
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module control_block \
    -GCONDITIONS=88 -GCHANNELS=35 $rtl

# SIMULATION
# A build that fails or a run that stops with an error status counts as one failure of its own.
errors=0

simulate() {
    name=$1 top=$2 conditions=$3 channels=$4
    shift 4
    log="$out/${simulator}_$name.log"
    if [ "$simulator" = icarus ]; then
        parameters=
        [ -z "$conditions" ] || parameters="-P $top.CONDITIONS=$conditions -P $top.CHANNELS=$channels"
        command="vvp -n $out/$name.vvp"
        iverilog -g2012 $parameters -o "$out/$name.vvp" -s "$top" "$tests/$top.sv" "$@" \
            > "$out/icarus_$name.build" 2>&1 || command=
    else
        parameters=
        [ -z "$conditions" ] || parameters="-GCONDITIONS=$conditions -GCHANNELS=$channels"
        command="$out/verilator_$name/V$top"
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 $parameters \
            --top-module "$top" -Mdir "$out/verilator_$name" "$tests/$top.sv" "$@" \
            > "$out/verilator_$name.build" 2>&1 || command=
    fi
    if [ -z "$command" ]; then
        tail -n 20 "$out/${simulator}_$name.build"
        echo "$name: build failed"
        errors=$((errors + 1))
        return 0
    fi
    $command > "$log" 2>&1 || { echo "$name: exit status $?"; errors=$((errors + 1)); }
    grep -E '^FAIL|passed, [0-9]+ failed' "$log" | head -n 20
}

simulate bunch_counter bunch_counter_tb "" "" rtl/control/bunch_counter.v rtl/clocking/tick_counter.v
simulate control_block control_block_tb "" "" $rtl
simulate control_block_88 control_block_tb 88 35 $rtl

# SUMMARY
# Every run must leave exactly one summary line of its testbench.
passed=0
failed=$errors
for run in bunch_counter:bunch_counter_tb control_block:control_block_tb control_block_88:control_block_tb; do
    name=${run%%:*}
    top=${run#*:}
    log="$out/${simulator}_$name.log"
    summary=$(sed -n "s/^$top: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p" "$log" 2>/dev/null || true)
    if [ -z "$summary" ] || [ "$(echo "$summary" | wc -l)" -ne 1 ]; then
        echo "$name: no single summary line in $log"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + ${summary% *}))
    failed=$((failed + ${summary#* }))
done
echo "control: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

# PLANTED FAULT
# The freeze ends four ticks early. The 80-condition run sees it only in the last step of its
# core reset sweep, where settings move while a commit is pending. A freeze one tick short, or
# one or two ticks long, passes every run.
[ "$simulator" = verilator ] || exit 0
planted="$out/planted"
mkdir -p "$planted"
cp $rtl "$planted/"
sed -i "s/settling \&\& settle == SETTLE\[4:0\]/settling \&\& settle == SETTLE[4:0] - 5'd4/" \
    "$planted/commit_controller.v"
if cmp -s rtl/control/commit_controller.v "$planted/commit_controller.v"; then
    echo "planted fault short_freeze: pattern not found"
    exit 1
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module control_block_tb \
    -Mdir "$planted/verilator" "$tests/control_block_tb.sv" "$planted"/*.v > "$planted/build.txt" 2>&1 ||
    { tail -n 20 "$planted/build.txt"; echo "planted fault short_freeze: build failed"; exit 1; }
"$planted/verilator/Vcontrol_block_tb" > "$planted/run.log" 2>&1 || true
caught=$(sed -n 's/^control_block_tb: [0-9]* passed, \([0-9]*\) failed$/\1/p' "$planted/run.log")
if [ -z "$caught" ] || [ "$caught" -eq 0 ]; then
    echo "planted fault short_freeze: not caught"
    exit 1
fi
echo "planted fault short_freeze: caught, $caught failed"
