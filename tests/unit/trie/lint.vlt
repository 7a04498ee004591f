`verilator_config

// the macro models are linted with their own unit
lint_off -rule PROCASSINIT -file "*rtl/asic/lib/*"
lint_off -rule DECLFILENAME -file "*tests/unit/trie/fib_mem_models.sv"
