`verilator_config
// shared package constants used by other units
lint_off -rule UNUSEDPARAM -file "*bridge_pkg.sv"
