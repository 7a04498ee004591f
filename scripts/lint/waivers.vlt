`verilator_config

// package constants are shared, and each lint run sees only some of them used
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// vendor cell declarations share one file
lint_off -rule DECLFILENAME -file "*rtl/fpga/fib_ecp5_cells.sv"
