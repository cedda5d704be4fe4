`verilator_config
// shared package items that this unit does not use
lint_off -rule UNUSEDPARAM -file "*/router_pkg.sv"
