#!/usr/bin/env bash
# Runs every CI check in parallel groups and prints one summary line.
set -u
cd "$(dirname "$0")/.."
results=build/ci
rm -rf "$results"
mkdir -p "$results"

run() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$results/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" > "$results/$name.result"
    else
        echo "FAIL $name $((SECONDS - start))" > "$results/$name.result"
    fi
}

testbench_cases="smoke errors commit_midrun core_reset relock phase_edges window_drift memories rate_windows
    reload_freeze readout_burst readout_pause readout_resets clock_stop_burst settings_readback
    eth_commit_wire eth_commit_resets frames_empty_reset owed_overflow owed_relock eth_phy_address
    pause_resets unlocked_accepts eth_apply_start eth_disable lock_drops_core lock_drops_memory pin_stop
    runt_relock reset_crossings settings_chains reload_staging commit_orbit_end apply_lock_drops bus_reset_cuts
    lookahead_commits alignment_delays arrival_edges arrival_offsets pin_stop_take valid_readiness reset_count
    status_throttle eth_timeout_commit"

# The cases share one Verilator build and then run four at a time.
testbench_group() {
    run testbench-build make tb-build
    run testbench-selftest make tb-selftest &
    run testbench-phy-address bash tb/phy_address_check.sh build/tb/verilator/Vtb_l0du build/cases/readout_burst \
        build/tb/phy_check &
    for case in $testbench_cases; do
        run "testbench-$case" make tb-run CASE=$case &
        while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
            wait -n
        done
    done
    wait
}

icarus_group() {
    run testbench-icarus make tb-icarus CASE=netlist_smoke TB_DIR=build/tb_icarus
}

# Packing and the netlist smoke test both start from the synthesized netlist.
implementation_group() {
    run synthesis make synth
    run packing make pack &
    run netlist-smoke make netlist-smoke
    wait
}

model_group() {
    run lint make lint
    run constraints make constraints-check
    run flow-tests make flow-test
    run model-tests make model-test
    run primitive-models make -j4 prim-test
}

# Each unit script is a check of its own, two at a time in the order of the list.
unit_group() {
    local units
    units=$(make -s --no-print-directory unit-test-names)
    if [ -z "$units" ]; then
        run unit-test-names false
        return
    fi
    for unit in $units; do
        run "unit-$unit" make unit-test-$unit &
        while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
            wait -n
        done
    done
    wait
}

fault_group() {
    run planted-faults make mutation-test
}

# CASE FILES
# Every group reads the generated cases, so they are written once before the groups start.
for case in $testbench_cases netlist_smoke; do
    run "case-$case" make tb-case CASE=$case
done

testbench_group &
icarus_group &
implementation_group &
model_group &
unit_group &
fault_group &
wait

passed=0
failed=0
for result in "$results"/*.result; do
    read -r verdict name seconds < "$result"
    printf '%-4s  %-22s %5d s\n' "$verdict" "$name" "$seconds"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 25 "$results/$name.log" | sed 's/^/      /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
