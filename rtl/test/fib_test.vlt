`verilator_config

// a register block sees only the requests of its own window and decodes only
// the data bits that its fields use
lint_off -rule UNUSEDSIGNAL -file "*rtl/test/fib_*.sv" -match "*bus_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/test/fib_*.sv" -match "*bus_wdata*"

// the clk2x counter logic has no reset of its own: power-up values, and the
// core reset sampled on falling clk2x edges
lint_off -rule PROCASSINIT -file "*rtl/test/fib_hit_pair.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/test/fib_hit_counters.sv" -match "*rst_n*"
// the same core reset, named where it enters its global buffer
lint_off -rule SYNCASYNCNET -file "*rtl/host/fib_clock_reset.sv" -match "*core_sync_n*"

// the latency monitor's fault pulse is read by testbenches by its name
lint_off -rule UNUSEDSIGNAL -file "*rtl/test/fib_latency_monitor.sv" -match "*latency_fault*"
