`verilator_config

// the shared package is linted with the whole design, where its parameters are used
lint_off -rule UNUSEDPARAM -file "*rtl/common/fib_pkg.sv"
