yosys -import

set flow $::env(FLOW_DIR)

read_slang -f $flow/rtl.f --top fib_top
hierarchy -check -top fib_top

# abc9 is the only mapper of synth_ecp5 here. Wide-LUT muxes stay on: without
# them the resolver alone fell from about 99 MHz to about 72 MHz out of context.
synth_ecp5 -top fib_top -json $flow/fib_top.json

tee -o $flow/synth_stat.txt stat
