read_verilog -defer {{RTL}}
hierarchy -top l0du_top
synth_ecp5 -top l0du_top -nowidelut -noflatten
tee -o {{OUT}}/units.txt stat
