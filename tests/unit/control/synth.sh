#!/bin/sh
set -eu

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/control
mkdir -p "$out/pnr"

yosys -q -l "$out/synth.log" -p "read_verilog rtl/control/*.v rtl/clocking/tick_counter.v; \
    synth_ecp5 -top control_block -json $out/control_block.json; \
    tee -o $out/stat.txt stat"
yosys -q -l "$out/synth_hierarchy.log" -p "read_verilog rtl/control/*.v rtl/clocking/tick_counter.v; \
    synth_ecp5 -noflatten -top control_block; tee -o $out/stat_hierarchy.txt stat"
grep -E '^ +[0-9]+ +(LUT4|PFUMX|L6MUX21|CCU2C|TRELLIS_FF|DP16KD)$' "$out/stat.txt"

if [ "${1:-}" = "--pnr" ]; then
    yosys -q -l "$out/pnr/synth.log" -p "read_verilog rtl/control/*.v rtl/clocking/tick_counter.v \
        tests/unit/control/control_pnr_harness.v; \
        synth_ecp5 -top control_pnr_harness -json $out/pnr/harness.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
        --json "$out/pnr/harness.json" --lpf tests/unit/control/control_pnr_harness.lpf \
        --lpf-allow-unconstrained --textcfg "$out/pnr/harness.config" \
        > "$out/pnr/pnr.log" 2>&1
    grep -E 'Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:' "$out/pnr/pnr.log"
fi
