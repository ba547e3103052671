#!/bin/sh
# Usage: run.sh [--planted]. With --planted, each planted fault below must make the testbench fail.
set -eu

planted=${1:-}
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/rates
tests=tests/unit/rates
rtl=rtl/rates/rate_counters.v
counter=rtl/clocking/tick_counter.v
mkdir -p "$out"
rm -f "$out"/*.log

# LINT
verilator --lint-only -Wall -Wno-PROCASSINIT --top-module rate_counters $rtl $counter

# SIMULATION
simulate() {
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DTICK_CHECK_SCOPE=rate_counters_tb \
        --top-module rate_counters_tb -Mdir "$2" "$tests/rate_counters_tb.sv" "$1" $counter > "$2.build" 2>&1
    "$2/Vrate_counters_tb" > "$3" 2>&1 || true
}

summary() {
    sed -n 's/^rate_counters_tb: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$1"
}

simulate $rtl "$out/verilator" "$out/rate_counters.log"
cat "$out/rate_counters.log"
result=$(summary "$out/rate_counters.log")
if [ -z "$result" ]; then
    echo "rates: no summary in $out/rate_counters.log"
    exit 1
fi
passed=${result% *}
failed=${result#* }
echo "rates: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1

# PLANTED FAULTS
[ "$planted" = "--planted" ] || exit 0
survivors=0
while IFS='|' read -r name original faulty; do
    [ -n "$name" ] || continue
    mkdir -p "$out/planted"
    copy="$out/planted/$name.v"
    sed "s/$original/$faulty/" $rtl > "$copy"
    if cmp -s $rtl "$copy"; then
        echo "planted $name: pattern not found"
        survivors=$((survivors + 1))
        continue
    fi
    simulate "$copy" "$out/planted/$name" "$out/planted/$name.log"
    result=$(summary "$out/planted/$name.log")
    if [ -n "$result" ] && [ "$(echo "$result" | cut -d' ' -f2)" -eq 0 ]; then
        echo "planted $name: not detected"
        survivors=$((survivors + 1))
    else
        echo "planted $name: detected ($(grep -m1 FAIL "$out/planted/$name.log" || echo no summary))"
    fi
done <<'EOF'
early_publish|PUBLISH   = SLOTS + 2;|PUBLISH   = SLOTS + 1;
lost_residue|rest <= live\[REST_BITS-1:0\];|rest <= {REST_BITS{1'b0}};
narrow_residue|REST_BITS = 5;|REST_BITS = 4;
visit_at_close|visit_valid <= !bus_slot \&\& !close_tick;|visit_valid <= !bus_slot;
adoption_keeps_bank|adoption_tick ? {SLOTS{1'b1}} : stale \& ~take;|stale \& ~take;
early_rest_at_close|rest_ahead  <= close_tick|rest_ahead  <= 1'b0 \&\& close_tick
early_closed_count|closed_windows + 16'd1;$|closed_windows;
close_on_equal|(orbits_next >= {1'b0, rate_window})|(orbits_next == {1'b0, rate_window})
EOF
echo "rates planted: $survivors undetected"
[ "$survivors" -eq 0 ]
