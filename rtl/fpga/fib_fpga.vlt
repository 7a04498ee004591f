`verilator_config

// power-up values stand in for resets where a macro or block has no reset
// port, and the fpga clears every flip-flop at configuration
lint_off -rule PROCASSINIT -file "*rtl/fpga/fib_mem_*.sv"
lint_off -rule PROCASSINIT -file "*rtl/fpga/fib_ebr_block.sv"
lint_off -rule PROCASSINIT -file "*rtl/asic/lib/fib_sram_*_model.sv"

// the pll model times its clocks from the measured oscillator period
lint_off -rule ZERODLY -file "*rtl/fpga/fib_pll.sv"
