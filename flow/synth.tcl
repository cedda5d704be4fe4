set top router_top
set out $::env(OUT)

# READ
# The commit of the checkout goes into the BUILD_COMMIT registers. BUILD_FLAGS bit 0 marks
# uncommitted changes, and bit 1 a checkout whose commit could not be read.
set commit 0
set flags 2
if {![catch {exec git rev-parse HEAD} name] && [regexp {^[0-9a-f]{40}$} $name]} {
  set commit $name
  set flags [expr {[catch {exec git status --porcelain} changes] || $changes ne ""}]
}

# the ECP5 primitive black boxes come from the Yosys library, so their parameters reach the netlist
set cells [exec yosys-config --datdir]/lattice/cells_bb_ecp5.v
yosys read_slang -v $cells {*}$::env(RTL) --top $top -G BUILD_COMMIT=160'h$commit -G BUILD_FLAGS=2'd$flags

# SYNTHESIZE
yosys synth_ecp5 -nowidelut -cmp2softlogic -top $top -json $out/$top.json
yosys tee -q -o $out/stat.txt stat
