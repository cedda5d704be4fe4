`verilator_config
// The shared package serves every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*router_pkg.sv"
// The field name queue comes from the shared formats.
lint_off -rule SYMRSVDWORD -file "*" -match "*'queue'*"
// The arrival engine number plays no part in the slice rules.
lint_off -rule UNUSEDSIGNAL -file "*reorder_slice.sv" -match "*'arr'\[55:53\]*"
