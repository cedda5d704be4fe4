set top router_top
set out $::env(OUT)

# READ
yosys read_slang {*}$::env(RTL) --top $top

# SYNTHESIZE
yosys synth_ecp5 -nowidelut -top $top -json $out/$top.json
yosys tee -q -o $out/stat.txt stat
