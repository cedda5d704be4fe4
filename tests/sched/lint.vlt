`verilator_config
// The shared package serves every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*router_pkg.sv"
// The field name queue comes from the shared formats.
lint_off -rule SYMRSVDWORD -file "*" -match "*'queue'*"
