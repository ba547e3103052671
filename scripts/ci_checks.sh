#!/usr/bin/env bash
# Runs every CI check, keeps going after a failure and prints one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

run() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# STATIC CHECKS
run lint              make lint
run constraints       make constraints-check
run flow-tests        make flow-test

# MODELS
run model-tests       make model-test
run primitive-models  make -j6 prim-test

# UNIT TESTBENCHES
run unit-tests        make unit-test

# TOP-LEVEL TESTBENCH
run testbench-selftest make tb-selftest
run testbench-smoke   make tb-verilator CASE=smoke
run testbench-icarus  make tb-icarus CASE=smoke

# SYNTHESIS AND PACKING
run synthesis         make synth
run packing           make pack
run netlist-smoke     make netlist-smoke

# PLANTED FAULTS
run planted-faults    make mutation-test

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
