#!/bin/sh
# Runs the smoke case of the top-level testbench on the synthesized netlist.
set -eu
synth=$1
ecp5=$(yosys-config --datdir)/ecp5

yosys -q -p "read_json $synth/l0du_top.json; write_verilog -noattr $synth/netlist.v"

# CELL MODELS
# The installed DP16KD model is an empty shell, so it is cut out and the project's model is used.
awk '/^module DP16KD\(/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$ecp5/cells_sim.v" > "$synth/cells.v"

# The bus tristate stays a generic buffer in the netlist, which nextpnr turns into the pad.
awk '/^module \\\$_TBUF_ / { keep = 1 } keep { print } keep && /^endmodule/ { keep = 0 }' \
    "$(yosys-config --datdir)/simcells.v" >> "$synth/cells.v"

# BLACK BOXES
# Every cell type that the netlist instantiates must have a model, or the run fails here.
# The installed model includes its slice multiplexers from the .vh files beside it.
for cell in $(grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +[\\A-Za-z_]' "$synth/netlist.v" | awk '{ print $1 }' | sort -u); do
    case $cell in
        module|input|output|inout|wire|reg|assign|endmodule) continue ;;
    esac
    if ! grep -qE "^ *module +\\\\?$cell\\b" "$synth/cells.v" "$ecp5"/*.vh sim/primitives/*.v "$synth/netlist.v"; then
        echo "netlist_smoke: no model for cell $cell"
        exit 1
    fi
done

# The generated C++ is built without optimization, which takes about a minute instead of
# thirteen, and the short run is slower by about a minute.
printf '%s\n' "$synth/netlist.v" "$synth/cells.v" > "$synth/netlist.f"
tb_dir=build/tb_netlist
make tb-verilator CASE=netlist_smoke RTL_FILES="$synth/netlist.f" TB_DIR="$tb_dir" \
    TB_DEFINES=+define+TB_NO_PLL_FORCE TB_VERILATOR_FLAGS="--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style +define+TB_NETLIST \
    -fno-dfg -j 0 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 -I$ecp5"
