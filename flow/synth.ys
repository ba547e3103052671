read_verilog -defer {{RTL}}
hierarchy -top l0du_top
synth_ecp5 -top l0du_top -nowidelut -run begin:map_luts

# SELECTOR COVER
# Wide selectors go to LUT4 pairs with the slice multiplexers before the LUT mapping,
# because abc9 alone spends about half as many LUTs again on a 40-to-1 selector.
muxcover {{MUXCOVER}}
techmap -map {{FLOW}}/mux_map.v

# LUT MAPPING
techmap -map +/lattice/latches_map.v
abc9 -W 300
clean
synth_ecp5 -top l0du_top -nowidelut -run map_cells: -json {{OUT}}/l0du_top.json
tee -o {{OUT}}/utilization.txt stat
