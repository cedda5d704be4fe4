`verilator_config
lint_off -rule UNUSEDPARAM -file "*router_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*" -match "*queue*"
