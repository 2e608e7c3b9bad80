`verilator_config
// the shared package also serves units that are not linted here
lint_off -rule UNUSEDPARAM -file "*bridge_pkg.sv"
