`verilator_config
// shared primitives, kept as they are
lint_off -rule PROCASSINIT -file "*rtl/common/*"
lint_off -rule UNUSEDPARAM -file "*rtl/common/bridge_pkg.sv"
