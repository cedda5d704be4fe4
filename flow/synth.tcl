set top router_top
set out $::env(OUT)

# READ
# the ECP5 primitive black boxes come from the Yosys library, so their parameters reach the netlist
set cells [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v
yosys read_slang -v $cells {*}$::env(RTL) --top $top

# SYNTHESIZE
yosys synth_ecp5 -nowidelut -top $top -json $out/$top.json
yosys tee -q -o $out/stat.txt stat
