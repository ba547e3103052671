read_verilog -defer {{RTL}}
hierarchy -top l0du_top
synth_ecp5 -top l0du_top -nowidelut -json {{OUT}}/l0du_top.json
tee -o {{OUT}}/utilization.txt stat
