#!/bin/sh
# Usage: run.sh [SEED ...]   (no seed: synthesis and the cell check only)
# GRADE=7 run.sh 1 2 places and routes at --speed 7 in a folder of its own.
# HARNESSES="memory ethernet" run.sh 1 2 runs some of the harnesses.
set -eu

cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

grade=${GRADE:-8}
out=build/ooc_readout$([ "$grade" = 8 ] || echo "_grade$grade")
flow=flow/ooc_readout
harnesses=${HARNESSES:-readout memory ethernet rates memories}
mkdir -p "$out"

# WHOLE IMAGE
# Its per-unit cell counts are the reference for the harness netlists.
make -s synth > /dev/null
image=build/synth/l0du_top.json

# HARNESS SYNTHESIS
# The same selector cover and LUT mapping as the whole image.
synthesize() {
    yosys -q -l "$out/$1.log" -p "read_verilog flow/ooc/ooc_shift_in.v flow/ooc/ooc_fold_out.v $2 \
        $flow/$1_harness.v; synth_ecp5 -nowidelut -top $1_harness -run begin:map_luts; \
        muxcover -mux4 -mux8; techmap -map flow/mux_map.v; techmap -map +/lattice/latches_map.v; \
        abc9 -W 300; clean; synth_ecp5 -nowidelut -top $1_harness -run map_cells: \
        -json $out/$1.json; tee -o $out/$1_stat.txt stat" > /dev/null
}

clock_list=""
for harness in $harnesses; do
    case $harness in
        readout)
            rtl="rtl/readout/*.v rtl/clocking/tick_counter.v"
            unit="frames.,derandomizer."
            whole="core.frames.,core.derandomizer."
            clocks="clk_core,clk_mem"
            pins="" ;;
        memory)
            rtl="rtl/control/quasi_static_crossing.v rtl/memory/sdram_controller.v \
                 rtl/memory/frame_mover.v rtl/memory/memory_domain.v"
            unit="memory."
            whole="memory."
            clocks="clk_mem"
            pins='"(sdram_[a-z_]+|throttle_out)(\[[0-9]+\])?"' ;;
        ethernet)
            rtl="rtl/control/quasi_static_crossing.v rtl/control/synchronizer.v \
                 rtl/receive/reset_synchronizer.v rtl/ethernet/*.v"
            unit="ethernet."
            whole="ethernet."
            clocks="clk_mem,clk_tx,rgmii_rxc"
            pins='"(rgmii_[a-z_]+|phy_mdc|phy_mdio)(\[[0-9]+\])?"' ;;
        rates)
            rtl="rtl/rates/rate_counters.v rtl/clocking/tick_counter.v"
            unit="rates."
            whole="core.rates."
            clocks="clk"
            pins="" ;;
        memories)
            rtl="rtl/memory/source_memories.v rtl/memory/memory_window.v rtl/clocking/tick_counter.v"
            unit="memories."
            whole="core.memories."
            clocks="clk"
            pins="" ;;
        *)
            echo "run.sh: no harness $harness" >&2
            exit 1 ;;
    esac

    synthesize "$harness" "$rtl"
    python3 $flow/unit_cells.py "$harness" "$out/$harness.json" "${harness}_harness" "$unit" \
        "$image" "$whole"

    # The unit's own pins keep their sites and I/O types from the board constraints.
    if [ -f "$flow/${harness}_harness.lpf" ]; then
        cp "$flow/${harness}_harness.lpf" "$out/$harness.lpf"
    else
        cp flow/ooc/ooc.lpf "$out/$harness.lpf"
    fi
    if [ -n "$pins" ]; then
        grep -E "^(LOCATE COMP|IOBUF PORT) $pins" constraints/l0du.lpf >> "$out/$harness.lpf"
    fi
    clock_list="$clock_list $harness:$clocks"
done

[ "$#" -gt 0 ] || exit 0

# PLACE AND ROUTE
# Every harness and seed side by side, at most JOBS (default four) nextpnr runs at a time. A run that fails
# leaves an unfinished log, which the summary reports.
for harness in $harnesses; do
    for seed in "$@"; do
        rm -rf "$out/$harness/seed$seed"
        mkdir -p "$out/$harness/seed$seed"
        echo "$harness $seed $grade"
    done
done | xargs -P "${JOBS:-4}" -L 1 sh -c 'nextpnr-ecp5 --85k --package CABGA756 --speed "$3" --placer static \
    --router router1 --timing-allow-fail --json "$0/$1.json" --lpf "$0/$1.lpf" --seed "$2" \
    --report "$0/$1/seed$2/report.json" -l "$0/$1/seed$2/nextpnr.log" > /dev/null 2>&1 || true' "$out"

# SUMMARY
status=0
python3 $flow/summarize.py "$out" $clock_list > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit $status
