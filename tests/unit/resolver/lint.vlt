`verilator_config

// shared packages and the macro wrappers are linted by their own targets
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
lint_off -file "*rtl/fpga/*"
