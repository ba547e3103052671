read_verilog -defer {{RTL}}
hierarchy -top l0du_top
synth_ecp5 -top l0du_top -nowidelut -noflatten -run begin:map_luts

# SELECTOR COVER
muxcover -mux4 -mux8
techmap -map {{FLOW}}/mux_map.v

# LUT MAPPING
techmap -map +/lattice/latches_map.v
abc9 -W 300
clean
synth_ecp5 -top l0du_top -nowidelut -noflatten -run map_cells:
tee -o {{OUT}}/units.txt stat
