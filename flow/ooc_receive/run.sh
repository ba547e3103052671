#!/bin/sh
# Usage: [GRADE=7] run.sh [SEED ...]   (no seed: synthesis only)
set -eu

cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

grade=${GRADE:-8}
case "$grade" in
    8) out=build/receive/ooc ;;
    7) out=build/receive/ooc_g7 ;;
    *) echo "run.sh: no speed grade $grade" >&2; exit 1 ;;
esac
flow=flow/ooc_receive
receive_rtl="rtl/control/synchronizer.v rtl/receive/*.v rtl/clocking/tick_counter.v"
output_rtl="rtl/receive/frame_crc.v rtl/output/*.v rtl/clocking/tick_counter.v"
mkdir -p "$out"

# UNIT SYNTHESIS
yosys -q -l "$out/receive_path.log" -p "read_verilog $receive_rtl; \
    synth_ecp5 -nowidelut -top receive_path -json $out/receive_path.json; \
    tee -o $out/receive_path_stat.txt stat" > /dev/null
yosys -q -l "$out/decision_output.log" -p "read_verilog $output_rtl; \
    synth_ecp5 -nowidelut -top decision_output -json $out/decision_output.json; \
    tee -o $out/decision_output_stat.txt stat" > /dev/null

for unit in receive_path decision_output; do
    echo "$unit:"
    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|ODDRX2F|CLKDIVF|ECLKSYNCB)$' "$out/${unit}_stat.txt" \
        | sed 's/^ */    /'
done

[ "$#" -gt 0 ] || exit 0

# HARNESS PLACE AND ROUTE
# Sources at 240 MHz on their own pins, the core at 160 MHz, two runs at a time.
yosys -q -l "$out/harness.log" -p "read_verilog $receive_rtl $flow/receive_harness.v; \
    synth_ecp5 -nowidelut -top receive_harness -json $out/receive_harness.json" > /dev/null

running=0
for seed in "$@"; do
    mkdir -p "$out/seed$seed"
    nextpnr-ecp5 --85k --package CABGA756 --speed "$grade" --json "$out/receive_harness.json" \
        --lpf "$flow/receive_harness.lpf" --seed "$seed" --report "$out/seed$seed/report.json" \
        -l "$out/seed$seed/nextpnr.log" > /dev/null 2>&1 &
    running=$((running + 1))
    if [ "$running" -eq 2 ]; then
        wait
        running=0
    fi
done
wait

# Decision output on the crossing PLL and its pins, first seed only.
yosys -q -l "$out/output_harness.log" -p "read_verilog rtl/clocking/crossing_clock.v $output_rtl \
    $flow/output_harness.v; synth_ecp5 -nowidelut -top output_harness -json $out/output_harness.json" \
    > /dev/null
mkdir -p "$out/output"
nextpnr-ecp5 --85k --package CABGA756 --speed "$grade" --json "$out/output_harness.json" \
    --lpf "$flow/output_harness.lpf" --seed "$1" -l "$out/output/nextpnr.log" > /dev/null 2>&1

for seed in "$@"; do
    echo "seed $seed:"
    grep -E 'Max frequency for clock' "$out/seed$seed/nextpnr.log" | tail -7 \
        | sed -e 's/.*clock *.\$glbnet\$\([a-z0-9_]*\)_p\$TRELLIS_IO_IN.: */    \1 /' -e 's/ (/  (/'
done
echo "output harness:"
grep -E 'Max frequency for clock' "$out/output/nextpnr.log" | tail -3 | sed 's/^Info: */    /'
grep -A3 "cross-domain path 'posedge \$glbnet\$clk_core' -> 'posedge \$glbnet\$decision.sclk'" \
    "$out/output/nextpnr.log" | sed 's/^Info: */    /'

